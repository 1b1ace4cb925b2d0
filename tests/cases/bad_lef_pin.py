#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_lef_pin.py  Top LEF with one pin moved a track along its edge
# ---------------------------------------------------------------

import re
import sys

source, pin, target = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")

# One Metal5 track. A pin on the west or east edge moves north, any other pin east.
STEP_UM = 0.42

size = next(re.match(r"^\s+SIZE (\S+) BY (\S+) ;$", line) for line in lines if line.strip().startswith("SIZE "))
width = float(size.group(1))
start = lines.index(f"  PIN {pin}")
end = lines.index(f"  END {pin}", start)
moved = 0
for index in range(start, end):
    match = re.match(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$", lines[index])
    if not match:
        continue
    lead, x0, y0, x1, y1 = match.group(1), *map(float, match.groups()[1:])
    if x0 == 0 or x1 == width:
        y0, y1 = y0 + STEP_UM, y1 + STEP_UM
    else:
        x0, x1 = x0 + STEP_UM, x1 + STEP_UM
    lines[index] = f"{lead}{x0:g} {y0:g} {x1:g} {y1:g} ;"
    moved += 1

if moved == 0:
    sys.exit(f"{source}: pin {pin} has no RECT")
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"bad LEF: pin {pin}, {moved} shapes moved {STEP_UM} um")
