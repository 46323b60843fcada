#!/usr/bin/env python3
import argparse
import sys

from drop_spares import Failure, Parser, apply, statement


def find_pin(cells, text):
    name, _, pin = text.rpartition("/")
    cell = cells.get(name) or cells.get("\\" + name)
    if cell is None:
        raise Failure(f"no cell {name}")
    reference = cell.pins.get(pin)
    if reference is None or reference[0] != "net":
        raise Failure(f"{name} has no pin {pin} on a net")
    return cell, pin, reference


# bad case of a proof: one input pin taken to the net of another pin
def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist with one pin moved to the net of another")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True, metavar="CELL/PIN", help="the pin that moves")
    parser.add_argument("--to", required=True, metavar="CELL/PIN", help="the pin whose net it takes")
    args = parser.parse_args()

    try:
        with open(args.source) as text:
            netlist = Parser(text.read()).parse()
        cells = {cell.name: cell for cell in netlist.cells}
        cell, pin, old = find_pin(cells, args.pin)
        _, _, new = find_pin(cells, args.to)
        if new[1] == old[1]:
            raise Failure(f"{args.pin} and {args.to} are on the same net {old[1]}")
        cell.pins[pin] = new
        with open(args.target, "w") as text:
            text.write(apply(netlist.text, [(cell.start, cell.end, statement(cell))]))
    except (OSError, UnicodeDecodeError, Failure) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"moved: {args.pin} from {old[1]} to {new[1]}, the net of {args.to}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
