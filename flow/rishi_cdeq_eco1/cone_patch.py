#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : functional patch from two synthesized netlists
# ============================================================================
"""Compare the synthesized netlists of the base and the patched RTL register
by register, and write the changed fan-in cones as a patch for the routed
base database."""

import argparse
import collections
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Cells that end a cone: registers, clock gates, SRAMs and the partitions.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|cdeq_stream)")
CLOCK_PINS = {"CLK", "clk", "clk_in"}
FANOUT_LIMIT = 24


# ------------------------------------------------------------ liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and "direction : output" in pin.group(2):
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        expression = "MASK"
    code = compile(expression, text, "eval")
    return code


# ------------------------------------------------------------ netlist
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise SystemExit("cone_patch: assign statements are not handled: " + statement)
            else:
                self.instance(statement)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+|[^;\\]+|;", body):
            if token.group(0) == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(token.group(0))

    def declare(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(\S+)", rest)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports["%s[%d]" % (name, bit)] = direction
        else:
            self.ports[rest.strip()] = direction

    def instance(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("cone_patch: unparsed statement: " + statement[:120])
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [clean(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin.group(1), len(bits) - 1 - index)] = bit or None
            else:
                pins[pin.group(1)] = clean(value) or None
        self.cells[name] = (master, pins)

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master in FUNCTIONS:
            return base in FUNCTIONS[master]
        return base in OUTPUT_PINS.get(master, set()) or base in ("QN", "Q", "GCLK")

    def boundary(self, name):
        return name == "" or bool(BOUNDARY.match(self.cells[name][0])) or name in KEPT

    def rename(self, names):
        self.cells = {names.get(name, name): value for name, value in self.cells.items()}
        self.driver = {net: (names.get(cell, cell), pin) for net, (cell, pin) in self.driver.items()}
        for net, loads in self.loads.items():
            self.loads[net] = [(names.get(cell, cell), pin) for cell, pin in loads]


# A register's name ends in the kind of register that synthesis inferred
# (u.q$_SDFF_PP0_), which changes when only its reset or enable changes.
KIND = re.compile(r"\$_[A-Za-z0-9_]*_$")


def same_registers(base, new):
    """Names of the new netlist's registers that stand in the base under
    another kind, mapped to their base names."""
    def by_stem(netlist):
        stems = collections.defaultdict(list)
        for name in netlist.cells:
            if name and netlist.boundary(name):
                stems[KIND.sub("", name)].append(name)
        return stems
    base_stems = by_stem(base)
    names = {}
    for stem, found in by_stem(new).items():
        if len(found) != 1 or len(base_stems.get(stem, [])) != 1:
            continue
        if found[0] != base_stems[stem][0] and found[0] not in base.cells:
            names[found[0]] = base_stems[stem][0]
    return names


def layout_registers(netlist, places):
    """Names of the netlist's registers that the routed base holds under
    another kind, left there by an earlier ECO, mapped to their names in
    the layout."""
    stems = collections.defaultdict(list)
    for name in places:
        if KIND.search(name):
            stems[KIND.sub("", name)].append(name)
    names = {}
    for name in netlist.cells:
        if not name or not netlist.boundary(name) or name in places:
            continue
        found = stems.get(KIND.sub("", name), [])
        if len(found) == 1 and found[0] not in netlist.cells:
            names[name] = found[0]
    return names


def clean(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


# ------------------------------------------------------------ signatures
# Sources are random with a bias that changes every 64 patterns, so that
# long enable terms are sensitized as well as wide data.
BIASES = (0.5, 0.05, 0.95, 0.25, 0.75, 0.01, 0.99, 0.5)


def source_value(key):
    generator = random.Random(key)
    value = 0
    for block in range(WIDTH // 64):
        bias = BIASES[(block + generator.randrange(len(BIASES))) % len(BIASES)] if block % 2 else BIASES[block // 2 % len(BIASES)]
        word = 0
        for bit in range(64):
            word |= (generator.random() < bias) << bit
        value |= word << (64 * block)
    return value


def signatures(netlist):
    values = {}
    sys.setrecursionlimit(100000)

    def value(net):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            values[net] = source_value("undriven:" + net)
            return values[net]
        cell, pin = netlist.driver[net]
        if netlist.boundary(cell):
            result = source_value("%s/%s" % (cell, pin))
        else:
            master, pins = netlist.cells[cell]
            function = FUNCTIONS[master][pin]
            scope = {"MASK": MASK}
            for name, other in pins.items():
                if other is not None and not netlist.is_output(master, name):
                    scope[name] = value(other)
            result = eval(compile_function(function, scope), {}, scope) & MASK
        values[net] = result
        return result

    ends = {}
    for cell, (master, pins) in netlist.cells.items():
        if not netlist.boundary(cell):
            continue
        for pin, net in pins.items():
            if net is not None and not netlist.is_output(master, pin):
                ends[(cell, pin)] = value(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            ends[("", port)] = value(port)
    return ends


# ------------------------------------------------------------ cones
def cone(netlist, net, cells):
    stack = [net]
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or netlist.boundary(driver[0]) or driver[0] in cells:
            continue
        cells.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        for pin, other in pins.items():
            if other is not None and not netlist.is_output(master, pin):
                stack.append(other)


def sources(netlist, net_list):
    found = set()
    stack = list(net_list)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if netlist.boundary(driver[0]):
            found.add(driver)
            continue
        master, pins = netlist.cells[driver[0]]
        for pin, other in pins.items():
            if other is not None and not netlist.is_output(master, pin):
                stack.append(other)
    return found


# ------------------------------------------------------------ DEF
def read_places(path):
    places = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    pins = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section, re.S):
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places, pins, units


def port_buffer(path, port):
    """The routed base's buffer that drives an output port, and its input
    pin, which a changed port's new cone feeds."""
    with open(path) as handle:
        text = handle.read()
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    match = re.search(r"-\s+%s\s+\+\s+NET\s+(\S+)" % re.escape(port), pins)
    if not match:
        raise SystemExit("cone_patch: no port %s in the base layout" % port)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    statement = re.search(r"\n\s*-\s+%s\s(.*?);" % re.escape(match.group(1)), nets, re.S)
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(1).split("+")[0]) if statement else []
    cells = [cell for cell, _ in connections if cell != "PIN"]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    if len(cells) == 1:
        master = re.search(r"-\s+%s\s+(\S+)" % re.escape(cells[0]), components).group(1)
        outputs = FUNCTIONS.get(master, {})
        if len(outputs) == 1 and re.fullmatch(r"\w+", list(outputs.values())[0]):
            return cells[0].replace("\\", ""), list(outputs.values())[0]
    raise SystemExit("cone_patch: port %s is not driven by a buffer in the base layout" % port)


def mean(points):
    points = list(points)
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="kept cells, by name pattern")
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--flop-cell", default="DFFHQN")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--anchor", default="", help="new registers placed beside the cells that feed them")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers, by name pattern, whose inputs are taken as changed")
    parser.add_argument("--same", nargs="*", default=[],
                        help="registers, by name pattern, whose inputs are taken as unchanged where their values agree")
    parser.add_argument("--registers-only", action="store_true",
                        help="draw new cells to base registers, macros and ports only, not to base gates by name")
    parser.add_argument("--output", required=True, help="patch, a Tcl file of eco_* commands")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    global FUNCTIONS, OUTPUT_PINS, KEPT
    FUNCTIONS = read_functions(args.liberty)
    OUTPUT_PINS = {"cdeq_stream": {"dout_valid", "dout_sof", "dout_data", "bank_active", "tap_busy",
                                   "tap_pending", "scan_out"},
                   "fakeram_256x128": {"rd_out"}, "fakeram7_128x64": {"rd_out"}}
    KEPT = set()
    base = Netlist(args.base)
    new = Netlist(args.new)
    places, port_places, units = read_places(args.def_file)
    base.rename(layout_registers(base, places))
    new.rename(layout_registers(new, places))
    renamed = same_registers(base, new)
    new.rename(renamed)
    for name in list(new.cells) + list(base.cells):
        if any(re.fullmatch(pattern, name) for pattern in args.keep):
            KEPT.add(name)
    for netlist in (base, new):
        for cell, (master, pins) in netlist.cells.items():
            if not netlist.boundary(cell) and master not in FUNCTIONS:
                raise SystemExit("cone_patch: no function for %s (%s)" % (master, cell))

    base_ends = signatures(base)
    new_ends = signatures(new)

    # ------------------------------------------------------------ changed ends
    # An end is changed where its value differs on the random patterns, or
    # where its cone reads other sources than before. Equivalence of the
    # final netlist with the patched synthesis proves the rest.
    def cone_sources(netlist, end):
        cell, pin = end
        net = netlist.cells[cell][1][pin] if cell else pin
        return {source for source in sources(netlist, [net])}

    # The patterns cover a change that the random patterns can miss, such
    # as one term of a wide condition.
    # A cone that synthesis built from other sources with the same values
    # is kept where the level names it; equivalence proves it.
    def named(cell, patterns):
        return any(re.fullmatch(pattern, KIND.sub("", cell)) for pattern in patterns)

    changed = []
    for end, value in sorted(new_ends.items()):
        cell, pin = end
        same = end in base_ends and base_ends[end] == value
        if same and (cone_sources(base, end) == cone_sources(new, end) or (cell and named(cell, args.same))) \
                and not (cell and pin not in CLOCK_PINS and named(cell, args.changed)):
            continue
        if pin in CLOCK_PINS and cell in base.cells:
            raise SystemExit("cone_patch: the clock of %s changed; not handled" % cell)
        changed.append(end)
    removed = sorted(set(base_ends) - set(new_ends))
    removed_cells = sorted({cell for cell, _ in removed if cell and cell not in new.cells})
    if removed_cells:
        raise SystemExit("cone_patch: cells of the base are gone: " + " ".join(removed_cells[:10]))

    new_registers = sorted(cell for cell in new.cells if new.boundary(cell) and cell not in base.cells)
    for cell in new_registers:
        if not new.cells[cell][0].startswith(args.flop_cell):
            raise SystemExit("cone_patch: new boundary cell %s is %s" % (cell, new.cells[cell][0]))

    copied = set()
    for cell, pin in changed:
        net = new.cells[cell][1][pin] if cell else pin
        cone(new, net, copied)

    for cell, pin in changed:
        if cell and cell not in new_registers and cell not in places:
            raise SystemExit("cone_patch: %s is not in the base layout" % cell)

    # ------------------------------------------------------------ net references
    def fanout(net):
        return len(new.loads.get(net, []))

    def reference(net):
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("cone_patch: net %s has no driver" % net)
        cell, pin = driver
        if cell == "":
            return "port {%s}" % pin
        if cell in copied or cell in new_registers:
            return "new {%s%s}" % (args.prefix, net)
        return "pin {%s} %s" % (cell, pin)

    def source_net(driver):
        cell, pin = driver
        return new.cells[cell][1][pin] if cell else pin

    def where(driver):
        cell, pin = driver
        if cell == "":
            return port_places.get(pin)
        return places.get(cell)

    # ------------------------------------------------------------ places
    # Anchored registers (the frame taps) stand among the base cells that
    # feed their cones. Every other new cell moves to the mean of what it
    # connects, with the base cells and anchors held, as in a quadratic
    # placement; nets of high fanout are left out.
    anchored = {cell for cell in new_registers if args.anchor and re.fullmatch(args.anchor, cell)}
    location = {}
    deferred = []
    for register in new_registers:
        d_net = new.cells[register][1]["D"]
        found = [s for s in sources(new, [d_net]) if where(s) is not None]
        feeding = [where(s) for s in found if fanout(source_net(s)) <= FANOUT_LIMIT]
        if not feeding:
            feeding = [where(s) for s in found]
        if feeding:
            location[register] = mean(feeding)
        else:
            deferred.append(register)

    # A register fed only by new registers, such as a synchronizer's second
    # stage, starts at the mean of those, once they have a place.
    while deferred:
        placed = []
        for register in deferred:
            d_net = new.cells[register][1]["D"]
            feeding = [location[cell] for cell, _ in sources(new, [d_net]) if cell in location]
            if feeding:
                location[register] = mean(feeding)
                placed.append(register)
        if not placed:
            raise SystemExit("cone_patch: no place for the new registers " + " ".join(deferred))
        deferred = [register for register in deferred if register not in placed]
    for cell in copied:
        master, pins = new.cells[cell]
        inputs = [net for pin, net in pins.items() if net is not None and not new.is_output(master, pin)]
        feeding = [where(s) for s in sources(new, inputs) if where(s) is not None]
        location[cell] = mean(feeding) if feeding else mean(location[r] for r in new_registers)
    movable = sorted(copied) + [cell for cell in new_registers if cell not in anchored]
    for _ in range(60):
        for cell in movable:
            master, pins = new.cells[cell]
            points = []
            for pin, net in pins.items():
                if net is None or pin in CLOCK_PINS or fanout(net) > FANOUT_LIMIT:
                    continue
                for other, _ in [new.driver.get(net, ("", ""))] + new.loads.get(net, []):
                    if other == cell:
                        continue
                    if other in location:
                        points.append(location[other])
                    elif other in places and (new.boundary(other) or not args.registers_only):
                        points.append(places[other])
                    elif other == "" and net in port_places:
                        points.append(port_places[net])
            if points:
                location[cell] = mean(points)

    # ------------------------------------------------------------ clocks and chains
    # Each new register joins the clock-tree leaf and the scan chain of the
    # nearest base register on its clock.
    def nearest(register):
        clock = new.cells[register][1]["CLK"]
        candidates = [cell for cell, _ in new.loads.get(clock, [])
                      if cell in places and cell in base.cells and new.cells[cell][0].startswith(args.flop_cell)]
        if not candidates:
            raise SystemExit("cone_patch: no base register on the clock of " + register)
        x, y = location[register]
        return min(candidates, key=lambda other: (abs(places[other][0] - x) + abs(places[other][1] - y), other))

    # ------------------------------------------------------------ patch
    lines = ["# Generated by flow/rishi_cdeq_eco1/cone_patch.py from",
             "#   %s" % args.base, "#   %s" % args.new, ""]
    lines.append("# ------------------------------------------------------------ registers")
    for register in new_registers:
        master = new.cells[register][0].replace(args.flop_cell, args.scan_cell)
        x, y = location[register]
        lines.append("eco_cell {%s} %s %d %d" % (register, master, x, y))
    lines.append("")
    lines.append("# ------------------------------------------------------------ gates")
    for cell in sorted(copied):
        x, y = location[cell]
        lines.append("eco_cell {%s%s} %s %d %d" % (args.prefix, cell, new.cells[cell][0], x, y))
    lines.append("")
    lines.append("# ------------------------------------------------------------ connections")
    for cell in new_registers + sorted(copied):
        name = cell if cell in new_registers else args.prefix + cell
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if net is None or pin in CLOCK_PINS:
                continue
            if new.is_output(master, pin):
                lines.append("eco_connect {%s} %s new {%s%s}" % (name, pin, args.prefix, net))
            else:
                lines.append("eco_connect {%s} %s %s" % (name, pin, reference(net)))
    lines.append("")
    lines.append("# ------------------------------------------------------------ changed ends")
    for cell, pin in changed:
        if cell in new_registers:
            continue
        net = new.cells[cell][1][pin] if cell else pin
        if cell == "":
            cell, pin = port_buffer(args.def_file, pin)
        lines.append("eco_rewire {%s} %s %s" % (cell, pin, reference(net)))
    lines.append("")
    lines.append("# ------------------------------------------------------------ clock leaves and chains")
    for register in new_registers:
        neighbour = nearest(register)
        lines.append("eco_clock {%s} {%s}" % (register, neighbour))
        lines.append("eco_scan {%s} {%s}" % (register, neighbour))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------ summary
    masters = collections.Counter(new.cells[cell][0] for cell in copied)
    rewired = [end for end in changed if end[0] not in new_registers]
    nets = {new.cells[cell][1][pin] for cell in copied for pin in new.cells[cell][1]
            if new.cells[cell][1][pin] is not None and new.is_output(new.cells[cell][0], pin)}
    with open(args.summary, "w") as handle:
        handle.write("cone_patch: %d ends changed, %d of them on new registers\n"
                     % (len(changed), len(changed) - len(rewired)))
        handle.write("new registers     %d\n" % len(new_registers))
        handle.write("cone gates        %d\n" % len(copied))
        handle.write("gate outputs      %d\n" % len(nets))
        handle.write("ends rewired      %d\n" % len(rewired))
        handle.write("registers renamed %d\n" % len(renamed))
        handle.write("gates by cell     %s\n" % ", ".join("%s %d" % item for item in masters.most_common()))
        for cell in new_registers:
            handle.write("register          %s\n" % cell)
        for cell, pin in rewired:
            handle.write("rewired           %s\n" % ("%s/%s" % (cell, pin) if cell else "port " + pin))
    with open(args.summary) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
