#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings  # noqa: E402

ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "MXR90": "FW", "R270": "E", "MYR90": "FE"}
PASSING = re.compile(r"^(BUF|INV|HB)")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        for path in paths:
            macro = pin = None
            with open(path) as text:
                for line in text:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        self.pins[macro] = {}
                    elif macro and words[0] == "CLASS" and pin is None:
                        self.kind[macro] = " ".join(words[1:])
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION":
                        self.pins[macro][pin] = words[1]
                    elif macro and words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        with open(path) as text:
            lines = text.read().split("\n")
        section = None
        statement = []
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] in ("VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS",
                                  "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                    section = "skip " + words[0]
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    self.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS",
                                  "GCELLGRID", "END"):
                    pass
                else:
                    raise ValueError(f"{path}:{number}: not understood: {line.strip()}")
                continue
            if section.startswith("skip "):
                if words[0] == "END" and words[1:2] == [section[5:]]:
                    section = None
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1].endswith(";"):
                self.take(section, statement, path, number)
                statement = []

    def take(self, section, words, path, number):
        if words[0] != "-":
            raise ValueError(f"{path}:{number}: not understood in {section}: {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.components[name] = (master, place)
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1].replace("\\", "")
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                    pin["layers"].append((words[index + 1], tuple(numbers[:4])))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.pins[name] = pin
        elif section == "NETS":
            connections = []
            layers = set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "FIXED", "NEW", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            self.nets[name] = (connections, layers)


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, faults, summary):
        if faults:
            self.failures += 1
            print(f"FAIL  {name}: {summary}")
            for fault in faults[:10]:
                print(f"        {fault}")
            if len(faults) > 10:
                print(f"        and {len(faults) - 10} more")
        else:
            print(f"PASS  {name}: {summary}")


