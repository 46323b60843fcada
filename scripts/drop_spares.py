#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)"
    r"|(?P<mark>[()\[\],;.=:{}#])",
    re.S,
)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
INVERTER_MASTER = re.compile(r"^INV")
DECLARATIONS = {"input", "output", "inout", "wire"}


class Failure(Exception):
    pass


class Word:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


class Cell:
    def __init__(self, master, name, written, pins, start, end):
        self.master = master
        self.name = name
        self.written = written
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = []
        self.ports = {}
        self.wires = set()
        self.assigns = []
        self.last_declaration = 0


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                    masters[master][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    masters[master][pin] = words[1] if len(words) > 1 else None
                elif words[0] == "USE" and pin and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    del masters[master][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = pin = None
        if master:
            raise Failure(f"{path}: MACRO {master} has no END")
    for master, pins in masters.items():
        for pin, direction in pins.items():
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                raise Failure(f"LEF: pin {pin} of {master} has no direction")
    return masters


def tokenize(text):
    words = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise Failure(f"line {line}: unparsed text '{text[at:at + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive"):
            words.append(Word(kind, match.group(), match.start(), match.end()))
        at = match.end()
    return words


def net_name(word):
    if word.kind == "escaped":
        body = word.text[1:]
        return body if SIMPLE.fullmatch(body) else word.text
    return word.text


class Parser:
    def __init__(self, text):
        self.words = tokenize(text)
        self.at = 0
        self.netlist = Netlist(text)

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise Failure("the netlist ends inside a statement")
        if expected is not None and word.text != expected:
            raise Failure(f"line {self.line(word)}: expected '{expected}', found '{word.text}'")
        self.at += 1
        return word

    def line(self, word):
        return self.netlist.text.count("\n", 0, word.start) + 1

    # a net, a bit of a vector, a constant or nothing, up to the closing bracket
    def reference(self, context):
        first = self.peek()
        if first is None:
            raise Failure(f"the netlist ends in {context}")
        if first.text == ")":
            return None
        if first.text == "{":
            self.take()
            parts = [self.reference(context)]
            while self.take().text == ",":
                parts.append(self.reference(context))
            if self.words[self.at - 1].text != "}" or any(part is None or part[0] == "concat" for part in parts):
                raise Failure(f"line {self.line(first)}: unparsed concatenation in {context}")
            return ("concat", parts, None, "{" + ", ".join(part[3] for part in parts) + "}")
        self.take()
        if first.kind == "constant":
            return ("constant", first.text, None, first.text)
        if first.kind not in ("name", "escaped"):
            raise Failure(f"line {self.line(first)}: unparsed connection in {context}")
        name = net_name(first)
        if first.kind == "name" and self.peek() and self.peek().text == "[":
            self.take("[")
            index = self.take()
            if index.kind != "number":
                raise Failure(f"line {self.line(index)}: unparsed bit select in {context}")
            self.take("]")
            return ("net", f"{name}[{index.text}]", name, f"{name}[{index.text}]")
        return ("net", name, name, first.text + (" " if first.kind == "escaped" else ""))

    def declaration(self, keyword):
        if self.peek().text == "wire":
            self.take()
        if self.peek().text == "[":
            while self.take().text != "]":
                pass
        names = []
        while True:
            word = self.take()
            if word.kind not in ("name", "escaped"):
                raise Failure(f"line {self.line(word)}: unparsed declaration")
            names.append(net_name(word))
            separator = self.take()
            if separator.text == ";":
                break
            if separator.text != ",":
                raise Failure(f"line {self.line(separator)}: unparsed declaration")
        for name in names:
            if keyword == "wire":
                self.netlist.wires.add(name)
            else:
                self.netlist.ports[name] = keyword

    def assign(self):
        while True:
            target = self.reference("an assign")
            self.take("=")
            source = self.reference("an assign")
            if target is None or source is None or target[0] != "net":
                raise Failure("unparsed assign")
            self.netlist.assigns.append((target, source))
            if self.take().text == ";":
                break

    def instance(self, master):
        name = self.take()
        if name.kind not in ("name", "escaped"):
            raise Failure(f"line {self.line(name)}: unparsed instance of {master.text}")
        self.take("(")
        pins = {}
        while self.peek() and self.peek().text != ")":
            self.take(".")
            pin = self.take()
            context = f"pin {pin.text} of {net_name(name)}"
            self.take("(")
            pins[pin.text] = self.reference(context)
            self.take(")")
            if self.peek() and self.peek().text == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")
        written = name.text + (" " if name.kind == "escaped" else "")
        self.netlist.cells.append(Cell(master.text, net_name(name), written, pins, master.start, end.end))

    def parse(self):
        modules = 0
        while self.peek() is not None:
            word = self.take()
            if word.text == "module":
                modules += 1
                while self.take().text != ";":
                    pass
            elif word.text == "endmodule":
                pass
            elif word.text in DECLARATIONS:
                self.declaration(word.text)
                self.netlist.last_declaration = self.words[self.at - 1].end
            elif word.text == "assign":
                self.assign()
            elif word.kind in ("name", "escaped") and self.peek() and self.peek().kind in ("name", "escaped"):
                self.instance(word)
            else:
                raise Failure(f"line {self.line(word)}: unparsed statement at '{word.text}'")
        if modules != 1:
            raise Failure(f"the netlist holds {modules} modules, not one")
        return self.netlist


# a bus pin of a macro takes a concatenation, its first part on the highest bit
def bits(cell, directions):
    connected = {}
    for pin, reference in cell.pins.items():
        if pin in directions:
            if reference and reference[0] == "concat":
                raise Failure(f"{cell.name}: a concatenation on the one-bit pin {pin}")
            connected[pin] = reference
            continue
        indices = sorted((int(name[len(pin) + 1:-1]) for name in directions
                          if name.startswith(pin + "[") and name[len(pin) + 1:-1].isdigit()), reverse=True)
        if not indices:
            raise Failure(f"{cell.name}: {cell.master} has no signal pin {pin}")
        parts = reference[1] if reference and reference[0] == "concat" else [reference]
        if len(parts) != len(indices):
            raise Failure(f"{cell.name}: {len(parts)} nets on the {len(indices)} bits of {pin}")
        for index, part in zip(indices, parts):
            connected[f"{pin}[{index}]"] = part
    return connected


class Graph:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.inputs = {}
        self.outputs = {}
        self.loads = defaultdict(set)
        self.drivers = defaultdict(set)
        self.assigned = set()
        for cell in netlist.cells:
            if cell.master not in masters:
                raise Failure(f"no LEF for {cell.master} ({cell.name})")
            directions = masters[cell.master]
            connected = bits(cell, directions)
            self.inputs[cell.name] = [(pin, connected.get(pin)) for pin, way in directions.items() if way != "OUTPUT"]
            self.outputs[cell.name] = [(pin, connected.get(pin)) for pin, way in directions.items() if way != "INPUT"]
            for pin, reference in self.inputs[cell.name]:
                if reference and reference[0] == "net":
                    self.loads[reference[1]].add(cell.name)
            for pin, reference in self.outputs[cell.name]:
                if reference and reference[0] == "net":
                    self.drivers[reference[1]].add(cell.name)
        for target, source in netlist.assigns:
            if source[0] == "net":
                self.assigned.add(source[1])
        self.cells = {cell.name: cell for cell in netlist.cells}
        if len(self.cells) != len(netlist.cells):
            raise Failure("an instance name is used twice")
        self.tie_nets = self.find_tie_nets()

    def find_tie_nets(self):
        tied = set()
        for cell in self.netlist.cells:
            if TIE_MASTER.match(cell.master):
                tied.update(reference[1] for pin, reference in self.outputs[cell.name] if reference)
        changed = True
        while changed:
            changed = False
            for target, source in self.netlist.assigns:
                if target[1] not in tied and (source[0] == "constant" or source[1] in tied):
                    tied.add(target[1])
                    changed = True
        return tied

    def is_port(self, reference):
        return self.netlist.ports.get(reference[2]) in ("output", "inout")

    def tied(self, reference):
        return reference is not None and (reference[0] == "constant" or reference[1] in self.tie_nets)

    def live(self, reference, dropped):
        if reference is None or reference[0] != "net":
            return False
        net = reference[1]
        if net in self.assigned or self.is_port(reference):
            return True
        return any(load not in dropped for load in self.loads[net])

    def droppable(self, name, dropped):
        if not self.inputs[name] and not self.outputs[name]:
            return False
        if not all(self.tied(reference) for pin, reference in self.inputs[name]):
            return False
        return not any(self.live(reference, dropped) for pin, reference in self.outputs[name])

    def drop(self):
        dropped = set()
        waiting = list(self.cells)
        while waiting:
            name = waiting.pop()
            if name in dropped or not self.droppable(name, dropped):
                continue
            dropped.add(name)
            for pin, reference in self.inputs[name]:
                if reference and reference[0] == "net":
                    waiting.extend(self.drivers[reference[1]])
        return dropped

    # kept cells that share a tie net with a dropped cell, and why each stays
    def kept_beside(self, dropped):
        nets = {reference[1] for name in dropped for pin, reference in self.inputs[name]
                if reference and reference[0] == "net"}
        found = []
        for cell in self.netlist.cells:
            if cell.name in dropped:
                continue
            references = [reference for pin, reference in self.inputs[cell.name] if reference]
            if not any(reference[0] == "net" and reference[1] in nets for reference in references):
                continue
            reasons = [f"input {pin} on {reference[1] if reference else 'nothing'}"
                       for pin, reference in self.inputs[cell.name] if not self.tied(reference)]
            reasons += [f"output {pin} drives {reference[1]}"
                        for pin, reference in self.outputs[cell.name] if self.live(reference, dropped)]
            found.append(f"{cell.name} ({cell.master}): {', '.join(reasons) or 'drives a kept cell'}")
        return found


def statement(cell):
    pins = ",\n    ".join(f".{pin}({reference[3]})" for pin, reference in cell.pins.items() if reference)
    return f"{cell.master} {cell.written} ({pins});"


# bad case: the first tied inverter is placed in front of an output port, which
# inverts that port
def splice(graph, dropped, port):
    netlist = graph.netlist
    if netlist.ports.get(port) != "output":
        raise Failure(f"{port} is not a one-bit output port")
    drivers = [name for name in graph.drivers[port] if name not in dropped]
    if len(drivers) != 1:
        raise Failure(f"port {port} has {len(drivers)} driving cells, not one")
    inverters = [cell for cell in netlist.cells if cell.name in dropped and INVERTER_MASTER.match(cell.master)
                 and len(graph.inputs[cell.name]) == 1 and len(graph.outputs[cell.name]) == 1]
    if not inverters:
        raise Failure("no tied inverter to splice")
    inverter = inverters[0]
    driver = graph.cells[drivers[0]]
    net = "spare_splice"
    if net in netlist.wires or net in netlist.ports or graph.loads[net] or graph.drivers[net]:
        raise Failure(f"the netlist already has a net {net}")

    for pin, reference in driver.pins.items():
        if reference and reference[0] == "net" and reference[1] == port:
            driver.pins[pin] = ("net", net, net, net)
    input_pin = graph.inputs[inverter.name][0][0]
    output_pin = graph.outputs[inverter.name][0][0]
    inverter.pins = {input_pin: ("net", net, net, net), output_pin: ("net", port, port, port)}
    edits = [(driver.start, driver.end, statement(driver)), (inverter.start, inverter.end, statement(inverter)),
             (netlist.last_declaration, netlist.last_declaration, f"\n wire {net};")]
    print(f"spliced: {inverter.name} ({inverter.master}) between {driver.name} ({driver.master}) and port {port}")
    return edits


def apply(text, edits):
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# the whole line goes where the statement stands alone on it
def removal(text, cell):
    start, end = cell.start, cell.end
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end
    if text[line_start:start].strip() == "" and text[end:line_end].strip() == "":
        return line_start, min(line_end + 1, len(text)), ""
    return start, end, ""


def main():
    parser = argparse.ArgumentParser(
        description="copy a flat netlist without the cells whose inputs are all tied and whose outputs drive nothing")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--expect", type=int, required=True, help="cells that must be left out")
    parser.add_argument("--list", help="file for the names of the cells left out")
    parser.add_argument("--splice", metavar="PORT", help="wire a tied inverter in front of this output port first")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        with open(args.source) as text:
            netlist = Parser(text.read()).parse()
        graph = Graph(netlist, masters)
        dropped = graph.drop()
        edits = []
        if args.splice:
            edits = splice(graph, dropped, args.splice)
            graph = Graph(netlist, masters)
            dropped = graph.drop()
    except (OSError, UnicodeDecodeError, Failure) as error:
        print(f"FAIL  input: {error}")
        return 1

    # copy
    edits += [removal(netlist.text, graph.cells[name]) for name in dropped]
    try:
        with open(args.target, "w") as text:
            text.write(apply(netlist.text, edits))
        if args.list:
            with open(args.list, "w") as text:
                for cell in netlist.cells:
                    if cell.name in dropped:
                        text.write(f"{cell.name} {cell.master}\n")
    except OSError as error:
        print(f"FAIL  output: {error}")
        return 1

    # report
    masters_left_out = Counter(graph.cells[name].master for name in dropped)
    print(f"left out {len(dropped)} of {len(netlist.cells)} cells")
    for master, count in sorted(masters_left_out.items()):
        print(f"  {count:6d} {master}")
    beside = graph.kept_beside(dropped)
    for line in beside[:20]:
        print(f"kept: {line}")
    if len(beside) > 20:
        print(f"kept: {len(beside) - 20} more beside the cells left out")
    if len(dropped) != args.expect:
        print(f"FAIL  count: {len(dropped)} left out, {args.expect} expected")
        return 1
    print(f"PASS  {len(dropped)} cells left out, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
