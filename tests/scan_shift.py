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

SEEDS = (11, 29)
MISMATCH_LINES = 8

# Shift pulses of every group in the activity window
WINDOW_PULSES = 256

# Launch and capture edge of each capture clock, counted from the first
# edge after scan_en falls (Rishi-CDEQ chromatic dispersion equalizer,
# sections 8.4 and 13.3). The partition testbench gives its two pulses
# itself.
CAPTURE_EDGES = {
    "clk":        (0, 1),
    "clk_sample": (12, 13),
    "clk_fabric": (12, 13),
}

# Cells without pins, dropped from the simulated copy
EMPTY_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*\s+\S+\s*\(\);\s*$")

# The kit's cell models exist in RVT only; the other Vt have the same function.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")

# ============================================================================
# Sequential cell models
# ============================================================================

# The sequential cells get zero-delay models of their Liberty function. The
# kit's models needed a clock-to-output delay on every flop against races
# behind clock gates, and the timing that this takes kept the top from
# building within 25 minutes. With registers updated by nonblocking
# assignment and the gate's latch in the clock cone, the simulator settles
# every gated clock before any register of that time step changes. The
# scan flop model also inverts a toggle on every pulse, which the capture
# check reads.
SEQUENTIAL_CELL = re.compile(r"\b((SDFH|DFFASRHQN|DFFHQN|ICG)x\w+?)_ASAP7_75t_(L|R|SL)\b")

CELL_MODEL = {
    "SDFH": """\
module model_{cell} (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  reg        toggle;

  always @(posedge CLK) begin
    QN     <= SE ? !SI : !D;
    toggle <= !toggle;
  end
endmodule
""",
    "DFFHQN": """\
module model_{cell} (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK)
    QN <= !D;
endmodule
""",
    # SETN clears the state and wins over RESETN, which presets it
    "DFFASRHQN": """\
module model_{cell} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end
endmodule
""",
    "ICG": """\
module model_{cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
""",
}


# ============================================================================
# Chain description
# ============================================================================

class Cell:
    def __init__(self, name, load, unload, clock, design):
        instance, _, flop = name.rpartition("/")
        self.name = name
        self.path = f"dut.{instance}." if instance else "dut."
        self.flop = flop
        self.root = (instance or design, clock)
        self.load = load
        self.unload = unload
        self.clock = clock

    def reference(self, signal):
        return f"{self.path}\\{self.flop} .{signal}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.group = None
        self.length = None
        self.inverted = None
        self.cells = []


