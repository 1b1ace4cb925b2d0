#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_check.py  Timing model against flat timing, by port
# ---------------------------------------------------------------

import sys
from pathlib import Path

from port_groups import CHECKS, GROUPS, arc_pins, finish, number, port_kinds, report_ports, rst_table

level, folder, views, table = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
modes = ("func", "shift")
corners = ("slow", "typ", "fast")

# Largest difference, model less flat, that an arc may show
LIMIT_NS = 0.050

misses = []


def miss(text):
    misses.append(text)
    print(f"FAIL   {text}")


lines = [f".. {table.name}: scripts/model_check.py, from the reports in {folder}", ""]
for mode in modes:
    rows = {label: {"count": 0, "kinds": set()} for label, _ in GROUPS[level]}
    for corner in corners:
        kinds = port_kinds(views / f"{level}_{mode}_{corner}.sdc", miss)
        arcs = arc_pins(views / f"{level}_{mode}_{corner}.lib", miss)
        paths = (folder / f"model_{mode}_{corner}.rpt", folder / f"flat_{mode}_{corner}.rpt")
        for name, kind, row, model, flat in report_ports(level, paths, "view", kinds, rows,
                                                         corner == corners[0], miss, f"{mode} at {corner}"):
            if name in arcs:
                row["arcs"] = True
            elif kind == "budget":
                miss(f"{name} has a budget in {mode} and no arc in the model at {corner}")
            for check in CHECKS:
                ours, theirs = model[check], flat[check]
                key = (corner, check)
                # A port without an arc ends at the model's pin, where a bound still reports a
                # slack of its own. Only arcs are compared.
                if name not in arcs:
                    continue
                if ours is None and theirs is None:
                    continue
                if theirs is None:
                    miss(f"{name} {check}, {mode} at {corner}: an arc in the model and no path flat")
                    continue
                if ours is None:
                    miss(f"{name} {check}, {mode} at {corner}: a path flat and none through the model's arc")
                    continue
                difference = ours - theirs
                if key not in row or abs(difference) > abs(row[key][0]):
                    row[key] = (difference, name)
                if abs(difference) > LIMIT_NS:
                    miss(f"{name} {check}, {mode} at {corner}: model {difference:+.3f} ns off the flat timing")

    for label, _ in GROUPS[level]:
        if rows[label]["count"] == 0:
            miss(f"no port in group {label}, {mode}")

    # Largest difference by group
    columns = [(corner, check) for corner in corners for check in CHECKS]
    header = ["Port group", "Ports", "Kind"] + [f"{check.capitalize()} {corner}" for corner, check in columns]
    body = []
    for label, _ in GROUPS[level]:
        row = rows[label]
        cells = [label, row["count"], ", ".join(sorted(row["kinds"])) or "none"]
        if not row.get("arcs"):
            cells += ["no arc"] * len(columns)
        else:
            cells += [number(row[key][0]) if key in row else "none" for key in columns]
        body.append(cells)
    lines += [f"Largest difference of slack in ns, model less flat, of {level} in {mode}:", ""]
    lines += rst_table(header, body, [22, 5, 7] + [11] * len(columns)) + [""]

finish("model_check", level, table, lines, misses)
