#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class Failure(Exception):
    pass


def parse_component(words, path):
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{path}: unparsed component: {' '.join(words)[:80]}")
    place = None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise Failure(f"{path}: unparsed placement of {words[1]}")
            place = f"( {point[1]} {point[2]} ) {point[4]}"
    return words[1], words[2], place


def read_components(path):
    cells = {}
    declared = None
    words = []
    with open(path) as text:
        for line in text:
            if declared is None:
                head = line.split()
                if head[:1] == ["COMPONENTS"]:
                    if len(head) < 2 or not head[1].isdigit():
                        raise Failure(f"{path}: unparsed line: {line.strip()}")
                    declared = int(head[1])
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            for word in line.replace(";", " ; ").split():
                if word != ";":
                    words.append(word)
                    continue
                name, master, place = parse_component(words, path)
                if name in cells:
                    raise Failure(f"{path}: {name} is listed twice")
                cells[name] = (master, place)
                words = []
        else:
            if declared is None:
                raise Failure(f"{path}: no COMPONENTS section")
            raise Failure(f"{path}: the COMPONENTS section has no end")
    if words:
        raise Failure(f"{path}: unterminated component: {' '.join(words)[:80]}")
    if len(cells) != declared:
        raise Failure(f"{path}: declares {declared} components and lists {len(cells)}")
    return cells


def pattern(names):
    if not names:
        return None
    return re.compile("|".join(re.escape(name).replace(r"\*", ".*") for name in names))


def matches(names, cells):
    listed = pattern(names)
    return [cell for cell in cells if listed and listed.fullmatch(cell)]


def split_filler(cells, prefixes):
    filler = {name for name, (master, _) in cells.items() if master.startswith(prefixes)}
    return {name: cell for name, cell in cells.items() if name not in filler}, filler


def report(kind, lines, total):
    for line in lines[:20]:
        print(f"FAIL  {kind}: {line}")
    if lines:
        print(f"FAIL  {kind}: {len(lines)} {total}")
    return bool(lines)


def main():
    parser = argparse.ArgumentParser(description="cells added, removed and moved by an ECO")
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--base", help="DEF of an earlier release whose cells must all stay as they are")
    parser.add_argument("--max-added", type=int, required=True, help="most cells added, filler left out")
    parser.add_argument("--removed", nargs="*", default=[], help="start cells that the ECO may remove (* matches any text)")
    parser.add_argument("--moved", nargs="*", default=[], help="start cells that the ECO may move (* matches any text)")
    parser.add_argument("--filler", nargs="+", default=["FILLER", "DECAP"], help="master prefixes of filler cells")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        final = read_components(args.final)
        base = read_components(args.base) if args.base else {}
    except (OSError, UnicodeDecodeError, ValueError, Failure) as error:
        print(f"FAIL  input: {error}")
        return 1

    # filler is counted apart and kept out of every other figure
    prefixes = tuple(args.filler)
    start, _ = split_filler(start, prefixes)
    final, filler = split_filler(final, prefixes)
    base, _ = split_filler(base, prefixes)

    # compare by instance name
    added = [name for name in final if name not in start]
    new_filler = [name for name in filler if name not in start]
    removed = [name for name in start if name not in final]
    kept = [name for name in start if name in final]
    moved = [name for name in kept if start[name][1] != final[name][1]]
    resized = [name for name in kept if start[name][0] != final[name][0]]
    allowed_moves = set(matches(args.moved, moved))

    print(f"start    {len(start):8d} cells")
    print(f"final    {len(final):8d} cells")
    print(f"filler   {len(filler):8d} cells in the final DEF")
    print(f"added    {len(added):8d} cells, {len(new_filler)} filler cells left out")
    print(f"removed  {len(removed):8d}")
    print(f"moved    {len(moved):8d}")
    print(f"resized  {len(resized):8d}")

    base_removed = [name for name in base if name not in final]
    base_kept = [name for name in base if name in final]
    base_moved = [name for name in base_kept if base[name][1] != final[name][1]]
    base_resized = [name for name in base_kept if base[name][0] != final[name][0]]
    if args.base:
        print(f"base     {len(base):8d} cells, {len(base_moved)} moved, {len(base_resized)} resized, "
              f"{len(base_removed)} removed")

    # verdict
    failed = False
    if len(added) > args.max_added:
        print(f"FAIL  added: {len(added)} cells, above {args.max_added}")
        failed = True
    unlisted = [name for name in moved if name not in allowed_moves]
    failed |= report("moved", [f"{name} from {start[name][1]} to {final[name][1]}" for name in unlisted],
                     "base cells")
    allowed = pattern(args.removed)
    for name in removed:
        if not (allowed and allowed.fullmatch(name)):
            print(f"FAIL  removed: {name} ({start[name][0]}) is not on the list")
            failed = True
    for name in args.removed:
        if matches([name], removed):
            continue
        if name in args.moved:
            if matches([name], allowed_moves):
                continue
            print(f"FAIL  list: {name} was neither removed nor moved")
        else:
            print(f"FAIL  list: {name} was not removed")
        failed = True

    # cells of the earlier release, whatever the lists allow
    failed |= report("base moved", [f"{name} from {base[name][1]} to {final[name][1]}" for name in base_moved],
                     "cells of the base")
    failed |= report("base resized", [f"{name} from {base[name][0]} to {final[name][0]}" for name in base_resized],
                     "cells of the base")
    failed |= report("base removed", [f"{name} ({base[name][0]})" for name in base_removed], "cells of the base")
    if failed:
        return 1

    moves = f"{len(moved)} moved as listed" if moved else "none moved"
    verdict = f"PASS  {len(added)} cells added, at most {args.max_added}; {moves}; {len(removed)} removed as listed"
    if args.base:
        verdict += f"; {len(base)} base cells unchanged"
    print(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
