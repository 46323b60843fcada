#!/usr/bin/env python3

import argparse
import re
import sys

END_FIELDS = ["slack", "start", "end", "clock", "launch", "start_delay", "cell_delay", "wire_delay",
              "cells", "buffers", "lvt", "slvt", "rvt", "capture", "required"]
GROUP_FIELDS = ["from_bus", "to_bus", "ends", "wire_cap", "total_cap", "slvt_slack", "size_slack",
                "both_slack", "room_after", "room_before"] + END_FIELDS
CROSSING_FIELDS = ["name", "wire_cap", "total_cap"] + END_FIELDS

UNITS = {
    "u_cand_in": "input stage", "u_cost_form": "cost formation", "u_cost_xbar": "crossbar",
    "u_sched": "scheduler", "u_sym_table": "symbol table", "u_decision_store": "decision store",
    "u_traceback": "traceback", "u_dec_out": "output", "u_reg_port": "register port",
    "u_core_reset": "core reset", "u_cfg_reset": "cfg reset",
}
PORTS = [("cand_", "candidate port"), ("dec_", "decision port"), ("reg_", "register port pins"),
         ("scan_", "scan port"), ("core_rst_n", "core reset pin"), ("cfg_rst_n", "cfg reset pin")]


class ReportError(Exception):
    pass


def number(text):
    return None if text == "-" else float(text)


def read_report(path):
    report = {"period": None, "end": [], "group": [], "crossing": []}
    fields = {"end": END_FIELDS, "group": GROUP_FIELDS, "crossing": CROSSING_FIELDS}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith("# scripts/path_groups.tcl"):
        raise ReportError(f"{path}: not written by scripts/path_groups.tcl")
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        kind = words[0]
        try:
            if kind == "period" and len(words) == 2:
                report["period"] = float(words[1])
                continue
            if kind in fields and len(words) == len(fields[kind]) + 1:
                row = dict(zip(fields[kind], words[1:]))
                for key, value in row.items():
                    if key not in ("start", "end", "clock", "from_bus", "to_bus", "name"):
                        row[key] = number(value)
                report[kind].append(row)
                continue
        except ValueError:
            pass
        raise ReportError(f"{path}:{line_number}: line not understood: {line[:80]}")
    for kind in ("end", "group", "crossing"):
        if not report[kind]:
            raise ReportError(f"{path}: no {kind} lines")
    if report["period"] is None:
        raise ReportError(f"{path}: no period line")
    return report


def unit_of(name):
    match = re.match(r"(?:eco_)?g_(lane|bank|mode)\[(\d+)\]", name)
    if match:
        kind = {"lane": "lane", "bank": "bank", "mode": "mode buffer"}[match.group(1)]
        return f"{kind} {match.group(2)}"
    head = re.sub(r"^eco_", "", name.split(".")[0])
    if head in UNITS:
        return UNITS[head]
    if head.startswith("spare_"):
        return "spare"
    for prefix, unit in PORTS:
        if name.startswith(prefix):
            return unit
    return head


def register_of(bus):
    if "." not in bus:
        return bus
    last = bus.split(".")[-1]
    if last in ("u_regfile", "u_ram"):
        return ""
    if last == "u_icg":
        return "clock gate"
    return last


def label(bus):
    register = register_of(bus)
    unit = unit_of(bus)
    if "." not in bus:
        return f"``{bus}``"
    return f"{unit} ``{register}``" if register else unit


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def gain(result, slack):
    return None if result is None else result - slack


