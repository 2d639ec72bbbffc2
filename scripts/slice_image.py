"""Slice layout picture"""

# Run with: klayout -b -r scripts/slice_image.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png

import os
import sys

import pya

# read the placed slice with the platform's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
print(f"slice image: reading {layout}")
view.load_layout(layout, options, "")
view.max_hier()
view.zoom_fit()

# write the picture
view.save_image(png, 1000, 1150)
if not os.path.isfile(png):
    sys.exit(f"slice image: {png} was not written")
print(f"slice image: wrote {png}")
