#!/usr/bin/env python3
# ---------------------------------------------------------------
# budget_check.py  Chip constraints against the project's, flat
# ---------------------------------------------------------------

import sys
from pathlib import Path

from port_groups import CHECKS, GROUPS, finish, group_of, number, port_kinds, report_ports, rst_table

level, folder, sdc_folder, table = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
modes = ("func", "shift")
corners = ("slow", "fast")

# Rounding of the written delays (four digits) and of the reported slacks
TOLERANCE_NS = 0.0005

misses = []
project_only = []


def miss(text):
    misses.append(text)
    print(f"FAIL   {text}")


tables = []
for mode in modes:
    rows = {label: {"count": 0, "kinds": set()} for label, _ in GROUPS[level]}
    bounds = {}
    for corner in corners:
        kinds = port_kinds(sdc_folder / f"{level}_{mode}_{corner}.sdc", miss, bounds)
        paths = (folder / f"chip_{mode}_{corner}.rpt", folder / f"project_{mode}_{corner}.rpt")
        for name, kind, row, chip, project in report_ports(level, paths, "report", kinds, rows,
                                                           corner == corners[0], miss, f"{mode} at {corner}"):
            for check in CHECKS:
                ours, theirs = chip[check], project[check]
                if (ours is None) != (theirs is None):
                    miss(f"{check} of {name}, {mode} at {corner}: chip file {ours}, project's {theirs}")
                    continue
                wanted = kind == "budget" or (kind == "bound" and check == "setup")
                if ours is None:
                    if wanted:
                        miss(f"{name} has a {kind} in {mode} and no {check} path at {corner}")
                    continue
                if not wanted:
                    miss(f"{name} ({kind}) has a {check} path in {mode} at {corner}")
                    continue
                key = (corner, check)
                row[key] = min(row.get(key, ours), ours)
                if kind == "bound":
                    row["project", key] = min(row.get(("project", key), theirs), theirs)
                difference = ours - theirs
                if difference > TOLERANCE_NS:
                    miss(f"{name} {check}, {mode} at {corner}: chip file {difference:+.4f} ns looser than the project's")
                if "difference" not in row or difference < row["difference"][0]:
                    row["difference"] = (difference, name)
                if ours < 0 <= theirs:
                    project_only.append((name, mode, corner, check, ours, theirs))
                    miss(f"{name} {check}, {mode} at {corner}: {ours:+.4f} ns, meets only the project's file")
                elif ours < 0:
                    miss(f"{name} {check}, {mode} at {corner}: {ours:+.4f} ns under both files")

    for label, _ in GROUPS[level]:
        if rows[label]["count"] == 0:
            miss(f"no port in group {label}, {mode}")
    columns = [(corner, check) for corner in corners for check in CHECKS]
    header = ["Port group", "Ports", "Kind"] + [f"{check.capitalize()} {corner}" for corner, check in columns] \
        + ["Chip less project"]
    body = []
    for label, _ in GROUPS[level]:
        row = rows[label]
        kind = ", ".join(sorted(row["kinds"])) or "none"
        difference = number(row["difference"][0]) if "difference" in row else "none"
        body.append([label, row["count"], kind] + [number(row.get(key)) for key in columns] + [difference])
    tables.append((mode, rst_table(header, body, [22, 5, 7] + [11] * len(columns) + [17])))

    # Bound ports under the project's file
    body = []
    for label, _ in GROUPS[level]:
        values = sorted({bounds[name] for name in bounds if group_of(level, name) == label})
        if values:
            body.append([label, ", ".join(f"{value:.1f}" for value in values)]
                        + [number(rows[label].get(("project", (corner, "setup")))) for corner in corners])
    if body:
        tables.append((mode, rst_table(["Port group", "Bound (ns)", "Setup slow", "Setup fast"], body, [22, 10, 11, 11])))

lines = [f".. {table.name}: scripts/budget_check.py, from the reports in {folder}", ""]
for mode, rst in tables:
    if "Chip less project" in rst[1]:
        lines += [f"Worst slack in ns under the chip's constraints of {level}, {mode}:", ""]
    else:
        lines += [f"Ports of {level} with a bound in {mode}, worst slack in ns under the project's constraints:", ""]
    lines += rst + [""]
if project_only:
    lines += ["Ports that meet only the project's constraints:", ""]
    for name, mode, corner, check, ours, theirs in project_only:
        lines.append(f"- {name} {check}, {mode} at {corner}: {ours:+.4f} ns under the chip file, "
                     f"{theirs:+.4f} ns under the project's; the budget holds if {-ours:.4f} ns tighter")
finish("budget_check", level, table, lines, misses)
