#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : standalone hand-off SDC against sign-off timing
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

LEVELS = ["cdeq_stream:cdeq_stream", "rishi_cdeq:rishi_cdeq_eco1"]
MODES = ["func", "shift", "capture"]
CORNERS = ["ss", "ff"]
TOLERANCE_PS = 1.0
SESSION_TIMEOUT_S = 1800

# Messages that reading the kit gives in every session. Anything else that
# is not INFO, in either session, fails the check.
KNOWN_MESSAGES = [
    re.compile(r"^\[WARNING STA-1212\] \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, "
               r"timing group from output port\.$"),
    re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|DECAPx\d+|TAPCELL)"
               r"\w*_ASAP7_75t_(L|R|SL) has no liberty cell\.$"),
]
# The session sets each clock-gate enable that case analysis holds at 1 to
# X, and the timer then says so at that pin.
RELEASED_MESSAGE = re.compile(r"^\[WARNING STA-1521\] propagated logic value 1 differs from "
                              r"constraint value of X on pin (\S+)\.$")
OWN_LINE = re.compile(r"^check: (read_sdc begin \S+|read_sdc end|done)$")

# A standalone file reads nothing else and leaves no budget to a helper.
FORBIDDEN = re.compile(r"^\s*(source|read_sdc|package|load)\b|at_mean_arrival|mean_clock_arrival"
                       r"|clock_arrival|-reference_pin|/opt/signoff|\bproc\b", re.MULTILINE)


# ------------------------------------------------------------ inputs
# The partition's views that a top reads: those of the partition named in
# the same run (cdeq_stream:FOLDER), else those of build/cdeq_stream.
PARTITION_VIEWS = {"dir": ROOT / "build" / "cdeq_stream" / "views"}


def liberty_files(level, corner):
    stamps = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SIMPLE": "211120", "SEQ": "220123"}
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group, stamp in stamps.items():
            name = f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{stamp}.lib"
            gzipped = LIBERTY_DIR / f"{name}.gz"
            files.append(gzipped if gzipped.exists() else LIBERTY_DIR / name)
    if level == "cdeq_stream":
        files.append(LIBERTY_DIR / "fakeram7_128x64.lib")
    else:
        files += [LIBERTY_DIR / "fakeram_256x128.lib",
                  PARTITION_VIEWS["dir"] / f"cdeq_stream_{corner}.lib"]
    return files


def lef_files(level):
    lefs = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
    if level == "cdeq_stream":
        return lefs + [LEF_DIR / "fakeram7_128x64.lef"]
    return lefs + [LEF_DIR / "fakeram_256x128.lef",
                   PARTITION_VIEWS["dir"] / "cdeq_stream.lef"]


# ------------------------------------------------------------ sessions
def run_session(run, sdc, netlist, spef, project, prefix, threads):
    level, folder, mode, corner = run
    lefs = lef_files(level)
    environment = dict(os.environ,
                       TECH_LEF=str(LEF_DIR / "asap7_tech_1x_201209.lef"),
                       SC_LEF=str(lefs[0]),
                       ADDITIONAL_LEFS=" ".join(str(lef) for lef in lefs[1:]),
                       CHECK_LIB_FILES=" ".join(str(lib) for lib in liberty_files(level, corner)),
                       CHECK_NETLIST=str(netlist),
                       CHECK_SPEF=str(spef),
                       CHECK_SDC=str(sdc),
                       CHECK_PROJECT="1" if project else "0",
                       CHECK_RESULT=f"{prefix}.result",
                       DESIGN_NAME=level)
    missing = [name for name in ["CHECK_NETLIST", "CHECK_SPEF", "CHECK_SDC"]
               if not Path(environment[name]).exists()]
    missing += [str(lib) for lib in liberty_files(level, corner) if not lib.exists()]
    if missing:
        return f"missing {' '.join(environment.get(name, name) for name in missing)}"
    for stale in [Path(f"{prefix}.result"), Path(f"{prefix}.log")]:
        stale.unlink(missing_ok=True)
    try:
        with open(f"{prefix}.log", "w") as log:
            finished = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads),
                                       "-exit", str(ROOT / "tests" / "handoff_sdc.tcl")],
                                      cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "time-out"
    return finished.returncode


def standalone_problems(sdc):
    """Lines of a hand-off SDC that lean on another file or on the helper."""
    if not sdc.exists():
        return [f"no file {sdc}"]
    problems = []
    for number, line in enumerate(sdc.read_text().splitlines(), start=1):
        if not line.lstrip().startswith("#") and FORBIDDEN.search(line):
            problems.append(f"{sdc.name} line {number}: {line.strip()}")
    return problems


