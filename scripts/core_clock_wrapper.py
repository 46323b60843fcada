#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCKS = ("core_clk", "cfg_clk")
TOP = "pse_core"
INSTANCE = "u_pse"

# M5, as the platform's layer RC gives it (ohm and fF per um)
WIRE_OHM = 19.3
WIRE_FF = 0.172
SEGMENTS = 5

# the block's own nodes of a clock port net are numbered from here on
INNER_NODES = 1000

# the core's tree above the leaf stage, the same for both clocks: cell, wire
# to the next stage in um, and the other sinks on its net in fF
UPPER_STAGES = (
    ("root", "BUFx16f_ASAP7_75t_L", 60.0, 6.0),
    ("branch", "BUFx12f_ASAP7_75t_L", 40.0, 6.0),
)

# from the ideal source to the root buffer, in um
PORT_WIRE = 1.0

# the probe's load, whose own input adds about half a femtofarad to the
# block's pin capacitance
PROBE_CELL = "BUFx2_ASAP7_75t_R"


def read_points(path):
    points = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (4, 5):
            sys.exit(f"{path}:{number}: expected name, leaf cell, wire (um), other sinks (fF) "
                     f"and, for cfg_clk if it differs, its other sinks (fF)")
        name, cell, wire, sinks = fields[:4]
        if not re.fullmatch(r"[A-Za-z0-9_]+", name):
            sys.exit(f"{path}:{number}: point name {name!r} is not a plain word")
        loads = {"core_clk": float(sinks), "cfg_clk": float(fields[4] if len(fields) == 5 else sinks)}
        if min(loads.values()) < 0:
            sys.exit(f"{path}:{number}: a negative load")
        points.append((name, cell, float(wire), loads))
    if not points:
        sys.exit(f"{path}: no points")
    return points


def block_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"no module {module} in {netlist}")
    body = text[start.end():]
    end = re.search(r"^\s*wire\b", body, re.M)
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z0-9_]+)\s*;",
                       body[:end.start()] if end else body, re.M)
    names = {name for _, _, name in ports}
    for clock in CLOCKS:
        if clock not in names:
            sys.exit(f"{module} has no port {clock}")
    return ports


# a leaf cell of "-" is the block alone, its clock ports driven as at sign-off
def stages(point, clock="core_clk"):
    name, cell, wire, loads = point
    if cell == "-":
        return ()
    return UPPER_STAGES + (("leaf", cell, wire, loads[clock]),)


