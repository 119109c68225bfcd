#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of block and partition
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
SIMULATE  = ROOT / "tools" / "simulate.sh"
MODELS    = ROOT / "tb" / "models"
BENCHES   = ROOT / "tests" / "reset"
TIMEOUT_S = 900

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR  = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
THRESHOLDS = ["L", "SL"]

# Final netlists may hold fill, decap and tap cells, whose models are empty.
PHYSICAL_FILE = "empty.v"

# ------------------------------------------------------------ runs
# name, design, bench, plusargs, control outputs that the bench must report
RUNS = [
    ("block", "rishi_cdeq", "rishi_cdeq_reset_tb", [],
     ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "irq", "eq_valid", "eq_sof", "scan_phase"]),
    ("shift", "rishi_cdeq", "rishi_cdeq_reset_tb", ["+shift"],
     ["scan_phase"]),
    ("stream", "cdeq_stream", "cdeq_stream_reset_tb", [],
     ["dout_valid", "dout_sof", "bank_active", "tap_busy", "tap_pending"]),
]

SRAM_MODELS = {
    "rishi_cdeq":  ["fakeram7_128x64.sv", "fakeram_256x128.sv"],
    "cdeq_stream": ["fakeram7_128x64.sv"],
}

NETLISTS = {
    "rishi_cdeq":  ["build/rishi_cdeq/synth/rishi_cdeq.v", "build/cdeq_stream/synth/cdeq_stream.v"],
    "cdeq_stream": ["build/cdeq_stream/synth/cdeq_stream.v"],
}

CELL_MASTER = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s")

RESULT_LINE = re.compile(r"^reset_sim (\w+) checks (\d+) unknown (\d+) high (\d+)$")
DONE_LINE   = re.compile(r"^reset_sim done at ")


# ------------------------------------------------------------ cell models
# The kit models only the regular threshold; the low and super-low cells
# that synthesis mixes in are the same functions under other names.
def cell_files(level):
    return CELL_FILES + ([PHYSICAL_FILE] if level == "final" else [])


