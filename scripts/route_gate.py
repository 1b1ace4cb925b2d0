#!/usr/bin/env python3
# ---------------------------------------------------------------
# route_gate.py  Holds a routed level to its open items
# ---------------------------------------------------------------
"""Fail on router violations, antenna violations, wiring faults or negative
slack of a routed level that signoff/pending does not list."""

import re
import sys
from pathlib import Path


def read_figures(logs):
    # The routed layout's last router run is the ECO's where it routed again. A functional
    # ECO's folder holds the ECO's log alone.
    eco = logs / "5_eco.log"
    if eco.exists() and re.search(r"^Router violations: \d+", eco.read_text(), re.M):
        route = eco.read_text()
    else:
        route = (logs / "5_route.log").read_text()
    final = (logs / "6_final.log").read_text()
    figures = {}

    # Router, checks and slack, each line must be found
    patterns = {
        "router_violations": (route, r"^Router violations: (\d+)"),
        "antenna_violations": (final, r"^Antenna violations: (\d+)"),
        "wiring_faults": (final, r"^Wiring faults: (\d+)"),
        "wiring_loops": (final, r"^Wiring loops: (\d+)"),
    }
    for name, (text, pattern) in patterns.items():
        found = re.findall(pattern, text, re.M)
        if not found:
            raise SystemExit(f"FAIL route_gate: no line for {name} in the logs")
        figures[name] = int(found[-1])
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            found = re.findall(rf"^Slack {corner}\s+{check}\s+(\S+) ns", final, re.M)
            if not found or found[-1] == "none":
                raise SystemExit(f"FAIL route_gate: no {corner} {check} slack in the final log")
            figures[f"slack_{corner}_{check}_ns"] = float(found[-1])
    return figures


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    # Sign-off's checks go by level:check, the project's own figures by name_level
    if ":" not in check and f"{check}_{level}" in keys:
        return True
    return any(key in keys for key in (f"{level}:{check}", f"ela_*:{check}", f"{level}:*"))


def main():
    level, logs, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    figures = read_figures(logs)
    keys = pending_keys(pending)
    for name, value in figures.items():
        print(f"FIGURE {level}_{name} {value}")

    misses = []
    if figures["router_violations"] or figures["wiring_faults"]:
        misses.append("routing")
    if figures["antenna_violations"]:
        misses.append("antenna")
    if figures["wiring_loops"]:
        misses.append("wiring_loops")
    if min(value for name, value in figures.items() if name.startswith("slack_")) < 0:
        misses.append("slack")

    unlisted = [check for check in misses if not listed(keys, level, check)]
    for check in misses:
        state = "listed" if check not in unlisted else "not listed"
        print(f"NOTE {level}:{check} missed, {state} in {pending}")
    if unlisted:
        print(f"FAIL route_gate {level}: {', '.join(unlisted)}")
        return 1
    print(f"PASS route_gate {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
