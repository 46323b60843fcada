#!/usr/bin/env python3
import argparse
import re
import sys


def read_values(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.rsplit(None, 1)
        if len(words) != 2:
            sys.exit(f"FAIL {path}:{number}: unparsed line '{line}'")
        key, value = words
        try:
            values[key] = None if value == "none" else float(value)
        except ValueError:
            sys.exit(f"FAIL {path}:{number}: unparsed value '{value}'")
    if not values:
        sys.exit(f"FAIL {path}: no values")
    return values


def compare_slack(args):
    rows = []
    faults = []
    for label, reference, candidate in args.pair:
        ours, theirs = read_values(reference), read_values(candidate)
        if set(ours) != set(theirs):
            faults.append(f"{label}: the keys differ ({' '.join(sorted(set(ours) ^ set(theirs)))})")
            continue
        for key in ours:
            first, second = ours[key], theirs[key]
            if first is None or second is None:
                difference = 0.0 if first is second else None
            else:
                difference = second - first
            good = difference is not None and abs(difference) <= args.tolerance
            rows.append((label, key, first, second, difference, good))
            if not good:
                faults.append(f"{label} {key}: {show(first)} against {show(second)} ps")

    width = max(len(row[0]) + len(row[1]) + 1 for row in rows) if rows else 20
    print(f"{'':{width}} {args.names[0]:>12} {args.names[1]:>12} {'difference':>11}")
    for label, key, first, second, difference, good in rows:
        print(f"{label + ' ' + key:{width}} {show(first):>12} {show(second):>12} {show(difference, True):>11}"
              f"{'' if good else '  FAIL'}")
    report(faults, f"every row within {args.tolerance:g} ps")


def show(value, signed=False):
    if value is None:
        return "none"
    return f"{value:+.2f}" if signed else f"{value:.2f}"


# the writer orders lines by its own iteration, so lines are compared as
# sets, and the driver's library, which it names only with two corners
# loaded, is left out
def constraint_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    text = re.sub(r"\\\n\s*", " ", text)
    lines = set()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = re.sub(r" -library \S+", "", line)
        lines.add(line)
    return lines


def compare_sdc(args):
    faults = []
    for label, reference, candidate in args.pair:
        ours, theirs = constraint_lines(reference), constraint_lines(candidate)
        missing, added = sorted(ours - theirs), sorted(theirs - ours)
        print(f"{label}: {len(ours)} constraint lines, {len(missing)} missing, {len(added)} added")
        for line in missing[:3]:
            faults.append(f"{label} missing: {line}")
        for line in added[:3]:
            faults.append(f"{label} added: {line}")
        if len(missing) + len(added) > 6:
            faults.append(f"{label}: {len(missing) + len(added)} lines differ in all")
    report(faults, "the constraints are the same")


def report(faults, summary):
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {summary}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack")
    slack.add_argument("--tolerance", type=float, required=True)
    slack.add_argument("--names", nargs=2, required=True)
    slack.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "CANDIDATE"))
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "CANDIDATE"))
    args = parser.parse_args()
    if args.command == "slack":
        compare_slack(args)
    else:
        compare_sdc(args)


if __name__ == "__main__":
    main()