def read_session(prefix, status):
    """Figures, port slacks and problems of one session."""
    problems = []
    if status != 0:
        problems.append(f"session ended with {status}")
    figures = {}
    ports = {}
    released = set()
    result = Path(f"{prefix}.result")
    for line in result.read_text().splitlines() if result.exists() else []:
        words = line.split()
        if len(words) == 2 and words[0] in ("setup_wns", "hold_wns", "released"):
            figures[words[0]] = float(words[1])
        elif len(words) == 2 and words[0] == "released_pin":
            released.add(words[1])
        elif len(words) == 4 and words[0] == "port" and words[2] in ("max", "min"):
            ports[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        else:
            problems.append(f"result line not parsed: {line}")
    log = Path(f"{prefix}.log")
    lines = log.read_text().splitlines() if log.exists() else []
    if "check: done" not in lines:
        problems.append("session did not finish")
    for line in lines:
        if not line.strip() or OWN_LINE.match(line) or line.startswith("[INFO "):
            continue
        if any(known.match(line) for known in KNOWN_MESSAGES):
            continue
        found = RELEASED_MESSAGE.match(line)
        if found and found.group(1) in released:
            continue
        problems.append(f"log: {line}")
    for key in ["setup_wns", "hold_wns", "released"]:
        if key not in figures:
            problems.append(f"no {key}")
    if not ports:
        problems.append("no port slacks")
    return figures, ports, problems


# ------------------------------------------------------------ sign-off figures
def signoff_figures(report, mode, corner):
    """Setup and hold WNS (ps) that sign-off reports for a mode and corner."""
    if not report.exists():
        return None, f"no sign-off report {report.relative_to(ROOT)}"
    figures = json.loads(report.read_text()).get("figures", {})
    found = {}
    for check in ["setup", "hold"]:
        for key in [f"{check}_slack_{mode}_{corner.upper()}_ns", f"{check}_slack_{mode}_{corner}_ns"]:
            if key in figures:
                found[f"{check}_wns"] = float(figures[key]) * 1000.0
        if f"{check}_wns" not in found:
            return None, f"{report.relative_to(ROOT)} has no {check}_slack_{mode}_{corner.upper()}_ns"
    return found, None


# ------------------------------------------------------------ comparison
def compare_ports(flat, project):
    """Ports whose worst slack differs between the two sessions."""
    problems = []
    for key in sorted(set(flat) | set(project)):
        port, delay = key
        check = "setup" if delay == "max" else "hold"
        if key not in flat or key not in project:
            problems.append(f"{port} {check}: listed in one session only")
            continue
        mine, theirs = flat[key], project[key]
        if (mine is None) != (theirs is None):
            problems.append(f"{port} {check}: {mine} against {theirs} (timed in one session only)")
        elif mine is not None and abs(mine - theirs) > TOLERANCE_PS:
            problems.append(f"{port} {check}: {mine:.3f} against {theirs:.3f} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description="standalone hand-off SDC against sign-off timing")
    parser.add_argument("--levels", nargs="+", default=LEVELS, help="LEVEL:FOLDER pairs")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--sdc", default="build/handoff/{folder}/sdc/{level}.{mode}.{corner}.sdc",
                        help="hand-off SDC of each level, mode and corner")
    parser.add_argument("--signoff", default="build/signoff/{folder}/report.json",
                        help="sign-off report of each level")
    parser.add_argument("--reference", choices=["signoff", "flow"], default="signoff",
                        help="flow compares with the project constraints alone, before a sign-off run")
    parser.add_argument("--netlist", default="build/{folder}/views/{level}.v",
                        help="netlist of each level")
    parser.add_argument("--spef", default="build/{folder}/views/extracted/{level}_{corner}.spef",
                        help="parasitics of each level and corner ({CORNER} for upper case)")
    parser.add_argument("--work", default="build/handoff_sdc/check")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.jobs * arguments.threads > 4:
        parser.error("at most 4 threads in all")

    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for pair in arguments.levels:
        level, folder = pair.split(":")
        if level == "cdeq_stream":
            PARTITION_VIEWS["dir"] = ROOT / "build" / folder / "views"
    print(f"partition views {PARTITION_VIEWS['dir']}")
    runs = []
    for pair in arguments.levels:
        level, folder = pair.split(":")
        for mode in arguments.modes:
            for corner in arguments.corners:
                runs.append((level, folder, mode, corner))

    def session(job):
        run, project = job
        level, folder, mode, corner = run
        fields = dict(level=level, folder=folder, mode=mode, corner=corner, CORNER=corner.upper())
        kind = "project" if project else "handoff"
        sdc = ROOT / (f"constraints/{level}.{mode}.sdc" if project else arguments.sdc.format(**fields))
        prefix = work / folder / f"{mode}_{corner}.{kind}"
        prefix.parent.mkdir(parents=True, exist_ok=True)
        started = time.monotonic()
        netlist = ROOT / arguments.netlist.format(**fields)
        spef = ROOT / arguments.spef.format(**fields)
        status = run_session(run, sdc, netlist, spef, project, prefix, arguments.threads)
        return job, prefix, status, time.monotonic() - started

    jobs = [(run, project) for run in runs for project in (False, True)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        done = {job: (prefix, status, seconds) for job, prefix, status, seconds in pool.map(session, jobs)}

    if arguments.reference == "flow":
        print("The reference is the project constraints with the arrival helper in a session on")
        print("the same netlist and SPEF. This is no comparison with sign-off.")
    print("\nWorst slack with the hand-off SDC, with the project constraints on the same netlist")
    print(f"and SPEF, and of the reference ({arguments.reference}):")
    print(f"\n{'level':12} {'mode':8} {'corner':6} {'setup':>9} {'project':>9} {'reference':>9} "
          f"{'hold':>9} {'project':>9} {'reference':>9} {'ports':>6} {'time':>6}")
    failures = []
    for run in runs:
        level, folder, mode, corner = run
        label = f"{folder} {mode} {corner}"
        results = {}
        for project in (False, True):
            prefix, status, seconds = done[(run, project)]
            if isinstance(status, str) and status.startswith("missing"):
                results[project] = ({}, {}, [status], seconds)
                continue
            figures, ports, problems = read_session(prefix, status)
            results[project] = (figures, ports, problems, seconds)
        flat, flat_ports, flat_problems, seconds = results[False]
        project, project_ports, project_problems, _ = results[True]
        failures += [f"{label} hand-off SDC: {problem}" for problem in
                     standalone_problems(ROOT / arguments.sdc.format(level=level, folder=folder, mode=mode,
                                                                     corner=corner))]
        failures += [f"{label} hand-off session: {problem}" for problem in flat_problems]
        failures += [f"{label} project session: {problem}" for problem in project_problems]

        if arguments.reference == "signoff":
            report = ROOT / arguments.signoff.format(level=level, folder=folder)
            reference, problem = signoff_figures(report, mode, corner)
            if problem:
                failures.append(f"{label}: {problem}")
        else:
            reference = project if "setup_wns" in project and "hold_wns" in project else None
            if reference is None:
                failures.append(f"{label}: no reference figures")

        cells = []
        for check in ["setup_wns", "hold_wns"]:
            mine = flat.get(check)
            theirs = reference.get(check) if reference else None
            cells += [f"{value:9.3f}" if value is not None else f"{'-':>9}"
                      for value in (mine, project.get(check), theirs)]
            if mine is not None and theirs is not None and abs(mine - theirs) > TOLERANCE_PS:
                failures.append(f"{label}: {check.replace('_', ' ')} {mine:.3f} ps against "
                                f"{theirs:.3f} ps of the reference")
        if flat.get("released") != project.get("released"):
            failures.append(f"{label}: {flat.get('released')} gate enables set to X against "
                            f"{project.get('released')} with the project constraints")
        port_problems = compare_ports(flat_ports, project_ports) if flat_ports and project_ports else []
        failures += [f"{label} port {problem}" for problem in port_problems]
        print(f"{level:12} {mode:8} {corner:6} {' '.join(cells)} {len(flat_ports) // 2:6d} {seconds:5.0f}s")

    print(f"\nSlack is in ps. Each port's worst setup and hold slack is also compared with a")
    print(f"session of the project constraints on the same netlist and SPEF, within "
          f"{TOLERANCE_PS:.0f} ps. Logs are in {work.relative_to(ROOT)}.")
    if failures:
        for failure in failures[:200]:
            print("  " + failure)
        if len(failures) > 200:
            print(f"  and {len(failures) - 200} more")
        print("FAIL hand-off SDC")
        return 1
    print("PASS hand-off SDC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
