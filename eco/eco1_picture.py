# ---------------------------------------------------------------
# eco1_picture.py  Picture of the cells and wires of ECO 1
# ---------------------------------------------------------------
# klayout -zz -r eco/eco1_picture.py -rd layout_def=DEF -rd lef_files="LEF ..." -rd changes=TXT -rd image=PNG
import os
import sys

import pya

WIDTH  = 700
MARGIN = 60.0

# Picture layers, drawn in this order: name, fill, frame
LAYERS = [
    ("area",      "#f2f2f2", "#606060"),
    ("blocks",    "#eef1f6", "#1f4e99"),
    ("cells",     "#a8c8b4", "#a8c8b4"),
    ("wires",     "#f0a020", "#f0a020"),
    ("new_cells", "#d62728", "#8b0000"),
    ("labels",    None,      "#0b2a5c"),
]


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# Changes of the ECO
added, nets = [], set()
with open(changes) as text:
    for line in text:
        words = line.split()
        if words and words[0] == "added":
            added.append(words[1])
        elif words and words[0] == "net":
            nets.add(words[1].replace("\\", ""))
if not added:
    fail(f"{changes}: no added cell")

# DEF with its LEF views
lef_paths = [os.path.abspath(lef) for lef in lef_files.split()]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_special_routing = False
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_regions = False
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Placed cells, with the ECO's own apart
cells, blocks, new_cells = [], [], {}
for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith("VIA_") or master.startswith("sg13g2_fill_"):
        continue
    name = str(inst.property(1))
    if name in added:
        new_cells[name] = inst.bbox()
    elif master.startswith("sg13g2_"):
        cells.append(inst.bbox())
    else:
        blocks.append(inst.bbox())
missing = [name for name in added if name not in new_cells]
if missing:
    fail(f"{layout_def}: added cells not found: {' '.join(missing)}")

# Wires of the nets routed again
wires = pya.Region()
for index in layout.layer_indexes():
    if "." in layout.get_info(index).name:
        continue
    for shape in top.shapes(index).each():
        if str(shape.property(1)) in nets:
            wires.insert(shape.polygon)
wires = wires.sized(500)

# Window round the new cells
window = pya.Box()
for box in new_cells.values():
    window += box
margin = int(MARGIN / layout.dbu)
window = pya.Box(window.left - margin, window.bottom - margin, window.right + 3 * margin, window.top + margin)

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layer = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(LAYERS)}
canvas.shapes(layer["area"]).insert(window)
for box in blocks:
    canvas.shapes(layer["blocks"]).insert(box & window)
for box in cells:
    if box.overlaps(window):
        canvas.shapes(layer["cells"]).insert(box)
canvas.shapes(layer["wires"]).insert(wires & pya.Region(window))
for name, box in new_cells.items():
    canvas.shapes(layer["new_cells"]).insert(box.enlarged(1500, 1500))
    label = pya.Text(name.split("$")[0], pya.Trans(pya.Point(box.right + 2500, box.center().y)))
    label.valign = pya.Text.VAlignCenter
    canvas.shapes(layer["labels"]).insert(label)
print(f"{layout_def}: {len(new_cells)} new cells, {len(nets)} nets, window {window.to_dtype(layout.dbu)}")

# Drawing
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "true"), ("text-font", "0"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(picture, False)
view.max_hier()
for number, (name, fill, frame) in enumerate(LAYERS):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
frame_box = window.to_dtype(picture.dbu)
height = round(WIDTH * frame_box.height() / frame_box.width())
view.save_image_with_options(image, WIDTH, height, 0, 1, 0, frame_box, False)
