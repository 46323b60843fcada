#!/usr/bin/env python3
import argparse
import re
import sys


def block_ports(netlist, module):
    with open(netlist) as text:
        source = text.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), source, re.S | re.M)
    if not match:
        sys.exit(f"{netlist}: no module {module}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    missing = [name for name in order if name not in declared]
    if missing or not order:
        sys.exit(f"{netlist}: ports without a declaration: {' '.join(missing) or 'none found'}")
    return [(name, *declared[name]) for name in order]


# the block's parasitics named from the top: nets and instances move under
# the instance and the ports become the top's, so that each port net joins
# the top's port by its resistors
def wrap_spef(source, target, module, top, instance):
    section = ""
    names = 0
    with open(source) as text, open(target, "w") as out:
        for line in text:
            keyword = re.match(r"\*([A-Z_]+)", line)
            if keyword:
                section = keyword.group(1)
            if section == "DESIGN":
                line = line.replace(f'"{module}"', f'"{top}"')
            elif section == "NAME_MAP" and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                line = f"{index} {instance}/{name}"
                names += 1
            out.write(line)
    if not names:
        sys.exit(f"{source}: no name map")
    print(f"{target}: {names} names moved under {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--spef-out")
    args = parser.parse_args()
    if bool(args.spef) != bool(args.spef_out):
        sys.exit("--spef and --spef-out go together")

    ports = block_ports(args.netlist, args.module)
    lines = [f"module {args.top} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.module} {args.instance} (\n{connections});")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.top}: {len(ports)} ports around {args.module} {args.instance}")
    if args.spef:
        wrap_spef(args.spef, args.spef_out, args.module, args.top, args.instance)


if __name__ == "__main__":
    main()
