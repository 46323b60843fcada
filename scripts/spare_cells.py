#!/usr/bin/env python3
import argparse
import math
import re
import shlex
import sys

SPARE = re.compile(r"spare_g(\d\d)_")
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER", "UNPLACED"}
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}

# statements of one line, and sections passed over
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
              "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}

# the mix a group must hold: name, least number, master pattern
MIX = [
    ("scan flop (SDFH*)", 2, re.compile(r"SDFH")),
    ("clock gate (ICG*)", 1, re.compile(r"ICG")),
    ("NAND2", 2, re.compile(r"NAND2x")),
    ("NOR2", 2, re.compile(r"NOR2x")),
    ("AOI22", 1, re.compile(r"AOI22x")),
    ("OAI22", 1, re.compile(r"OAI22x")),
    ("XOR2 or XNOR2", 1, re.compile(r"X(N)?OR2x")),
    ("inverter (INVx3 to INVx5)", 2, re.compile(r"INVx[345]_")),
    ("buffer (BUFx3 to BUFx5)", 2, re.compile(r"BUFx[345]f?_")),
    ("TIEHI", 1, re.compile(r"TIEHI")),
    ("TIELO", 1, re.compile(r"TIELO")),
]
TIELO = re.compile(r"TIELO")
TIE = re.compile(r"TIE(HI|LO)")
CHANGE_PIN = re.compile(r"(\w+)=([^>\s]*)>(\S+)")


class Failure(Exception):
    pass


class Library:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = {}
        self.sites = {}
        for path in paths:
            self.read(path)
        if not self.size:
            raise Failure("the LEFs describe no macros")

    def read(self, path):
        macro = pin = site = None
        properties = False
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.sites[site] = self.dimensions(words, path, number)
                elif site and words == ["END", site]:
                    site = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    self.kind[macro] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    self.size[macro] = self.dimensions(words, path, number)
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    @staticmethod
    def dimensions(words, path, number):
        if len(words) != 4 or words[2] != "BY":
            raise Failure(f"{path}:{number}: unparsed SIZE")
        return float(words[1]), float(words[3])


