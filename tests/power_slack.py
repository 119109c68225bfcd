#!/usr/bin/env python3
# ============================================================================
# power_slack.py : leakage, power and cell slack of a routed level
# ============================================================================

import argparse
import concurrent.futures
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import targets  # noqa: E402

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
SESSION_TIMEOUT_S = 3600
THREAD_LIMIT = 6

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOR_ROWS = ["RVT", "LVT", "SLVT"]
KIND_ROWS = ["flops", "clock tree", "hold cells", "other logic"]
STANDARD_LIBRARY = re.compile(r"^asap7sc7p5t_\w+_(LVT|RVT|SLVT)_(SS|FF|TT)_nldm_\d+\.lib(\.gz)?$")

# Slack bins in ps, each from its lower bound up to the next.
BIN_EDGES = [0, 25, 50, 100, 200, 400]
BIN_NAMES = ["<0", "0-25", "25-50", "50-100", "100-200", "200-400", ">=400", "untimed"]
NEAR_SHARE = 0.1

# Every figure of the session result, one a line.
RESULT_LINE = re.compile(r"^(setup_wns|hold_wns|released|endpoints|unclocked) (\S+)$")
DONE_LINE = "power_slack: done"


class Unreadable(Exception):
    pass


# ------------------------------------------------------------ flow settings
def flow_settings(level, views):
    """Views and constraints of a level, as its flow configuration sets them."""
    config = ROOT / "flow" / level / "config.mk"
    if not config.is_file():
        raise Unreadable(f"no flow configuration {config}")
    names = ["DESIGN_NAME", "SDC_FILE", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS",
             "LIB_FILES", "FAST_LIB_FILES"]
    printer = "power-slack-settings: ; @" + " ".join(f'echo "{name}=$({name})";' for name in names)
    command = ["make", "--no-print-directory", "-s", "-f", str(config), "--eval", printer,
               "power-slack-settings"]
    if views:
        command.append(f"PARTITION_VIEWS={views}")
    finished = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if finished.returncode != 0:
        raise Unreadable(f"make could not read {config}: {finished.stderr.strip()}")
    settings = {}
    for line in finished.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals or name not in names:
            raise Unreadable(f"unparsed line from make: {line}")
        settings[name] = value.split()
    for name in names:
        if not settings.get(name):
            raise Unreadable(f"{config} sets no {name}")
    for name in ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LIB_FILES", "FAST_LIB_FILES"]:
        settings[name] = [path if Path(path).is_absolute() else str(ROOT / path)
                          for path in settings[name]]
        for path in settings[name]:
            if not Path(path).is_file():
                raise Unreadable(f"{name} of {level}: no file {path}")
    settings["DESIGN_NAME"] = settings["DESIGN_NAME"][0]
    settings["SDC_FILE"] = settings["SDC_FILE"][0]
    return settings


def standard_libraries(files, corner):
    """The kit's cell libraries of the three flavors at one corner."""
    chosen = []
    for path in files:
        found = STANDARD_LIBRARY.match(Path(path).name)
        if found:
            name = Path(path).name.replace(f"_{found.group(2)}_", f"_{corner}_")
            chosen.append(Path(path).with_name(name))
    if not chosen:
        raise Unreadable("no cell library of the kit among LIB_FILES")
    for path in chosen:
        if not path.is_file():
            raise Unreadable(f"no library {path}")
    return [str(path) for path in chosen]


