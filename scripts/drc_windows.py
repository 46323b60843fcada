"""Count the different DRC windows that sign-off runs read, from the clipped
GDS of each window that a run leaves in its drc folder. Given the routed DEF
and the LEFs, list what lies in each window that no run read. Given an older
and a newer GDS, list the windows whose wiring differs and judge the runs
that read them."""
import argparse
import collections
import glob
import hashlib
import json
import os
import sys

import klayout.db as db

from compare_masks import Failure, technology_names

# GDS layers of V1 to V8 in the kit's layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}

ROTATED = {"E", "W", "FE", "FW"}


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    votes = {}
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        box = top.dbbox_per_layer(layer)
        shapes = sum(1 for _ in top.begin_shapes_rec(layer))
        if box.empty() or shapes < 10:
            continue
        x = (box.center().x - die.left) / die.width()
        y = (box.center().y - die.bottom) / die.height()
        cell = (int(x * columns), int(y * rows))
        votes[cell] = votes.get(cell, 0) + 1
    if not votes:
        raise ValueError(f"{path}: no via layer with shapes")

    # wires and cells may reach past the window, but vias are clipped to it,
    # so the grid cell that most via layers centre on is the window
    outline = tuple(round(value, 3) for value in (die.left, die.bottom, die.right, die.top))
    return max(votes, key=votes.get), outline


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif name is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        name, size, kind = words[1], None, None
                elif words[0] == "SIZE" and size is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{path}:{number}: unparsed SIZE of {name}")
                    try:
                        size = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise ValueError(f"{path}:{number}: unparsed SIZE of {name}") from None
                elif words[0] == "CLASS" and kind is None:
                    kind = words[1:2]
                elif words[:2] == ["END", name]:
                    if size is None:
                        raise ValueError(f"{path}: MACRO {name} has no SIZE")
                    masters[name] = (size[0], size[1], kind == ["BLOCK"])
                    name = None
        if name is not None:
            raise ValueError(f"{path}: MACRO {name} has no END")
    return masters


def read_def(path):
    units = die = declared = None
    components = []
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            try:
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                        die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif words[:1] == ["COMPONENTS"]:
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statement += words
                if statement and statement[-1] == ";":
                    components.append(placement(statement))
                    statement = []
            except (ValueError, IndexError) as error:
                raise ValueError(f"{path}:{number}: {error}") from None
        else:
            if declared is None:
                raise ValueError(f"{path}: no COMPONENTS section")
            raise ValueError(f"{path}: no END COMPONENTS")

        # a DEF cut short after its components is still a broken write
        if not any(line.split() == ["END", "DESIGN"] for line in def_file):
            raise ValueError(f"{path}: no END DESIGN")

    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    if statement:
        raise ValueError(f"{path}: component without ';' before END COMPONENTS")
    if len(components) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, read {len(components)}")
    return units, die, components


def placement(words):
    if words[0] != "-" or len(words) < 4:
        raise ValueError(f"unparsed component {' '.join(words[:3])}")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            point = words[index + 1:index + 6]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise ValueError(f"unparsed placement of {words[1]}")
            return words[1], words[2], int(point[1]), int(point[2]), point[4]
    raise ValueError(f"component {words[1]} is not placed")


def window_contents(units, die, components, masters, columns, rows):
    left, bottom, right, top = die
    width, height = right - left, top - bottom
    cells = {}
    macros = {}
    for name, master, x, y, orient in components:
        if master not in masters:
            raise ValueError(f"{master} of {name} is in no LEF")
        size_x, size_y, block = masters[master]
        if block:
            if orient in ROTATED:
                size_x, size_y = size_y, size_x
            box = (x, y, x + round(size_x * units), y + round(size_y * units))
            for column in range(columns):
                for row in range(rows):
                    share = overlap(box, window_box(die, columns, rows, column, row))
                    if share > 0:
                        macros.setdefault((column, row), []).append((name.replace("\\", ""), share))
            continue
        column = (x - left) * columns // width
        row = (y - bottom) * rows // height
        if not (0 <= column < columns and 0 <= row < rows):
            raise ValueError(f"{name} at ({x} {y}) lies outside the die")
        if name.startswith("spare_"):
            kind = 3
        elif master.startswith("FILLER"):
            kind = 1
        elif master.startswith("TAPCELL"):
            kind = 2
        else:
            kind = 0
        cells.setdefault((column, row), [0, 0, 0, 0])[kind] += 1
    return cells, macros


