#!/usr/bin/env python3
# ---------------------------------------------------------------
# memory_loads.py  Distance of memory read data loads
# ---------------------------------------------------------------
import re
import sys


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        with open(name) as lef:
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: memory_loads.py DEF LEF...")
    with open(sys.argv[1]) as def_file:
        text = def_file.read()
    sizes = read_sizes(sys.argv[2:])
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Placed cells
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end]):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / scale, int(y) / scale, orient)

    # Read data nets
    start, end = text.index("\nNETS"), text.index("\nEND NETS")
    found = {}
    for statement in text[start:end].split(";"):
        head = statement.split("+")[0]
        memory = re.search(r"\( (\S+) A_DOUT\[\d+\] \)", head)
        if not memory:
            continue
        master, x, y, orient = cells[memory.group(1)]
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if cell in (memory.group(1), "PIN"):
                continue
            _, load_x, load_y, _ = cells[cell]
            distance = max(x - load_x, 0, load_x - x - width) + max(y - load_y, 0, load_y - y - height)
            count, farthest = found.get(master, (0, 0.0))
            found[master] = (count + 1, max(farthest, distance))
    if not found:
        sys.exit("no memory read data nets in " + sys.argv[1])
    for master, (count, farthest) in sorted(found.items()):
        print(f"{master}  {count} loads, farthest {farthest:.1f} um from the memory")


if __name__ == "__main__":
    main()
