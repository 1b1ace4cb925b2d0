# ---------------------------------------------------------------
# eco1_picture.py  Picture of the cells and wires of ECO 1
# ---------------------------------------------------------------
# klayout -zz -r eco/eco1_picture.py -rd layout_def=DEF -rd lef_files="LEF ..." -rd changes=TXT -rd image=PNG
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_drawing import read_def, save_png

WIDTH  = 700
MARGIN = 60.0

# Picture layers, drawn in this order: name, fill, frame, frame width
LAYERS = [
    ("area",      "#f2f2f2", "#606060", 1),
    ("blocks",    "#eef1f6", "#1f4e99", 1),
    ("cells",     "#a8c8b4", "#a8c8b4", 1),
    ("wires",     "#f0a020", "#f0a020", 1),
    ("new_cells", "#d62728", "#8b0000", 1),
    ("labels",    None,      "#0b2a5c", 1),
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
layout = read_def(layout_def, lef_paths)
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
save_png(picture, LAYERS, window, image, WIDTH)
