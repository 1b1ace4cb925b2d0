#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_breakdown.py  Workload power by class, unit and register group
# ---------------------------------------------------------------
"""Reads the per-instance power table, the instance classes and the pin activity that the
sign-off power check of one level wrote, with the routed netlist of that run, and prints
reStructuredText tables: power by class, power by unit, and for each register group its
power, the share of workload cycles in which its clock pin is clocked and the share in which
its outputs change.

    power_breakdown.py LEVEL SIGNOFF_FOLDER [--groups N]
"""

import argparse
import collections
import re
import sys
from pathlib import Path

CLOCK_TOGGLES_PER_CYCLE = 2.0
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z"}

# Units by instance name
# Hierarchical names give the unit by their first level. Names at the level's own top are
# mapped below, and the rest are attributed by connectivity.
SLICE_UNITS = {
    "u_crossbar": "crossbar",
    "u_encoder": "encoder and comparators",
    "g_comparator": "encoder and comparators",
    "u_compactor": "compactor",
    "u_packer": "packer",
    "u_line_store": "line store",
    "u_ring_node": "ring node",
    "u_reset_sync": "reset synchronizer",
}
SLICE_FLAT = [
    (r"^probes\[", "probe register"),
]
TOP_FLAT = [
    (r"^clk_htree_", "H-tree"),
    (r"^match\[", "match registers"),
]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_classes(path):
    if not path.is_file():
        fail(f"missing {path}")
    classes = {}
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, kind, name = line.split(" ", 2)
            classes[name] = kind
    if not classes:
        fail(f"no GROUP lines in {path}")
    return classes


