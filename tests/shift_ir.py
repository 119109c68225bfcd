#!/usr/bin/env python3
# ============================================================================
# shift_ir.py : static IR drop in scan shift, both levels
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"
RCX_RULES = PLATFORM / "rcx_patterns.rules"

SUPPLY_V = 0.7
POWER_SCALE = 1.25
SESSION_TIMEOUT_S = 3600

# least power of each SRAM for IR, in mW
SRAM_FLOOR_MW = {"fakeram7_128x64": 1.5, "fakeram_256x128": 4.0}

# The scan shift simulation's switching activity, read from the
# testbench's design instance. A driver that it leaves unannotated takes
# the timer's propagation or no activity at all, so at most this share of
# the level's nets may go without.
ACTIVITY_SCOPE = "scan_shift_tb/dut"
UNANNOTATED_LIMIT_PCT = 1.0

# Side of the square that the solver searches for grid nodes around each
# feed point. It is kept well under the 2 um between the points, so the
# bumps feed the grid at the listed points and not along whole straps.
SOURCE_SIZE_UM = 0.2

# The scan flops of a level shift on its phase. A net of a level can
# change at most once in each cycle of its step clock, which has an edge
# wherever any shift phase has one. The partition is fed over its supply
# pins and the top at its bumps.
#                  shift clock   step clock   SRAM               feed layer
LEVELS = {
    "cdeq_stream": ("clk_shift",  "clk_shift", "fakeram7_128x64", "M6"),
    "rishi_cdeq":  ("clk_shift0", "test_clk",  "fakeram_256x128", "M9"),
}
STREAM = "cdeq_stream"
TOP = "rishi_cdeq"


class CheckError(Exception):
    pass


