#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare groups and their free sites on a routed level
# ============================================================================

# Writes the plan that flow/common/spare_cells.tcl carries out on the
# routed database; the rule is stated in that script's header. The plan is
# derived from the level's final DEF alone, so it repeats exactly.

import argparse
import bisect
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_description  # noqa: E402  (DEF connectivity and clock roots)

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILLER = re.compile(r"^FILLER")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
FABRIC_CLOCK = "clk_fabric"
FILLER_CELL = "FILLERxp5_ASAP7_75t_L"
# M2 track pitch of the kit (nm)
TRACK_PITCH = 36
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
               "FW": "MXR90", "FE": "MYR90"}


# ------------------------------------------------------------ inputs
def read_lef_cells(paths):
    """Size in microns and signal pins by direction of every LEF macro."""
    cells = {}
    for path in paths:
        name = pin = None
        direction = use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "inputs": [], "outputs": [], "block": False, "pins": {}, "m2": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                cells[name]["block"] = True
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use, layer = words[1], None, "SIGNAL", None
            elif words[0] == "OBS":
                pin, layer = None, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M2":
                cells[name]["m2"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "RECT" and pin and layer == "M1":
                cells[name]["pins"].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("SIGNAL", "CLOCK") and direction == "INPUT":
                    cells[name]["inputs"].append(pin)
                elif use == "SIGNAL" and direction == "OUTPUT":
                    cells[name]["outputs"].append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def_layout(path):
    """Units, die, rows, placed components and placement blockages."""
    layout = {"rows": {}, "components": [], "blockages": [], "tracks": []}
    section = None
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
        elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M2":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            layout["tracks"] += [start + index * step for index in range(count)]
        elif words[0] == "ROW":
            layout["rows"][int(words[4])] = {"x": int(words[3]), "orient": words[5],
                                              "sites": int(words[7]), "step": int(words[11])}
        elif words[0] in ("COMPONENTS", "BLOCKAGES") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", pending)
            pending = ""
            if found:
                layout["components"].append((found.group(1), found.group(2), int(found.group(4)),
                                             int(found.group(5)), found.group(6)))
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                layout["blockages"].append(tuple(int(value) for value in found.groups()))
    return layout


def read_def_wires(path, tracks, row_height):
    """Boxes of the regular wires on M1, and the stretches of each M2 track
    that wires or via landings take, from the NETS section."""
    half = {"M1": 9, "M2": 9}
    landing = {"VIA12": {"M1": (9, 11), "M2": (14, 9)}, "VIA23": {"M2": (14, 9)}}
    other = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
             "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
    m1 = {}
    m2 = {}

    def add(layer, left, bottom, right, top):
        if layer == "M1":
            for row in range(bottom // row_height, top // row_height + 1):
                m1.setdefault(row, []).append((left, bottom, right, top))
        elif layer == "M2":
            for centre in tracks_within(tracks, bottom - TRACK_PITCH // 2, top + TRACK_PITCH // 2):
                m2.setdefault(centre, []).append((left, right))

    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        if not section:
            continue
        index = 0
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                point = None
                index += 2
            elif word == "(" and layer:
                x = point[0] if words[index + 1] == "*" else int(words[index + 1])
                y = point[1] if words[index + 2] == "*" else int(words[index + 2])
                closing = words.index(")", index)
                if point is not None and layer in half:
                    width = half[layer]
                    add(layer, min(point[0], x) - width, min(point[1], y) - width,
                        max(point[0], x) + width, max(point[1], y) + width)
                point = (x, y)
                index = closing + 1
            elif word == "RECT" and point is not None:
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                add(layer, point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)
                index += 7
            elif word in other and point is not None:
                for via_layer, (dx, dy) in landing.get(word, {}).items():
                    add(via_layer, point[0] - dx, point[1] - dy, point[0] + dx, point[1] + dy)
                layer = other[word][1] if layer == other[word][0] else other[word][0]
                index += 1
            else:
                index += 1
    for stretches in m2.values():
        stretches.sort()
    return m1, m2


# ------------------------------------------------------------ free sites
class FreeSites:
    """Runs of fillers along each row, split at every filler edge."""

    def __init__(self, layout, cells, keepouts):
        self.site = None
        self.segments = {}
        fillers = {}
        for name, master, x, y, orient in layout["components"]:
            if not FILLER.match(master):
                continue
            width = round(cells[master]["size"][0] * layout["dbu"])
            if any(x < right and x + width > left and bottom <= y < top
                   for left, bottom, right, top in keepouts):
                continue
            fillers.setdefault(y, []).append((x, x + width, name))
        for y, row in fillers.items():
            row.sort()
            segment = None
            for left, right, name in row:
                if segment and segment["edges"][-1] == left:
                    segment["edges"].append(right)
                    segment["fillers"].append((left, name))
                else:
                    segment = {"y": y, "edges": [left, right], "fillers": [(left, name)]}
                    self.segments.setdefault(y, []).append(segment)

    def local(self, centre, window):
        """A copy of the runs within the window around the centre."""
        copy = FreeSites.__new__(FreeSites)
        copy.segments = {}
        for y, segments in self.segments.items():
            if abs(y - centre[1]) > window:
                continue
            copy.segments[y] = [{"y": y, "edges": list(segment["edges"]), "fillers": list(segment["fillers"])}
                                if segment["edges"] and segment["edges"][0] <= centre[0] + window and
                                segment["edges"][-1] >= centre[0] - window
                                else {"y": y, "edges": [], "fillers": []}
                                for segment in segments]
        return copy

    def slots(self, width, centre, window):
        """Every place within the window around the centre where a cell of
        this width starts and ends on filler edges."""
        for y, segments in self.segments.items():
            if abs(y - centre[1]) > window:
                continue
            for index, segment in enumerate(segments):
                edges = segment["edges"]
                if len(edges) < 2 or edges[0] > centre[0] + window or edges[-1] < centre[0] - window:
                    continue
                ends = set(edges)
                for start in edges[:-1]:
                    if start + width in ends:
                        yield y, index, start

    def take(self, y, index, start, width):
        """Removes the slot from its segment and returns the fillers under it."""
        segment = self.segments[y][index]
        edges = segment["edges"]
        taken = [name for left, name in segment["fillers"] if start <= left < start + width]
        before = {"y": y, "edges": [edge for edge in edges if edge <= start],
                  "fillers": [(left, name) for left, name in segment["fillers"] if left < start]}
        after = {"y": y, "edges": [edge for edge in edges if edge >= start + width],
                 "fillers": [(left, name) for left, name in segment["fillers"] if left >= start + width]}
        self.segments[y][index] = {"y": y, "edges": [], "fillers": []}
        for part in (before, after):
            if len(part["edges"]) > 1:
                self.segments[y].append(part)
        return taken


# ------------------------------------------------------------ groups
def distances(points, targets):
    return (numpy.abs(points[:, None, 0] - targets[None, :, 0]) +
            numpy.abs(points[:, None, 1] - targets[None, :, 1]))


def choose_groups(candidates, logic, reach):
    """Candidate indices: the one that covers most of the logic still out
    of its reach, until all is covered; then each that the others make
    redundant is dropped, the one that covers least first."""
    covers = distances(candidates, logic) <= numpy.asarray(reach)[:, None]
    uncovered = numpy.ones(len(logic), dtype=bool)
    chosen = []
    while uncovered.any():
        gains = covers[:, uncovered].sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            raise SystemExit(f"spare_plan: {int(uncovered.sum())} logic cells lie beyond every free site")
        chosen.append(best)
        uncovered &= ~covers[best]
    dropped = True
    while dropped:
        dropped = False
        for index in sorted(chosen, key=lambda index: covers[index].sum()):
            others = [other for other in chosen if other != index]
            if covers[others].any(axis=0).all():
                chosen = others
                dropped = True
                break
    return chosen


def tracks_within(tracks, low, high):
    """M2 tracks strictly between low and high."""
    first = bisect.bisect_right(tracks, low)
    last = bisect.bisect_left(tracks, high)
    return tracks[first:last]


def reachable(master, cells, x, y, orient, dbu, m1, m2, tracks, row_height):
    """True if the cell at this place overlaps no M1 wire, no wire or via
    landing comes within one pitch of its own M2 on its tracks or the next
    ones, and each of its signal pins is crossed by an M2 track that no
    wire or via landing takes within one pitch of the pin."""
    width, height = (round(value * dbu) for value in cells[master]["size"])
    for left, bottom, right, top in m1.get(y // row_height, []):
        if left < x + width and right > x and bottom < y + height and top > y:
            return False
    def flipped(bottom, top):
        if orient == "MX":
            return y + height - round(top * dbu), y + height - round(bottom * dbu)
        return y + round(bottom * dbu), y + round(top * dbu)

    for left, bottom, right, top in cells[master]["m2"]:
        left, right = x + round(left * dbu), x + round(right * dbu)
        bottom, top = flipped(bottom, top)
        for centre in tracks_within(tracks, bottom - TRACK_PITCH - 1, top + TRACK_PITCH + 1):
            if any(start < right + TRACK_PITCH and end > left - TRACK_PITCH
                   for start, end in m2.get(centre, [])):
                return False
    for rects in cells[master]["pins"].values():
        free = False
        for left, bottom, right, top in rects:
            left, right = x + round(left * dbu), x + round(right * dbu)
            bottom, top = flipped(bottom, top)
            for centre in tracks_within(tracks, bottom - 1, top + 1):
                if not any(start < right + TRACK_PITCH and end > left - TRACK_PITCH
                           for start, end in m2.get(centre, [])):
                    free = True
        if not free:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="spare groups and their free sites on a routed level")
    parser.add_argument("--def", dest="definition", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--bar", type=float, required=True, help="spread bar in um")
    parser.add_argument("--margin", type=float, required=True,
                        help="um of the bar left out of the reach in which a group counts flops by clock")
    parser.add_argument("--groups", type=int, required=True, help="least number of groups")
    parser.add_argument("--mix", nargs="+", required=True,
                        help="KIND=CELL, CELL without its flavor suffix, in placement order")
    parser.add_argument("--ties", nargs="+", required=True,
                        help="TIE=KIND,KIND,... : the kinds whose inputs each tie-low cell drives")
    parser.add_argument("--flavor", required=True, choices=["L", "R", "clock"],
                        help="one flavor, or by the clock of the flops within reach")
    parser.add_argument("--clearance", type=float, default=1.0,
                        help="um kept free beside the die edge and every macro or partition")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    cells = read_lef_cells(arguments.lef)
    layout = read_def_layout(arguments.definition)
    dbu = layout["dbu"]
    die = layout["die"]
    clearance = round(arguments.clearance * dbu)

    # keep-outs: die edge, macros and partitions with clearance, blockages
    keepouts = [(die[0], die[1], die[2], die[1] + clearance), (die[0], die[3] - clearance, die[2], die[3]),
                (die[0], die[1], die[0] + clearance, die[3]), (die[2] - clearance, die[1], die[2], die[3])]
    keepouts += layout["blockages"]
    logic = []
    logic_names = []
    for name, master, x, y, orient in layout["components"]:
        if master not in cells or cells[master]["size"] is None:
            raise SystemExit(f"spare_plan: no LEF size for {master}")
        width, height = (round(value * dbu) for value in cells[master]["size"])
        if cells[master]["block"]:
            keepouts.append((x - clearance, y - clearance, x + width + clearance, y + height + clearance))
        elif not PHYSICAL.match(master):
            logic.append((x + width / 2, y + height / 2))
            logic_names.append(name)
    logic = numpy.array(logic) / dbu
    free = FreeSites(layout, cells, keepouts)
    row_height = round(cells[FILLER_CELL]["size"][1] * dbu)
    layout["tracks"].sort()
    m1, m2 = read_def_wires(arguments.definition, layout["tracks"], row_height)
    rejected = [0]

    # the mix, with the flavor suffix added per group
    mix = []
    for entry in arguments.mix:
        kind, cell = entry.split("=")
        mix.append((kind, cell))
    ties = {}
    for entry in arguments.ties:
        tie, kinds = entry.split("=")
        ties[tie] = kinds.split(",")

    def master_of(cell, flavor):
        return f"{cell}_ASAP7_75t_{flavor}"

    widest = max(cells[master_of(cell, "L")]["size"][0] for kind, cell in mix)
    need = sum(cells[master_of(cell, "L")]["size"][0] for kind, cell in mix)

    # candidate centres: free runs that hold the widest cell, with room for
    # a whole group within 5 um along the rows and 5 rows either way
    widest_dbu = round(widest * dbu)
    starts = {}
    for y, segments in free.segments.items():
        for segment in segments:
            if segment["edges"][-1] - segment["edges"][0] >= widest_dbu:
                centre = ((segment["edges"][0] + segment["edges"][-1]) / 2 / dbu, y / dbu)
                starts[(round(centre[0] / 2), round(centre[1] / 2))] = centre
    runs = numpy.array([((segment["edges"][0] + segment["edges"][-1]) / 2 / dbu, y / dbu,
                         (segment["edges"][-1] - segment["edges"][0]) / dbu)
                        for y, segments in free.segments.items() for segment in segments])
    candidates = []
    for centre in sorted(starts.values()):
        near = (numpy.abs(runs[:, 0] - centre[0]) <= 5.0) & (numpy.abs(runs[:, 1] - centre[1]) <= 1.4)
        if runs[near, 2].sum() >= 2 * need:
            candidates.append(centre)
    candidates = numpy.array(candidates)
    if not len(candidates):
        raise SystemExit("spare_plan: no free site holds a group")

    # packs: cells of an odd number of sites abut in pairs, in the order of
    # the mix, since most free runs are of two-site fillers
    site = min(row["step"] for row in layout["rows"].values())
    packs = []
    odd = None
    for kind, cell in mix:
        sites = round(cells[master_of(cell, "L")]["size"][0] * dbu) // site
        if sites % 2 == 0:
            packs.append([(kind, cell)])
        elif odd is None:
            odd = (kind, cell)
        else:
            packs.append([odd, (kind, cell)])
            odd = None
    if odd is not None:
        raise SystemExit(f"spare_plan: {odd[0]} has no partner of an odd width")
    packs.sort(key=lambda pack: -sum(cells[master_of(cell, "L")]["size"][0] for kind, cell in pack))

    # packs of a group into the free slots nearest its centre, widest first
    def place_group(centre, flavor, sites, widest_window=80):
        placed = {}
        for pack in packs:
            widths = [round(cells[master_of(cell, flavor)]["size"][0] * dbu) for kind, cell in pack]
            width = sum(widths)
            best = None
            window = 10
            while best is None and window <= widest_window:
                slots = sorted((abs((start + width / 2) / dbu - centre[0]) + abs(y / dbu - centre[1]), y, segment, start)
                               for y, segment, start in sites.slots(width, centre * dbu, window * dbu))
                for distance, y, segment, start in slots:
                    orient = ORIENTATION[layout["rows"][y]["orient"]]
                    offsets = numpy.cumsum([0] + widths[:-1])
                    if all(reachable(master_of(cell, flavor), cells, start + offset, y, orient, dbu,
                                     m1, m2, layout["tracks"], row_height)
                           for (kind, cell), offset in zip(pack, offsets)):
                        best = (distance, y, segment, start)
                        break
                    rejected[0] += 1
                window *= 2
            if best is None:
                return None
            distance, y, segment, start = best
            taken = sites.take(y, segment, start, width)
            if y not in layout["rows"]:
                raise SystemExit(f"spare_plan: no row at y {y}")
            for (kind, cell), cell_width in zip(pack, widths):
                placed[kind] = (master_of(cell, flavor), start, y, ORIENTATION[layout["rows"][y]["orient"]], taken)
                start += cell_width
                taken = []
        return placed

    def cell_centres(placed):
        return numpy.array([((start + round(cells[master]["size"][0] * dbu) / 2) / dbu,
                             (y + round(cells[master]["size"][1] * dbu) / 2) / dbu)
                            for master, start, y, orient, taken in placed.values()])

    # each candidate's reach: the bar less the distance from its centre to
    # the farthest cell of a group placed there on its own
    reaches = numpy.zeros(len(candidates))
    for index, centre in enumerate(candidates):
        placed = place_group(centre, "L", free.local(centre * dbu, 12 * dbu), widest_window=10)
        if placed is not None:
            reaches[index] = arguments.bar - numpy.abs(cell_centres(placed) - centre).sum(axis=1).max()
    keep = reaches >= arguments.bar / 2
    candidates = candidates[keep]
    reaches = reaches[keep]
    chosen = choose_groups(candidates, logic, reaches)
    reach = arguments.bar - arguments.margin

    # flavor by the capture clock of the flops within reach
    clocks = {}
    if arguments.flavor == "clock":
        design = scan_description.Design(arguments.definition)
        tracer = scan_description.Tracer(design, [])
        ports = set(design.directions)
        for index, name in enumerate(logic_names):
            if FLOP.match(design.masters.get(name, "")) and (name, "CLK") in design.net_of:
                root = tracer.clock_root((name, "CLK"))
                clocks[index] = scan_description.root_clocks(root, ports)[2]

    def flavor_at(centre):
        if arguments.flavor != "clock":
            return arguments.flavor
        near = numpy.abs(logic - centre).sum(axis=1) <= reach
        fabric = sum(1 for flop, clock in clocks.items() if near[flop] and clock == FABRIC_CLOCK)
        sample = sum(1 for flop, clock in clocks.items() if near[flop] and clock != FABRIC_CLOCK)
        return "R" if fabric > sample else "L"

    # the chosen groups; then, while a logic cell lies beyond the bar from
    # every whole group, the candidate that covers most such cells; then the
    # candidate farthest from the groups until the least number is reached
    groups = []
    reached = numpy.full(len(logic), numpy.inf)
    used = set()

    def add_group(index):
        centre = candidates[index]
        flavor = flavor_at(centre)
        placed = place_group(centre, flavor, free)
        if placed is None:
            raise SystemExit(f"spare_plan: no free slots for a group at {centre}")
        spread = distances(cell_centres(placed), logic).max(axis=0)
        numpy.minimum(reached, spread, out=reached)
        groups.append((centre, flavor, placed))
        used.add(index)

    for index in chosen:
        add_group(index)
    covers = None
    while (reached > arguments.bar).any():
        if covers is None:
            covers = distances(candidates, logic) <= reaches[:, None]
        beyond = reached > arguments.bar
        gains = covers[:, beyond].sum(axis=1)
        gains[list(used)] = -1
        best = int(numpy.argmax(gains))
        if gains[best] <= 0:
            raise SystemExit(f"spare_plan: {int(beyond.sum())} logic cells stay beyond {arguments.bar:g} um")
        add_group(best)
    while len(groups) < arguments.groups:
        spacing = distances(candidates, numpy.array([centre for centre, flavor, placed in groups])).min(axis=1)
        spacing[list(used)] = -1
        add_group(int(numpy.argmax(spacing)))

    # plan
    lines = [f"# Generated by flow/common/spare_plan.py from {arguments.definition}; do not edit.",
             f"# bar {arguments.bar:g} um, reach {reach:g} um, {len(groups)} groups of {len(mix)} cells",
             "set spare_groups {"]
    for group, (centre, flavor, placed) in enumerate(groups):
        name = f"spare_g{group:02d}"
        lines.append(f"  {{{name} {flavor} {{")
        for kind, cell in mix:
            master, start, y, orient, taken = placed[kind]
            lines.append(f"    {{{name}_{kind} {master} {start} {y} {orient} {{{' '.join(taken)}}}}}")
        lines.append("  } {")
        for tie, kinds in ties.items():
            loads = []
            for kind in kinds:
                loads += [f"{name}_{kind}/{pin}" for pin in cells[placed[kind][0]]["inputs"]]
            pin = cells[placed[tie][0]]["outputs"][0]
            lines.append(f"    {{{name}_{tie.replace('tielo', 'low')} {name}_{tie}/{pin} {{{' '.join(loads)}}}}}")
        lines.append("  }}")
    lines.append("}")
    arguments.output.write_text("\n".join(lines) + "\n")

    print(f"spare_plan: {len(logic):,} logic cells, {len(candidates):,} candidate centres, "
          f"{len(chosen)} groups cover them")
    for group, (centre, flavor, placed) in enumerate(groups):
        centres = cell_centres(placed)
        middle = centres.mean(axis=0)
        extent = numpy.abs(centres - centre).sum(axis=1).max()
        print(f"spare_plan: spare_g{group:02d} at ({middle[0]:7.2f}, {middle[1]:7.2f}) um, "
              f"{extent:5.2f} um from its centre to its farthest cell, flavor {flavor}")
    print(f"spare_plan: {rejected[0]} nearer slots passed over for wires in the way")
    print(f"spare_plan: {len(groups)} groups, {len(groups) * len(mix)} cells, every logic cell within "
          f"{reached.max():.2f} um of a whole group (bar {arguments.bar:g} um), plan {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
