#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]|\S")
LIBERTY_ITEM = re.compile(
    r"^\s*(cell|pin|bus|ff|latch)\s*\(([^)]*)\)"
    r"|^\s*(direction|function|next_state|clocked_on|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?",
    re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
SCAN_MASTER = re.compile(r"^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$")
SIGNATURE_BITS = 1024
PROOF_LEAVES = 22


class EcoError(Exception):
    pass


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.evaluate = {}
        self.inputs = []
        self.outputs = []

    def is_buffer(self):
        return self.kind == "logic" and len(self.inputs) == 1 and \
            all(self.functions.get(pin) == self.inputs[0] for pin in self.outputs)


def python_expression(function, inputs):
    if "^" in function or "'" in function:
        raise EcoError(f"function '{function}' has an operator that is not read")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))
    if not names <= set(inputs):
        raise EcoError(f"function '{function}' names pins {sorted(names - set(inputs))} that are not inputs")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(~]", text):
        raise EcoError(f"function '{function}' has an implied operator")
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument.strip(), Cell(argument.strip()))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument.strip()
            elif group in ("ff", "latch") and cell.kind != "clock_gate":
                cell.kind = "register" if group == "ff" else "latch"
            elif key == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
            elif key == "direction" and pin is not None:
                cell.directions[pin] = value.strip()
            elif key == "function" and pin is not None:
                cell.functions[pin] = value.strip()
    for cell in cells.values():
        cell.inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
        cell.outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
        if cell.kind != "logic":
            continue
        if not cell.outputs or any(pin not in cell.functions for pin in cell.outputs):
            cell.kind = "box"
            continue
        arguments = ", ".join(cell.inputs)
        for pin in cell.outputs:
            body = python_expression(cell.functions[pin], cell.inputs)
            cell.evaluate[pin] = eval(f"lambda {arguments}: {body}")
    return cells


# netlist

