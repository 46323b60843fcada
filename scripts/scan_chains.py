import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^1'b[01]$")
SPARE_TIED_PINS = ("CLK", "SE", "SI")
SPARE_OUTPUT_PINS = ("QN", "Q")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
    return token


class Parser:
    def __init__(self, words, netlist):
        self.words = words
        self.at = 0
        self.netlist = netlist

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ValueError(f"expected '{expected}' at token {self.at}, found '{word}'")
        if word == "":
            raise ValueError("netlist ends inside a statement")
        self.at += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def bits(self, name):
        if name not in self.netlist.ranges:
            return [name]
        high, low = self.netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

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
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", word):
            digits = word.split("'")[1][1:].replace("_", "")
            width = int(word.split("'")[0])
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
        name = name_of(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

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
            if kind in ("input", "output", "inout"):
                self.netlist.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, cell):
        if self.peek() == "#":
            raise ValueError(f"parameters on cell {cell} are not expected in a netlist")
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.netlist.cells:
            raise ValueError(f"instance {name} appears twice")
        self.netlist.cells[name] = cell
        self.netlist.pins[name] = pins

    def module(self, top):
        while self.peek():
            if self.take() == "module" and name_of(self.take()) == top:
                break
        else:
            raise ValueError(f"no module {top}")
        self.skip_to(";")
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
                    raise ValueError(f"assign of {len(right)} bits to {len(left)}")
                self.netlist.assigns += list(zip(left, right))
            else:
                self.instance(word)


def read_netlist(path, top):
    with open(path) as handle:
        words = tokens(handle.read())
    netlist = Netlist()
    Parser(words, netlist).module(top)
    return netlist


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        for inst, pins in netlist.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
        # an assign is taken as a buffer from right to left
        for left, right in netlist.assigns:
            self.loads[right].append(("assign", left))
            self.driver[left] = ("assign", right)

    def sinks(self, net):
        """pins fed by net through buffers and inverters, with the inversion count"""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net.split("[")[0]) == "output":
                found.append(("port", net, parity))
            for inst, pin in self.loads.get(net, []):
                if inst == "assign":
                    pending.append((pin, parity))
                    continue
                cell = self.netlist.cells[inst]
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    outputs = self.netlist.pins[inst].get("Y", [])
                    step = 1 if INVERTER.match(cell) else 0
                    for output in outputs:
                        pending.append((output, parity + step))
                else:
                    found.append((inst, pin, parity))
        return found

    def source(self, net):
        """the port or pin behind net through buffers and inverters"""
        parity = 0
        for _ in range(256):
            if net not in self.driver:
                return net, parity
            inst, pin = self.driver[net]
            if inst == "assign":
                net = pin
                continue
            cell = self.netlist.cells[inst]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return f"{inst}/{pin}", parity
            parity += 1 if INVERTER.match(cell) else 0
            net = self.netlist.pins[inst]["A"][0]
        return net, parity


def trace(graph, chain, problems):
    netlist = graph.netlist
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    visited = set()
    while True:
        sinks = graph.sinks(net)
        scan_inputs = [(inst, p) for inst, pin, p in sinks if inst != "port" and pin == "SI"
                       and SCAN_FLOP.match(netlist.cells[inst])]
        ends = [(pin, p) for inst, pin, p in sinks if inst == "port" and pin.startswith("scan_out[")]
        where = f"after {flops[-1]}" if flops else "at the chain input"
        if len(scan_inputs) > 1:
            problems.append(f"chain {chain}: {len(scan_inputs)} scan inputs fed {where}")
            return None
        if scan_inputs and ends:
            problems.append(f"chain {chain}: {where} feeds both a scan input and {ends[0][0]}")
            return None
        if ends:
            if len(ends) > 1 or ends[0][0] != f"scan_out[{chain}]":
                problems.append(f"chain {chain}: ends at {', '.join(end for end, _ in ends)}")
                return None
            return flops, parity + ends[0][1]
        if not scan_inputs:
            problems.append(f"chain {chain}: broken {where}, no scan input or scan_out[{chain}] follows")
            return None
        inst, step = scan_inputs[0]
        if inst in visited:
            problems.append(f"chain {chain}: loops back to {inst}")
            return None
        visited.add(inst)
        flops.append(inst)
        parity += step + 1
        outputs = netlist.pins[inst].get("QN") or []
        if not outputs:
            problems.append(f"chain {chain}: {inst} has no QN connection")
            return None
        net = outputs[0]


