#!/usr/bin/env python3
# ---------------------------------------------------------------
# xcheck_gate_no_reset.py  Netlist with an SRAM control gate blind to reset
# ---------------------------------------------------------------

import re
import sys

source, target, wrapper = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# The wrapper's control gate, enabled by its own A_MEN register alone
gate_name = re.escape(f"\\{wrapper}.u_control_gate.u_cell")
cell = re.search(rf"^\s*sg13g2_slgcp_\w+\s+{gate_name}\s*\((.*?)\);", text, re.DOTALL | re.MULTILINE)
if cell is None:
    sys.exit(f"no control gate of {wrapper}")
enable_net = f"\\{wrapper}.enable_q "
if not re.search(rf"^\s*wire\s+{re.escape(enable_net.rstrip())}\s*;", text, re.MULTILINE):
    sys.exit(f"no net {enable_net.strip()}")
gate_pin = re.search(r"\.GATE\(([^()]*)\)", cell.group(1))
if gate_pin is None:
    sys.exit(f"the control gate of {wrapper} has no GATE pin")
pins = cell.group(1)
changed = pins[:gate_pin.start()] + f".GATE({enable_net})" + pins[gate_pin.end():]
text = text[:cell.start(1)] + changed + text[cell.end(1):]

with open(target, "w") as out:
    out.write(text)
print(f"control gate of {wrapper}: GATE from {gate_pin.group(1).strip()} to {enable_net.strip()}")
