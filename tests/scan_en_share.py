#!/usr/bin/env python3
# ============================================================================
# scan_en_share.py : top's share of the scan_en bound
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
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"

CORNERS = ["ss", "ff", "tt"]
PORT = "scan_en"
PINS = "u_stream*/scan_en"
LAUNCH_CLOCK = "clk_fabric"
THREADS = 2
SESSION_TIMEOUT_S = 1800
TOLERANCE_PS = 0.001

# The one bound on scan_en that each level's capture constraints may hold.
PORT_BOUND = re.compile(r"^set_max_delay\s+(\d+(?:\.\d+)?)\s+-ignore_clock_latency\s+"
                        r"-from\s+\[get_ports\s+scan_en\]$")
# The layout's own file bounds the port to the partition pins, as a repair
# target; that bound must equal the share, and the block's constraints,
# whose timer drops it, may not hold it.
PIN_BOUND = re.compile(r"^set_max_delay\s+(\d+(?:\.\d+)?)\s+-ignore_clock_latency\s+"
                       r"-from\s+\[get_ports\s+scan_en\]\s+-to\s+\[get_pins\s+u_stream\*/scan_en\]$")

# Messages that reading the kit gives in every session. Anything else that
# is not INFO fails the check.
KNOWN_MESSAGES = [
    re.compile(r"^\[WARNING STA-1212\] \S+/asap7sc7p5t_\w+\.lib(\.gz)? line \d+, "
               r"timing group from output port\.$"),
    re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|DECAPx\d+|TAPCELL)"
               r"\w*_ASAP7_75t_(L|R|SL) has no liberty cell\.$"),
    re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks "
               r"clk_sample and clk_fabric\.$"),
]
OWN_LINE = re.compile(r"^check: (read_sdc begin \S+|read_sdc end|done)$")


# ------------------------------------------------------------ bounds
def port_bound(sdc, pins=None):
    """The set_max_delay value (ps) on scan_en from its port, and problems.
    A bound from the port to the partition pins goes to the list pins."""
    if not sdc.is_file():
        return None, [f"no file {sdc}"]
    text = sdc.read_text().replace("\\\n", " ")
    found = []
    problems = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = " ".join(line.split("#", 1)[0].split())
        if not line.startswith("set_max_delay") or "scan_en" not in line:
            continue
        match = PORT_BOUND.match(line)
        pin_match = PIN_BOUND.match(line)
        if match:
            found.append(float(match.group(1)))
        elif pin_match and pins is not None:
            pins.append(float(pin_match.group(1)))
        else:
            problems.append(f"{sdc.name} line {number} not parsed: {line}")
    if len(found) != 1:
        problems.append(f"{sdc.name}: {len(found)} bounds on scan_en from its port, not one")
    if pins is not None and len(pins) > 1:
        problems.append(f"{sdc.name}: {len(pins)} bounds on scan_en to the partition pins")
    return (found[0] if len(found) == 1 else None), problems


def layout_bounds(sdc, failures):
    """The bounds (ps) of the layout's file from scan_en to the partition
    pins; anything else in it fails."""
    if not sdc.is_file():
        failures.append(f"no file {sdc}")
        return []
    bounds = []
    text = sdc.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), start=1):
        line = " ".join(line.split("#", 1)[0].split())
        if not line:
            continue
        match = PIN_BOUND.match(line)
        if match:
            bounds.append(float(match.group(1)))
        else:
            failures.append(f"{sdc.name} line {number} not parsed: {line}")
    if len(bounds) != 1:
        failures.append(f"{sdc.name}: {len(bounds)} bounds on scan_en to the partition pins, not one")
    return bounds


# ------------------------------------------------------------ inputs
def liberty_files(corner, partition):
    stamps = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SIMPLE": "211120", "SEQ": "220123"}
    files = []
    for vt in ["LVT", "RVT", "SLVT"]:
        for group, stamp in stamps.items():
            name = f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{stamp}.lib"
            gzipped = LIBERTY_DIR / f"{name}.gz"
            files.append(gzipped if gzipped.exists() else LIBERTY_DIR / name)
    files += [LIBERTY_DIR / "fakeram_256x128.lib",
              partition / "views" / f"cdeq_stream_{corner}.lib"]
    return files


def wires(top, corner, given):
    """Sign-off's SPEF of the level where it exists, else the view's."""
    if given:
        return ROOT / given.format(corner=corner, CORNER=corner.upper(), folder=top.name)
    signoff = ROOT / "build" / "signoff" / top.name / "parasitics" / f"{corner.upper()}.spef"
    if signoff.exists():
        return signoff
    return top / "views" / "extracted" / f"rishi_cdeq_{corner}.spef"