def integers(words, path, number):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise Failure(f"{path}:{number}: expected numbers, found {' '.join(words)}") from None


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.sections = set()
        with open(path) as text:
            lines = enumerate(text, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:2] == ["DESIGN"]:
                    break
                if keyword == "COMPONENTS":
                    self.read_components(lines, self.count(words, number))
                elif keyword == "NETS":
                    self.read_nets(lines, self.count(words, number))
                elif keyword in SKIPPED:
                    self.skip(lines, keyword)
                elif keyword in STATEMENTS and words[-1].endswith(";"):
                    self.statement(words, number)
                else:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                self.sections.add(keyword)
            else:
                raise Failure(f"{path}: no END DESIGN")
        for section in ("UNITS", "ROW", "COMPONENTS", "NETS"):
            if section not in self.sections:
                raise Failure(f"{path}: no {section}")

    def count(self, words, number):
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise Failure(f"{self.path}:{number}: unparsed line: {' '.join(words)}")
        return int(words[1])

    def statement(self, words, number):
        if words[0] == "UNITS":
            if words[1:4] != ["DISTANCE", "MICRONS", words[3]] or not words[3].isdigit():
                raise Failure(f"{self.path}:{number}: unparsed UNITS")
            self.units = int(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise Failure(f"{self.path}:{number}: unparsed ROW {words[1]}")
            x, y, columns, lines, step_x, step_y = integers(words[3:5] + [words[7], words[9]] + words[11:13],
                                                            self.path, number)
            if columns < 1 or lines < 1 or (columns > 1 and step_x <= 0) or (lines > 1 and step_y <= 0):
                raise Failure(f"{self.path}:{number}: ROW {words[1]} has no sites or no step")
            self.rows.append((words[1], words[2], x, y, columns, lines, step_x, step_y))

    def skip(self, lines, keyword):
        for number, line in lines:
            if line.split()[:2] == ["END", keyword]:
                return
        raise Failure(f"{self.path}: the {keyword} section has no end")

    def read_components(self, lines, declared):
        words = []
        for number, line in lines:
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            for word in line.replace(";", " ; ").split():
                if word != ";":
                    words.append(word)
                    continue
                self.component(words, number)
                words = []
        else:
            raise Failure(f"{self.path}: the COMPONENTS section has no end")
        if words:
            raise Failure(f"{self.path}: unterminated component: {' '.join(words)[:80]}")
        if len(self.components) != declared:
            raise Failure(f"{self.path}: declares {declared} components and lists {len(self.components)}")

    def component(self, words, number):
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{self.path}:{number}: unparsed component: {' '.join(words)[:80]}")
        name = words[1].replace("\\", "")
        place = None
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in PLACEMENTS:
                status = words[index + 1]
                if status == "UNPLACED":
                    continue
                point = words[index + 2:index + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    raise Failure(f"{self.path}:{number}: unparsed placement of {name}")
                x, y = integers(point[1:3], self.path, number)
                place = (status, x, y, point[4])
        if name in self.components:
            raise Failure(f"{self.path}:{number}: {name} is listed twice")
        self.components[name] = (words[2], place)

    def read_nets(self, lines, declared):
        # only the connections ahead of the first "+" are read; the routing
        # after them is passed over line by line, which keeps the large DEF fast
        name = None
        connections = None
        heading = False
        for number, line in lines:
            if name is None:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["END", "NETS"]:
                    break
                if words[0] != "-" or len(words) < 2:
                    raise Failure(f"{self.path}:{number}: unparsed net: {line.strip()[:80]}")
                name = words[1].replace("\\", "")
                if name in self.nets:
                    raise Failure(f"{self.path}:{number}: net {name} is listed twice")
                connections = self.nets[name] = []
                heading = True
                words = words[2:]
            elif heading:
                words = line.split()
            else:
                if line.rstrip().endswith(";"):
                    name = None
                continue
            heading = self.connections(words, connections, number)
            if line.rstrip().endswith(";"):
                name = None
        else:
            raise Failure(f"{self.path}: the NETS section has no end")
        if name is not None:
            raise Failure(f"{self.path}: net {name} is not terminated")
        if len(self.nets) != declared:
            raise Failure(f"{self.path}: declares {declared} nets and lists {len(self.nets)}")

    def connections(self, words, found, number):
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                closing = words.index(")", index) if ")" in words[index:] else -1
                if closing < index + 3:
                    raise Failure(f"{self.path}:{number}: unparsed connection: {' '.join(words[index:index + 5])}")
                found.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                index = closing + 1
            elif word in ("+", ";") or word.endswith(";"):
                return False
            elif word == "MUSTJOIN":
                index += 1
            else:
                raise Failure(f"{self.path}:{number}: unparsed net connection: {word}")
        return True


def plain(name):
    return name.replace("\\", "")


# a metal-only change, one entry a line: 'use CELL FUNCTION PIN=FROM>TO ...'
# for a spare brought into use and 'move CELL PIN=FROM>TO ...' for another
# cell, with the function quoted where it has spaces and # comments
def read_change(path):
    cells = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            try:
                words = shlex.split(line.split("#", 1)[0])
            except ValueError as error:
                raise Failure(f"{path}:{number}: {error}") from None
            if not words:
                continue
            if words[0] == "use" and len(words) >= 4 and not CHANGE_PIN.fullmatch(words[2]):
                name, function, pins = words[1], words[2], words[3:]
            elif words[0] == "move" and len(words) >= 3:
                name, function, pins = words[1], "", words[2:]
            else:
                raise Failure(f"{path}:{number}: unparsed line, expected 'use CELL FUNCTION PIN=FROM>TO ...' "
                              f"or 'move CELL PIN=FROM>TO ...'")
            name = plain(name)
            if name in cells:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            targets = {}
            for word in pins:
                match = CHANGE_PIN.fullmatch(word)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed pin {word}")
                pin, _, net = match.groups()
                if pin in targets:
                    raise Failure(f"{path}:{number}: pin {pin} of {name} is listed twice")
                targets[pin] = plain(net)
            cells[name] = (words[0], function, targets, number)
    if not cells:
        raise Failure(f"{path} names no cell")
    return cells


def box(place, size, units):
    _, x, y, orientation = place
    width, height = (round(value * units) for value in size)
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def envelope(centres, y):
    # the groups whose distance cone is lowest somewhere on a row at y
    cones = sorted((cx, abs(y - cy), group) for group, cx, cy in centres)
    lowest = [True] * len(cones)
    best = math.inf
    for index, (cx, dy, _) in enumerate(cones):
        if best + cx <= dy:
            lowest[index] = False
        best = min(best, dy - cx)
    best = math.inf
    for index in range(len(cones) - 1, -1, -1):
        cx, dy, _ = cones[index]
        if best - cx < dy:
            lowest[index] = False
        best = min(best, dy + cx)
    return [cone for cone, kept in zip(cones, lowest) if kept]


def farthest_site(rows, sites, centres):
    # the distance to the nearest centre is piecewise linear along a row, so
    # its largest value over the sites is at an end of the row or at a site
    # either side of a crossing of two neighbouring cones. Coordinates are
    # doubled to stay integers, because a rounded sum can drop a cone.
    doubled = [(group, round(2 * x), round(2 * y)) for group, x, y in centres]
    worst = (-1, None, None, None)
    cones_at = {}
    for name, site, x, y, columns, lines, step_x, step_y in rows:
        width, height = sites[site]
        for line in range(lines):
            middle_y = 2 * (y + line * step_y) + height
            if middle_y not in cones_at:
                cones_at[middle_y] = envelope(doubled, middle_y)
            cones = cones_at[middle_y]
            first = 2 * x + width
            candidates = {0, columns - 1}
            if columns > 1:
                for (left, left_dy, _), (right, right_dy, _) in zip(cones, cones[1:]):
                    column = ((left + right + right_dy - left_dy) / 2 - first) / (2 * step_x)
                    if -1 < column < columns:
                        candidates.update((max(0, math.floor(column)), min(columns - 1, math.ceil(column))))
            for column in candidates:
                middle_x = first + 2 * column * step_x
                distance, group = min((dy + abs(middle_x - cx), group) for cx, dy, group in cones)
                if distance > worst[0]:
                    worst = (distance, (middle_x, middle_y), name, group)
    distance, (x, y), name, group = worst
    return distance / 2, (x / 2, y / 2), name, group


def beyond(rows, sites, centres, radius):
    doubled = [(round(2 * x), round(2 * y)) for _, x, y in centres]
    reach = 2 * radius
    runs = []
    total = 0
    for name, site, x, y, columns, lines, step_x, step_y in rows:
        width, height = sites[site]
        for line in range(lines):
            middle_y = 2 * (y + line * step_y) + height
            first = 2 * x + width
            step = max(2 * step_x, 1)
            covered = []
            for cx, cy in doubled:
                left = reach - abs(middle_y - cy)
                low = max(0, math.ceil((cx - left - first) / step))
                high = min(columns - 1, math.floor((cx + left - first) / step))
                if left >= 0 and low <= high:
                    covered.append((low, high))
            column = 0
            for low, high in sorted(covered) + [(columns, columns)]:
                if low > column:
                    runs.append((name, (first + column * step) / 2, (first + (low - 1) * step) / 2, low - column))
                    total += low - column
                column = max(column, high + 1)
    return total, runs


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF: mix, ties, placement, count and spread")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--min", type=int, required=True, help="fewest spare cells, ties included")
    parser.add_argument("--max", type=int, required=True, help="most spare cells, ties included")
    parser.add_argument("--radius", type=float, required=True,
                        help="largest Manhattan distance in um from a site to a group centre")
    parser.add_argument("--halo", type=float, required=True, help="keep-out around each macro in um")
    parser.add_argument("--map", help="spare-cell map to write")
    parser.add_argument("--change", help="change file of a metal-only change; spares in use are then allowed and "
                        "held to it pin by pin")
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        layout = Layout(args.def_file)
        if layout.units is None or layout.units <= 0:
            raise Failure(f"{args.def_file}: no UNITS DISTANCE MICRONS")
        unknown = sorted((name, master) for name, (master, _) in layout.components.items()
                         if master not in library.size)
        if unknown:
            raise Failure(f"{len(unknown)} components have masters that no LEF describes, such as "
                          f"{unknown[0][0]} ({unknown[0][1]})")
        for row in layout.rows:
            if row[1] not in library.sites:
                raise Failure(f"row {row[0]} is on site {row[1]}, which no LEF describes")
        sites = {name: tuple(round(value * layout.units) for value in size) for name, size in library.sites.items()}
        change = read_change(args.change) if args.change else None
    except (OSError, UnicodeDecodeError, ValueError, Failure) as error:
        print(f"FAIL  input: {error}")
        print("FAIL  spare cells: the input could not be read")
        return 1
    units = layout.units
    components = layout.components
    failed = []

    def um(value):
        return f"{value / units:.3f}"

    def report(check, faults, summary):
        if not faults:
            print(f"PASS  {check}: {summary}")
            return
        failed.append(check)
        for fault in faults[:20]:
            print(f"FAIL  {check}: {fault}")
        if len(faults) > 20:
            print(f"FAIL  {check}: {len(faults)} faults in all")

    # groups
    groups = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    for cells in groups.values():
        cells.sort()
    group_of = {name: group for group, cells in groups.items() for name in cells}
    total = len(group_of)
    print(f"spare cells: {total} in {len(groups)} groups")
    numbers = sorted(groups)
    report("groups", [] if groups else ["no cell is named spare_gNN_"],
           f"{len(groups)} groups, g{numbers[0]} to g{numbers[-1]}" if groups else "")

    # mix
    faults = []
    for group in sorted(groups):
        masters = [components[name][0] for name in groups[group]]
        for kind, least, pattern in MIX:
            found = sum(1 for master in masters if pattern.match(master))
            if found < least:
                faults.append(f"g{group} has {found} {kind}, needs {least}")
    report("mix", faults, f"every group holds the full mix of {len(MIX)} kinds")

    # ties
    faults = []
    pins_of = {name: {} for name in group_of}
    if change:
        pins_of.update({name: {} for name in change if name not in group_of})
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst in pins_of:
                if pin in pins_of[inst]:
                    faults.append(f"{inst} {pin} is on nets {pins_of[inst][pin]} and {net}")
                pins_of[inst][pin] = net
    tie_nets = {group: set() for group in groups}
    drivers = {}
    tied_by = {}
    for name, group in group_of.items():
        master = components[name][0]
        if TIE.match(master):
            for pin, direction in library.pins[master].items():
                net = pins_of[name].get(pin)
                if direction == "OUTPUT" and net:
                    tied_by[net] = group
                    if TIELO.match(master):
                        tie_nets[group].add(net)
                        drivers[(name, pin)] = group

    def loads(name, pin, net):
        return [(inst, other) for inst, other in layout.nets[net] if (inst, other) != (name, pin)] if net else []

    # use
    # a spare is in use when an input leaves the tie nets or an output drives
    # a load, and a tie cell when its net reaches a spare in use or any other
    # cell, so that the count of unused cells is the one the proof leaves out
    used = set()
    if change:
        for name in group_of:
            master = components[name][0]
            if TIE.match(master):
                continue
            for pin, direction in library.pins[master].items():
                net = pins_of[name].get(pin)
                if (direction == "INPUT" and net is not None and net not in tied_by) or \
                        (direction == "OUTPUT" and loads(name, pin, net)):
                    used.add(name)
        for name in group_of:
            master = components[name][0]
            if TIE.match(master):
                for pin, direction in library.pins[master].items():
                    net = pins_of[name].get(pin)
                    if direction == "OUTPUT" and any(inst in used or inst not in group_of
                                                     for inst, _ in loads(name, pin, net)):
                        used.add(name)
    inputs = 0
    for name in sorted(set(group_of) - used):
        group = group_of[name]
        master = components[name][0]
        directions = library.pins[master]
        for pin in sorted(set(pins_of[name]) - set(directions)):
            faults.append(f"{name} has no pin {pin} ({master})")
        for pin, direction in sorted(directions.items()):
            net = pins_of[name].get(pin)
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    faults.append(f"{name} {pin} is floating")
                elif net not in tie_nets[group]:
                    faults.append(f"{name} {pin} is on net {net}, which no TIELO of g{group} drives")
            # an output on a net of its own is still open
            elif direction == "OUTPUT" and net and (name, pin) not in drivers:
                others = [(inst, other) for inst, other in layout.nets[net] if (inst, other) != (name, pin)]
                if others:
                    faults.append(f"{name} {pin} drives net {net}")
    for group in sorted(groups):
        for net in sorted(tie_nets[group]):
            for inst, pin in layout.nets[net]:
                if inst == "PIN":
                    faults.append(f"tie net {net} of g{group} reaches port {pin}")
                elif group_of.get(inst) != group:
                    faults.append(f"tie net {net} of g{group} reaches {inst} {pin}")
    report("ties", faults, f"{inputs} inputs{' of unused spares' if change else ''} on their own group's TIELO net, "
           f"other outputs open")

    if change:
        # spares in use
        faults = []
        for name in sorted(used):
            master = components[name][0]
            group = group_of[name]
            if TIE.match(master):
                # the TIELO nets are held to their group by the tie rule
                for pin, direction in library.pins[master].items():
                    net = pins_of[name].get(pin)
                    if direction == "OUTPUT" and not TIELO.match(master):
                        for inst, other in loads(name, pin, net):
                            if group_of.get(inst) != group:
                                faults.append(f"tie net {net} of g{group} reaches "
                                              f"{'port ' + other if inst == 'PIN' else inst + ' ' + other}")
                continue
            listed = change.get(name, (None, None, {}, 0))[2]
            driving = False
            for pin, direction in sorted(library.pins[master].items()):
                net = pins_of[name].get(pin)
                if direction == "INPUT":
                    if net is None:
                        faults.append(f"{name} {pin} is floating")
                    elif net in tied_by and tied_by[net] != group:
                        faults.append(f"{name} {pin} is on {net}, a tie net of g{tied_by[net]}")
                    elif net in tied_by and listed.get(pin) != net:
                        faults.append(f"{name} {pin} is still tied to {net}")
                elif direction == "OUTPUT" and loads(name, pin, net):
                    driving = True
            if not driving:
                faults.append(f"{name} is in use, but no output of it drives a load")
        wired = sum(1 for name in used if not TIE.match(components[name][0]))
        ties = len(used) - wired
        report("use", faults, f"{wired} spares in use and {ties} tie cell{'' if ties == 1 else 's'} driving them, "
               f"each input on a live net or tied where the change gives it")

        # the change file against the layout, pin by pin
        faults = []
        for name, (kind, function, pins, number) in sorted(change.items(), key=lambda item: item[1][3]):
            where = f"{args.change}:{number}"
            if name not in components:
                faults.append(f"{where}: {name} is not in the layout")
                continue
            if (kind == "use") != (name in group_of):
                faults.append(f"{where}: {name} is {'not ' if kind == 'use' else ''}a spare, but has a '{kind}' entry")
            if name in group_of:
                if name not in used:
                    faults.append(f"{where}: {name} is named, but the layout leaves it unused")
                directions = {pin for pin, direction in library.pins[components[name][0]].items()
                              if direction in ("INPUT", "OUTPUT")}
                left = sorted(directions - set(pins))
                if left:
                    faults.append(f"{where}: {name} gives no net for {', '.join(left)}")
                for pin in sorted(set(pins) - set(directions)):
                    faults.append(f"{where}: {name} has no pin {pin}")
            for pin, net in sorted(pins.items()):
                found = pins_of[name].get(pin)
                if found != net and (name not in group_of or pin in library.pins[components[name][0]]):
                    faults.append(f"{where}: {name} {pin} is on {found or 'no net'}, the change file gives {net}")
        for name in sorted(used - set(change)):
            if not TIE.match(components[name][0]):
                faults.append(f"{name} is in use, but {args.change} does not name it")
        report("change", faults, f"the {len(change)} cells of {args.change} match the layout pin by pin")

        for name in sorted(used):
            function = f'"{change[name][1]}"' if name in change else "not in the change file"
            pins = " ".join(f"{pin}={pins_of[name][pin]}" for pin in sorted(pins_of[name]))
            print(f"in use: {name} ({components[name][0]}) {function}: {pins}")
        print(f"unused spare cells: {total - len(used)} of {total}, tie cells included")
        for group in sorted(groups):
            unused = [name for name in groups[group] if name not in used]
            missing = [kind for kind, _, pattern in MIX
                       if not any(pattern.match(components[name][0]) for name in unused)]
            print(f"g{group}: {len(unused)} of {len(groups[group])} unused"
                  + (f", none unused of {', '.join(missing)}" if missing else ""))

    # placement
    faults = []
    boxes = {}
    rows = layout.rows
    core = (min(row[2] for row in rows), min(row[3] for row in rows),
            max(row[2] + (row[4] - 1) * row[6] + sites[row[1]][0] for row in rows),
            max(row[3] + (row[5] - 1) * row[7] + sites[row[1]][1] for row in rows))
    grow = round(args.halo * units)
    keepouts = []
    for name, (master, place) in sorted(components.items()):
        if library.kind.get(master, "").startswith("BLOCK") and place:
            outline = box(place, library.size[master], units)
            keepouts.append((name, (outline[0] - grow, outline[1] - grow, outline[2] + grow, outline[3] + grow)))
    for name in sorted(group_of):
        master, place = components[name]
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        boxes[name] = cell = box(place, library.size[master], units)
        if name in used:
            continue
        if place[0] != "FIXED":
            faults.append(f"{name} is {place[0]}, not FIXED")
        if cell[0] < core[0] or cell[1] < core[1] or cell[2] > core[2] or cell[3] > core[3]:
            faults.append(f"{name} at ({um(cell[0])}, {um(cell[1])}) lies outside the core")
        for macro, keepout in keepouts:
            if overlaps(cell, keepout):
                faults.append(f"{name} at ({um(cell[0])}, {um(cell[1])}) lies in the {args.halo} um halo of {macro}")
    report("placement", faults, f"every {'unused ' if change else ''}spare FIXED in the core, clear of the "
           f"{args.halo} um halo of {'each of ' if len(keepouts) != 1 else ''}{len(keepouts)} "
           f"macro{'s' if len(keepouts) != 1 else ''}")

    # count
    faults = []
    if total < args.min:
        faults.append(f"{total} spare cells, below {args.min}")
    if total > args.max:
        faults.append(f"{total} spare cells, above {args.max}")
    report("count", faults, f"{total} spare cells, within {args.min} to {args.max}")

    # spread
    faults = []
    extents = {}
    for group in sorted(groups):
        placed = [boxes[name] for name in groups[group] if name in boxes]
        if placed:
            extents[group] = (min(b[0] for b in placed), min(b[1] for b in placed),
                              max(b[2] for b in placed), max(b[3] for b in placed))
    centres = [(group, (b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for group, b in extents.items()]
    worst = None
    if not centres:
        faults.append("no group is placed")
    else:
        worst = farthest_site(rows, sites, centres)
        distance, (x, y), row, group = worst
        where = f"site ({um(x)}, {um(y)}) of {row}"
        print(f"worst distance: {distance / units:.3f} um, from {where} to the centre of g{group}")
        if distance > args.radius * units + 1e-6:
            faults.append(f"{where} is {distance / units:.3f} um from the nearest group centre (g{group}), "
                          f"above {args.radius} um")
    report("spread", faults, f"every site within {args.radius} um of a group centre")

    # reach of the groups that still hold an unused cell of every kind
    runs = []
    if change and centres:
        full = [(group, x, y) for group, x, y in centres
                if all(any(pattern.match(components[name][0]) for name in groups[group] if name not in used)
                       for _, _, pattern in MIX)]
        short = sorted(set(groups) - {group for group, _, _ in full})
        sites_in_rows = sum(row[4] * row[5] for row in rows)
        count, runs = beyond(rows, sites, full, args.radius * units)
        lacking = f"g{', g'.join(short)} lack{'s' if len(short) == 1 else ''} a kind" if short else "none lacks a kind"
        if count:
            line = f"NOTE  reach: {count} of {sites_in_rows} sites lie more than {args.radius} um from every group " \
                   f"with an unused cell of each kind ({lacking})"
            if full:
                distance, (x, y), row, group = farthest_site(rows, sites, full)
                line += f", farthest ({um(x)}, {um(y)}) of {row}, {distance / units:.3f} um from g{group}"
            print(line)
        else:
            print(f"PASS  reach: every site within {args.radius} um of a group with an unused cell of each kind "
                  f"({lacking})")

    # map
    if args.map:
        lines = []
        for group, x, y in centres:
            b = extents[group]
            cells = " ".join(f"{name}={components[name][0]}" for name in groups[group])
            lines.append(f"g{group} centre {um(x)} {um(y)} box {um(b[0])} {um(b[1])} {um(b[2])} {um(b[3])} "
                         f"cells {cells}")
        for row, start, end, count in runs:
            lines.append(f"beyond {row} {um(start)} to {um(end)} ({count} sites)")
        lines.append(f"groups {len(groups)}")
        lines.append(f"cells {total}")
        if worst:
            lines.append(f"worst distance {worst[0] / units:.3f} um at ({um(worst[1][0])}, {um(worst[1][1])}) "
                         f"of {worst[2]}, from g{worst[3]}")
        try:
            with open(args.map, "w") as text:
                text.write("\n".join(lines) + "\n")
        except OSError as error:
            report("map", [str(error)], "")

    if failed:
        print(f"FAIL  spare cells: {', '.join(failed)} failed")
        return 1
    print(f"PASS  spare cells: {total} in {len(groups)} groups, every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
