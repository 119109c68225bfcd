#!/usr/bin/env python3
# ============================================================================
# targets.py : routed levels against cell and floorplan targets
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import check_floorplan as floorplan  # noqa: E402

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# ------------------------------------------------------------ targets
# The specification's targets. Its outline derivation (Rishi-CDEQ
# chromatic dispersion equalizer, section 13.6) sizes the partition core at
# 48% and states no tolerance, so the routed figure is reported and not
# judged.
SLVT_LIMIT_PCT        = 32.0
HOLD_AREA_LIMIT_PCT   = 8.0
UTILIZATION_PLAN_PCT  = 48.0
CHANNEL_LIMIT_UM      = floorplan.CHANNEL_LIMIT_UM
PARTITION             = "cdeq_stream"
TOP                   = "rishi_cdeq"
PARTITION_COUNT       = 4

# Pin sides of the floorplan check, with the partition clock under the
# middle of the south edge and every top pin but the samples on the south.
PARTITION_SIDES       = floorplan.SIDES + (("clk", "south"),)
TOP_SIDES             = floorplan.TOP_SIDES

# Hold repair names the buffers that it inserts hold<n>. It may also swap
# a buffer already on the path for one of the kit's delay cells (HB*),
# which the flows bar outside hold repair, so every delay cell counts too,
# at its whole area.
HOLD_NAME             = re.compile(r"^hold\d+$")
HOLD_MASTER           = re.compile(r"^HB\d")
VT_SUFFIX             = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------ inputs
def read_level(path, lefs):
    for required in [path] + lefs:
        if not required.is_file():
            raise Unreadable(f"{required} is missing")
    sizes, classes = floorplan.read_lef_sizes([str(lef) for lef in lefs])
    design = floorplan.read_def(str(path))
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise Unreadable(f"{path} has no components, pins or rows")
    for name, component in design["components"].items():
        if component["master"] not in sizes or component["master"] not in classes:
            raise Unreadable(f"{path}: no LEF view of {component['master']} ({name})")
    design["spares"] = floorplan.unused_spares(design, floorplan.read_lef_outputs([str(lef) for lef in lefs]))
    return design, sizes, classes


def show(level, target, figure, value, verdict):
    print(f"{level:<12} {target:<14} {figure:<40} {value:>8}   {verdict}")


def kind(master, classes):
    """block, spacer (fill and decaps), welltap or logic"""
    lef_class = classes[master].split()
    if lef_class[0] == "BLOCK":
        return "block"
    if lef_class[:2] == ["CORE", "SPACER"]:
        return "spacer"
    if lef_class[:2] == ["CORE", "WELLTAP"]:
        return "welltap"
    if not VT_SUFFIX.search(master):
        raise Unreadable(f"standard cell {master} has no Vt in its name")
    return "logic"


def site_height(lefs, site, dbu):
    for lef in lefs:
        inside = False
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:2] == ["SITE", site]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return round(float(words[3]) * dbu)
    raise Unreadable(f"no size of the site {site} in the LEFs")


def core_area(design, lefs):
    """Core area in um2, the bounding box of the rows."""
    dbu = design["dbu"]
    height = site_height(lefs, design["rows"][0][2], dbu)
    x0 = y0 = x1 = y1 = None
    for words in design["rows"]:
        if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise Unreadable(f"unparsed row: {' '.join(words)}")
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = x + count * step if x1 is None else max(x1, x + count * step)
        y1 = y + height if y1 is None else max(y1, y + height)
    return (x1 - x0) * (y1 - y0) / dbu**2


# ------------------------------------------------------------ cell targets
# SLVT share: every standard cell that carries logic, clock and hold
# buffers and tie cells included. Fill, decaps and taps are left out, and
# so are the SRAMs and, at the top, the partitions, which count at their
# own level.
#
# Hold buffers: their area against the standard-cell area of the level,
# taken from the LEF sizes, without SRAMs, partitions, fill, decaps and
# taps. The top repairs hold in func, shift and capture at once, so its
# buffers serve every mode together and are counted once. The partition
# repairs hold on its functional constraints alone, at both corners; its
# shift and capture hold are left to the sign-off timing of the partition.
#
# Unused spare cells are left out of both. A spare whose output is used
# counts like any other cell.
def check_cells(level, design, sizes, classes, misses):
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    spare_cells = 0
    spare_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if kind(master, classes) != "logic":
            continue
        width, height = sizes[master]
        if name in design["spares"]:
            spare_cells += 1
            spare_area += width * height
            continue
        cells += 1
        area += width * height
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            hold_cells += 1
            hold_area += width * height

    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    show(level, "SLVT share", f"{slvt:,} of {cells:,} cells",
         f"{slvt_pct:.2f}%", f"limit {SLVT_LIMIT_PCT:g}%")
    show(level, "hold buffers", f"{hold_cells:,} cells, {hold_area:,.1f} of {area:,.1f} um2",
         f"{hold_pct:.2f}%", f"limit under {HOLD_AREA_LIMIT_PCT:g}%")
    show(level, "unused spares", f"{spare_cells:,} cells, {spare_area:,.1f} um2",
         str(spare_cells), "left out of SLVT and hold counts")
    if slvt_pct > SLVT_LIMIT_PCT:
        misses.append(f"{level}: SLVT share {slvt_pct:.2f}% over {SLVT_LIMIT_PCT:g}%")
    if hold_pct >= HOLD_AREA_LIMIT_PCT:
        misses.append(f"{level}: hold buffers {hold_pct:.2f}% of the cell area, not under {HOLD_AREA_LIMIT_PCT:g}%")


