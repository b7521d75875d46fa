import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--block", nargs="*", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("layout")
parser.add_argument("output")
arguments = parser.parse_args()

# the layer map and reader settings are the platform's
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(arguments.layout, options)
top = layout.top_cell()

# cell views from the libraries' GDS replace the LEF geometry
library = db.Layout()
for gds in arguments.gds:
    library.read(gds)
masters = {cell.name for cell in library.each_cell()}

# a hardened block keeps its own copies of the cells it holds, so that nothing of the block
# is merged into a cell of the same name at this level
blocks = {}
for gds in arguments.block:
    block = db.Layout()
    block.read(gds)
    blocks[block.top_cell().name] = block

used = [layout.cell(index) for index in top.each_child_cell()]
known = masters | set(blocks)
missing = sorted(cell.name for cell in used if cell.name not in known and not cell.name.startswith("VIA"))
allowed = [name for name in missing if arguments.allow_empty and name.startswith(tuple(arguments.allow_empty.split(",")))]
if set(missing) - set(allowed):
    raise SystemExit(f"no GDS for {sorted(set(missing) - set(allowed))}")
# the kit ships the memories as LEF abstracts with no layout: each stays an empty cell of its
# name, a black box for the memory's own GDS, rather than the abstract's pin and obstruction
# shapes drawn on the mask layers, which the kit's deck would judge as layout
for cell in used:
    if cell.name in known or cell.name in allowed:
        cell.clear()
for gds in arguments.gds:
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(gds, merge)
for cell in used:
    if cell.name in blocks:
        cell.copy_tree(blocks[cell.name].top_cell())

# only the cells under the top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(arguments.output)
print(f"gds: {arguments.output}, {len(used)} masters, {len(blocks)} blocks, {len(allowed)} kept as empty black boxes ({', '.join(allowed)})")
