#!/usr/bin/env python3
# ============================================================================
# bump_currents.py : current of each bump from sign-off's IR reports
# ============================================================================

import argparse
import collections
import csv
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class ReportError(Exception):
    pass


def feed_points(config):
    with open(config, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    if not sources:
        raise ReportError(f"no [power.sources] in {config}")
    return {net: [(layer, round(x, 3), round(y, 3)) for layer, x, y in points]
            for net, points in sources.items()}


def bump_centres(points, pitch, offset):
    centres = set()
    for layer, x, y in points:
        column = round((x - offset) / pitch)
        row = round((y - offset) / pitch)
        centres.add((layer, offset + column * pitch, offset + row * pitch))
    return centres


def bump_currents(current_csv, centres, side):
    # The solver snaps each feed point to a node of the strap, so a bump is
    # every node of its layer inside its square, and its current is what
    # leaves those nodes into the rest of the grid.
    def bump_of(node):
        for layer, x, y in centres:
            if node[0] == layer and abs(node[1] - x) <= side / 2 and abs(node[2] - y) <= side / 2:
                return (x, y)
        return None

    cache = {}
    totals = collections.defaultdict(float)
    rows = 0
    with open(current_csv, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or header[-1].strip() != "Current":
            raise ReportError(f"{current_csv}: unexpected header {header}")
        for line in reader:
            if len(line) != 7:
                raise ReportError(f"{current_csv}: unparsed line {line}")
            nodes = [(line[0], float(line[1]), float(line[2])), (line[3], float(line[4]), float(line[5]))]
            current = abs(float(line[6]))
            rows += 1
            inside = []
            for node in nodes:
                if node not in cache:
                    cache[node] = bump_of(node)
                inside.append(cache[node])
            if inside[0] != inside[1]:
                for bump in inside:
                    if bump is not None:
                        totals[bump] += current
    if rows == 0:
        raise ReportError(f"{current_csv}: no segment")
    missing = [(x, y) for _, x, y in centres if totals[(x, y)] == 0.0]
    if missing:
        raise ReportError(f"{current_csv}: no current leaves the bumps at {sorted(missing)}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/rishi_cdeq.toml")
    parser.add_argument("--ir", type=Path, default=ROOT / "build/signoff/rishi_cdeq/ir")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    parser.add_argument("--side", type=float, default=20.0)
    arguments = parser.parse_args()
    try:
        for net, points in feed_points(arguments.config).items():
            centres = bump_centres(points, arguments.pitch, arguments.offset)
            totals = bump_currents(arguments.ir / f"{net}.current.csv", centres, arguments.side)
            values = sorted(totals.values())
            print(f"{net}: {len(values)} bumps, {sum(values) * 1e3:.2f} mA in all, "
                  f"{min(values) * 1e3:.3f} to {max(values) * 1e3:.3f} mA a bump, "
                  f"mean {sum(values) / len(values) * 1e3:.3f} mA")
            for bump, value in sorted(totals.items(), key=lambda item: -item[1])[:3]:
                print(f"  {net} bump at {bump[0]:.0f} {bump[1]:.0f} um: {value * 1e3:.3f} mA")
    except (OSError, ReportError, ValueError) as error:
        print(f"bump currents: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
