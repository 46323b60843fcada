import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_design(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# the libraries are returned too, since a cell lives only as long as its layout
def cell_layouts(paths):
    libraries = []
    found = {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            found.setdefault(cell.name, cell)
    return libraries, found


def main():
    args = parse_args()
    layout, top = read_design(args)
    libraries, layouts = cell_layouts(args.gds)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    masters = lef_macros(args.lef)

    # each placed master takes its own layout in place of the LEF view; via
    # cells of the DEF stay as the reader made them
    replaced = 0
    emptied = []
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in masters:
            continue
        source = layouts.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty and allow_empty.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.cleanup()
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"cells: {replaced} with layouts, {len(emptied)} left empty ({' '.join(sorted(emptied))})")
    print(f"top: {top.name}, {top.child_instances()} instances")


if __name__ == "__main__":
    main()
