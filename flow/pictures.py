import os
import sys

import klayout.db as db
import klayout.lay as lay

image, layout_file, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
# the reader takes relative LEF paths from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(layout_file, options)
top = source.top_cell()

# one layer a class of cell, drawn from the instances' outlines
view = lay.LayoutView()
index = view.create_layout(False)
picture = view.cellview(index).layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
classes = ["die", "logic", "clock", "macro", "block", "blockage"]
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(classes)}
cell.shapes(layers["die"]).insert(db.Box(top.bbox()))
for inst in top.each_inst():
    master = inst.cell.name
    name = inst.property("name") or ""
    if master.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        continue
    if master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith("dmig_"):
        kind = "block"
    elif name.startswith("clkbuf") or name.startswith("clkload") or name.startswith("trunk") or master.startswith("ICG"):
        kind = "clock"
    else:
        kind = "logic"
    cell.shapes(layers[kind]).insert(inst.bbox())
blockages = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if blockages is not None:
    cell.shapes(layers["blockage"]).insert(top.begin_shapes_rec(blockages))

# colours by class, die outline only
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.select_cell(cell.cell_index(), index)
styles = {
    "die": ("#000000", 1),
    "logic": ("#9a9a9a", 0),
    "macro": ("#1f4e9c", 0),
    "block": ("#e0a030", 0),
    "clock": ("#d02020", 0),
    "blockage": ("#30a030", 1),
}
for name in classes:
    colour, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{classes.index(name) + 1}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