def group_rows(report, count, target):
    rows = []
    shift = None if target is None else report["period"] - target
    for rank, group in enumerate(report["group"][:count], start=1):
        if group["slvt_slack"] is None:
            raise ReportError(f"group {rank} has no what-if results; run the session with a larger count")
        slack = group["slack"]
        skew = None
        if group["launch"] is not None and group["capture"] is not None:
            skew = group["capture"] - group["launch"]
        share = 100 * group["wire_cap"] / group["total_cap"] if group["total_cap"] else None
        row = {
            "rank": rank, "launch": label(group["from_bus"]), "capture": label(group["to_bus"]),
            "ends": int(group["ends"]), "slack": slack,
            "depth": f"{int(group['cells'])} ({int(group['buffers'])})",
            "start": group["start_delay"], "cell": group["cell_delay"], "wire": group["wire_delay"],
            "launch_clock": group["launch"], "capture_clock": group["capture"], "skew": skew,
            "vt": f"{int(group['lvt'])}/{int(group['slvt'])}/{int(group['rvt'])}",
            "slvt": gain(group["slvt_slack"], slack), "size": gain(group["size_slack"], slack),
            "both": gain(group["both_slack"], slack),
            "room_after": group["room_after"], "room_before": group["room_before"], "share": share,
        }
        if shift is not None and group["clock"] == "core_clk":
            at_target = slack - shift
            rooms = [room - shift for room in (group["room_after"], group["room_before"]) if room is not None]
            clock = max([0.0] + rooms)
            if at_target >= 0:
                verdict = "met"
            elif at_target + row["both"] >= 0:
                verdict = "Vt and sizing"
            elif at_target + row["both"] + clock >= 0:
                verdict = "Vt, sizing and clock"
            else:
                verdict = "RTL"
            row["target"] = at_target
            row["verdict"] = verdict
        rows.append(row)
    return rows


def crossing_rows(report):
    rows = []
    for crossing in report["crossing"]:
        used = crossing["cell_delay"] + crossing["wire_delay"]
        share = 100 * crossing["wire_cap"] / crossing["total_cap"] if crossing["total_cap"] else None
        rows.append({
            "name": crossing["name"], "launch": crossing["start"], "capture": crossing["end"],
            "start": crossing["start_delay"], "used": used, "cells": int(crossing["cells"]),
            "available": used + crossing["slack"], "slack": crossing["slack"], "share": share,
        })
    return rows


def print_table(header, rows, rst):
    if rst:
        print(".. csv-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print("   " + ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
        print()
        return
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the session's report (scripts/path_groups.tcl)")
    parser.add_argument("--groups", type=int, default=30)
    parser.add_argument("--target", type=float, help="core_clk period in ps to judge the groups at")
    parser.add_argument("--rst", action="store_true", help="tables for the documents")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        groups = group_rows(report, args.groups, args.target)
        crossings = crossing_rows(report)
    except (OSError, ReportError) as error:
        print(f"FAIL  {error}")
        return 1

    worst = report["end"][0]
    print(f"scripts/path_groups.py on {args.report}: core_clk {report['period']:.0f} ps, "
          f"{len(report['end'])} ends, {len(report['group'])} groups")
    print(f"worst setup slack {worst['slack']:.1f} ps, {worst['start']} to {worst['end']}")
    print()

    print_table(["", "Launch", "Capture", "Ends", "Slack (ps)", "Depth (buffers)", "Start (ps)", "Cell delay (ps)",
                 "Net delay (ps)", "Launch clock (ps)", "Capture clock (ps)", "L/SL/R"],
                [[row["rank"], row["launch"], row["capture"], row["ends"], fmt(row["slack"]), row["depth"],
                  fmt(row["start"]), fmt(row["cell"]), fmt(row["wire"]), fmt(row["launch_clock"]),
                  fmt(row["capture_clock"]), row["vt"]] for row in groups], args.rst)

    header = ["", "SLVT (ps)", "Sizing (ps)", "Both (ps)", "Wire share of load", "Room after (ps)",
              "Room before (ps)"]
    if args.target is not None:
        header += [f"Slack at {args.target:.0f} ps", "Closed by"]
    table = []
    for row in groups:
        line = [row["rank"], fmt(row["slvt"]), fmt(row["size"]), fmt(row["both"]), fmt(row["share"], 0) + " %",
                fmt(row["room_after"]), fmt(row["room_before"])]
        if args.target is not None:
            line += [fmt(row.get("target")), row.get("verdict", "-")]
        table.append(line)
    print_table(header, table, args.rst)

    print_table(["Crossing", "Launch", "Capture", "Start (ps)", "Logic and wire (ps)", "Depth", "Available (ps)",
                 "Left (ps)", "Wire share of load"],
                [[row["name"], f"``{row['launch']}``", f"``{row['capture']}``", fmt(row["start"]), fmt(row["used"]),
                  row["cells"], fmt(row["available"]), fmt(row["slack"]), fmt(row["share"], 0) + " %"]
                 for row in crossings], args.rst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
