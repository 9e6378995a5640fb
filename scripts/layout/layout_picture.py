# Plain picture of a placed or routed DEF: cells, macros, pins and the outline,
# without fill. Run as: klayout -zz -rd deffile=F.def -rd lefs=A.lef,B.lef -rd image=F.png -r layout_picture.py
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
source = pya.Layout()
source.read(deffile, options)
top = source.top_cell()

layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("placed")
names = ["blockages", "cells", "macros", "pins", "outline"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
masters = set()
for lef in lefs.split(","):
    masters.update(line.split()[1] for line in open(lef) if line.startswith("MACRO "))

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.layer == 31 and info.datatype == 0:
        target, grow = "outline", 0
    elif info.name == "PLACEMENT_BLK":
        target, grow = "blockages", 0
    elif info.name.endswith(".PIN") and info.name[:2] not in ("M8", "M9"):
        target, grow = "pins", 400
    else:
        continue
    for shape in top.shapes(index).each():
        polygon = shape.polygon if grow == 0 else pya.Polygon(shape.bbox().enlarged(grow, grow))
        cell.shapes(layers[target]).insert(polygon)
for inst in top.each_inst():
    if inst.cell.name in masters and not inst.cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        target = "macros" if inst.cell.name.startswith("fakeram") else "cells"
        cell.shapes(layers[target]).insert(inst.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "blockages": (0xb0b0b0, 0xe0e0e0, 5),
    "cells": (0x2a5caa, 0x5b8bd9, 0),
    "macros": (0x8a4b08, 0xf2a541, 0),
    "pins": (0xc00000, 0xff2020, 0),
    "outline": (0x000000, 0xffffff, 1),
}
for number, name in enumerate(names, 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    frame, fill, dither = styles[name]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(image, 1200, int(1200 * box.height() / box.width()) + 40)
