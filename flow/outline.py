#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys

from settings import read_settings

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def count_instances(netlist, sizes):
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--frozen", help="settings file with the frozen die, which the outline keeps")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilisation = float(settings["utilisation"])
    aspect = float(settings["aspect_ratio"])
    allowance = float(settings["scan_allowance"])
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    macro_masters = {settings["bank_master"], settings["buffer_master"]}

    sizes = read_lef_sizes(args.lef)
    counts = count_instances(args.netlist, sizes)
    missing = macro_masters - set(counts)
    if missing:
        sys.exit(f"outline: the netlist has no instance of {' '.join(sorted(missing))}")

    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in macro_masters)
    cells = sum(n for m, n in counts.items() if m not in macro_masters)
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m in macro_masters)
    halo_area = sum(n * (sizes[m][0] + 2 * halo) * (sizes[m][1] + 2 * halo)
                    for m, n in counts.items() if m in macro_masters)
    scan_area = cell_area * (1 + allowance)
    free_area = scan_area / utilisation
    core_area = free_area + halo_area

    # die width = aspect x die height, core = die less the margin on every side
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(aspect * die_height - 2 * margin, site)
    core_height = snap(die_height - 2 * margin, row)
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    if args.frozen:
        frozen = read_settings(args.frozen)["frozen_die"]
        if not isinstance(frozen, list) or len(frozen) != 2:
            sys.exit(f"outline: {args.frozen}: frozen_die needs a width and a height")
        print(f"derived die              {die_width:.3f} x {die_height:.3f} um")
        die_width, die_height = (float(value) for value in frozen)
        core_width = die_width - 2 * margin
        core_height = die_height - 2 * margin
        for name, value, step in (("core width", core_width, site), ("core height", core_height, row)):
            if abs(value - snap(value, step)) > 1e-6:
                sys.exit(f"outline: the frozen {name} {value:.3f} um is off the {step} um grid")
        print(f"frozen die               {die_width:.3f} x {die_height:.3f} um ({args.frozen})")
    result_free = core_width * core_height - halo_area
    result_utilisation = scan_area / result_free

    print(f"standard cells           {cells} cells, {cell_area:.1f} um2")
    print(f"with scan allowance      {cell_area:.1f} x {1 + allowance:.2f} = {scan_area:.1f} um2")
    print(f"area left for cells      {scan_area:.1f} / {utilisation:.2f} = {free_area:.1f} um2")
    for master in sorted(macro_masters):
        width, height = sizes[master]
        print(f"macro {master:20s} {counts[master]} x ({width:.3f} + {2 * halo:.0f}) x ({height:.3f} + {2 * halo:.0f})")
    print(f"macros                   {macro_area:.1f} um2 bare, {halo_area:.1f} um2 with halos")
    print(f"core                     {free_area:.1f} + {halo_area:.1f} = {core_area:.1f} um2")
    print(f"core after snapping      {core_width:.3f} x {core_height:.3f} um")
    print(f"die                      {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.3f}")
    print(f"utilisation              {scan_area:.1f} / {result_free:.1f} = {100 * result_utilisation:.2f} %")

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}\n")
    with open(args.json, "w") as out:
        json.dump({
            "cells": cells,
            "cell_area_um2": round(cell_area, 3),
            "scan_area_um2": round(scan_area, 3),
            "macro_halo_area_um2": round(halo_area, 3),
            "die_um": [round(die_width, 3), round(die_height, 3)],
            "core_um": [margin, margin, round(margin + core_width, 3), round(margin + core_height, 3)],
            "utilisation": round(result_utilisation, 4),
        }, out, indent=2)


if __name__ == "__main__":
    main()
