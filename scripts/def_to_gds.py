"""Stream a routed DEF to GDS: its wiring by the platform's layer map, and each cell's own layout."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="KLayout technology file that holds the LEF and DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--via-layers", default="", help="layer/datatype pairs that must hold shapes, such as 21/0,25/0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# The LEF files are named in full, so that nothing is looked up beside the DEF: a LEF
# that is missed there costs the vias without an error. A relative path would count from
# the DEF's folder, and a block whose LEF is missed is placed as an empty macro without
# its size, so that its mirrored copies land off their places.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells that a LEF defines come in from the DEF as abstracts. Their shapes are removed,
# and the cells' own layouts are read into the same cells by name.
macros = set()
for path in args.lef:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
cleared = 0
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
        cleared += 1
for path in args.gds:
    layout.read(path)

# CHECKS
# Every placed cell has a layout, but those that may be empty, and the wiring has vias.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not (allowed and allowed.fullmatch(layout.cell(index).name))})
faults = [f"cell {name} has no layout" for name in empty]
for pair in filter(None, args.via_layers.split(",")):
    number, datatype = (int(value) for value in pair.split("/"))
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"def_to_gds: {count} shapes on {pair}")
    if count == 0:
        faults.append(f"no shapes on via layer {pair}")
if faults:
    sys.exit("def_to_gds: " + "; ".join(faults))

# OUTPUT
# Only the design and the cells below it are written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Without time stamps, a rebuild of the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"def_to_gds: wrote {args.out}, top {top.name}, {cleared} cells from their layouts")