# an escaped identifier keeps its brackets escaped, as the database names
# it, so that it never reads as a bit of a bus
def name_of(token):
    if not token.startswith("\\"):
        return token
    return re.sub(r"([\[\]])", r"\\\1", token[1:])


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Parser:
    def __init__(self, text, netlist):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.words = TOKEN.findall(text)
        self.at = 0
        self.netlist = netlist

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def take(self, expected=None):
        word = self.peek()
        if word == "" or (expected is not None and word != expected):
            raise EcoError(f"{self.netlist.path}: expected '{expected or 'more'}' at token {self.at}, found '{word}'")
        self.at += 1
        return word

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            found = self.expression()
            while self.peek() == ",":
                self.take(",")
                found += self.expression()
            self.take("}")
            return found
        word = self.take()
        if re.fullmatch(r"\d+'[bB][01_]+", word):
            width, digits = word.split("'")
            digits = digits[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = name_of(word)
        if self.peek() != "[":
            return self.netlist.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def declaration(self, kind):
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = name_of(self.take())
            if span:
                self.netlist.ranges[name] = span
            if kind != "wire":
                for bit in self.netlist.bits(name):
                    self.netlist.ports[bit] = kind
            if self.take() == ";":
                return

    def instance(self, cell):
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.netlist.cells:
            raise EcoError(f"{self.netlist.path}: instance {name} appears twice")
        self.netlist.cells[name] = cell
        self.netlist.pins[name] = pins

    def module(self):
        while self.take() != "module":
            pass
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise EcoError(f"{self.netlist.path}: assign of {len(right)} bits to {len(left)}")
                self.netlist.assigns += list(zip(left, right))
            else:
                self.instance(word)


def read_netlist(path):
    netlist = Netlist(path)
    with open(path) as handle:
        Parser(handle.read(), netlist).module()
    return netlist


# new flops carry the prefix of new cells before their register name
FLOP_PREFIX = "eco_"


def register_key(name):
    if name.startswith(FLOP_PREFIX):
        name = name[len(FLOP_PREFIX):]
    return REGISTER_SUFFIX.sub("", name)


def bus_of(name):
    match = re.fullmatch(r"(.*?)\\?\[(\d+)\\?\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Design:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.cells = netlist.cells
        self.pins = netlist.pins
        self.ports = netlist.ports
        missing = sorted({cell for cell in self.cells.values() if cell not in library})
        missing = [cell for cell in missing if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
        if missing:
            raise EcoError(f"{label}: no library cell for {', '.join(missing[:8])}")

        # an assign joins an output port to the net that the database keeps
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right

        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            cell = library.get(self.cells[inst])
            if cell is None:
                continue
            for pin, net in pins.items():
                net = self.net(net)
                direction = cell.directions.get(bus_of(pin)[0] if pin not in cell.directions else pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
                else:
                    raise EcoError(f"{label}: pin {pin} of {inst} ({cell.name}) has no direction")
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

        self.registers = {}
        for inst, cell_name in self.cells.items():
            if library.get(cell_name) is not None and library[cell_name].kind == "register":
                key = register_key(inst)
                if key in self.registers:
                    raise EcoError(f"{label}: two registers are named {key}")
                self.registers[key] = inst

    def net(self, name):
        return self.alias.get(name, name)

    def cell(self, inst):
        return self.library[self.cells[inst]]

    def pin_net(self, inst, pin):
        net = self.pins[inst].get(pin)
        return None if net is None else self.net(net)

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1])
        if net not in self.driver:
            raise EcoError(f"{self.label}: net {net} has no driver")
        inst, pin = self.driver[net]
        if inst == "port":
            return ("port", pin)
        cell = self.cell(inst)
        if cell.kind == "logic":
            if not cell.inputs:
                return ("constant", cell.functions[pin])
            return None
        if cell.kind == "register":
            return ("register", register_key(inst), pin)
        return (cell.kind, inst, pin)


# simulation

def evaluate(design, roots, leaf_value, mask, memo):
    for root in roots:
        pending = [root]
        while pending:
            net = pending[-1]
            if net in memo:
                pending.pop()
                continue
            key = design.leaf(net)
            if key is not None:
                memo[net] = mask if key == ("constant", "1") else 0 if key == ("constant", "0") else leaf_value(key)
                pending.pop()
                continue
            inst, pin = design.driver[net]
            cell = design.cell(inst)
            inputs = [design.pin_net(inst, name) for name in cell.inputs]
            if None in inputs:
                raise EcoError(f"{design.label}: an input of {inst} is open")
            waiting = [source for source in inputs if source not in memo]
            if waiting:
                if len(pending) > 100000:
                    raise EcoError(f"{design.label}: a combinational loop through {net}")
                pending += waiting
                continue
            memo[net] = cell.evaluate[pin](*(memo[source] for source in inputs)) & mask
            pending.pop()
    return [memo[root] for root in roots]


class Signatures:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.mask = (1 << SIGNATURE_BITS) - 1

    def __call__(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(SIGNATURE_BITS)
        return self.values[key]


def cone_leaves(design, net, limit):
    leaves = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        key = design.leaf(net)
        if key is not None:
            if key[0] != "constant":
                leaves.add(key)
                if len(leaves) > limit:
                    return None
            continue
        inst, _ = design.driver[net]
        pending += [design.pin_net(inst, name) for name in design.cell(inst).inputs]
    return leaves


def prove_equal(left_design, left_net, right_design, right_net, left_leaves):
    """every value of the left cone's leaves is tried; None where the right
    cone reads another leaf or more than PROOF_LEAVES"""
    right = cone_leaves(right_design, right_net, PROOF_LEAVES)
    if right is None or not right <= left_leaves:
        return None
    leaves = sorted(left_leaves)
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(leaves):
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        length = 1 << (index + 1)
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern
    left_value, = evaluate(left_design, [left_net], patterns.__getitem__, mask, {})
    right_value, = evaluate(right_design, [right_net], patterns.__getitem__, mask, {})
    return left_value == right_value


# comparison

def endpoints(design):
    """every point whose function the two designs must share: register
    data, output ports, clock-gate enables and macro inputs"""
    points = {}
    for key, inst in design.registers.items():
        points[("register", key)] = design.pin_net(inst, "D")
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port)] = design.net(port)
    for inst, cell_name in design.cells.items():
        cell = design.library.get(cell_name)
        if cell is None or cell.kind not in ("clock_gate", "box"):
            continue
        for pin, net in design.pins[inst].items():
            direction = cell.directions.get(pin, cell.directions.get(bus_of(pin)[0]))
            if direction == "input" and not (cell.kind == "clock_gate" and pin in ("CLK", "SE")):
                points[(cell.kind, inst, pin)] = design.net(net)
    return points


def compare(reference, base, signatures, scan_ports):
    reference_points = endpoints(reference)
    base_points = endpoints(base)
    keys = [key for key in reference_points if key in base_points]
    for key in keys:
        if reference_points[key] is None or base_points[key] is None:
            raise EcoError(f"point {key} is open")
    reference_values = evaluate(reference, [reference_points[key] for key in keys], signatures, signatures.mask, {})
    base_values = evaluate(base, [base_points[key] for key in keys], signatures, signatures.mask, {})
    changed = []
    inverted = []
    for key, left, right in zip(keys, reference_values, base_values):
        if key[0] == "port" and bus_of(key[1])[0] in scan_ports:
            continue
        if left == right:
            continue
        if key[0] == "register" and left == right ^ signatures.mask:
            inverted.append(key)
        else:
            changed.append(key)
    added = sorted(key for key in reference_points if key not in base_points)
    removed = sorted(key for key in base_points if key not in reference_points and
                     not (key[0] == "port" and bus_of(key[1])[0] in scan_ports))
    return changed, inverted, added, removed


# the patch

class Patch:
    def __init__(self, reference, base, signatures, prefix):
        self.reference = reference
        self.base = base
        self.signatures = signatures
        self.prefix = prefix
        self.cells = {}
        self.nets = []
        self.connections = []
        self.changed = []
        self.mapped = {}
        self.reused = []
        self.too_wide = []
        self.base_memo = {}
        self.reference_memo = {}
        evaluate(base, list(base.driver), signatures, signatures.mask, self.base_memo)
        self.by_signature = defaultdict(list)
        for net, value in self.base_memo.items():
            if base.leaf(net) is None or base.leaf(net)[0] in ("register", "port", "constant"):
                self.by_signature[value].append(net)
        self.base_leaf_net = {}
        for net in base.driver:
            key = base.leaf(net)
            if key is not None and key[0] != "constant":
                self.base_leaf_net[key] = net

    def new_net(self, reference_net):
        name = self.prefix + "net_" + re.sub(r"[^A-Za-z0-9_.]+", "_", reference_net).strip("_")
        if name in self.nets or name in self.base.driver or name in self.base.loads:
            raise EcoError(f"net {name} exists already")
        self.nets.append(name)
        return name

    def new_cell(self, name, master):
        if name in self.cells or name in self.base.cells:
            raise EcoError(f"cell {name} exists already")
        self.cells[name] = master

    def connect(self, inst, pin, net):
        self.connections.append((inst, pin, net))

    def candidate_order(self, net):
        """the net nearest the logic that makes the value first: a buffered
        copy comes after its source, then fewer loads first"""
        driver = self.base.driver.get(net)
        copy = driver is not None and driver[0] != "port" and self.base.cell(driver[0]).is_buffer()
        return (copy, len(self.base.loads.get(net, [])), net)

    def existing(self, reference_net):
        value = evaluate(self.reference, [reference_net], self.signatures, self.signatures.mask, self.reference_memo)[0]
        candidates = self.by_signature.get(value)
        if not candidates:
            return None
        leaves = cone_leaves(self.reference, reference_net, PROOF_LEAVES)
        if leaves is None:
            self.too_wide.append(reference_net)
            return None
        for net in sorted(candidates, key=self.candidate_order):
            if prove_equal(self.reference, reference_net, self.base, net, leaves):
                return net
        return None

    def resolve(self, reference_net):
        if reference_net in self.mapped:
            return self.mapped[reference_net]
        key = self.reference.leaf(reference_net)
        if key is not None and key[0] != "constant":
            if key not in self.base_leaf_net:
                raise EcoError(f"leaf {key} of the reference is not in the base and not new")
            net = self.base_leaf_net[key]
        else:
            net = self.existing(reference_net)
            if net is not None:
                self.reused.append((reference_net, net))
            elif key is not None:
                raise EcoError(f"the base has no tie net of value {key[1]}")
            else:
                net = self.copy_gate(reference_net)
        self.mapped[reference_net] = net
        return net

    def copy_gate(self, reference_net):
        inst, pin = self.reference.driver[reference_net]
        name = self.prefix + re.sub(r"[^A-Za-z0-9_.]+", "_", inst).strip("_")
        self.new_cell(name, self.reference.cells[inst])
        net = self.new_net(reference_net)
        self.mapped[reference_net] = net
        self.connect(name, pin, net)
        for input_pin in self.reference.cell(inst).inputs:
            self.connect(name, input_pin, self.resolve(self.reference.pin_net(inst, input_pin)))
        return net

    def add_register(self, key):
        inst = self.reference.registers[key]
        master = self.reference.cells[inst]
        match = SCAN_MASTER.match(master)
        if not match:
            raise EcoError(f"new register {inst} is a {master}, which has no scan twin")
        scan_master = f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}"
        if scan_master not in self.base.library:
            raise EcoError(f"no scan flop {scan_master}")
        name = self.prefix + inst
        self.new_cell(name, scan_master)
        output = self.reference.pin_net(inst, "QN")
        net = self.new_net(output)
        self.base_leaf_net[("register", key, "QN")] = net
        self.connect(name, "QN", net)
        return name

    def register_sibling(self, key):
        """the base flop that lends a new register its scan enable, and its
        clock where the reference clocks it from a port: the nearest bit of
        the same bus, else a flop of the same module and clock on the clock
        net that most of them share"""
        bus, index = bus_of(key)
        same_bus = [(abs(bus_of(other)[1] - index), other) for other in self.base.registers
                    if index is not None and bus_of(other)[0] == bus and bus_of(other)[1] is not None]
        if same_bus:
            return self.base.registers[min(same_bus)[1]]
        module = key.split(".")[0]
        clock = self.reference.pin_net(self.reference.registers[key], "CLK")
        peers = [self.base.registers[other] for other in self.base.registers
                 if other.split(".")[0] == module and other in self.reference.registers
                 and self.reference.pin_net(self.reference.registers[other], "CLK") == clock]
        if not peers:
            raise EcoError(f"no base flop of module {module} on the clock of {key}")
        counts = Counter(self.base.pin_net(inst, "CLK") for inst in peers)
        return min(peers, key=lambda inst: (-counts[self.base.pin_net(inst, "CLK")], inst))

    def clock_of(self, key, sibling):
        clock = self.reference.pin_net(self.reference.registers[key], "CLK")
        source = self.reference.driver.get(clock)
        if source and source[0] != "port" and self.reference.cell(source[0]).kind == "clock_gate":
            gate = source[0]
            if gate not in self.base.cells or self.base.cell(gate).kind != "clock_gate":
                raise EcoError(f"clock gate {gate} of {key} is not in the base")
            return self.base.pin_net(gate, "GCLK"), f"output of clock gate {gate}"
        if source and source[0] == "port":
            return self.base.pin_net(sibling, "CLK"), f"clock of base flop {sibling}"
        raise EcoError(f"the clock of {key} is neither a port nor a clock gate's output")


