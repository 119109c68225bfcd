#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------ targets
# From the specification (Rishi-CDEQ chromatic dispersion equalizer,
# sections 10, 12 and 13); the flow's own settings come from the
# environment that its make include exports.
UTILIZATION_LIMIT_PCT = 48.0
CHAIN_SPREAD_LIMIT = 0.10
LOWEST_LAYER = 1
TOP_LAYER = 6
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M5", "M6"}
SUPPLY_PIN_LAYER = "M6"
ROTATED = {"W", "E", "FW", "FE"}
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_PREFIX = "spare_"

# top level, from the same sections: channels of 10 um at most, M1 to M7
# for signals, M8 and M9 for power only, supply pins on M9
CHANNEL_LIMIT_UM = 10.0
TOP_TOP_LAYER = 7
TOP_SUPPLY_STRAP_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
TOP_SUPPLY_PIN_LAYER = "M9"
TOP_SIDES = (("rx_", "west"), ("eq_", "east"))

SIDES = (
    ("din_", "west"),
    ("dout_", "east"),
    ("bank_", "south"),
    ("tap_", "south"),
    ("cfg_", "south"),
    ("scan_", "south"),
    ("rst_n", "south"),
)


class Unreadable(Exception):
    pass


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise Unreadable(f"setting {name} is not in the environment")
    return value


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise Unreadable(f"layer {layer} is not a routing layer")
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------ readers
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs.setdefault(macro, set()).add(pin)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return outputs


def unused_spares(design, outputs):
    """Spare cells whose outputs reach nothing but the inputs of unused spares."""
    components = design["components"]
    spares = {name for name in components if name.startswith(SPARE_PREFIX)}
    loads = {name: set() for name in spares}
    for connections in design["nets"].values():
        for owner, pin in connections:
            if owner in spares and pin in outputs.get(components[owner]["master"], ()):
                loads[owner].update(other for other, _ in connections if other != owner)

    # A tie cell stays unused while every load of its net is an unused spare.
    unused = set(spares)
    changed = True
    while changed:
        changed = False
        for name in sorted(unused):
            if any(load not in unused for load in loads[name]):
                unused.discard(name)
                changed = True
    return unused


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable("statement without its closing semicolon")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(w) for w in words if w.lstrip("-").isdigit()]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line.strip())
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"DEF has no {key}")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace(";", " ").split()
        if not words or words[0] != "-":
            raise Unreadable(f"unparsed {section} line: {statement[:80]}")
        name = unescape(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"net": None, "layers": [], "status": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = unescape(words[index + 1])
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["x"] = int(words[index + 2])
                    entry["y"] = int(words[index + 3])
            design["pins"][name] = entry
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name] = [(unescape(a), unescape(b)) for a, b in connections]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["special_layers"].add(("signal", layer))
        else:
            # straps and rails, without vias and their fill patches
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+[1-9]\d*\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)", statement):
                design["special_layers"].add((name, layer))


# ------------------------------------------------------------ checks
# A spare cell counts as the design's own only once its output is used.
def placed_area(design, sizes, spares):
    area = 0.0
    spare_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if name in spares:
            spare_area += width * height
        else:
            area += width * height
    return area, spare_area


def check_utilization(design, sizes, spares, misses):
    dbu = design["dbu"]
    core = [float(v) * dbu for v in setting("CORE_AREA").split()]
    die = [float(v) * dbu for v in setting("DIE_AREA").split()]
    if len(design["die"]) != 4 or [float(v) for v in design["die"]] != die:
        misses.append(f"die {design['die']} is not the rectangle of DIE_AREA")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2
    area, spare_area = placed_area(design, sizes, spares)
    utilization = 100.0 * area / core_area
    print(f"utilization {utilization:.1f}% of {core_area:.1f} um2 (limit {UTILIZATION_LIMIT_PCT}%)")
    print(f"utilization with spares {100.0 * (area + spare_area) / core_area:.1f}%, "
          f"{len(spares)} unused spare cells of {spare_area:.1f} um2 left out of the limit")
    if utilization > UTILIZATION_LIMIT_PCT:
        misses.append(f"utilization {utilization:.1f}% over {UTILIZATION_LIMIT_PCT}%")
    return core


