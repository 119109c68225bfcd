#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of top and partitions, every mode
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import check_floorplan as floorplan  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
SESSION_TIMEOUT_S = 1800

# Cells without a Liberty view that the netlists may hold: fill, taps and
# decaps, which carry no signal.
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")

# An unused spare flop has its clock pin tied low, so the setup check lists
# that pin as unclocked. The warning is left out where it lists nothing else.
UNCLOCKED = re.compile(r"^Warning: There (is|are) \d+ unclocked register/latch pins?\.$")

RESULT_KEYS = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns",
               "hold_failing", "untimed", "released_gates", "released_untimed",
               "unbounded_ports", "unannotated", "setup_warnings"]


# ------------------------------------------------------------ inputs
def liberty_files(corner):
    stamps = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SIMPLE": "211120", "SEQ": "220123"}
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group, stamp in stamps.items():
            name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib"
            gzipped = LIBERTY_DIR / f"{name}.gz"
            files.append(gzipped if gzipped.exists() else LIBERTY_DIR / name)
    files += [LIBERTY_DIR / "fakeram7_128x64.lib", LIBERTY_DIR / "fakeram_256x128.lib"]
    return files


def extract(level, folder, build, lefs, threads):
    """Extracts a level's parasitics from its final DEF, once for each DEF."""
    definition = folder / "final" / f"{level}.def"
    spef = build / f"{folder.name}.spef"
    if spef.exists() and spef.stat().st_mtime >= definition.stat().st_mtime:
        return spef
    environment = dict(os.environ,
                       FLAT_LEFS=" ".join(str(lef) for lef in lefs),
                       FLAT_DEF=str(definition),
                       FLAT_RULES=str(PLATFORM / "rcx_patterns.rules"),
                       FLAT_SPEF=str(spef))
    with open(build / f"{folder.name}.extract.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                        str(ROOT / "tests" / "flat_parasitics.tcl")],
                       cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                       timeout=SESSION_TIMEOUT_S, check=True)
    return spef


def parasitics(level, folder, given, build, lefs, threads):
    """The SPEF that sign-off wrote for the level's final DEF, else a new one.
    Sign-off names its output folder after the configuration, which is
    named after the build folder."""
    if given:
        return Path(given)
    definition = folder / "final" / f"{level}.def"
    signoff = ROOT / "build" / "signoff" / folder.name / "parasitics" / "SS.spef"
    if signoff.exists() and signoff.stat().st_mtime >= definition.stat().st_mtime:
        return signoff
    return extract(level, folder, build, lefs, threads)


def spare_clock_pins(stream_def, top_def, lefs):
    """Clock pins of the unused spare flops of both levels, by flat name."""
    outputs = floorplan.read_lef_outputs([str(lef) for lef in lefs])
    stream = floorplan.read_def(str(stream_def))
    top = floorplan.read_def(str(top_def))
    stream_flops = [name for name in floorplan.unused_spares(stream, outputs)
                    if stream["components"][name]["master"].startswith("SDFH")]
    pins = {f"{name}/CLK" for name in floorplan.unused_spares(top, outputs)
            if top["components"][name]["master"].startswith("SDFH")}
    for instance, component in top["components"].items():
        if component["master"] == "cdeq_stream":
            pins |= {f"{instance}/{name}/CLK" for name in stream_flops}
    return pins


def spare_warning(path, spare_clocks):
    """Pins of an unclocked-pin warning that lists only unused spare flops."""
    if not spare_clocks or not path.is_file():
        return 0
    blocks = []
    for line in path.read_text().splitlines():
        if line.startswith("Warning:"):
            blocks.append((line, []))
        elif line.startswith(" ") and blocks:
            blocks[-1][1].append(line.strip().replace("\\", ""))
    for warning, pins in blocks:
        if UNCLOCKED.match(warning) and pins and set(pins) <= spare_clocks:
            return len(pins)
    return 0


