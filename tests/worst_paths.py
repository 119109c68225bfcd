#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold paths by mode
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

SETUP_CHECKS = {"setup", "output setup", "recovery"}
HOLD_CHECKS = {"hold", "output hold", "removal"}

# The path reports give times in ns to four places.
ROUNDING_NS = 0.00006

NUMBER = r"-?\d+(?:\.\d+)?"
PATH_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(\S.*)$")
PIN = re.compile(r"^([v^]) (\S+) \((\S+)\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)")
REMARKS = {
    "data arrival time", "data required time", "clock source latency",
    "clock network delay (propagated)", "clock network delay (ideal)",
    "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time",
    "library removal time", "max_delay", "min_delay",
    "input external delay", "output external delay",
    "slack (MET)", "slack (VIOLATED)",
}


class ReportError(Exception):
    pass


# ------------------------------------------------------------ path reports
def parse_report(path):
    """Every path of a setup.rpt or hold.rpt, as a dict."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    current = None
    heading = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        line = raw.rstrip()
        if not line or set(line) == {"-"} or line.startswith("[WARNING "):
            continue
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "start_text": line, "end_text": "",
                       "lines": [], "slack": None, "where": where}
            paths.append(current)
            heading = "start_text"
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first path: {line!r}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
            current["end_text"] = line
            heading = "end_text"
        elif re.match(r"^\s+\(.*\)$", line) and heading:
            current[heading] += " " + line.strip()
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):]
            heading = None
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        elif line.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            continue
        else:
            match = PATH_LINE.match(line)
            if not match:
                raise ReportError(f"{where}: unparsed line: {line!r}")
            values = [float(value) for value in match.group(1).split()]
            text = match.group(2)
            pin = PIN.match(text)
            if pin:
                # The capture clock pin of a report with the clock tree
                # summed up carries its time alone.
                if len(values) == 1 and "arrival" in current:
                    continue
                if len(values) not in (3, 5):
                    raise ReportError(f"{where}: pin line with {len(values)} numbers: {line!r}")
                current["lines"].append({"pin": pin.group(2), "cell": pin.group(3),
                                         "driver": len(values) == 5, "delay": values[-2],
                                         "time": values[-1]})
                continue
            remark = re.sub(r"^[v^] ", "", text)
            if remark not in REMARKS and not re.match(r"^clock \S+ \((rise|fall) edge\)$", remark):
                raise ReportError(f"{where}: unknown path line: {line!r}")
            if remark == "data arrival time" and "arrival" not in current:
                current["arrival"] = values[-1]
                current["arrival_index"] = len(current["lines"])
            elif remark.startswith("slack"):
                current["slack"] = values[-1]
    if not paths:
        raise ReportError(f"{path}: no paths")
    for item in paths:
        finish(item)
    return paths


def finish(path):
    """Clocks, start and end pins, stages and delay of the data path."""
    where = path["where"]
    for key in ("end", "group", "type", "arrival", "slack"):
        if path.get(key) is None:
            raise ReportError(f"{where}: path without {key}")
    launch = CLOCKED_BY.search(path["start_text"])
    capture = CLOCKED_BY.search(path["end_text"])
    path["launch"] = launch.group(1) if launch else "none"
    path["capture"] = capture.group(1) if capture else "none"

    # A register's data path starts at its clock pin and a port's at the
    # port, so neither the clock tree nor the port's driving cell counts.
    data = path["lines"][:path["arrival_index"]]
    start = path["start"]
    first = next((index for index, line in enumerate(data)
                  if line["pin"] == start or line["pin"].startswith(start + "/")), None)
    if first is not None:
        begin = first + 1
        path["start_pin"] = start if data[first]["pin"] == start else data[begin]["pin"]
        start_time = data[first]["time"]
    else:
        # A port timed from a reference pin can have its own line left out
        # of the report. Its data path then starts where the times stop
        # following the increments.
        begin = next((index for index in range(1, len(data))
                      if abs(data[index]["time"] - data[index - 1]["time"] - data[index]["delay"])
                      > ROUNDING_NS * 2), None)
        if begin is None:
            raise ReportError(f"{where}: no data path from {start}")
        path["start_pin"] = start
        start_time = data[begin]["time"] - data[begin]["delay"]
    after = data[begin:]
    if not after:
        raise ReportError(f"{where}: no data path from {start}")
    path["end_pin"] = after[-1]["pin"]
    path["stages"] = sum(line["driver"] for line in after)
    path["data"] = path["arrival"] - start_time


# ------------------------------------------------------------ slack table
def read_slacks(path, checks):
    """(slack, end pin, start pin, check) of each line of sta.tsv in checks."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReportError(f"{path}:{number}: slack line with {len(fields)} fields")
        try:
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: slack {fields[4]!r}") from None
        if fields[2] in checks:
            slacks.append((slack, fields[5], fields[6], fields[2]))
    if not slacks:
        raise ReportError(f"{path}: no slack lines for {' or '.join(sorted(checks))}")
    return sorted(slacks)