def check_keepouts(design, sizes, classes, misses):
    dbu = design["dbu"]
    halo_x = float(setting("MACRO_ROWS_HALO_X")) * dbu
    halo_y = float(setting("MACRO_ROWS_HALO_Y")) * dbu
    keepouts = []
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            width, height = sizes[component["master"]]
            x, y = component["x"], component["y"]
            keepouts.append((name, x - halo_x, y - halo_y,
                             x + width * dbu + halo_x, y + height * dbu + halo_y))
    inside = 0
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            misses.append(f"cell {name} is not placed")
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                inside += 1
                if inside <= 5:
                    misses.append(f"cell {name} inside the keep-out of {macro}")
    if inside > 5:
        misses.append(f"{inside - 5} more cells inside macro keep-outs")
    print(f"keep-outs {len(keepouts)} macros, halo {halo_x / dbu} x {halo_y / dbu} um, {inside} cells inside")


def check_macros(design, sizes, classes, core, misses):
    allowed = {DEF_ORIENT[o] for o in setting("MACRO_ORIENTATIONS").split()}
    banks = []
    for name, component in design["components"].items():
        if not classes.get(component["master"], "").startswith("BLOCK"):
            continue
        orient = component.get("orient")
        if orient in ROTATED:
            misses.append(f"macro {name} turned by 90 degrees ({orient})")
        elif orient not in allowed:
            misses.append(f"macro {name} in {orient}, not one of {sorted(allowed)}")
        if component["status"] != "FIXED":
            misses.append(f"macro {name} is {component['status']}, not FIXED")
        if component["master"] == setting("BANK_SRAM"):
            banks.append((component["x"], name, component))
    # bank SRAMs on the south edge, pin edges facing each other
    banks.sort()
    if len(banks) != 2:
        misses.append(f"{len(banks)} bank SRAMs, not 2")
    else:
        (west_x, west, west_bank), (east_x, east, east_bank) = banks
        if west_bank["orient"] != "FN" or east_bank["orient"] != "N":
            misses.append(f"bank SRAM pin edges do not face each other ({west} {west_bank['orient']}, {east} {east_bank['orient']})")
        for _, name, bank in banks:
            if bank["y"] - core[1] > design["dbu"]:
                misses.append(f"bank SRAM {name} not on the south edge of the core")
    print(f"macros {len(banks)} bank SRAMs in {[b[2]['orient'] for b in banks]}")