# Unused spare flops are in no chain and are not checked; the description
# counts and lists them apart.
def read_description(path):
    chains = []
    chain = None
    design = None
    in_cells = False
    spare_count = 0
    spares = None
    in_spares = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if in_spares:
            if words == ["end"]:
                in_spares = False
            elif len(words) == 1:
                spares.append(words[0])
            else:
                sys.exit(f"scan_sim: unparsed line {number} in {path}: {line}")
            continue
        if chain is None:
            if words[0] == "chain" and len(words) == 2 and design:
                chain = Chain(int(words[1]))
                in_cells = False
            elif words[0] == "design":
                design = words[1]
            elif words[0] == "spare_flops" and len(words) == 3 and words[1].isdigit() and words[2] == "unused":
                spare_count = int(words[1])
            elif words == ["spares"] and spares is None:
                spares = []
                in_spares = True
            elif words[0] not in ("chains", "scan_enable", "flops", "lengths"):
                sys.exit(f"scan_sim: unparsed line {number} in {path}: {line}")
            continue
        if words == ["end"]:
            if chain.length != len(chain.cells) or chain.group is None:
                sys.exit(f"scan_sim: chain {chain.index} in {path} lists {len(chain.cells)} "
                         f"cells, length {chain.length}, or no shift clock")
            if any(cell.load ^ cell.unload != chain.inverted for cell in chain.cells):
                sys.exit(f"scan_sim: chain {chain.index} in {path}: polarities disagree with its inversion")
            chains.append(chain)
            chain = None
        elif in_cells and len(words) == 5 and words[1] in ("+", "-") and words[2] in ("+", "-"):
            chain.cells.append(Cell(words[4], words[1] == "-", words[2] == "-", words[3], design))
        elif words[0] == "shift_clock":
            phase = re.fullmatch(r"clk(_shift(\d))?", words[1])
            if not phase or words[2] != "rising":
                sys.exit(f"scan_sim: chain {chain.index} shifts on {' '.join(words[1:])}")
            chain.group = int(phase.group(2) or 0)
        elif words[0] == "length":
            chain.length = int(words[1])
        elif words[0] == "cells":
            in_cells = True
        elif words[0] == "inverted" and words[1] in ("yes", "no"):
            chain.inverted = words[1] == "yes"
        elif words[0] in ("scan_in", "scan_out") and words[1] == f"{words[0]}[{chain.index}]":
            continue
        elif (words[0] == "leaf_runs" and len(words) == 6 and words[1].isdigit()
              and words[3].isdigit() and words[2:3] + words[4:] == ["over", "clock-tree", "leaves"]):
            # the order by clock-tree leaf, which the description itself checks
            continue
        else:
            sys.exit(f"scan_sim: unparsed line {number} in {path}: {line}")
    if chain is not None or in_spares or not chains:
        sys.exit(f"scan_sim: {path} ends inside a block or holds no chain")
    if [chain.index for chain in chains] != list(range(len(chains))):
        sys.exit(f"scan_sim: chains in {path} are not numbered 0 to {len(chains) - 1}")
    if len(spares or []) != spare_count:
        sys.exit(f"scan_sim: {path} counts {spare_count} unused spare flops and lists {len(spares or [])}")
    return chains, spare_count


# ============================================================================
# Simulation inputs
# ============================================================================

def copy_netlist(source, target, cells):
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if EMPTY_CELL.match(line):
                continue
            for match in SEQUENTIAL_CELL.finditer(line):
                cells.add((match.group(1), match.group(2)))
            line = SEQUENTIAL_CELL.sub(r"model_\1", line)
            copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", line))


def write_models(cells, target):
    text = ["`timescale 1ps/1ps", ""]
    for cell, family in sorted(cells):
        text.append(CELL_MODEL[family].format(cell=cell))
    target.write_text("\n".join(text))


def write_groups(chains, width, groups, target):
    masks = [sum(1 << chain.index for chain in chains if chain.group == group) for group in range(groups)]
    values = ", ".join(f"{width}'h{mask:x}" for mask in masks)
    target.write_text(f"localparam logic [WIDTH-1:0] GROUP_MASK [GROUPS] = '{{{values}}};\n")


def write_probes(chains, target):
    def concatenation(chain, signal):
        return "{" + ", ".join(cell.reference(signal) for cell in chain.cells) + "}"

    lines = ["task automatic probe_toggles();"]
    for chain in chains:
        lines.append(f'  $fdisplay(strobes, "toggles %0d {chain.index} %b", $time, {concatenation(chain, "toggle")});')
    lines += ["endtask", "", "task automatic probe_chains(input int stage);"]
    for chain in chains:
        lines.append(f'  $fdisplay(strobes, "state %0d {chain.index} %b", stage, {concatenation(chain, "QN")});')
    lines += ["  probe_toggles();", "endtask", "", "task automatic probe_enables();"]
    for chain in chains:
        lines.append(f'  $fdisplay(strobes, "enables {chain.index} %b", {concatenation(chain, "SE")});')
    lines.append("endtask")
    target.write_text("\n".join(lines) + "\n")


def write_vectors(rows, width, target):
    digits = (width + 3) // 4
    target.write_text("".join(f"{row:0{digits}x}\n" for row in rows))


