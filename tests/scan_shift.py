#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the final netlists
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SRAM_MODELS = [ROOT / "tb/models/fakeram7_128x64.sv", ROOT / "tb/models/fakeram_256x128.sv"]
TESTBENCH = ROOT / "tests/scan_shift_tb.sv"

STREAMS = 4
STREAM_CHAINS = 16
SEEDS = (11, 29)
MISMATCH_LINES = 8

# Cells without pins, dropped from the simulated copy
EMPTY_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*\s+\S+\s*\(\);\s*$")

# The kit's cell models exist in RVT only; the other Vt have the same function.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")

# Flops whose output is delayed in the copy, with their pins
FLOP_CELL = re.compile(r"\b((SDFH|DFFASRHQN|DFFHQN)x\d)_ASAP7_75t_(L|R|SL)\b")
FLOP_PINS = {
    "SDFH":      ["D", "SE", "SI", "CLK"],
    "DFFASRHQN": ["D", "RESETN", "SETN", "CLK"],
    "DFFHQN":    ["D", "CLK"],
}

# The cell models have no delay, and a flop behind a clock gate is clocked
# a delta later than one on the ungated tree, so it would take the new
# value of an ungated neighbour on the chain. Every flop output therefore
# gets a clock-to-output delay of 10 ps.
CLOCK_TO_OUTPUT = 0.010


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, port, flops, group, prefix):
        self.port = port
        self.flops = flops
        self.group = group
        self.prefix = prefix


def read_chains(report):
    chains = []
    port = None
    for line in report.read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) length (\d+)", line)
        if header:
            port = int(header.group(1))
            chains.append((port, int(header.group(2)), []))
        elif line.startswith("  ") and port is not None:
            chains[-1][2].append(line.strip().replace("\\", ""))
        elif line.strip():
            sys.exit(f"scan_sim: unparsed line in {report}: {line}")
    for port, length, flops in chains:
        if len(flops) != length:
            sys.exit(f"scan_sim: chain {port} lists {len(flops)} flops, header says {length}")
    return [(port, flops) for port, length, flops in chains]


def level_chains(level, build):
    stream = read_chains(build / "cdeq_stream/reports/scan_chains.txt")
    if level == "cdeq_stream":
        return [Chain(port, flops, 0, "dut.") for port, flops in stream]
    chains = []
    for k in range(STREAMS):
        for port, flops in stream:
            chains.append(Chain(STREAM_CHAINS * k + port, flops, k, f"dut.u_stream{k}."))
    for port, flops in read_chains(build / "rishi_cdeq/reports/scan_chains.txt"):
        chains.append(Chain(port, flops, 0, "dut."))
    return chains


# ============================================================================
# Simulation inputs
# ============================================================================

def copy_netlist(source, target, flops):
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if EMPTY_CELL.match(line):
                continue
            for match in FLOP_CELL.finditer(line):
                flops.add((match.group(1), match.group(2)))
            line = FLOP_CELL.sub(r"delayed_\1", line)
            copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", line))


def write_flops(flops, target):
    text = ["`timescale 1ns/1ps"]
    for cell, family in sorted(flops):
        inputs = FLOP_PINS[family]
        connections = ", ".join(f".{pin}({pin})" for pin in inputs)
        text += [f"module delayed_{cell} (QN, {', '.join(inputs)});",
                 f"  output QN;",
                 f"  input  {', '.join(inputs)};",
                 f"  wire   settled;",
                 f"  {cell}_ASAP7_75t_R u_cell (.QN(settled), {connections});",
                 f"  assign #{CLOCK_TO_OUTPUT} QN = settled;",
                 f"endmodule"]
    target.write_text("\n".join(text) + "\n")


def write_probes(chains, target):
    lines = ["task automatic probe_chains(input int stage);"]
    for chain in chains:
        terms = ", ".join(f"{chain.prefix}\\{name} .QN" for name in chain.flops)
        lines.append(f'  $fdisplay(strobes, "probe %0d {chain.port} %b", stage, {{{terms}}});')
    lines.append("endtask")
    target.write_text("\n".join(lines) + "\n")


def write_vectors(rows, width, target):
    digits = (width + 3) // 4
    target.write_text("".join(f"{row:0{digits}x}\n" for row in rows))


# ============================================================================
# Chain model
# ============================================================================

