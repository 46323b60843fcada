#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Failure(Exception):
    pass


def read_pins(lef_paths):
    macros = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro][pin] = None
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros


def read_netlist(path):
    text = open(path).read()
    start = text.find(");")
    if start < 0:
        raise Failure(f"{path}: no module header")
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", text[start + 2:], re.S | re.M):
        master, name, body = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise Failure(f"{path}: no cells read")
    return cells


def parse_change(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = shlex.split(line)
        kind = words[0]
        if kind == "use":
            if len(words) < 4:
                raise Failure(f"{path}:{number}: 'use CELL FUNCTION PIN=FROM>TO ...' expected")
            cell, function, pins = words[1], words[2], words[3:]
        elif kind == "move":
            if len(words) < 3:
                raise Failure(f"{path}:{number}: 'move CELL PIN=FROM>TO ...' expected")
            cell, function, pins = words[1], "", words[2:]
        else:
            raise Failure(f"{path}:{number}: unknown entry '{kind}'")
        moves = []
        for pin in pins:
            match = re.fullmatch(r"(\w+)=([^>\s]*)>(\S+)", pin)
            if not match:
                raise Failure(f"{path}:{number}: unparsed pin '{pin}'")
            moves.append(match.groups())
        entries.append((number, kind, cell, function, moves))
    if not entries:
        raise Failure(f"{path}: no entries")
    return entries


def check(entries, cells, macros, path):
    nets = {}
    for master, pins in cells.values():
        for net in pins.values():
            nets[net] = True
    tie_high = {pins.get("H") for master, pins in cells.values() if master.startswith("TIEHI")}
    changes = {}
    used = []
    seen = set()

    def change(net):
        return changes.setdefault(net, {"new": net not in nets, "gained": [], "lost": []})

    for number, kind, cell, function, moves in entries:
        where = f"{path}:{number}"
        if cell not in cells:
            raise Failure(f"{where}: no cell {cell} in the base netlist")
        master, pins = cells[cell]
        spare = re.fullmatch(r"spare_(g\d+)_\w+", cell)
        if kind == "use" and not spare:
            raise Failure(f"{where}: {cell} is not a spare cell")
        if kind == "move" and spare:
            raise Failure(f"{where}: {cell} is a spare cell, give it a 'use' entry")
        if cell in seen:
            raise Failure(f"{where}: {cell} is named twice")
        seen.add(cell)
        directions = macros.get(master)
        if directions is None:
            raise Failure(f"{where}: no LEF macro {master}")
        if kind == "use":
            low = f"spare_{spare.group(1)}_lo"
            for pin, direction in directions.items():
                if direction == "INPUT" and pins.get(pin) != low:
                    raise Failure(f"{where}: {cell}/{pin} is on {pins.get(pin)}, not on {low}: the spare is not unused")
                if direction == "OUTPUT" and pin in pins and pins[pin]:
                    raise Failure(f"{where}: {cell}/{pin} drives {pins[pin]}: the spare is not unused")
            used.append({"cell": cell, "master": master, "function": function,
                         "pins": {pin: target for pin, _, target in moves}})
        for pin, source, target in moves:
            if pin not in directions:
                raise Failure(f"{where}: {master} has no pin {pin}")
            current = pins.get(pin, "")
            if current != source:
                raise Failure(f"{where}: {cell}/{pin} is on '{current}', not on '{source}'")
            if target in tie_high:
                raise Failure(f"{where}: {cell}/{pin} would move to the tie-high output {target}")
            if target.startswith("spare_") and target.endswith("_lo"):
                raise Failure(f"{where}: {cell}/{pin} would move to the tie net {target}")
            if directions[pin] == "OUTPUT" and target in nets:
                raise Failure(f"{where}: output {cell}/{pin} would drive the released net {target}")
            if source:
                change(source)["lost"].append([cell, pin])
            change(target)["gained"].append([cell, pin])
    for net, record in changes.items():
        drivers = [pin for cell, pin in record["gained"] if macros[cells[cell][0]][pin] == "OUTPUT"]
        if record["new"] and len(drivers) != 1:
            raise Failure(f"{path}: new net {net} has {len(drivers)} drivers")
        if record["new"] and len(record["gained"]) < 2:
            raise Failure(f"{path}: new net {net} has no load")
    return changes, used


def tcl_name(name):
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def write_tcl(entries, changes, out, source):
    lines = [f"# database commands for {source}, written by scripts/stall_change.py", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("proc pin_of {cell pin} {")
    lines.append("    set inst [[ord::get_db_block] findInst $cell]")
    lines.append("    if {$inst eq \"NULL\"} { error \"no cell $cell\" }")
    lines.append("    set iterm [$inst findITerm $pin]")
    lines.append("    if {$iterm eq \"NULL\"} { error \"no pin $cell/$pin\" }")
    lines.append("    return $iterm")
    lines.append("}")
    lines.append("")
    lines.append("# new nets")
    for net, record in changes.items():
        if record["new"]:
            lines.append(f"if {{[$block findNet {tcl_name(net)}] ne \"NULL\"}} {{ error \"net {net} exists\" }}")
            lines.append(f"odb::dbNet_create $block {tcl_name(net)}")
    for number, kind, cell, function, moves in entries:
        lines.append("")
        lines.append(f"# {cell}" + (f": {function}" if function else ""))
        for pin, source, target in moves:
            lines.append(f"set iterm [pin_of {tcl_name(cell)} {pin}]")
            if source:
                lines.append(f"if {{[[$iterm getNet] getName] ne {tcl_name(source)}}} {{ error \"{cell}/{pin} is not on {source}\" }}")
                lines.append("$iterm disconnect")
            else:
                lines.append(f"if {{[$iterm getNet] ne \"NULL\"}} {{ error \"{cell}/{pin} is connected\" }}")
            lines.append(f"$iterm connect [$block findNet {tcl_name(target)}]")
    open(out, "w").write("\n".join(lines) + "\n")


def write_nets(changes, out, source):
    lines = [f"# nets of {source}, written by scripts/stall_change.py", "set change_nets [dict create]"]
    for net, record in changes.items():
        gained = " ".join("{" + tcl_name(cell) + " " + pin + "}" for cell, pin in record["gained"])
        lost = " ".join("{" + tcl_name(cell) + " " + pin + "}" for cell, pin in record["lost"])
        lines.append(f"dict set change_nets {tcl_name(net)} [dict create new {int(record['new'])} gained {{{gained}}} lost {{{lost}}}]")
    open(out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        entries = parse_change(args.change)
        cells = read_netlist(args.netlist)
        macros = read_pins(args.lef)
        changes, used = check(entries, cells, macros, args.change)
    except (Failure, OSError) as error:
        print(f"change: FAIL: {error}")
        return 1
    write_tcl(entries, changes, args.tcl, args.change)
    write_nets(changes, args.nets, args.change)
    json.dump({"nets": changes, "used": used}, open(args.json, "w"), indent=1)
    new = sorted(net for net, record in changes.items() if record["new"])
    released = sorted(net for net, record in changes.items() if not record["new"])
    print(f"spare cells brought into use: {len(used)}")
    for cell in used:
        print(f"  {cell['cell']:20s} {cell['master']:22s} {cell['function']}")
    print(f"nets named: {len(changes)} ({len(new)} new, {len(released)} released)")
    for net in released:
        record = changes[net]
        print(f"  {net:20s} gains {len(record['gained'])}, loses {len(record['lost'])}")
    print("change: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
