#!/usr/bin/env python3
import argparse
import sys

from arc_targets import pending_pins
from compare_liberty import TABLES, Failure, View, natural


# every table of either view, the new one within the tolerance of the old;
# a table that only one view holds misses too
def check_corner(old, new, names, tolerance, listed):
    missed = set()
    unlisted = 0
    count = 0
    for pin in sorted(set(old.arcs) | set(new.arcs), key=natural):
        arcs_old, arcs_new = old.arcs.get(pin, {}), new.arcs.get(pin, {})
        for arc in list(arcs_old) + [arc for arc in arcs_new if arc not in arcs_old]:
            tables_old, tables_new = arcs_old.get(arc, {}), arcs_new.get(arc, {})
            for kind in TABLES:
                first, second = tables_old.get(kind), tables_new.get(kind)
                if first is None and second is None:
                    continue
                count += 1
                if first is not None and second is not None and abs(second - first) <= tolerance:
                    continue
                missed.add(pin)
                state = "PENDING" if pin in listed else "MISS"
                unlisted += state == "MISS"
                if first is None or second is None:
                    where = names[1] if first is None else names[0]
                    print(f"{state:8} {pin:14} {arc:40} {kind:16} only in the {where} view")
                    continue
                print(f"{state:8} {pin:14} {arc:40} {kind:16} {names[0]} {first:8.2f}  {names[1]} {second:8.2f}  "
                      f"{second - first:+7.2f} ps")
    print(f"{count} tables on {len(set(old.arcs) | set(new.arcs))} pins; missed on {len(missed)} pins")
    return unlisted, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "OLD", "NEW", "SLEW"),
                        help="views of the previous and the new release at one corner, and the slew in ps")
    parser.add_argument("--names", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"))
    parser.add_argument("--cell", default="pse")
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True)
    args = parser.parse_args()

    listed = pending_pins(args.pending, args.key)
    missed = set()
    unlisted = 0
    for name, *paths, slew in args.corner:
        try:
            old, new = (View(path, args.cell, float(slew), args.load) for path in paths)
        except (Failure, ValueError) as failure:
            print(f"FAIL {failure}")
            return 1
        print(f"{name}: {paths[1]} against {paths[0]}, within {args.tolerance:g} ps")
        result = check_corner(old, new, args.names, args.tolerance, listed)
        unlisted += result[0]
        missed |= result[1]

    # a row under which nothing misses at any corner must go
    for pin, number in sorted(listed.items()):
        if pin not in missed:
            print(f"FAIL {args.pending}:{number}: {args.key}/{pin} is listed, but nothing of {pin} misses")
            unlisted += 1
    print(f"missed on {len(missed)} pins, {len(missed & set(listed))} of them listed in {args.pending}")
    if unlisted:
        print("ARC TOLERANCE FAIL")
        return 1
    print("ARC TOLERANCE OPEN" if missed else "ARC TOLERANCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