# ------------------------------------------------------------ utilization
# Counted as the outline derivation counts it: standard cells with taps,
# and the bank SRAMs, over the core; fill and decaps left out. Unused
# spares are given apart, as a second figure with them.
def report_utilization(level, design, sizes, classes, lefs):
    used = 0.0
    spares = 0.0
    for name, component in design["components"].items():
        if kind(component["master"], classes) != "spacer":
            width, height = sizes[component["master"]]
            if name in design["spares"]:
                spares += width * height
            else:
                used += width * height
    core = core_area(design, lefs)
    utilization = 100.0 * used / core
    show(level, "utilization", f"{used:,.1f} of {core:,.1f} um2", f"{utilization:.2f}%",
         f"planned {UTILIZATION_PLAN_PCT:g}%, {utilization - UTILIZATION_PLAN_PCT:+.2f} points, not judged")
    show(level, "with spares", f"{used + spares:,.1f} of {core:,.1f} um2, spares {spares:,.1f}",
         f"{100.0 * (used + spares) / core:.2f}%", "not judged")


# ------------------------------------------------------------ floorplan targets
def side_of(pin, die, dbu):
    lx, ly, ux, uy = die
    if pin["x"] <= lx + dbu:
        return "west"
    if pin["x"] >= ux - dbu:
        return "east"
    if pin["y"] <= ly + dbu:
        return "south"
    if pin["y"] >= uy - dbu:
        return "north"
    return "inside"


def check_pin_sides(level, design, sides, default, misses):
    counts = {}
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["status"] is None:
            raise Unreadable(f"{level}: pin {name} has no place")
        wanted = default
        for prefix, edge in sides:
            if name.startswith(prefix):
                wanted = edge
        if wanted is None:
            misses.append(f"{level}: pin {name} has no side in the plan")
            continue
        side = side_of(pin, design["die"], design["dbu"])
        counts[side] = counts.get(side, 0) + 1
        if side != wanted:
            wrong += 1
            if wrong <= 5:
                misses.append(f"{level}: pin {name} on the {side} edge, not {wanted}")
    if wrong > 5:
        misses.append(f"{level}: {wrong - 5} more pins on the wrong edge")
    placed = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    show(level, "pin sides", placed, str(wrong), "on the wrong edge")


def check_channels(level, design, sizes, misses):
    partitions = [name for name, component in design["components"].items()
                  if component["master"] == PARTITION]
    if len(partitions) != PARTITION_COUNT:
        raise Unreadable(f"{level}: {len(partitions)} instances of {PARTITION}, not {PARTITION_COUNT}")
    for name in partitions:
        if design["components"][name]["status"] not in ("PLACED", "FIXED"):
            raise Unreadable(f"{level}: partition {name} has no place")
    boxes = sorted(((floorplan.outline(design, sizes, name), name) for name in partitions),
                   key=lambda entry: entry[0][1])

    # Each partition faces the next one north across a horizontal channel.
    dbu = design["dbu"]
    gaps = []
    for (below, below_name), (above, above_name) in zip(boxes, boxes[1:]):
        if above[0] >= below[2] or below[0] >= above[2]:
            misses.append(f"{level}: {below_name} and {above_name} do not face each other")
            continue
        gap = (above[1] - below[3]) / dbu
        gaps.append(gap)
        if gap < 0:
            misses.append(f"{level}: {above_name} overlaps {below_name}")
        elif gap > CHANNEL_LIMIT_UM:
            misses.append(f"{level}: channel {below_name} to {above_name} is {gap:.3f} um, over {CHANNEL_LIMIT_UM:g} um")
    widths = " ".join(f"{gap:.3f}" for gap in gaps) + " um"
    show(level, "channels", widths, f"{max(gaps, default=0.0):.3f} um", f"limit {CHANNEL_LIMIT_UM:g} um")


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="routed levels against cell and floorplan targets")
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="build folder holding LEVEL/final/LEVEL.def")
    parser.add_argument("--top-build", type=Path,
                        help="build folder of the top, such as that of an ECO (default BUILD/rishi_cdeq); "
                             "the top is reported under the folder's name")
    parser.add_argument("--stream-build", type=Path,
                        help="build folder of the partition, such as that of an ECO (default "
                             "BUILD/cdeq_stream); the partition is reported under the folder's name")
    args = parser.parse_args()
    top_build = args.top_build or args.build / TOP
    top_label = top_build.name
    stream_build = args.stream_build or args.build / PARTITION
    stream_label = stream_build.name

    platform_lefs = sorted(LEF_DIR.glob("*.lef"))
    misses = []
    try:
        if not platform_lefs:
            raise Unreadable(f"no LEF in {LEF_DIR}")

        path = stream_build / "final" / f"{PARTITION}.def"
        design, sizes, classes = read_level(path, platform_lefs)
        check_cells(stream_label, design, sizes, classes, misses)
        report_utilization(stream_label, design, sizes, classes, platform_lefs)
        check_pin_sides(stream_label, design, PARTITION_SIDES, None, misses)

        # The top reads the partition's abstract, as its flow did.
        path = top_build / "final" / f"{TOP}.def"
        lefs = platform_lefs + [stream_build / "views" / f"{PARTITION}.lef"]
        design, sizes, classes = read_level(path, lefs)
        check_cells(top_label, design, sizes, classes, misses)
        check_channels(top_label, design, sizes, misses)
        check_pin_sides(top_label, design, TOP_SIDES, "south", misses)
    except (Unreadable, floorplan.Unreadable) as error:
        print(f"FAIL targets could not be checked: {error}")
        return 2
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL targets could not be checked: {error!r}")
        return 2

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS SLVT, hold-buffer, channel and pin-side targets; utilization not judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
