import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="build folder of this simulator")
    parser.add_argument("--build", default="", help="build command, run once")
    parser.add_argument("--run", required=True, help="command of one run")
    parser.add_argument("--trailer", default="", help="regex of lines the simulator prints after the bench ends")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    parser.add_argument("--max-seconds", type=float, default=0.0,
                        help="fail when all runs together take longer")
    parser.add_argument("--only", default="", help="run only plusargs entries containing this text")
    return parser.parse_args()


def expand(template, fields):
    return template.format(**fields)


def judge(output, trailer):
    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    while lines and trailer and re.search(trailer, lines[-1]):
        lines.pop()
    problems = []
    if any("BENCH FAIL" in line for line in lines):
        problems.append("BENCH FAIL printed")
    if any(re.search(r"%Error|\$error|[Aa]ssertion failed|Segmentation fault", line) for line in lines):
        problems.append("simulator error")
    if not lines or lines[-1] != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    return problems


def main():
    args = parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        print(f"{args.design} has no bench runs")
        return 1
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        print(f"{args.design} gives no period for the first clock")
        return 1
    period = clocks[0]["period_ns"]

    files = list(design["files"])
    files += [macro["model"] for macro in design.get("macros") or [] if macro.get("model")]
    files += list(bench["files"])
    missing = [path for path in files if not os.path.exists(path)]
    for folder in bench.get("data") or []:
        if not os.path.isdir(folder):
            missing.append(folder)
    if missing:
        print("missing: " + " ".join(missing))
        return 1

    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    fields = {"top": bench["top"], "out": args.out, "files": " ".join(files), "file_list": file_list}

    if args.build:
        start = time.monotonic()
        command = expand(args.build, fields)
        with open(os.path.join(args.out, "build.log"), "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        print(f"build: {time.monotonic() - start:.1f} s")
        if result.returncode != 0:
            print(f"build failed, see {args.out}/build.log")
            return 1

    passed = failed = 0
    total = 0.0
    for entry in bench["plusargs"]:
        if args.only and args.only not in entry:
            continue
        plusargs = f"{entry} +period_ns={period}"
        name = ",".join(word.lstrip("+") for word in entry.split())
        command = expand(args.run, dict(fields, plusargs=plusargs))
        start = time.monotonic()
        try:
            result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
            output = result.stdout
            problems = judge(output, args.trailer)
            if result.returncode != 0:
                problems.append(f"exit code {result.returncode}")
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            problems = [f"timeout after {args.timeout:.0f} s"]
        seconds = time.monotonic() - start
        total += seconds
        with open(os.path.join(args.out, "logs", name.replace("=", "-") + ".log"), "w") as log:
            log.write(output)
        for line in output.splitlines():
            if line.startswith("FIGURE "):
                print(f"  {name}: {line}")
        if problems:
            failed += 1
            first = next((line for line in output.splitlines() if "BENCH FAIL" in line), "")
            print(f"FAIL {name} ({seconds:.1f} s): {', '.join(problems)}")
            if first:
                print(f"  {first}")
        else:
            passed += 1
            print(f"pass {name} ({seconds:.1f} s)")

    print(f"all runs: {total:.1f} s")
    if args.max_seconds and total > args.max_seconds:
        print(f"runs take {total:.1f} s, over {args.max_seconds:.0f} s")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
