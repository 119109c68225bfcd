# ============================================================================
# placement.py : rows, placed components and cell sizes
# ============================================================================

import os
import re
import struct
import zlib
from pathlib import Path

import numpy

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

ROTATED = {"W", "E", "FW", "FE"}
PLACED = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY",
                     "EEQMASTER", "GENERATE", "FOREIGN", "MASKSHIFT", "UNPLACED"}
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1"
                 r"\s+STEP\s+(\d+)\s+0\s*;$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*);$")
LOCATION = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def default_lefs(extra=()):
    lefs = sorted(LEF_DIR.glob("*.lef")) + [Path(path) for path in extra]
    if not lefs:
        raise Unreadable(f"no LEF in {LEF_DIR}")
    return lefs


# ------------------------------------------------------------ LEF
def read_lefs(paths):
    """Macro sizes and classes, and site sizes, in um."""
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path} is missing")
        macro = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None}
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "CLASS" and macro:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (macro or site):
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}: unparsed SIZE line: {line.strip()}")
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        macros[macro]["size"] = size
                    else:
                        sites[site] = size
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE or CLASS")
    return macros, sites


# ------------------------------------------------------------ DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable(f"statement without its closing semicolon: {text[0][:80]}")


def parse_component(statement):
    match = COMPONENT.match(statement)
    if not match:
        raise Unreadable(f"unparsed component: {statement[:100]}")
    name, master, rest = match.groups()
    component = {"name": unescape(name), "master": master, "status": None}
    for option in rest.split("+")[1:]:
        words = option.split()
        if not words or words[0] not in PLACED | COMPONENT_OPTIONS:
            raise Unreadable(f"unparsed component option in: {statement[:100]}")
        if words[0] in PLACED:
            location = LOCATION.match(option.strip())
            if not location or location.group(4) not in ORIENTATIONS:
                raise Unreadable(f"unparsed component location: {statement[:100]}")
            component["status"] = location.group(1)
            component["x"] = int(location.group(2))
            component["y"] = int(location.group(3))
            component["orient"] = location.group(4)
    return component


def read_placement(path):
    """Units, die, rows and components of a DEF, up to END COMPONENTS."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    design = {"path": path, "rows": [], "components": []}
    expected = None
    body = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if body is not None:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                body.append(line)
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise Unreadable(f"{path}:{number}: unparsed UNITS line")
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(corners) != 4:
                    raise Unreadable(f"{path}:{number}: the die is not a rectangle")
                design["die"] = corners
            elif words[0] == "ROW":
                match = ROW.match(line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: unparsed row: {line.strip()}")
                name, site, x, y, orient, count, step = match.groups()
                design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y),
                                       "orient": orient, "count": int(count), "step": int(step)})
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                body = []
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    for statement in statements(body):
        design["components"].append(parse_component(statement))
    if len(design["components"]) != expected:
        raise Unreadable(f"{path}: {len(design['components'])} components read, "
                         f"{expected} declared")
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable(f"{path}: no {key}")
    if not design["rows"]:
        raise Unreadable(f"{path}: no rows")
    return design


def check_masters(design, macros):
    for component in design["components"]:
        if component["master"] not in macros:
            raise Unreadable(f"no LEF view of {component['master']} ({component['name']})")


def outline(component, macros, dbu):
    """Placed outline in DBU."""
    if component["status"] is None:
        raise Unreadable(f"{component['name']} is not placed")
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def is_block(component, macros):
    return macros[component["master"]]["class"].startswith("BLOCK")


def site_height(design, sites):
    names = {row["site"] for row in design["rows"]}
    if len(names) != 1 or next(iter(names)) not in sites:
        raise Unreadable(f"rows on sites {sorted(names)}, one LEF site expected")
    return round(sites[next(iter(names))][1] * design["dbu"])


# ------------------------------------------------------------ pictures
class Picture:
    """An RGB raster over the die, north up."""

    def __init__(self, die, dbu, width=1000, margin=60):
        self.x0, self.y0, x1, y1 = die
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = round((y1 - self.y0) * self.scale)
        self.margin = margin
        self.pixels = numpy.full((self.height + margin, width, 3), 255, dtype=numpy.uint8)

    def columns(self, x0, x1):
        left = round((x0 - self.x0) * self.scale)
        right = max(left + 1, round((x1 - self.x0) * self.scale))
        return max(0, left), min(self.width, right)

    def lines(self, y0, y1):
        top = self.height - round((y1 - self.y0) * self.scale)
        bottom = max(top + 1, self.height - round((y0 - self.y0) * self.scale))
        return max(0, top), min(self.height, bottom)

    def fill(self, box, colour):
        left, right = self.columns(box[0], box[2])
        top, bottom = self.lines(box[1], box[3])
        self.pixels[top:bottom, left:right] = colour

    def frame(self, box, colour, thickness=2):
        left, right = self.columns(box[0], box[2])
        top, bottom = self.lines(box[1], box[3])
        self.pixels[top:bottom, left:min(right, left + thickness)] = colour
        self.pixels[top:bottom, max(left, right - thickness):right] = colour
        self.pixels[top:min(bottom, top + thickness), left:right] = colour
        self.pixels[max(top, bottom - thickness):bottom, left:right] = colour

    def legend(self, ramp, marks):
        """Colour bar under the die, with ticks at the given fractions."""
        top = self.height + self.margin // 3
        bottom = top + self.margin // 3
        left = self.width // 10
        right = self.width - left
        fractions = numpy.linspace(0.0, 1.0, right - left)
        self.pixels[top:bottom, left:right] = ramp(fractions)[numpy.newaxis, :, :]
        for fraction in marks:
            column = left + round(fraction * (right - left - 1))
            self.pixels[top - 6:top, column:column + 2] = 0

    def write(self, path, software):
        rows = b"".join(b"\x00" + line.tobytes() for line in self.pixels)
        height, width = self.pixels.shape[:2]

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"tEXt", b"Software\x00" + software.encode()))
            png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            png.write(chunk(b"IEND", b""))


def ramp(stops):
    """Colour ramp through evenly spaced RGB stops, for values in 0..1."""
    stops = numpy.array(stops, dtype=float)

    def colour(values):
        values = numpy.clip(numpy.asarray(values, dtype=float), 0.0, 1.0)
        position = values * (len(stops) - 1)
        index = numpy.minimum(position.astype(int), len(stops) - 2)
        part = (position - index)[..., numpy.newaxis]
        return (stops[index] * (1 - part) + stops[index + 1] * part).round().astype(numpy.uint8)

    return colour
