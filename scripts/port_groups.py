# ---------------------------------------------------------------
# port_groups.py  Port groups, constraint kinds and slack reports
# ---------------------------------------------------------------

import re
import sys
from pathlib import Path

# Port groups by level
GROUPS = {
    "ela_top": [
        ("probe_n*", r"probe_n\d+\[\d+\]"),
        ("probe_e*", r"probe_e\d+\[\d+\]"),
        ("xtrig_in", r"xtrig_in\[\d+\]"),
        ("xtrig_out", r"xtrig_out\[\d+\]"),
        ("Debug inputs", r"dbg_in_valid|dbg_in_data\[\d+\]|dbg_out_ready"),
        ("Debug outputs", r"dbg_in_ready|dbg_out_valid|dbg_out_data\[\d+\]"),
        ("scan_in", r"scan_in\[\d+\]"),
        ("scan_out", r"scan_out\[\d+\]"),
        ("rst_n, dbg_rst_n", r"rst_n|dbg_rst_n"),
        ("test_mode, scan_en", r"test_mode|scan_en"),
    ],
    "ela_slice": [
        ("probe0..probe7", r"probe\d\[\d+\]"),
        ("Control inputs", r"ring_in_valid|ring_in_data\[\d+\]|cap_run|cap_trig|cap_next|rd_req|rd_line\[\d+\]"),
        ("Result outputs", r"ring_out_valid|ring_out_data\[\d+\]|match\[\d+\]|wptr\[\d+\]|cap_idle|rd_valid|rd_data\[\d+\]"),
        ("scan_in", r"scan_in\[\d+\]"),
        ("scan_out", r"scan_out\[\d+\]"),
        ("rst_n", r"rst_n"),
        ("test_mode, scan_en", r"test_mode|scan_en"),
    ],
}

CHECKS = ("setup", "hold")


def group_of(level, name):
    for label, pattern in GROUPS[level]:
        if re.fullmatch(pattern, name):
            return label
    return None


def port_kinds(path, miss, bounds=None):
    """Kind of each port named in a written SDC: budget, bound, case or clock. The value of
    each bound goes into bounds."""
    if not path.is_file():
        miss(f"missing constraints {path}")
        return {}
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    kinds = {}
    for line in text.splitlines():
        words = line.split(maxsplit=1)
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        kind = {"set_input_delay": "budget", "set_output_delay": "budget", "set_max_delay": "bound",
                "set_case_analysis": "case", "create_clock": "clock"}.get(command)
        if kind is None:
            continue
        if kind == "bound" and "-ignore_clock_latency" not in line:
            continue
        for name in re.findall(r"get_ports \{([^}]+)\}", line):
            if kinds.get(name, kind) != kind:
                miss(f"port {name} is both {kinds[name]} and {kind} in {path}")
            kinds[name] = kind
            if kind == "bound" and bounds is not None:
                bounds[name] = float(line.split()[-1])
    return kinds


def arc_pins(path, miss):
    """Pins of a Liberty model that hold at least one timing group."""
    if not path.is_file():
        miss(f"missing model {path}")
        return set()
    pins = set()
    pin = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        elif pin is not None and re.match(r"\s*timing\(\)\s*\{", line):
            pins.add(pin)
    if not pins:
        miss(f"no timing group in {path}")
    return pins


def read_report(path, miss):
    """Setup and hold slack by port from a port_slacks.tcl report, None where no path."""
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


def report_ports(level, paths, source, kinds, rows, counted, miss, where):
    """Ports named in both reports of a mode and corner, each with its kind, its group's row
    and its slacks in the two reports. A port in one report only or in no group is a miss.
    Each row gathers the kinds of its ports and, where counted, their number."""
    first = read_report(paths[0], miss)
    second = read_report(paths[1], miss)
    if first is None or second is None:
        return
    for name in sorted(set(first) ^ set(second)):
        miss(f"port {name} in one {source} only, {where}")
    for name in sorted(set(first) & set(second)):
        label = group_of(level, name)
        if label is None:
            miss(f"port {name} in no group")
            continue
        kind = kinds.get(name, "free")
        row = rows[label]
        row["kinds"].add(kind)
        if counted:
            row["count"] += 1
        yield name, kind, row, first[name], second[name]


def rst_table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(text).ljust(width) for text, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def finish(check, level, table, lines, misses):
    """Writes the check's table, prints it below its title line and ends with PASS or FAIL."""
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    if misses:
        print(f"FAIL {check} {level} ({len(misses)} misses)")
        sys.exit(1)
    print(f"PASS {check} {level}")


def number(value):
    if value is None:
        return "none"
    return "0.000" if abs(value) < 0.0005 else f"{value:+.3f}"
