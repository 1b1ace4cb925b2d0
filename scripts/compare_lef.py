#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_lef.py  Two LEF abstracts of one block, statement by statement
# ---------------------------------------------------------------

import re
import sys

reference, candidate = sys.argv[1], sys.argv[2]

misses = []


def miss(text):
    misses.append(text)
    print(f"FAIL   {text}")


# Sections of a LEF
# Each statement lands in one section: the header, the macro's own statements, a pin or the
# obstructions. Comment lines and blank lines are dropped, and runs of blanks become one.
def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        miss(f"cannot read {path}: {error.strerror}")
        return None
    sections = {"header": [], "macro": [], "pins": {}, "obs": []}
    macro = None
    current = None
    end = None
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        if macro is None:
            match = re.match(r"^MACRO (\S+)$", line)
            if match:
                macro = match.group(1)
                current = sections["macro"]
            else:
                sections["header"].append(line)
            continue
        if end is not None:
            if line != end:
                current.append(line)
                continue
            end = None
            current = sections["macro"]
            continue
        match = re.match(r"^PIN (\S+)$", line)
        if match:
            name = match.group(1)
            if name in sections["pins"]:
                miss(f"{path} line {number}: pin {name} given twice")
            current = sections["pins"].setdefault(name, [])
            end = f"END {name}"
            continue
        if line == "OBS":
            current = sections["obs"]
            end = "END"
            continue
        if line == f"END {macro}":
            current = None
            macro = f"{macro} closed"
            sections["name"] = macro.split()[0]
            continue
        if current is None:
            if line != "END LIBRARY":
                miss(f"{path} line {number}: unparsed line after the macro: {line}")
            continue
        current.append(line)
    if "name" not in sections:
        miss(f"{path}: no complete MACRO")
        return None
    return sections


# Kinds of difference within a pin
def pin_kinds(ours, theirs):
    def part(lines, test):
        return [line for line in lines if test(line)]

    kinds = []
    shapes = lambda line: line.startswith(("PORT", "LAYER", "RECT", "POLYGON", "VIA", "END"))
    antenna = lambda line: line.startswith("ANTENNA")
    if part(ours, shapes) != part(theirs, shapes):
        kinds.append("shapes differ")
    if part(ours, antenna) != part(theirs, antenna):
        kinds.append("antenna data differ")
    rest = lambda line: not shapes(line) and not antenna(line)
    if part(ours, rest) != part(theirs, rest):
        kinds.append("direction or use differ")
    return kinds


old = read_lef(reference)
new = read_lef(candidate)
if old is None or new is None:
    print(f"FAIL compare_lef ({len(misses)} misses)")
    sys.exit(1)

if old["name"] != new["name"]:
    miss(f"macro {new['name']}, not {old['name']}")
if old["header"] != new["header"]:
    miss("header statements differ")
for line in sorted(set(old["macro"]) ^ set(new["macro"])):
    miss(f"macro statement only in {candidate if line in new['macro'] else reference}: {line}")
if old["obs"] != new["obs"]:
    miss("obstructions differ")

for name in sorted(set(old["pins"]) - set(new["pins"])):
    miss(f"pin {name} missing")
for name in sorted(set(new["pins"]) - set(old["pins"])):
    miss(f"pin {name} added")
for name in sorted(set(old["pins"]) & set(new["pins"])):
    kinds = pin_kinds(new["pins"][name], old["pins"][name])
    if kinds:
        miss(f"pin {name}: {', '.join(kinds)}")
    elif new["pins"][name] != old["pins"][name]:
        miss(f"pin {name}: statements differ in order")

size = next((line for line in new["macro"] if line.startswith("SIZE ")), "no SIZE")
print(f"FIGURE pins {len(new['pins'])}")
print(f"FIGURE {size.rstrip(' ;').lower()}")
print(f"FIGURE obstruction_statements {len(new['obs'])}")
if misses:
    print(f"FAIL compare_lef ({len(misses)} misses)")
    sys.exit(1)
print(f"PASS compare_lef {candidate} equals {reference}, comments aside")
