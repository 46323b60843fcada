import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def clock_gate_model(name, body):
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body).group(1)
    pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    if kind != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
        raise ValueError(f"{name}: clock gate {kind} with pins {sorted(pins)} has no model here")
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK, ENA, SE;\n"
            "  output GCLK;\n"
            "  reg enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def physical_cells(text):
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        uses = re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", match.group(2), flags=re.M | re.S)
        signal = [pin for pin in uses if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin)]
        if not signal:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = []
    gates = physical = 0
    try:
        for path in args.liberty:
            for name, body in liberty_cells(read_text(path)):
                if "clock_gating_integrated_cell" in body:
                    models.append(clock_gate_model(name, body))
                    gates += 1
        for path in args.lef:
            for name in physical_cells(read_text(path)):
                models.append(f"module {name};\nendmodule\n")
                physical += 1
    except (OSError, ValueError) as error:
        print(f"cell models: {error}")
        return 1
    if gates == 0 or physical == 0:
        print(f"cell models: found {gates} clock gates and {physical} cells without signal pins")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(models))
    print(f"cell models: {gates} clock gates, {physical} cells without signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
