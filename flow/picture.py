# ---------------------------------------------------------------
# picture.py  Layout picture of one level from its DEF
# ---------------------------------------------------------------
# klayout -zz -r flow/picture.py -rd layout_def=DEF -rd lef_files="LEF ..." -rd image=PNG
#     -rd block_defs="DEF ..."
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_drawing import read_def, save_png

WIDTH    = 700
MARGIN   = 20.0
SUPPLIES = {"VDD", "VSS"}
TRUNK    = re.compile(r"^(clk|clk_htree_.*)$")
VIAS     = re.compile(r"^VIA_")
CELLS    = re.compile(r"^sg13g2_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")

# Picture layers, drawn in this order: name, fill, frame, frame width
LAYERS = [
    ("die",          "#f2f2f2", "#606060", 1),
    ("block",        "#eef1f6", "#eef1f6", 1),
    ("block_cells",  "#c3ccdb", "#c3ccdb", 1),
    ("block_macros", "#eadfb8", "#b09a5a", 1),
    ("cells",        "#2e8b57", "#2e8b57", 1),
    ("macros",       "#f0a020", "#8a5a00", 1),
    ("block_frame",  None,      "#1f4e99", 2),
    ("pins",         "#8e24aa", "#8e24aa", 1),
    ("trunk",        "#d62728", "#d62728", 1),
    ("labels",       None,      "#0b2a5c", 1),
]


# LEF views
# Every path is made absolute for the DEF reader. Supply pins are left out further down.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


lef_paths = [os.path.abspath(lef) for lef in lef_files.split()]
absent = [lef for lef in lef_paths if not os.path.isfile(lef)]
if absent:
    fail(f"LEF files not found: {' '.join(absent)}")
masters = set()
for path in lef_paths:
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])


# Placed cells, macros and hardened blocks
# The reader draws a master that no LEF file holds as an empty box, so that stops the script.
def placed(layout, path):
    cells, macros, blocks, unknown = [], [], [], set()
    for inst in layout.top_cell().each_inst():
        name = inst.cell.name
        if VIAS.match(name) or PHYSICAL.match(name):
            continue
        if name not in masters:
            unknown.add(name)
        elif CELLS.match(name):
            cells.append(inst.bbox())
        elif name in block_defs_by_name:
            blocks.append(inst)
        else:
            macros.append(inst.bbox())
    if unknown:
        fail(f"{path}: no LEF view for {' '.join(sorted(unknown))}")
    return cells, macros, blocks


block_defs_by_name = {}
for path in block_defs.split():
    with open(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                block_defs_by_name[line.split()[1]] = path
                break

layout = read_def(layout_def, lef_paths, outlines=True)
top = layout.top_cell()
cells, macros, blocks = placed(layout, layout_def)

# Clock trunk
# Drawn 8 um wide, since its own wires are narrower than a pixel.
trunk = pya.Region()
for index in layout.layer_indexes():
    if "." in layout.get_info(index).name:
        continue
    for shape in top.shapes(index).each():
        if TRUNK.match(str(shape.property(1))):
            trunk.insert(shape.polygon)
trunk = trunk.sized(4000)

# Signal pins, drawn 12 um wide
pins = pya.Region()
for index in layout.layer_indexes():
    if not layout.get_info(index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(index).each():
        if str(shape.property(1)) not in SUPPLIES:
            pins.insert(shape.polygon)
pins = pins.sized(6000)

# Picture layout
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layer = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(LAYERS)}
die = top.bbox()
canvas.shapes(layer["die"]).insert(die)
for box in cells:
    canvas.shapes(layer["cells"]).insert(box)
for box in macros:
    canvas.shapes(layer["macros"]).insert(box)
canvas.shapes(layer["trunk"]).insert(trunk)
canvas.shapes(layer["pins"]).insert(pins)

# Hardened blocks
# Each block's own DEF is drawn once, in lighter colours, and placed as the top places the
# block, so that the four slices show their orientations.
contents = {}
for name, path in block_defs_by_name.items():
    inner = read_def(path, lef_paths, outlines=True)
    inner_cells, inner_macros, _ = placed(inner, path)
    cell = picture.create_cell(name)
    cell.shapes(layer["block"]).insert(inner.top_cell().bbox())
    for box in inner_cells:
        cell.shapes(layer["block_cells"]).insert(box)
    for box in inner_macros:
        cell.shapes(layer["block_macros"]).insert(box)
    contents[name] = cell
for inst in blocks:
    canvas.insert(pya.CellInstArray(contents[inst.cell.name].cell_index(), inst.trans))
    canvas.shapes(layer["block_frame"]).insert(inst.bbox())
    label = pya.Text(str(inst.property(1)), pya.Trans(inst.bbox().center()))
    label.halign = pya.Text.HAlignCenter
    label.valign = pya.Text.VAlignCenter
    canvas.shapes(layer["labels"]).insert(label)

print(f"{layout_def}: {len(cells)} cells, {len(macros)} macros, {len(blocks)} blocks, "
      f"{trunk.count()} trunk shapes, {pins.count()} pin groups")

# Drawing
save_png(picture, LAYERS, die.enlarged(round(MARGIN / picture.dbu), round(MARGIN / picture.dbu)), image, WIDTH)