# ------------------------------------------------------------ inputs
def existing(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def liberty_files():
    stamps = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SIMPLE": "211120", "SEQ": "220123"}
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group, stamp in stamps.items():
            name = f"asap7sc7p5t_{group}_{vt}_TT_nldm_{stamp}.lib"
            gzipped = LIBERTY_DIR / f"{name}.gz"
            files.append(gzipped if gzipped.exists() else existing(LIBERTY_DIR / name))
    return files


def final_views(level, folder):
    final = folder / "final"
    return existing(final / f"{level}.def"), existing(final / f"{level}.v")


def parasitics(level, definition, folder, work):
    """The typical SPEF of the level's views if it is not older than the
    final DEF, else one extracted here from that DEF, which the session
    writes when it is missing."""
    view_spef = folder / "views" / "extracted" / f"{level}_tt.spef"
    if view_spef.is_file() and view_spef.stat().st_mtime >= definition.stat().st_mtime:
        return view_spef
    spef = work / f"{level}.spef"
    stamp = spef.with_suffix(".source")
    source = f"{definition.resolve()} {definition.stat().st_mtime_ns}\n"
    if not stamp.is_file() or stamp.read_text() != source:
        spef.unlink(missing_ok=True)
        stamp.write_text(source)
    return spef


def simulated_activity(level, folder, netlists):
    """The level's SAIF from the scan shift simulation, which must have run
    on the final netlists that this check reads."""
    saif = existing(folder / level / "activity.saif")
    source = existing(saif.with_suffix(".source"))
    simulated = {}
    window = None
    for line in source.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "netlist":
            simulated[fields[1]] = (fields[2], fields[3])
        elif len(fields) == 3 and fields[0] == "window" and fields[1].isdigit() and fields[2].isdigit():
            window = (int(fields[1]), int(fields[2]))
        else:
            raise CheckError(f"{level}: unparsed line in {source}: {line}")
    if window is None:
        raise CheckError(f"{level}: no window in {source}")
    for name, netlist in netlists.items():
        expected = (str(netlist.resolve()), str(netlist.stat().st_mtime_ns))
        if simulated.get(name) != expected:
            raise CheckError(f"{level}: {saif} was not simulated on {netlist} as it stands")
    return saif, window


def drop_limit(configuration):
    limits = tomllib.loads(existing(ROOT / "signoff" / f"{configuration}.limits.toml").read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"no [limits] ir_drop_pct in signoff/{configuration}.limits.toml")


def upper_layer_rc():
    """First resistance of M8 and M9 in the kit's extraction rules."""
    text = existing(RCX_RULES).read_text()
    values = []
    for layer in [8, 9]:
        match = re.search(rf"^Metal {layer} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n"
                          rf"\S+ \S+ \S+ (\S+)", text, re.MULTILINE)
        if not match:
            raise CheckError(f"no resistance of Metal {layer} in {RCX_RULES}")
        values += [f"M{layer}", match.group(1)]
    return " ".join(values)


def bump_sources(build, folder, work):
    """Source files of the top, from the feed points of its sign-off
    configuration, which must equal those that the grid script wrote. An
    ECO keeps the grid of its base, whose build holds the written points."""
    configured = tomllib.loads(existing(ROOT / "signoff" / f"{folder.name}.toml").read_text())
    sources = configured.get("power", {}).get("sources", {})
    written = folder / "results" / "power_sources.toml"
    if not written.is_file():
        written = build / TOP / "results" / "power_sources.toml"
    if not written.is_file():
        raise CheckError(f"no feed points written by the grid script in {folder} or {build / TOP}")
    generated = tomllib.loads(written.read_text()).get("power", {}).get("sources", {})
    if generated != sources:
        raise CheckError(f"[power.sources] of signoff/{folder.name}.toml differ from {written}")

    files = {}
    for net, volts in [("VDD", SUPPLY_V), ("VSS", 0.0)]:
        points = sources.get(net, [])
        if not points:
            raise CheckError(f"no feed points for {net} in signoff/{folder.name}.toml")
        if {layer for layer, _, _ in points} != {LEVELS[TOP][3]}:
            raise CheckError(f"feed points of {net} lie off {LEVELS[TOP][3]}")
        path = work / f"{TOP}.{net}.vsrc"
        path.write_text("".join(f"{x:.3f},{y:.3f},{SOURCE_SIZE_UM},{volts}\n" for _, x, y in points))
        files[net] = path
    return files


# ------------------------------------------------------------ session
def run_level(level, arguments, block_mw):
    build, work = arguments.build, arguments.work
    clock, step_clock, sram, feed_layer = LEVELS[level]
    folder = arguments.top_build if level == TOP else arguments.stream_build
    definition, netlist = final_views(level, folder)
    netlists = {level: netlist}
    if level == TOP:
        netlists[STREAM] = final_views(STREAM, arguments.stream_build)[1]
    saif, window = simulated_activity(level, arguments.activity, netlists)
    spef = parasitics(level, definition, folder, work)

    lefs = [existing(LEF_DIR / "asap7_tech_1x_201209.lef")]
    lefs += [existing(LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ["L", "R", "SL"]]
    lefs.append(existing(LEF_DIR / f"{sram}.lef"))
    liberty = liberty_files() + [existing(LIBERTY_DIR / f"{sram}.lib")]
    blocks = {}
    sources = {"VDD": "", "VSS": ""}
    if level == TOP:
        views = arguments.stream_build / "views"
        lefs += [existing(LEF_DIR / "fakeram7_128x64.lef"), existing(views / f"{STREAM}.lef")]
        liberty.append(existing(views / f"{STREAM}_tt.lib"))
        blocks = {STREAM: block_mw}
        sources = bump_sources(build, folder, work)

    prefix = work / level
    for stale in [prefix.with_suffix(".result"), *work.glob(f"{level}.*.voltage.csv")]:
        stale.unlink(missing_ok=True)
    environment = dict(os.environ,
                       SHIFT_IR_PREFIX=str(prefix),
                       SHIFT_IR_LEFS=" ".join(map(str, lefs)),
                       SHIFT_IR_LIBERTY=" ".join(map(str, liberty)),
                       SHIFT_IR_DEF=str(definition),
                       SHIFT_IR_SPEF=str(spef),
                       SHIFT_IR_RCX_RULES=str(RCX_RULES),
                       SHIFT_IR_SDC=str(existing(ROOT / "constraints" / f"{level}.shift.sdc")),
                       SHIFT_IR_CLOCK=clock,
                       SHIFT_IR_STEP_CLOCK=step_clock,
                       SHIFT_IR_SAIF=str(saif),
                       SHIFT_IR_SCOPE=ACTIVITY_SCOPE,
                       SHIFT_IR_SCALE=str(POWER_SCALE),
                       SHIFT_IR_FLOORS=" ".join(f"{name} {mw}" for name, mw in SRAM_FLOOR_MW.items()),
                       SHIFT_IR_BLOCKS=" ".join(f"{name} {mw:.6f}" for name, mw in blocks.items()),
                       SHIFT_IR_SET_RC=str(existing(PLATFORM / "setRC.tcl")),
                       SHIFT_IR_UPPER_RC=upper_layer_rc(),
                       SHIFT_IR_FEED_LAYER=feed_layer,
                       SHIFT_IR_SOURCES_VDD=str(sources["VDD"]),
                       SHIFT_IR_SOURCES_VSS=str(sources["VSS"]))
    log = prefix.with_suffix(".log")
    print(f"{level}: {definition}, parasitics {spef}, log {log}", flush=True)
    print(f"{level}: activity {saif}, {window[0] / 1e3:.0f} ns of shift, {window[1]} pulses of every phase",
          flush=True)
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                     "-exit", str(ROOT / "tests" / "shift_ir.tcl")],
                                    cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: session ran past {SESSION_TIMEOUT_S} s")
    if status != 0:
        raise CheckError(f"{level}: session failed with status {status}, see {log}")
    return read_result(level, prefix, log)


# ------------------------------------------------------------ results
IR_REPORT = re.compile(r"^Net\s*:\s*(\S+)\s*\n"
                       r"Corner\s*:.*\n"
                       r"Total power\s*:\s*(\S+) W\s*\n"
                       r"Supply voltage\s*:\s*(\S+) V\s*\n"
                       r"(?:.*\n){3}"
                       r"Worstcase IR drop\s*:\s*(\S+) V", re.MULTILINE)


def read_result(level, prefix, log):
    result = {"srams": [], "blocks": []}
    path = existing(prefix.with_suffix(".result"))
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] == "scan_flops":
                result["scan_flops"] = int(fields[1])
            elif len(fields) == 6 and fields[0] == "nets":
                result["nets"] = tuple(int(field) for field in fields[1:])
            elif len(fields) == 3 and fields[0] in ["cells", "unreached"]:
                result[fields[0]] = (int(fields[1]), float(fields[2]))
            elif len(fields) == 5 and fields[0] in ["sram", "block"]:
                result[f"{fields[0]}s"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
            else:
                raise ValueError(line)
        except ValueError:
            raise CheckError(f"{level}: unparsed line in {path}: {line}")
    if any(key not in result for key in ["scan_flops", "nets", "cells", "unreached"]) or not result["srams"]:
        raise CheckError(f"{level}: incomplete {path}")

    reports = {match.group(1): match for match in IR_REPORT.finditer(log.read_text())}
    for net in ["VDD", "VSS"]:
        if net not in reports:
            raise CheckError(f"{level}: no IR report of {net} in {log}")
        try:
            total_w, supply_v, worst_v = (float(value) for value in reports[net].groups()[1:])
        except ValueError:
            raise CheckError(f"{level}: unparsed IR report of {net} in {log}")
        if net == "VDD" and abs(supply_v - SUPPLY_V) > 1e-6:
            raise CheckError(f"{level}: the solver took {supply_v} V for VDD")
        result[net] = worst_point(level, net, prefix, worst_v)
        result[net]["solver_mw"] = total_w * 1e3
    return result


def worst_point(level, net, prefix, solver_drop_v):
    """The worst cell terminal of a rail. The solver's worst node, which it
    prints to three digits, counts where it is clearly worse."""
    path = existing(Path(f"{prefix}.{net}.voltage.csv"))
    worst = None
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if net == "VDD" else volts
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{level}: unparsed row in {path}: {row}")
            if worst is None or drop > worst["drop_v"]:
                worst = {"drop_v": drop, "where": f"{row['Instance']} ({row['X location']}, {row['Y location']} um)"}
    if worst is None:
        raise CheckError(f"{level}: no terminals in {path}")
    if solver_drop_v > 1.01 * worst["drop_v"]:
        worst = {"drop_v": solver_drop_v, "where": "a grid node"}
    return worst


def report(level, result, limit_pct):
    """Prints how a level's shift power is composed and its drops, and
    returns its misses and its shift power."""
    misses = []
    driven, annotated, clocks, macro, unreached = result["nets"]
    unannotated_pct = 100 * (driven - annotated - clocks - macro - unreached) / driven if driven else 100.0
    print(f"\n{level}: {result['scan_flops']} scan flops; of {driven} driven nets {annotated} take the "
          f"simulated activity, {clocks} their clock's, {macro} are driven by SRAMs or partitions and "
          f"{unreached} by cells behind them; {unannotated_pct:.2f}% unannotated "
          f"(limit {UNANNOTATED_LIMIT_PCT}%)")
    if unannotated_pct > UNANNOTATED_LIMIT_PCT:
        misses.append(f"{level}: {unannotated_pct:.2f}% of nets unannotated against {UNANNOTATED_LIMIT_PCT}%")

    count, cells_mw = result["cells"]
    unreached_count, unreached_mw = result["unreached"]
    total_mw = cells_mw + unreached_mw
    print(f"  {'part':<48} {'computed mW':>12} {'counted mW':>11}  basis")
    print(f"  {f'{count} cells':<48} {cells_mw:>12.3f} {cells_mw:>11.3f}  simulated activity")
    print(f"  {f'{unreached_count} cells behind SRAMs or partitions':<48} {'':>12} {unreached_mw:>11.3f}  "
          f"every pin once a step")
    for name, master, computed, counted in result["srams"]:
        basis = f"floor {SRAM_FLOOR_MW[master]} mW" if counted > computed else "computed"
        print(f"  {f'{name} ({master})':<48} {computed:>12.3f} {counted:>11.3f}  {basis}")
        total_mw += counted
    for name, master, computed, counted in result["blocks"]:
        print(f"  {f'{name} ({master})':<48} {computed:>12.3f} {counted:>11.3f}  partition's shift power")
        total_mw += counted
    print(f"  {'shift power':<48} {'':>12} {total_mw:>11.3f}")
    print(f"  {'times 1.25':<48} {'':>12} {total_mw * POWER_SCALE:>11.3f}")

    # The locked share holds at the workload's power (Rishi-CDEQ
    # specification, Power), so at 1.25 times that power the level may drop
    # 1.25 times its share.
    scaled_limit = limit_pct * POWER_SCALE
    for net in ["VDD", "VSS"]:
        figures = result[net]
        solved_mw = figures["solver_mw"]
        if abs(solved_mw - total_mw * POWER_SCALE) > 0.01 * total_mw * POWER_SCALE:
            misses.append(f"{level} {net}: the solver summed {solved_mw:.3f} mW, not {total_mw * POWER_SCALE:.3f} mW")
        drop_mv = figures["drop_v"] * 1e3
        drop_pct = 100 * figures["drop_v"] / SUPPLY_V
        verdict = "met" if drop_pct <= scaled_limit else "MISSED"
        print(f"  {net}: {drop_mv:.3f} mV, {drop_pct:.3f}% at 1.25 times shift power "
              f"(limit {scaled_limit:.3f}%, {limit_pct}% at shift power), {verdict}, at {figures['where']}")
        if drop_pct > scaled_limit:
            misses.append(f"{level} {net}: {drop_pct:.3f}% against {scaled_limit:.3f}%")
    return misses, total_mw


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static IR drop in scan shift at 1.25 times shift power.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder that holds each level's build")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "shift_ir", help="folder for logs and results")
    parser.add_argument("--level", choices=["both", STREAM], default="both", help="levels to check")
    parser.add_argument("--activity", type=Path, default=ROOT / "build" / "scan_sim",
                        help="folder of the scan shift simulation, with LEVEL/activity.saif")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top-build", type=Path,
                        help="build folder of the top, such as that of an ECO (default BUILD/rishi_cdeq); "
                             "its sign-off configuration is signoff/FOLDER.toml")
    parser.add_argument("--stream-build", type=Path,
                        help="build folder of the partition, such as that of an ECO (default BUILD/cdeq_stream); "
                             "its limits are signoff/FOLDER.limits.toml")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.top_build = (arguments.top_build or arguments.build / TOP).resolve()
    arguments.stream_build = (arguments.stream_build or arguments.build / STREAM).resolve()
    arguments.work = arguments.work.resolve()
    arguments.activity = arguments.activity.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    misses = []
    try:
        levels = [STREAM] if arguments.level == STREAM else [STREAM, TOP]
        block_mw = 0.0
        for level in levels:
            limit_pct = drop_limit((arguments.top_build if level == TOP else arguments.stream_build).name)
            result = run_level(level, arguments, block_mw)
            level_misses, block_mw = report(level, result, limit_pct)
            misses += level_misses
    except CheckError as error:
        print(f"SHIFT IR ERROR: {error}")
        return 2

    if misses:
        print("\nSHIFT IR FAIL")
        for miss in misses:
            print(f"  {miss}")
        return 1
    print("\nSHIFT IR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