def window_box(die, columns, rows, column, row):
    left, bottom, right, top = die
    step_x = (right - left) / columns
    step_y = (top - bottom) / rows
    return (left + column * step_x, bottom + row * step_y,
            left + (column + 1) * step_x, bottom + (row + 1) * step_y)


def overlap(box, window):
    width = min(box[2], window[2]) - max(box[0], window[0])
    height = min(box[3], window[3]) - max(box[1], window[1])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height / ((window[2] - window[0]) * (window[3] - window[1]))


def describe(window, units, die, contents, columns, rows):
    cells, macros = contents
    column, row = window
    logic, filler, taps, spares = cells.get(window, [0, 0, 0, 0])
    inside = macros.get(window, [])
    box = " ".join(f"{value / units:.3f}" for value in window_box(die, columns, rows, column, row))
    text = f"column {column} row {row} ({box} um): logic {logic}, filler {filler}, " \
           f"taps {taps}, spares {spares}"
    if inside:
        text += "; macros " + ", ".join(f"{name} {share:.0%}" if share >= 0.005 else f"{name} <1%"
                                        for name, share in inside)
    elif logic == 0:
        edge = column in (0, columns - 1) or row in (0, rows - 1)
        if spares:
            text += "; spares only"
        else:
            text += "; empty core edge" if edge else "; empty core"
    return text, logic, inside


def list_unread(seen, units, die, contents, columns, rows, details=True):
    unread = sorted(((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in seen), key=lambda window: (window[1], window[0]))
    with_logic = mostly_macro = neither = 0
    for window in unread:
        text, logic, inside = describe(window, units, die, contents, columns, rows)
        if details:
            print("unread " + text)
        with_logic += logic > 0
        mostly_macro += sum(share for _, share in inside) > 0.5
        neither += logic == 0 and not inside
    print(f"unread windows: {len(unread)}, {with_logic} with logic cells, {mostly_macro} mostly macro, "
          f"{neither} with neither")


# changed wiring
def wiring_layers(tech):
    try:
        names, _ = technology_names(tech)
    except Failure as failure:
        raise ValueError(str(failure)) from None
    numbers = {name: key[0] for key, name in names.items() if key[1] == 0}
    wanted = [f"{kind}{level}" for kind in "MV" for level in range(1, 10)]
    missing = [name for name in wanted if name not in numbers]
    if missing:
        raise ValueError(f"{tech}: no layer map entry for {' '.join(missing)}")
    return {numbers[name]: name for name in wanted}


def read_gds(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def windows_touched(box, die, columns, rows):
    return [(column, row) for column in range(columns) for row in range(rows)
            if touches(box, window_box(die, columns, rows, column, row))]


def touches(box, window):
    return box[0] <= window[2] and window[0] <= box[2] and box[1] <= window[3] and window[1] <= box[3]


def outline_of(top):
    box = top.dbbox()
    return tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))


def changed_wiring(old_path, new_path, layers, threads, columns, rows):
    old_layout, old_top = read_gds(old_path)
    new_layout, new_top = read_gds(new_path)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise ValueError(f"database units differ: {old_layout.dbu:g} and {new_layout.dbu:g} um")
    die, old_die = outline_of(new_top), outline_of(old_top)
    if die != old_die:
        raise ValueError(f"the outlines differ: {old_die} and {die}")

    keys = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                   for info in map(layout.get_info, layout.layer_indexes()) if info.layer in layers})
    windows = collections.defaultdict(collections.Counter)
    summary = collections.defaultdict(lambda: [0, 0, set()])
    for key in keys:
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(*key)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            region.threads = threads
            regions.append(region)
        name = layers[key[0]]
        polygons = list((regions[0] ^ regions[1]).each())
        if polygons:
            summary[name][0] += len(polygons)

        # shapes added on top of equal shapes leave the merged layer as it
        # was, so they are found one by one and marked apart
        if not polygons and regions[0].count() != regions[1].count():
            loose = collections.Counter(regions[1].each())
            loose.subtract(collections.Counter(regions[0].each()))
            polygons = [polygon for polygon, count in loose.items() if count]
            summary[name][1] += sum(abs(count) for count in loose.values())
            name += "*"
        for polygon in polygons:
            box = polygon.bbox().to_dtype(new_layout.dbu)
            for window in windows_touched((box.left, box.bottom, box.right, box.top), die, columns, rows):
                windows[window][name] += 1
                summary[layers[key[0]]][2].add(window)
    return die, windows, summary


