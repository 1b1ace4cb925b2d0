#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_crossings.py  Reset-domain crossings of the RTL
# ---------------------------------------------------------------
"""Reset-domain crossings of the RTL, each reset asserted alone in functional mode."""

import argparse
import json
import os
import re
import subprocess
import sys

# Functional mode
CONSTANT_INPUTS = {"test_mode": 0, "scan_en": 0}

# Reset pins and the clock of the domain that each one resets
RESETS = {"rst_n": "clk", "dbg_rst_n": "dbg_clk"}
RESET_TITLES = {"rst_n": "capture reset", "dbg_rst_n": "debug reset"}

# Clocks of the output ports, whose receivers lie outside the block and are taken as
# registers without a reset in that clock's domain. Scan outputs are read in shift mode only.
OUTPUT_CLOCKS = [("dbg_", "dbg_clk"), ("xtrig_out", "clk"), ("scan_out", None)]

# Synchronizer module, whose first stage may take an asynchronous bit
SYNC_SOURCE = "ela_sync.sv"

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
IGNORED_TYPES = {"$check", "$print", "$assert", "$assume", "$cover"}
CLOCK_GATE_TYPES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO_PREFIX = "RM_IHPSG13_"
STEPS = 8


class CheckError(Exception):
    pass


def run_yosys(args, work):
    os.makedirs(work, exist_ok=True)
    design = json.load(open(args.design))
    files = [os.path.join(args.root, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"RTL file {name} not found")
    stubs = os.path.join(work, "cells.v")
    netlist = os.path.join(work, "rtl.json")
    libs = " ".join(args.lib)
    script = (f"read_liberty -lib {libs}; write_verilog -blackboxes -noattr {stubs}; design -reset; "
              f"read_verilog -lib {stubs}; read_slang {' '.join(files)} --top {design['top']}; "
              f"hierarchy -top {design['top']}; proc; flatten; memory; opt_clean; write_json {netlist}")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"elaboration failed, see {log}")
    return design["top"], json.load(open(netlist))


