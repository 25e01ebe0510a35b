"""Fill the empty cells of hardened blocks in a streamed GDS with the blocks' own routed GDS."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the level's own GDS, in which each block is an empty cell")
parser.add_argument("--block", action="append", default=[], help="a block's routed GDS, whose top cell names the block")
parser.add_argument("--library-gds", action="append", default=[], help="layouts of the cells that both levels use")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# LIBRARY CELLS
# A block uses the same standard cells as the level. Its instances of them are pointed at
# the level's copies, so that every cell has one layout in the result.
library = set()
for path in args.library_gds:
    cells = db.Layout()
    cells.read(path)
    library.update(cell.name for cell in cells.each_cell())


def copy_tree(source_layout, source_cell, target_cell, copies, prefix):
    """Copy the shapes and instances of source_cell into target_cell, and its child cells as needed."""
    scale = db.ICplxTrans(source_layout.dbu / layout.dbu)
    for index in source_layout.layer_indexes():
        target_layer = layout.layer(source_layout.get_info(index))
        target_cell.shapes(target_layer).insert(source_cell.shapes(index), scale)
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        if layout.has_cell(child.name) and (child.name in library or child.is_empty()):
            target_index = layout.cell(child.name).cell_index()
        elif child.cell_index() in copies:
            target_index = copies[child.cell_index()]
        else:
            name = f"{prefix}_{child.name}" if layout.has_cell(child.name) else child.name
            new_cell = layout.create_cell(name)
            copies[child.cell_index()] = new_cell.cell_index()
            copy_tree(source_layout, child, new_cell, copies, prefix)
            target_index = new_cell.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = target_index
        if source_layout.dbu != layout.dbu:
            array.transform(scale)
        target_cell.insert(array)


# BLOCKS
# Every block's cell must stand empty in the level's GDS, and its own GDS must have a top
# cell of that name. The block's other cells that are not library cells (its vias) keep
# their names, prefixed with the block's where the level has a cell of that name already.
faults = []
for path in args.block:
    block_layout = db.Layout()
    block_layout.read(path)
    block_top = block_layout.top_cell()
    if not layout.has_cell(block_top.name):
        faults.append(f"{path}: the level has no cell {block_top.name}")
        continue
    target = layout.cell(block_top.name)
    if not target.is_empty():
        faults.append(f"{path}: cell {block_top.name} is not empty in {args.gds}")
        continue
    copy_tree(block_layout, block_top, target, {}, block_top.name)
    print(f"merge_block_gds: {block_top.name} from {path}, {target.bbox().width() * layout.dbu:.3f} x "
          f"{target.bbox().height() * layout.dbu:.3f} um")

# CHECKS
# Every cell below the top has a layout, but those that may be empty.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"cell {cell.name} has no layout")
if faults:
    sys.exit("merge_block_gds: " + "; ".join(faults))

# Without time stamps, a rebuild of the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"merge_block_gds: wrote {args.out}, top {top.name}")
