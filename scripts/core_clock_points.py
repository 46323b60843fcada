#!/usr/bin/env python3
"""Encoder-core clock points that give a layout's clock pins the loads of 1.3's."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import Failure, View  # noqa: E402


def pin_load(view, pin):
    if pin not in view.pins or view.pins[pin]["capacitance"] is None:
        raise Failure(f"{view.path}: no capacitance on pin {pin}")
    return view.pins[pin]["capacitance"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the layout's SS Liberty view")
    parser.add_argument("--points", required=True, help="the released points")
    parser.add_argument("--core", type=float, required=True, help="1.3's core_clk pin load (fF), the bound")
    parser.add_argument("--cfg", type=float, required=True, help="1.3's cfg_clk pin load (fF)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        view = View(args.view, "pse", 0.0, 0.0)
        core = pin_load(view, "core_clk")
        cfg = pin_load(view, "cfg_clk")
        if core > args.core:
            raise Failure(f"core_clk loads {core:.2f} fF, above the {args.core:.2f} fF of the points, "
                          f"which would need a negative load on each leaf")
        extra = {"core_clk": args.core - core, "cfg_clk": args.cfg - cfg}
        lines = []
        with open(args.points) as points:
            for line in points:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4:
                    raise Failure(f"{args.points}: unparsed line '{line.rstrip()}'")
                name, cell, wire, sinks = fields
                if cell == "-":
                    lines.append(f"{name:<7} {cell:<20} {wire:>3}  {sinks}")
                    continue
                loads = [float(sinks) + extra[clock] for clock in ("core_clk", "cfg_clk")]
                if min(loads) < 0:
                    raise Failure(f"point {name}: the cfg_clk pin's {cfg:.2f} fF would need a negative load on the leaf")
                lines.append(f"{name:<7} {cell:<20} {wire:>3}  {loads[0]:.2f}  {loads[1]:.2f}")
        if not lines:
            raise Failure(f"{args.points}: no points")
    except (Failure, OSError, ValueError) as failure:
        print(f"FAIL {failure}")
        return 1

    with open(args.out, "w") as out:
        out.write("# written by scripts/core_clock_points.py\n")
        out.write(f"# in {args.view} core_clk loads {core:.2f} fF and cfg_clk {cfg:.2f} fF, so each leaf of\n")
        out.write(f"# {args.points} carries {extra['core_clk']:+.2f} fF on core_clk and {extra['cfg_clk']:+.2f} fF on cfg_clk\n")
        out.write("# name  leaf cell  leaf wire (um)  other sinks on core_clk and on cfg_clk (fF)\n")
        out.write("\n".join(lines) + "\n")
    print(f"core_clk: {core:.2f} fF, {extra['core_clk']:+.2f} fF on each leaf; "
          f"cfg_clk: {cfg:.2f} fF, {extra['cfg_clk']:+.2f} fF on each leaf ({args.view})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