# each clock has a probe, a copy of its tree from a port of its own that ends
# in the block's clock pin capacitance as the Liberty view gives it, so that
# the slew and arrival at the pin can be read where the flat net has no pin
def write_netlist(path, module, ports, point):
    tree = stages(point)
    names = [name for _, _, name in ports] + [f"{clock}_probe" for clock in CLOCKS]
    lines = [f"module {TOP} ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for clock in CLOCKS:
        lines.append(f"  input {clock}_probe;")
    for clock in CLOCKS:
        for prefix in (clock, f"{clock}_probe"):
            source = prefix
            for stage, cell, _, _ in tree:
                lines.append(f"  wire {prefix}_{stage};")
                lines.append(f"  {cell} {prefix}_{stage}_buffer (.A({source}), .Y({prefix}_{stage}));")
                source = f"{prefix}_{stage}"
        lines.append(f"  wire {clock}_probe_end;")
        lines.append(f"  {PROBE_CELL} {clock}_probe_load (.A({source}), .Y({clock}_probe_end));")
    leaf = f"_{tree[-1][0]}" if tree else ""
    connections = [f".{name}({name}{leaf})" if name in CLOCKS else f".{name}({name})" for _, _, name in ports]
    lines.append(f"  {module} {INSTANCE} ({', '.join(connections)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# the block's parasitics: a header, a name map and one record a net
def read_block_spef(path):
    header, names, nets = [], {}, []
    section = "header"
    record = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if line.startswith("*D_NET"):
            section = "nets"
            record = [line]
            continue
        if section == "header":
            header.append(line)
        elif section == "map":
            fields = line.split(None, 1)
            if len(fields) == 2:
                names[fields[0]] = fields[1].strip()
        elif section == "nets" and record is not None:
            record.append(line)
            if line.startswith("*END"):
                nets.append(record)
                record = None
    if not nets:
        sys.exit(f"{path}: no nets")
    return header, names, nets


def is_boundary(record):
    return any(line.startswith("*P ") for line in record)


def expand(token, names):
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        if head in names:
            return names[head] + (":" + tail if tail else "")
    return token


# a net that leaves the block by a port, lifted to the wrapper: its pins under
# the instance, and couplings to other nets as ground, which is how the timer
# counts them anyway
class BoundaryNet:
    def __init__(self, record, names):
        self.name = expand(record[0].split()[1], names)
        self.port = None
        self.pins = []
        self.caps = {}
        self.resistors = []
        section = None
        for line in record[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                continue
            if section == "*CONN" and fields[0] == "*P":
                if self.port:
                    sys.exit(f"net {self.name} leaves the block by two ports")
                self.port = (fields[1], fields[2])
            elif section == "*CONN" and fields[0] == "*I":
                self.pins.append((self.node(fields[1], names), fields[2]))
            elif section == "*CAP":
                node = self.node(fields[1], names)
                self.caps[node] = self.caps.get(node, 0.0) + float(fields[-1])
            elif section == "*RES":
                self.resistors.append((self.node(fields[1], names), self.node(fields[2], names), float(fields[3])))

    def node(self, token, names):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            if head.startswith("*") and names.get(head) == self.name or head == self.name:
                return f"{self.name}:{tail}"
            return f"{INSTANCE}/{expand(head, names)}:{tail}"
        return token


def write_records(out, records):
    for name, conn, caps, resistors in records:
        out.append(f"*D_NET {name} {sum(caps.values()):.6g}")
        out.append("*CONN")
        out.extend(conn)
        out.append("*CAP")
        for number, (node, cap) in enumerate(caps.items(), 1):
            out.append(f"{number} {node} {cap:.6g}")
        out.append("*RES")
        for number, (first, second, ohm) in enumerate(resistors, 1):
            out.append(f"{number} {first} {second} {ohm:.6g}")
        out.append("*END")
        out.append("")


def spef_header(program):
    return ['*SPEF "ieee 1481-1999"', f'*DESIGN "{TOP}"', '*DATE ""', '*VENDOR ""', f'*PROGRAM "{program}"',
            '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]


# at the wrapper the net takes the port's name
def data_port_record(net):
    port = net.port[0]
    rename = lambda node: node.replace(f"{net.name}:", f"{port}:", 1) if node.startswith(f"{net.name}:") else node
    conn = [f"*P {port} {net.port[1]}"] + [f"*I {pin} {direction}" for pin, direction in net.pins]
    caps = {rename(node): cap for node, cap in net.caps.items()}
    resistors = [(rename(first), rename(second), ohm) for first, second, ohm in net.resistors]
    return port, conn, caps, resistors


def wire_record(net, driver, end, length, sinks, port=False):
    nodes = [driver] + [f"{net}:{step}" for step in range(1, SEGMENTS)] + [end]
    segment_pf = WIRE_FF * length / SEGMENTS / 1000
    caps = {node: segment_pf for node in nodes}
    caps[driver] = segment_pf / 2
    caps[end] = segment_pf / 2 + sinks / 1000
    resistors = [(nodes[step], nodes[step + 1], WIRE_OHM * length / SEGMENTS) for step in range(SEGMENTS)]
    conn = [f"*P {driver} I" if port else f"*I {driver} O"]
    return net, conn, caps, resistors


# one tree net a stage: equal segments with the other sinks at the far end;
# the leaf wire ends at the block's port node, where the block's own port
# wire goes on to its first clock buffer
def clock_records(clock, point, inner, pin_ff):
    tree = stages(point, clock)
    records = []
    for prefix in (clock, f"{clock}_probe"):
        first = f"{prefix}_{tree[0][0]}_buffer:A" if tree else None
        if first:
            net, conn, caps, resistors = wire_record(prefix, prefix, first, PORT_WIRE, 0.0, port=True)
            records.append((net, conn + [f"*I {first} I"], caps, resistors))
        for index, (stage, _, length, sinks) in enumerate(tree):
            net = f"{prefix}_{stage}"
            driver = f"{prefix}_{stage}_buffer:Y"
            if index + 1 < len(tree):
                end = f"{prefix}_{tree[index + 1][0]}_buffer:A"
            elif prefix == clock:
                end = f"{net}:{SEGMENTS}"
            else:
                end = f"{clock}_probe_load:A"
            net, conn, caps, resistors = wire_record(net, driver, end, length, sinks)
            if end == f"{net}:{SEGMENTS}":
                lift_port_net(inner, net, end, caps, resistors)
                conn += [f"*I {pin} {direction}" for pin, direction in inner.pins]
            else:
                if prefix != clock:
                    caps[end] += pin_ff / 1000
                conn.append(f"*I {end} I")
            records.append((net, conn, caps, resistors))
    if not tree:
        records.append(data_port_record(inner))
        load = f"{clock}_probe_load:A"
        net, conn, caps, resistors = wire_record(f"{clock}_probe", f"{clock}_probe", load, PORT_WIRE, pin_ff, port=True)
        records.append((net, conn + [f"*I {load} I"], caps, resistors))
    return records


def lift_port_net(inner, net, end, caps, resistors):
    def lift(node):
        if node == inner.port[0]:
            return end
        if node.startswith(f"{inner.name}:"):
            return f"{net}:{INNER_NODES + int(node.rsplit(':', 1)[1])}"
        return node
    for node, cap in inner.caps.items():
        caps[lift(node)] = caps.get(lift(node), 0.0) + cap
    resistors += [(lift(first), lift(second), ohm) for first, second, ohm in inner.resistors]


def pin_capacitance(path, pin):
    text = open(path).read()
    found = re.search(r'pin\("?%s"?\)\s*\{[^{}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)' % re.escape(pin), text)
    if not found:
        sys.exit(f"{path}: no capacitance for pin {pin}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="pse")
    parser.add_argument("--spef", required=True, action="append", metavar="CORNER=FILE",
                        help="the block's parasitics at one corner")
    parser.add_argument("--lib", required=True, action="append", metavar="CORNER=FILE",
                        help="the block's Liberty view at one corner, for the clock pins' capacitance")
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    libs = dict(item.partition("=")[::2] for item in args.lib)

    points = read_points(args.points)
    ports = block_ports(args.netlist, args.module)
    port_names = {name for _, _, name in ports}
    for point in points:
        os.makedirs(os.path.join(args.out, point[0]), exist_ok=True)
        write_netlist(os.path.join(args.out, point[0], f"{TOP}.v"), args.module, ports, point)

    for item in args.spef:
        corner, _, path = item.partition("=")
        if not path:
            sys.exit(f"--spef {item}: expected CORNER=FILE")
        header, names, nets = read_block_spef(path)
        boundary = {}
        with open(os.path.join(args.out, f"inner_{corner}.spef"), "w") as inner:
            inner.writelines(header)
            inner.write("*NAME_MAP\n")
            inner.writelines(f"{key} {value}\n" for key, value in names.items())
            inner.write("\n")
            for record in nets:
                if is_boundary(record):
                    net = BoundaryNet(record, names)
                    boundary[net.port[0]] = net
                else:
                    inner.writelines(record)
        for clock in CLOCKS:
            if clock not in boundary:
                sys.exit(f"{path}: no net at the port {clock}")
        lifted = [data_port_record(net) for name, net in sorted(boundary.items()) if name not in CLOCKS]
        for name, _, _, _ in lifted:
            if name.split("[")[0] not in port_names:
                sys.exit(f"{path}: net {name} leaves by a port that the wrapper lacks")

        out = spef_header("core_clock_wrapper.py")
        write_records(out, lifted)
        open(os.path.join(args.out, f"ports_{corner}.spef"), "w").write("\n".join(out) + "\n")
        if corner not in libs:
            sys.exit(f"no --lib for the corner {corner}")
        pin_ff = {clock: pin_capacitance(libs[corner], clock) for clock in CLOCKS}
        for point in points:
            out = spef_header("core_clock_wrapper.py")
            for clock in CLOCKS:
                write_records(out, clock_records(clock, point, boundary[clock], pin_ff[clock]))
            open(os.path.join(args.out, point[0], f"tree_{corner}.spef"), "w").write("\n".join(out) + "\n")
        print(f"{corner}: {len(boundary)} nets lifted from the block, {len(points)} tree points")


if __name__ == "__main__":
    main()
