#!/usr/bin/env python3
# ============================================================================
# scan_description.py : scan chain description from a final DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_IN     = "scan_in"
SCAN_OUT    = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCK_PIN   = "clk"
SCAN_CELL   = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERT_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATE_CELL   = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
SPARE_PREFIX = "spare_"

# Shift phase and capture clock of each clock controller of the top. The
# top's own sample and fabric roots shift on phase 0, partition k on
# phase k.
CONTROLLER = re.compile(r"^u_shift_clock\.(u_ctrl_\w+)\.u_merge$")
CONTROLLER_CLOCKS = {
    "u_ctrl_stream0": ("clk_shift0", "clk_sample"),
    "u_ctrl_stream1": ("clk_shift1", "clk_sample"),
    "u_ctrl_stream2": ("clk_shift2", "clk_sample"),
    "u_ctrl_stream3": ("clk_shift3", "clk_sample"),
    "u_ctrl_sample":  ("clk_shift0", "clk_sample"),
    "u_ctrl_fabric":  ("clk_shift0", "clk_fabric"),
}


class ScanError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


# ============================================================================
# DEF connectivity
# ============================================================================

class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.masters = {}
        self.directions = {}
        self.nets = {}
        self.net_of = {}
        self.read(path)

    def read(self, path):
        section = None
        name = None
        collecting = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue

                # section boundaries
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "DESIGN" and section is None:
                    self.name = words[1]
                    continue

                if section == "COMPONENTS" and words[0] == "-":
                    self.masters[words[1]] = words[2]
                elif section == "PINS":
                    if words[0] == "-":
                        name = words[1]
                    if "DIRECTION" in words:
                        self.directions[name] = words[words.index("DIRECTION") + 1]
                elif section == "NETS":
                    # connections up to the first option or the end of the net
                    if words[0] == "-":
                        name = words[1]
                        words = words[2:]
                        collecting = True
                    elif not collecting:
                        continue
                    stop = len(words)
                    for mark in ("+", ";"):
                        if mark in words:
                            stop = min(stop, words.index(mark))
                            collecting = False
                    self.add_connections(name, words[:stop])

        if self.name is None or not self.masters or not self.nets:
            raise ScanError(f"{path}: no DESIGN, COMPONENTS or NETS section")

    def add_connections(self, net, words):
        terms = self.nets.setdefault(net, [])
        for i in range(0, len(words) - 3, 4):
            if words[i] != "(" or words[i + 3] != ")":
                raise ScanError(f"{self.path}: unparsed connection in net {net}: {' '.join(words)}")
            term = (words[i + 1], words[i + 2])
            terms.append(term)
            self.net_of[term] = net
        if len(words) % 4:
            raise ScanError(f"{self.path}: unparsed connection in net {net}: {' '.join(words)}")

    def is_driver(self, term):
        instance, pin = term
        if instance == "PIN":
            return self.directions.get(pin) == "INPUT"
        return pin in OUTPUT_PINS and instance in self.masters

    def driver(self, net):
        drivers = [term for term in self.nets.get(net, []) if self.is_driver(term)]
        if len(drivers) != 1:
            raise ScanError(f"net {bare(net)} has {len(drivers)} drivers")
        return drivers[0]

    # Spare cells whose outputs reach nothing but the inputs of unused
    # spares. A tie cell stays unused while every load of its net is one.
    def unused_spares(self):
        spares = {name for name in self.masters if name.startswith(SPARE_PREFIX)}
        loads = {name: set() for name in spares}
        for terms in self.nets.values():
            for instance, pin in terms:
                if instance in spares and pin in OUTPUT_PINS:
                    loads[instance].update(other for other, _ in terms if other != instance)
        unused = set(spares)
        changed = True
        while changed:
            changed = False
            for name in sorted(unused):
                if any(load not in unused for load in loads[name]):
                    unused.discard(name)
                    changed = True
        return unused

    def kind(self, instance):
        master = self.masters[instance]
        if SCAN_CELL.match(master):
            return "scan"
        if BUFFER_CELL.match(master):
            return "buffer"
        if INVERT_CELL.match(master):
            return "inverter"
        if GATE_CELL.match(master):
            return "gate"
        return master