def read_record(path, pulses, groups):
    record = {"strobes": {}, "state": {}, "toggles": {}, "enables": {}, "edges": {},
              "fall": None, "snapshot": None}
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "strobe":
                record["strobes"][(int(fields[1]), int(fields[2]), int(fields[3]))] = int(fields[4], 16)
            elif kind == "state":
                record["state"][(int(fields[1]), int(fields[2]))] = [int(bit) for bit in fields[3]]
            elif kind == "toggles":
                record["toggles"].setdefault(int(fields[2]), []).append((int(fields[1]), int(fields[3], 2)))
            elif kind == "enables":
                record["enables"][int(fields[1])] = [int(bit) for bit in fields[2]]
            elif kind == "edge":
                record["edges"].setdefault(fields[1], []).append(int(fields[2]))
            elif kind == "fall":
                record["fall"] = int(fields[1])
            elif kind == "snapshot":
                record["snapshot"] = int(fields[1], 16)
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            sys.exit(f"scan_sim: unparsed record line in {path}: {line[:120]}")
    expected = 2 * pulses * groups
    if len(record["strobes"]) != expected or record["snapshot"] is None or record["fall"] is None:
        sys.exit(f"scan_sim: {path} holds {len(record['strobes'])} strobes of {expected}, "
                 f"or no snapshot or scan_en fall")
    return record


# ============================================================================
# Switching activity
# ============================================================================

SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)"
                      r" \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_FRAME = re.compile(r"^\s*(\(INSTANCE \S+|\(NET|\))$")
SAIF_HEADER = re.compile(r"^(// .*|\(SAIFILE|\(SAIFVERSION \S+\)|\(DIRECTION \S+\)|\(PROGRAM_NAME .*\)"
                         r"|\(DIVIDER / \)|\(TIMESCALE 1ps\))$")


def write_activity(raw, strobes, target):
    """Rewrites the simulator's SAIF to cover the window alone. The writer
    counts T1 and TC from the window's start but gives the whole run as
    DURATION, so DURATION becomes the window and T0 its rest. It also
    counts a net that is high when the window opens as one transition,
    which errs high by at most one transition a window."""
    window = None
    for line in strobes.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["window"] and len(fields) == 3:
            window = int(fields[2]) - int(fields[1])
    if not window or window <= 0:
        sys.exit(f"scan_sim: no activity window in {strobes}")

    nets = 0
    with open(raw) as source, open(target.with_suffix(".partial"), "w") as copy:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            net = SAIF_NET.match(line)
            if net:
                indent, name = net.group(1, 2)
                high, tristate, unknown = (int(value) for value in net.group(4, 5, 6))
                if high > window or tristate or unknown:
                    sys.exit(f"scan_sim: {raw} line {number}: {name} is high {high} ps, "
                             f"Z {tristate} ps, X {unknown} ps in a {window} ps window")
                copy.write(f"{indent}({name} (T0 {window - high}) (T1 {high}) (TZ 0) (TX 0) "
                           f"(TB {net.group(7)}) (TC {net.group(8)}))\n")
                nets += 1
            elif line.startswith("(DURATION "):
                copy.write(f"(DURATION {window})\n")
            elif SAIF_FRAME.match(line) or SAIF_HEADER.match(line):
                copy.write(line + "\n")
            else:
                sys.exit(f"scan_sim: unparsed line {number} in {raw}: {line[:120]}")
    if nets == 0:
        sys.exit(f"scan_sim: no nets in {raw}")
    target.with_suffix(".partial").rename(target)
    return window, nets


# ============================================================================
# Checks
# ============================================================================

# Flop i (from 1) holds b(p - i + 1) ^ load(i) after p pulses that shifted
# in b(1) to b(p), and scan_out shows its state ^ unload(i) when i is the
# last. load ^ unload is the same for every cell of a chain.
class Checker:
    def __init__(self, chains, first_load, second_load, pulses):
        self.chains = chains
        self.first_load = first_load
        self.second_load = second_load
        self.pulses = pulses
        self.misses = []
        self.flush_bits = 0
        self.unload_bits = 0
        self.capture_pulses = 0
        self.probe_bits = 0
        self.captured = {}
        self.roots = {}
        self.edges = {}

    def miss(self, text):
        self.misses.append(text)

    def run(self, record):
        for chain in self.chains:
            self.check_load(chain, record)
            self.check_capture(chain, record)
            self.check_unload(chain, record)

    def bit(self, rows, pulse, chain):
        return (rows[pulse - 1] >> chain.index) & 1

    def strobe(self, record, load, chain, pulse):
        return (record["strobes"][(load, chain.group, pulse)] >> chain.index) & 1

    # ------------------------------------------------------------ load
    def check_load(self, chain, record):
        length = len(chain.cells)
        last = chain.cells[-1]
        for pulse in range(length, self.pulses + 1):
            expected = self.bit(self.first_load, pulse - length + 1, chain) ^ last.load ^ last.unload
            strobed = self.strobe(record, 1, chain, pulse)
            if strobed != expected:
                self.miss(f"chain {chain.index} load pulse {pulse}: scan_out {strobed}, expected {expected}")
            self.flush_bits += 1

        loaded = [1 - bit for bit in record["state"][(1, chain.index)]]
        for i, cell in enumerate(chain.cells, start=1):
            expected = self.bit(self.first_load, self.pulses - i + 1, chain) ^ cell.load
            if loaded[i - 1] != expected:
                self.miss(f"chain {chain.index}: cell {i} ({cell.name}) holds {loaded[i - 1]}, "
                          f"loaded {expected}")
            self.probe_bits += 1

    # ------------------------------------------------------------ capture
    # Every cell pulses only on the launch and capture edges of its capture
    # clock, with scan enable low. A functional clock gate may hold a cell,
    # but every root must pulse on both edges. The toggles are probed after
    # the load, 1 ps after every clock edge while scan_en is low, and after
    # the capture, so a change between two probes is a pulse at the edges
    # between them.
    def check_capture(self, chain, record):
        length = len(chain.cells)
        loaded = [1 - bit for bit in record["state"][(1, chain.index)]]
        captured = [1 - bit for bit in record["state"][(2, chain.index)]]
        self.captured[chain.index] = captured
        enables = record["enables"].get(chain.index, [])
        probes = sorted(record["toggles"][chain.index])

        pulses = [[] for _ in chain.cells]
        for (start, before), (end, after) in zip(probes, probes[1:]):
            changed = before ^ after
            while changed:
                bit = changed.bit_length() - 1
                changed ^= 1 << bit
                pulses[length - 1 - bit].append((start, end))

        for i, cell in enumerate(chain.cells):
            root = self.roots.setdefault(cell.root, {"cells": 0, "launch": 0, "capture": 0, "changed": 0})
            root["cells"] += 1
            root["changed"] += loaded[i] != captured[i]
            where = f"chain {chain.index} cell {i + 1} ({cell.name})"
            if len(enables) != length or enables[i]:
                self.miss(f"{where}: scan enable high or not probed in capture")
            edges = self.capture_edges(record, cell.clock)
            if edges is None:
                continue
            for start, end in pulses[i]:
                at = [edge for edge in edges if start < edge < end]
                if not at:
                    self.miss(f"{where}: pulse between {start} and {end} ps, off the {cell.clock} "
                              f"edges {list(edges)}")
                root["launch"] += edges[0] in at
                root["capture"] += edges[1] in at
                self.capture_pulses += 1

    def capture_edges(self, record, clock):
        if clock not in self.edges:
            self.edges[clock] = self.find_edges(record, clock)
        return self.edges[clock]

    def find_edges(self, record, clock):
        if clock not in CAPTURE_EDGES:
            self.miss(f"no capture edges known for clock {clock}")
            return None
        fall = record["fall"]
        edges = sorted(record["edges"].get(clock, []))
        if fall in edges:
            self.miss(f"scan_en fell on a {clock} edge at {fall} ps")
            return None
        later = [edge for edge in edges if edge > fall]
        launch, capture = CAPTURE_EDGES[clock]
        if len(later) <= capture:
            self.miss(f"only {len(later)} {clock} edges after scan_en fell")
            return None
        return later[launch], later[capture]

    # ------------------------------------------------------------ unload
    def check_unload(self, chain, record):
        length = len(chain.cells)
        captured = self.captured[chain.index]
        strobed = (record["snapshot"] >> chain.index) & 1
        if strobed != captured[-1] ^ chain.cells[-1].unload:
            self.miss(f"chain {chain.index} after capture: scan_out {strobed}, cell {length} captured "
                      f"{captured[-1]}")
        for pulse in range(1, self.pulses + 1):
            strobed = self.strobe(record, 2, chain, pulse)
            if pulse < length:
                cell = chain.cells[length - pulse - 1]
                expected = captured[length - pulse - 1] ^ cell.unload
                if strobed != expected:
                    self.miss(f"chain {chain.index} unload pulse {pulse}: scan_out {strobed}, "
                              f"cell {length - pulse} ({cell.name}) captured {captured[length - pulse - 1]}")
            else:
                last = chain.cells[-1]
                expected = self.bit(self.second_load, pulse - length + 1, chain) ^ last.load ^ last.unload
                if strobed != expected:
                    self.miss(f"chain {chain.index} unload pulse {pulse}: scan_out {strobed}, "
                              f"expected {expected}")
                self.unload_bits += 1

    def check_roots(self):
        for (instance, clock), counts in sorted(self.roots.items()):
            if counts["launch"] == 0 or counts["capture"] == 0:
                self.miss(f"root {instance} {clock}: {counts['launch']} cells pulsed at launch, "
                          f"{counts['capture']} at capture")
            if counts["changed"] == 0:
                self.miss(f"root {instance} {clock}: capture changed no cell")


# ============================================================================
# Simulation
# ============================================================================

def simulate(level, chains, work, netlists, threads):
    started = time.time()
    top = level == "rishi_cdeq"
    width = len(chains)
    groups = max(chain.group for chain in chains) + 1
    longest = max(len(chain.cells) for chain in chains)

    # Each load shifts twice the longest chain, so the head of the first
    # pattern passes every flop before the capture and the tail of the
    # second pattern leaves each chain after exactly its length.
    pulses = 2 * longest
    if 2 * WINDOW_PULSES > pulses:
        sys.exit(f"scan_sim: the activity window of {WINDOW_PULSES} pulses outlasts half a load")

    work.mkdir(parents=True, exist_ok=True)
    activity = work / "activity.saif"
    activity_source = activity.with_suffix(".source")
    activity.unlink(missing_ok=True)
    activity_source.unlink(missing_ok=True)
    sources = [work / "cell_models.v"]
    cells = set()
    for name in netlists:
        copy = work / f"{name}.v"
        copy_netlist(netlists[name], copy, cells)
        sources.append(copy)
    write_models(cells, sources[0])
    write_groups(chains, width, groups, work / "groups.svh")
    write_probes(chains, work / "probes.svh")

    generator = random.Random(f"{level}-patterns")
    first_load = [generator.getrandbits(width) for _ in range(pulses)]
    second_load = [generator.getrandbits(width) for _ in range(pulses)]

    # build
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", "scan_shift_tb", f"+define+PULSES={pulses}", f"+define+WIDTH={width}",
               f"+define+GROUPS={groups}", f"+define+WINDOW={WINDOW_PULSES}", f"+incdir+{work}",
               "--trace-saif", "--trace-underscore",
               "--Mdir", str(objects), "-o", "scan_shift_tb",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    if top:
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
        record = read_record(run / "strobes.txt", pulses, groups)
        checker = Checker(chains, first_load, second_load, pulses)
        checker.run(record)
        checker.check_roots()
        captures.append(checker.captured)
        if checker.misses:
            break

    if not checker.misses and captures[0] != captures[1]:
        differing = sum(a != b for index in captures[0] for a, b in zip(captures[0][index], captures[1][index]))
        checker.miss(f"{differing} captured bits depend on the random start state")

    # activity of a third run, written only when the shift checks pass
    window = None
    if not checker.misses:
        run = work / "activity"
        run.mkdir(exist_ok=True)
        write_vectors(first_load, width, run / "first_load.hex")
        write_vectors(second_load, width, run / "second_load.hex")
        raw = run / "simulation.saif"
        raw.unlink(missing_ok=True)
        with open(run / "simulation.log", "w") as log:
            status = subprocess.run([str(objects / "scan_shift_tb"), f"+vectors={run}", f"+activity={raw}",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{SEEDS[0]}"],
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not raw.is_file():
            print(f"scan_sim {level}: FAIL, activity run exited {status} or wrote no {raw}")
            return False
        window, nets = write_activity(raw, run / "strobes.txt", activity)
        raw.unlink()
        activity_source.write_text("".join(f"netlist {name} {path.resolve()} {path.stat().st_mtime_ns}\n"
                                           for name, path in netlists.items())
                                   + f"window {window} {WINDOW_PULSES}\n")

    # result
    flops = sum(len(chain.cells) for chain in chains)
    lengths = sorted({len(chain.cells) for chain in chains})
    print(f"scan_sim {level}: {len(chains)} chains, {flops} flops, lengths {lengths[0]} to {lengths[-1]}, "
          f"{pulses} pulses a load")
    print(f"  flushed bits {checker.flush_bits}, unloaded pattern bits {checker.unload_bits}, "
          f"probed flops {checker.probe_bits}, capture pulses {checker.capture_pulses}")
    for (instance, clock), counts in sorted(checker.roots.items()):
        print(f"  root {instance:<11} {clock:<11} cells {counts['cells']:>5}, pulsed at launch "
              f"{counts['launch']:>5}, at capture {counts['capture']:>5}, changed {counts['changed']:>5}")
    print(f"  seeds {' and '.join(str(seed) for seed in SEEDS[:len(captures)])}")
    if window:
        print(f"  activity {activity}: {nets} nets over {window} ps, {WINDOW_PULSES} pulses of every group")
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
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--level", choices=["cdeq_stream", "rishi_cdeq"], action="append")
    parser.add_argument("--stream-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--stream-scan", type=Path)
    parser.add_argument("--top-scan", type=Path)
    parser.add_argument("--top-build", type=Path,
                        help="build folder of the top, such as that of an ECO (default BUILD/rishi_cdeq)")
    parser.add_argument("--stream-build", type=Path,
                        help="build folder of the partition, such as that of an ECO (default BUILD/cdeq_stream)")
    arguments = parser.parse_args()

    top_build = arguments.top_build or arguments.build / "rishi_cdeq"
    stream_build = arguments.stream_build or arguments.build / "cdeq_stream"
    stream = arguments.stream_netlist or stream_build / "final/cdeq_stream.v"
    top = arguments.top_netlist or top_build / "final/rishi_cdeq.v"
    descriptions = {
        "cdeq_stream": arguments.stream_scan or stream_build / "views/cdeq_stream.scan",
        "rishi_cdeq":  arguments.top_scan or top_build / "views/rishi_cdeq.scan",
    }
    levels = arguments.level or ["cdeq_stream", "rishi_cdeq"]
    needed = [stream, CELL_MODELS, *SRAM_MODELS] + [descriptions[level] for level in levels]
    if "rishi_cdeq" in levels:
        needed.append(top)
    for path in needed:
        if not path.exists():
            sys.exit(f"scan_sim: FAIL, missing {path}")

    passed = True
    for level in levels:
        netlists = {"cdeq_stream": stream}
        if level == "rishi_cdeq":
            netlists["rishi_cdeq"] = top
        chains, spare_flops = read_description(descriptions[level])
        print(f"scan_sim {level}: {spare_flops} unused spare flops left out of the chains")
        passed &= simulate(level, chains, arguments.work / level, netlists, arguments.threads)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
