# gsu layout picture

# Run with: klayout -b -r flow/top/final_image.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png

import os
import re
import sys

import pya

# Read the top with its LEF views, without wires
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

# Take each cell's size from its LEF, since the DEF reader gives the cells no outline
sizes = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

source = pya.Layout()
print(f"top image: reading {layout}")
source.read(layout, options)
top = source.top_cell()

# Draw the die, the slices and the top's own cells as outlines on layers of their own
# Taps, decap and fill are left out, since they would cover every row.
picture = pya.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell(top.name)
die_layer = picture.layer(1, 0, "die")
slice_layer = picture.layer(2, 0, "slices")
cell_layer = picture.layer(3, 0, "cells")
picture_top.shapes(die_layer).insert(top.bbox())
counts = {"slices": 0, "cells": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    kind = "slices" if name == "gsu_slice" else "cells"
    picture_top.shapes(slice_layer if kind == "slices" else cell_layer).insert(box)
    counts[kind] += 1
print(f"top image: {counts['slices']} slices, {counts['cells']} cells")
if counts["slices"] != 8:
    print("top image: expected 8 slices")
    sys.exit(1)

# Colour the layers and write the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, pattern in ((die_layer, 0x404040, 1), (slice_layer, 0x4060c0, 0), (cell_layer, 0xc08030, 0)):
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
view.save_image(png, 1200, 620)
if not os.path.isfile(png):
    print(f"top image: {png} was not written")
    sys.exit(1)
print(f"top image: wrote {png}")