# A flop holds a known bit, a captured bit (flop index, inverted) or None.
def invert(value):
    if value is None:
        return None
    if value[0] == "known":
        return ("known", 1 - value[1])
    return ("captured", value[1], 1 - value[2])


def shift(state, bit):
    return [("known", bit)] + [invert(value) for value in state[:-1]]


class Checker:
    def __init__(self, chains):
        self.chains = chains
        self.misses = []
        self.flush_bits = 0
        self.unload_bits = 0
        self.probe_bits = 0
        self.changed = {}
        self.captured = {}

    def miss(self, text):
        self.misses.append(text)

    # expected port value of the chain's last flop against the strobed bit
    def compare(self, chain, value, strobed, where):
        expected = invert(value)
        if expected is None:
            return None
        if expected[0] == "known":
            if expected[1] != strobed:
                self.miss(f"chain {chain.port} {where}: scan_out {strobed}, expected {expected[1]}")
            return "known"
        captured = self.captured[chain.port][expected[1]] ^ expected[2]
        if captured != strobed:
            self.miss(f"chain {chain.port} {where}: scan_out {strobed}, flop {expected[1]} "
                      f"({chain.flops[expected[1]]}) captured {captured}")
        return "captured"

    def run(self, record, first_load, second_load):
        for chain in self.chains:
            length = len(chain.flops)
            state = [None] * length

            # load, with the head of the pattern flushed through
            for pulse, row in enumerate(first_load, start=1):
                state = shift(state, (row >> chain.port) & 1)
                strobed = (record["strobes"][(1, chain.group, pulse)] >> chain.port) & 1
                if self.compare(chain, state[-1], strobed, f"load pulse {pulse}"):
                    self.flush_bits += 1

            # flop states in report order, before and after the capture
            loaded = [1 - record["probes"][(1, chain.port)][i] for i in range(length)]
            for i, value in enumerate(state):
                if value is None:
                    self.miss(f"chain {chain.port}: flop {i} not loaded by {len(first_load)} pulses")
                elif loaded[i] != value[1]:
                    self.miss(f"chain {chain.port}: flop {i} ({chain.flops[i]}) holds {loaded[i]}, "
                              f"loaded {value[1]}")
                self.probe_bits += 1
            captured = [1 - record["probes"][(2, chain.port)][i] for i in range(length)]
            self.captured[chain.port] = captured
            root = chain.group if chain.port < STREAMS * STREAM_CHAINS else "top"
            counts = self.changed.setdefault(root, [0, 0])
            counts[0] += sum(a != b for a, b in zip(loaded, captured))
            counts[1] += length

            # unload of the capture while the second pattern loads
            state = [("captured", i, 0) for i in range(length)]
            strobed = (record["snapshot"] >> chain.port) & 1
            self.compare(chain, state[-1], strobed, "after capture")
            for pulse, row in enumerate(second_load, start=1):
                state = shift(state, (row >> chain.port) & 1)
                strobed = (record["strobes"][(2, chain.group, pulse)] >> chain.port) & 1
                kind = self.compare(chain, state[-1], strobed, f"unload pulse {pulse}")
                if kind == "known":
                    self.unload_bits += 1


# ============================================================================
# Simulation
# ============================================================================