def check_enables(graph, flops, problems):
    for inst in flops:
        nets = graph.netlist.pins[inst].get("SE", [])
        origin, parity = graph.source(nets[0]) if nets else ("nothing", 0)
        if origin != "scan_en" or parity % 2:
            problems.append(f"{inst}: SE comes from {origin}{' inverted' if parity % 2 else ''}, not scan_en")


def tie_source(graph, net):
    """the constant or tie cell behind net through assigns, or None"""
    for _ in range(256):
        if CONSTANT.match(net):
            return net
        inst, pin = graph.driver.get(net, (None, None))
        if inst is None:
            return None
        if inst != "assign":
            return f"{inst}/{pin}" if TIE_CELL.match(graph.netlist.cells[inst]) else None
        net = pin
    return None


def spare_fault(graph, inst):
    """why a scan flop on no chain is not an unused spare, or None if it is one"""
    netlist = graph.netlist
    pins = netlist.pins[inst]
    for pin in SPARE_TIED_PINS:
        nets = pins.get(pin) or []
        if not nets:
            return f"{pin} unconnected"
        if tie_source(graph, nets[0]) is None:
            return f"{pin} on {nets[0]}, not a tie net"
    for pin in SPARE_OUTPUT_PINS:
        for net in pins.get(pin) or []:
            if netlist.ports.get(net.split("[")[0]):
                return f"{pin} drives port {net}"
            if graph.loads.get(net):
                load, load_pin = graph.loads[net][0]
                target = f"assign to {load_pin}" if load == "assign" else f"{load}/{load_pin}"
                return f"{pin} drives {target}"
    return None


def write_cut(path, netlist_path, graph, chains, where):
    chain, position = (int(part) for part in where.split(":"))
    flops = chains[chain][0]
    if not 2 <= position < len(flops):
        raise ValueError(f"chain {chain} has {len(flops)} flops, cannot cut at {position}")
    inst = flops[position]
    old = graph.netlist.pins[inst]["SI"][0]
    new = graph.netlist.pins[flops[position - 2]]["QN"][0]
    with open(netlist_path) as handle:
        text = handle.read()
    found = re.search(r"[\s;]" + re.escape(inst) + r"\s*\(", text)
    start = found.start() if found else -1
    end = text.find(";", start)
    replacement = f".SI({new} )" if new.startswith("\\") else f".SI({new})"
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    block, count = pattern.subn(lambda _: replacement, text[start:end])
    if start < 0 or count != 1:
        raise ValueError(f"cannot move the scan input of {inst}")
    with open(path, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"cut: scan input of {inst} (chain {chain}, flop {position}) moved from {old} to {new}")


# bad case: a stitched flop taken off its chain, with the link around it
# closed again and its scan input and enable put back on its group's tie net
def write_left_off(path, netlist_path, graph, chains, inst):
    netlist = graph.netlist
    place = [(chain, flops.index(inst)) for chain, (flops, _) in chains.items() if inst in flops]
    if not place:
        raise ValueError(f"{inst} is on no chain")
    chain, position = place[0]
    flops = chains[chain][0]
    if position + 1 >= len(flops):
        raise ValueError(f"{inst} is the last flop of chain {chain}")
    after = flops[position + 1]
    group = re.match(r"spare_g\d+_", inst)
    ties = [pins.get("L", [None])[0] for name, pins in netlist.pins.items()
            if group and name.startswith(group.group(0)) and netlist.cells[name].startswith("TIELO")]
    if len(ties) != 1 or ties[0] is None:
        raise ValueError(f"{inst} has no tie-low net of its own group")
    with open(netlist_path) as handle:
        text = handle.read()
    for name, moves in ((after, {"SI": netlist.pins[inst]["SI"][0]}), (inst, {"SI": ties[0], "SE": ties[0]})):
        found = re.search(r"[\s;]" + re.escape(name) + r"\s*\(", text)
        if not found:
            raise ValueError(f"cannot find {name} in {netlist_path}")
        start = found.start()
        end = text.find(";", start)
        block = text[start:end]
        for pin, net in moves.items():
            written = net + " " if net.startswith("\\") else net
            block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({written})", block)
            if count != 1:
                raise ValueError(f"cannot move pin {pin} of {name}")
        text = text[:start] + block + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"left off: {inst} (chain {chain}, flop {position}) taken off, {after} takes its scan input, "
          f"its scan input and enable on {ties[0]}")


