"""GDS from a routed DEF"""

# Run with: klayout -b -r scripts/stream_gds.py -rd design_def=DEF -rd top=NAME -rd lyt=TECH.lyt
#   -rd lefs="A.lef B.lef" -rd gds="CELLS.gds ..." -rd empty=REGEX -rd out=OUT.gds

import re
import sys

import pya

# read the DEF with the platform's layer map, naming every LEF by its full
# path, since the technology file's own LEF paths count from the DEF's folder
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"stream: reading {design_def}")
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# empty every cell that came from a LEF, keeping the vias, then read the cells' layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"stream: merging {path}")
    layout.read(path)

# copy the design alone into a new layout
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

# every cell must have a layout, except the black-box macros
allowed = re.compile(empty)
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is not placed under {top}")
        errors += 1
# klayout exits with 0 on sys.exit with a message, so print it and exit with 1
if errors:
    print(f"stream: {errors} errors, {out} not written")
    sys.exit(1)

final.write(out)
print(f"stream: wrote {out} with {final.cells()} cells")
