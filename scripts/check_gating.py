import argparse
import json
import re
import sys

BANKS = 8
SLOTS = 2
PINS = {"fakeregfile_128x64": ("rclk", "wclk"), "fakeram7_256x256": ("clk",)}

# every edge of a macro clock pin, rising and falling, charges the macro's
# view alike whatever its enables say
EDGE_ENERGY_PJ = 1.345
EDGES_PER_CYCLE = 2

HEADER = re.compile(r"^# macro clock pin counts, written by \S+$")
PIN = re.compile(r"^pin (\S+) (rclk|wclk|clk) cycles (\d+) enabled (\d+) edges (\d+) mismatches (\d+) "
                 r"unknown (\d+) races (\d+)$")
IDLE = re.compile(r"^idle cycles (\d+) idle (\d+) unknown (\d+)$")
BANK = re.compile(r"\\?g_bank\[(\d+)\]\.u_bank\.u_regfile$")
SLOT = re.compile(r"\\?g_mode\[(\d+)\]\.u_mode_buffer\.u_ram$")
ERROR = re.compile(r"\berror\b|\bfatal\b|^BENCH FAIL", re.IGNORECASE)


def expected_pins():
    pins = [(f"bank {bank}", pin) for bank in range(BANKS) for pin in PINS["fakeregfile_128x64"]]
    pins += [(f"buffer {slot}", "clk") for slot in range(SLOTS)]
    return pins


def macro_name(path, pin):
    bank = BANK.search(path)
    if bank and pin in PINS["fakeregfile_128x64"]:
        return f"bank {int(bank.group(1))}"
    slot = SLOT.search(path)
    if slot and pin in PINS["fakeram7_256x256"]:
        return f"buffer {int(slot.group(1))}"
    return None