# draw results
def read_draw(run):
    path = os.path.join(os.path.dirname(os.path.normpath(run)), "report.json")
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise ValueError(f"{path}: {error}") from None
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or "status" not in check:
        raise ValueError(f"{path}: no drc check")
    figures = check.get("figures", {})
    try:
        violations, stock = (figures[name]["value"] for name in ("drc_violations", "drc_stock_markers"))
    except (KeyError, TypeError):
        raise ValueError(f"{path}: no drc_violations or drc_stock_markers figure") from None
    failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
    judged = {name.split("/", 1)[1] for name in failed if name.startswith("rule/")}

    markers = []
    listing = os.path.join(run, "violations.txt")
    if check["status"] == "pass" or os.path.isfile(listing):
        try:
            with open(listing) as lines:
                for number, line in enumerate(lines, 1):
                    words = line.split()
                    try:
                        markers.append((words[0], tuple(float(word) for word in words[1:5])))
                    except (ValueError, IndexError):
                        raise ValueError(f"{listing}:{number}: unparsed marker") from None
                    if len(words) != 5:
                        raise ValueError(f"{listing}:{number}: unparsed marker")
        except OSError as error:
            raise ValueError(f"{listing}: {error.strerror}") from None
    return {"verdict": report.get("verdict"), "status": check["status"], "failed": failed, "judged": judged,
            "violations": violations, "stock": stock, "markers": markers,
            "inputs": set(report.get("inputs", {}).values())}


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}") from None
    return digest.hexdigest()


def layer_order(name):
    return int(name[1:].rstrip("*")) * 2 + (name[0] == "V"), name


