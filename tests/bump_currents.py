#!/usr/bin/env python3
# ============================================================================
# bump_currents.py : current of each bump from sign-off's IR reports
# ============================================================================

import argparse
import collections
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DBU_PER_UM = 1000

# The solve's log gives the rail's power to three digits, about 0.4%.
CLOSURE_LIMIT_PCT = 1.0
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class ReportError(Exception):
    pass


# ------------------------------------------------------------ inputs
def feed_points(config):
    with open(config, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    if not sources:
        raise ReportError(f"no [power.sources] in {config}")
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in points}
            for net, points in sources.items()}


def feed_boxes(script, points):
    # The solver feeds every node of the layer inside a pin box around each
    # feed point. The boxes of the edge rows reach past the bump's 20 um
    # square, so the boxes are read from the solve's own script.
    text = script.read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if match is None:
        raise ReportError(f"{script}: no feed boxes")
    pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    if re.sub(pattern, "", match.group(1)).strip():
        raise ReportError(f"{script}: unparsed feed box list")
    boxes = []
    for layer, *corners in re.findall(pattern, match.group(1)):
        left, bottom, right, top = (int(value) / DBU_PER_UM for value in corners)
        boxes.append((layer, left, bottom, right, top))
    centres = {(layer, round((left + right) / 2, 3), round((bottom + top) / 2, 3))
               for layer, left, bottom, right, top in boxes}
    if len(boxes) != len(points) or centres != points:
        raise ReportError(f"{script}: {len(boxes)} feed boxes do not match the "
                          f"configuration's {len(points)} feed points")
    return boxes


def solve_summary(log):
    text = log.read_text()
    power = re.search(r"^Total power\s*:\s*(\S+) W$", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
    if power is None or supply is None:
        raise ReportError(f"{log}: no total power or supply voltage")
    return float(power.group(1)), float(supply.group(1))


# ------------------------------------------------------------ feed nodes
def bump_of(x, y, pitch, offset):
    return (offset + round((x - offset) / pitch) * pitch,
            offset + round((y - offset) / pitch) * pitch)


def bump_currents(current_csv, boxes, pitch, offset):
    # A feed node is held at the rail's voltage, so every segment to a node
    # that is not fed carries current into it (VSS) or out of it (VDD), and
    # the unsigned currents of the report add up without cancelling.
    boxes_of_bump = collections.defaultdict(list)
    for index, (layer, left, bottom, right, top) in enumerate(boxes):
        boxes_of_bump[bump_of((left + right) / 2, (bottom + top) / 2, pitch, offset)].append(index)

    def feed_box(layer, x, y):
        for index in boxes_of_bump.get(bump_of(x, y, pitch, offset), []):
            box_layer, left, bottom, right, top = boxes[index]
            if layer == box_layer and left <= x <= right and bottom <= y <= top:
                return index
        return None

    cache = {}
    seen = set()
    fed = collections.defaultdict(float)
    rows = 0
    with open(current_csv, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise ReportError(f"{current_csv}: unexpected header {header}")
        for line in reader:
            if len(line) != 7:
                raise ReportError(f"{current_csv}: unparsed line {line}")
            current = float(line[6])
            if not math.isfinite(current) or current < 0:
                raise ReportError(f"{current_csv}: unparsed line {line}")
            rows += 1
            ends = []
            for node in (tuple(line[0:3]), tuple(line[3:6])):
                if node not in cache:
                    cache[node] = feed_box(node[0], float(node[1]), float(node[2]))
                    seen.add(cache[node])
                ends.append(cache[node])
            if (ends[0] is None) != (ends[1] is None):
                fed[ends[0] if ends[1] is None else ends[1]] += current
    if rows == 0:
        raise ReportError(f"{current_csv}: no segment")

    empty = [boxes[index] for index in range(len(boxes)) if index not in seen]
    if empty:
        raise ReportError(f"{current_csv}: {len(empty)} feed boxes hold no node, first {empty[0]}")
    totals = collections.defaultdict(float)
    for bump, indices in boxes_of_bump.items():
        totals[bump] = sum(fed[index] for index in indices)
    idle = sorted(bump for bump, value in totals.items() if value == 0.0)
    if idle:
        raise ReportError(f"{current_csv}: no current enters the bumps at {idle}")
    return totals


# ------------------------------------------------------------ report
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/rishi_cdeq.toml")
    parser.add_argument("--ir", type=Path, help="default: build/signoff/NAME/ir of the configuration")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--offset", type=float, default=25.0)
    arguments = parser.parse_args()
    ir = arguments.ir or ROOT / "build/signoff" / arguments.config.stem / "ir"

    failures = []
    try:
        nets = feed_points(arguments.config)
        summaries = {net: solve_summary(ir / f"{net}.log") for net in nets}
        supply = max(volts for _, volts in summaries.values())
        if supply <= 0:
            raise ReportError(f"{ir}: no rail has a supply voltage")

        for net, points in nets.items():
            boxes = feed_boxes(ir / f"{net}.tcl", points)
            totals = bump_currents(ir / f"{net}.current.csv", boxes, arguments.pitch, arguments.offset)
            values = sorted(totals.values())
            measured = sum(values)
            rail = summaries[net][0] / supply
            error_pct = (measured - rail) / rail * 100
            print(f"{net}: {len(values)} bumps, {measured * 1e3:.2f} mA in all against "
                  f"{rail * 1e3:.2f} mA from the solve's power ({error_pct:+.2f}%), "
                  f"{values[0] * 1e3:.3f} to {values[-1] * 1e3:.3f} mA a bump, "
                  f"mean {measured / len(values) * 1e3:.3f} mA")
            for (x, y), value in sorted(totals.items()):
                print(f"  {net} bump at {x:5.0f} {y:5.0f} um  {value * 1e3:7.3f} mA")
            if abs(error_pct) > CLOSURE_LIMIT_PCT:
                failures.append(f"{net}: the bumps carry {measured * 1e3:.2f} mA, {error_pct:+.2f}% "
                                f"off the rail's {rail * 1e3:.2f} mA (limit {CLOSURE_LIMIT_PCT}%)")
    except (OSError, ReportError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"bump currents: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
