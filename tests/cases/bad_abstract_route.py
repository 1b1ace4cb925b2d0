#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_abstract_route.py  Top LEF with a pin deep inside the block
# ---------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
name, depth = "dbg_in_valid", 300.0
lines = open(source).read().split("\n")

# Pin dbg_in_valid 300 um east, under the obstructions of every layer
start = lines.index(f"  PIN {name}")
end = lines.index(f"  END {name}", start)
moved = 0
for index in range(start, end):
    match = re.match(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$", lines[index])
    if match:
        lead, x0, y0, x1, y1 = match.groups()
        lines[index] = f"{lead}{float(x0) + depth:g} {y0} {float(x1) + depth:g} {y1} ;"
        moved += 1

if moved != 1:
    sys.exit(f"{source}: pin {name} has {moved} shapes, not one")
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"bad abstract: {name} moved {depth:g} um into the block")