def compare(chains, base_chains, added, problems):
    found = 0
    for chain in sorted(set(chains) | set(base_chains)):
        flops = chains.get(chain, ([], 0))[0]
        base = base_chains.get(chain, ([], 0))[0]
        in_base = set(base)
        extra = [inst for inst in flops if inst not in in_base]
        kept = [inst for inst in flops if inst in in_base]
        if kept != base:
            here = set(flops)
            missing = [inst for inst in base if inst not in here]
            problems.append(f"chain {chain}: the base's flops are not all kept in order"
                            + (f", {len(missing)} missing, first {missing[0]}" if missing else ""))
        where = ", ".join(f"{inst} after {flops[flops.index(inst) - 1] if flops.index(inst) else 'the chain input'}"
                          for inst in extra)
        print(f"chain {chain:2d}: {len(base):5d} flops in the base, {len(flops):5d} here"
              + (f", added {where}" if extra else ""))
        found += len(extra)
    print(f"flops added to the chains: {found}, {added} expected")
    if found != added:
        problems.append(f"{found} flops added to the chains, {added} expected")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="pse")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", help="chain lengths and inversions for the scan bench")
    parser.add_argument("--cut", help="CHAIN:FLOP, write a copy whose flop skips its predecessor")
    parser.add_argument("--cut-out")
    parser.add_argument("--leave-off", metavar="FLOP", help="write a copy with this flop taken off its chain")
    parser.add_argument("--leave-off-out")
    parser.add_argument("--base", help="netlist whose chains these must keep, in order")
    parser.add_argument("--added", type=int, default=0, help="flops added to the base's chains")
    args = parser.parse_args()

    graphs = []
    for path in [args.netlist] + ([args.base] if args.base else []):
        try:
            graphs.append(Graph(read_netlist(path, args.top)))
        except (OSError, ValueError) as error:
            print(f"scan chains: cannot read {path}: {error}")
            return 1
    graph = graphs[0]
    base_graph = graphs[1] if args.base else None

    problems = []
    chains = {}
    for chain in range(args.chains):
        found = trace(graph, chain, problems)
        if found:
            chains[chain] = found
            check_enables(graph, found[0], problems)

    scan_flops = {inst for inst, cell in graph.netlist.cells.items() if SCAN_FLOP.match(cell)}
    stitched = {inst for flops, _ in chains.values() for inst in flops}
    loose = sorted(scan_flops - stitched)
    faults = {inst: spare_fault(graph, inst) for inst in loose}
    spares = [inst for inst in loose if faults[inst] is None]
    loose = [inst for inst in loose if faults[inst] is not None]
    if loose and len(chains) == args.chains:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]} ({faults[loose[0]]})")

    for chain, (flops, parity) in sorted(chains.items()):
        print(f"chain {chain:2d}: {len(flops):5d} flops, {parity:5d} inversions, "
              f"scan_out {'inverted' if parity % 2 else 'true'}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(stitched)}")
    print(f"scan flops passed over (tied, no load): {len(spares)}")
    stitched_spares = sorted(inst for inst in stitched if inst.startswith("spare_"))
    if stitched_spares:
        print(f"spare flops on chains: {' '.join(stitched_spares)}")

    if base_graph:
        base_problems = []
        base_chains = {}
        for chain in range(args.chains):
            found = trace(base_graph, chain, base_problems)
            if found:
                base_chains[chain] = found
        for problem in base_problems:
            problems.append(f"base: {problem}")
        if not base_problems:
            compare(chains, base_chains, args.added, problems)

    if args.leave_off:
        if args.leave_off_out is None or problems:
            print("scan chains: a copy without a flop needs --leave-off-out and an intact netlist")
            return 1
        try:
            write_left_off(args.leave_off_out, args.netlist, graph, chains, args.leave_off)
        except (OSError, ValueError, KeyError) as error:
            print(f"scan chains: {error}")
            return 1
        return 0

    if args.cut:
        if args.cut_out is None or problems:
            print("scan chains: a cut needs --cut-out and an intact netlist")
            return 1
        try:
            write_cut(args.cut_out, args.netlist, graph, chains, args.cut)
        except (OSError, ValueError) as error:
            print(f"scan chains: {error}")
            return 1
        return 0

    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        print(f"scan chains: {len(problems)} problems")
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            for chain in range(args.chains):
                flops, parity = chains[chain]
                handle.write(f"{(parity % 2) << 16 | len(flops):08x}\n")
            handle.write("c3c3c3c3\n")
    print("scan chains: all traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
