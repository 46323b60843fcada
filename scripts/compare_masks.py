#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Failure(Exception):
    pass


# layer names
# the technology's DEF layer map gives the LEF names (M1 : 19/0), and the
# layer properties name the layers that only the cells' own layouts hold
def technology_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise Failure(f"{path}: no DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"{path}: the DEF layer map holds no entry")
    properties = root.findtext("layer-properties_file")
    return names, os.path.join(os.path.dirname(path), properties) if properties else None


def property_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match:
            title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names.setdefault((int(match.group(1)), int(match.group(2))), title.strip() or "-")
    return names


# routing and cut layers of the technology LEF, in their order; a layer's
# own block opens with LAYER and its name alone on the line
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)


def wiring_layers(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    layers = [match.group(1) for match in LEF_LAYER.finditer(text)
              if re.search(r"^\s*TYPE\s+(ROUTING|CUT)\s*;", match.group(2), re.M)]
    if not layers:
        raise Failure(f"{path}: no routing or cut layer")
    return layers


# shapes
def read_top(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_shapes(layout, top, key, threads):
    index = layout.find_layer(*key)
    region = db.Region()
    texts = collections.Counter()
    if index is None:
        return region, texts
    region = db.Region(top.begin_shapes_rec(index))
    region.threads = threads
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return region, texts


def compare(old_path, new_path, threads):
    old_layout, old_top = read_top(old_path)
    new_layout, new_top = read_top(new_path)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {old_layout.dbu:g} and {new_layout.dbu:g} um")
    keys = {(info.layer, info.datatype) for layout in (old_layout, new_layout)
            for info in (layout.get_info(index) for index in layout.layer_indexes())}
    rows = []
    for key in sorted(keys):
        old_region, old_texts = layer_shapes(old_layout, old_top, key, threads)
        new_region, new_texts = layer_shapes(new_layout, new_top, key, threads)
        difference = old_region ^ new_region
        text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        rows.append({
            "key": key,
            "old": old_region.count(), "new": new_region.count(),
            "old_texts": sum(old_texts.values()), "new_texts": sum(new_texts.values()),
            "xor": difference.count(), "area": difference.area() * old_layout.dbu ** 2,
            "text_changes": text_changes,
        })
    for row in rows:
        row["differs"] = bool(row["xor"] or row["old"] != row["new"] or row["text_changes"])
    return rows, (old_top.name, new_top.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        names, properties = technology_names(args.tech)
        other_names = property_names(properties) if properties else {}
        wiring = wiring_layers(args.lef)
        rows, tops = compare(args.old, args.new, args.threads)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 2

    print("# written by scripts/compare_masks.py")
    print(f"old: {args.old} (top cell {tops[0]})")
    print(f"new: {args.new} (top cell {tops[1]})")
    print("shapes of the top cell flattened, compared layer by layer as merged regions and as texts")
    print()
    print(f"{'layer':8} {'name':16} {'old shapes':>11} {'new shapes':>11} {'old texts':>9} {'new texts':>9} "
          f"{'xor polygons':>12} {'xor um2':>10} {'unmatched texts':>15}  result")
    for row in rows:
        layer, datatype = row["key"]
        name = names.get(row["key"]) or other_names.get(row["key"], "-")
        print(f"{f'{layer}/{datatype}':8} {name:16} {row['old']:11d} {row['new']:11d} {row['old_texts']:9d} "
              f"{row['new_texts']:9d} {row['xor']:12d} {row['area']:10.4f} {row['text_changes']:15d}  "
              f"{'differs' if row['differs'] else 'same'}")

    differing = [row for row in rows if row["differs"]]
    print()
    print(f"differing layers: {len(differing)} of {len(rows)}")
    for row in differing:
        layer, datatype = row["key"]
        name = names.get(row["key"]) or other_names.get(row["key"], "-")
        same = "" if row["xor"] or row["text_changes"] else ", merged shapes the same"
        print(f"  {layer}/{datatype} {name}: {row['old']} -> {row['new']} shapes, {row['xor']} polygons "
              f"in the XOR, {row['text_changes']} unmatched texts{same}")

    # a mask is every datatype of its layer number: drawing, pin and label
    numbers = {name: key[0] for key, name in names.items() if key[1] == 0}
    changed, unchanged, unmapped = [], [], []
    for name in wiring:
        if name not in numbers:
            unmapped.append(name)
        elif any(row["key"][0] == numbers[name] for row in differing):
            changed.append(name)
        else:
            unchanged.append(name)
    print()
    print(f"metal and via layers changed: {' '.join(changed) or 'none'}")
    print(f"metal and via layers unchanged: {' '.join(unchanged) or 'none'}")
    if unmapped:
        print(f"note: {' '.join(unmapped)} of the LEF has no layer in the DEF layer map of {args.tech} "
              "and is not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