def box_of(place, size, units):
    _, x, y, orientation = place
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pins_of = {}
        for net, (connections, _) in design.nets.items():
            for inst, pin in connections:
                self.pins_of.setdefault(inst, {})[pin] = net

    def direction(self, inst, pin):
        master = self.design.components[inst][0]
        return self.lef.pins.get(master, {}).get(pin)

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, ((), ()))[0]:
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.design.nets.get(net, ((), ()))[0]:
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin))
            elif self.direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    def master(self, inst):
        return self.design.components[inst][0]

    def clock_root(self, inst):
        net = self.pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pins_of[driver[0]].get("CLK")
            elif PASSING.match(master):
                net = self.pins_of[driver[0]].get("A")
            else:
                return None
        return None

    def flop_behind(self, net):
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return None
            master = self.master(driver[0])
            if re.match(r"^(DFF|SDF)", master):
                return driver[0]
            if not PASSING.match(master):
                return None
            net = self.pins_of[driver[0]].get("A")
        return None

    def loads_behind(self, net):
        found = []
        pending = [net]
        while pending:
            for inst, pin in self.loads(pending.pop()):
                if inst != "PIN" and PASSING.match(self.master(inst)) and pin == "A":
                    pending.append(self.pins_of[inst].get("Y"))
                else:
                    found.append((inst, pin))
        return found

    def synchroniser_stages(self, inst):
        source = self.flop_behind(self.pins_of[inst].get("D"))
        if source is None:
            return []
        asynchronous = self.master(source).startswith("DFFASR")
        if not asynchronous and self.clock_root(source) == self.clock_root(inst):
            return []
        loads = self.loads_behind(self.pins_of[inst].get("QN"))
        if len(loads) != 1 or loads[0][0] == "PIN" or loads[0][1] != "D":
            return []
        following = loads[0][0]
        if not re.match(r"^(DFF|SDF)[HL]", self.master(following)):
            return []
        if self.clock_root(following) != self.clock_root(inst):
            return []
        return [inst, following]

    def scan_loads(self, net):
        found = []
        pending = [net]
        for _ in range(10000):
            if not pending:
                break
            for inst, pin in self.loads(pending.pop()):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif PASSING.match(self.master(inst)) and pin == "A":
                    pending.append(self.pins_of[inst].get("Y"))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", required=True, help="settings file with the frozen die")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        frozen = [float(value) for value in read_settings(args.frozen)["frozen_die"]]
        lef = Lef(args.lef)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1
    checker = Checker()
    units = placed.units
    halo = float(settings["macro_halo"])

    # outline
    faults = []
    die = [v / units for v in placed.die]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    if abs(width / height - aspect) > 0.01 * aspect:
        faults.append(f"width to height {width / height:.3f}, not {aspect}")
    if floorplan.die != placed.die:
        faults.append("the placed die differs from the floorplan's")
    if len(frozen) != 2 or abs(width - frozen[0]) > 1e-3 or abs(height - frozen[1]) > 1e-3:
        faults.append(f"the die is not the frozen outline {' x '.join(f'{v:.3f}' for v in frozen)} um")
    checker.result("outline", faults, f"die {width:.3f} x {height:.3f} um, ratio {width / height:.3f}")

    # utilisation
    faults = []
    if not floorplan.rows:
        faults.append("the floorplan has no rows")
        core = (0, 0, 0, 0)
    else:
        core = (min(r[0] for r in floorplan.rows) / units, min(r[1] for r in floorplan.rows) / units,
                max(r[2] for r in floorplan.rows) / units,
                max(r[1] for r in floorplan.rows) / units + float(settings["row_height"]))
    cell_area = 0.0
    halo_area = 0.0
    missing = set()
    for name, (master, place) in floorplan.components.items():
        if master not in lef.size:
            missing.add(master)
            continue
        kind = lef.kind.get(master, "")
        w, h = lef.size[master]
        if kind.startswith("BLOCK"):
            halo_area += (w + 2 * halo) * (h + 2 * halo)
        elif kind == "CORE":
            cell_area += w * h
    if missing:
        faults.append(f"masters without LEF: {' '.join(sorted(missing))}")
    free = (core[2] - core[0]) * (core[3] - core[1]) - halo_area
    target = float(settings["utilisation"])
    allowance = float(settings["scan_allowance"])
    utilisation = cell_area * (1 + allowance) / free if free > 0 else 0
    if abs(utilisation - target) > 0.01:
        faults.append(f"{100 * utilisation:.2f} % of the area left by macros and halos, not {100 * target:.0f} +- 1 %")
    checker.result("utilisation", faults,
                   f"{cell_area:.1f} um2 x {1 + allowance:.2f} / {free:.1f} um2 = {100 * utilisation:.2f} %")

    # macros
    faults = []
    macros = []
    allowed = {ORIENTATIONS.get(o, o) for o in settings["macro_orientations"]}
    for name, (master, place) in placed.components.items():
        if not lef.kind.get(master, "").startswith("BLOCK"):
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        if place[3] not in allowed:
            faults.append(f"{name} is placed {place[3]}")
        if place[0] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is not fixed")
        box = box_of(place, lef.size[master], units)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
        macros.append((name, box))
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    keepouts = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, b in macros]
    intruders = 0
    for name, (master, place) in placed.components.items():
        if lef.kind.get(master, "") != "CORE" or place is None or master not in lef.size:
            continue
        box = box_of(place, lef.size[master], units)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the halo of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in macro halos")
    checker.result("macros", faults, f"{len(macros)} macros in {'/'.join(sorted(allowed))}, halos of {halo} um clear")

    # pins
    faults = []
    settings_sides = settings["pin_sides"]
    sides = dict(zip(settings_sides[0::2], settings_sides[1::2]))
    layers = {side: set(settings[f"{side}_pin_layers"]) for side in set(sides.values())}
    tolerance = 0.5
    counted = 0
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        prefix = next((p for p in sides if name.startswith(p)), None)
        if prefix is None:
            faults.append(f"{name} matches no side")
            continue
        side = sides[prefix]
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        edge = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}[side]
        if edge > tolerance:
            faults.append(f"{name} is not on the {side} edge ({x:.3f}, {y:.3f})")
        for layer, _ in pin["layers"]:
            if layer not in layers[side]:
                faults.append(f"{name} is on {layer}, not {' or '.join(sorted(layers[side]))}")
    checker.result("pins", faults, f"{counted} signal pins on their sides")

    # scan chains
    faults = []
    netlist = Netlist(placed, lef)
    chains = int(settings["scan_chains"])
    cfg_chain = int(settings["cfg_chain"])
    cfg_clock = settings["cfg_clock"]
    core_clock = settings["core_clock"]
    chained = {}
    lengths = []
    for chain in range(chains):
        start = placed.pins.get(f"scan_in[{chain}]")
        if start is None or start["net"] is None:
            faults.append(f"chain {chain}: scan_in[{chain}] is not connected")
            lengths.append(0)
            continue
        net = start["net"]
        length = 0
        ended = False
        while not ended:
            loads = netlist.scan_loads(net)
            ports = [l for l in loads if l[0] == "PIN" and l[1].startswith("scan_out")]
            flops = [l for l in loads if l[0] != "PIN"]
            if ports and ports[0][1] == f"scan_out[{chain}]" and not flops:
                ended = True
                break
            if len(flops) != 1 or ports:
                faults.append(f"chain {chain}: after {length} flops the chain forks or stops")
                break
            inst = flops[0][0]
            if inst in chained:
                faults.append(f"chain {chain}: {inst} is already in chain {chained[inst]}")
                break
            chained[inst] = chain
            length += 1
            domain = netlist.clock_root(inst)
            expected = cfg_clock if chain == cfg_chain else core_clock
            if domain != expected:
                faults.append(f"chain {chain}: {inst} is clocked by {domain}, not {expected}")
            net = netlist.pins_of[inst].get("QN")
        lengths.append(length)
    scan_flops = [name for name, (master, _) in placed.components.items() if master.startswith("SDF")]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    stages = set()
    for name, (master, _) in placed.components.items():
        if re.match(r"^(DFF|SDF)[HL]", master):
            stages.update(netlist.synchroniser_stages(name))
    for name in sorted(stages & set(chained)):
        faults.append(f"synchroniser stage {name} is in chain {chained[name]}")
    checker.result("chains", faults, f"{chains} chains of {min(lengths) if lengths else 0} to "
                   f"{max(lengths) if lengths else 0} flops, chain {cfg_chain} on {cfg_clock} alone, "
                   f"{len(stages)} synchroniser flops outside")

    # routing layers
    faults = []
    low, high = settings["signal_layers"].split("-")
    if layer_number(low) is None or layer_number(high) is None or layer_number(low) < 1 or layer_number(high) > 7:
        faults.append(f"signal layers {settings['signal_layers']} reach beyond M1 to M7")
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["layers"]:
            if layer_number(layer) is None or layer_number(layer) > 7:
                faults.append(f"pin {name} is on {layer}")
    for name, (_, route_layers) in placed.nets.items():
        for layer in route_layers:
            if layer_number(layer) is not None and layer_number(layer) > 7:
                faults.append(f"net {name} is routed on {layer}")
    checker.result("layers", faults, f"signals on {settings['signal_layers']}")

    print(f"{checker.failures} failed" if checker.failures else "all passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
