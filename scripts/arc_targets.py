#!/usr/bin/env python3
import argparse
import sys

from compare_liberty import TABLES, Failure, View


def pending_pins(path, key):
    pins = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split(None, 1)
                if not words or words[0].startswith("#"):
                    continue
                if words[0].startswith(key + "/"):
                    pins[words[0][len(key) + 1:]] = number
    except FileNotFoundError:
        pass
    return pins


def table(view, pin, arc, kind):
    return view.arcs.get(pin, {}).get(arc, {}).get(kind)


# targets
# the clock insertion and cand_ready's clock-to-output, every arc that 1.1
# moved by more than the tolerance, and every other arc, which the new view
# must not move either; scan_out is left aside
def targets_of(base, previous, tolerance):
    targets = {}
    for arc in base.arcs.get("core_clk", {}):
        if "clock_tree_path" in arc:
            for kind in TABLES:
                if table(base, "core_clk", arc, kind) is not None:
                    targets[("core_clk", arc, kind)] = "insertion"
    for arc in base.arcs.get("cand_ready", {}):
        if "rising_edge" in arc:
            for kind in ("cell_rise", "cell_fall"):
                targets[("cand_ready", arc, kind)] = "cand_ready"
    for pin, arcs in base.arcs.items():
        if pin.startswith("scan_out"):
            continue
        for arc, tables in arcs.items():
            for kind, first in tables.items():
                if (pin, arc, kind) in targets:
                    continue
                second = table(previous, pin, arc, kind)
                moved = second is not None and abs(second - first) > tolerance
                targets[(pin, arc, kind)] = "moved by 1.1" if moved else "kept by 1.1"
    return targets


def check_corner(base, previous, new, tolerance, listed):
    targets = targets_of(base, previous, tolerance)
    if "insertion" not in targets.values() or "cand_ready" not in targets.values():
        print("FAIL the base view lacks the clock insertion or the cand_ready arc")
        return None
    missed = set()
    unlisted = 0
    for (pin, arc, kind), reason in targets.items():
        first, third = table(base, pin, arc, kind), table(new, pin, arc, kind)
        if third is None:
            print(f"FAIL {pin} {arc} {kind}: not in the new view")
            unlisted += 1
            continue
        change = third - first
        if abs(change) <= tolerance:
            continue
        missed.add(pin)
        state = "PENDING" if pin in listed else "MISS"
        unlisted += state == "MISS"
        second = table(previous, pin, arc, kind)
        print(f"{state:8} {pin:14} {arc:40} {kind:16} 1.0 {first:8.2f}  1.1 "
              f"{'-' if second is None else f'{second:.2f}':>8}  new {third:8.2f}  {change:+7.2f} ps  ({reason})")
    named = sum(reason != "kept by 1.1" for reason in targets.values())
    print(f"{len(targets)} tables on {len({key[0] for key in targets})} pins, {named} of them the clock insertion, "
          f"cand_ready or moved by 1.1; missed on {len(missed)} pins")
    return unlisted, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "BASE", "PREVIOUS", "NEW", "SLEW"),
                        help="views of 1.0, 1.1 and the new release at one corner, and the slew in ps")
    parser.add_argument("--cell", default="pse")
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="spares-arcs")
    args = parser.parse_args()

    listed = pending_pins(args.pending, args.key)
    missed = set()
    unlisted = 0
    for name, *paths, slew in args.corner:
        try:
            base, previous, new = (View(path, args.cell, float(slew), args.load) for path in paths)
        except (Failure, ValueError) as failure:
            print(f"FAIL {failure}")
            return 1
        print(f"{name}: {paths[2]} against {paths[0]} and {paths[1]}")
        result = check_corner(base, previous, new, args.tolerance, listed)
        if result is None:
            return 1
        unlisted += result[0]
        missed |= result[1]

    # a row under which nothing misses at any corner must go
    for pin, number in sorted(listed.items()):
        if pin not in missed:
            print(f"FAIL {args.pending}:{number}: {args.key}/{pin} is listed, but nothing of {pin} misses")
            unlisted += 1
    print(f"missed on {len(missed)} pins, {len(missed & set(listed))} of them listed in {args.pending}")
    if unlisted:
        print("ARC TARGETS FAIL")
        return 1
    print("ARC TARGETS OPEN" if missed else "ARC TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
