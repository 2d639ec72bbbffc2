# Check that a top's GDS holds its blocks' layout

# Run with: klayout -b -r scripts/check_merged_gds.py -rd gds=TOP.gds -rd top=NAME -rd block=NAME -rd copies=N

import sys

import pya

failures = []
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"gds: FAIL cannot read {gds}: {error}")
    sys.exit(1)
print(f"gds: read {gds}, {layout.cells()} cells")

# Find the top and the block
top_cell = layout.cell(top)
block_cell = layout.cell(block)
if top_cell is None:
    failures.append(f"{gds} has no cell {top}")
if block_cell is None:
    failures.append(f"{gds} has no cell {block}")

# Count the placed copies and the block's own shapes
if not failures:
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block_cell.cell_index())
    shapes = sum(block_cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = block_cell.child_cells()
    print(f"gds: {top} places {placed} copies of {block}, which holds {shapes} shapes and {children} child cells")
    if placed != int(copies):
        failures.append(f"{top} places {placed} copies of {block}, not {copies}")
    if shapes == 0 or children == 0:
        failures.append(f"{block} is empty in {gds}: its layout was not merged")

for failure in failures:
    print(f"gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("gds: PASS")