def worst(folder, report, path_type, checks, count):
    """The count worst paths of one report, held against sta.tsv."""
    slacks = read_slacks(folder / "sta.tsv", checks)
    paths = sorted((path for path in parse_report(folder / report) if path["type"] == path_type),
                   key=lambda path: (path["slack"], path["end_pin"]))
    if len(paths) < count:
        raise ReportError(f"{folder / report}: {len(paths)} {path_type} paths, {count} asked for")

    # sta.tsv lists every endpoint; the report holds a few paths a group.
    # Each of the worst endpoints must have its path in the report.
    chosen = []
    for slack, end, start, check in slacks[:count]:
        match = [path for path in paths
                 if path["end_pin"] == end and abs(path["slack"] - slack) <= ROUNDING_NS]
        if not match:
            raise ReportError(f"{folder / report}: no path to {end} ({check}, slack "
                              f"{slack * 1000:.1f} ps in sta.tsv)")
        chosen.append(match[0])
    return chosen


# ------------------------------------------------------------ new cells of an ECO
# An ECO level keeps the base's cell names, so its new cells are those of
# its final DEF that the base's final DEF lacks: the patch's registers
# and gates and the buffers of both repair stages.
# Fill, taps and decaps are placed again and left out.
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
PATCH_CELL = re.compile(r"^eco_cell \{(\S+)\} (\S+) -?\d+ -?\d+$")


def def_components(path):
    """Name and master of every component of a DEF, names unescaped."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    components = {}
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return components
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ReportError(f"{path}:{number}: unparsed component: {line.strip()!r}")
                components[words[1].replace("\\", "")] = words[2]
    raise ReportError(f"{path}: no COMPONENTS section")


def patch_cells(path):
    """Cells that the patch places, as (registers, gates)."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    registers, gates = [], []
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# ----") and line.split()[-1] in ("registers", "gates"):
            section = line.split()[-1]
            continue
        if not line.startswith("eco_cell "):
            continue
        match = PATCH_CELL.match(line)
        if not match or section is None:
            raise ReportError(f"{path}:{number}: unparsed cell line: {line!r}")
        (registers if section == "registers" else gates).append(match.group(1).replace("\\", ""))
    if not registers:
        raise ReportError(f"{path}: no registers")
    return registers, gates


def new_cells(eco, base, output):
    """Writes the ECO's new cells, one a line, and prints where they come from."""
    final = def_components(eco / "final" / "rishi_cdeq.def")
    original = def_components(base / "final" / "rishi_cdeq.def")
    registers, gates = patch_cells(eco / "results" / "5_3_eco1.patch.tcl")
    listing = eco / "results" / "5_3_eco1.added.txt"
    if not listing.is_file():
        raise ReportError(f"{listing}: missing")
    placed = {line.strip().replace("\\", "") for line in listing.read_text().splitlines() if line.strip()}
    removed_listing = eco / "reports" / "5_3_eco1.removed.txt"
    if not removed_listing.is_file():
        raise ReportError(f"{removed_listing}: missing")
    removed = {line.strip().replace("\\", "") for line in removed_listing.read_text().splitlines()
               if line.strip()}

    added = sorted(name for name, master in final.items()
                   if name not in original and not PHYSICAL_CELL.match(master))
    gone = sorted(name for name, master in original.items()
                  if name not in final and not PHYSICAL_CELL.match(master))
    missing = [name for name in registers if name not in final]
    if missing:
        raise ReportError("new registers of the patch not in the final DEF: " + ", ".join(missing))
    resized = sorted(name for name, master in final.items()
                     if name in original and master != original[name] and not PHYSICAL_CELL.match(master))

    origin = {"patch registers": set(registers), "patch gates": set(gates) - set(registers)}
    origin["repair of the ECO stage"] = placed - origin["patch registers"] - origin["patch gates"]
    print(f"new cells of {eco.name} against {base.name}: {len(added)}")
    for label, names in origin.items():
        print(f"  {label:<25} {len(names & set(added)):>5} in the final DEF, {len(names - set(added)):>3} not")
    later = set(added) - set().union(*origin.values())
    label = "repair on extracted wires"
    print(f"  {label:<25} {len(later):>5}")
    print(f"  {'base cells removed':<25} {len(gone):>5}, {len(set(gone) & removed)} of them listed by the "
          f"ECO stage, which lists {len(removed)}")
    print(f"  {'base cells resized':<25} {len(resized):>5}")
    for name in registers:
        print(f"  register {name}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(f"{name}\n" for name in added))
    print(f"written to {output}")


# ------------------------------------------------------------ cells of a top
# The top's own logic cells, from its final DEF: no partition, SRAM, tap,
# fill or decap. Paths through them are those that the top times on the
# partition's views, so flat timing through them compares with the top's
# own sign-off. Unused spare cells carry no path and are left out.
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def level_cells(folder, output):
    definition = folder / "final" / "rishi_cdeq.def"
    if not definition.is_file():
        raise ReportError(f"{definition}: missing")
    lefs = sorted(str(lef) for lef in LEF_DIR.glob("*.lef"))
    if not lefs:
        raise ReportError(f"no LEF in {LEF_DIR}")
    try:
        spares = floorplan.unused_spares(floorplan.read_def(str(definition)), floorplan.read_lef_outputs(lefs))
    except floorplan.Unreadable as error:
        raise ReportError(f"{definition}: {error}") from None
    names = []
    inside = False
    for line in definition.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not found:
            continue
        name, master = found.groups()
        if PHYSICAL_MASTER.match(master) or master.startswith("fakeram") or master == "cdeq_stream":
            continue
        if name.replace("\\", "") in spares:
            continue
        names.append(name.replace("\\", ""))
    if not names:
        raise ReportError(f"{definition}: no logic cell")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(f"{name}\n" for name in names))
    print(f"logic cells of {folder.name}: {len(names)}, written to {output}")
    print(f"unused spare cells of {folder.name} left out: {len(spares)}")


