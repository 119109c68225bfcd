#!/usr/bin/env python3
# ============================================================================
# eco_compat.py : an earlier release's bench runs on the ECO RTL
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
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

# ------------------------------------------------------------ bench lines
# Every line that names a failure must take one of these forms. The bench
# counts listed mismatches against its error limit like any other failure.
MISMATCH    = re.compile(r"BENCH FAIL at ([0-9.]+) ns: read of ([0-9a-fA-F]+): ([0-9a-fA-FxXzZ]+), "
                         r"expected ([0-9a-fA-FxXzZ]+) under mask ([0-9a-fA-FxXzZ]+)")
OTHER_FAIL  = re.compile(r"BENCH FAIL at ([0-9.]+) ns: (.*)")
SUMMARY     = re.compile(r"BENCH FAIL ([0-9]+) errors")
LIMIT       = "BENCH FAIL error limit reached"
PASS        = "BENCH PASS"
SIMULATOR   = re.compile(r"%(Error|Fatal|Warning)|Assertion failed")


# ------------------------------------------------------------ expected list
# One mismatch a line, in the order the run meets them: run, address,
# value read, value expected (hex, as the bench prints them).
def normal_hex(text, digits):
    return text.lower().zfill(digits)


def read_expected(path, run_names):
    expected = {name: [] for name in run_names}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not all(re.fullmatch(r"[0-9a-fA-F]+", field) for field in fields[1:]):
            problems.append(f"{path.name} line {number}: expected run, address, read and expected values")
            continue
        run_name, address, read, wanted = fields
        if run_name not in expected:
            problems.append(f"{path.name} line {number}: no run {run_name} in the bench")
            continue
        expected[run_name].append((normal_hex(address, 3), normal_hex(read, 8), normal_hex(wanted, 8)))
    return expected, problems


def describe(entry):
    address, read, wanted = entry
    return f"read of {address}: {read}, expected {wanted}"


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
# A run passes when it exits cleanly with one end line as its last bench
# line, and its mismatches are exactly the listed ones: no unlisted or
# missing mismatch, no other failure, no error limit, no simulator error.
def judge(returncode, text, listed):
    problems = []
    seen = []
    remaining = Counter(listed)
    failures = 0
    end_lines = []
    last_bench_line = None

    for line in text.splitlines():
        line = line.strip()
        if SIMULATOR.search(line):
            problems.append(line)
            continue
        if "BENCH" not in line:
            continue
        last_bench_line = line
        mismatch = MISMATCH.fullmatch(line)
        other = OTHER_FAIL.fullmatch(line)
        if mismatch:
            failures += 1
            address, read, wanted = mismatch.group(2, 3, 4)
            entry = (normal_hex(address, 3), normal_hex(read, 8), normal_hex(wanted, 8))
            seen.append(entry)
            if remaining[entry] > 0:
                remaining[entry] -= 1
            else:
                problems.append(f"unlisted mismatch at {mismatch.group(1)} ns: {describe(entry)}")
        elif other:
            failures += 1
            problems.append(line)
        elif line == LIMIT:
            problems.append("error limit reached, later checks of the run did not run")
        elif SUMMARY.fullmatch(line) or line == PASS:
            end_lines.append(line)
        else:
            problems.append(f"unparsed line: {line}")

    if returncode != 0:
        problems.append(f"exit code {returncode}")
    if len(end_lines) != 1 or last_bench_line != end_lines[0]:
        problems.append(f"no clean end: end lines {end_lines or 'none'}")
    elif end_lines[0] == PASS and failures:
        problems.append(f"BENCH PASS after {failures} failure lines")
    elif end_lines[0] != PASS and int(SUMMARY.fullmatch(end_lines[0]).group(1)) != failures:
        problems.append(f"'{end_lines[0]}' against {failures} failure lines")

    for entry in remaining.elements():
        problems.append(f"listed mismatch not seen: {describe(entry)}")
    if Counter(seen) == Counter(listed) and seen != listed:
        problems.append("listed mismatches met in another order")
    return problems, len(seen)


def run_name(plusargs):
    return ",".join(argument.lstrip("+").removeprefix("test=") for argument in plusargs.split())


def run(binary, plusargs, period_ns, work, listed):
    name = run_name(plusargs)
    log = work / f"{name.replace('=', '_').replace(',', '_')}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        problems, matched = judge(result.returncode, text, listed)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        problems, matched = [f"time-out after {RUN_TIMEOUT_S} s"], 0
    log.write_text(text)
    seconds = time.monotonic() - start
    if not problems:
        note = f"  {matched} listed mismatches" if matched else ""
        print(f"PASS  {name:<14} {seconds:6.1f} s{note}")
        return True
    print(f"FAIL  {name:<14} {seconds:6.1f} s")
    for problem in problems:
        print(f"      {problem}")
    return False


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="run an earlier release's bench on the ECO RTL")
    parser.add_argument("--bench", type=Path, default=BASE_DESIGN,
                        help="design whose bench and runs are used (default: release 1.0)")
    parser.add_argument("--design", type=Path, default=ECO_DESIGN,
                        help="design whose RTL file list is simulated (default: ECO 1)")
    parser.add_argument("--expected", type=Path,
                        help="list of the mismatches that the newer rules give (default: none)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eco1_compat")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    arguments = parser.parse_args()

    bench_design = json.loads(arguments.bench.read_text())
    design = json.loads(arguments.design.read_text())
    bench = bench_design["bench"]
    design_files = [ROOT / name for name in design["files"]]
    bench_files = [ROOT / name for name in bench["files"]]
    bench_data = [ROOT / name for name in bench["data"]]
    missing = [path for path in design_files + bench_files + bench_data + MODELS if not path.exists()]
    if missing:
        print(f"eco_compat: missing {', '.join(str(path) for path in missing)}")
        return 1

    run_names = [run_name(plusargs) for plusargs in bench["plusargs"]]
    expected = {name: [] for name in run_names}
    if arguments.expected:
        if not arguments.expected.exists():
            print(f"eco_compat: missing {arguments.expected}")
            return 1
        expected, problems = read_expected(arguments.expected, run_names)
        if problems:
            print("\n".join(f"eco_compat: {problem}" for problem in problems))
            return 1

    work = arguments.work if arguments.work.is_absolute() else ROOT / arguments.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    listed = sum(len(entries) for entries in expected.values())
    print(f"eco_compat: bench {', '.join(bench['files'])} on the RTL of {arguments.design.name}, "
          f"{listed} listed mismatches")

    binary = build(design_files, bench_files, bench["top"], work, arguments.jobs)
    if binary is None:
        return 1

    period_ns = bench_design["clocks"][0]["period_ns"]
    results = [run(binary, plusargs, period_ns, work, expected[run_name(plusargs)])
               for plusargs in bench["plusargs"]]
    failed = results.count(False)
    print(f"eco_compat: {len(results) - failed} of {len(results)} runs pass, logs in {arguments.work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
