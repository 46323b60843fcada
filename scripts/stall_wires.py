#!/usr/bin/env python3
"""Wires of a metal-only change in a routed DEF.

prune: for every net that loses pins, remove the wire branches that lead only
to the pins it loses, and fail if any wire still touches one of them.
splice: add the wires that the scratch route made for the changed nets to the
pruned DEF, and fail if the scratch route wired any other net.
"""
import argparse
import collections
import json
import re
import sys


class Failure(Exception):
    pass


def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        section = name = pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("PROPERTYDEFINITIONS", "VIARULE", "SITE", "UNITS", "NONDEFAULTRULE"):
                        section, name = "skip", words[1] if words[0] in ("VIARULE", "SITE", "NONDEFAULTRULE") else words[0]
                    elif words[0] in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                        section, name = words[0], words[1]
                        if section == "LAYER":
                            layers[name] = {"width": 0}
                        elif section == "VIA":
                            vias[name] = {}
                        else:
                            macros[name] = {"size": (0, 0), "pins": {}}
                        layer = None
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    section = name = pin = None
                    continue
                if section == "LAYER" and words[0] == "WIDTH":
                    layers[name]["width"] = round(float(words[1]) * 1000)
                elif section == "VIA":
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer:
                        vias[name].setdefault(layer, []).append(tuple(round(float(v) * 1000) for v in words[1:5]))
                elif section == "MACRO":
                    if words[0] == "SIZE":
                        macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    elif words[0] == "PIN":
                        pin = words[1]
                        macros[name]["pins"][pin] = []
                    elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "LAYER" and pin:
                        layer = words[1]
                    elif words[0] == "RECT" and pin and layer:
                        box = [round(float(v) * 1000) for v in words[1:5]]
                        macros[name]["pins"][pin].append((layer, tuple(box)))
    return layers, vias, macros


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.nets_start = self.find("NETS ")
        self.nets_end = self.find("END NETS")
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.read_vias()
        self.read_rules()
        self.read_components()
        self.entries = self.read_nets()

    def find(self, head):
        for index, line in enumerate(self.lines):
            if line.startswith(head):
                return index
        raise Failure(f"{self.path}: no '{head.strip()}' section")

    def section(self, head):
        try:
            start = self.find(head + " ")
        except Failure:
            return []
        end = self.find("END " + head)
        return self.lines[start + 1:end]

    def read_vias(self):
        text = " ".join(self.section("VIAS"))
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            shapes = {}
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.setdefault(match.group(1), []).append(tuple(int(v) for v in match.groups()[1:]))
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if layers and not shapes:
                shapes = {layers.group(1): [], layers.group(3): []}
            self.vias[words[1]] = shapes

    def read_rules(self):
        rule = None
        for line in self.section("NONDEFAULTRULES"):
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                self.rules[rule] = {}
            elif words[:2] == ["+", "LAYER"] and rule:
                self.rules[rule][words[2]] = int(words[4])

    def read_components(self):
        text = " ".join(self.section("COMPONENTS"))
        for statement in text.split(";"):
            match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)

    def read_nets(self):
        entries = collections.OrderedDict()
        current = None
        for index in range(self.nets_start + 1, self.nets_end):
            line = self.lines[index]
            if line.startswith("    - "):
                current = line.split()[1]
                if current in entries:
                    raise Failure(f"{self.path}: net {current} twice")
                entries[current] = [index, index]
            elif current is None:
                raise Failure(f"{self.path}:{index + 1}: unparsed line in NETS")
            else:
                entries[current][1] = index
        return entries

    def entry(self, net):
        if net not in self.entries:
            raise Failure(f"{self.path}: no net {net}")
        first, last = self.entries[net]
        return " ".join(self.lines[first:last + 1])


