#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco1_wrong_gate.py  ECO netlist with its read OR turned into AND
# ---------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The OR that joins the STATUS read term to the old input of rdata[7]
text, count = re.subn(r"\bsg13g2_or2_1(\s+)eco1_rdata7\b", r"sg13g2_and2_1\1eco1_rdata7", text)
if count != 1:
    sys.exit(f"no single sg13g2_or2_1 eco1_rdata7 in {source}")

with open(target, "w") as out:
    out.write(text)
print("turned eco1_rdata7 from sg13g2_or2_1 into sg13g2_and2_1")
