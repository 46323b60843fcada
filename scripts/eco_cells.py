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


def main():
    parser = argparse.ArgumentParser(description="cells added, removed and moved by an ECO")
    parser.add_argument("start", help="DEF of the database that the ECO started from")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--max-added", type=int, required=True, help="most cells added, filler left out")
    parser.add_argument("--removed", nargs="*", default=[], help="base cells that the ECO may remove (* matches any text)")
    parser.add_argument("--filler", default="FILLER", help="master prefix of filler cells")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        final = read_components(args.final)
    except (OSError, UnicodeDecodeError, ValueError, Failure) as error:
        print(f"FAIL  input: {error}")
        return 1

    # compare by instance name
    added = [name for name in final if name not in start]
    filler = [name for name in added if final[name][0].startswith(args.filler)]
    added = [name for name in added if not final[name][0].startswith(args.filler)]
    removed = [name for name in start if name not in final]
    kept = [name for name in start if name in final]
    moved = [name for name in kept if start[name][1] != final[name][1]]
    resized = [name for name in kept if start[name][0] != final[name][0]]

    print(f"start    {len(start):8d} cells")
    print(f"final    {len(final):8d} cells")
    print(f"added    {len(added):8d} cells, {len(filler)} filler cells left out")
    print(f"removed  {len(removed):8d}")
    print(f"moved    {len(moved):8d}")
    print(f"resized  {len(resized):8d}")

    # verdict
    failed = False
    if len(added) > args.max_added:
        print(f"FAIL  added: {len(added)} cells, above {args.max_added}")
        failed = True
    for name in moved[:20]:
        print(f"FAIL  moved: {name} from {start[name][1]} to {final[name][1]}")
    if moved:
        print(f"FAIL  moved: {len(moved)} base cells")
        failed = True
    allowed = pattern(args.removed)
    for name in removed:
        if not (allowed and allowed.fullmatch(name)):
            print(f"FAIL  removed: {name} ({start[name][0]}) is not on the list")
            failed = True
    for name in args.removed:
        listed = pattern([name])
        if not any(listed.fullmatch(cell) for cell in removed):
            print(f"FAIL  list: {name} was not removed")
            failed = True
    if failed:
        return 1
    print(f"PASS  {len(added)} cells added, at most {args.max_added}; none moved; {len(removed)} removed as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
