# ---------------------------------------------------------------
# gds.py  Final DEF merged with the cell and macro GDS
# ---------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd layout_def=DEF -rd out_gds=GDS -rd top_name=NAME
#     -rd lef_files="LEF ..." -rd gds_files="GDS ..." -rd layer_map=MAP
import os
import sys

import pya

# The reader takes a relative LEF path from the DEF's folder, and skips a file it does not find
# there without an error, so every path is made absolute.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
absent = [path for path in lefdef.lef_files if not os.path.isfile(path)]
if absent:
    print(f"LEF files not found: {' '.join(absent)}", file=sys.stderr)
    sys.exit(1)
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(top_name)
macros = set()
for path in lef_files.split():
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macros.add(words[1])
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros

# Cell layouts
# Each cell, macro and hardened block that the DEF placed from its LEF is replaced by its own
# GDS. Cells of one name in several files are the same cell, so later copies overwrite.
drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
missing = sorted(placed - drawn)
if missing:
    print(f"{len(missing)} placed cells have no GDS, such as {' '.join(missing[:8])}", file=sys.stderr)
    sys.exit(1)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)
# Without dates, a merge of the same layout gives the same file, and the sign-off of a slice
# stays valid for the top that reads its GDS.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_gds, save)
print(f"{out_gds}: {len(placed)} kinds of cell placed, {layout.cells()} cells written")
