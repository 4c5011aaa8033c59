# =============================================================================
# layout_picture.py : DEF reading and picture saving for the layout pictures
# =============================================================================

import pya


def read_def(def_file, lef_files, nets=False):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files.split()
    config.instance_property_name = "name"
    if nets:
        config.net_property_name = "net"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    source = pya.Layout()
    source.read(def_file, options)
    return source, options


# style(name) gives each layer's colour, dither pattern and frame width
def save_picture(picture, style, box, width, image):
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
        colour, dither, frame = style(name)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = frame
        properties.name = name
        view.set_layer_properties(layer, properties)
        layer.next()

    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(image, width, height)
