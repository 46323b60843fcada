#!/usr/bin/env python3
import argparse
import re
import sys

from drop_spares import Failure, Parser, apply, statement

REGISTER_MASTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
SPARE_FLOP = re.compile(r"^spare_g\d+_sdf_\d+$")


def base_name(name):
    return re.sub(r"\$.*$", "", name)


def registers(netlist):
    return [cell for cell in netlist.cells if REGISTER_MASTER.match(cell.master)]


def main():
    parser = argparse.ArgumentParser(
        description="copy a flat netlist, its unused spares left out, with the spare flop kept in it named as the "
                    "register of the reference that no flop of the netlist carries")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    args = parser.parse_args()

    try:
        with open(args.source) as text:
            netlist = Parser(text.read()).parse()
        with open(args.reference) as text:
            reference = Parser(text.read()).parse()
    except (OSError, UnicodeDecodeError, Failure) as error:
        print(f"FAIL  input: {error}")
        return 1

    # pairs
    # every other register keeps the name that synthesis gave it, so a
    # register of the reference without a flop of its name is a new one
    spares = [cell for cell in registers(netlist) if SPARE_FLOP.match(cell.name)]
    carried = {base_name(cell.name) for cell in registers(netlist)}
    new = sorted({cell.name for cell in registers(reference) if base_name(cell.name) not in carried})
    shown = [name.lstrip("\\") for name in new]
    listed = " ".join(cell.name for cell in spares)
    print(f"spare flops kept in the copy: {len(spares)}{f' ({listed})' if spares else ''}")
    print(f"registers of the reference without a flop of their name: {len(new)}"
          f"{' (' + ' '.join(shown) + ')' if new else ''}")
    if not spares:
        edits = []
    elif len(spares) == 1 and len(new) == 1:
        cell = spares[0]
        cell.written = new[0] + " " if new[0].startswith("\\") else new[0]
        edits = [(cell.start, cell.end, statement(cell))]
        print(f"named: {cell.name} as {shown[0]}")
    else:
        print(f"FAIL  pairs: {len(spares)} spare flops kept in the copy and {len(new)} new registers "
              f"cannot be paired by name")
        return 1

    try:
        with open(args.target, "w") as text:
            text.write(apply(netlist.text, edits))
    except OSError as error:
        print(f"FAIL  output: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
