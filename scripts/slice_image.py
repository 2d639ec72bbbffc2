"""Slice layout picture"""

# Run with: klayout -b -r scripts/slice_image.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png

import os
import re
import sys

import pya

# read the slice with the platform's LEF views, without its wires
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

# take each cell's size from its LEF, since the DEF reader gives the cells no outline
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

source = pya.Layout()
print(f"slice image: reading {layout}")
source.read(layout, options)
top = source.top_cell()

# draw the die, the macros and the logic cells as outlines on layers of their own,
# leaving out taps, decap and fill, which would cover every row
picture = pya.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell(top.name)
die_layer = picture.layer(1, 0, "die")
macro_layer = picture.layer(2, 0, "macros")
cell_layer = picture.layer(3, 0, "cells")
picture_top.shapes(die_layer).insert(top.bbox())
counts = {"macros": 0, "cells": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    kind = "macros" if name.startswith("fakeram") else "cells"
    picture_top.shapes(macro_layer if kind == "macros" else cell_layer).insert(box)
    counts[kind] += 1
print(f"slice image: {counts['macros']} macros, {counts['cells']} cells")

# colour the layers and write the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, pattern in ((die_layer, 0x404040, 1), (macro_layer, 0x4060c0, 0), (cell_layer, 0xc08030, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 1050)
if not os.path.isfile(png):
    print(f"slice image: {png} was not written")
    sys.exit(1)
print(f"slice image: wrote {png}")
