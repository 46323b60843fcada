#!/usr/bin/env python3
# writes the DEF cases of the spare-cell check beside this file; the .expected files are written by hand
import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
SITE_WIDTH = 54
ROW_HEIGHT = 270
ROWS = 133
LEFT = (1080, 424)
RIGHT = (36396, 446)
SLOT = 1620

MIX = [
    ("sdf", "SDFHx1_ASAP7_75t_L", 2, ["CLK", "D", "SE", "SI"]),
    ("icg", "ICGx3_ASAP7_75t_L", 1, ["CLK", "ENA", "SE"]),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2, ["A", "B"]),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2, ["A", "B"]),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1, ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1, ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1, ["A", "B"]),
    ("inv", "INVx4_ASAP7_75t_R", 2, ["A"]),
    ("buf", "BUFx4_ASAP7_75t_R", 2, ["A"]),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1, []),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1, []),
]

# lower-left site of each group: column from the row start, row number
ANCHORS = {0: (LEFT, 128, 32), 1: (LEFT, 128, 98), 2: (RIGHT, 141, 32), 3: (RIGHT, 141, 98)}


def tie_net(cell):
    return cell["name"][:len("spare_gNN")] + "_lo"


def orientation(row):
    return "N" if row % 2 == 0 else "FS"


def site(segment, column, row):
    return segment[0] + column * SITE_WIDTH, LEFT[0] + row * ROW_HEIGHT, orientation(row)


