#!/usr/bin/env python3
import argparse
import os
import sys

CLASSES = ("flop to flop", "into macros", "out of macros", "synchronisers", "input ports", "output ports")
SHORT = ("flops", "macro in", "macro out", "sync", "in ports", "out ports")
CLOCKS = ("core_clk", "cfg_clk")

# the sweep must reach each end of the allowed range within this much (ps)
REACH = 5.0


# a leaf cell of "-" marks the block alone, the sign-off condition, which is
# timed for reference and held to hold alone
def read_points(path):
    points = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            points.append((line.split()[0], line.split()[1] == "-"))
    return points


def parse(path, faults):
    clocks, ends = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 9:
                clocks[fields[4]] = tuple(float(value) for value in fields[5:9])
            elif fields[0] == "end" and len(fields) == 12 and fields[4] in CLASSES:
                hold = None if fields[5] == "-" else (float(fields[5]), fields[6], fields[7], int(fields[11]))
                setup = None if fields[8] == "-" else (float(fields[8]), fields[9], fields[10])
                ends[fields[4]] = (hold, setup)
            elif fields[0] == "below" and len(fields) == 8 and fields[4] in CLASSES:
                float(fields[5])
            else:
                raise ValueError
        except ValueError:
            faults.append(f"{path}:{number}: unparsed line")
    for clock in CLOCKS:
        if clock not in clocks:
            faults.append(f"{path}: no figures for {clock}")
    for name in CLASSES:
        if name not in ends:
            faults.append(f"{path}: no ends of class '{name}'")
    return clocks, ends


def cell(value):
    return "-" if value is None else f"{value[0]:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--slew", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--results", required=True)
    args = parser.parse_args()
    low, high = args.slew
    if "slow" not in args.corners:
        sys.exit("the allowed range is stated at the slow corner, which is not timed")

    faults = []
    rows = []
    points = read_points(args.points)
    references = {name for name, alone in points if alone}
    for point, _ in points:
        for corner in args.corners:
            for mode in args.modes:
                path = os.path.join(args.results, point, f"{corner}_{mode}.tsv")
                if not os.path.exists(path):
                    faults.append(f"{path}: missing")
                    continue
                clocks, ends = parse(path, faults)
                rows.append((point, corner, mode, clocks, ends))

    print(f"clock figures at the block's clock pins (late slew and arrival), slacks in ps; "
          f"allowed slew at SS {low:g} to {high:g} ps")
    head = ["point", "corner", "mode", "core slew", "core arr", "cfg slew", "cfg arr"]
    head += [f"hold {name}" for name in SHORT] + ["setup"]
    table = [head]
    for point, corner, mode, clocks, ends in rows:
        line = [point, corner, mode]
        for clock in CLOCKS:
            figures = clocks.get(clock)
            line += ["-", "-"] if figures is None else [f"{figures[0]:.1f}", f"{figures[1]:.1f}"]
        line += [cell(ends.get(name, (None, None))[0]) for name in CLASSES]
        setups = [ends[name][1][0] for name in CLASSES if name in ends and ends[name][1]]
        line.append(f"{min(setups):.1f}" if setups else "-")
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(head))]
    for line in table:
        print("  ".join(text.rjust(width) if column > 2 else text.ljust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))

    # slew of a point: the larger of the two clocks at SS
    slews = {}
    for point, corner, mode, clocks, ends in rows:
        if corner == "slow" and all(clock in clocks for clock in CLOCKS):
            slews[point] = max(slews.get(point, 0.0), *(clocks[clock][0] for clock in CLOCKS))
    for point in references:
        slews.pop(point, None)
    for point, slew in slews.items():
        if not low <= slew <= high:
            faults.append(f"point {point}: slew {slew:.1f} ps at SS, outside the allowed {low:g} to {high:g} ps")
    if slews:
        reached = (min(slews.values()), max(slews.values()))
        if reached[0] > low + REACH or reached[1] < high - REACH:
            faults.append(f"the points reach {reached[0]:.1f} to {reached[1]:.1f} ps at SS, "
                          f"short of the allowed {low:g} to {high:g} ps")

    # the margin that covers a failing end is its fall from the block alone,
    # because repair pads an end alone up to the margin
    alone = {(corner, mode, name): ends[name][0] for point, corner, mode, clocks, ends in rows
             if point in references for name in CLASSES if name in ends and ends[name][0]}
    worst = None
    margin = None
    for point, corner, mode, clocks, ends in rows:
        for name in CLASSES:
            hold = ends.get(name, (None, None))[0]
            if hold is None:
                continue
            if worst is None or hold[0] < worst[0]:
                worst = (hold[0], point, corner, mode, name, hold[1], hold[2])
            if hold[0] < 0:
                faults.append(f"point {point} {corner} {mode}: hold {name} {hold[0]:.2f} ps, {hold[1]} to {hold[2]}, "
                              f"{hold[3]} ends below 0")
                reference = alone.get((corner, mode, name))
                if reference is None:
                    faults.append(f"point {point} {corner} {mode}: no block-alone hold for '{name}' to set a margin")
                    continue
                fall = reference[0] - hold[0]
                if margin is None or fall > margin[0]:
                    same = reference[1:3] == hold[1:3]
                    margin = (fall, point, corner, mode, name, hold[1], hold[2], reference[0], same)

    print()
    if worst:
        print(f"worst hold {worst[0]:.2f} ps at point {worst[1]} {worst[2]} {worst[3]} ({worst[4]}), "
              f"{worst[5]} to {worst[6]}")
    if margin:
        print(f"hold margin to cover it: {margin[0]:.1f} ps, set by point {margin[1]} {margin[2]} {margin[3]} "
              f"({margin[4]}), {margin[5]} to {margin[6]}, {margin[7]:.2f} ps alone"
              + ("" if margin[8] else " on another end"))
    below = {}
    for point, corner, mode, clocks, ends in rows:
        path = os.path.join(args.results, point, f"{corner}_{mode}.tsv")
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "below":
                key = (fields[4], fields[6], fields[7])
                below[key] = min(below.get(key, 0.0), float(fields[5]))
    if below:
        print("hold ends below 0 at any point, with their worst slack:")
        for (name, start, end), slack in sorted(below.items(), key=lambda item: item[1]):
            print(f"  {slack:8.2f}  {name}: {start} to {end}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("CORE CLOCK FAIL" if faults else "CORE CLOCK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
