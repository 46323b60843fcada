"""Count the different DRC windows that sign-off runs read, from the clipped
GDS of each window that a run leaves in its drc folder. Given the routed DEF
and the LEFs, list what lies in each window that no run read."""
import argparse
import glob
import os
import sys

import klayout.db as db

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


def list_unread(seen, units, die, contents, columns, rows):
    cells, macros = contents
    unread = sorted(((column, row) for column in range(columns) for row in range(rows)
                     if (column, row) not in seen), key=lambda window: (window[1], window[0]))
    with_logic = mostly_macro = neither = 0
    for column, row in unread:
        logic, filler, taps, spares = cells.get((column, row), [0, 0, 0, 0])
        inside = macros.get((column, row), [])
        box = " ".join(f"{value / units:.3f}" for value in window_box(die, columns, rows, column, row))
        text = f"unread column {column} row {row} ({box} um): logic {logic}, filler {filler}, " \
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
        print(text)
        with_logic += logic > 0
        mostly_macro += sum(share for _, share in inside) > 0.5
        neither += logic == 0 and not inside
    print(f"unread windows: {len(unread)}, {with_logic} with logic cells, {mostly_macro} mostly macro, "
          f"{neither} with neither")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to list what lies in the unread windows")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs of the DEF's masters")
    args = parser.parse_args()

    # the DEF is read first, so a bad one fails before the long GDS pass
    if bool(args.def_file) != bool(args.lef):
        sys.exit("FAIL --def and --lef go together")
    if args.def_file:
        try:
            masters = read_lef(args.lef)
            units, die, components = read_def(args.def_file)
            contents = window_contents(units, die, components, masters, args.columns, args.rows)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL {error}")

    seen = set()
    outlines = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not files:
            sys.exit(f"FAIL {run}: no window GDS")
        placed = [window_of(path, args.columns, args.rows) for path in files]
        windows = {window for window, _ in placed}
        outlines |= {outline for _, outline in placed}
        if len(windows) != len(files):
            sys.exit(f"FAIL {run}: {len(files)} window files give {len(windows)} different windows")
        print(f"{run}: {len(windows)} windows, {len(windows - seen)} not read before")
        seen |= windows
    print(f"different windows read: {len(seen)} of {args.columns * args.rows}")

    if args.def_file:
        # the windows were placed on the GDS outline and the cells on DIEAREA
        expected = tuple(round(value / units, 3) for value in die)
        if outlines != {expected}:
            sys.exit(f"FAIL window GDS outlines {sorted(outlines)} differ from the DEF die {expected}")
        list_unread(seen, units, die, contents, args.columns, args.rows)


if __name__ == "__main__":
    main()
