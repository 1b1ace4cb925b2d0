# ---------------------------------------------------------------
# layout_drawing.py  DEF reading and PNG drawing for pictures
# ---------------------------------------------------------------
import pya


# DEF with its LEF views
# The reader takes a relative LEF path from the DEF's folder, so every path must be absolute.
# Power routing, obstructions, pins and vias are left out.
def read_def(path, lef_paths, outlines=False):
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_paths
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    if outlines:
        lefdef.produce_cell_outlines = True
        lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_special_routing = False
    lefdef.produce_obstructions = False
    lefdef.produce_lef_pins = False
    lefdef.produce_via_geometry = False
    lefdef.produce_regions = False
    layout = pya.Layout()
    layout.read(path, options)
    return layout


# Picture layout to PNG
# layers holds name, fill, frame and frame width; a layer without fill is drawn as a frame.
def save_png(picture, layers, box, image, width):
    view = pya.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-font", "0"), ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.max_hier()
    for number, (name, fill, frame, frame_width) in enumerate(layers):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    frame_box = box.to_dtype(picture.dbu)
    height = round(width * frame_box.height() / frame_box.width())
    view.save_image_with_options(image, width, height, 0, 1, 0, frame_box, False)
