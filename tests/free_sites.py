#!/usr/bin/env python3
# ============================================================================
# free_sites.py : filler-covered sites of a routed level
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

FILL_MASTER = re.compile(r"^FILLER")
PARTITION_NAME = re.compile(r"^u_stream(\d+)$")
PARTITION_BANDS = 8
BIN_ROWS = 10
BIN_SITES = 50
NO_ROWS = (215, 215, 215)
DENSITY = placement.ramp([(255, 255, 255), (255, 236, 160), (240, 140, 40), (180, 30, 20), (60, 0, 30)])


# ------------------------------------------------------------ site grid
def site_grid(design, macros, sites):
    """Row sites and free sites as boolean arrays, one line per row."""
    dbu = design["dbu"]
    height = placement.site_height(design, sites)
    steps = {row["step"] for row in design["rows"]}
    if len(steps) != 1:
        raise Unreadable(f"rows with site steps {sorted(steps)}")
    step = steps.pop()
    x0 = min(row["x"] for row in design["rows"])
    y0 = min(row["y"] for row in design["rows"])
    x1 = max(row["x"] + row["count"] * step for row in design["rows"])
    y1 = max(row["y"] + height for row in design["rows"])
    grid = {"dbu": dbu, "step": step, "height": height, "core": (x0, y0, x1, y1)}
    lines = (y1 - y0) // height
    columns = (x1 - x0) // step
    rows = numpy.zeros((lines, columns), dtype=bool)
    for row in design["rows"]:
        if (row["x"] - x0) % step or (row["y"] - y0) % height:
            raise Unreadable(f"row {row['name']} is off the site grid")
        line = (row["y"] - y0) // height
        first = (row["x"] - x0) // step
        if rows[line, first:first + row["count"]].any():
            raise Unreadable(f"row {row['name']} overlaps another row")
        rows[line, first:first + row["count"]] = True

    # Every standard cell must sit on the rows' sites without overlap, so
    # that a filler's sites are free of any other cell.
    free = numpy.zeros_like(rows)
    used = numpy.zeros_like(rows)
    fillers = 0
    for component in design["components"]:
        if placement.is_block(component, macros):
            continue
        lx, ly, ux, uy = placement.outline(component, macros, dbu)
        if (lx - x0) % step or (ly - y0) % height or (ux - lx) % step or (uy - ly) % height:
            raise Unreadable(f"{component['name']} is off the site grid")
        first_line = (ly - y0) // height
        last_line = (uy - y0) // height
        first = (lx - x0) // step
        last = (ux - x0) // step
        if first_line < 0 or last_line > lines or first < 0 or last > columns:
            raise Unreadable(f"{component['name']} lies outside the rows")
        if not rows[first_line:last_line, first:last].all():
            raise Unreadable(f"{component['name']} is off the rows")
        if used[first_line:last_line, first:last].any():
            raise Unreadable(f"{component['name']} overlaps another cell")
        used[first_line:last_line, first:last] = True
        if FILL_MASTER.match(component["master"]):
            free[first_line:last_line, first:last] = True
            fillers += 1
    if fillers == 0:
        raise Unreadable(f"{design['path']}: no filler cells")
    grid["rows"] = rows
    grid["free"] = free
    grid["empty"] = int(numpy.count_nonzero(rows & ~used))
    grid["fillers"] = fillers
    return grid


# ------------------------------------------------------------ regions
def partition_regions(grid):
    """Eight bands west to east, each split into south and north halves."""
    x0, y0, x1, y1 = grid["core"]
    middle = (y0 + y1) / 2
    regions = []
    for band in range(PARTITION_BANDS):
        left = x0 + (x1 - x0) * band / PARTITION_BANDS
        right = x0 + (x1 - x0) * (band + 1) / PARTITION_BANDS
        regions.append((f"band {band + 1} south", [(left, y0, right, middle)]))
        regions.append((f"band {band + 1} north", [(left, middle, right, y1)]))
    return regions


