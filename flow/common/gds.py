# ============================================================================
# gds.py : streams the final DEF and merges the cell layouts
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

# ------------------------------------------------------------ read the DEF
# The platform's layer map and reader settings, with the LEF files given
# by absolute path, since the technology file counts them from the DEF's
# folder. Cells are read as references only and take their layout from
# the cell GDS files below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]
design = top.name

# ------------------------------------------------------------ merge the cells
for path in args.gds:
    layout.read(path)

used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)

empty = sorted(name for name in used if layout.cell(name).is_empty())
missing = [name for name in empty
           if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# ------------------------------------------------------------ pins as metal
# The DEF's pin shapes land on the pin layers (M4.PIN and so on) only.
# They are copied to the drawing datatype of the same layer, so that the
# level above and the deck see metal there; their labels stay apart.
pin_layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".PIN"):
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            top.shapes(drawing).insert(shape)
        pin_layers.append(f"{info.name} {info.layer}/{info.datatype}")

# ------------------------------------------------------------ write
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(args.output)

print(f"gds: {design}, {len(used)} cells merged, empty {' '.join(empty) or 'none'}")
print(f"gds: pin shapes copied to drawing from {', '.join(pin_layers) or 'no layer'}")
print(f"gds: wrote {args.output}")