def dead_cells(base, patch):
    loads = {net: list(pins) for net, pins in base.loads.items()}
    for inst, pin, net in patch.changed:
        old = base.pin_net(inst, pin)
        loads[old] = [load for load in loads.get(old, []) if load != (inst, pin)]
    dead = []
    pending = sorted({base.pin_net(inst, pin) for inst, pin, _ in patch.changed})
    while pending:
        net = pending.pop()
        if loads.get(net) or net not in base.driver or base.driver[net][0] == "port":
            continue
        inst, _ = base.driver[net]
        cell = base.cell(inst)
        if cell.kind != "logic" or inst in dead:
            continue
        if any(loads.get(base.pin_net(inst, pin)) for pin in cell.outputs):
            continue
        dead.append(inst)
        for pin in cell.inputs:
            source = base.pin_net(inst, pin)
            loads[source] = [load for load in loads.get(source, []) if load[0] != inst]
            pending.append(source)
    return dead


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.]+", text):
        return text
    if re.search(r"[{}]|\\$", text):
        raise EcoError(f"name {text} cannot be quoted in braces")
    return "{" + text + "}"


def write_commands(path, patch, registers):
    pins = defaultdict(list)
    for inst, pin, net in patch.connections:
        pins[inst].append((pin, net))
    for name, clock, enable in registers:
        pins[name] += [("CLK", clock), ("SE", enable)]
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "", "# nets"]
    lines += [f"odb::dbNet_create $block {tcl_word(net)}" for net in patch.nets]

    lines += ["", "# cells"]
    for name, master in patch.cells.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]")
        for pin, net in sorted(pins[name]):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_word(net)}]")

    lines += ["", "# base cells with new inputs"]
    for inst, pin, net in patch.changed:
        lines.append(f"set iterm [[$block findInst {tcl_word(inst)}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_word(net)}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def patched_design(base, patch, registers, library):
    netlist = Netlist(f"{base.netlist.path} with the patch")
    netlist.ranges = dict(base.netlist.ranges)
    netlist.ports = dict(base.ports)
    netlist.assigns = list(base.netlist.assigns)
    netlist.cells = dict(base.cells)
    netlist.pins = {inst: dict(pins) for inst, pins in base.pins.items()}
    for name, master in patch.cells.items():
        netlist.cells[name] = master
        netlist.pins[name] = {}
    for inst, pin, net in patch.connections + patch.changed:
        netlist.pins[inst][pin] = net
    for name, clock, enable in registers:
        netlist.pins[name]["CLK"] = clock
        netlist.pins[name]["SE"] = enable
    return Design(netlist, library, "patched base")


def main():
    parser = argparse.ArgumentParser(description="write the new and changed logic of a resynthesized netlist "
                                     "as database commands on a routed base")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--commands", required=True, help="Tcl file to write")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"],
                        help="outputs that the scan stitch drives and that are not compared")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    global FLOP_PREFIX
    FLOP_PREFIX = args.prefix

    library = read_liberty(args.liberty)
    reference = Design(read_netlist(args.reference), library, "reference")
    base = Design(read_netlist(args.base), library, "base")
    taken = [name for name in list(base.cells) + list(base.driver) if name.startswith(args.prefix)]
    if taken:
        raise EcoError(f"the base holds {len(taken)} names with prefix {args.prefix}, such as {taken[0]}")
    signatures = Signatures(args.seed)

    # compare
    changed, inverted, added, removed = compare(reference, base, signatures, set(args.scan_ports))
    if inverted:
        raise EcoError(f"registers of opposite polarity: {', '.join(key[1] for key in inverted[:8])}")
    if removed:
        raise EcoError(f"points of the base that the reference lacks: {removed[:8]}")
    new_registers = [key[1] for key in added if key[0] == "register"]
    other_added = [key for key in added if key[0] != "register"]
    if other_added:
        raise EcoError(f"new points other than registers: {other_added[:8]}")
    unsupported = [key for key in changed if key[0] not in ("register", "port")]
    if unsupported:
        raise EcoError(f"changed clock-gate or macro inputs: {unsupported[:8]}")
    print(f"reference {len(reference.cells)} cells, base {len(base.cells)} cells, "
          f"{len(set(reference.registers) & set(base.registers))} registers in both")
    print(f"new registers {len(new_registers)}, changed register inputs "
          f"{sum(key[0] == 'register' for key in changed)}, changed outputs {sum(key[0] == 'port' for key in changed)}")

    # new flops
    patch = Patch(reference, base, signatures, args.prefix)
    new_registers.sort(key=lambda key: (bus_of(key)[0], bus_of(key)[1] or 0))
    registers = []
    notes = []
    for key in new_registers:
        name = patch.add_register(key)
        sibling = patch.register_sibling(key)
        clock, source = patch.clock_of(key, sibling)
        enable = base.pin_net(sibling, "SE")
        if enable is None:
            raise EcoError(f"base flop {sibling} has no scan enable")
        registers.append((name, clock, enable))
        notes.append(f"{name:44} CLK {clock} ({source}), SE {enable} (as {sibling})")

    # cones
    for key in new_registers:
        inst = reference.registers[key]
        data = patch.resolve(reference.pin_net(inst, "D"))
        patch.connect(args.prefix + inst, "D", data)
        # SI shares D until the stitch stage moves it into a chain, so shift
        # mode meets no loop and no foreign net in the meantime
        patch.connect(args.prefix + inst, "SI", data)
    for key in changed:
        if key[0] == "register":
            inst = base.registers[key[1]]
            net = patch.resolve(reference.pin_net(reference.registers[key[1]], "D"))
            patch.changed.append((inst, "D", net))
            continue
        port = key[1]
        driver = base.driver.get(base.net(port))
        if driver is None or driver[0] == "port" or not base.cell(driver[0]).is_buffer():
            raise EcoError(f"output {port} of the base is not driven by a buffer")
        source = reference.net(port)
        reference_driver = reference.driver.get(source)
        if reference_driver and reference_driver[0] != "port" and reference.cell(reference_driver[0]).is_buffer():
            source = reference.pin_net(reference_driver[0], reference.cell(reference_driver[0]).inputs[0])
        inst = driver[0]
        patch.changed.append((inst, base.cell(inst).inputs[0], patch.resolve(source)))

    # check
    patched = patched_design(base, patch, registers, library)
    for name in patch.cells:
        cell = patched.cell(name)
        open_pins = [pin for pin in cell.inputs + cell.outputs if pin not in patched.pins[name]]
        if open_pins:
            raise EcoError(f"new cell {name} has open pins {open_pins}")
    left, inverted, added, removed = compare(reference, patched, Signatures(args.seed + 1), set(args.scan_ports))
    if left or inverted or added or removed:
        raise EcoError(f"the patched base still differs from the reference: {(left + inverted + added + removed)[:8]}")
    dead = dead_cells(base, patch)

    write_commands(args.commands, patch, registers)

    # summary
    print(f"new cells {len(patch.cells)}, new nets {len(patch.nets)}, base nets reused {len(patch.reused)}")
    for master, count in sorted(Counter(patch.cells.values()).items()):
        print(f"  {count:4} {master}")
    print("reused base nets")
    for reference_net, net in patch.reused:
        print(f"  {net} for {reference_net}")
    print(f"reference nets copied because their cones have over {PROOF_LEAVES} leaves: "
          f"{' '.join(patch.too_wide) or 'none'}")
    print("new flops")
    for note in notes:
        print(f"  {note}")
    print(f"base cells with changed inputs {len(patch.changed)}")
    for inst, pin, net in patch.changed:
        print(f"  {inst} ({base.cells[inst]}) {pin}: {base.pin_net(inst, pin)} -> {net}")
    print(f"base cells left driving nothing {len(dead)}")
    for inst in dead:
        print(f"  {inst} ({base.cells[inst]})")
    print(f"the patched base matches the reference at every register, output, clock-gate enable and macro input")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, OSError) as error:
        sys.exit(f"eco_netlist: {error}")