# ============================================================================
# Chain tracing
# ============================================================================

class Tracer:
    def __init__(self, design, partitions):
        self.design = design
        self.partitions = partitions
        self.clock_roots = {}

    # chain ends reached from a net through buffers and inverters
    def sinks(self, net, inversions=0, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            raise ScanError(f"buffer loop at net {bare(net)}")
        seen.add(net)
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith(SCAN_OUT + "["):
                    found.append(("port", pin, inversions))
                continue
            kind = self.design.kind(instance)
            master = self.design.masters[instance]
            if kind == "scan" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = self.design.net_of.get((instance, "Y"))
                if output is not None:
                    found += self.sinks(output, inversions + (kind == "inverter"), seen)
            elif master in self.partitions and pin.startswith(SCAN_IN + "["):
                found.append(("partition", (instance, pin), inversions))
        return found

    def trace(self, index):
        port = f"{SCAN_IN}[{index}]"
        net = self.design.net_of.get(("PIN", port))
        if net is None:
            raise ScanError(f"{port} is not connected")
        cells = []
        visited = set()
        inversions = 0
        while True:
            found = self.sinks(net)
            where = cells[-1][0] if cells else port
            if len(found) == 0:
                raise ScanError(f"chain {index} breaks after {bare(where)} at net {bare(net)}")
            if len(found) > 1:
                ends = ", ".join(bare(str(end[1])) for end in found)
                raise ScanError(f"chain {index} forks after {bare(where)} to {ends}")
            kind, end, hops = found[0]
            inversions += hops

            if kind == "port":
                if end != f"{SCAN_OUT}[{index}]":
                    raise ScanError(f"chain {index} from {port} ends at {end}")
                return cells, inversions

            # A closed ring can't be reached from a scan input, since every SI
            # pin lies on one net; its flops are found as flops in no chain.
            if kind == "flop":
                if end in visited:
                    raise ScanError(f"chain {index} loops back to {bare(end)}")
                visited.add(end)
                # stored value after the SI pin, then QN inverts
                cells.append((end, inversions, None))
                inversions += 1
                net = self.design.net_of.get((end, "QN"))
                if net is None:
                    raise ScanError(f"chain {index} ends on {bare(end)}, whose QN is open")
                continue

            # a partition chain, taken whole from the partition's own trace
            instance, pin = end
            if instance in visited:
                raise ScanError(f"chain {index} passes {instance} twice")
            visited.add(instance)
            inner = self.partitions[self.design.masters[instance]]
            segment = inner["chains"].get(pin)
            if segment is None:
                raise ScanError(f"chain {index} enters {instance} at {pin}, which starts no chain")
            for flop, offset, _, _ in segment["cells"]:
                cells.append((f"{instance}/{flop}", inversions + offset, instance))
            inversions += segment["inversions"]
            net = self.design.net_of.get((instance, segment["scan_out"]))
            if net is None:
                raise ScanError(f"chain {index} leaves {instance} at an open {segment['scan_out']}")

    # clock root of a clock pin, through buffers, inverters and clock gates
    def clock_root(self, term):
        net = self.design.net_of.get(term)
        if net is None:
            raise ScanError(f"clock pin {bare(term[0])}/{term[1]} is open")
        if net in self.clock_roots:
            return self.clock_roots[net]
        instance, pin = self.design.driver(net)
        if instance == "PIN":
            root = (pin, 0)
        else:
            kind = self.design.kind(instance)
            if kind in ("buffer", "inverter"):
                upstream, inversions = self.clock_root((instance, "A"))
                root = (upstream, inversions + (kind == "inverter"))
            elif kind == "gate":
                root = self.clock_root((instance, "CLK"))
            else:
                root = (instance, 0)
        self.clock_roots[net] = root
        return root

    # scan-enable pins reached from the port, with their polarity
    def enable_pins(self):
        net = self.design.net_of.get(("PIN", SCAN_ENABLE))
        if net is None:
            raise ScanError(f"{SCAN_ENABLE} is not connected")
        pins = {}
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for instance, pin in self.design.nets[net]:
                if instance == "PIN":
                    continue
                kind = self.design.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = self.design.net_of.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
                else:
                    pins[(instance, pin)] = inversions % 2
        return pins


# shift clock, edge and capture clock of a clock root
def root_clocks(root, level_ports):
    name, inversions = root
    edge = "falling" if inversions % 2 else "rising"
    if name in level_ports:
        return name, edge, name
    match = CONTROLLER.match(name)
    if match and match.group(1) in CONTROLLER_CLOCKS:
        shift, capture = CONTROLLER_CLOCKS[match.group(1)]
        return shift, edge, capture
    raise ScanError(f"clock root {bare(name)} is neither a port nor a shift-clock controller")


# ============================================================================
# Level
# ============================================================================

def describe(design, partitions):
    tracer = Tracer(design, partitions)
    ports = sorted(int(re.fullmatch(rf"{SCAN_IN}\[(\d+)\]", pin).group(1))
                   for pin in design.directions if re.fullmatch(rf"{SCAN_IN}\[\d+\]", pin))
    if not ports:
        raise ScanError(f"{design.name} has no {SCAN_IN} ports")
    enables = tracer.enable_pins()

    chains = {}
    for index in ports:
        cells, inversions = tracer.trace(index)
        if not cells:
            raise ScanError(f"chain {index} holds no scan flop")

        # scan enable and clocks of every member
        shift_clocks = set()
        members = []
        for name, offset, instance in cells:
            if instance is None:
                polarity = enables.get((name, "SE"))
                shift, edge, capture = root_clocks(tracer.clock_root((name, "CLK")), design.directions)
            else:
                polarity = enables.get((instance, SCAN_ENABLE))
                shift, edge, capture = root_clocks(tracer.clock_root((instance, CLOCK_PIN)), design.directions)
            if polarity is None:
                raise ScanError(f"chain {index}: {bare(name)} is not enabled from {SCAN_ENABLE}")
            if polarity:
                raise ScanError(f"chain {index}: {bare(name)} takes {SCAN_ENABLE} inverted")
            shift_clocks.add((shift, edge))
            members.append((name, offset, instance, capture))
        # clock-tree leaf of each of the level's own flops: the net on its
        # clock pin; a run is a stretch of the chain on one leaf
        leaves = [design.net_of.get((name, "CLK")) for name, _, instance, _ in members if instance is None]
        runs = sum(1 for i, leaf in enumerate(leaves) if i == 0 or leaf != leaves[i - 1])
        if len(shift_clocks) != 1:
            listed = ", ".join(f"{clock} {edge}" for clock, edge in sorted(shift_clocks))
            raise ScanError(f"chain {index} shifts on more than one clock: {listed}")

        chains[f"{SCAN_IN}[{index}]"] = {
            "index":      index,
            "scan_out":   f"{SCAN_OUT}[{index}]",
            "clock":      shift_clocks.pop(),
            "cells":      members,
            "inversions": inversions,
            "leaves":     len(set(leaves)),
            "runs":       runs,
        }

    # every scan flop on exactly one chain, unused spares apart
    spares = design.unused_spares()
    members = {name for chain in chains.values() for name, _, instance, _ in chain["cells"] if instance is None}
    stray = [name for name, master in design.masters.items()
             if SCAN_CELL.match(master) and name not in members and name not in spares]
    if stray:
        raise ScanError(f"{len(stray)} scan flops in no chain, first {bare(stray[0])}")
    spare_flops = [name for name in spares if SCAN_CELL.match(design.masters[name])]
    for instance, master in design.masters.items():
        if master in partitions:
            spare_flops += [f"{instance}/{flop}" for flop in partitions[master]["spare_flops"]]
    return chains, sorted(spare_flops)


# ============================================================================
# Output
# ============================================================================

HEADER = """\
# Generated by flow/common/scan_description.py from {sources}.
# Do not edit.
#
# One block for each chain, with its cells in shift order from scan_in.
# The load column tells whether a cell's state (the value that it takes
# from D in capture) equals the bit shifted in at scan_in (+) or its
# complement (-) once that bit has reached it. The unload column tells the
# same for the bit that leaves at scan_out. The clock column names the
# cell's capture clock. "inverted yes" means that a bit leaves scan_out as
# the complement of the bit shifted in. The scan enable is active high.
# leaf_runs counts the stretches of a chain's own flops that share one
# clock-tree leaf net; it equals the leaves' count where the chain leaves
# each leaf only once. A chain that passes a partition has none here.
# spare_flops counts the unused spare scan flops (output open), which are
# in no chain and are listed in the spares block at the end.
"""


def write(design, chains, spare_flops, sources, target):
    lengths = [len(chain["cells"]) for chain in chains.values()]
    lines = ["# " + "=" * 76,
             f"# {target.name} : scan chains of {design.name}",
             "# " + "=" * 76,
             HEADER.format(sources=", ".join(sources)).rstrip("\n"),
             "",
             f"design       {design.name}",
             f"chains       {len(chains)}",
             f"scan_enable  {SCAN_ENABLE}",
             f"flops        {sum(lengths)}",
             f"lengths      {min(lengths)} to {max(lengths)}",
             f"spare_flops  {len(spare_flops)} unused"]
    for chain in sorted(chains.values(), key=lambda chain: chain["index"]):
        total = chain["inversions"]
        clock, edge = chain["clock"]
        lines += ["",
                  f"chain {chain['index']}",
                  f"  scan_in      {SCAN_IN}[{chain['index']}]",
                  f"  scan_out     {chain['scan_out']}",
                  f"  shift_clock  {clock} {edge}",
                  f"  length       {len(chain['cells'])}",
                  f"  inverted     {'yes' if total % 2 else 'no'}"]
        if chain["leaves"]:
            lines.append(f"  leaf_runs    {chain['runs']} over {chain['leaves']} clock-tree leaves")
        lines += [f"  cells"]
        for position, (name, inversions, _, capture) in enumerate(chain["cells"], start=1):
            load = "-" if inversions % 2 else "+"
            unload = "-" if (total - inversions) % 2 else "+"
            lines.append(f"    {position:<4} {load} {unload}  {capture:<10}  {bare(name)}")
        lines.append("end")
    if spare_flops:
        lines += ["", "spares"] + [f"  {bare(name)}" for name in spare_flops] + ["end"]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    return lengths


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan chain description from a final DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--partition", type=Path, action="append", default=[],
                        help="final DEF of a partition placed in this level")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--leaf-order", action="store_true",
                        help="fail unless every chain leaves each clock-tree leaf only once")
    arguments = parser.parse_args()

    try:
        partitions = {}
        for path in arguments.partition:
            inner = Design(path)
            inner_chains, inner_spares = describe(inner, {})
            partitions[inner.name] = {"chains": inner_chains, "spare_flops": inner_spares}
        design = Design(arguments.def_file)
        chains, spare_flops = describe(design, partitions)
    except (OSError, ScanError) as error:
        print(f"scan description: FAIL, {error}")
        sys.exit(1)

    sources = [path.name for path in [arguments.def_file, *arguments.partition]]
    lengths = write(design, chains, spare_flops, sources, arguments.output)
    own = [chain for chain in chains.values() if chain["leaves"]]
    print(f"scan description {design.name}: {len(chains)} chains, {sum(lengths)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}, written to {arguments.output}")
    print(f"scan description {design.name}: {len(own)} own chains, "
          f"{sum(chain['runs'] for chain in own)} leaf runs over "
          f"{sum(chain['leaves'] for chain in own)} chain leaves")
    print(f"scan description {design.name}: {len(spare_flops)} unused spare flops left out of the chains")

    if arguments.leaf_order:
        broken = [chain for chain in own if chain["runs"] != chain["leaves"]]
        for chain in sorted(broken, key=lambda chain: chain["index"]):
            print(f"scan description: chain {chain['index']} has {chain['runs']} leaf runs "
                  f"over {chain['leaves']} leaves")
        if broken or not own:
            print(f"scan description: FAIL, {len(broken)} chains not ordered by clock-tree leaf"
                  if own else "scan description: FAIL, no own chain to judge")
            sys.exit(1)
        print(f"scan description {design.name}: PASS, every chain leaves each clock-tree leaf once")


if __name__ == "__main__":
    main()