# ------------------------------------------------------------ paths through new cells
# Flat timing writes, for each mode and corner, the worst paths of every
# path group through the listed cells (MODE_CORNER.through_setup.rpt and
# .through_hold.rpt), one per endpoint.
MODES = ["func", "shift", "capture"]


def through_paths(folder, mode, corner, check, cells):
    report = folder / f"{mode}_{corner}.through_{check}.rpt"
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    if report.stat().st_mtime < cells.stat().st_mtime:
        raise ReportError(f"{report} is older than {cells}")
    if report.read_text().strip() == "No paths found.":
        return []
    path_type = "max" if check == "setup" else "min"
    # The list escapes brackets in register names, the report does not.
    names = {line.strip().replace("\\", "") for line in cells.read_text().splitlines() if line.strip()}
    paths = [path for path in parse_report(report) if path["type"] == path_type]
    for path in paths:
        on_path = {line["pin"].rpartition("/")[0] for line in path["lines"][:path["arrival_index"]]}
        path["new_cells"] = len(on_path & names)
        if path["new_cells"] == 0:
            raise ReportError(f"{path['where']}: path through none of the listed cells")
    return sorted(paths, key=lambda path: (path["slack"], path["end_pin"]))


# ------------------------------------------------------------ worst paths of flat timing
# Flat timing also writes the five worst endpoints of every path group
# (MODE_CORNER.setup.rpt and .hold.rpt). The worst endpoints of a mode lie
# among them, and the first must give the session's worst slack.
def flat_worst(folder, mode, corner, check, count):
    report = folder / f"{mode}_{corner}.{check}.rpt"
    result = folder / f"{mode}_{corner}.result"
    if not result.is_file():
        raise ReportError(f"{result}: missing")
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    if report.stat().st_mtime < result.stat().st_mtime:
        raise ReportError(f"{report} is older than {result}")
    session = None
    for line in result.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == f"{check}_wns":
            session = float(words[1])
    if session is None:
        raise ReportError(f"{result}: no {check}_wns")
    path_type = "max" if check == "setup" else "min"
    paths = sorted((path for path in parse_report(report) if path["type"] == path_type),
                   key=lambda path: (path["slack"], path["end_pin"]))
    chosen = []
    for path in paths:
        if all(path["end_pin"] != other["end_pin"] for other in chosen):
            chosen.append(path)
    if not chosen:
        raise ReportError(f"{report}: no {path_type} paths")
    if abs(chosen[0]["slack"] * 1000 - session) > ROUNDING_NS * 1000:
        raise ReportError(f"{report}: worst path {chosen[0]['slack'] * 1000:.2f} ps, the session's "
                          f"worst slack {session:.2f} ps")
    if len(chosen) < count:
        raise ReportError(f"{report}: {len(chosen)} endpoints, {count} asked for")
    return chosen[:count]


# ------------------------------------------------------------ tables
COLUMNS = ["rank", "slack_ps", "launch", "capture", "start", "end", "stages", "data_ps"]


