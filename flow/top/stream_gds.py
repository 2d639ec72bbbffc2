# gsu GDS with the slice layout merged

# Run with: klayout -b -r flow/top/stream_gds.py -rd design_def=DEF -rd top=NAME -rd lyt=TECH.lyt
#   -rd lefs="A.lef B.lef" -rd gds="CELLS.gds ..." -rd blocks="NAME=BLOCK.gds ..." -rd empty=REGEX -rd out=OUT.gds

import os
import re
import sys

import pya

# Read the DEF with the platform's layer map, naming every LEF by its full path
# The reader looks for a relative LEF path from the DEF's folder, and reads a macro it can't find
# as an empty cell without size, which misplaces every mirrored slice.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"stream: reading {design_def}")
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Empty every cell that came from a LEF, keeping the vias, then read the cells' layout
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"stream: merging {path}")
    layout.read(path)

# Put each hardened block's own layout in place of its abstract
# The block's GDS holds the standard cells again. Those, and any via cell of the same name,
# are taken from the layout read so far, so nothing is drawn twice.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
placements = {}
for entry in blocks.split():
    name, path = entry.split("=", 1)
    abstract = layout.cell(name)
    if abstract is None:
        print(f"stream: ERROR {name} is not placed in {top}")
        sys.exit(1)
    # A cell of the block's file that is skipped must be drawn alike in both
    own = pya.Layout()
    own.read(path)
    for cell in own.each_cell():
        known = layout.cell(cell.name)
        if cell.name == name or known is None or known.is_empty() or cell.is_empty():
            continue
        if known.bbox() != cell.bbox():
            print(f"stream: ERROR {cell.name} differs between {path} and the top")
            sys.exit(1)
    abstract.name = f"{name}_abstract"
    print(f"stream: merging {path} for {name}")
    layout.read(path, skip)
    block = layout.cell(name)
    if block is None or block.is_empty():
        print(f"stream: ERROR {path} has no cell {name}")
        sys.exit(1)
    placed = 0
    # Relink through child_inst(), since the parent array's inst() returns a copy
    for instance in list(abstract.each_parent_inst()):
        instance.child_inst().cell_index = block.cell_index()
        placed += 1
    placements[name] = placed
    layout.delete_cell(abstract.cell_index())
    print(f"stream: {name} placed {placed} times from {path}")

# Copy the design alone into a new layout
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(layout.cell(top))

# Every block must be placed in the copy as often as its abstract was
errors = 0
for name, count in placements.items():
    found = sum(1 for instance in final_top.each_inst() if instance.cell.name == name)
    print(f"stream: {name} found {found} times in {top}")
    if found != count or found == 0:
        print(f"stream: ERROR {name} placed {found} times, where the DEF places it {count} times")
        errors += 1

# Every cell must have a layout, except the black-box macros
allowed = re.compile(empty)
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
if errors:
    print(f"stream: {errors} errors, {out} not written")
    sys.exit(1)

final.write(out)
print(f"stream: wrote {out} with {final.cells()} cells")