def split_entry(text, path):
    text = text.strip()
    if not text.endswith(";"):
        raise Failure(f"{path}: net entry does not end with ';': {text[:60]}")
    text = text[:-1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return text.strip(), None, []
    head = text[:match.start()].strip()
    status = match.group(1)
    pieces = [piece.strip() for piece in re.split(r"\s+NEW\s+", text[match.end():])]
    for piece in pieces:
        if "+" in piece.split():
            raise Failure(f"{path}: attribute after the wiring in {head.split()[1]}")
    return head, status, pieces


def entry_pins(head):
    return re.findall(r"\( (\S+) (\S+) \)", head)


def join_entry(head, status, pieces):
    head = "    " + re.sub(r"\s+", " ", head).strip()
    if not pieces:
        return [f"{head} ;"]
    lines = [head, f"      + {status or 'ROUTED'} {pieces[0]}"]
    lines += [f"      NEW {piece}" for piece in pieces[1:]]
    lines[-1] += " ;"
    return lines


# one DEF path piece as elements: segments, vias and patches with their
# nodes (layer, x, y)
def piece_elements(piece, via_layers):
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    position = 1
    flags = []
    while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        flags.append(words[position])
        position += 1 if words[position] == "TAPER" else 2
    elements = []
    point = None
    extended = False
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) == 3:
                extended = True
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                elements.append(("segment", layer, (point, (x, y))))
            point = (x, y)
            position = close + 1
        elif word == "RECT":
            close = words.index(")", position)
            box = tuple(int(v) for v in words[position + 2:close])
            elements.append(("patch", layer, (point, box)))
            position = close + 1
        elif word == "VIRTUAL":
            raise Failure(f"VIRTUAL point in '{piece}'")
        else:
            if word not in via_layers:
                raise Failure(f"unknown via '{word}' in '{piece}'")
            metals = sorted((name for name in via_layers[word] if name.startswith("M")), key=lambda n: int(n[1:]))
            if len(metals) != 2:
                raise Failure(f"via {word} does not join two metals")
            elements.append(("via", word, (point, metals[0], metals[1])))
            layer = metals[1] if layer == metals[0] else metals[0]
            position += 1
    return elements, flags, extended


def element_nodes(element):
    kind, name, data = element
    if kind == "segment":
        return [(name,) + data[0], (name,) + data[1]]
    if kind == "via":
        point, bottom, top = data
        return [(bottom,) + point, (top,) + point]
    return [(name,) + data[0]]


