#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKENS = re.compile(r"""
    (?P<space>(?:\s|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<mark>[(){};:,])
  | (?P<word>[^\s(){};:,"\\]+)
""", re.S | re.X)

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
SLEWS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOADS = ("total_output_net_capacitance",)
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# parser

def tokenize(text, path):
    breaks = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match:
            line = bisect.bisect(breaks, position) + 1
            if text[position] == '"':
                raise Failure(f"{path}:{line}: unterminated string")
            raise Failure(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("word", match.group()[1:-1], match.start()))
        elif kind in ("word", "mark"):
            tokens.append((kind if kind == "word" else match.group(), match.group(), match.start()))
        position = match.end()
    return tokens, breaks


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        self.tokens, self.breaks = tokenize(text, path)
        self.next = 0
        self.context = ""

    def line(self, token=None):
        if token is None:
            token = self.tokens[min(self.next, len(self.tokens) - 1)] if self.tokens else ("", "", 0)
        return bisect.bisect(self.breaks, token[2]) + 1

    def fail(self, message):
        raise Failure(f"{self.path}:{self.line()}: {message}")

    def take(self, kind=None):
        if self.next >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file{self.context}")
        token = self.tokens[self.next]
        if kind is not None and token[0] != kind:
            self.fail(f"expected '{kind}', found '{token[1]}'{self.context}")
        self.next += 1
        return token

    def peek(self):
        return self.tokens[self.next][0] if self.next < len(self.tokens) else None

    def library(self):
        name = self.take("word")
        group = self.statement(name)
        if not isinstance(group, Group) or group.kind != "library":
            raise Failure(f"{self.path}: the file does not hold a library group")
        if self.next < len(self.tokens):
            self.fail(f"text after the end of library {' '.join(group.names)}")
        return group

    def arguments(self):
        values = []
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            values.append(self.take("word")[1])
        self.take(")")
        return values

    def statement(self, name):
        if self.peek() == ":":
            self.take(":")
            value = self.take("word")[1]
            while self.peek() == "word":
                value += " " + self.take("word")[1]
            if self.peek() == ";":
                self.take(";")
            return (name[1], value)
        values = self.arguments()
        if self.peek() == "{":
            return self.group(name, values)
        if self.peek() == ";":
            self.take(";")
        return (name[1], values)

    def group(self, name, values):
        group = Group(name[1], values, self.line(name))
        outer = self.context
        self.context = f" in {name[1]} ({', '.join(values)}) from line {group.line}"
        self.take("{")
        while self.peek() != "}":
            if self.peek() is None:
                self.take()
            item = self.statement(self.take("word"))
            if isinstance(item, Group):
                group.groups.append(item)
            elif isinstance(item[1], list):
                group.complex.setdefault(item[0], []).append(item[1])
            else:
                group.simple[item[0]] = item[1]
        self.take("}")
        self.context = outer
        return group


# tables

def numbers(texts, where):
    try:
        return [[float(word) for word in text.split(",") if word.strip()] for text in texts]
    except ValueError:
        raise Failure(f"{where}: unreadable numbers")


def index_of(table, template, number, where):
    entries = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
    if not entries:
        raise Failure(f"{where}: no index_{number}")
    return numbers(entries[0], where)[0]


def segment(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (point - index[lower]) / (index[upper] - index[lower])


# linear between the two nearest entries on each axis, and beyond the last
# entry along the line through the last two, as timers do
def interpolate(indexes, values, point):
    if not indexes:
        return values
    lower, upper, fraction = segment(indexes[0], point[0])
    first = interpolate(indexes[1:], values[lower], point[1:])
    second = interpolate(indexes[1:], values[upper], point[1:])
    return first + (second - first) * fraction


class View:
    def __init__(self, path, cell_name, slew, load):
        self.path = path
        library = Parser(path).library()
        self.time = self.unit(library.simple.get("time_unit", "1ns"), TIME_UNITS, "time_unit")
        capacitance = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        if len(capacitance) != 2:
            raise Failure(f"{path}: unreadable capacitive_load_unit")
        self.capacitance = self.number(capacitance[0], "capacitive_load_unit") \
            * self.unit(capacitance[1], CAP_UNITS, "capacitive_load_unit")
        self.templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
        self.slew = slew
        self.load = load
        cells = [group for group in library.children("cell") if cell_name in group.names]
        if not cells:
            raise Failure(f"{path}: no cell {cell_name}")
        if len(cells) > 1:
            raise Failure(f"{path}: cell {cell_name} is defined {len(cells)} times")
        self.pins = {}
        self.arcs = {}
        self.read_pins(cells[0], None)

    def unit(self, text, units, name):
        key = text.replace(" ", "").lower()
        if key not in units:
            raise Failure(f"{self.path}: unknown {name} '{text}'")
        return units[key]

    def number(self, text, where):
        try:
            return float(text)
        except ValueError:
            raise Failure(f"{self.path}: unreadable number '{text}' in {where}")

    def read_pins(self, group, bus):
        for child in group.children("pin", "bus", "bundle"):
            if child.kind != "pin" and child.children("pin"):
                if child.children("timing"):
                    raise Failure(f"{self.path}:{child.line}: timing on {child.kind} {child.names[0]} is not read")
                self.read_pins(child, child)
                continue
            for name in child.names:
                if name in self.pins:
                    raise Failure(f"{self.path}:{child.line}: pin {name} is defined twice")
                capacitance = child.simple.get("capacitance")
                self.pins[name] = {
                    "direction": child.simple.get("direction", bus.simple.get("direction") if bus else None),
                    "capacitance": None if capacitance is None else
                    self.number(capacitance, f"pin {name}") * self.capacitance,
                }
                self.arcs[name] = self.read_arcs(child, self.pins[name]["capacitance"] or 0.0)

    # the load axis of an output counts the pin's own capacitance, which is
    # the first entry of every such index, so the top's load is added to it
    def read_arcs(self, pin, capacitance):
        point = {name: self.slew / self.time for name in SLEWS}
        point.update({name: (self.load + capacitance) / self.capacitance for name in LOADS})
        arcs = {}
        for timing in pin.children("timing"):
            key = [timing.simple.get("related_pin", "-"), timing.simple.get("timing_type", "combinational")]
            key += [timing.simple["timing_sense"]] if "timing_sense" in timing.simple else []
            key += [f"{field} {timing.simple[field]}" for field in ("when", "sdf_cond") if field in timing.simple]
            label = " ".join(key)
            count = 2
            while label in arcs:
                label = f"{' '.join(key)} #{count}"
                count += 1
            arcs[label] = {table.kind: self.evaluate(table, point, f"{self.path}:{table.line}")
                           for table in timing.children(*TABLES)}
        return arcs

    def evaluate(self, table, point, where):
        name = table.names[0] if table.names else "scalar"
        if "values" not in table.complex:
            raise Failure(f"{where}: {table.kind} has no values")
        values = numbers(table.complex["values"][0], where)
        if name == "scalar":
            if len(values) != 1 or len(values[0]) != 1:
                raise Failure(f"{where}: a scalar {table.kind} holds more than one value")
            return values[0][0] * self.time
        template = self.templates.get(name)
        if template is None:
            raise Failure(f"{where}: no template {name}")
        variables = []
        while f"variable_{len(variables) + 1}" in template.simple:
            variables.append(template.simple[f"variable_{len(variables) + 1}"])
        if not 1 <= len(variables) <= 2:
            raise Failure(f"{where}: template {name} has {len(variables)} variables")
        for variable in variables:
            if variable not in point:
                raise Failure(f"{where}: no reference value for {variable}")
        indexes = [index_of(table, template, number, where) for number in range(1, len(variables) + 1)]
        for index in indexes:
            if index != sorted(index) or len(set(index)) != len(index):
                raise Failure(f"{where}: the index of {table.kind} is not increasing")
        if len(indexes) == 1:
            values = values[0] if len(values) == 1 else [row[0] for row in values if len(row) == 1]
            if len(values) != len(indexes[0]):
                raise Failure(f"{where}: {table.kind} has {len(values)} values for {len(indexes[0])} index entries")
        else:
            if len(values) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in values):
                raise Failure(f"{where}: {table.kind} has {len(values)} rows of "
                              f"{'/'.join(sorted({str(len(row)) for row in values}))} values "
                              f"for a {len(indexes[0])} x {len(indexes[1])} index")
        return interpolate(indexes, values, [point[variable] for variable in variables]) * self.time


# report

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def show(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.2f}" if signed else f"{value:.2f}"


def table_list(tables):
    return ", ".join(f"{kind} {show(tables[kind])}" for kind in TABLES if kind in tables) or "no tables"


def compare(old, new, tolerance, cap_tolerance):
    sections = {"pins added": [], "pins removed": [], "pin changes": [], "arcs added": [], "arcs removed": [],
                "arcs moved": []}
    pins = sorted(set(old.pins) | set(new.pins), key=natural)
    for pin in pins:
        if pin not in old.pins:
            sections["pins added"].append(f"{pin} {new.pins[pin]['direction']}")
        elif pin not in new.pins:
            sections["pins removed"].append(f"{pin} {old.pins[pin]['direction']}")
        else:
            before, after = old.pins[pin], new.pins[pin]
            if before["direction"] != after["direction"]:
                sections["pin changes"].append(f"{pin:24} direction {before['direction']} -> {after['direction']}")
            if (before["capacitance"] is None) != (after["capacitance"] is None) or \
                    before["capacitance"] is not None and \
                    abs(after["capacitance"] - before["capacitance"]) > cap_tolerance:
                change = None if None in (before["capacitance"], after["capacitance"]) else \
                    after["capacitance"] - before["capacitance"]
                sections["pin changes"].append(
                    f"{pin:24} capacitance {show(before['capacitance']):>8} {show(after['capacitance']):>8} "
                    f"{show(change, True):>8} fF")
        arcs_before, arcs_after = old.arcs.get(pin, {}), new.arcs.get(pin, {})
        for arc in arcs_after:
            if arc not in arcs_before:
                sections["arcs added"].append(f"{pin:24} {arc:40} {table_list(arcs_after[arc])}")
        for arc in arcs_before:
            if arc not in arcs_after:
                sections["arcs removed"].append(f"{pin:24} {arc:40} {table_list(arcs_before[arc])}")
                continue
            tables_before, tables_after = arcs_before[arc], arcs_after[arc]
            for kind in TABLES:
                first, second = tables_before.get(kind), tables_after.get(kind)
                if first is None and second is None:
                    continue
                change = None if first is None or second is None else second - first
                if change is None or abs(change) > tolerance:
                    sections["arcs moved"].append(f"{pin:24} {arc:40} {kind:16} {show(first):>9} {show(second):>9} "
                                                  f"{show(change, True):>9}")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--slew", type=float, required=True, help="input and clock slew (ps)")
    parser.add_argument("--load", type=float, required=True, help="output load (fF)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--cap-tolerance", type=float, default=0.1, help="fF")
    args = parser.parse_args()

    try:
        old = View(args.old, args.cell, args.slew, args.load)
        new = View(args.new, args.cell, args.slew, args.load)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    sections = compare(old, new, args.tolerance, args.cap_tolerance)
    arcs = sum(len(arcs) for arcs in new.arcs.values())
    print(f"old: {args.old}")
    print(f"new: {args.new}")
    print(f"cell {args.cell}: {len(new.pins)} pins and {arcs} arcs in the new view, "
          f"{len(old.pins)} pins and {sum(len(arcs) for arcs in old.arcs.values())} in the old")
    print(f"tables taken at {args.slew:g} ps input and clock slew and {args.load:g} fF load beyond the pin's own")
    print(f"listed: arcs that moved by more than {args.tolerance:g} ps, "
          f"pin capacitance that moved by more than {args.cap_tolerance:g} fF")
    headings = {"arcs moved": f"{'pin':24} {'arc':40} {'table':16} {'old':>9} {'new':>9} {'change':>9}"}
    for title, lines in sections.items():
        print()
        print(f"{title}: {len(lines)}")
        if lines and title in headings:
            print(f"  {headings[title]}")
        for line in lines:
            print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
