#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py  Top timing model against flat timing, by port
# ---------------------------------------------------------------

import re
import sys
from pathlib import Path

folder, table = Path(sys.argv[1]), Path(sys.argv[2])
corners = ("slow", "fast")

# Largest difference, model less flat, that a budgeted group may show
LIMIT_NS = 0.050

# Port groups
# A group with a budget must match the flat timing. A bound (set_max_delay
# -ignore_clock_latency) is only shown, since the model holds the clock latency in its arcs.
GROUPS = [
    ("probe_n*", "budget", r"probe_n\d+\[\d+\]"),
    ("probe_e*", "budget", r"probe_e\d+\[\d+\]"),
    ("xtrig_in", "budget", r"xtrig_in\[\d+\]"),
    ("xtrig_out", "budget", r"xtrig_out\[\d+\]"),
    ("dbg_in_valid, dbg_in_data, dbg_out_ready", "budget", r"dbg_in_valid|dbg_in_data\[\d+\]|dbg_out_ready"),
    ("dbg_in_ready, dbg_out_valid, dbg_out_data", "budget", r"dbg_in_ready|dbg_out_valid|dbg_out_data\[\d+\]"),
    ("scan_in", "bound", r"scan_in\[\d+\]"),
    ("scan_out", "bound", r"scan_out\[\d+\]"),
    ("rst_n, dbg_rst_n", "bound", r"rst_n|dbg_rst_n"),
    ("test_mode, scan_en", "case", r"test_mode|scan_en"),
]

misses = []


def miss(text):
    misses.append(text)
    print(f"FAIL   {text}")


def read_report(path):
    if not path.is_file():
        miss(f"missing report {path}")
        return None
    ports = {}
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"PORT (\S+) (input|output) (-?\d+\.\d+|none) (-?\d+\.\d+|none)", line)
        if match and ended is None:
            name, _, setup, hold = match.groups()
            ports[name] = {"setup": None if setup == "none" else float(setup),
                           "hold": None if hold == "none" else float(hold)}
            continue
        match = re.fullmatch(r"END (\d+) ports", line)
        if match and ended is None:
            ended = int(match.group(1))
            continue
        miss(f"unparsed line {path}:{number}: {line[:80]}")
    if ended is None:
        miss(f"no END line in {path}")
    elif ended != len(ports):
        miss(f"{path} ends at {ended} ports, holds {len(ports)}")
    return ports


def group_of(name):
    for label, kind, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return label
    return None


reports = {(view, corner): read_report(folder / f"{view}_{corner}.rpt")
           for corner in corners for view in ("model", "flat")}

# Differences by group, corner and check
rows = {label: {"count": 0} for label, _, _ in GROUPS}
for corner in corners:
    model, flat = reports["model", corner], reports["flat", corner]
    if model is None or flat is None:
        continue
    for name in sorted(set(model) ^ set(flat)):
        miss(f"port {name} in one view only at {corner}")
    for name in sorted(set(model) & set(flat)):
        label = group_of(name)
        if label is None:
            miss(f"port {name} in no group")
            continue
        row = rows[label]
        if corner == corners[0]:
            row["count"] += 1
        for check in ("setup", "hold"):
            ours, theirs = model[name][check], flat[name][check]
            key = (corner, check)
            if ours is None or theirs is None:
                if ours is not theirs:
                    miss(f"{check} of {name} at {corner}: model {ours}, flat {theirs}")
                continue
            difference = ours - theirs
            if key not in row or abs(difference) > abs(row[key][0]):
                row[key] = (difference, name)
            row.setdefault(("worst", corner, check), theirs)
            row["worst", corner, check] = min(row["worst", corner, check], theirs)

for label, kind, _ in GROUPS:
    row = rows[label]
    if row["count"] == 0:
        miss(f"no port in group {label}")
        continue
    if kind != "budget":
        continue
    for corner in corners:
        for check in ("setup", "hold"):
            if (corner, check) not in row:
                miss(f"group {label} has no {check} paths at {corner}")
            elif abs(row[corner, check][0]) > LIMIT_NS:
                difference, name = row[corner, check]
                miss(f"{label} {check} at {corner}: model {difference:+.3f} ns off the flat timing ({name})")

# Table
columns = [(corner, check) for corner in corners for check in ("setup", "hold")]
widths = [44, 5] + [11] * len(columns)
rule = "  ".join("=" * width for width in widths)
lines = [
    f".. {table.name}: scripts/model_check.py, from the reports in {folder}",
    "",
    rule,
    "  ".join(text.ljust(width) for text, width in
              zip(["Port group", "Ports"] + [f"{check.capitalize()} {corner}" for corner, check in columns], widths)).rstrip(),
    rule,
]
for label, kind, _ in GROUPS:
    row = rows[label]
    cells = [label + (" (bound)" if kind == "bound" else ""), str(row["count"])]
    cells += [f"{row[key][0]:+.3f}" if key in row else "none" for key in columns]
    lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
lines.append(rule)
table.parent.mkdir(parents=True, exist_ok=True)
table.write_text("\n".join(lines) + "\n")
print("\n".join(lines[2:]))

for label, kind, _ in GROUPS:
    row = rows[label]
    for corner, check in columns:
        if ("worst", corner, check) in row:
            print(f"FIGURE {label.split(',')[0].rstrip('*')}_{check}_{corner}_flat_ns "
                  f"{row['worst', corner, check]:.3f}")

if misses:
    print(f"FAIL model_check ({len(misses)} misses)")
    sys.exit(1)
print("PASS model_check")