def top_regions(grid, partitions):
    """Channels, south strip, columns and the rest, from the partitions' outlines.

    A channel spans its partition's width from the partition below. The
    first one is given the height of the narrowest gap between partitions,
    and the strip is the core under it."""
    x0, y0, x1, y1 = grid["core"]
    stack = sorted(partitions, key=lambda item: item[1][1])
    gaps = [above[1][1] - below[1][3] for below, above in zip(stack, stack[1:])]
    if not gaps or min(gaps) <= 0:
        raise Unreadable("the partitions do not stand one above the other with channels between")
    west = min(box[0] for _, box in stack)
    east = max(box[2] for _, box in stack)
    floor = stack[0][1][1] - min(gaps)
    strip_top = floor

    regions = []
    for name, box in stack:
        regions.append((f"channel below {name}", [(box[0], floor, box[2], box[1])]))
        floor = box[3]
    regions.insert(0, ("south strip", [(x0, y0, x1, strip_top)]))
    regions.append(("west column", [(x0, strip_top, west, y1)]))
    regions.append(("east column", [(east, strip_top, x1, y1)]))
    regions.append(("rest", None))
    return regions


def region_map(grid, regions):
    """Index of the region that holds each site's centre, first match wins."""
    x0, y0, x1, y1 = grid["core"]
    lines, columns = grid["rows"].shape
    centre_x = x0 + (numpy.arange(columns) + 0.5) * grid["step"]
    centre_y = y0 + (numpy.arange(lines) + 0.5) * grid["height"]
    owner = numpy.full((lines, columns), -1, dtype=int)
    for index, (_, boxes) in enumerate(regions):
        if boxes is None:
            owner[owner < 0] = index
            continue
        for lx, ly, ux, uy in boxes:
            inside_x = (centre_x >= lx) & (centre_x < ux)
            inside_y = (centre_y >= ly) & (centre_y < uy)
            owner[(owner < 0) & inside_y[:, None] & inside_x[None, :]] = index
    if (owner[grid["rows"]] < 0).any():
        raise Unreadable("a row site lies in no region")
    return owner


# ------------------------------------------------------------ runs
def free_runs(free):
    """(line, first site, length) of every run of free sites along a row."""
    runs = []
    for line in range(free.shape[0]):
        edges = numpy.diff(numpy.concatenate(([0], free[line].astype(numpy.int8), [0])))
        starts = numpy.flatnonzero(edges == 1)
        ends = numpy.flatnonzero(edges == -1)
        runs.extend((line, start, end - start) for start, end in zip(starts, ends))
    return runs