def element_boxes(element, widths, via_layers):
    kind, name, data = element
    if kind == "segment":
        (x1, y1), (x2, y2) = data
        half = widths(name) // 2
        return [(name, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if kind == "via":
        point = data[0]
        boxes = []
        for layer, rects in via_layers[name].items():
            for rect in rects:
                boxes.append((layer, (point[0] + rect[0], point[1] + rect[1], point[0] + rect[2], point[1] + rect[3])))
        return boxes
    point, box = data
    return [(name, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))]


def inside(box, point, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_boxes(design, macros, cell, pin):
    cell_name = cell.replace("\\", "")
    key = cell if cell in design.components else cell_name
    matches = [name for name in design.components if name.replace("\\", "") == cell_name] if key not in design.components else [key]
    if not matches:
        raise Failure(f"no component {cell}")
    master, x, y, orient = design.components[matches[0]]
    if master not in macros or pin not in macros[master]["pins"]:
        raise Failure(f"no pin {master}/{pin} in the LEF")
    width, height = macros[master]["size"]
    boxes = []
    for layer, (a, b, c, d) in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x + a, y + b, x + c, y + d)
        elif orient == "S":
            box = (x + width - c, y + height - d, x + width - a, y + height - b)
        elif orient == "FN":
            box = (x + width - c, y + b, x + width - a, y + d)
        elif orient == "FS":
            box = (x + a, y + height - d, x + c, y + height - b)
        else:
            raise Failure(f"orientation {orient} of {cell} is not handled")
        boxes.append((layer, box))
    return boxes


def prune_net(design, net, lost, layers, via_layers, macros):
    head, status, pieces = split_entry(design.entry(net), design.path)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = design.rules.get(rule.group(1), {}) if rule else {}
    pins = entry_pins(head)
    if any(cell == "PIN" for cell, _ in pins):
        raise Failure(f"{net}: a net with a top-level pin is not pruned")
    remaining = [pin for pin in pins if [pin[0].replace("\\", ""), pin[1]] not in lost]
    terminals = []
    for cell, pin in remaining:
        terminals += pin_boxes(design, macros, cell, pin)
    lost_boxes = []
    for cell, pin in lost:
        lost_boxes += pin_boxes(design, macros, cell, pin)
    parsed = []
    for index, piece in enumerate(pieces):
        elements, flags, extended = piece_elements(piece, via_layers)
        for element in elements:
            parsed.append((index, element, flags, extended))

    # a piece may start or end on another piece's segment, so segments are
    # cut at every node of the net on their layer
    nodes_by_layer = collections.defaultdict(set)
    for _, element, _, _ in parsed:
        for node in element_nodes(element):
            nodes_by_layer[node[0]].add(node[1:])
    elements = []
    for index, element, flags, extended in parsed:
        if element[0] != "segment":
            elements.append([index, element, flags, extended])
            continue
        (x1, y1), (x2, y2) = element[2]
        if x1 != x2 and y1 != y2:
            raise Failure(f"{net}: diagonal segment on {element[1]}")
        points = sorted({(x1, y1), (x2, y2)} | {point for point in nodes_by_layer[element[1]]
                        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)})
        for start, end in zip(points, points[1:]):
            elements.append([index, ("segment", element[1], (start, end)), flags, extended])

    def touched(boxes, states):
        found = set()
        for number, item in enumerate(elements):
            if not states[number]:
                continue
            for node in element_nodes(item[1]):
                for position, (layer, box) in enumerate(boxes):
                    if layer == node[0] and inside(box, node[1:]):
                        found.add(position)
        return found

    def is_terminal(node):
        return any(layer == node[0] and inside(box, node[1:]) for layer, box in terminals)

    alive = [True] * len(elements)
    while True:
        degree = collections.Counter()
        for number, item in enumerate(elements):
            if alive[number] and item[1][0] != "patch":
                for node in element_nodes(item[1]):
                    degree[node] += 1
        removed = False
        for number, item in enumerate(elements):
            if not alive[number]:
                continue
            nodes = element_nodes(item[1])
            if item[1][0] == "patch":
                if degree[nodes[0]] == 0 and not is_terminal(nodes[0]):
                    alive[number] = False
                    removed = True
                continue
            if any(degree[node] == 1 and not is_terminal(node) for node in nodes):
                alive[number] = False
                removed = True
                for node in nodes:
                    degree[node] -= 1
        if not removed:
            break

    def width(layer):
        return rule_widths.get(layer, layers.get(layer, {}).get("width", 0))

    # a kept pin may lose its wire only when no other kept pin was wired
    wired = [(cell, pin, pin_boxes(design, macros, cell, pin)) for cell, pin in remaining]
    wired = [(cell, pin, boxes) for cell, pin, boxes in wired if touched(boxes, [True] * len(elements))]
    if len(wired) > 1:
        for cell, pin, boxes in wired:
            if not touched(boxes, alive):
                raise Failure(f"{net}: pruning removed the wire to {cell}/{pin}, which the net keeps")

    for number, item in enumerate(elements):
        if not alive[number]:
            continue
        for layer, box in element_boxes(item[1], width, via_layers):
            for pin_layer, pin_box in lost_boxes:
                if layer == pin_layer and overlaps(box, pin_box):
                    raise Failure(f"{net}: a kept wire on {layer} still touches a pin that the net loses")
    kept = []
    by_piece = collections.defaultdict(list)
    for number, item in enumerate(elements):
        by_piece[item[0]].append((alive[number], item))
    removed_layers = collections.Counter()
    for index, piece in enumerate(pieces):
        items = by_piece[index]
        if all(state for state, _ in items):
            kept.append(piece)
            continue
        for state, item in items:
            if not state:
                for layer, _ in element_boxes(item[1], width, via_layers):
                    removed_layers[layer] += 1
        live = [item for state, item in items if state]
        if not live:
            continue
        if any(item[3] for item in live) or any(flag not in ("TAPER",) for flag in live[0][2]):
            raise Failure(f"{net}: a piece with extensions or a style is cut: {piece}")
        taper = " TAPER" if "TAPER" in live[0][2] else ""
        for item in live:
            kind, name, data = item[1]
            if kind == "segment":
                (x1, y1), (x2, y2) = data
                kept.append(f"{name}{taper} ( {x1} {y1} ) ( {x2} {y2} )")
            elif kind == "via":
                point, bottom, top = data
                kept.append(f"{bottom}{taper} ( {point[0]} {point[1]} ) {name}")
            else:
                point, box = data
                kept.append(f"{name}{taper} ( {point[0]} {point[1]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )")
    new_head = " ".join(word for word in head.split())
    for cell, pin in pins:
        if [cell.replace("\\", ""), pin] in lost:
            new_head = new_head.replace(f"( {cell} {pin} )", "", 1)
    return new_head, status, kept, removed_layers, len(elements) - sum(alive)


