#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*|\S")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "timeunit", "timeprecision",
}


class Failure(Exception):
    pass


def read_lef(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = ()
                elif macro and words and words[0] == "CLASS" and not classes[macro]:
                    classes[macro] = tuple(words[1:])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not classes:
        raise Failure("no cell found in the LEF files")
    return classes


def def_instances(text):
    found = []
    body = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not body:
        raise Failure("the DEF has no COMPONENTS section")
    for statement in body.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"unparsed component: {' '.join(words)[:80]}")
        found.append((words[1], words[2]))
    if len(found) != int(body.group(1)):
        raise Failure(f"the DEF declares {body.group(1)} components and lists {len(found)}")
    return found


def skip_group(tokens, index):
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Failure("unbalanced parentheses in the netlist")


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)
    found = []
    modules = 0
    index = 0
    inside = False
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            inside = True
            while index < len(tokens) and tokens[index] != ";":
                index = skip_group(tokens, index) if tokens[index] == "(" else index + 1
            index += 1
            continue
        if token == "endmodule":
            inside = False
            index += 1
            continue
        if not inside:
            raise Failure(f"unparsed text outside a module: {token}")
        if token in DECLARATIONS:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
            continue

        # cell instance
        start = index
        master = token.removeprefix("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "#":
            index = skip_group(tokens, index + 1)
        if index + 1 >= len(tokens) or tokens[index + 1] != "(":
            raise Failure(f"unparsed statement: {' '.join(tokens[start:start + 6])}")
        name = tokens[index]
        index = skip_group(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ";":
            raise Failure(f"unparsed statement: {master} {name}")
        index += 1
        found.append((name, master))
    if not modules:
        raise Failure("the netlist has no module")
    return found


def main():
    parser = argparse.ArgumentParser(description="standard cells by threshold flavour")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share, percent of cells")
    args = parser.parse_args()

    try:
        classes = read_lef(args.lef)
        with open(args.design) as source:
            text = source.read()
        if re.search(r"^\s*COMPONENTS\s", text, re.M):
            instances = def_instances(text)
        else:
            instances = verilog_instances(text)
    except (OSError, UnicodeDecodeError, Failure) as error:
        print(f"FAIL  input: {error}")
        return 1

    # classify
    counts = dict.fromkeys(FLAVOURS, 0)
    macros = 0
    physical = 0
    unknown = []
    for name, master in instances:
        kind = classes.get(master)
        if kind is None:
            unknown.append(f"{name} ({master}) is not in the LEF files")
        elif kind[:1] == ("BLOCK",):
            macros += 1
        elif kind[:1] == ("CORE",) and len(kind) > 1 and kind[1] in PHYSICAL_CLASSES:
            physical += 1
        elif match := FLAVOUR.search(master):
            counts[match.group(1)] += 1
        else:
            unknown.append(f"{name} ({master}) has no threshold flavour in its name")

    cells = sum(counts.values())
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour, label in FLAVOURS.items():
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print(f"{label:8} {counts[flavour]:8d} {share:7.1f} %")
    print(f"{'total':8} {cells:8d}")
    print(f"left out: {macros} macros, {physical} physical-only cells")

    # verdict
    failed = False
    for text in unknown[:20]:
        print(f"FAIL  cell: {text}")
    if unknown:
        print(f"FAIL  cells: {len(unknown)} cells could not be classified")
        failed = True
    if not cells:
        print("FAIL  cells: no standard cell found")
        return 1
    slvt_share = 100.0 * counts["SL"] / cells
    if slvt_share > args.max_slvt:
        print(f"FAIL  slvt: {slvt_share:.1f} % of cells, above {args.max_slvt:g} %")
        failed = True
    if failed:
        return 1
    print(f"PASS  slvt: {slvt_share:.1f} % of cells, at most {args.max_slvt:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