def check_log(run, log, problems):
    try:
        with open(log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        problems.append(f"{run}: cannot read {log}: {error.strerror}")
        return
    for number, line in enumerate(lines, 1):
        if ERROR.search(line):
            problems.append(f"{run}: {log}:{number}: {line.strip()}")
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        problems.append(f"{run}: {log} does not end with the bench's BENCH PASS line")


def read_counts(run, path, problems):
    pins = {}
    idle = None
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        problems.append(f"{run}: cannot read {path}: {error.strerror}")
        return pins, idle
    if not lines or not HEADER.match(lines[0]):
        problems.append(f"{run}: {path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        pin = PIN.match(line)
        idle_line = IDLE.match(line)
        if pin:
            name = macro_name(pin.group(1), pin.group(2))
            key = (name, pin.group(2))
            if name is None:
                problems.append(f"{run}: {path}:{number}: unexpected macro clock pin {pin.group(1)} {pin.group(2)}")
            elif key in pins:
                problems.append(f"{run}: {path}:{number}: second line for {name} {pin.group(2)}")
            else:
                counts = dict(zip(("cycles", "enabled", "edges", "mismatches", "unknown", "races"),
                                  map(int, pin.groups()[2:])))
                pins[key] = dict(counts, path=pin.group(1))
        elif idle_line and idle is None:
            idle = dict(zip(("cycles", "idle", "unknown"), map(int, idle_line.groups())))
        else:
            problems.append(f"{run}: {path}:{number}: unparsed line: {line}")
    if idle is None:
        problems.append(f"{run}: {path} has no idle line")
    return pins, idle


def check_run(run, pins, idle, problems):
    """checks that hold in both modes"""
    found = set(pins)
    wanted = set(expected_pins())
    for name, pin in sorted(wanted - found):
        problems.append(f"{run}: no counts for {name} {pin}")
    if len(found) != len(wanted):
        problems.append(f"{run}: {len(found)} macro clock pins found, {len(wanted)} expected")
    cycles = {counts["cycles"] for counts in pins.values()}
    if idle is not None:
        cycles.add(idle["cycles"])
        if idle["unknown"]:
            problems.append(f"{run}: {idle['unknown']} cycles with no pin enabled and an enable unknown")
    if len(cycles) > 1:
        problems.append(f"{run}: the pins count different numbers of cycles: {sorted(cycles)}")
    if 0 in cycles:
        problems.append(f"{run}: no cycle was counted after the core reset")
    for (name, pin), counts in sorted(pins.items()):
        if counts["unknown"]:
            problems.append(f"{run}: {name} {pin}: {counts['unknown']} cycles with an unknown enable or clock")
        if counts["races"]:
            problems.append(f"{run}: {name} {pin}: the enable changed before {counts['races']} edges of the pin")


def check_gated(run, pins, problems):
    for (name, pin), counts in sorted(pins.items()):
        where = f"{run} {name} {pin}"
        if counts["mismatches"]:
            problems.append(f"{where}: {counts['mismatches']} cycles whose edges do not match the enable")
        if counts["edges"] != counts["enabled"]:
            problems.append(f"{where}: {counts['edges']} edges in {counts['enabled']} enabled cycles")
        if counts["enabled"] == 0:
            problems.append(f"{where}: no enabled cycle")


def duty(counts):
    return counts["enabled"] / counts["cycles"] if counts["cycles"] else 0.0


def print_table(run, pins, idle, pin_mw, show_duty):
    print(f"run {run}")
    columns = "macro      pin    cycles  enabled    edges  mismatches"
    print(f"  {columns}" + ("    duty      mW" if show_duty else ""))
    for key in expected_pins():
        if key not in pins:
            continue
        counts = pins[key]
        row = (f"  {key[0]:<10} {key[1]:<4} {counts['cycles']:>8} {counts['enabled']:>8} {counts['edges']:>8} "
               f"{counts['mismatches']:>11}")
        if show_duty:
            row += f"  {duty(counts):6.4f}  {pin_mw * duty(counts):6.3f}"
        print(row)
    if not show_duty or not pins:
        return
    for label, pin in (("bank rclk", "rclk"), ("bank wclk", "wclk"), ("buffer clk", "clk")):
        group = [counts for (name, name_pin), counts in pins.items() if name_pin == pin]
        enabled = sum(counts["enabled"] for counts in group)
        cycles = sum(counts["cycles"] for counts in group)
        share = enabled / cycles if cycles else 0.0
        print(f"  class {label:<11} duty {share:6.4f} over {len(group)} pins, {pin_mw * share * len(group):6.3f} mW")
    if idle is not None and idle["cycles"]:
        print(f"  cycles with no macro clock pin enabled: {idle['idle']} of {idle['cycles']}"
              f" ({idle['idle'] / idle['cycles']:.4f})")
    gated = sum(pin_mw * duty(counts) for counts in pins.values())
    ungated = len(expected_pins()) * pin_mw
    print(f"  macro clock power: {gated:.2f} mW gated against {ungated:.2f} mW ungated"
          f" ({gated / ungated:.3f})")


def print_ranges(runs, pin_mw):
    names = [run for run, _pins, _idle in runs]
    print(f"duty range over {', '.join(names)}")
    for key in expected_pins():
        duties = [duty(pins[key]) for _run, pins, _idle in runs if key in pins]
        if duties:
            print(f"  {key[0]:<10} {key[1]:<4} {min(duties):6.4f} .. {max(duties):6.4f}")
    fractions = [idle["idle"] / idle["cycles"] for _run, _pins, idle in runs if idle and idle["cycles"]]
    if fractions:
        print(f"  no pin enabled {min(fractions):6.4f} .. {max(fractions):6.4f}")
    powers = [(sum(pin_mw * duty(counts) for counts in pins.values()), run) for run, pins, _idle in runs]
    low, high = min(powers), max(powers)
    print(f"  macro clock power {low[0]:.2f} mW ({low[1]}) .. {high[0]:.2f} mW ({high[1]})")


def bench_runs(design, workload_only):
    """the workload run that the power analysis simulates, then the design's other bench runs"""
    period = design["clocks"][0]["period_ns"]
    runs = [("workload", f"+test=workload +seed=1 +period_ns={period}")]
    for entry in [] if workload_only else design["bench"]["plusargs"]:
        words = entry.split()
        name = "-".join(word.lstrip("+").removeprefix("test=").replace("=", "-") for word in words)
        if name != "workload":
            runs.append((name, f"{entry} +period_ns={period}"))
    return runs


def folder_runs(folder):
    runs = []
    with open(f"{folder}/runs.txt") as handle:
        for line in handle:
            if not line.strip():
                continue
            name = line.split()[0]
            runs.append((name, f"{folder}/{name}.counts", f"{folder}/{name}.log"))
    return runs


def main():
    parser = argparse.ArgumentParser(description="macro clock gating counts of bench runs")
    parser.add_argument("--design", help="design file: the bench runs and the core_clk period")
    parser.add_argument("--workload", action="store_true", help="with --list-runs, the workload run alone")
    parser.add_argument("--folder", help="run folder: runs.txt and each run's NAME.counts and NAME.log")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("NAME", "COUNTS", "LOG"))
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--list-runs", action="store_true")
    mode.add_argument("--expect", choices=["gated"])
    mode.add_argument("--duty", action="store_true")
    args = parser.parse_args()

    design = None
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
    if (args.list_runs or args.duty) and design is None:
        parser.error("--list-runs and --duty need --design")
    if args.list_runs:
        for name, plusargs in bench_runs(design, args.workload):
            print(name, plusargs)
        return 0
    if args.folder:
        try:
            args.run += folder_runs(args.folder)
        except OSError as error:
            print(f"FAIL cannot read the run list of {args.folder}: {error.strerror}")
            return 1
    if not args.run:
        parser.error("no run given (--run or --folder)")

    period_ns = design["clocks"][0]["period_ns"] if design else None
    pin_mw = EDGE_ENERGY_PJ * EDGES_PER_CYCLE / period_ns if period_ns else 0.0
    print("# written by scripts/check_gating.py")
    if args.duty:
        print(f"power of one ungated macro clock pin: {EDGE_ENERGY_PJ} pJ x {EDGES_PER_CYCLE} edges"
              f" / {period_ns} ns = {pin_mw:.4f} mW, scaled by its duty")
    problems = []
    runs = []
    for run, counts_path, log in args.run:
        check_log(run, log, problems)
        pins, idle = read_counts(run, counts_path, problems)
        check_run(run, pins, idle, problems)
        if args.expect == "gated":
            check_gated(run, pins, problems)
        print_table(run, pins, idle, pin_mw, args.duty)
        runs.append((run, pins, idle))
    if args.duty and len(runs) > 2:
        print_ranges(runs[1:], pin_mw)

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS {len(runs)} runs" + (", every macro clock pin gated by its enable" if args.expect else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
