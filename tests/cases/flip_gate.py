#!/usr/bin/env python3
# ---------------------------------------------------------------
# flip_gate.py  Netlist with one AND gate turned into OR
# ---------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Two-input AND gates, which share their pin names with the OR gates
gates = list(re.finditer(r"\bsg13g2_and2_(\d+)(\s+)(\\\S+|\w+)(\s*\()", text))
if not gates:
    sys.exit(f"no sg13g2_and2 gates in {source}")

# The middle gate by name becomes an OR of the same drive
victim = sorted(gates, key=lambda match: match.group(3))[len(gates) // 2]
text = text[:victim.start()] + f"sg13g2_or2_{victim.group(1)}" + text[victim.start(2):]

with open(target, "w") as out:
    out.write(text)
print(f"flipped gate: {victim.group(3)} sg13g2_and2_{victim.group(1)} to sg13g2_or2_{victim.group(1)}")