def check_pins(design, misses):
    lx, ly, ux, uy = design["die"]
    dbu = design["dbu"]
    horizontal = setting("IO_PLACER_H")
    vertical = setting("IO_PLACER_V")
    clock = setting("CLOCK_PORT")
    counts = {"west": 0, "east": 0, "south": 0}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["status"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if pin["x"] <= lx + dbu:
            side = "west"
        elif pin["x"] >= ux - dbu:
            side = "east"
        elif pin["y"] <= ly + dbu:
            side = "south"
        elif pin["y"] >= uy - dbu:
            side = "north"
        else:
            side = "inside"
        wanted = "south" if name == clock else None
        for prefix, edge in SIDES:
            if name.startswith(prefix):
                wanted = edge
        if wanted is None:
            misses.append(f"pin {name} has no side in the floorplan plan")
            continue
        if side != wanted:
            misses.append(f"pin {name} on the {side} edge, not {wanted}")
            continue
        counts[side] += 1
        layer = horizontal if side in ("west", "east") else vertical
        if pin["layers"] != [layer] * len(pin["layers"]) or not pin["layers"]:
            misses.append(f"pin {name} on {pin['layers']}, not {layer}")
        if name == clock and abs(pin["x"] - (lx + ux) / 2) > dbu:
            misses.append(f"pin {clock} {abs(pin['x'] - (lx + ux) / 2) / dbu:.2f} um off the middle of the south edge")
    print(f"pins west {counts['west']}, east {counts['east']}, south {counts['south']}")


def check_chains(design, spares, misses):
    chains = int(setting("SCAN_CHAINS"))
    scan_cell = setting("SCAN_CELL")
    scan_in = setting("SCAN_IN")
    scan_out = setting("SCAN_OUT")
    scan_enable = setting("SCAN_ENABLE")

    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            if pin in ("QN", "Y"):
                drivers[(owner, pin)] = net
            else:
                sinks.setdefault(net, []).append((owner, pin))

    def follow(net, wanted, seen):
        """Cells and ports reached on pin 'wanted' through buffers."""
        found = []
        for owner, pin in sinks.get(net, []):
            if owner == "PIN":
                found.append((owner, pin))
                continue
            master = design["components"][owner]["master"]
            if pin == wanted and master.startswith(scan_cell):
                found.append((owner, pin))
            elif pin == "A" and PASS_THROUGH.match(master) and (owner, "Y") in drivers:
                if owner not in seen:
                    seen.add(owner)
                    found += follow(drivers[(owner, "Y")], wanted, seen)
        return found

    flops = {name for name, c in design["components"].items() if c["master"].startswith(scan_cell)}
    spare_flops = flops & spares
    flops -= spare_flops
    chained = set()
    lengths = []
    for chain in range(chains):
        port_net = design["pins"].get(f"{scan_in}[{chain}]", {}).get("net")
        if port_net is None:
            misses.append(f"chain {chain}: no port {scan_in}[{chain}]")
            continue
        net = port_net
        length = 0
        while True:
            reached = follow(net, "SI", set())
            flops_reached = [r for r in reached if r[0] != "PIN"]
            ports = [r for r in reached if r[0] == "PIN" and r[1] == f"{scan_out}[{chain}]"]
            if len(flops_reached) > 1:
                misses.append(f"chain {chain}: fork after {length} flops")
                break
            if flops_reached:
                flop = flops_reached[0][0]
                if flop in chained:
                    misses.append(f"chain {chain}: {flop} is in two chains or a loop")
                    break
                chained.add(flop)
                length += 1
                net = drivers.get((flop, "QN"))
                if net is None:
                    misses.append(f"chain {chain}: {flop} drives nothing")
                    break
                continue
            if not ports:
                misses.append(f"chain {chain}: ends after {length} flops short of {scan_out}[{chain}]")
            break
        lengths.append(length)

    missing = flops - chained
    if missing:
        misses.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD_LIMIT:
            misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    print(f"chains {len(lengths)} of lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {len(chained)} of {len(flops)} scan flops")
    print(f"spares {len(spare_flops)} unused spare scan flops left out of the chain and enable checks")

    enable_net = design["pins"].get(scan_enable, {}).get("net")
    enabled = {owner for owner, pin in follow(enable_net, "SE", set()) if owner != "PIN"}
    if flops - enabled:
        misses.append(f"{len(flops - enabled)} scan flops without {scan_enable} on SE")


def check_layers(design, misses):
    top = layer_level(setting("MAX_ROUTING_LAYER"))
    if top > TOP_LAYER or layer_level(setting("MIN_ROUTING_LAYER")) < LOWEST_LAYER:
        misses.append(f"routing layers {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')} beyond M{LOWEST_LAYER} to M{TOP_LAYER}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_level(layer) > TOP_LAYER:
                misses.append(f"pin {name} on {layer}, above M{TOP_LAYER}")
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {SUPPLY_PIN_LAYER}:
            misses.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {SUPPLY_PIN_LAYER}")
    for net, layer in sorted(design["special_layers"]):
        if net == "signal":
            if re.fullmatch(r"M\d+", layer) and layer_level(layer) > top:
                misses.append(f"signal wires on {layer}, above {setting('MAX_ROUTING_LAYER')}")
        elif re.fullmatch(r"M\d+", layer) and layer not in SUPPLY_STRAP_LAYERS:
            misses.append(f"supply {net} has wires on {layer}")
    supply = sorted({layer for net, layer in design["special_layers"] if net != "signal" and re.fullmatch(r"M\d+", layer)})
    print(f"layers signal M{LOWEST_LAYER} to {setting('MAX_ROUTING_LAYER')}, supply {supply}")


# ------------------------------------------------------------ top level
def top_blocks(design, classes):
    partitions = []
    srams = []
    others = []
    for name, component in design["components"].items():
        if not classes.get(component["master"], "").startswith("BLOCK"):
            continue
        if component["master"] == setting("PARTITION_CELL"):
            partitions.append(name)
        elif component["master"] == setting("LIBRARY_SRAM"):
            srams.append(name)
        else:
            others.append(name)
    return sorted(partitions), sorted(srams), others


def outline(design, sizes, name):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    dbu = design["dbu"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_top_utilization(design, sizes, spares):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    rows = [(int(words[3]), int(words[4])) for words in design["rows"]]
    area, spare_area = placed_area(design, sizes, spares)
    die_area = (ux - lx) * (uy - ly) / dbu**2
    print(f"utilization {100.0 * area / die_area:.1f}% of the die ({die_area:.1f} um2), "
          f"{len(rows)} rows; the specification sets no limit at the top")
    print(f"utilization with spares {100.0 * (area + spare_area) / die_area:.1f}% of the die, "
          f"{len(spares)} unused spare cells of {spare_area:.1f} um2")


def check_top_macros(design, sizes, classes, partitions, srams, others, misses):
    dbu = design["dbu"]
    allowed = {DEF_ORIENT[o] for o in setting("MACRO_ORIENTATIONS").split()}
    for name in others:
        misses.append(f"macro {name} ({design['components'][name]['master']}) has no place in the floorplan")
    for name in partitions + srams:
        component = design["components"][name]
        if component["status"] != "FIXED":
            misses.append(f"macro {name} is {component['status']}, not FIXED")
        if component["orient"] in ROTATED:
            misses.append(f"macro {name} turned by 90 degrees ({component['orient']})")
        elif name in partitions and component["orient"] != "N":
            misses.append(f"partition {name} in {component['orient']}, not R0")
        elif component["orient"] not in allowed:
            misses.append(f"macro {name} in {component['orient']}, not one of {sorted(allowed)}")

    # stacked south to north in name order, with narrow channels
    boxes = [outline(design, sizes, name) for name in partitions]
    gaps = []
    for (below, box_below), (above, box_above) in zip(zip(partitions, boxes), zip(partitions[1:], boxes[1:])):
        gap = (box_above[1] - box_below[3]) / dbu
        gaps.append(gap)
        if box_above[0] != box_below[0]:
            misses.append(f"partitions {below} and {above} are not stacked on one x")
        if gap < 0:
            misses.append(f"partition {above} is not north of {below}")
        elif gap > CHANNEL_LIMIT_UM:
            misses.append(f"channel between {below} and {above} is {gap:.3f} um, over {CHANNEL_LIMIT_UM} um")
    print(f"macros {len(partitions)} partitions in {sorted({design['components'][n]['orient'] for n in partitions})}, "
          f"channels {' '.join(f'{gap:.3f}' for gap in gaps)} um; "
          f"{len(srams)} SRAMs in {[design['components'][n]['orient'] for n in srams]}")
    return boxes


def check_top_keepouts(design, sizes, classes, misses):
    dbu = design["dbu"]
    halo_x = float(setting("MACRO_ROWS_HALO_X")) * dbu
    halo_y = float(setting("MACRO_ROWS_HALO_Y")) * dbu
    keepouts = []
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            x0, y0, x1, y1 = outline(design, sizes, name)
            keepouts.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    inside = 0
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            misses.append(f"cell {name} is not placed")
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 and kx0 < x1 and y0 < ky1 and ky0 < y1:
                inside += 1
                if inside <= 5:
                    misses.append(f"cell {name} inside the keep-out of {macro}")
    if inside > 5:
        misses.append(f"{inside - 5} more cells inside macro keep-outs")
    print(f"keep-outs {len(keepouts)} macros, halo {halo_x / dbu} x {halo_y / dbu} um, {inside} cells inside")


def check_top_pins(design, partitions, boxes, misses):
    lx, ly, ux, uy = design["die"]
    dbu = design["dbu"]
    horizontal = setting("IO_PLACER_H")
    vertical = setting("IO_PLACER_V")
    counts = {"west": 0, "east": 0, "south": 0}
    widths = {}
    for name in design["pins"]:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    beside = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["status"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        if pin["x"] <= lx + dbu:
            side = "west"
        elif pin["x"] >= ux - dbu:
            side = "east"
        elif pin["y"] <= ly + dbu:
            side = "south"
        elif pin["y"] >= uy - dbu:
            side = "north"
        else:
            side = "inside"
        wanted = "south"
        for prefix, edge in TOP_SIDES:
            if name.startswith(prefix):
                wanted = edge
        if side != wanted:
            misses.append(f"pin {name} on the {side} edge, not {wanted}")
            continue
        counts[side] += 1
        layer = horizontal if side in ("west", "east") else vertical
        if pin["layers"] != [layer] * len(pin["layers"]) or not pin["layers"]:
            misses.append(f"pin {name} on {pin['layers']}, not {layer}")
        # a stream's sample pins lie beside its own partition
        if wanted in ("west", "east"):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if not match:
                misses.append(f"pin {name} is no bit of a stream bus")
                continue
            per_stream = widths[match.group(1)] // len(partitions)
            stream = int(match.group(2)) // per_stream
            _, y0, _, y1 = boxes[stream]
            if not y0 <= pin["y"] <= y1:
                misses.append(f"pin {name} at y {pin['y'] / dbu:.3f} um is not beside {partitions[stream]}")
            else:
                beside += 1
    print(f"pins west {counts['west']}, east {counts['east']}, south {counts['south']}; "
          f"{beside} sample pins beside their partition")


def net_graph(design):
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and pin in ("QN", "Y"):
                drivers[(owner, pin)] = net
            else:
                sinks.setdefault(net, []).append((owner, pin))
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and pin.startswith(setting("SCAN_OUT") + "["):
                drivers[(owner, pin)] = net
    return sinks, drivers


def reached(design, sinks, drivers, net, seen=None):
    """Cell pins and ports that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    found = []
    for owner, pin in sinks.get(net, []):
        if owner == "PIN":
            found.append((owner, pin))
            continue
        master = design["components"][owner]["master"]
        if pin == "A" and PASS_THROUGH.match(master) and (owner, "Y") in drivers:
            if owner not in seen:
                seen.add(owner)
                found += reached(design, sinks, drivers, drivers[(owner, "Y")], seen)
        else:
            found.append((owner, pin))
    return found


def check_top_chains(design, partitions, spares, misses):
    scan_cell = setting("SCAN_CELL")
    scan_in = setting("SCAN_IN")
    scan_out = setting("SCAN_OUT")
    first_stage = re.compile(setting("SYNC_FIRST_STAGE"))
    sinks, drivers = net_graph(design)

    # partition chains pass straight between the block ports and partition k
    chains = 1 + max((int(pin[len(scan_in) + 1:-1]) for connections in design["nets"].values()
                      for owner, pin in connections if owner in partitions and pin.startswith(scan_in + "[")),
                     default=-1)
    for stream, partition in enumerate(partitions):
        for chain in range(chains):
            port = stream * chains + chain
            net = design["pins"].get(f"{scan_in}[{port}]", {}).get("net")
            if (partition, f"{scan_in}[{chain}]") not in reached(design, sinks, drivers, net):
                misses.append(f"{scan_in}[{port}] does not reach {partition}/{scan_in}[{chain}]")
            net = drivers.get((partition, f"{scan_out}[{chain}]"))
            if ("PIN", f"{scan_out}[{port}]") not in reached(design, sinks, drivers, net):
                misses.append(f"{partition}/{scan_out}[{chain}] does not reach {scan_out}[{port}]")

    # the top's own chains on the ports above
    flops = {name for name, c in design["components"].items() if c["master"].startswith(scan_cell)}
    spare_flops = flops & spares
    flops -= spare_flops
    chained = set()
    lengths = []
    ends = []
    port = len(partitions) * chains
    while f"{scan_in}[{port}]" in design["pins"]:
        net = design["pins"][f"{scan_in}[{port}]"]["net"]
        length = 0
        last = None
        while True:
            found = reached(design, sinks, drivers, net)
            flops_reached = [owner for owner, pin in found if owner != "PIN" and pin == "SI" and owner in flops]
            strays = [owner for owner, pin in found if owner in partitions and pin.startswith(scan_in + "[")]
            if strays:
                misses.append(f"chain {port} enters partition {strays[0]}")
                break
            if len(flops_reached) > 1:
                misses.append(f"chain {port}: fork after {length} flops")
                break
            if flops_reached:
                flop = flops_reached[0]
                if flop in chained:
                    misses.append(f"chain {port}: {flop} is in two chains or a loop")
                    break
                chained.add(flop)
                length += 1
                last = flop
                net = drivers.get((flop, "QN"))
                if net is None:
                    misses.append(f"chain {port}: {flop} drives nothing")
                    break
                continue
            if ("PIN", f"{scan_out}[{port}]") not in found:
                misses.append(f"chain {port}: ends after {length} flops short of {scan_out}[{port}]")
            elif last is not None and first_stage.search(last):
                misses.append(f"chain {port} ends on the synchronizer first stage {last}")
            break
        lengths.append(length)
        ends.append(last)
        port += 1

    missing = flops - chained
    if missing:
        misses.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if not lengths:
        misses.append("no top chain")
    elif min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD_LIMIT:
            misses.append(f"top chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    print(f"chains {len(partitions)} x {chains} partition chains, {len(lengths)} top chains of lengths "
          f"{min(lengths, default=0)} to {max(lengths, default=0)}, {len(chained)} of {len(flops)} scan flops")
    print(f"spares {len(spare_flops)} unused spare scan flops left out of the chain and enable checks")

    enable_net = design["pins"].get(setting("SCAN_ENABLE"), {}).get("net")
    enabled = {owner for owner, pin in reached(design, sinks, drivers, enable_net) if pin == "SE"}
    if flops - enabled:
        misses.append(f"{len(flops - enabled)} scan flops without {setting('SCAN_ENABLE')} on SE")


def check_top_controllers(design, partitions, boxes, misses):
    """The driver of each partition's clk pin stands in the channel under it,
    near the middle of its south edge, where the partition has its clk."""
    dbu = design["dbu"]
    channel = float(setting("CHANNEL_HEIGHT")) * dbu
    reach = (float(setting("CONTROLLER_REACH")) + 1.0) * dbu
    clock_pin = setting("PARTITION_CLOCK")
    sinks, drivers = net_graph(design)
    floors = [boxes[0][1] - channel] + [box[3] for box in boxes[:-1]]
    for partition, (x0, y0, x1, y1), floor in zip(partitions, boxes, floors):
        driver = [owner for (owner, pin), net in drivers.items()
                  if any(sink == (partition, clock_pin) for sink in sinks.get(net, []))]
        if len(driver) != 1:
            misses.append(f"{partition}/{clock_pin} has {len(driver)} drivers")
            continue
        component = design["components"][driver[0]]
        if not (x0 <= component["x"] < x1 and floor <= component["y"] < y0):
            misses.append(f"clock controller {driver[0]} of {partition} is not in the channel under it")
        elif abs(component["x"] - (x0 + x1) / 2) > reach:
            misses.append(f"clock controller {driver[0]} of {partition} is "
                          f"{abs(component['x'] - (x0 + x1) / 2) / dbu:.1f} um from its clk pin")
    print(f"controllers of {len(partitions)} partitions checked in their channels")


def check_top_layers(design, misses):
    top = layer_level(setting("MAX_ROUTING_LAYER"))
    if top > TOP_TOP_LAYER or layer_level(setting("MIN_ROUTING_LAYER")) < LOWEST_LAYER:
        misses.append(f"routing layers {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')} "
                      f"beyond M{LOWEST_LAYER} to M{TOP_TOP_LAYER}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {TOP_SUPPLY_PIN_LAYER}:
                misses.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {TOP_SUPPLY_PIN_LAYER}")
            continue
        for layer in pin["layers"]:
            if layer_level(layer) > top:
                misses.append(f"pin {name} on {layer}, above {setting('MAX_ROUTING_LAYER')}")
    for net, layer in sorted(design["special_layers"]):
        if net == "signal":
            if re.fullmatch(r"M\d+", layer) and layer_level(layer) > top:
                misses.append(f"signal wires on {layer}, above {setting('MAX_ROUTING_LAYER')}")
        elif re.fullmatch(r"M\d+", layer) and layer not in TOP_SUPPLY_STRAP_LAYERS:
            misses.append(f"supply {net} has wires on {layer}")
    supply = sorted({layer for net, layer in design["special_layers"] if net != "signal" and re.fullmatch(r"M\d+", layer)})
    print(f"layers signal M{LOWEST_LAYER} to {setting('MAX_ROUTING_LAYER')}, supply {supply}")


def check_top(design, sizes, classes, spares, misses):
    partitions, srams, others = top_blocks(design, classes)
    if not partitions:
        raise Unreadable(f"no {setting('PARTITION_CELL')} in the DEF")
    check_top_utilization(design, sizes, spares)
    boxes = check_top_macros(design, sizes, classes, partitions, srams, others, misses)
    check_top_keepouts(design, sizes, classes, misses)
    check_top_pins(design, partitions, boxes, misses)
    check_top_controllers(design, partitions, boxes, misses)
    check_top_chains(design, partitions, spares, misses)
    check_top_layers(design, misses)


# ------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="placed design against floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    args = parser.parse_args()

    misses = []
    try:
        sizes, classes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        spares = unused_spares(design, read_lef_outputs(args.lef))
        if args.level == "top":
            check_top(design, sizes, classes, spares, misses)
        else:
            core = check_utilization(design, sizes, spares, misses)
            check_keepouts(design, sizes, classes, misses)
            check_macros(design, sizes, classes, core, misses)
            check_pins(design, misses)
            check_chains(design, spares, misses)
            check_layers(design, misses)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"FAIL floorplan check could not run: {error!r}")
        return 2

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print("PASS floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
