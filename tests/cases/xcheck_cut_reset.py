#!/usr/bin/env python3
# ---------------------------------------------------------------
# xcheck_cut_reset.py  Netlist with one control flop's reset cut
# ---------------------------------------------------------------

import re
import sys

source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Cells by the nets that their outputs drive
cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL | re.MULTILINE))
drivers = {}
for cell in cells:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)):
        if pin in ("Q", "X", "Y"):
            drivers[net.strip()] = cell

# Back from the port through buffers and inverters to its flop
net = port
for depth in range(16):
    cell = drivers.get(net) or drivers.get("\\" + net)
    if cell is None:
        sys.exit(f"no driver found for {net}")
    master = cell.group(1)
    pins = dict((pin, value.strip()) for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
    if "RESET_B" in pins:
        break
    if not re.match(r"sg13g2_(buf|inv)_", master):
        sys.exit(f"{port} is driven by {master} {cell.group(2)}, not by a flop")
    net = pins["A"]
else:
    sys.exit(f"no flop found behind {port}")

# The flop's reset pin held inactive
pins_text = cell.group(3)
reset = re.search(r"\.RESET_B\(([^()]*)\)", pins_text)
cut = pins_text[:reset.start()] + ".RESET_B(1'b1)" + pins_text[reset.end():]
text = text[:cell.start(3)] + cut + text[cell.end(3):]

with open(target, "w") as out:
    out.write(text)
print(f"cut reset: {cell.group(2)} ({master}) behind {port}, RESET_B from {reset.group(1).strip()} to 1'b1")