def read_record(path, width, pulses, groups):
    record = {"strobes": {}, "probes": {}, "snapshot": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            if fields[0] == "probe":
                bits = fields[3]
                record["probes"][(int(fields[1]), int(fields[2]))] = [int(b) for b in bits]
            elif fields[0] == "0":
                record["snapshot"] = int(fields[3], 16)
            else:
                record["strobes"][(int(fields[0]), int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        except (IndexError, ValueError):
            sys.exit(f"scan_sim: unparsed strobe line in {path}: {line}")
    expected = 2 * pulses * groups
    if len(record["strobes"]) != expected or record["snapshot"] is None:
        sys.exit(f"scan_sim: {path} holds {len(record['strobes'])} strobes of {expected}")
    return record


def simulate(level, build, work, netlists, threads):
    started = time.time()
    chains = level_chains(level, build)
    width = 70 if level == "rishi_cdeq" else STREAM_CHAINS
    groups = STREAMS if level == "rishi_cdeq" else 1
    longest = max(len(chain.flops) for chain in chains)

    # Each load shifts twice the longest chain, so the head of the first
    # pattern passes every flop before the capture and the tail of the
    # second pattern leaves each chain after exactly its length.
    pulses = 2 * longest

    work.mkdir(parents=True, exist_ok=True)
    sources = [work / "delayed_flops.v"]
    flops = set()
    for name in netlists:
        copy = work / f"{name}.v"
        copy_netlist(netlists[name], copy, flops)
        sources.append(copy)
    write_flops(flops, sources[0])
    write_probes(chains, work / "probes.svh")

    generator = random.Random(f"{level}-patterns")
    first_load = [generator.getrandbits(width) for _ in range(pulses)]
    second_load = [generator.getrandbits(width) for _ in range(pulses)]

    # build
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", "scan_shift_tb", f"+define+PULSES={pulses}", f"+incdir+{work}",
               "--Mdir", str(objects), "-o", "scan_shift_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if level == "rishi_cdeq":
        command.append("+define+TOP_LEVEL")
    command += [str(TESTBENCH)] + sorted(str(p) for p in CELL_MODELS.glob("*.v"))
    command += [str(p) for p in SRAM_MODELS] + [str(p) for p in sources]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan_sim {level}: FAIL, build failed (see {work / 'build.log'})")
            return False
    built = time.time()

    # two runs from different random start states must capture alike
    captures = []
    checker = None
    for seed in SEEDS:
        run = work / f"seed_{seed}"
        run.mkdir(exist_ok=True)
        write_vectors(first_load, width, run / "first_load.hex")
        write_vectors(second_load, width, run / "second_load.hex")
        with open(run / "simulation.log", "w") as log:
            status = subprocess.run([str(objects / "scan_shift_tb"), f"+vectors={run}",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(f"scan_sim {level}: FAIL, simulation with seed {seed} exited {status}")
            return False
        record = read_record(run / "strobes.txt", width, pulses, groups)
        checker = Checker(chains)
        checker.run(record, first_load, second_load)
        captures.append(checker.captured)
        if checker.misses:
            break

    if not checker.misses and captures[0] != captures[1]:
        differing = sum(a != b for port in captures[0] for a, b in zip(captures[0][port], captures[1][port]))
        checker.miss(f"{differing} captured bits depend on the random start state (unknown)")
    for group, (changed, flops) in sorted(checker.changed.items(), key=str):
        if changed == 0:
            checker.miss(f"capture changed no flop of {'the top' if group == 'top' else f'partition {group}'}")

    # result
    flops = sum(len(chain.flops) for chain in chains)
    lengths = sorted({len(chain.flops) for chain in chains})
    changed = ", ".join(f"{'top' if group == 'top' else f'p{group}'} {c}/{n}"
                        for group, (c, n) in sorted(checker.changed.items(), key=str))
    print(f"scan_sim {level}: {len(chains)} chains, {flops} flops, lengths {lengths[0]} to {lengths[-1]}, "
          f"{pulses} pulses a load")
    print(f"  flushed bits {checker.flush_bits}, unloaded pattern bits {checker.unload_bits}, "
          f"probed flops {checker.probe_bits}")
    print(f"  capture changed {changed}; seeds {SEEDS[0]} and {SEEDS[1]}")
    print(f"  build {built - started:.0f} s, runs {time.time() - built:.0f} s")
    for text in checker.misses[:MISMATCH_LINES]:
        print(f"  miss: {text}")
    if len(checker.misses) > MISMATCH_LINES:
        print(f"  ... {len(checker.misses) - MISMATCH_LINES} more misses")
    print(f"scan_sim {level}: {'FAIL' if checker.misses else 'PASS'}")
    return not checker.misses


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the final netlists")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_sim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--level", choices=["cdeq_stream", "rishi_cdeq"], action="append")
    parser.add_argument("--stream-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    arguments = parser.parse_args()

    stream = arguments.stream_netlist or arguments.build / "cdeq_stream/final/cdeq_stream.v"
    top = arguments.top_netlist or arguments.build / "rishi_cdeq/final/rishi_cdeq.v"
    for path in (stream, top, CELL_MODELS, *SRAM_MODELS):
        if not path.exists():
            sys.exit(f"scan_sim: FAIL, missing {path}")

    passed = True
    for level in arguments.level or ["cdeq_stream", "rishi_cdeq"]:
        netlists = {"cdeq_stream": stream}
        if level == "rishi_cdeq":
            netlists["rishi_cdeq"] = top
        passed &= simulate(level, arguments.build, arguments.work / level, netlists, arguments.threads)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
