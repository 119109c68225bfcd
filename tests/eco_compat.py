#!/usr/bin/env python3
# ============================================================================
# eco_compat.py : release 1.0 bench runs on the ECO RTL
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BASE_DESIGN = ROOT / "designs" / "rishi_cdeq.json"
ECO_DESIGN  = ROOT / "designs" / "rishi_cdeq_eco1.json"

# Kit cells and SRAMs that the RTL instantiates, as in the other own
# simulations of the block.
MODELS = [
    ROOT / "tb" / "models" / "asap7_cells.sv",
    ROOT / "tb" / "models" / "fakeram7_128x64.sv",
    ROOT / "tb" / "models" / "fakeram_256x128.sv",
]

BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S   = 300


# ------------------------------------------------------------ build
def build(design_files, bench_files, top, work, jobs):
    log = work / "build.log"
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal",
        "--threads", "1", "-j", str(jobs),
        "--top-module", top, "-Mdir", str(work / "obj"),
    ]
    command += [str(path) for path in MODELS + design_files + bench_files]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                timeout=BUILD_TIMEOUT_S)
    binary = work / "obj" / f"V{top}"
    if result.returncode != 0 or not binary.exists():
        print(f"eco_compat: build failed, see {log}")
        return None
    return binary


# ------------------------------------------------------------ runs
# A run passes when it printed BENCH PASS and exited cleanly, with no
# BENCH FAIL and no simulator error or failed assertion.
def judge(returncode, text):
    lines = text.splitlines()
    if returncode != 0:
        return f"exit code {returncode}"
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()
    if "BENCH PASS" not in lines:
        return "no BENCH PASS line"
    return None


def run(binary, plusargs, period_ns, work):
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = work / f"{name.replace('=', '_').replace(',', '_')}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        reason = judge(result.returncode, text)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        reason = f"time-out after {RUN_TIMEOUT_S} s"
    log.write_text(text)
    seconds = time.monotonic() - start
    if reason is None:
        print(f"PASS  {name:<18} {seconds:6.1f} s")
        return True
    print(f"FAIL  {name:<18} {seconds:6.1f} s  {reason}")
    return False


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="run the release 1.0 bench on the ECO RTL")
    parser.add_argument("--design", type=Path, default=ECO_DESIGN,
                        help="design whose RTL file list is simulated (default: the ECO)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eco1_compat")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    arguments = parser.parse_args()

    base = json.loads(BASE_DESIGN.read_text())
    design = json.loads(arguments.design.read_text())
    design_files = [ROOT / name for name in design["files"]]
    bench_files = [ROOT / name for name in base["bench"]["files"]]
    missing = [path for path in design_files + bench_files + MODELS if not path.exists()]
    if missing:
        print(f"eco_compat: missing {', '.join(str(path) for path in missing)}")
        return 1

    work = arguments.work if arguments.work.is_absolute() else ROOT / arguments.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    print(f"eco_compat: bench {', '.join(base['bench']['files'])} on the RTL of {arguments.design.name}")

    binary = build(design_files, bench_files, base["bench"]["top"], work, arguments.jobs)
    if binary is None:
        return 1

    period_ns = base["clocks"][0]["period_ns"]
    results = [run(binary, plusargs, period_ns, work) for plusargs in base["bench"]["plusargs"]]
    failed = results.count(False)
    print(f"eco_compat: {len(results) - failed} of {len(results)} runs pass, logs in {arguments.work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
