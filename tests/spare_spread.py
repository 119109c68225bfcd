#!/usr/bin/env python3
# ============================================================================
# spare_spread.py : reach from logic cells to spare groups
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import placement  # noqa: E402
from placement import Unreadable  # noqa: E402

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z][a-z0-9]*)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MIX = ["inv", "buf", "nand2", "nor2", "ao21", "oa21", "xor2", "maj", "flop0", "flop1", "tielo0", "tiehi"]
PERCENTILES = [50, 90, 99, 100]
LISTED = 10

REACH = placement.ramp([(40, 150, 60), (200, 210, 60), (245, 150, 40)])
BEYOND = (220, 0, 0)
GROUP = (20, 60, 220)
INCOMPLETE = (200, 0, 200)
MACRO = (0, 0, 0)


# ------------------------------------------------------------ cells
def centre(box, dbu):
    return ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)


def sort_cells(design, macros):
    """Logic cells, spare groups and blocks, with outlines in DBU."""
    dbu = design["dbu"]
    logic = []
    groups = {}
    blocks = []
    for component in design["components"]:
        name = component["name"]
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match:
                raise Unreadable(f"spare {name} is not named spare_g<NN>_<kind>")
            box = placement.outline(component, macros, dbu)
            group = groups.setdefault(f"g{match.group(1)}", {"members": []})
            group["members"].append({"name": name, "kind": match.group(2), "box": box})
        elif placement.is_block(component, macros):
            blocks.append(placement.outline(component, macros, dbu))
        elif not NOT_LOGIC.match(component["master"]):
            logic.append({"name": name, "master": component["master"],
                          "box": placement.outline(component, macros, dbu)})
    if not logic:
        raise Unreadable(f"{design['path']}: no logic cells")
    return logic, groups, blocks


def describe_groups(groups, mix, dbu):
    for group in groups.values():
        boxes = numpy.array([member["box"] for member in group["members"]], dtype=float) / dbu
        group["extent"] = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        group["centre"] = ((group["extent"][0] + group["extent"][2]) / 2,
                           (group["extent"][1] + group["extent"][3]) / 2)
        group["points"] = numpy.array([centre(member["box"], dbu) for member in group["members"]])
        kinds = {member["kind"] for member in group["members"]}
        group["missing"] = [kind for kind in mix if kind not in kinds]


# ------------------------------------------------------------ reach
def reach(logic, groups, dbu):
    """Distance from each logic cell to its nearest complete group.

    A cell's distance to a group is the largest Manhattan distance from
    its centre to the centre of a member, so every kind of the group lies
    within it."""
    points = numpy.array([centre(cell["box"], dbu) for cell in logic])
    names = sorted(name for name, group in groups.items() if not group["missing"])
    distance = numpy.full(len(logic), numpy.inf)
    nearest = numpy.full(len(logic), -1, dtype=int)
    for index, name in enumerate(names):
        members = groups[name]["points"]
        farthest = numpy.zeros(len(logic))
        for member_x, member_y in members:
            farthest = numpy.maximum(farthest, numpy.abs(points[:, 0] - member_x) + numpy.abs(points[:, 1] - member_y))
        closer = farthest < distance
        distance[closer] = farthest[closer]
        nearest[closer] = index
    return distance, nearest, names


def nearest_rank(values, percent):
    ordered = numpy.sort(values)
    rank = max(1, int(numpy.ceil(percent / 100.0 * len(ordered))))
    return ordered[rank - 1]