def shapes_per_layer(counts):
    return ", ".join(f"{name} {counts[name]}" for name in sorted(counts, key=layer_order))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to list what lies in the unread windows")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs of the DEF's masters")
    parser.add_argument("--changed", nargs=2, metavar=("OLD_GDS", "NEW_GDS"),
                        help="list the windows whose metal or vias differ, and judge the runs that read them")
    parser.add_argument("--tech", help="KLayout technology file, for the layer map of --changed")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # the DEF is read first, so a bad one fails before the long GDS pass
    if bool(args.def_file) != bool(args.lef):
        sys.exit("FAIL --def and --lef go together")
    if args.changed and not (args.def_file and args.tech):
        sys.exit("FAIL --changed needs --def, --lef and --tech")
    if args.def_file:
        try:
            masters = read_lef(args.lef)
            units, die, components = read_def(args.def_file)
            contents = window_contents(units, die, components, masters, args.columns, args.rows)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL {error}")

    # every run's windows and report before the mask comparison
    if args.changed:
        for run in args.runs:
            if not glob.glob(os.path.join(run, "window*.gds")):
                sys.exit(f"FAIL {run}: no window GDS")
        try:
            layers = wiring_layers(args.tech)
            draws = {run: read_draw(run) for run in args.runs}
            judged_gds = file_hash(args.changed[1])
        except ValueError as error:
            sys.exit(f"FAIL {error}")
        for run in args.runs:
            if judged_gds not in draws[run]["inputs"]:
                sys.exit(f"FAIL {run}: its run read no GDS with the contents of {args.changed[1]}")
        try:
            gds_die, changed, summary = changed_wiring(*args.changed, layers, args.threads, args.columns, args.rows)
        except ValueError as error:
            sys.exit(f"FAIL {error}")

    seen = set()
    outlines = set()
    read = {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not files:
            sys.exit(f"FAIL {run}: no window GDS")
        placed = [window_of(path, args.columns, args.rows) for path in files]
        windows = {window for window, _ in placed}
        outlines |= {outline for _, outline in placed}
        if len(windows) != len(files):
            sys.exit(f"FAIL {run}: {len(files)} window files give {len(windows)} different windows")
        text = f"{run}: {len(windows)} windows, {len(windows - seen)} not read before"
        if args.changed:
            draw = draws[run]
            text += f", {len(windows & changed.keys())} changed; drc {draw['status']}, " \
                    f"{draw['violations']} violations, {draw['stock']} unjudged markers, run verdict {draw['verdict']}"
        print(text)
        seen |= windows
        read[run] = windows
    print(f"different windows read: {len(seen)} of {args.columns * args.rows}")

    if args.def_file:
        # the windows were placed on the GDS outline and the cells on DIEAREA
        expected = tuple(round(value / units, 3) for value in die)
        if outlines != {expected}:
            sys.exit(f"FAIL window GDS outlines {sorted(outlines)} differ from the DEF die {expected}")
        list_unread(seen, units, die, contents, args.columns, args.rows, details=not args.changed)
    if not args.changed:
        return

    if gds_die != expected:
        sys.exit(f"FAIL the outline {gds_die} of {args.changed[1]} differs from the DEF die {expected}")
    print()
    print(f"changed wiring, {args.changed[0]} to {args.changed[1]}:")
    for name in sorted(summary, key=layer_order):
        polygons, loose, windows = summary[name]
        if loose:
            print(f"  {name}*: merged shapes the same, {loose} shapes added or taken away in {len(windows)} windows")
        else:
            print(f"  {name}: {polygons} polygons in the XOR, in {len(windows)} windows")
    unchanged = sorted(set(layers.values()) - set(summary), key=layer_order)
    print(f"  unchanged: {' '.join(unchanged) or 'none'}")

    print("changed windows, with the polygons of the XOR on each layer that touch them (a starred layer "
          "counts shapes added or taken away where the merged layer is the same):")

    # a marker counts in every window that it touches, as in the sign-off count
    failing = collections.defaultdict(list)
    unread = []
    clean_read = 0
    for window in sorted(changed, key=lambda window: (window[1], window[0])):
        column, row = window
        box = window_box(gds_die, args.columns, args.rows, column, row)
        readers = []
        dirty = False
        for run in args.runs:
            if window not in read[run]:
                continue
            draw = draws[run]
            here = [rule for rule, marker in draw["markers"] if touches(marker, box)]
            judged = sum(rule in draw["judged"] for rule in here)
            state = "clean" if draw["status"] == "pass" else f"drc {draw['status']}"
            readers.append(f"{run} ({state}, {judged} judged and {len(here) - judged} unjudged markers)")
            if draw["status"] != "pass":
                failing[run].append(window)
                dirty = True
        layers_here = shapes_per_layer(changed[window])
        corners = " ".join(f"{value:.3f}" for value in box)
        print(f"changed column {column} row {row} ({corners} um): {layers_here}; "
              f"read by {'; '.join(readers) if readers else 'no draw'}")
        if not readers:
            unread.append(window)
        elif not dirty:
            clean_read += 1
    print(f"changed windows: {len(changed)}, {clean_read} read by clean draws alone, "
          f"{len(changed) - clean_read - len(unread)} read by a draw that failed, {len(unread)} read by no draw")
    for window in unread:
        text, _, _ = describe(window, units, die, contents, args.columns, args.rows)
        print(f"unread changed {text}; changed {shapes_per_layer(changed[window])}")

    for run, windows in failing.items():
        draw = draws[run]
        where = ", ".join(f"column {column} row {row}" for column, row in windows)
        print(f"FAIL {run}: read the changed windows {where}, and its drc check failed: "
              f"{' '.join(draw['failed']) or draw['status']}")
    if failing:
        print("CHANGED WIRING DRC FAIL")
        sys.exit(1)
    if unread:
        print(f"CHANGED WIRING DRC INCOMPLETE: {len(unread)} changed windows read by no draw")
    else:
        print("CHANGED WIRING DRC PASS")


if __name__ == "__main__":
    main()
