#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from drop_spares import Failure, Graph, Parser, apply, read_lef, removal, statement

GATE_MASTER = re.compile(r"^ICG")
BUFFER_MASTER = re.compile(r"^BUF")


# the clock net a pin takes, traced back through buffers
def clock_source(graph, reference):
    net = reference[1] if reference and reference[0] == "net" else None
    for _ in range(64):
        drivers = list(graph.drivers.get(net, ())) if net else []
        if len(drivers) != 1 or not BUFFER_MASTER.match(graph.cells[drivers[0]].master):
            return net
        inputs = graph.inputs[drivers[0]]
        if len(inputs) != 1 or not inputs[0][1] or inputs[0][1][0] != "net":
            return net
        net = inputs[0][1][1]
    raise Failure(f"no clock source above {reference[1]}")


def pin_net(graph, name, pin):
    for input_pin, reference in graph.inputs[name] + graph.outputs[name]:
        if input_pin == pin:
            return reference[1] if reference and reference[0] == "net" else reference and reference[1]
    raise Failure(f"{name} has no pin {pin}")


def main():
    parser = argparse.ArgumentParser(
        description="copy a flat netlist with every clone of a clock gate folded into the gate it copies")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
    parser.add_argument("--expect", type=int, required=True, help="clones that must be folded")
    parser.add_argument("--prefix", required=True, help="name prefix of the clones")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        with open(args.source) as text:
            netlist = Parser(text.read()).parse()
        graph = Graph(netlist, masters)

        # clones
        # two gates with the same enable and test enable nets, whose clocks
        # come from one net through buffers alone, gate the same clock. Each
        # gate with the clones' prefix is folded into the one gate without
        # it that gates the same clock, whose name the checker pairs with the
        # reference's gate.
        groups = defaultdict(list)
        for cell in netlist.cells:
            if not GATE_MASTER.match(cell.master):
                continue
            clock = dict(graph.inputs[cell.name]).get("CLK")
            key = (pin_net(graph, cell.name, "ENA"), pin_net(graph, cell.name, "SE"), clock_source(graph, clock))
            if None in key:
                raise Failure(f"{cell.name} ({cell.master}) has an open clock, enable or test enable")
            groups[key].append(cell.name)

        edits = []
        removed = set()
        folded = []
        for key, names in groups.items():
            clones = [name for name in names if name.startswith(args.prefix)]
            originals = [name for name in names if not name.startswith(args.prefix)]
            if not clones:
                continue
            if len(originals) != 1:
                raise Failure(f"{clones[0]} gates the clock of {len(originals)} gates without the prefix, not one")
            original = originals[0]
            original_output = pin_net(graph, original, "GCLK")
            for clone in clones:
                clone_output = pin_net(graph, clone, "GCLK")
                if clone_output in graph.assigned or netlist.ports.get(clone_output):
                    raise Failure(f"{clone} drives a port or an assign, and is not folded")
                loads = sorted(graph.loads[clone_output])
                for load in loads:
                    cell = graph.cells[load]
                    for pin, reference in cell.pins.items():
                        if reference and reference[0] == "net" and reference[1] == clone_output:
                            cell.pins[pin] = dict(graph.outputs[original])["GCLK"]
                    edits.append((cell.start, cell.end, statement(cell)))
                removed.add(clone)
                folded.append(f"{clone} ({graph.cells[clone].master}) into {original} "
                              f"({graph.cells[original].master}): {len(loads)} clock pins")

        # buffers that fed only a folded clone
        dropped_buffers = []
        waiting = [reference[1] for name in removed for pin, reference in graph.inputs[name]
                   if pin == "CLK" and reference and reference[0] == "net"]
        while waiting:
            net = waiting.pop()
            if net in graph.assigned or netlist.ports.get(net) or any(load not in removed for load in graph.loads[net]):
                continue
            for driver in graph.drivers.get(net, ()):
                if BUFFER_MASTER.match(graph.cells[driver].master) and driver not in removed:
                    removed.add(driver)
                    dropped_buffers.append(driver)
                    waiting.extend(reference[1] for pin, reference in graph.inputs[driver]
                                   if reference and reference[0] == "net")
        edits += [removal(netlist.text, graph.cells[name]) for name in removed]
    except (OSError, UnicodeDecodeError, Failure, KeyError) as error:
        print(f"FAIL  input: {error}")
        return 1

    try:
        with open(args.target, "w") as text:
            text.write(apply(netlist.text, edits))
    except OSError as error:
        print(f"FAIL  output: {error}")
        return 1

    for line in folded:
        print(f"folded: {line}")
    for name in dropped_buffers:
        print(f"left out: {name} ({graph.cells[name].master}), which clocked only a folded clone")
    if len(folded) != args.expect:
        print(f"FAIL  count: {len(folded)} clones folded, {args.expect} expected")
        return 1
    print(f"PASS  {len(folded)} clones folded, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
