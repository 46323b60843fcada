#!/usr/bin/env python3
"""Encoder-core clock points that give a layout's clock pin the load of 1.3's."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import Failure, View  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the layout's SS Liberty view")
    parser.add_argument("--points", required=True, help="the released points")
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--reference", type=float, required=True, help="the pin load the points were made for (fF)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        view = View(args.view, "pse", 0.0, 0.0)
        if args.pin not in view.pins or view.pins[args.pin]["capacitance"] is None:
            raise Failure(f"{args.view}: no capacitance on pin {args.pin}")
        load = view.pins[args.pin]["capacitance"]
        if load > args.reference:
            raise Failure(f"{args.pin} loads {load:.2f} fF, above the {args.reference:.2f} fF of the points, "
                          f"which would need a negative load on each leaf")
        extra = args.reference - load
        lines = []
        with open(args.points) as points:
            for line in points:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4:
                    raise Failure(f"{args.points}: unparsed line '{line.rstrip()}'")
                name, cell, wire, sinks = fields
                if cell != "-":
                    sinks = f"{float(sinks) + extra:.2f}"
                lines.append(f"{name:<7} {cell:<20} {wire:>3}  {sinks}")
        if not lines:
            raise Failure(f"{args.points}: no points")
    except (Failure, OSError, ValueError) as failure:
        print(f"FAIL {failure}")
        return 1

    with open(args.out, "w") as out:
        out.write("# written by scripts/core_clock_points.py\n")
        out.write(f"# {args.pin} loads {load:.2f} fF in {args.view}, so each leaf carries "
                  f"{extra:.2f} fF more than in {args.points}\n")
        out.write("# name  leaf cell  leaf wire (um)  other sinks (fF)\n")
        out.write("\n".join(lines) + "\n")
    print(f"{args.pin}: {load:.2f} fF in {args.view}, {extra:.2f} fF added to each leaf of {args.points}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
