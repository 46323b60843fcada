#!/usr/bin/env python3
"""Worst output transition of each port group in two Liberty views."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import Failure, View, natural  # noqa: E402

GROUPS = ("cand_", "dec_", "reg_", "scan_")
KINDS = ("rise_transition", "fall_transition")


# an output without arcs is a constant one; one with arcs must have a
# transition table
def worst_transitions(view):
    worst = {}
    constant = []
    for pin, info in view.pins.items():
        if info["direction"] != "output":
            continue
        if not view.arcs[pin]:
            constant.append(pin)
            continue
        values = [tables[kind] for tables in view.arcs[pin].values() for kind in KINDS if kind in tables]
        if not values:
            raise Failure(f"{view.path}: output {pin} has arcs but no transition table")
        worst[pin] = max(values)
    return worst, sorted(constant, key=natural)


def group_of(pin):
    for group in GROUPS:
        if pin.startswith(group):
            return group
    raise Failure(f"output {pin} belongs to no port group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--slew", type=float, required=True, help="input and clock slew (ps)")
    parser.add_argument("--load", type=float, required=True, help="output load (fF)")
    args = parser.parse_args()

    try:
        old, old_constant = worst_transitions(View(args.old, args.cell, args.slew, args.load))
        new, new_constant = worst_transitions(View(args.new, args.cell, args.slew, args.load))
        if sorted(old) != sorted(new) or old_constant != new_constant:
            raise Failure("the two views have different timed or constant outputs")
        groups = {}
        for pin in new:
            groups.setdefault(group_of(pin), []).append(pin)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    print(f"old: {args.old}")
    print(f"new: {args.new}")
    print(f"worst output transition at {args.slew:g} ps clock slew and {args.load:g} fF load beyond the pin's own")
    print(f"constant outputs, without arcs in either view: {len(new_constant)}")
    print(f"{'group':8} {'outputs':>7} {'old worst':>10} {'old pin':16} {'new worst':>10} {'new pin':16}")
    faults = []
    for group in GROUPS:
        pins = sorted(groups.get(group, []), key=natural)
        if not pins:
            continue
        old_pin = max(pins, key=lambda pin: old[pin])
        new_pin = max(pins, key=lambda pin: new[pin])
        print(f"{group:8} {len(pins):7} {old[old_pin]:10.1f} {old_pin:16} {new[new_pin]:10.1f} {new_pin:16}")
        for pin in pins:
            if new[pin] > old[old_pin]:
                faults.append(f"FAIL {pin}: {new[pin]:.1f} ps, above the old worst of {group} ({old[old_pin]:.1f} ps, {old_pin})")
    for fault in faults:
        print(fault)
    print("TRANSITIONS FAIL" if faults else "TRANSITIONS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