# ------------------------------------------------------------ sessions
def run_session(mode, corner, setting):
    prefix = setting["build"] / f"{mode}_{corner}"
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_PREFIX=str(prefix),
                       FLAT_LIBERTY=" ".join(str(file) for file in liberty_files(corner)),
                       FLAT_STREAM_NETLIST=str(setting["stream_netlist"]),
                       FLAT_TOP_NETLIST=str(setting["top_netlist"]),
                       FLAT_STREAM_SPEF=str(setting["stream_spef"]),
                       FLAT_TOP_SPEF=str(setting["top_spef"]),
                       FLAT_SDC=str(setting["constraints"] / f"rishi_cdeq.{mode}.sdc"),
                       FLAT_THROUGH=str(setting["through"] or ""))
    for stale in prefix.parent.glob(prefix.name + ".*"):
        stale.unlink()
    started = time.monotonic()
    try:
        with open(f"{prefix}.log", "w") as log:
            finished = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                       str(ROOT / "tests" / "flat_timing.tcl")],
                                      cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return mode, corner, status, time.monotonic() - started


def read_result(prefix, status, through, spare_clocks):
    """The session's figures and the reasons it fails."""
    problems = []
    if status != 0:
        problems.append(f"session ended with {status}")
    for check in ["setup", "hold"]:
        if not Path(f"{prefix}.{check}.rpt").is_file():
            problems.append(f"no {check} report of the worst paths")
        if through and not Path(f"{prefix}.through_{check}.rpt").is_file():
            problems.append(f"no {check} report of the paths through the listed cells")
    log = Path(f"{prefix}.log")
    text = log.read_text() if log.exists() else ""
    for line in text.splitlines():
        if line.startswith("Error"):
            problems.append(line)
        found = re.search(r"module (\S+) not found", line)
        if found and not PHYSICAL_CELLS.match(found.group(1)):
            problems.append(f"no view of {found.group(1)}")
    annotation = Path(f"{prefix}.annotation.rpt")
    if annotation.exists():
        found = re.search(r"Found (\d+) unannotated drivers", annotation.read_text())
        if not found:
            problems.append("parasitic annotation report not parsed")
    figures = {}
    phases = []
    result = Path(f"{prefix}.result")
    if result.exists():
        for line in result.read_text().splitlines():
            words = line.split()
            if words and words[0] == "phase":
                phases.append(words[1:])
            elif len(words) == 2:
                figures[words[0]] = float(words[1])
            else:
                problems.append(f"line not parsed: {line}")
    missing = [key for key in RESULT_KEYS if key not in figures]
    if missing:
        problems.append("no figure for " + ", ".join(missing))
        return figures, phases, problems
    # The session counts a warning line and each pin that it lists.
    figures["spare_clocks"] = spare_warning(Path(f"{prefix}.check_setup.rpt"), spare_clocks)
    if figures["spare_clocks"]:
        figures["setup_warnings"] -= 1 + figures["spare_clocks"]
    for check in ["setup", "hold"]:
        if figures[f"{check}_wns"] < 0:
            problems.append(f"{check} slack {figures[check + '_wns']:.1f} ps")
    for key in ["untimed", "unbounded_ports", "unannotated", "setup_warnings"]:
        if figures[key] > 0:
            problems.append(f"{key.replace('_', ' ')} {figures[key]:.0f}")
    for launch, capture, delay, slack in phases:
        if slack == "none":
            problems.append(f"no {delay} path from {launch} to {capture}")
        elif float(slack) < 0:
            problems.append(f"{launch} to {capture} {delay} slack {float(slack):.1f} ps")
    return figures, phases, problems


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="flat timing of top and partitions")
    parser.add_argument("--build", default="build/flat_timing")
    parser.add_argument("--constraints", default="constraints",
                        help="folder holding rishi_cdeq.MODE.sdc and common/")
    parser.add_argument("--stream-spef", help="partition parasitics, instead of sign-off's")
    parser.add_argument("--top-spef", help="top parasitics, instead of sign-off's")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top-build", default="build/rishi_cdeq",
                        help="build folder of the top, such as that of an ECO")
    parser.add_argument("--stream-build", default="build/cdeq_stream",
                        help="build folder of the partition, such as that of an ECO; its "
                             "sign-off run is build/signoff/FOLDER")
    parser.add_argument("--extract-threads", type=int, default=4)
    parser.add_argument("--through", help="file of top cell names, one a line; the worst paths "
                                          "through them are reported in every session")
    arguments = parser.parse_args()

    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    top_build = ROOT / arguments.top_build
    stream_build = ROOT / arguments.stream_build
    through = ROOT / arguments.through if arguments.through else None
    if through and not through.is_file():
        print(f"FAIL flat timing: {through} is missing")
        return 1
    cells = [LEF_DIR / "asap7_tech_1x_201209.lef"] + \
            [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    stream_lefs = cells + [LEF_DIR / "fakeram7_128x64.lef"]
    top_lefs = cells + [LEF_DIR / "fakeram_256x128.lef",
                        stream_build / "views" / "cdeq_stream.lef"]
    for definition in [stream_build / "final" / "cdeq_stream.def",
                       top_build / "final" / "rishi_cdeq.def"]:
        if not definition.exists():
            print(f"FAIL flat timing: {definition} is missing")
            return 1
    try:
        spare_clocks = spare_clock_pins(stream_build / "final" / "cdeq_stream.def",
                                        top_build / "final" / "rishi_cdeq.def", top_lefs)
    except (floorplan.Unreadable, OSError) as error:
        print(f"FAIL flat timing: unused spares not found: {error}")
        return 1
    setting = {
        "build":          build,
        "constraints":    ROOT / arguments.constraints,
        "stream_netlist": stream_build / "final" / "cdeq_stream.v",
        "top_netlist":    top_build / "final" / "rishi_cdeq.v",
        "stream_spef":    parasitics("cdeq_stream", stream_build, arguments.stream_spef,
                                     build, stream_lefs, arguments.extract_threads),
        "top_spef":       parasitics("rishi_cdeq", top_build, arguments.top_spef,
                                     build, top_lefs, arguments.extract_threads),
        "through":        through,
    }
    for name in ["stream_netlist", "top_netlist", "stream_spef", "top_spef"]:
        if not setting[name].exists():
            print(f"FAIL flat timing: {setting[name]} is missing")
            return 1
    print(f"partition parasitics {setting['stream_spef']}")
    print(f"top parasitics       {setting['top_spef']}")
    if stream_build != ROOT / "build" / "cdeq_stream":
        print(f"partition netlist    {setting['stream_netlist']}")
    if top_build != ROOT / "build" / "rishi_cdeq":
        print(f"top netlist          {setting['top_netlist']}")
    if through:
        print(f"paths through        {through}")

    runs = [(mode, corner) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = list(pool.map(lambda run: run_session(*run, setting), runs))

    print(f"\n{'mode':8} {'corner':6} {'setup':>9} {'TNS':>10} {'fail':>6} "
          f"{'hold':>9} {'TNS':>10} {'fail':>6} {'untimed':>8} {'released':>9} {'time':>7}")
    failures = []
    warned = 0
    for mode, corner, status, seconds in sessions:
        figures, phases, problems = read_result(build / f"{mode}_{corner}", status, through, spare_clocks)
        warned += bool(figures.get("spare_clocks"))
        if all(key in figures for key in RESULT_KEYS):
            print(f"{mode:8} {corner:6} {figures['setup_wns']:9.1f} {figures['setup_tns']:10.1f} "
                  f"{figures['setup_failing']:6.0f} {figures['hold_wns']:9.1f} "
                  f"{figures['hold_tns']:10.1f} {figures['hold_failing']:6.0f} "
                  f"{figures['untimed']:8.0f} {figures['released_gates']:9.0f} {seconds:6.0f}s")
        else:
            print(f"{mode:8} {corner:6} {'no result':>9} {'':65} {seconds:6.0f}s")
        for launch, capture, delay, slack in phases:
            check = "setup" if delay == "max" else "hold"
            print(f"{'':16}{launch} to {capture} {check}: {slack}")
        failures += [f"{mode} {corner}: {problem}" for problem in problems]

    print("\nSlack is in ps. Released counts the clock-gate enables held open by case")
    print("analysis and set to X, so that their registers are timed; the gates'")
    print("own enable checks stay untimed. Reports are in", build)
    print(f"Unused spare flops: {len(spare_clocks)} clock pins, left out of the setup warnings "
          f"of {warned} of {len(sessions)} sessions")
    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL flat timing")
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
