# =============================================================================
# eco_picture.py : routed window around an ECO, edited nets marked
# =============================================================================

# Run as: klayout -zz -r eco_picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef"
#   -rd nets="n1 n2" -rd cells="c1 c2" -rd window="x1 y1 x2 y2" -rd image=X.png
# The window is in um. Cells are grey outlines, the named cells black, wires
# of other nets light grey and the named nets' wires in a colour by layer.

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import read_def, save_picture

LAYER_COLOURS = {"M1": 0x8c564b, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e,
                 "M5": 0x9467bd, "M6": 0xd62728, "M7": 0x17becf}
CELL = 0xb0b0b0
EDITED_CELL = 0x000000
OTHER_WIRE = 0xe4e4e4

source, options = read_def(def_file, lef_files, nets=True)
design = source.top_cell()

x1, y1, x2, y2 = (float(value) for value in window.split())
box = pya.DBox(x1, y1, x2, y2)
edited_nets = set(nets.split())
edited_cells = set(cells.split())

picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(design.name)
cell_layer = picture.layer(1, 0, "cells")
other_layer = picture.layer(2, 0, "other wires")

# Cells in the window, the edited ones drawn last
edited_boxes = []
for instance in design.each_inst():
    name = instance.property("name")
    if name is None or not instance.dbbox().overlaps(box):
        continue
    if str(name) in edited_cells:
        edited_boxes.append(instance.dbbox() & box)
    else:
        top.shapes(cell_layer).insert(instance.dbbox() & box)

# Routed wires in the window, by net
net_layers = {}
search = pya.Box(int(x1 / source.dbu), int(y1 / source.dbu), int(x2 / source.dbu), int(y2 / source.dbu))
for index in source.layer_indexes():
    info = source.get_info(index)
    metal = info.name.split(".")[0] if info.name else ""
    if metal not in LAYER_COLOURS:
        continue
    for shape in design.shapes(index).each_overlapping(search):
        net = shape.property("net")
        if net is not None and str(net) in edited_nets:
            if metal not in net_layers:
                net_layers[metal] = picture.layer(10 + len(net_layers), 0, metal + " edited nets")
            top.shapes(net_layers[metal]).insert(shape.dbbox() & box)
        elif net is not None:
            top.shapes(other_layer).insert(shape.dbbox() & box)

edited_layer = picture.layer(99, 0, "edited cells")
for edited_box in edited_boxes:
    top.shapes(edited_layer).insert(edited_box)


def style(name):
    if name == "cells":
        return CELL, 1, 1
    if name == "edited cells":
        return EDITED_CELL, 0, 3
    if name == "other wires":
        return OTHER_WIRE, 0, 1
    return LAYER_COLOURS[name.split()[0]], 0, 2


save_picture(picture, style, box, int(globals().get("width", "1000")), image)
for name in sorted(net_layers):
    print(f"picture: {name} #{LAYER_COLOURS[name]:06x}")
print(f"picture: {image}")