def base_name(name):
    name = re.sub(r"^\$driver\$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    def __init__(self, top, data):
        module = data["modules"][top]
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            target = self.inputs if port["direction"] == "input" else self.outputs
            target[name] = port["bits"]
        self.input_bit = {bit: name for name, bits in self.inputs.items() for bit in bits}
        self.cells = module["cells"]
        self.driver = {}
        self.readers = {}
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED_TYPES:
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port))
        self.registers = {name for name, cell in self.cells.items() if cell["type"] in REGISTER_TYPES}
        for name in self.cells:
            if self.cells[name]["type"].startswith("$") and "dlatch" in self.cells[name]["type"]:
                raise CheckError(f"latch {name} is not supported")
        self.const = {}
        self.propagate_constants()

    # Constants of functional mode
    def bit_value(self, bit, values):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if not isinstance(bit, int):
            return None
        if bit in values:
            return values[bit]
        return self.const.get(bit)

    def propagate_constants(self):
        for name, value in CONSTANT_INPUTS.items():
            for bit in self.inputs.get(name, []):
                self.const[bit] = value
        changed = True
        while changed:
            changed = False
            for name, cell in self.cells.items():
                if not self.is_logic(name):
                    continue
                outputs = evaluate(cell, lambda bit: self.bit_value(bit, {}))
                if outputs is None:
                    continue
                for port, bits in outputs.items():
                    for bit, value in zip(cell["connections"][port], bits):
                        if isinstance(bit, int) and value is not None and bit not in self.const:
                            self.const[bit] = value
                            changed = True

    def is_logic(self, name):
        kind = self.cells[name]["type"]
        return kind.startswith("$") and kind not in REGISTER_TYPES and kind not in IGNORED_TYPES

    # Register ports
    def register_clock(self, name):
        cell = self.cells[name]
        if cell["type"] in CLOCK_GATE_TYPES:
            return self.trace_clock(cell["connections"][CLOCK_GATE_TYPES[cell["type"]][0]][0])
        if cell["type"].startswith(MACRO_PREFIX):
            clocks = [port for port in cell["connections"] if port.endswith("CLK") and "BIST" not in port]
            return self.trace_clock(cell["connections"][clocks[0]][0])
        return self.trace_clock(cell["connections"]["CLK"][0])

    def trace_clock(self, bit):
        seen = set()
        while True:
            if bit in self.input_bit:
                return self.input_bit[bit]
            if bit in seen or bit not in self.driver:
                raise CheckError(f"clock net bit {bit} does not reach an input")
            seen.add(bit)
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in CLOCK_GATE_TYPES:
                bit = cell["connections"][CLOCK_GATE_TYPES[cell["type"]][0]][0]
            elif cell["type"] in ("$not", "$buf", "$pos"):
                bit = cell["connections"]["A"][index]
            else:
                raise CheckError(f"clock net passes {cell['type']} {name}")

    def reset_bits(self, name):
        cell = self.cells[name]
        if cell["type"] in ("$aldff", "$aldffe"):
            return cell["connections"]["ALOAD"], int(cell["parameters"]["ALOAD_POLARITY"], 2)
        if cell["type"] in ("$adff", "$adffe"):
            return cell["connections"]["ARST"], int(cell["parameters"]["ARST_POLARITY"], 2)
        return None, None

    def reset_values(self, name):
        cell = self.cells[name]
        if cell["type"] in ("$aldff", "$aldffe"):
            values = [self.bit_value(bit, {}) for bit in cell["connections"]["AD"]]
            if None in values:
                raise CheckError(f"asynchronous load of {name} is not a constant")
            return values
        if cell["type"] in ("$adff", "$adffe"):
            text = cell["parameters"]["ARST_VALUE"][::-1]
            return [int(c) for c in text]
        return None

    def data_ports(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        if kind in REGISTER_TYPES:
            return [port for port in ("D", "EN", "SRST", "CE") if port in cell["connections"]]
        if kind in CLOCK_GATE_TYPES:
            return [port for port in cell["connections"] if port not in CLOCK_GATE_TYPES[kind]]
        if kind.startswith(MACRO_PREFIX):
            directions = cell["port_directions"]
            return [port for port in cell["connections"]
                    if directions.get(port) == "input" and not port.endswith("CLK")]
        return []

    def receivers(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in REGISTER_TYPES or kind in CLOCK_GATE_TYPES or kind.startswith(MACRO_PREFIX):
                yield name
            elif not kind.startswith("$") and kind not in IGNORED_TYPES:
                raise CheckError(f"cell {name} of type {kind} is not known")


# Evaluation of logic cells on known bits
def evaluate(cell, value):
    kind = cell["type"]
    conn = cell["connections"]
    params = cell["parameters"]

    def word(port):
        return [value(bit) for bit in conn.get(port, [])]

    def number(bits):
        if None in bits:
            return None
        return sum(bit << i for i, bit in enumerate(bits))

    width = len(conn.get("Y", []))
    if kind in ("$not", "$pos", "$buf"):
        a = word("A")
        a = a + [a[-1] if a and int(params.get("A_SIGNED", "0"), 2) else 0] * (width - len(a))
        if kind == "$not":
            return {"Y": [None if bit is None else 1 - bit for bit in a[:width]]}
        return {"Y": a[:width]}
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a = word("A")
        b = word("B")
        a += [0] * (width - len(a))
        b += [0] * (width - len(b))
        out = []
        for x, y in zip(a[:width], b[:width]):
            if kind == "$and":
                out.append(0 if 0 in (x, y) else (None if None in (x, y) else 1))
            elif kind == "$or":
                out.append(1 if 1 in (x, y) else (None if None in (x, y) else 0))
            else:
                out.append(None if None in (x, y) else ((x ^ y) if kind == "$xor" else 1 - (x ^ y)))
        return {"Y": out}
    if kind == "$mux":
        s = value(conn["S"][0])
        if s is None:
            a, b = word("A"), word("B")
            return {"Y": [x if x == y else None for x, y in zip(a, b)]}
        return {"Y": word("B" if s else "A")}
    if kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$reduce_and"):
        a = word("A")
        if kind == "$reduce_and":
            result = 0 if 0 in a else (None if None in a else 1)
        else:
            result = 1 if 1 in a else (None if None in a else 0)
            if kind == "$logic_not":
                result = None if result is None else 1 - result
        return {"Y": [result] + [0] * (width - 1)}
    if kind in ("$logic_and", "$logic_or"):
        a = 1 if 1 in word("A") else (None if None in word("A") else 0)
        b = 1 if 1 in word("B") else (None if None in word("B") else 0)
        if kind == "$logic_and":
            result = 0 if 0 in (a, b) else (None if None in (a, b) else 1)
        else:
            result = 1 if 1 in (a, b) else (None if None in (a, b) else 0)
        return {"Y": [result] + [0] * (width - 1)}
    if kind in ("$eq", "$ne"):
        a, b = number(word("A")), number(word("B"))
        if a is None or b is None:
            return None
        result = int(a == b) if kind == "$eq" else int(a != b)
        return {"Y": [result] + [0] * (width - 1)}
    return None


# Reset network
class ResetNetwork:
    """Cycle model of the registers that drive reset inputs, and of their data cones."""

    def __init__(self, netlist):
        self.net = netlist
        self.clock = {name: netlist.register_clock(name) for name in netlist.receivers()}
        self.members = self.find_members()
        self.steady = self.settle({pin: 1 for pin in RESETS})

    def logic_cone(self, bits):
        """Registers and inputs behind some bits, through logic only."""
        registers, inputs, cells = set(), set(), []
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in self.net.const:
                continue
            seen.add(bit)
            if bit in self.net.input_bit:
                inputs.add(self.net.input_bit[bit])
                continue
            if bit not in self.net.driver:
                continue
            name = self.net.driver[bit][0]
            if not self.net.is_logic(name):
                registers.add(name)
                continue
            cells.append(name)
            for port, pbits in self.net.cells[name]["connections"].items():
                if self.net.cells[name]["port_directions"].get(port) == "input":
                    stack.extend(b for b in pbits if isinstance(b, int))
        return registers, inputs, cells

    def find_members(self):
        members = set()
        stack = []
        for name in self.net.registers:
            bits, _ = self.net.reset_bits(name)
            if bits:
                stack.extend(self.logic_cone(bits)[0])
        while stack:
            name = stack.pop()
            if name in members:
                continue
            members.add(name)
            cell = self.net.cells[name]
            for port in ("D", "EN"):
                if port in cell["connections"]:
                    stack.extend(self.logic_cone(cell["connections"][port])[0])
            bits, _ = self.net.reset_bits(name)
            if bits:
                stack.extend(self.logic_cone(bits)[0])
        for name in members:
            if name not in self.net.registers:
                raise CheckError(f"reset network holds {name}, which is not a register")
        return members

    def value_of(self, bit, state, pins):
        if bit in self.net.input_bit and self.net.input_bit[bit] in pins:
            return pins[self.net.input_bit[bit]]
        known = self.net.bit_value(bit, {})
        if known is not None:
            return known
        if bit in self.net.driver:
            name, port, index = self.net.driver[bit]
            if name in state:
                return state[name][index]
            if self.net.is_logic(name):
                cell = self.net.cells[name]
                out = evaluate(cell, lambda b: self.value_of(b, state, pins))
                if out is None:
                    raise CheckError(f"reset network: cell {name} ({cell['type']}) cannot be evaluated")
                return out[port][index]
        raise CheckError(f"reset network: bit {bit} has no value")

    def in_reset(self, name, state, pins):
        bits, polarity = self.net.reset_bits(name)
        if not bits:
            return False
        level = self.value_of(bits[0], state, pins)
        if level is None:
            raise CheckError(f"reset of {name} is unknown")
        return level == polarity

    def apply_resets(self, state, pins):
        changed = True
        while changed:
            changed = False
            for name in self.members:
                if self.in_reset(name, state, pins):
                    values = self.net.reset_values(name)
                    if state[name] != values:
                        state[name] = values
                        changed = True

    def clock_edge(self, state, pins, clock):
        new = dict(state)
        for name in self.members:
            if self.clock[name] != clock or self.in_reset(name, state, pins):
                continue
            cell = self.net.cells[name]
            data = [self.value_of(bit, state, pins) for bit in cell["connections"]["D"]]
            if "EN" in cell["connections"]:
                enable = self.value_of(cell["connections"]["EN"][0], state, pins)
                if enable != int(cell["parameters"].get("EN_POLARITY", "1"), 2):
                    continue
            new[name] = data
        return new

    def settle(self, pins):
        state = {name: [0] * len(self.net.cells[name]["connections"]["Q"]) for name in self.members}
        for _ in range(4 * STEPS):
            self.apply_resets(state, pins)
            before = dict(state)
            for clock in sorted(set(RESETS.values())):
                state = self.clock_edge(state, pins, clock)
            self.apply_resets(state, pins)
            if state == before:
                return state
        raise CheckError("reset network does not settle with both resets released")

    def event(self, pin):
        """Edge count after which each register's reset is asserted, and the clock of that edge."""
        pins = {name: 1 for name in RESETS}
        pins[pin] = 0
        state = dict(self.steady)
        cleared = {}
        self.apply_resets(state, pins)
        for name in self.net.registers:
            if self.in_reset(name, state, pins):
                cleared[name] = (0, None)
        for step in range(1, STEPS + 1):
            for clock in sorted(set(RESETS.values())):
                state = self.clock_edge(state, pins, clock)
                self.apply_resets(state, pins)
                for name in self.net.registers:
                    if name not in cleared and self.in_reset(name, state, pins):
                        cleared[name] = (step, clock)
        return cleared


def output_clock(port):
    for prefix, clock in OUTPUT_CLOCKS:
        if port.startswith(prefix):
            return clock
    raise CheckError(f"output {port} has no clock in the check's table")


def is_sync_first_stage(netlist, name):
    cell = netlist.cells[name]
    source = cell.get("attributes", {}).get("src", "")
    return SYNC_SOURCE in source and base_name(name).endswith("stage1")


def check(args):
    top, data = run_yosys(args, args.work)
    net = Netlist(top, data)
    network = ResetNetwork(net)
    clock = network.clock
    failures = 0
    for pin, own_clock in RESETS.items():
        title = RESET_TITLES[pin]
        cleared = network.event(pin)
        failures += check_event(net, clock, cleared, own_clock, title)
    return failures


def check_event(net, clock, cleared, own_clock, title):
    """Report and count the unprotected crossings of one reset asserted alone."""

    # A source cleared at once changes at a moment unrelated to every clock, and one cleared
    # from a synchronizer changes just after an edge of that synchronizer's clock.
    def torn_for(source, receiver_clock):
        step, edge_clock = cleared.get(source, (None, None))
        if step is None:
            return False
        if step == 0 or edge_clock != clock[source]:
            return True
        return receiver_clock != edge_clock

    def torn_sources(bits, receiver_clock):
        return {source for bit in bits if isinstance(bit, int) for source in taint.get(bit, ())
                if torn_for(source, receiver_clock)}

    findings = {}
    protected = {}
    firsts = []
    taint = forward_taint(net, list(cleared))

    # Registers, clock gates and memory inputs
    for name in net.receivers():
        bits = [bit for port in net.data_ports(name) for bit in net.cells[name]["connections"][port]]
        torn = torn_sources(bits, clock[name])
        if not torn:
            continue
        step, _ = cleared.get(name, (None, None))
        has_reset = name in net.registers and net.reset_bits(name)[0]
        if step == 0:
            reason = "cleared at once by the same reset"
        elif name in net.registers and is_sync_first_stage(net, name) and direct_source(net, name) in torn:
            reason = "first stage of a synchronizer"
            firsts.append(name)
        elif not has_reset and clock[name] == own_clock:
            reason = "no reset, in the domain of this reset"
        else:
            held = "not cleared by it" if step is None else f"cleared {step} edges later"
            findings.setdefault(f"register {base_name(name)} ({held}) takes", set()).update(torn)
            continue
        protected.setdefault(reason, set()).add(base_name(name))

    # Outputs, read by registers outside the block
    for port, bits in net.outputs.items():
        receiver_clock = output_clock(port)
        if receiver_clock is None:
            continue
        torn = torn_sources(bits, receiver_clock)
        if not torn:
            continue
        if receiver_clock == own_clock:
            protected.setdefault("outputs read in the domain of this reset", set()).add(port)
        else:
            findings.setdefault(f"output {port} (read outside the block) takes", set()).update(torn)

    check_chains(net, clock, cleared, firsts, findings)
    for text, names in sorted(findings.items()):
        names = sorted({base_name(name) for name in names})
        listed = ", ".join(names[:4]) + (" and more" if len(names) > 4 else "")
        print(f"FAIL  {title}: {text} {listed}")
    for reason, names in sorted(protected.items()):
        print(f"NOTE  {title}: {len(names)} receivers {reason}")
    return len(findings)


def direct_source(net, name):
    """The register that drives a register's D input through an inverter or a mode multiplexer."""
    bit = net.cells[name]["connections"]["D"][0]
    while bit in net.driver:
        driver, port, index = net.driver[bit]
        cell = net.cells[driver]
        if driver in net.registers:
            return driver
        select = net.bit_value(cell["connections"]["S"][0], {}) if cell["type"] == "$mux" else None
        if select is not None:
            bit = cell["connections"]["B" if select else "A"][index]
        elif cell["type"] in ("$buf", "$pos", "$not"):
            bit = cell["connections"]["A"][index]
        else:
            return None
    return None


def forward_taint(net, seeds):
    """Map every bit to the seeds whose values reach it through logic.

    A seed is a register, whose output bits are followed, or a (register, bit) pair.
    """
    taint = {}
    work = []
    for seed in seeds:
        if isinstance(seed, tuple):
            bits = [net.cells[seed[0]]["connections"]["Q"][seed[1]]]
        else:
            bits = net.cells[seed]["connections"]["Q"]
        for bit in bits:
            if isinstance(bit, int):
                taint.setdefault(bit, set()).add(seed)
                work.append(bit)
    while work:
        bit = work.pop()
        labels = taint[bit]
        for name, port in net.readers.get(bit, ()):
            if not net.is_logic(name):
                continue
            cell = net.cells[name]
            if cell["type"] == "$mux" and net.bit_value(cell["connections"]["S"][0], {}) is not None:
                chosen = "B" if net.bit_value(cell["connections"]["S"][0], {}) else "A"
                if port != chosen:
                    continue
            for out_port, out_bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) != "output":
                    continue
                for out in out_bits:
                    if not isinstance(out, int) or out in net.const:
                        continue
                    have = taint.setdefault(out, set())
                    if not labels <= have:
                        have |= labels
                        work.append(out)
    return taint


def check_chains(net, clock, cleared, firsts, findings):
    """Receivers of two or more synchronizer chains that one reset can tear together.

    A chain runs from a first stage through each register that takes the previous stage alone.
    The torn bits can leave a chain of depth k after k edges, and the reset that clears this
    side reaches it one edge after its ideal step at worst, when its own synchronizer's first
    stage resolves late. A chain whose last stage is cleared within k - 1 steps never shows a
    torn value. Otherwise a receiver combining two such chains must be cleared at once, or
    within k steps, so that it is in reset before anything reads what it took.
    """
    ends = {}
    for first in firsts:
        stages = [(first, 0)]
        while True:
            cell, index = stages[-1]
            bit = net.cells[cell]["connections"]["Q"][index]
            readers = net.readers.get(bit, ())
            if len(readers) != 1:
                break
            name, port = readers[0]
            if port != "D" or name not in net.registers or clock[name] != clock[first]:
                break
            stages.append((name, net.cells[name]["connections"]["D"].index(bit)))
        last = stages[-1]
        step, edge_clock = cleared.get(last[0], (None, None))
        depth = len(stages)
        if step is not None and step >= 1 and edge_clock == clock[first] and step <= depth - 1:
            continue
        ends[last] = (depth, first)
    if not ends:
        return
    taint = forward_taint(net, list(ends))
    for name in net.receivers():
        bits = [bit for port in net.data_ports(name) for bit in net.cells[name]["connections"][port]]
        reached = {end for bit in bits if isinstance(bit, int) for end in taint.get(bit, ())}
        if len(reached) < 2:
            continue
        step, edge_clock = cleared.get(name, (None, None))
        depth = min(ends[end][0] for end in reached)
        if step == 0 or (step is not None and edge_clock == clock[name] and step <= depth):
            continue
        held = "not cleared by it" if step is None else f"cleared {step} edges later"
        text = f"{base_name(name)} ({held}) combines chains {depth} deep from"
        findings.setdefault(text, set()).update(ends[end][1] for end in reached)
    for port, bits in net.outputs.items():
        reached = {end for bit in bits if isinstance(bit, int) for end in taint.get(bit, ())}
        if len(reached) >= 2 and output_clock(port) is not None:
            depth = min(ends[end][0] for end in reached)
            text = f"output {port} (read outside the block) combines chains {depth} deep from"
            findings.setdefault(text, set()).update(ends[end][1] for end in reached)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except CheckError as error:
        print(f"FAIL  reset crossings: the check could not run: {error}")
        return 1
    if failures:
        print(f"FAIL  reset crossings: {failures} unprotected crossings")
        return 1
    print("PASS  reset crossings: every crossing protected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