def read_activity(path):
    if not path.is_file():
        fail(f"missing {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        activity[name] = float(match.group(2))
    return activity


def read_netlist(path):
    """Instance to (cell, {pin: net}) from a flat gate-level netlist."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").strip()
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def unit_of_name(level, name):
    if "." in name:
        first = name.split(".")[0]
        first = re.sub(r"\[\d+\]$", "", first)
        if level == "ela_slice":
            return SLICE_UNITS.get(first, first)
        return first
    for pattern, unit in SLICE_FLAT if level == "ela_slice" else TOP_FLAT:
        if re.match(pattern, name):
            return unit
    return None


def attribute(level, instances, classes):
    """Unit of every instance: by name, else by the named instances that its outputs reach."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {}
    for name in instances:
        unit = unit_of_name(level, name)
        if unit is None and classes.get(name) == "clock":
            unit = "clock tree"
        if unit is not None:
            units[name] = unit

    def search(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(40):
            found = collections.Counter()
            following = []
            for name in frontier:
                cell, pins = instances[name]
                for pin, net in pins.items():
                    is_output = pin in OUTPUT_PINS or pin.startswith("A_DOUT")
                    if forward and is_output:
                        neighbours = loads.get(net, [])
                    elif not forward and not is_output:
                        neighbours = [drivers[net]] if net in drivers else []
                    else:
                        continue
                    for other in neighbours:
                        if other in seen:
                            continue
                        seen.add(other)
                        if other in units:
                            found[units[other]] += 1
                        else:
                            following.append(other)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                return None
            frontier = following
        return None

    for name in instances:
        if name in units:
            continue
        units[name] = search(name, True) or search(name, False) or "port and slice-pin buffers"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--groups", type=int, default=40)
    arguments = parser.parse_args()

    power = read_table(arguments.folder / "power" / "instances.tsv")
    classes = read_classes(arguments.folder / "power" / "clocks.log")
    activity = read_activity(arguments.folder / "activity" / "activity.tcl")
    instances = read_netlist(arguments.folder / "layout" / "final.v")

    missing = [name for name, row in power.items() if row[4] > 0 and name not in instances]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("no activity on clk")
    units = attribute(arguments.level, instances, classes)

    # Power by class
    by_class = collections.Counter()
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in power.items():
        if cell.startswith("RM_"):
            kind = "macros"
        else:
            kind = {"clock": "clock network", "sequential": "registers"}.get(classes.get(name), "combinational logic")
        by_class[kind] += internal + switching
        leakage += leak
    by_class["leakage"] = leakage
    total_mw = sum(row[4] for row in power.values()) * 1e3

    print(f"Power of {arguments.level} by class, in mW, of {total_mw:.3f} mW in all.\n")
    print("=====================  ========  =====")
    print("Class                  Power     Share")
    print("=====================  ========  =====")
    for kind in ("clock network", "registers", "combinational logic", "macros", "leakage"):
        print(f"{kind:<21}  {by_class[kind] * 1e3:8.3f}  {100 * by_class[kind] * 1e3 / total_mw:4.1f}%")
    print("=====================  ========  =====\n")

    # Power by unit
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leak, total) in power.items():
        if total == 0:
            continue
        unit = units.get(name, "port and slice-pin buffers")
        if cell.startswith("RM_"):
            kind = "macros"
        else:
            kind = {"clock": "clock", "sequential": "registers"}.get(classes.get(name), "logic")
        by_unit[unit][kind] += total
        by_unit[unit]["all"] += total
        by_unit[unit]["cells"] += 1
    print(f"Power of {arguments.level} by unit, in mW, leakage included. Cells without a name of their "
          "unit are counted with the unit that their outputs reach.\n")
    print("==========================  ======  ========  =========  =======  ======  ======  =====")
    print("Unit                        Cells   Clock     Registers  Logic    Macros  All     Share")
    print("==========================  ======  ========  =========  =======  ======  ======  =====")
    for unit, figures in sorted(by_unit.items(), key=lambda item: -item[1]["all"]):
        print(f"{unit[:26]:<26}  {figures['cells']:6d}  {figures['clock'] * 1e3:8.3f}  {figures['registers'] * 1e3:9.3f}"
              f"  {figures['logic'] * 1e3:7.3f}  {figures['macros'] * 1e3:6.3f}  {figures['all'] * 1e3:6.3f}"
              f"  {100 * figures['all'] * 1e3 / total_mw:4.1f}%")
    print("==========================  ======  ========  =========  =======  ======  ======  =====\n")

    # Register groups
    groups = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "clocked": 0.0, "changed": 0.0, "unit": ""})
    for name, (cell, pins) in instances.items():
        if classes.get(name) != "sequential":
            continue
        clock_pin = next((pin for pin in ("CLK", "GATE", "GATE_N") if pin in pins), None)
        if clock_pin is None:
            continue
        group = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))
        record = groups[group]
        record["count"] += 1
        record["unit"] = units.get(name, "")
        record["power"] += power.get(name, (None, 0, 0, 0, 0))[4]
        clocked = activity.get(f"{name}.{clock_pin}")
        if clocked is None:
            fail(f"no activity on {name}.{clock_pin}")
        record["clocked"] += clocked / clock_rate
        changed = activity.get(f"{name}.Q", activity.get(f"{name}.Q_N"))
        if changed is None:
            fail(f"no activity on the output of {name}")
        record["changed"] += changed * CLOCK_TOGGLES_PER_CYCLE / clock_rate

    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    register_mw = sum(record["power"] for record in groups.values()) * 1e3
    print(f"Register groups of {arguments.level} by power, the first {arguments.groups} of {len(groups)} "
          f"({register_mw:.3f} mW in all registers). Clocked is the mean share of workload cycles in which "
          "a register's clock pin rises, and changed the mean share in which its output changes.\n")
    print("==================================================  ======================  =====  ======  =======  =======")
    print("Group                                               Unit                    Bits   Power   Clocked  Changed")
    print("==================================================  ======================  =====  ======  =======  =======")
    for group, record in ranked[:arguments.groups]:
        count = record["count"]
        print(f"{group[:50]:<50}  {record['unit'][:22]:<22}  {count:5d}  {record['power'] * 1e3:6.3f}"
              f"  {100 * record['clocked'] / count:6.1f}%  {100 * record['changed'] / count:6.2f}%")
    print("==================================================  ======================  =====  ======  =======  =======")


if __name__ == "__main__":
    main()