def threshold_models(output, names):
    output.mkdir(parents=True, exist_ok=True)
    module = re.compile(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
    copies = []
    for threshold in THRESHOLDS:
        path = output / f"cells_{threshold}.v"
        with open(path, "w") as copy:
            copy.write("`timescale 1ns/10ps\n")
            for name in names:
                text = (CELL_DIR / name).read_text()
                for block in module.findall(text):
                    copy.write(block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") + "\n\n")
        copies.append(path)
    return copies


def unmodelled(netlists):
    """Cell masters of the netlists that no model file defines, after the
    low and super-low names are taken as copies of the regular ones, and
    the count of masters of each threshold."""
    defined = set()
    for name in cell_files("final"):
        defined.update(re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b", (CELL_DIR / name).read_text(), re.M))
    masters = set()
    for netlist in netlists:
        with open(netlist) as text:
            for line in text:
                found = CELL_MASTER.match(line)
                if found:
                    masters.add(found.group(1))
    counts = {threshold: sum(master.endswith(f"_75t_{threshold}") for master in masters)
              for threshold in ["R"] + THRESHOLDS}
    missing = sorted(master for master in masters
                     if re.sub(r"_75t_(L|SL)$", "_75t_R", master) not in defined)
    return missing, counts


# ------------------------------------------------------------ file lists
def design_files(design, level, rtl_dir, output, netlists):
    if level == "rtl":
        listed = json.loads((ROOT / "designs" / f"{design}.json").read_text())["files"]
        files = [rtl_dir / Path(name).name if name.startswith("rtl/") else ROOT / name
                 for name in listed]
        return files + [MODELS / "asap7_cells.sv"] + [MODELS / name for name in SRAM_MODELS[design]]

    files = [rtl_dir / "cdeq_pkg.sv"] + [ROOT / name for name in netlists[level][design]]
    files += [MODELS / name for name in SRAM_MODELS[design]]
    names = cell_files(level)
    files += [CELL_DIR / name for name in names]
    return files + threshold_models(output / ("cells" if level == "synth" else f"cells_{level}"), names)


# ------------------------------------------------------------ one run
def simulate(level, run, rtl_dir, output, netlists):
    name, design, bench, plusargs, outputs = run
    files = design_files(design, level, rtl_dir, output, netlists) + [BENCHES / f"{bench}.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return [f"missing file {path}" for path in missing], []

    file_list = output / f"{level}_{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log_path = output / f"{level}_{name}.log"

    # Final netlists run zero-delay, as synthesized ones do.
    timing = "rtl" if level == "rtl" else "synth"
    command = [str(SIMULATE), str(file_list), bench, timing] + plusargs
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=output, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return [f"no end after {TIMEOUT_S} s, log {log_path}"], []

    misses = []
    results = {}
    done = False
    for line in log_path.read_text().splitlines():
        match = RESULT_LINE.match(line)
        if match:
            results[match.group(1)] = [int(value) for value in match.group(2, 3, 4)]
        elif DONE_LINE.match(line):
            done = True
        elif line.startswith("ERROR"):
            misses.append(line.strip())

    if not done:
        misses.append(f"the bench did not finish, log {log_path}")
    if status != 0:
        misses.append(f"simulator exit {status}, log {log_path}")

    rows = []
    for signal in outputs:
        if signal not in results:
            misses.append(f"{signal}: not reported")
            continue
        checks, unknown, high = results[signal]
        if checks == 0:
            misses.append(f"{signal}: never checked")
        if unknown > 0:
            misses.append(f"{signal}: unknown in {unknown} of {checks} checks")
        rows.append((signal, checks, unknown, high))
    return misses, rows


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation")
    parser.add_argument("--level", action="append", choices=["rtl", "synth", "final"],
                        help="rtl, synth or final, once each (default rtl and synth)")
    parser.add_argument("--rtl-dir", type=Path, default=ROOT / "rtl",
                        help="RTL folder, for a patched copy")
    parser.add_argument("--output", type=Path, default=ROOT / "build" / "reset_sim")
    parser.add_argument("--top-synth", type=Path,
                        help="synthesized netlist of the block, for a patched copy "
                             "(default build/rishi_cdeq/synth/rishi_cdeq.v)")
    parser.add_argument("--top-build", type=Path, default=ROOT / "build" / "rishi_cdeq",
                        help="build folder of the block whose final netlist --level final reads")
    parser.add_argument("--stream-build", type=Path, default=ROOT / "build" / "cdeq_stream",
                        help="build folder of the partition whose final netlist --level final reads")
    parser.add_argument("--threads", type=int, help="simulator threads (default the simulator script's)")
    arguments = parser.parse_args()

    levels = arguments.level or ["rtl", "synth"]
    output = arguments.output.resolve()
    output.mkdir(parents=True, exist_ok=True)
    rtl_dir = arguments.rtl_dir.resolve()
    synthesized = dict(NETLISTS)
    if arguments.top_synth:
        synthesized["rishi_cdeq"] = [str(arguments.top_synth.resolve())] + NETLISTS["rishi_cdeq"][1:]
    stream_final = str(arguments.stream_build.resolve() / "final" / "cdeq_stream.v")
    final = {
        "rishi_cdeq":  [str(arguments.top_build.resolve() / "final" / "rishi_cdeq.v"), stream_final],
        "cdeq_stream": [stream_final],
    }
    netlists = {"synth": synthesized, "final": final}

    # Every cell of a final netlist must have a model, the swapped
    # thresholds included.
    if "final" in levels:
        for path in final["rishi_cdeq"]:
            if not Path(path).is_file():
                print(f"reset simulation: FAIL, missing final netlist {path}")
                return 1
        missing, counts = unmodelled(final["rishi_cdeq"])
        print("final netlists: " + ", ".join(f"{count} {threshold}" for threshold, count in counts.items())
              + " cell masters, " + (f"{len(missing)} without a model" if missing else "every one modelled"))
        if missing:
            for master in missing[:20]:
                print(f"    no model of {master}")
            print("reset simulation: FAIL, cells without a model")
            return 1
    if arguments.threads:
        os.environ["SIM_THREADS"] = str(arguments.threads)

    failed = 0
    started = time.monotonic()
    for level in levels:
        for run in RUNS:
            run_started = time.monotonic()
            misses, rows = simulate(level, run, rtl_dir, output, netlists)
            seconds = time.monotonic() - run_started
            verdict = "FAIL" if misses else "PASS"
            print(f"{verdict} {level:5s} {run[0]:6s} ({seconds:.1f} s)")
            for signal, checks, unknown, high in rows:
                print(f"    {signal:14s} checks {checks:6d}  unknown {unknown:4d}  high {high:6d}")
            for miss in misses[:20]:
                print(f"    {miss}")
            failed += bool(misses)

    runs = len(levels) * len(RUNS)
    seconds = time.monotonic() - started
    if failed:
        print(f"reset simulation: FAIL, {failed} of {runs} runs with a miss ({seconds:.0f} s)")
        return 1
    print(f"reset simulation: PASS, {runs} runs, no control output unknown after reset ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
