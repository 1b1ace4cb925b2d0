#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_top_abstract.py  Top LEF with a moved pin and an open layer
# ---------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
changed = []


def pin_range(name):
    start = lines.index(f"  PIN {name}")
    return start, lines.index(f"  END {name}", start)


# Pin clk one micron to the north
start, end = pin_range("clk")
for index in range(start, end):
    match = re.match(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$", lines[index])
    if match:
        lead, x0, y0, x1, y1 = match.groups()
        lines[index] = f"{lead}{x0} {float(y0) + 1:g} {x1} {float(y1) + 1:g} ;"
        changed.append("clk moved")
        break

# Pin dbg_clk one layer down
start, end = pin_range("dbg_clk")
for index in range(start, end):
    if lines[index].strip() == "LAYER Metal5 ;":
        lines[index] = lines[index].replace("Metal5", "Metal4")
        changed.append("dbg_clk on Metal4")
        break

# TopMetal2 left open
obs = lines.index("  OBS")
for index in range(obs, len(lines) - 1):
    if lines[index].strip() == "LAYER TopMetal2 ;":
        del lines[index:index + 2]
        changed.append("TopMetal2 open")
        break

if len(changed) != 3:
    sys.exit(f"{source}: only {', '.join(changed) or 'nothing'} changed")
with open(target, "w") as out:
    out.write("\n".join(lines))
print("bad abstract: " + ", ".join(changed))