# ------------------------------------------------------------ sessions
def run_session(corner, setting):
    prefix = setting["work"] / corner
    environment = dict(os.environ,
                       SHARE_TECH_LEF=str(LEF_DIR / "asap7_tech_1x_201209.lef"),
                       SHARE_LEFS=" ".join(str(lef) for lef in setting["lefs"]),
                       SHARE_LIB_FILES=" ".join(str(lib) for lib in setting["libs"][corner]),
                       SHARE_NETLIST=str(setting["netlist"]),
                       SHARE_SPEF=str(setting["spef"][corner]),
                       SHARE_SDC=str(setting["sdc"]),
                       SHARE_DESIGN="rishi_cdeq",
                       SHARE_PORT=PORT,
                       SHARE_PINS=PINS,
                       SHARE_RESULT=f"{prefix}.result")
    for stale in prefix.parent.glob(prefix.name + ".*"):
        stale.unlink()
    started = time.monotonic()
    try:
        with open(f"{prefix}.log", "w") as log:
            finished = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS),
                                       "-exit", str(ROOT / "tests" / "scan_en_share.tcl")],
                                      cwd=ROOT, env=environment, stdout=log,
                                      stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        status = finished.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return corner, status, time.monotonic() - started


# Unused spare outputs among the unannotated drivers, by session.
spare_outputs = {}


def read_session(prefix, status):
    """Arrivals and reported paths of each pin and edge, and problems."""
    problems = []
    if status != 0:
        problems.append(f"session ended with {status}")
    arrivals = {}
    reports = {}
    unannotated = None
    result = Path(f"{prefix}.result")
    for line in result.read_text().splitlines() if result.exists() else []:
        words = line.split()
        if len(words) == 2 and words[0] == "unannotated" and words[1].isdigit():
            unannotated = int(words[1])
        elif len(words) == 2 and words[0] == "spare_outputs" and words[1].isdigit():
            spare_outputs[prefix.name] = int(words[1])
        elif len(words) == 4 and words[0] in ("arrival", "report") and words[3] == "none":
            problems.append(f"{words[1]} {words[2]}: no {words[0]}")
        elif len(words) == 7 and words[0] == "arrival" and words[2] in ("rise", "fall"):
            arrivals[(words[1], words[2])] = (float(words[3]), words[4], words[5], words[6])
        elif len(words) == 6 and words[0] == "report" and words[2] in ("rise", "fall"):
            reports[(words[1], words[2])] = tuple(float(word) for word in words[3:])
        else:
            problems.append(f"result line not parsed: {line}")
    if unannotated is None:
        problems.append("no parasitic annotation count")
    elif unannotated:
        problems.append(f"{unannotated} drivers without parasitics")
    log = Path(f"{prefix}.log")
    lines = log.read_text().splitlines() if log.exists() else []
    if "check: done" not in lines:
        problems.append("session did not finish")
    for line in lines:
        if re.match(r"^\[(WARNING|ERROR|CRITICAL)|^Error", line) and \
                not any(known.match(line) for known in KNOWN_MESSAGES):
            problems.append(f"log: {line}")
    if not arrivals:
        problems.append(f"no arrival at {PINS}")
    return arrivals, reports, problems


