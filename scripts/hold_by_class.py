#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLASSES = [
    ("port inputs", "port_in"),
    ("port outputs", "port_out"),
    ("register to register", "reg"),
    ("clock gate enables", "gate"),
    ("into macro pins", "macro_in"),
    ("out of macro pins", "macro_out"),
    ("synchronisers", "sync"),
]
SYNC = re.compile(r"^(u_reg_port\.u_\w+_sync\.|u_core_reset\.|u_cfg_reset\.)")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(end, start, end_is_port, macros):
    if end_is_port:
        return "port_out"
    if "/" not in start:
        return "port_in"
    if instance(end) in macros:
        return "macro_in"
    if instance(start) in macros:
        return "macro_out"
    if SYNC.match(end):
        return "sync"
    if end.endswith("/ENA"):
        return "gate"
    return "reg"


def read(path):
    macros = set()
    ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                macros.add(instance(fields[1]))
            elif fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7 or fields[3] not in ("0", "1"):
                    raise ValueError(f"{path}:{number}: unparsed slack line")
                ends.append((float(fields[4]) * 1000.0, fields[5], fields[6], fields[3] == "1"))
    if not macros or not ends:
        raise ValueError(f"{path}: no macro pins or no hold ends")
    worst = {}
    for slack, end, start, end_is_port in ends:
        key = classify(end, start, end_is_port, macros)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, end, start)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--low", type=float, default=2.0, help="ps; classes below are marked")
    args = parser.parse_args()

    table = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
                if not os.path.isfile(path):
                    raise ValueError(f"{path}: missing")
                table[mode, corner] = read(path)
    except ValueError as error:
        print(f"ERROR {error}")
        return 2

    low = 0
    for mode in args.modes:
        print(f"{mode}")
        print(f"  {'class':22s}" + "".join(f"{corner:>10s}" for corner in args.corners) + "  worst end (last corner)")
        for title, key in CLASSES:
            cells = []
            for corner in args.corners:
                entry = table[mode, corner].get(key)
                if entry is None:
                    cells.append(f"{'none':>10s}")
                    continue
                mark = "*" if entry[0] < args.low else " "
                low += entry[0] < args.low
                cells.append(f"{entry[0]:9.1f}{mark}")
            last = table[mode, args.corners[-1]].get(key)
            where = f"{last[2]} -> {last[1]}" if last else ""
            print(f"  {title:22s}" + "".join(cells) + f"  {where}")
    print(f"classes under {args.low:g} ps: {low}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
