#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

M1, V1, M2, M2_PIN, M3 = (19, 0), (21, 0), (20, 0), (20, 251), (30, 0)


# a row of two cells under a top cell with its own wires, a via and a pin
# label; each change touches exactly one layer
def build(change):
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (M1, V1, M2, M2_PIN, M3)}
    cell = layout.create_cell("cell")
    cell.shapes(layers[M1]).insert(db.Box(0, 0, 288, 3456))
    via = db.Box(72, 1600, 216, 1744) if change != "child" else db.Box(72, 1888, 216, 2032)
    cell.shapes(layers[V1]).insert(via)
    top = layout.create_cell("top")
    for x in (0, 2000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    top.shapes(layers[M2]).insert(db.Box(0, 1600, 2288, 1744))
    top.shapes(layers[M3]).insert(db.Path([db.Point(1000, 0), db.Point(1000, 3456)], 144))
    label = db.Text("out", db.Trans(2200 if change != "text" else 2100, 1672))
    top.shapes(layers[M2_PIN]).insert(label)
    if change == "added":
        top.shapes(layers[M3]).insert(db.Box(1500, 200, 1644, 1200))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("base", "same", "added", "child", "text"):
        build(name).write(os.path.join(args.out, f"{name}.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