# ------------------------------------------------------------ library cells
# A flop is a cell with an ff or latch group that is not an integrated
# clock gate. The kit models its clock gates with a latch state table.
def sequential_cells(files):
    cells = {}
    name = None
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    name = found.group(1)
                    cells[name] = {"storage": False, "gate": False}
                elif name and re.match(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cells[name]["storage"] = True
                elif name and re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                    cells[name]["gate"] = True
    if not cells:
        raise Unreadable("no cell in the libraries")
    return {cell for cell, seen in cells.items() if seen["storage"] and not seen["gate"]}


# ------------------------------------------------------------ sign-off run
def signoff_figures(run):
    report = run / "report.json"
    if not report.is_file():
        raise Unreadable(f"no sign-off report {report}")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{report}: {error!r}")
    wanted = list(POWER_FIGURES)
    for mode in MODES:
        for corner in CORNERS:
            wanted += [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            raise Unreadable(f"{report} has no figure {key}")
    return figures


def signoff_instances(run):
    """Cell and TT leakage (W) of every instance that sign-off's power run lists."""
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"no instance power {path}")
    instances = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Unreadable(f"{path}: unexpected columns {header}")
        for number, line in enumerate(text, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(INSTANCE_COLUMNS):
                    raise ValueError
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number} not parsed: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                raise Unreadable(f"{path} line {number} not parsed: {line.strip()}")
            instances[words[0].replace("\\", "")] = (words[1], values[2])
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return instances


# ------------------------------------------------------------ sessions
def run_session(job, settings, arguments, work):
    task, mode, corner = job
    prefix = work / (f"{mode}_{corner}" if task == "timing" else f"leakage_{corner}")
    lefs = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]
    if task == "leakage":
        liberty = standard_libraries(settings["LIB_FILES"], corner)
    else:
        liberty = settings["LIB_FILES"] if corner == "SS" else settings["FAST_LIB_FILES"]
    sdc = Path(settings["SDC_FILE"])
    sdc = (sdc if sdc.is_absolute() else ROOT / sdc).with_name(f"{settings['DESIGN_NAME']}.{mode}.sdc")
    spef = arguments.signoff_run / "parasitics" / f"{corner}.spef"
    if task == "timing":
        for path in [sdc, spef]:
            if not path.is_file():
                return job, prefix, f"no file {path}", 0.0
    environment = dict(os.environ,
                       POWER_SLACK_TASK=task,
                       POWER_SLACK_PREFIX=str(prefix),
                       POWER_SLACK_LEFS=" ".join(lefs),
                       POWER_SLACK_LIBERTY=" ".join(liberty),
                       POWER_SLACK_DEF=str(arguments.definition),
                       POWER_SLACK_SPEF=str(spef),
                       POWER_SLACK_SDC=str(sdc),
                       POWER_SLACK_CELLS="1" if corner == "SS" else "0")
    for stale in prefix.parent.glob(prefix.name + ".*"):
        stale.unlink()
    started = time.monotonic()
    try:
        with open(f"{prefix}.log", "w") as log:
            finished = subprocess.run(["openroad", "-no_init", "-no_splash",
                                       "-threads", str(arguments.threads), "-exit",
                                       str(ROOT / "tests" / "power_slack.tcl")],
                                      cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return job, prefix, status, time.monotonic() - started


def check_session(prefix, status):
    if status != 0:
        raise Unreadable(f"session {prefix.name} ended with {status} (log {prefix}.log)")
    lines = Path(f"{prefix}.log").read_text().splitlines()
    if DONE_LINE not in lines:
        raise Unreadable(f"session {prefix.name} did not finish (log {prefix}.log)")
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise Unreadable(f"session {prefix.name}: {errors[0]}")


def read_timing(prefix):
    """Worst slack (ps) and setup endpoints of one mode and corner."""
    path = Path(f"{prefix}.result")
    if not path.is_file():
        raise Unreadable(f"no result {path}")
    figures = {}
    endpoints = {}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        try:
            if words[0] == "endpoint" and len(words) == 5:
                period, slack = float(words[3]), float(words[4])
                near = slack < NEAR_SHARE * period
                endpoints[words[1]] = endpoints.get(words[1], False) or near
                continue
            found = RESULT_LINE.match(line)
            if not found:
                raise ValueError
            figures[found.group(1)] = float(found.group(2))
        except ValueError:
            raise Unreadable(f"{path}: unparsed line {line}")
    annotation = Path(f"{prefix}.annotation.rpt")
    if not annotation.is_file():
        raise Unreadable(f"no annotation report {annotation}")
    for line in annotation.read_text().splitlines():
        found = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if not found:
            raise Unreadable(f"{annotation}: unparsed line {line}")
        figures[found.group(2).replace(" ", "_")] = float(found.group(1))
    for key in ["setup_wns", "hold_wns", "released", "endpoints", "unclocked",
                "unannotated", "partially_unannotated"]:
        if key not in figures:
            raise Unreadable(f"{path} has no {key}")
    if not endpoints:
        raise Unreadable(f"{path} lists no setup endpoint")
    return figures, endpoints


def read_cell_slack(prefix):
    path = Path(f"{prefix}.cells.tsv")
    if not path.is_file():
        raise Unreadable(f"no cell slack {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("\t")
        try:
            if len(words) != 3 or words[2] not in ("0", "1"):
                raise ValueError
            slack = None if words[1] == "untimed" else float(words[1])
        except ValueError:
            raise Unreadable(f"{path} line {number} not parsed: {line}")
        cells[words[0].replace("\\", "")] = (slack, words[2] == "1")
    if not cells:
        raise Unreadable(f"{path} lists no cell")
    return cells


def read_leakage(prefix):
    """Cell, LEF class, area (um2) and leakage (W, or None) of every instance."""
    path = Path(f"{prefix}.cells.tsv")
    if not path.is_file():
        raise Unreadable(f"no leakage {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("\t")
        try:
            if len(words) != 5:
                raise ValueError
            leakage = None if words[4] == "-" else float(words[4])
            cells[words[0].replace("\\", "")] = (words[1], words[2], float(words[3]), leakage)
        except ValueError:
            raise Unreadable(f"{path} line {number} not parsed: {line}")
    if not cells:
        raise Unreadable(f"{path} lists no instance")
    return cells


# ------------------------------------------------------------ classes
def flavor_of(cell, lef_class, leakage):
    """RVT, LVT or SLVT for a cell with a view in the kit's libraries, else other."""
    found = targets.VT_SUFFIX.search(cell)
    if leakage is None or lef_class.startswith("BLOCK") or not found:
        return "other"
    return FLAVORS[found.group(1)]


# Kinds are taken in this order. Flops as above. Clock tree: a cell with an
# output on a clock network in any mode. Hold cells as the targets check
# counts them: named hold<n> by the repair, or one of the kit's delay cells.
def kind_of(instance, cell, clock, flops):
    if cell in flops:
        return "flops"
    if clock:
        return "clock tree"
    if targets.HOLD_NAME.match(instance) or targets.HOLD_MASTER.match(cell):
        return "hold cells"
    return "other logic"


def bin_of(slack):
    if slack is None:
        return "untimed"
    if slack < BIN_EDGES[0]:
        return "<0"
    for low, high, name in zip(BIN_EDGES, BIN_EDGES[1:], BIN_NAMES[1:]):
        if low <= slack < high:
            return name
    return ">=400"


# ------------------------------------------------------------ report
def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def empty_group():
    return {"cells": 0, "area": 0.0, "tt": 0.0, "ss": 0.0, "ss_known": True}


def add(groups, key, row):
    group = groups.setdefault(key, empty_group())
    group["cells"] += 1
    group["area"] += row["area"]
    group["tt"] += row["tt"]
    if row["ss"] is not None:
        group["ss"] += row["ss"]


def cell_table(lines, title, rows, groups, shared):
    standard = groups.get("standard cells", empty_group())
    level = groups.get("level", standard)
    lines.append(title)
    lines.append(f"  {'':<18} {'cells':>8} {'%':>6} {'area um2':>10} {'%':>6} "
                 f"{'leak TT uW':>11} {'%':>6} {'leak SS uW':>11} {'%':>6}")
    for row in rows:
        group = groups.get(row, empty_group())
        cells = share(group["cells"], standard["cells"]) if row in shared else "-"
        area = share(group["area"], standard["area"]) if row in shared else "-"
        if group["ss_known"]:
            ss = f"{group['ss'] * 1e6:11.2f} {share(group['ss'], level['ss']):>6}"
        else:
            ss = f"{'n/a':>11} {'-':>6}"
        lines.append(f"  {row:<18} {group['cells']:8,d} {cells:>6} {group['area']:10,.1f} {area:>6} "
                     f"{group['tt'] * 1e6:11.2f} {share(group['tt'], level['tt']):>6} {ss}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="leakage, power and cell slack of a routed level")
    parser.add_argument("--level", required=True, help="flow folder of the level, such as cdeq_stream")
    parser.add_argument("--def", dest="definition", type=Path, required=True,
                        help="routed DEF of the level")
    parser.add_argument("--signoff-run", type=Path, required=True,
                        help="sign-off folder of the level (report.json, parasitics/, power/)")
    parser.add_argument("--views", type=Path, help="partition views for a top level")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="plain-text report")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="largest difference of a worst slack from sign-off's")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.threads < 1 or arguments.jobs * arguments.threads > THREAD_LIMIT:
        parser.error(f"jobs times threads must be 1 to {THREAD_LIMIT}")
    arguments.definition = arguments.definition.resolve()
    arguments.signoff_run = arguments.signoff_run.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # A failed run leaves neither the last report nor the last cell table.
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    (work / "cells.tsv").unlink(missing_ok=True)
    try:
        lines, misses = run_measurement(arguments, work)
    except Unreadable as error:
        failure = f"FAIL power and slack of {arguments.level} could not be measured: {error}"
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        failure = f"FAIL power and slack of {arguments.level} could not be measured: {error!r}"
    else:
        failure = None
    if failure:
        arguments.out.write_text(failure + "\n")
        print(failure)
        return 2

    lines.append(f"Run time {time.monotonic() - started:.0f} s, {arguments.jobs} sessions at a time "
                 f"with {arguments.threads} thread(s) each.")
    for miss in misses:
        lines.append(f"FAIL {miss}")
    verdict = f"PASS power and slack measured, worst slacks within {arguments.tolerance_ps:g} ps of sign-off"
    lines.append("FAIL power and slack" if misses else verdict)
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    print(text, end="")
    return 1 if misses else 0


def run_measurement(arguments, work):
    if not arguments.definition.is_file():
        raise Unreadable(f"no DEF {arguments.definition}")
    if arguments.views and not arguments.views.is_dir():
        raise Unreadable(f"no views folder {arguments.views}")
    settings = flow_settings(arguments.level, arguments.views.resolve() if arguments.views else None)
    figures = signoff_figures(arguments.signoff_run)
    signoff_cells = signoff_instances(arguments.signoff_run)
    flops = sequential_cells(standard_libraries(settings["LIB_FILES"], "SS"))
    lefs = settings["TECH_LEF"] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]
    spares = targets.floorplan.unused_spares(targets.floorplan.read_def(str(arguments.definition)),
                                             targets.floorplan.read_lef_outputs(lefs))

    # sign-off's own instance list adds up to its leakage figure
    listed = sum(leakage for _, leakage in signoff_cells.values()) * 1e3
    if abs(listed - figures["leakage_power_mw"]) > 1e-3 * figures["leakage_power_mw"]:
        raise Unreadable(f"instance leakage adds up to {listed:.4f} mW, sign-off reports "
                         f"{figures['leakage_power_mw']:.4f} mW")

    # ------------------------------------------------------------ sessions
    jobs = [("leakage", "-", "SS"), ("leakage", "-", "TT")]
    jobs += [("timing", mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_session(job, settings, arguments, work), jobs))
    seconds = {}
    for job, prefix, status, elapsed in results:
        check_session(prefix, status)
        seconds[job] = elapsed

    leakage_ss = read_leakage(work / "leakage_SS")
    leakage_tt = read_leakage(work / "leakage_TT")
    timing = {}
    cell_slack = {}
    for mode in MODES:
        for corner in CORNERS:
            timing[mode, corner] = read_timing(work / f"{mode}_{corner}")
        cell_slack[mode] = read_cell_slack(work / f"{mode}_SS")

    # ------------------------------------------------------------ one row a cell
    missing = set(leakage_ss) ^ set(signoff_cells)
    if missing:
        raise Unreadable(f"{len(missing)} instances differ between the DEF and sign-off's power run, "
                         f"such as {sorted(missing)[0]}")
    rows = []
    for instance, (cell, lef_class, area, leak_ss) in sorted(leakage_ss.items()):
        if signoff_cells[instance][0] != cell:
            raise Unreadable(f"{instance} is {cell} in the DEF and {signoff_cells[instance][0]} "
                             f"in sign-off's power run")
        flavor = flavor_of(cell, lef_class, leak_ss)
        slacks = {}
        clock = False
        if flavor != "other":
            for mode in MODES:
                if instance not in cell_slack[mode]:
                    raise Unreadable(f"{instance} has no slack in {mode}")
                slacks[mode], on_clock = cell_slack[mode][instance]
                clock = clock or on_clock
        timed = [slack for slack in slacks.values() if slack is not None]
        if flavor == "other":
            kind = "block" if lef_class.startswith("BLOCK") else "physical"
        elif instance in spares:
            kind = "unused spare"
        else:
            kind = kind_of(instance, cell, clock, flops)
        rows.append({"instance": instance, "cell": cell, "flavor": flavor, "kind": kind,
                     "area": area, "worst": min(timed) if timed else None, "slacks": slacks,
                     "tt": signoff_cells[instance][1], "ss": leak_ss,
                     "own_tt": leakage_tt[instance][3] if instance in leakage_tt else None})

    table = work / "cells.tsv"
    with open(table, "w") as file:
        file.write(f"# generated by tests/power_slack.py for {arguments.level} from {arguments.definition}\n")
        file.write("instance\tcell\tflavor\tkind\tarea_um2\tsetup_slack_ps\tfunc_ps\tshift_ps\t"
                   "capture_ps\tleakage_tt_nw\tleakage_ss_nw\n")
        for row in rows:
            slack = "untimed" if row["worst"] is None else f"{row['worst']:.2f}"
            modes = ["-" if mode not in row["slacks"] else
                     "untimed" if row["slacks"][mode] is None else f"{row['slacks'][mode]:.2f}"
                     for mode in MODES]
            ss = "-" if row["ss"] is None else f"{row['ss'] * 1e9:.4f}"
            file.write(f"{row['instance']}\t{row['cell']}\t{row['flavor']}\t{row['kind']}\t"
                       f"{row['area']:.4f}\t{slack}\t" + "\t".join(modes) +
                       f"\t{row['tt'] * 1e9:.4f}\t{ss}\n")

    # ------------------------------------------------------------ tables
    lines = [f"Generated by tests/power_slack.py: power, leakage and slack of {arguments.level}",
             f"DEF       {arguments.definition}",
             f"sign-off  {arguments.signoff_run}",
             f"cells     {table}", ""]

    lines.append("1 Power at the power corner (TT), sign-off's figures")
    lines.append(f"  {'group':<15} {'mW':>9} {'%':>6}")
    for key in POWER_FIGURES:
        name = key.replace("_power_mw", "").replace("power_mw", "total")
        lines.append(f"  {name:<15} {figures[key]:9.3f} {share(figures[key], figures['power_mw']):>6}")
    lines.append("")

    by_flavor = {}
    by_kind = {}
    for row in rows:
        other = {"block": "SRAM, partition", "physical": "fill, taps, decaps",
                 "unused spare": "unused spares"}.get(row["kind"])
        add(by_flavor, other or row["flavor"], row)
        add(by_flavor, "level", row)
        if not other:
            add(by_flavor, "standard cells", row)
            add(by_kind, row["kind"], row)
            add(by_kind, "standard cells", row)
    if "SRAM, partition" in by_flavor:
        by_flavor["SRAM, partition"]["ss_known"] = False
    by_kind["level"] = by_flavor["level"]
    shared = FLAVOR_ROWS + KIND_ROWS + ["standard cells"]
    flavor_rows = FLAVOR_ROWS + ["standard cells", "unused spares", "SRAM, partition", "fill, taps, decaps",
                                 "level"]
    cell_table(lines, "2 Cells and leakage by flavor", flavor_rows, by_flavor, shared)
    cell_table(lines, "3 Standard cells and leakage by kind", KIND_ROWS + ["standard cells"], by_kind, shared)
    own_tt = sum(row["own_tt"] or 0.0 for row in rows) * 1e6
    lines += [
        "  Cell and area shares are of the standard cells, as the SLVT target counts them.",
        "  Unused spare cells (output open) are counted apart and left out of tables 3 and 4.",
        "  Leakage shares are of the level. TT leakage is sign-off's, on the workload's",
        "  activity. SS leakage at 100 C comes from an own session on the kit's SS libraries",
        "  at the timer's default activity. The SRAM and partition views have no SS leakage",
        "  (n/a), so the level's SS figure is that of the standard cells. Computed the same",
        f"  way at TT, the standard cells leak {own_tt:.2f} uW against sign-off's "
        f"{by_flavor['standard cells']['tt'] * 1e6:.2f} uW.",
        ""]

    lines.append("4 Cells by worst setup slack at SS over func, shift and capture (ps)")
    lines.append(f"  {'flavor':<8} " + " ".join(f"{name:>8}" for name in BIN_NAMES) + f" {'total':>8}")
    histogram = {flavor: {name: 0 for name in BIN_NAMES} for flavor in FLAVOR_ROWS + ["all"]}
    for row in rows:
        if row["flavor"] != "other" and row["kind"] != "unused spare":
            histogram[row["flavor"]][bin_of(row["worst"])] += 1
            histogram["all"][bin_of(row["worst"])] += 1
    for flavor in FLAVOR_ROWS + ["all"]:
        counts = histogram[flavor]
        lines.append(f"  {flavor:<8} " + " ".join(f"{counts[name]:8,d}" for name in BIN_NAMES)
                     + f" {sum(counts.values()):8,d}")
    untimed_kinds = {}
    for row in rows:
        if row["flavor"] != "other" and row["kind"] != "unused spare" and row["worst"] is None:
            untimed_kinds[row["kind"]] = untimed_kinds.get(row["kind"], 0) + 1
    lines.append("  Untimed cells by kind: " + (", ".join(f"{kind} {count:,d}" for kind, count
                                                     in sorted(untimed_kinds.items())) or "none") + ".")
    lines.append("")

    lines.append(f"5 Setup endpoints at SS with slack under {NEAR_SHARE:g} of the capture period")
    lines.append(f"  {'mode':<8} {'endpoints':>10} {'near':>8} {'%':>6} {'unclocked':>10} "
                 f"{'gates at X':>11} {'unannotated':>12}")
    for mode in MODES:
        result, endpoints = timing[mode, "SS"]
        near = sum(1 for flag in endpoints.values() if flag)
        unannotated = int(result["unannotated"] + result["partially_unannotated"])
        lines.append(f"  {mode:<8} {len(endpoints):10,d} {near:8,d} {share(near, len(endpoints)):>6} "
                     f"{int(result['unclocked']):10,d} {int(result['released']):11,d} {unannotated:12,d}")
    lines += [
        "  Unclocked endpoints have a path delay bound but no capture clock and are not counted.",
        "  Gates at X are clock-gate enables that case analysis held at 1. Unannotated counts",
        "  the drivers that the sign-off SPEF leaves without wires, in part or in full.",
        ""]

    lines.append("6 Worst slack against sign-off (ps)")
    lines.append(f"  {'mode':<8} {'corner':<6} {'setup':>9} {'sign-off':>9} {'diff':>7} "
                 f"{'hold':>9} {'sign-off':>9} {'diff':>7} {'time s':>7}")
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            result, _ = timing[mode, corner]
            cells = []
            for check in ["setup", "hold"]:
                mine = result[f"{check}_wns"]
                theirs = figures[f"{check}_slack_{mode}_{corner}_ns"] * 1e3
                cells.append(f"{mine:9.3f} {theirs:9.3f} {mine - theirs:7.3f}")
                if abs(mine - theirs) > arguments.tolerance_ps:
                    misses.append(f"{mode} {corner} {check} {mine:.3f} ps against sign-off's "
                                  f"{theirs:.3f} ps, more than {arguments.tolerance_ps:g} ps apart")
            lines.append(f"  {mode:<8} {corner:<6} {' '.join(cells)} "
                         f"{seconds[('timing', mode, corner)]:7.0f}")
    lines.append("")
    return lines, misses


if __name__ == "__main__":
    sys.exit(main())
