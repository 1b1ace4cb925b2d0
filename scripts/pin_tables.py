#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_tables.py  RST tables of a DEF's edge pins and supply straps
# ---------------------------------------------------------------
# python3 scripts/pin_tables.py build/ela_top/final.def
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "south", "west")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def fail(message):
    sys.exit(f"pin_tables: {message}")


def sections(path):
    """Lines of the DIEAREA, UNITS, PINS and SPECIALNETS statements"""
    found = {"PINS": [], "SPECIALNETS": []}
    header = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("UNITS", "DIEAREA"):
                header[words[0]] = line
            elif words[0] in found:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                found[current].append(line.strip())
    for name in ("UNITS", "DIEAREA"):
        if name not in header:
            fail(f"{path} has no {name}")
    for name, lines in found.items():
        if not lines:
            fail(f"{path} has no {name} section")
    units = int(header["UNITS"].split()[3])
    corners = [tuple(map(int, point)) for point in re.findall(POINT, header["DIEAREA"])]
    if len(corners) != 2:
        fail(f"die area is not a rectangle: {header['DIEAREA'].strip()}")
    return units, corners, found["PINS"], found["SPECIALNETS"]


def statements(lines):
    """Statements that start with '-' and end with ';'"""
    current = []
    for line in lines:
        if line.startswith("- ") and current:
            fail(f"statement without its end: {current[0]}")
        current.append(line)
        if line.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        fail(f"statement without its end: {current[0]}")


# Pins
# Every pin needs a placement, an orientation N and at least one shape. Others are not drawn
# by this flow and would be read wrongly, so they stop the script.
def read_pins(lines):
    pins = []
    for statement in statements(lines):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) " + POINT + r" (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+) " + POINT + " " + POINT, statement)
        if not use or not place or not shapes:
            fail(f"pin not read: {statement[:120]}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            fail(f"pin {name} has orientation {orient}")
        for layer, x1, y1, x2, y2 in shapes:
            box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            pins.append({"name": name, "use": use.group(1), "layer": layer, "box": box})
    return pins


def edge_of(box, corners):
    (left, bottom), (right, top) = corners
    touching = [edge for edge, hit in zip(EDGES, (box[3] == top, box[2] == right, box[1] == bottom,
                                                   box[0] == left)) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def port_names(names):
    """Bus names without bit indexes, numbered families as first..last"""
    buses = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    families = defaultdict(list)
    for bus in buses:
        match = re.match(r"^(.*?)(\d+)$", bus)
        if match:
            families[match.group(1)].append(int(match.group(2)))
        else:
            families[bus] = []
    words = []
    for stem in sorted(families):
        numbers = sorted(families[stem])
        if not numbers:
            words.append(f"``{stem}``")
        elif len(numbers) == 1:
            words.append(f"``{stem}{numbers[0]}``")
        else:
            words.append(f"``{stem}{numbers[0]}``..``{stem}{numbers[-1]}``")
    return ", ".join(words)


def table(headings, rows, last_width=64):
    """A simple table, whose last column wraps onto continuation lines"""
    wrapped = []
    for row in rows:
        words, lines = str(row[-1]).split(" "), [""]
        for word in words:
            if lines[-1] and len(lines[-1]) + 1 + len(word) > last_width:
                lines.append("")
            lines[-1] = f"{lines[-1]} {word}".strip()
        wrapped.append(row[:-1] + [lines[0]])
        wrapped.extend([""] * (len(row) - 1) + [line] for line in lines[1:])
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *wrapped)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in wrapped] + [rule])


def microns(value, units):
    return f"{value / units:.2f}"


if len(sys.argv) != 2:
    fail("usage: pin_tables.py DEF")
units, corners, pin_lines, net_lines = sections(sys.argv[1])
pins = read_pins(pin_lines)

# Signal pins by edge and layer
groups = defaultdict(list)
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    edge = edge_of(pin["box"], corners)
    if edge is None:
        fail(f"pin {pin['name']} lies on no single edge of the die")
    groups[(edge, pin["layer"])].append(pin)
rows = []
for edge in EDGES:
    for layer in sorted(layer for side, layer in groups if side == edge):
        members = groups[(edge, layer)]
        along = (0, 2) if edge in ("north", "south") else (1, 3)
        low = min(pin["box"][along[0]] for pin in members)
        high = max(pin["box"][along[1]] for pin in members)
        rows.append([edge, layer, len(members), microns(low, units), microns(high, units),
                     port_names(pin["name"] for pin in members)])
print(table(["Edge", "Layer", "Pins", "From (um)", "To (um)", "Ports"], rows))
print()

# Supply straps on the layers of the supply pins
supply_pins = defaultdict(int)
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        supply_pins[(pin["name"], pin["layer"])] += 1
if not supply_pins:
    fail("no supply pins")
stripes = defaultdict(list)
for statement in statements(net_lines):
    net = statement.split()[1]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE " + POINT + " " + POINT, statement):
        if (net, layer) in supply_pins:
            stripes[(net, layer)].append((int(width), int(x1), int(y1), int(x2), int(y2)))
rows = []
for (net, layer), count in sorted(supply_pins.items()):
    found = stripes[(net, layer)]
    if not found:
        fail(f"{net} has pins on {layer} but no straps there")
    widths = sorted({stripe[0] for stripe in found})
    flat = {stripe[2] == stripe[4] for stripe in found}
    if len(widths) != 1 or len(flat) != 1:
        fail(f"{net} straps on {layer} differ in width or direction")
    horizontal = flat.pop()
    centres = sorted({stripe[2] if horizontal else stripe[1] for stripe in found})
    steps = sorted({later - earlier for earlier, later in zip(centres, centres[1:])})
    pitch = microns(steps[0], units) if len(steps) == 1 else \
        f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
    start = min(min(stripe[1], stripe[3]) if horizontal else min(stripe[2], stripe[4]) for stripe in found)
    end = max(max(stripe[1], stripe[3]) if horizontal else max(stripe[2], stripe[4]) for stripe in found)
    rows.append([f"``{net}``", layer, len(centres), count, microns(widths[0], units), pitch,
                 "east-west" if horizontal else "north-south",
                 f"{microns(centres[0], units)} to {microns(centres[-1], units)}",
                 f"{microns(start, units)} to {microns(end, units)}"])
print(table(["Net", "Layer", "Straps", "Pin shapes", "Width (um)", "Pitch (um)", "Direction",
             "Centres (um)", "Extent (um)"], rows))
