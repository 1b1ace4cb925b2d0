#!/usr/bin/env python3
# ---------------------------------------------------------------
# route_cuts.py  Wires and cells of a placed slice, by place
# ---------------------------------------------------------------
"""Figures of a slice DEF for the global-route margin trials.

  route_cuts.py cut DEF X [X ...] [below=Y]
                                       nets that cross x = X below the macro row (with a pin
                                       below Y um if given), by the units of the nearest
                                       registers behind and ahead of them
  route_cuts.py mouths DEF             nets through the mouth of each strip, by register group
  route_cuts.py columns DEF [WIDTH]    cell area over row area in columns of the main region
  route_cuts.py box DEF X0,Y0,X1,Y1    cell area in a box, by instance group

Cell sizes and pin directions come from the kit's LEF of the standard cells and the SRAMs.
A DEF without components, nets or macros stops the script."""

import collections
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def read_lef():
    sizes, directions = {}, {}
    files = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    files += sorted((KIT / "sg13g2_sram" / "lef").glob("*.lef"))
    for path in files:
        text = path.read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S):
                directions[(name, pin.group(1))] = pin.group(2)
    if not sizes:
        sys.exit(f"route_cuts: no cells in the LEF files under {KIT}")
    return sizes, directions


class Design:
    def __init__(self, path):
        self.sizes, self.directions = read_lef()
        text = Path(path).read_text()
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            sys.exit(f"route_cuts: no NETS section in {path}")
        self.cells = {}
        for m in re.finditer(r"^\s+- (\S+) (\S+) .*?(?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", text[:start], re.M):
            self.cells[m.group(1)] = (m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000)
        if not self.cells:
            sys.exit(f"route_cuts: no placed components in {path}")
        pins = {}
        pin_start = text.find("\nPINS ")
        for m in re.finditer(r"^\s+- (\S+) \+ NET (\S+).*?PLACED \( (-?\d+) (-?\d+) \)", text[pin_start:start], re.M | re.S):
            pins[m.group(1)] = (int(m.group(3)) / 1000, int(m.group(4)) / 1000)
        self.macros = sorted((x, y, self.sizes[master]) for master, x, y in self.cells.values()
                             if master.startswith("RM_"))
        if not self.macros:
            sys.exit(f"route_cuts: no SRAM macros in {path}")
        self.nets = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for m in re.finditer(r"^\s+- (\S+)((?:\s+\( \S+ \S+ \))+)", text[start:end], re.M):
            name, points = m.group(1), []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", m.group(2)):
                if inst == "PIN":
                    if pin in pins:
                        points.append((pins[pin][0], pins[pin][1], "PIN"))
                    continue
                cell = self.cells.get(inst)
                if cell is None:
                    continue
                points.append((cell[1], cell[2], inst))
                if self.directions.get((cell[0], pin), "INPUT") == "OUTPUT":
                    self.driver[name] = inst
                    self.outputs[inst].append(name)
                else:
                    self.sinks[name].append(inst)
                    self.inputs[inst].append(name)
            self.nets[name] = points

    def is_register(self, inst):
        master = self.cells[inst][0]
        return "df" in master or master.startswith("RM_") or "lgcp" in master

    @staticmethod
    def group(inst):
        name = inst.replace("\\", "")
        name = re.sub(r"\$.*", "", name)
        return re.sub(r"\[\d+\]", "[]", name)

    @staticmethod
    def unit(group):
        m = re.match(r"(u_ring_node\.g_cmp|u_ring_node\.g_select|g_comparator|u_line_store\.u_mem\d|u_\w+|probes)", group)
        return m.group(1) if m else "other"

    def behind(self, net, seen):
        if net in seen:
            return set()
        seen.add(net)
        inst = self.driver.get(net)
        if inst is None:
            return {"ports"}
        if self.is_register(inst):
            return {self.unit(self.group(inst))}
        found = set()
        for other in self.inputs[inst]:
            found |= self.behind(other, seen)
        return found

    def ahead(self, net, seen):
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        for inst in self.sinks.get(net, []):
            if self.is_register(inst):
                found.add(self.unit(self.group(inst)))
            else:
                for other in self.outputs[inst]:
                    found |= self.ahead(other, seen)
        if not self.sinks.get(net):
            found.add("ports")
        return found

    def main_top(self):
        return min(y for _, y, _ in self.macros) - 4.0


