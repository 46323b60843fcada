"""Count the different DRC windows that sign-off runs read, from the clipped
GDS of each window that a run leaves in its drc folder."""
import argparse
import glob
import os
import sys

import klayout.db as db

# GDS layers of V1 to V8 in the kit's layer map
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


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
    return max(votes, key=votes.get)

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()

    seen = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not files:
            sys.exit(f"FAIL {run}: no window GDS")
        windows = {window_of(path, args.columns, args.rows) for path in files}
        if len(windows) != len(files):
            sys.exit(f"FAIL {run}: {len(files)} window files give {len(windows)} different windows")
        print(f"{run}: {len(windows)} windows, {len(windows - seen)} not read before")
        seen |= windows
    print(f"different windows read: {len(seen)} of {args.columns * args.rows}")


if __name__ == "__main__":
    main()
