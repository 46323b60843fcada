#!/usr/bin/env python3
"""Limits on the gated macro clock pins, read from the macro gate reports."""
import argparse
import re
import sys

CORNER = re.compile(r"^corner (\w+), flops' mean arrival ([-0-9.]+) ps$")
COUNT = re.compile(r"^gated macro clock pins: (\d+)$")
ROW = re.compile(r"^(\S+) +(\w+) +(\S+) +(\S+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-+0-9.]+) +([-0-9.]+)$")


class Failure(Exception):
    pass


def read(path):
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if len(lines) < 3:
        raise Failure(f"{path}: too short")
    match = CORNER.match(lines[0])
    if not match:
        raise Failure(f"{path}: no corner line")
    corner = match.group(1)
    if not lines[1].startswith("macro "):
        raise Failure(f"{path}: no column header")
    match = COUNT.match(lines[-1])
    if not match:
        raise Failure(f"{path}: no pin count")
    rows = []
    for line in lines[2:-1]:
        fields = ROW.match(line)
        if not fields:
            raise Failure(f"{path}: unparsed line '{line}'")
        macro, pin, _, _, setup, hold, _, gap, slew = fields.groups()
        rows.append((f"{macro.replace(chr(92), '')}/{pin}", float(setup), float(hold), float(gap), float(slew)))
    if len(rows) != int(match.group(1)):
        raise Failure(f"{path}: {len(rows)} rows for a count of {match.group(1)}")
    return corner, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pins", type=int, required=True)
    parser.add_argument("--mean", type=float, required=True, help="largest distance from the flops' mean at SS (ps)")
    parser.add_argument("--slew", type=float, required=True, help="largest pin transition at TT (ps)")
    args = parser.parse_args()

    failures = []
    corners = {}
    try:
        for path in args.reports:
            corner, rows = read(path)
            if corner in corners:
                raise Failure(f"corner {corner} given twice")
            if len(rows) != args.pins:
                raise Failure(f"{path}: {len(rows)} pins, not {args.pins}")
            corners[corner] = rows
        for needed in ("slow", "typical", "fast"):
            if needed not in corners:
                raise Failure(f"no report of corner {needed}")
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1

    for corner, rows in corners.items():
        for name, setup, hold, gap, slew in rows:
            if setup < 0 or hold < 0:
                failures.append(f"{corner} {name}: enable slack {setup:+.1f} ps setup, {hold:+.1f} ps hold")
            if corner == "slow" and abs(gap) > args.mean:
                failures.append(f"slow {name}: {gap:+.1f} ps from the flops' mean, beyond {args.mean:.1f}")
            if corner == "typical" and slew > args.slew:
                failures.append(f"typical {name}: transition {slew:.1f} ps, above {args.slew:.1f}")

    slow = corners["slow"]
    print(f"to the flops' mean at SS: {min(row[3] for row in slow):+.1f} to {max(row[3] for row in slow):+.1f} ps "
          f"(limit {args.mean:.1f})")
    print(f"transition at TT: at most {max(row[4] for row in corners['typical']):.1f} ps (limit {args.slew:.1f})")
    for corner in ("slow", "typical", "fast"):
        rows = corners[corner]
        print(f"enable slack, {corner}: setup at least {min(row[1] for row in rows):+.1f} ps, "
              f"hold at least {min(row[2] for row in rows):+.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("MACRO GATES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