def main():
    parser = argparse.ArgumentParser(description="top's share of the scan_en bound at the partition pins")
    parser.add_argument("--top-build", default="build/rishi_cdeq",
                        help="build folder of the top, such as that of an ECO")
    parser.add_argument("--partition-build", default="build/cdeq_stream",
                        help="build folder of the partition whose views the top reads")
    parser.add_argument("--sdc", default="constraints/rishi_cdeq.capture.sdc")
    parser.add_argument("--partition-sdc", default="constraints/cdeq_stream.capture.sdc")
    parser.add_argument("--layout-sdc", default="constraints/rishi_cdeq.capture.layout.sdc",
                        help="the layout's repair targets in capture mode")
    parser.add_argument("--spef", help="top parasitics of each corner ({corner}, {CORNER}), "
                                       "instead of sign-off's or the view's")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--work", default="build/scan_en_share/{folder}")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tighten", type=float, default=0.0,
                        help="ps taken off the share, only to see the check fail")
    arguments = parser.parse_args()
    if arguments.jobs * THREADS > 8:
        parser.error(f"at most 8 threads in all ({THREADS} a session)")

    top = ROOT / arguments.top_build
    partition = ROOT / arguments.partition_build
    work = ROOT / arguments.work.format(folder=top.name)
    work.mkdir(parents=True, exist_ok=True)

    # share from the two capture constraints
    failures = []
    pin_bounds = []
    top_bound, problems = port_bound(ROOT / arguments.sdc, pin_bounds)
    failures += problems
    if pin_bounds:
        failures.append(f"{Path(arguments.sdc).name} bounds scan_en at the partition pins, "
                        f"which the timer of the views drops")
    pin_bounds = layout_bounds(ROOT / arguments.layout_sdc, failures)
    partition_bound, problems = port_bound(ROOT / arguments.partition_sdc)
    failures += problems
    share = None
    if top_bound is not None and partition_bound is not None:
        share = top_bound - partition_bound - arguments.tighten
        print(f"scan_en bound {top_bound:.1f} ps at the top, {partition_bound:.1f} ps in the "
              f"partition, share {share:.1f} ps")
        if arguments.tighten:
            print(f"share tightened by {arguments.tighten:.1f} ps")
        if share <= 0:
            failures.append(f"share {share:.1f} ps is not positive")
        if len(pin_bounds) == 1 and abs(pin_bounds[0] - (top_bound - partition_bound)) > TOLERANCE_PS:
            failures.append(f"the layout's bound to the partition pins, {pin_bounds[0]:.1f} ps, "
                            f"is not the share")
        elif len(pin_bounds) == 1:
            print(f"the layout repairs scan_en to {pin_bounds[0]:.1f} ps at the partition pins")

    setting = {
        "work":    work,
        "sdc":     ROOT / arguments.sdc,
        "netlist": top / "views" / "rishi_cdeq.v",
        "lefs":    [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ["L", "R", "SL"]]
                   + [LEF_DIR / "fakeram_256x128.lef", partition / "views" / "cdeq_stream.lef"],
        "libs":    {corner: liberty_files(corner, partition) for corner in arguments.corners},
        "spef":    {corner: wires(top, corner, arguments.spef) for corner in arguments.corners},
    }
    needed = [setting["sdc"], setting["netlist"]] + setting["lefs"] + list(setting["spef"].values())
    needed += [lib for libs in setting["libs"].values() for lib in libs]
    missing = [path for path in needed if not path.exists()]
    for path in missing:
        failures.append(f"missing {path}")
    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL scan_en share")
        return 1
    print(f"top netlist {setting['netlist']}")
    for corner in arguments.corners:
        print(f"{corner} parasitics {setting['spef'][corner]}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = list(pool.map(lambda corner: run_session(corner, setting), arguments.corners))

    # one line per pin and corner
    print(f"\n{'':4} {'corner':6} {'pin':20} {'rise':>9} {'fall':>9} {'share':>9} {'margin':>9}")
    pins_seen = {}
    for corner, status, seconds in sessions:
        arrivals, reports, problems = read_session(work / corner, status)
        failures += [f"{corner}: {problem}" for problem in problems]
        pins = sorted({pin for pin, _ in arrivals})
        pins_seen[corner] = pins
        for pin in pins:
            worst = None
            cells = []
            pin_failures = []
            for edge in ["rise", "fall"]:
                if (pin, edge) not in arrivals:
                    pin_failures.append(f"no {edge} arrival")
                    cells.append(f"{'-':>9}")
                    continue
                arrival, start, clock, launch = arrivals[(pin, edge)]
                cells.append(f"{arrival:9.1f}")
                worst = arrival if worst is None else max(worst, arrival)
                if (start, clock, launch) != (PORT, LAUNCH_CLOCK, "rise"):
                    pin_failures.append(f"{edge} path starts at {start} on {clock} {launch}, "
                                        f"not at {PORT} on {LAUNCH_CLOCK} rise")
                # The timer ends the port's bound at the pin when asked for
                # it; its arrival must be the figure and its required time
                # the top's bound, so that both count alike.
                if (pin, edge) not in reports:
                    pin_failures.append(f"no reported {edge} path to compare")
                    continue
                reported, required, slack = reports[(pin, edge)]
                if abs(reported - arrival) > TOLERANCE_PS:
                    pin_failures.append(f"{edge} arrival {arrival:.4f} ps against {reported:.4f} ps "
                                        f"in the timer's path")
                expected = [top_bound] + pin_bounds
                if min(abs(required - bound) for bound in expected) > TOLERANCE_PS:
                    pin_failures.append(f"{edge} path required {required:.4f} ps, not a "
                                        f"bound on scan_en")
                if abs(required - reported - slack) > TOLERANCE_PS:
                    pin_failures.append(f"{edge} path slack {slack:.4f} ps does not match")
            if worst is not None and worst > share:
                pin_failures.append(f"arrival {worst:.1f} ps exceeds the share {share:.1f} ps")
            margin = f"{share - worst:9.1f}" if worst is not None else f"{'-':>9}"
            verdict = "FAIL" if pin_failures else "PASS"
            print(f"{verdict:4} {corner:6} {pin:20} {' '.join(cells)} {share:9.1f} {margin}")
            failures += [f"{corner} {pin}: {problem}" for problem in pin_failures]
        if status != 0 or not pins:
            print(f"FAIL {corner:6} session ended with {status} after {seconds:.0f} s")
    counts = {len(pins) for pins in pins_seen.values()}
    if len(counts) > 1:
        failures.append("the corners found different pins: " +
                        ", ".join(f"{corner} {len(pins)}" for corner, pins in pins_seen.items()))

    print(f"\nArrivals are in ps from the launching {LAUNCH_CLOCK} edge, with the port's input")
    print(f"delay and the reference register's clock arrival, as the timer counts the top's")
    print(f"bound. Logs and paths are in {work}.")
    for session, count in sorted(spare_outputs.items()):
        if count:
            print(f"{session}: {count} outputs of unused spares, on no net, left out of the drivers")
    if failures:
        for failure in failures:
            print("  " + failure)
        print("FAIL scan_en share")
        return 1
    print("PASS scan_en share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
