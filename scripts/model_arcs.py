#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_arcs.py  Model arcs kept only on budgeted ports
# ---------------------------------------------------------------

import re
import sys
from pathlib import Path

from port_groups import port_kinds

source, sdc, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

misses = []


def miss(text):
    misses.append(text)
    print(f"FAIL   {text}")


# A bound set with -ignore_clock_latency or an asynchronous reset cannot be carried by an arc
# that holds the clock insertion delay, so only ports with a budget and the clock pins keep
# their timing groups. Every pin stays declared.
kinds = port_kinds(sdc, miss)
kept = {name for name, kind in kinds.items() if kind in ("budget", "clock")}
if not kept:
    miss(f"no port with a budget in {sdc}")

lines = source.read_text().splitlines()
out = [f"/* {target.name}: scripts/model_arcs.py, from {source} with the budgets of {sdc}; "
       f"arcs only on ports with a budget */"]
pin = None
depth = 0
pin_depth = None
dropped = {}
timing_count = 0
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if match:
        pin, pin_depth = match.group(1), depth
    if pin is not None and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        level = line.count("{") - line.count("}")
        index += 1
        while level > 0 and index < len(lines):
            group.append(lines[index])
            level += lines[index].count("{") - lines[index].count("}")
            index += 1
        if level != 0:
            miss(f"timing group of {pin} not closed in {source}")
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', "\n".join(group))
        timing_count += 1
        if pin in kept and (related is None or related.group(1) in kept):
            out += group
        else:
            dropped[pin] = dropped.get(pin, 0) + 1
        continue
    depth += line.count("{") - line.count("}")
    if pin is not None and depth <= pin_depth:
        pin = None
    out.append(line)
    index += 1

if timing_count == 0:
    miss(f"no timing group in {source}")
if misses:
    sys.exit(f"FAIL model_arcs {target.name} ({len(misses)} misses)")
target.write_text("\n".join(out) + "\n")
ports = sorted(dropped)
print(f"{target.name}: {timing_count - sum(dropped.values())} of {timing_count} timing groups kept, "
      f"{sum(dropped.values())} left out on {len(ports)} ports")