def group_cells(group, segment, column, row):
    cells = []
    index = 0
    for kind, master, count, pins in MIX:
        for number in range(count):
            x, y, facing = site(segment, column, row + index // 6)
            x += (index % 6) * SLOT
            cells.append({"name": f"spare_g{group:02d}_{kind}_{number}", "master": master, "status": "FIXED",
                          "x": x, "y": y, "facing": facing, "inputs": list(pins)})
            index += 1
    return cells


def design():
    cells = {}
    for group, (segment, column, row) in ANCHORS.items():
        for cell in group_cells(group, segment, column, row):
            cells[cell["name"]] = cell
    return cells


def used_design():
    cells = design()
    cells["spare_g00_inv_0"].update(net={"A": "n_live"}, outputs={"Y": "n_stall_a"})
    cells["spare_g00_oai22_0"].update(net={"A1": "n_stall_a", "A2": "spare_g00_lo", "B1": "n_stall_q",
                                           "B2": "spare_g00_hi"}, outputs={"Y": "n_stall_next"})
    cells["spare_g00_sdf_0"].update(net={"CLK": "clk", "D": "n_stall_next"}, outputs={"QN": "n_stall_q"})
    cells["spare_g00_tiehi_0"]["outputs"] = {"H": "spare_g00_hi"}
    return cells


def live_cells():
    return [
        ("PHY_EDGE_ROW_0_Left_0", "TAPCELL_ASAP7_75t_L", "FIXED", 1080, 1080, "N", " + SOURCE DIST"),
        ("PHY_EDGE_ROW_0_Right_1", "TAPCELL_ASAP7_75t_L", "FIXED", 36396, 1080, "N", " + SOURCE DIST"),
        ("u_regfile", "fakeregfile_128x64", "FIXED", 26000, 2160, "N", ""),
        ("u_live_buf", "BUFx2_ASAP7_75t_R", "PLACED", 3024, 1080, "N", ""),
        ("u_live_reg", "DFFHQNx1_ASAP7_75t_L", "PLACED", 4050, 1350, "FS", ""),
        ("FILLER_0_1", "FILLER_ASAP7_75t_R", "PLACED", 3294, 1080, "N", " + SOURCE DIST"),
    ]


def write(name, cells, cut=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pse ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 61560 38070 ) ;"]
    for row in range(ROWS):
        y = LEFT[0] + row * ROW_HEIGHT
        for part, (x, count) in enumerate((LEFT, RIGHT)):
            lines.append(f"ROW ROW_{row}_{part} asap7sc7p5t {x} {y} {orientation(row)} DO {count} BY 1 "
                         f"STEP {SITE_WIDTH} 0 ;")
    lines.append("TRACKS X 9 DO 1710 STEP 36 LAYER M1 ;")

    live = live_cells()
    lines.append(f"COMPONENTS {len(live) + len(cells)} ;")
    for inst, master, status, x, y, facing, source in live:
        lines.append(f"    - {inst} {master}{source} + {status} ( {x} {y} ) {facing} ;")
    for cell in cells.values():
        lines.append(f"    - {cell['name']} {cell['master']} + {cell['status']} ( {cell['x']} {cell['y']} ) "
                     f"{cell['facing']} ;")
    lines.append("END COMPONENTS")

    lines += ["PINS 3 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) E ;",
              "    - din + NET din + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) E ;",
              "    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 22000 ) E ;",
              "END PINS",
              "SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER ;",
              "    - VSS ( * VSS ) + USE GROUND ;",
              "END SPECIALNETS"]

    nets = {"clk": [("PIN", "clk"), ("u_live_reg", "CLK")],
            "din": [("PIN", "din"), ("u_live_buf", "A")],
            "n_live": [("u_live_buf", "Y"), ("u_live_reg", "D")],
            "dout": [("PIN", "dout"), ("u_live_reg", "QN")]}
    for cell in cells.values():
        if cell["master"].startswith("TIELO"):
            nets.setdefault(tie_net(cell), []).insert(0, (cell["name"], "L"))
    for cell in cells.values():
        for pin in cell["inputs"]:
            nets.setdefault(cell.get("net", {}).get(pin, tie_net(cell)), []).append((cell["name"], pin))
        for pin, net in cell.get("outputs", {}).items():
            nets.setdefault(net, []).append((cell["name"], pin))

    # long connection lists go on continuation lines, as the router writes them
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        pins = [" ".join(f"( {inst} {pin} )" for inst, pin in connections[start:start + 6])
                for start in range(0, len(connections), 6)]
        lines.append(f"    - {net} {pins[0]}")
        lines += [f"      {more}" for more in pins[1:]]
        if net == "n_live":
            lines += ["      + USE SIGNAL",
                      "      + ROUTED M2 ( 3213 1215 ) ( 4185 * )",
                      "      NEW M1 ( 3213 1215 ) VIA12 ;"]
        else:
            lines[-1] += " + USE SIGNAL ;"
    lines += ["END NETS", "END DESIGN"]
    if cut:
        lines = lines[:-cut]
    with open(os.path.join(FOLDER, f"{name}.def"), "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    write("good", design())

    # g01 without its second scan flop
    cells = design()
    del cells["spare_g01_sdf_1"]
    write("short_flop", cells)

    # an input of g02 left off the tie net
    cells = design()
    cells["spare_g02_nand2_1"]["inputs"].remove("B")
    write("floating", cells)

    # g03 moved down beside g02, so the top right of the core is 30 um from every centre
    cells = design()
    for cell in group_cells(3, RIGHT, 141, 64):
        cells[cell["name"]] = cell
    write("far", cells)

    # a spare input on a live net, and a spare output driving one
    cells = design()
    cells["spare_g00_inv_1"]["net"] = {"A": "n_live"}
    write("live", cells)
    cells = design()
    cells["spare_g02_inv_0"]["outputs"] = {"Y": "n_live"}
    write("load", cells)

    # a buffer of g01 in the halo left of the register file, and a clock gate of g03 left movable
    cells = design()
    cells["spare_g01_buf_1"]["x"] = LEFT[0] + 421 * SITE_WIDTH
    write("halo", cells)
    cells = design()
    cells["spare_g03_icg_0"]["status"] = "PLACED"
    write("placed", cells)

    # a metal-only change on g00: a flop, an inverter and an OAI22 in use, with
    # the group's tie cells on the inputs that the change holds constant
    cells = used_design()
    write("used", cells)
    cells = used_design()
    cells["spare_g00_inv_0"]["net"] = {}
    write("used_tied", cells)

    # no spares at all, and a layout cut short inside NETS
    write("none", {})
    write("truncated", design(), cut=6)


if __name__ == "__main__":
    main()