# ------------------------------------------------------------ table
def region_table(grid, regions, owner, runs, cell, cell_sites):
    step_um = grid["step"] / grid["dbu"]
    site_area = step_um * grid["height"] / grid["dbu"]
    rows = []
    totals = {"sites": 0, "core": 0, "runs": 0, "slots": 0, "longest": 0}
    for index, (name, boxes) in enumerate(regions):
        core = int(numpy.count_nonzero(grid["rows"] & (owner == index)))
        sites = int(numpy.count_nonzero(grid["free"] & (owner == index)))
        lengths = [length for line, start, length in runs if owner[line, start + length // 2] == index]
        fitting = sum(1 for length in lengths if length >= cell_sites)
        slots = sum(length // cell_sites for length in lengths)
        longest = max(lengths, default=0)
        span = "remainder"
        if boxes:
            lx, ly, ux, uy = (value / grid["dbu"] for value in boxes[0])
            span = f"{lx:.1f}-{ux:.1f}, {ly:.1f}-{uy:.1f}"
        rows.append([name, span, f"{sites:,}", f"{sites * site_area:,.1f}",
                     f"{100.0 * sites / core:.1f}" if core else "no rows", f"{fitting:,}", f"{slots:,}",
                     f"{longest} ({longest * step_um:.2f})"])
        totals["sites"] += sites
        totals["core"] += core
        totals["runs"] += fitting
        totals["slots"] += slots
        totals["longest"] = max(totals["longest"], longest)
    rows.append(["all", "", f"{totals['sites']:,}", f"{totals['sites'] * site_area:,.1f}",
                 f"{100.0 * totals['sites'] / totals['core']:.1f}", f"{totals['runs']:,}",
                 f"{totals['slots']:,}", f"{totals['longest']} ({totals['longest'] * step_um:.2f})"])
    header = ["region", "x, y (um)", "free sites", "free um2", "% of region's rows",
              f"runs >= {cell}", f"{cell} slots", "longest run, sites (um)"]
    return header, rows


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


# ------------------------------------------------------------ map
def density_map(grid, design, blocks, regions, path):
    free = grid["free"]
    lines, columns = free.shape
    picture = placement.Picture(design["die"], grid["dbu"])
    x0, y0 = grid["core"][:2]
    for line in range(0, lines, BIN_ROWS):
        for column in range(0, columns, BIN_SITES):
            window = free[line:line + BIN_ROWS, column:column + BIN_SITES]
            placeable = grid["rows"][line:line + BIN_ROWS, column:column + BIN_SITES].sum()
            box = (x0 + column * grid["step"], y0 + line * grid["height"],
                   x0 + (column + window.shape[1]) * grid["step"], y0 + (line + window.shape[0]) * grid["height"])
            picture.fill(box, DENSITY(window.sum() / placeable) if placeable else NO_ROWS)
    for _, boxes in regions:
        for box in boxes or []:
            picture.frame(box, (150, 150, 150), 1)
    for box in blocks:
        picture.frame(box, (0, 0, 0), 3)
    picture.frame(design["die"], (0, 0, 0), 1)
    picture.legend(DENSITY, [0.0, 0.25, 0.5, 0.75, 1.0])
    picture.write(path, "generated by tests/free_sites.py")


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Free sites of a routed level.")
    parser.add_argument("definition", type=Path, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L", help="cell that a run must hold")
    parser.add_argument("--out", type=Path, required=True, help="folder for the table and map")
    arguments = parser.parse_args()
    started = time.time()

    try:
        macros, sites = placement.read_lefs(placement.default_lefs(arguments.lef))
        design = placement.read_placement(arguments.definition)
        placement.check_masters(design, macros)
        if arguments.cell not in macros:
            raise Unreadable(f"no LEF view of {arguments.cell}")
        grid = site_grid(design, macros, sites)
        cell_sites = round(macros[arguments.cell]["size"][0] * grid["dbu"] / grid["step"])

        blocks = []
        partitions = []
        for component in design["components"]:
            if placement.is_block(component, macros):
                box = placement.outline(component, macros, grid["dbu"])
                blocks.append(box)
                if PARTITION_NAME.match(component["name"]):
                    partitions.append((component["name"], box))
        regions = top_regions(grid, partitions) if partitions else partition_regions(grid)
        owner = region_map(grid, regions)
        runs = free_runs(grid["free"])
        header, rows = region_table(grid, regions, owner, runs, arguments.cell.split("_")[0], cell_sites)
    except Unreadable as error:
        print(f"free sites: {error}")
        print("FAIL")
        return 1

    level = arguments.definition.stem
    arguments.out.mkdir(parents=True, exist_ok=True)
    table_path = arguments.out / f"{level}.rst"
    map_path = arguments.out / f"{level}.png"
    title = f"Free sites of {level}"
    text = [
        ".. Generated by tests/free_sites.py from " + str(arguments.definition),
        "",
        title,
        "=" * len(title),
        "",
        f"The table below counts the sites covered by filler cells ({grid['fillers']:,} cells) "
        f"by region. A run is a stretch of contiguous free sites along a row, counted in the "
        f"region of its middle site. The cell {arguments.cell} takes {cell_sites} sites. "
        f"Row sites under no cell at all: {grid['empty']:,}.",
        "",
    ] + simple_table(header, rows) + [""]
    table_path.write_text("\n".join(text))
    density_map(grid, design, blocks, regions, map_path)
    print("\n".join(text))
    print(f"table {table_path}")
    print(f"map   {map_path} (share of free sites among the row sites of each bin of {BIN_ROWS} rows "
          f"by {BIN_SITES} sites, white 0 to dark 1, bins without rows grey; macros and partitions "
          f"framed in black, regions in grey)")
    print(f"time  {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
