# =============================================================================
# eco_picture.py : routed window around an ECO, edited nets marked
# =============================================================================

# Run as: klayout -zz -r eco_picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef"
#   -rd nets="n1 n2" -rd cells="c1 c2" -rd window="x1 y1 x2 y2" -rd image=X.png
# The window is in um. Cells are grey outlines, the named cells black, wires
# of other nets light grey and the named nets' wires in a colour by layer.

import pya

LAYER_COLOURS = {"M1": 0x8c564b, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e,
                 "M5": 0x9467bd, "M6": 0xd62728, "M7": 0x17becf}
CELL = 0xb0b0b0
EDITED_CELL = 0x000000
OTHER_WIRE = 0xe4e4e4

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.instance_property_name = "name"
config.net_property_name = "net"
config.macro_resolution_mode = 1
options.lefdef_config = config
source = pya.Layout()
source.read(def_file, options)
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

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

names = {picture.get_info(index).layer: picture.get_info(index).name for index in picture.layer_indexes()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = names[properties.source_layer]
    if name == "cells":
        colour = CELL
    elif name == "edited cells":
        colour = EDITED_CELL
    elif name == "other wires":
        colour = OTHER_WIRE
    else:
        colour = LAYER_COLOURS[name.split()[0]]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "cells" else 0
    properties.width = 3 if name.startswith("edited") else 2 if name.endswith("edited nets") else 1
    properties.name = name
    view.set_layer_properties(layer, properties)
    layer.next()

width = int(globals().get("width", "1000"))
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
for name in sorted(net_layers):
    print(f"picture: {name} #{LAYER_COLOURS[name]:06x}")
print(f"picture: {image}")
