# =============================================================================
# handoff_bad_gds.py : block and top layouts for the GDS check's bad case
# =============================================================================

# Run as: klayout -zz -r handoff_bad_gds.py -rd out=FOLDER
# Writes FOLDER/handoff_block.gds and FOLDER/handoff_top.gds. In the top,
# the block's own box sits 1 dbu higher, and an empty cell is placed.

import os

import pya


def block_cells(layout, offset):
    leaf = layout.create_cell("handoff_leaf")
    leaf.shapes(layout.layer(11, 0)).insert(pya.Box(0, 0, 100, 50))
    block = layout.create_cell("handoff_block")
    block.shapes(layout.layer(10, 0)).insert(pya.Box(0, offset, 400, 200 + offset))
    block.insert(pya.CellInstArray(leaf.cell_index(), pya.Trans(pya.Point(20, 20))))
    return block


os.makedirs(out, exist_ok=True)

layout = pya.Layout()
layout.dbu = 0.00025
block_cells(layout, 0)
layout.write(os.path.join(out, "handoff_block.gds"))

layout = pya.Layout()
layout.dbu = 0.00025
block = block_cells(layout, 1)
hole = layout.create_cell("handoff_hole")
top = layout.create_cell("handoff_top")
for column in range(2):
    top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(pya.Point(1000 * column, 0))))
top.insert(pya.CellInstArray(hole.cell_index(), pya.Trans(pya.Point(0, 1000))))
layout.write(os.path.join(out, "handoff_top.gds"))