def supply_pins_last(lines):
    # the layout is read again from this DEF, and the abstract lists pins in
    # the database's order, in which the released layout has its supply pins
    # last
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END PINS"))
    statements = []
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            statements.append([line])
        elif statements:
            statements[-1].append(line)
        else:
            raise Failure(f"unparsed line in PINS: {line.strip()}")
    supply = [statement for statement in statements
              if re.search(r"\+ USE (POWER|GROUND)", " ".join(statement))]
    signal = [statement for statement in statements if statement not in supply]
    return lines[:start + 1] + [line for statement in signal + supply for line in statement] + lines[end:]


def replace_entries(design, replacements, out, reorder=False):
    lines = []
    index = 0
    spans = {design.entries[net][0]: (design.entries[net][1], text) for net, text in replacements.items()}
    while index < len(design.lines):
        if index in spans:
            last, text = spans[index]
            lines += text
            index = last + 1
        else:
            lines.append(design.lines[index])
            index += 1
    if reorder:
        lines = supply_pins_last(lines)
    open(out, "w").write("\n".join(lines))


def via_table(design, lef_vias):
    table = dict(lef_vias)
    table.update(design.vias)
    return table


def prune(args):
    change = json.load(open(args.change))
    layers, lef_vias, macros = read_lef(args.lef)
    design = Def(args.input)
    vias = via_table(design, lef_vias)
    replacements = {}
    report = []
    for net, record in sorted(change["nets"].items()):
        if record["new"] or not record["lost"]:
            continue
        lost = [[cell.replace("\\", ""), pin] for cell, pin in record["lost"]]
        head, status, kept, removed_layers, removed = prune_net(design, net, lost, layers, vias, macros)
        replacements[net] = join_entry(head, status, kept)
        layers_text = ", ".join(f"{layer} {count}" for layer, count in sorted(removed_layers.items()))
        report.append(f"{net}: {len(record['lost'])} pins lost, {removed} wire elements removed ({layers_text or 'none'})")
    replace_entries(design, replacements, args.output)
    print("\n".join(report))
    print(f"prune: {len(replacements)} nets pruned")


def piece_boxes(piece, vias, width_of):
    elements, flags, extended = piece_elements(piece, vias)
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    extensions = [int(words[i + 3]) for i in range(len(words) - 4) if words[i] == "(" and words[i + 4] == ")"]
    boxes = []
    for element in elements:
        kind, name, data = element
        if kind == "segment":
            (x1, y1), (x2, y2) = data
            half = width_of(name, "TAPER" in flags) // 2
            extension = extensions[0] if extensions else half
            if x1 == x2:
                boxes.append((name, (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)))
            else:
                boxes.append((name, (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)))
        else:
            boxes += element_boxes(element, lambda layer: 0, vias)
    return boxes


def net_regions(design, head, pieces, layers, vias):
    import klayout.db as db
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = design.rules.get(rule.group(1), {}) if rule else {}

    def width_of(layer, taper):
        if rule_widths and not taper and layer in rule_widths:
            return rule_widths[layer]
        return layers.get(layer, {}).get("width", 0)

    total = collections.defaultdict(db.Region)
    each = []
    for piece in pieces:
        regions = collections.defaultdict(db.Region)
        for layer, box in piece_boxes(piece, vias, width_of):
            regions[layer].insert(db.Box(*box))
        for layer, region in regions.items():
            total[layer] += region
        each.append(regions)
    for region in total.values():
        region.merge()
    return total, each


