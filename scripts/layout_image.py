# ============================================================================
# layout_image.py : PNG picture of a placed or routed DEF
# ============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
routed = "--routed" in sys.argv[3:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]

# DEF with cell outlines and blockages
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()
outline = source.find_layer(db.LayerInfo("OUTLINE"))
blockage = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))

# Standard cells, macros, keep-out and die as plain shapes
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("sagebrush_gw")
layers = {name: picture.layer(db.LayerInfo(index, 0, name))
          for index, name in enumerate(["die", "cells", "macros", "keepout"])}
cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() > 5000 and box.height() > 5000:
        macros.insert(box)
    else:
        cells.insert(box)
canvas.shapes(layers["cells"]).insert(cells.merged())
canvas.shapes(layers["macros"]).insert(macros)
canvas.shapes(layers["keepout"]).insert(db.Region(top.begin_shapes_rec(blockage)).merged())
canvas.shapes(layers["die"]).insert(top.dbbox().to_itype(source.dbu) if hasattr(top, "dbbox") else top.bbox())

# Wires on the routing layers, drawn over the cells. The M8 and M9 mesh
# would hide everything below it and is left out.
wire_colours = {"M2": 0x80c080, "M3": 0xc0a040, "M4": 0x40a0c0, "M5": 0xc060c0,
                "M6": 0x6080e0, "M7": 0xe06040}
if routed:
    for index in source.layer_indexes():
        name = source.get_info(index).name
        if name not in wire_colours:
            continue
        layers[name] = picture.layer(db.LayerInfo(len(layers), 0, name))
        canvas.shapes(layers[name]).insert(db.Region(top.begin_shapes_rec(index)).merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), 0)
styles = {"die": (0xffffff, 0x000000, 1), "cells": (0xb0b8c8, 0xb0b8c8, 0),
          "macros": (0x3060c0, 0x102040, 0), "keepout": (0xe08080, 0xc03030, 5)}
styles.update({name: (colour, colour, 0) for name, colour in wire_colours.items() if name in layers})
for name, (fill, frame, pattern) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width, height = (1600, 1000) if routed else (800, 520)
view.save_image(png_file, width, height)
