#!/usr/bin/env python3
# ---------------------------------------------------------------
# bad_model_arc.py  Liberty model with one arc's tables moved
# ---------------------------------------------------------------

import re
import sys

source, pin, timing_type, shift, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
lines = open(source).read().split("\n")

# Every table value of the pin's timing groups of this type, moved by the shift
in_pin = in_group = False
group = []
moved = 0


def moved_values(line):
    number = r"-?\d+(?:\.\d*)?(?:e-?\d+)?"
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + re.sub(
        number, lambda match: f"{float(match.group(0)) + shift:.5f}", quoted.group(1)) + '"', line)


out = []
for line in lines:
    if re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line):
        in_pin = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == pin
    if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
        in_group, group, depth = True, [], 0
    if in_group:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            in_group = False
            if any(f"timing_type : {timing_type};" in text for text in group):
                values = False
                for text in group:
                    if re.match(r'\s*values\(', text):
                        values = True
                    if values:
                        text = moved_values(text)
                        moved += 1
                    if values and text.rstrip().endswith(");"):
                        values = False
                    out.append(text)
            else:
                out += group
        continue
    out.append(line)

if moved == 0:
    sys.exit(f"no {timing_type} table of {pin} in {source}")
open(target, "w").write("\n".join(out))
print(f"{target}: {moved} table lines of {pin} {timing_type} moved by {shift} ns")