def branch_pieces(design, macros, net, pieces, gained, vias):
    # pieces that the scratch route added, kept only where they join a new
    # pin: a copy of a released wire that the router moved joins none
    elements = []
    for index, piece in enumerate(pieces):
        for element in piece_elements(piece, vias)[0]:
            elements.append((index, element))
    nodes_by_layer = collections.defaultdict(set)
    for _, element in elements:
        for node in element_nodes(element):
            nodes_by_layer[node[0]].add(node[1:])
    parent = list(range(len(pieces)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    owner = {}
    for index, element in elements:
        nodes = element_nodes(element)
        if element[0] == "segment":
            (x1, y1), (x2, y2) = element[2]
            nodes += [(element[1],) + point for point in nodes_by_layer[element[1]]
                      if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)]
        for node in nodes:
            if node in owner:
                parent[find(index)] = find(owner[node])
            else:
                owner[node] = index
    boxes = []
    for cell, pin in gained:
        boxes += pin_boxes(design, macros, cell, pin)
    keep = set()
    for node, index in owner.items():
        if any(layer == node[0] and inside(box, node[1:]) for layer, box in boxes):
            keep.add(find(index))
    return [piece for index, piece in enumerate(pieces) if find(index) in keep]


def splice(args):
    import klayout.db as db
    change = json.load(open(args.change))
    layers, lef_vias, macros = read_lef(args.lef)
    base = Def(args.input)
    routed = Def(args.routed)
    vias = via_table(base, lef_vias)
    vias.update(routed.vias)
    named = set(change["nets"])
    replacements = {}
    for net in routed.entries:
        head, status, pieces = split_entry(routed.entry(net), routed.path)
        if pieces and net not in named:
            raise Failure(f"{args.routed}: the scratch route wired {net}, which the change does not name")
    report = []
    added_layers = collections.Counter()
    for net in sorted(named):
        base_head, base_status, base_pieces = split_entry(base.entry(net), base.path)
        head, status, pieces = split_entry(routed.entry(net), routed.path)
        record = change["nets"][net]
        base_pins = {(cell.replace("\\", ""), pin) for cell, pin in entry_pins(base_head)}
        for cell, pin in record["gained"]:
            if (cell.replace("\\", ""), pin) not in base_pins:
                raise Failure(f"{net}: {cell}/{pin} is not on the net in {args.input}")
        old_all, _ = net_regions(base, base_head, base_pieces, layers, vias)
        new, each = net_regions(routed, head, pieces, layers, vias)
        added = [piece for piece, regions in zip(pieces, each)
                 if any(not (region - old_all.get(layer, db.Region())).is_empty() for layer, region in regions.items())]
        if record["gained"]:
            # the net keeps its 1.2 wires and gains the branches to its new pins
            branches = branch_pieces(base, macros, net, added, record["gained"], vias)
            if not branches:
                raise Failure(f"{net} gains pins but the scratch route added no wire to them")
            moved = len(added) - len(branches)
            final = base_pieces + branches
            text = f"{net}: {len(base_pieces)} pieces kept, {len(branches)} added"
            if moved:
                text += f", {moved} moved copies of released wire left out"
        else:
            # a net that only loses pins takes the scratch route's wire, which
            # mends what the cut left
            given_up = []
            for layer, region in sorted(old_all.items()):
                missing = region - new.get(layer, db.Region())
                if not missing.is_empty():
                    given_up.append(f"{layer} {missing.area() / 1e6:.4f} um2")
            final = pieces
            branches = added
            text = f"{net}: the scratch route's {len(pieces)} pieces, {len(added)} of them new"
            if given_up:
                text += "; 1.2 shapes given up: " + ", ".join(given_up)
        for piece in branches:
            for layer, _ in piece_boxes(piece, vias, lambda name, taper: 0):
                added_layers[layer] += 1
        replacements[net] = join_entry(base_head, base_status or status, final)
        report.append(text)
    replace_entries(base, replacements, args.output, reorder=True)
    print("\n".join(report))
    print("layers of the new pieces: " + ", ".join(f"{layer} {count}" for layer, count in sorted(added_layers.items())))
    print(f"splice: {len(replacements)} nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prune", "splice"):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("--change", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--output", required=True)
        if name == "splice":
            command.add_argument("--routed", required=True)
    args = parser.parse_args()
    try:
        (prune if args.command == "prune" else splice)(args)
    except (Failure, OSError, ValueError) as error:
        print(f"{args.command}: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
