#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_cut_link.py  Netlist with one scan chain link cut
# ---------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Scan flops and their chain inputs
flops = list(re.finditer(r"(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.DOTALL))
if not flops:
    sys.exit(f"no scan flops in {source}")

# The middle flop by name takes a constant in place of its predecessor
victim = sorted(flops, key=lambda match: match.group(2))[len(flops) // 2]
pins = victim.group(3)
link = re.search(r"\.SCD\(([^()]*)\)", pins)
if not link:
    sys.exit(f"{victim.group(2)} has no SCD connection")
cut = pins[:link.start()] + ".SCD(1'b0)" + pins[link.end():]
text = text[:victim.start(3)] + cut + text[victim.end(3):]

with open(target, "w") as out:
    out.write(text)
print(f"cut link: {victim.group(2)} SCD from {link.group(1).strip()} to 1'b0")
