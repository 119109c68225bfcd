#!/usr/bin/env python3
# ============================================================================
# eco_leakage.py : leakage of the cells that an ECO adds and removes
# ============================================================================

import argparse
import glob
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_cells import components  # noqa: E402


FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# ------------------------------------------------------------ liberty
def mean_leakage(paths):
    """Mean over the leakage states of each cell, in mW."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit:
            raise SystemExit(f"eco_leakage: no leakage_power_unit in {path}")
        scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
        cells = list(re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-0-9.eE+]+)", body)]
            single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
            if values:
                leakage[cell.group(1)] = sum(values) / len(values) * scale
            elif single:
                leakage[cell.group(1)] = float(single.group(1)) * scale
    return leakage


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical views, globs allowed")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        raise SystemExit("eco_leakage: no Liberty file matches")
    leakage = mean_leakage(paths)

    # Fill cells have no Liberty view and leak nothing.
    base = {name: cell for name, cell in components(args.base).items() if not FILL.match(cell[0])}
    eco = {name: cell for name, cell in components(args.eco).items() if not FILL.match(cell[0])}
    added = Counter(eco[name][0] for name in eco if name not in base)
    removed = Counter(base[name][0] for name in base if name not in eco)
    missing = sorted(master for master in set(added) | set(removed) if master not in leakage)
    if missing:
        raise SystemExit("eco_leakage: no leakage for " + " ".join(missing))

    added_mw = sum(leakage[master] * count for master, count in added.items())
    removed_mw = sum(leakage[master] * count for master, count in removed.items())
    print(f"added    {sum(added.values()):6d} cells  {added_mw:.6f} mW")
    print(f"removed  {sum(removed.values()):6d} cells  {removed_mw:.6f} mW")
    print(f"net                    {added_mw - removed_mw:+.6f} mW")
    for flavor in ("SL", "L", "R"):
        count = sum(n for master, n in added.items() if master.endswith("_" + flavor))
        print(f"added {flavor:>2}   {count:6d} cells")


if __name__ == "__main__":
    main()