def cut(design, xs, low=None):
    top = design.main_top()
    for x in xs:
        counts = collections.Counter()
        for name, points in design.nets.items():
            if len(points) < 2 or name in ("VDD", "VSS"):
                continue
            below = [p for p in points if p[1] < top]
            if not below or min(p[0] for p in points) >= x or max(p[0] for p in points) <= x:
                continue
            if max(p[0] for p in below) <= x or min(p[0] for p in below) >= x:
                continue
            if low is not None and min(p[1] for p in below) >= low:
                continue
            key = (", ".join(sorted(design.behind(name, set()))), ", ".join(sorted(design.ahead(name, set()))))
            counts[key] += 1
        where = f"below {top:.2f} um" if low is None else f"below {top:.2f} um with a pin below {low:g} um"
        print(f"x = {x:g} um: {sum(counts.values())} nets cross {where}")
        for (source, sink), count in counts.most_common(12):
            print(f"  {count:5d}  {source[:44]:44s} -> {sink[:44]}")


def mouths(design):
    top = design.main_top()
    edges = []
    previous = 0.0
    for x, y, (width, height) in design.macros:
        edges.append((previous, x))
        previous = x + height if width > height else x + width
    for k, (x0, x1) in enumerate(edges):
        counts = collections.Counter()
        for name, points in design.nets.items():
            above = [p for p in points if p[1] > top + 6 and x0 <= p[0] <= x1]
            below = [p for p in points if p[1] < top]
            if above and below:
                counts[design.group(above[0][2]) if above[0][2] != "PIN" else name] += 1
        print(f"mouth {k} (x {x0:.2f} to {x1:.2f} um): {sum(counts.values())} nets")
        for group, count in counts.most_common(6):
            print(f"  {count:5d}  {group}")


def columns(design, width):
    top = design.main_top()
    area = collections.Counter()
    for master, x, y in design.cells.values():
        if master not in design.sizes or "fill" in master or master.startswith("RM_") or y >= top:
            continue
        w, h = design.sizes[master]
        area[int(x // width)] += w * h
    row_height = top - 3.78
    print(" ".join(f"{k * width:.0f}:{100 * v / (width * row_height):.0f}%" for k, v in sorted(area.items())))


def box(design, bounds):
    x0, y0, x1, y1 = (float(v) for v in bounds.split(","))
    area = collections.Counter()
    for inst, (master, x, y) in design.cells.items():
        if master not in design.sizes or "fill" in master or not (x0 <= x < x1 and y0 <= y < y1):
            continue
        w, h = design.sizes[master]
        group = design.group(inst)
        group = re.sub(r"^_\d+_.*", "logic", group)
        group = re.sub(r"\d+", "#", group)
        area[group] += w * h
    total = sum(area.values())
    print(f"cells {total:.0f} um2 of {(x1 - x0) * (y1 - y0):.0f} um2 ({100 * total / ((x1 - x0) * (y1 - y0)):.0f}%)")
    for group, value in area.most_common(8):
        print(f"  {value:8.0f}  {group}")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("cut", "mouths", "columns", "box"):
        sys.exit(__doc__)
    design = Design(sys.argv[2])
    if sys.argv[1] == "cut":
        low = [float(a[6:]) for a in sys.argv[3:] if a.startswith("below=")]
        cut(design, [float(a) for a in sys.argv[3:] if not a.startswith("below=")], low[0] if low else None)
    elif sys.argv[1] == "mouths":
        mouths(design)
    elif sys.argv[1] == "columns":
        columns(design, float(sys.argv[3]) if len(sys.argv) > 3 else 40.0)
    else:
        box(design, sys.argv[3])


if __name__ == "__main__":
    main()