def rows(paths):
    return [[str(rank), f"{path['slack'] * 1000:.1f}", path["launch"], path["capture"],
             path["start_pin"], path["end_pin"], str(path["stages"]), f"{path['data'] * 1000:.1f}"]
            + ([str(path["new_cells"])] if "new_cells" in path else [])
            for rank, path in enumerate(paths, 1)]


def table(body, rst):
    columns = COLUMNS + (["new_cells"] if body and len(body[0]) > len(COLUMNS) else [])
    if rst:
        body = [[f"``{cell}``" if index in (4, 5) else cell for index, cell in enumerate(row)]
                for row in body]
    widths = [max(len(cell) for cell in column) for column in zip(columns, *body)]
    lines = [(" " if rst else "  ").join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [columns] + body]
    if not rst:
        return "\n".join(lines)
    rule = " ".join("=" * width for width in widths)
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a level, by mode, "
                                                 "from the sign-off timing reports.")
    parser.add_argument("level", nargs="?", help="design name, such as cdeq_stream or rishi_cdeq")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"),
                        help="sign-off output folder (default build/signoff)")
    parser.add_argument("--count", type=int, default=5, help="paths a table (default 5)")
    parser.add_argument("--slow", default="SS", help="corner for setup (default SS)")
    parser.add_argument("--fast", default="FF", help="corner for hold (default FF)")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
    parser.add_argument("--new-cells", type=Path, metavar="ECO_BUILD",
                        help="list the cells that an ECO build adds to its base in --cells")
    parser.add_argument("--base", type=Path, default=Path("build/rishi_cdeq"),
                        help="build folder of the ECO's base (default build/rishi_cdeq)")
    parser.add_argument("--level-cells", type=Path, metavar="TOP_BUILD",
                        help="list the top's own logic cells of its final DEF in --cells")
    parser.add_argument("--cells", type=Path, help="file of new cells, one a line")
    parser.add_argument("--flat", type=Path, metavar="FOLDER",
                        help="list the worst paths through the cells in --cells, from the flat "
                             "timing reports in FOLDER, for every mode at both corners; without "
                             "--cells, the worst paths of every mode")
    arguments = parser.parse_args()

    if arguments.level_cells:
        if not arguments.cells:
            parser.error("--level-cells needs --cells")
        try:
            level_cells(arguments.level_cells, arguments.cells)
        except ReportError as error:
            print(f"worst_paths: {error}", file=sys.stderr)
            return 1
        return 0
    if arguments.flat and not arguments.cells and not arguments.new_cells:
        try:
            for mode in MODES:
                for check, corner in [("setup", arguments.slow), ("hold", arguments.fast)]:
                    paths = flat_worst(arguments.flat, mode, corner, check, arguments.count)
                    print(f"flat {mode} {check} {corner}: {arguments.count} worst paths, times in ps")
                    print(table(rows(paths), arguments.rst))
                    print()
        except ReportError as error:
            print(f"worst_paths: {error}", file=sys.stderr)
            return 1
        return 0
    if arguments.new_cells or arguments.flat:
        if not arguments.cells:
            parser.error("--new-cells and --flat need --cells")
        try:
            if arguments.new_cells:
                new_cells(arguments.new_cells, arguments.base, arguments.cells)
            if arguments.flat:
                if not arguments.cells.is_file():
                    raise ReportError(f"{arguments.cells}: missing")
                for mode in MODES:
                    for check in ["setup", "hold"]:
                        for corner in [arguments.slow, arguments.fast]:
                            paths = through_paths(arguments.flat, mode, corner, check, arguments.cells)
                            shown = paths[:arguments.count]
                            print(f"{mode} {check} {corner}: {len(shown)} worst paths through listed cells "
                                  f"of {len(paths)} reported, times in ps")
                            if shown:
                                print(table(rows(shown), arguments.rst))
                            print()
        except ReportError as error:
            print(f"worst_paths: {error}", file=sys.stderr)
            return 1
        return 0
    if not arguments.level:
        parser.error("a level is needed")

    timing = arguments.signoff / arguments.level / "timing"
    try:
        if not timing.is_dir():
            raise ReportError(f"{timing}: missing")
        modes = sorted(entry.name for entry in timing.iterdir() if entry.is_dir())
        if not modes:
            raise ReportError(f"{timing}: no mode folders")
        for mode in modes:
            for title, corner, report, path_type, checks in (
                    ("setup", arguments.slow, "setup.rpt", "max", SETUP_CHECKS),
                    ("hold", arguments.fast, "hold.rpt", "min", HOLD_CHECKS)):
                paths = worst(timing / mode / corner, report, path_type, checks, arguments.count)
                print(f"{arguments.level} {mode} {title} {corner}: {arguments.count} worst paths, "
                      f"times in ps")
                print(table(rows(paths), arguments.rst))
                print()
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
