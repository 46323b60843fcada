#!/usr/bin/env python3
import argparse
import re
import sys

PINLESS_PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist without some outputs and without pinless physical cells")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME", help="output kept as a wire")
    args = parser.parse_args()

    try:
        with open(args.source) as text:
            netlist = text.read()
    except OSError as error:
        sys.exit(f"trim_netlist: {error}")
    modules = re.findall(r"^\s*module\s", netlist, re.M)
    if len(modules) != 1:
        sys.exit(f"trim_netlist: {args.source} holds {len(modules)} modules, not one")

    # ports
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\)\s*;", netlist, re.S | re.M)
    if not header:
        sys.exit("trim_netlist: no port list")
    ports = [name.strip() for name in header.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"trim_netlist: {name} is not a port")
        ports.remove(name)
    netlist = netlist[:header.start(1)] + ",\n    ".join(ports) + netlist[header.end(1):]
    for name in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        netlist, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", netlist)
        if count != 1:
            sys.exit(f"trim_netlist: {name} is declared {count} times as an output on a line of its own")

    # physical-only cells
    kept = []
    dropped = 0
    for line in netlist.split("\n"):
        if PINLESS_PHYSICAL.match(line):
            dropped += 1
        else:
            kept.append(line)

    with open(args.target, "w") as text:
        text.write("\n".join(kept))
    print(f"removed ports: {' '.join(args.remove_port) or 'none'}; dropped {dropped} pinless physical cells")


if __name__ == "__main__":
    main()