# ------------------------------------------------------------ map
def spread_map(design, logic, distance, groups, blocks, bar, path):
    dbu = design["dbu"]
    picture = placement.Picture(design["die"], dbu)
    for box in blocks:
        picture.fill(box, (235, 235, 235))
    colours = REACH(numpy.where(numpy.isfinite(distance), distance / bar, 1.0))
    beyond = ~(distance <= bar)
    for cell, colour, far in zip(logic, colours, beyond):
        if not far:
            picture.fill(cell["box"], colour)
    for cell, far in zip(logic, beyond):
        if far:
            picture.fill(cell["box"], BEYOND)
    for box in blocks:
        picture.frame(box, MACRO, 3)
    for group in groups.values():
        colour = INCOMPLETE if group["missing"] else GROUP
        extent = [round(value * dbu) for value in group["extent"]]
        picture.frame(extent, colour, 2)
        x, y = (round(value * dbu) for value in group["centre"])
        arm = round(8 / picture.scale)
        width = round(1.5 / picture.scale)
        picture.fill((x - arm, y - width, x + arm, y + width), colour)
        picture.fill((x - width, y - arm, x + width, y + arm), colour)
    picture.frame(design["die"], MACRO, 1)
    picture.legend(REACH, [0.0, 0.25, 0.5, 0.75, 1.0])
    picture.write(path, "generated by tests/spare_spread.py")


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Reach from every logic cell to a spare group.")
    parser.add_argument("definition", type=Path, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--bar", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--mix", nargs="+", default=MIX, help="kinds that every group holds")
    parser.add_argument("--out", type=Path, required=True, help="folder for the spread map")
    arguments = parser.parse_args()
    started = time.time()
    level = arguments.definition.stem

    try:
        macros, _ = placement.read_lefs(placement.default_lefs(arguments.lef))
        design = placement.read_placement(arguments.definition)
        placement.check_masters(design, macros)
        logic, groups, blocks = sort_cells(design, macros)
    except Unreadable as error:
        print(f"spare spread {level}: {error}")
        print("FAIL")
        return 1
    dbu = design["dbu"]
    describe_groups(groups, arguments.mix, dbu)
    distance, nearest, names = reach(logic, groups, dbu)
    failures = []

    # groups and kinds
    kinds = {}
    for group in groups.values():
        for member in group["members"]:
            kinds[member["kind"]] = kinds.get(member["kind"], 0) + 1
    spares = sum(kinds.values())
    print(f"level {level}, bar {arguments.bar:g} um, mix {' '.join(arguments.mix)}")
    print(f"groups {len(groups)}, complete {len(names)}, spare cells {spares}")
    print("spare cells by kind: " + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    if not groups:
        failures.append("no spare group found")
    for name in sorted(groups):
        if groups[name]["missing"]:
            failures.append(f"group {name} lacks {' '.join(groups[name]['missing'])}")

    print()
    print(f"{'group':<6} {'cells':>5} {'centre x':>9} {'centre y':>9} {'extent':>13} "
          f"{'serves':>7} {'farthest':>9}  missing")
    served = {name: distance[nearest == index] for index, name in enumerate(names)}
    for name in sorted(groups, key=lambda text: int(text[1:])):
        group = groups[name]
        lx, ly, ux, uy = group["extent"]
        own = served.get(name, numpy.array([]))
        farthest = f"{own.max():9.2f}" if len(own) else f"{'-':>9}"
        print(f"{name:<6} {len(group['members']):5d} {group['centre'][0]:9.2f} {group['centre'][1]:9.2f} "
              f"{ux - lx:6.2f} x {uy - ly:4.2f} {len(own):7d} {farthest}  {' '.join(group['missing']) or '-'}")

    # reach
    print()
    print(f"logic cells checked {len(logic)}")
    if names:
        worst = int(numpy.argmax(distance))
        cell = logic[worst]
        x, y = centre(cell["box"], dbu)
        print(f"worst {distance[worst]:.2f} um: {cell['name']} ({cell['master']}) at {x:.2f} {y:.2f}, "
              f"group {names[nearest[worst]]}")
        print("distance (um) at percentile "
              + ", ".join(f"{percent}: {nearest_rank(distance, percent):.2f}" for percent in PERCENTILES)
              + " (nearest rank)")
    beyond = numpy.flatnonzero(~(distance <= arguments.bar))
    print(f"beyond {arguments.bar:g} um: {len(beyond)} cells")
    for index in beyond[numpy.argsort(-distance[beyond])][:LISTED]:
        cell = logic[index]
        x, y = centre(cell["box"], dbu)
        group = names[nearest[index]] if nearest[index] >= 0 else "none"
        print(f"  {distance[index]:8.2f}  {cell['name']} ({cell['master']}) at {x:.2f} {y:.2f}, group {group}")
    if len(beyond):
        failures.append(f"logic cells beyond {arguments.bar:g} um of a complete group: {len(beyond)}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    map_path = arguments.out / f"{level}_spread.png"
    spread_map(design, logic, distance, groups, blocks, arguments.bar, map_path)
    print()
    print(f"map {map_path} (logic cells green at 0 to orange at the bar, red beyond it; "
          f"groups framed in blue, incomplete ones in magenta; macros and partitions in black)")
    print(f"time {time.time() - started:.1f} s")
    for failure in failures:
        print(f"miss: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
