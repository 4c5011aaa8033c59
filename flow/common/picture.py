# =============================================================================
# picture.py : placed layout picture coloured by module
# =============================================================================

# Run as: klayout -zz -r picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef" -rd image=X.png
# and, to draw a hardened block's cells into each of its instances,
# -rd block="check_tile Y.def"; -rd metal=0 leaves out the M4 and M5 shapes,
# and -rd width=N sets the picture's width in pixels

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import read_def, save_picture

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
BLOCK_COLOURS = [0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94,
                 0xf7b6d2, 0x9edae5, 0xdbdb8d]
TOP_LEVEL = 0xc8c8c8
SUPPLY = 0x202020

source, options = read_def(def_file, lef_files)
design = source.top_cell()

# One layer for each top-level module, and one for pins and supply straps.
# Via arrays of the grid are instances too, but have no name.
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell(design.name)
# Fill is left out, and so is a hardened block drawn with its own cells below.
block_spec = globals().get("block", "").split()
layers = {}
for instance in design.each_inst():
    name = instance.property("name")
    if name is None or instance.cell.name.startswith("FILLER"):
        continue
    if block_spec and instance.cell.name == block_spec[0]:
        continue
    name = str(name)
    unit = re.split(r"[/.]", name)[0]
    module = unit if unit != name and unit.startswith("u_") else "top level"
    if module not in layers:
        layers[module] = picture.layer(len(layers) + 1, 0, module)
    top.shapes(layers[module]).insert(instance.bbox())

# Cells of a hardened block, read from its own DEF and drawn into each
# instance of it, one layer for each of its modules
if block_spec:
    block_name, block_def = block_spec
    block_layout = pya.Layout()
    block_layout.read(block_def, options)
    block_boxes = {}
    for instance in block_layout.top_cell().each_inst():
        name = instance.property("name")
        if name is None or instance.cell.name.startswith("FILLER"):
            continue
        name = str(name)
        unit = name.split("/")[0]
        module = block_name + "/" + (unit if "/" in name and unit.startswith("u_") else "top level")
        block_boxes.setdefault(module, []).append(instance.dbbox())
    for module in sorted(block_boxes):
        layers[module] = picture.layer(len(layers) + 1, 0, module)
    # A mirrored instance is turned about its DEF location, and the transform
    # is built again so that the block's die lands with its lower left
    # there. That location is the placed box's corner where the reader has
    # the block's abstract, and the bare displacement where it has none.
    with open(block_def) as text:
        header = text.read(4096)
    per_micron = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", header).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()
    die_box = pya.DBox(*(int(value) / per_micron for value in corners))
    for instance in design.each_inst():
        if instance.cell.name != block_name:
            continue
        turn = pya.DCplxTrans(1.0, instance.dcplx_trans.angle, instance.dcplx_trans.is_mirror(), 0.0, 0.0)
        location = instance.dcplx_trans.disp
        if not instance.cell.dbbox().empty():
            location = pya.DVector(instance.dbbox().p1)
        placement = pya.DCplxTrans(location - (turn * die_box).p1) * turn
        for module, boxes in block_boxes.items():
            for box in boxes:
                top.shapes(layers[module]).insert(placement * box)

# A routed DEF carries its signal wires on these layers too, so -rd metal=0
# leaves them out
if globals().get("metal", "1") != "0":
    metal = picture.layer(100, 0, "M5 straps and pins")
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name.startswith("M5") or info.name.startswith("M4"):
            top.shapes(metal).insert(design.shapes(index))

modules = sorted(name for name in layers if name != "top level" and "/" not in name)
block_modules = sorted(name for name in layers if "/" in name)


def style(name):
    if name == "top level":
        colour = TOP_LEVEL
    elif name.startswith("M5"):
        colour = SUPPLY
    elif "/" in name:
        colour = BLOCK_COLOURS[block_modules.index(name) % len(BLOCK_COLOURS)]
    else:
        colour = COLOURS[modules.index(name) % len(COLOURS)]
    return colour, 0, 1


save_picture(picture, style, top.dbbox().enlarged(2.0, 2.0), int(globals().get("width", "1600")), image)

for module in modules:
    print(f"picture: {module} #{COLOURS[modules.index(module) % len(COLOURS)]:06x}")
for module in block_modules:
    print(f"picture: {module} #{BLOCK_COLOURS[block_modules.index(module) % len(BLOCK_COLOURS)]:06x}")
print(f"picture: {image}")
