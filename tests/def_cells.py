#!/usr/bin/env python3
# ============================================================================
# def_cells.py : cells of two DEFs compared by name, master and place
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    inside = False
    text = ""
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        text += line.rstrip("\n") + " "
        if not line.rstrip().endswith(";"):
            continue
        found = PLACED.match(text)
        if not found:
            raise ValueError(f"{path}: component not read: {text.strip()[:80]}")
        name, master, _, x, y, orient = found.groups()
        cells[name] = (master, int(x), int(y), orient)
        text = ""
    if not cells:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser(description="cells of two DEFs compared by name, master and place")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    arguments = parser.parse_args()
    try:
        start = components(arguments.start)
        final = components(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL def cells: {error}")
        return 1
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    common = set(start) & set(final)
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1:] != final[name][1:])
    print(f"def cells: {len(start)} cells in {arguments.start.name}, {len(final)} in {arguments.final.name}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"  {label:8s} {len(names)}" + (f"  {', '.join(names[:5])}" if names else ""))
    if added or removed or resized or moved:
        print("FAIL def cells")
        return 1
    print("PASS def cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
