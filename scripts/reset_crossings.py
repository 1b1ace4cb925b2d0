#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_crossings.py  Reset-domain crossings of the RTL, cycle by cycle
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

# FIFO pointers in Gray code, and the storage that each write pointer shows to the read side
FIFO_SOURCE = "ela_async_fifo.sv"
GRAY_POINTERS = ("write_gray", "read_gray")
QUALIFIED_STORAGE = {"g_entry[*].entry": "write_gray"}

REGISTER_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
IGNORED_TYPES = {"$check", "$print", "$assert", "$assume", "$cover"}
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CLOCK_GATE_TYPES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO_PREFIX = "RM_IHPSG13_"

# Edge sequence: each step is an edge of each clock in turn
STEPS = 8
CLOCKS = sorted(set(RESETS.values()))
EDGES = [(step, clock) for step in range(1, STEPS + 1) for clock in CLOCKS]
EDGE_INDEX = {edge: index for index, edge in enumerate(EDGES, 1)}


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


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", base_name(name))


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

    def is_macro(self, name):
        return self.cells[name]["type"].startswith(MACRO_PREFIX)

    # Register ports
    def clock_bit(self, name):
        cell = self.cells[name]
        if cell["type"] in CLOCK_GATE_TYPES:
            return cell["connections"][CLOCK_GATE_TYPES[cell["type"]][0]][0]
        if self.is_macro(name):
            clocks = [port for port in cell["connections"] if port.endswith("CLK") and "BIST" not in port]
            return cell["connections"][clocks[0]][0]
        return cell["connections"]["CLK"][0]

    def register_clock(self, name):
        return self.trace_clock(self.clock_bit(name))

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

    def gate_enables(self, bit):
        """Enable bits of the clock gates between a clock pin and its clock input."""
        enables = []
        while bit in self.driver:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in CLOCK_GATE_TYPES:
                enables += [b for port in self.data_ports(name) for b in cell["connections"][port]]
                bit = cell["connections"][CLOCK_GATE_TYPES[cell["type"]][0]][0]
            elif cell["type"] in ("$not", "$buf", "$pos"):
                bit = cell["connections"]["A"][index]
            else:
                break
        return enables

    def reset_bits(self, name):
        cell = self.cells[name]
        if cell["type"] in ("$aldff", "$aldffe"):
            return cell["connections"]["ALOAD"], int(cell["parameters"]["ALOAD_POLARITY"], 2)
        if cell["type"] in ("$adff", "$adffe"):
            return cell["connections"]["ARST"], int(cell["parameters"]["ARST_POLARITY"], 2)
        return None, None

    def has_reset(self, name):
        bits, polarity = self.reset_bits(name)
        return bool(bits) and self.bit_value(bits[0], {}) != 1 - polarity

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

    def output_bits(self, name):
        cell = self.cells[name]
        return [bit for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "output" for bit in bits]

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
    if kind == "$pmux":
        chosen = pmux_choice(cell, value)
        return None if chosen is None else {"Y": [value(bit) for bit in chosen]}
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


def pmux_choice(cell, value):
    """Input bits that a parallel multiplexer passes, when its select is known and one-hot or zero."""
    conn = cell["connections"]
    select = [value(bit) for bit in conn["S"]]
    if None in select or sum(select) > 1:
        return None
    if 1 not in select:
        return conn["A"]
    width = len(conn["A"])
    index = select.index(1)
    return conn["B"][index * width:(index + 1) * width]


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
            for clock in CLOCKS:
                state = self.clock_edge(state, pins, clock)
            self.apply_resets(state, pins)
            if state == before:
                return state
        raise CheckError("reset network does not settle with both resets released")

    def event(self, pin):
        """Clears and network states after one reset is asserted alone.

        Each register that the reset reaches maps to the step and clock of the edge after which it
        is asserted, (0, None) when at once. The states are the network's after the assertion
        and after each edge of EDGES in turn.
        """
        pins = {name: 1 for name in RESETS}
        pins[pin] = 0
        state = dict(self.steady)
        cleared = {}
        self.apply_resets(state, pins)
        for name in self.net.registers:
            if self.in_reset(name, state, pins):
                cleared[name] = (0, None)
        states = [state]
        for step, clock in EDGES:
            state = self.clock_edge(state, pins, clock)
            self.apply_resets(state, pins)
            for name in self.net.registers:
                if name not in cleared and self.in_reset(name, state, pins):
                    cleared[name] = (step, clock)
            states.append(state)
        return cleared, states


def output_clock(port):
    for prefix, clock in OUTPUT_CLOCKS:
        if port.startswith(prefix):
            return clock
    raise CheckError(f"output {port} has no clock in the check's table")


def is_sync_first_stage(netlist, name):
    cell = netlist.cells[name]
    source = cell.get("attributes", {}).get("src", "")
    return SYNC_SOURCE in source and base_name(name).endswith("stage1")


def direct_sources(net, members, bit):
    """Registers that drive a bit through inverters, mode multiplexers and ANDs of the reset network.

    A synchronizer's first stage that samples one reset ANDed with another still takes a single
    transition, because only one reset is asserted at a time.
    """
    if bit not in net.driver:
        return None
    driver, port, index = net.driver[bit]
    if driver in net.registers:
        return {driver}
    cell = net.cells[driver]
    conn = cell["connections"]
    if cell["type"] == "$mux":
        select = net.bit_value(conn["S"][0], {})
        if select is None:
            return None
        return direct_sources(net, members, conn["B" if select else "A"][index])
    if cell["type"] in ("$buf", "$pos", "$not"):
        return direct_sources(net, members, conn["A"][index])
    if cell["type"] in ("$and", "$logic_and") and len(conn["A"]) == len(conn["B"]) == 1:
        found = set()
        for port in ("A", "B"):
            sources = direct_sources(net, members, conn[port][0])
            if sources is None or not sources <= members:
                return None
            found |= sources
        return found
    return None


def first_edge(moment, clock):
    """Index of the first edge of a clock after a moment (0 is the reset's assertion)."""
    for index in range(moment + 1, len(EDGES) + 1):
        if EDGES[index - 1][1] == clock:
            return index
    return None


# Step model
class StepModel:
    """Torn values and garbage followed edge by edge after one reset is asserted alone.

    A register that the reset clears at once is torn at the first edge of each clock after the
    fall, and one cleared just after an edge of clock c is torn at the next edge of each other
    clock. A receiver that the reset does not hold at an edge, and whose inputs take a torn value
    or a register holding garbage, holds garbage from that edge until the reset clears it. Logic
    passes nothing to an output whose value is known from the constants, the reset network and
    the registers held in reset, and a multiplexer with a known select passes only its chosen input.
    """

    def __init__(self, net, network):
        self.net = net
        self.network = network
        self.clock = network.clock
        self.order = self.logic_order()
        self.fanin = {name: self.bit_fanin(name) for name in self.order}
        self.cell_inputs = {name: {bit for _, bits in self.fanin[name] for bit in bits}
                            for name in self.order}

        # Receivers and sources
        self.receivers = [name for name in self.clock if name in net.registers or net.is_macro(name)]
        self.on_clock = {clock: [name for name in self.receivers if self.clock[name] == clock]
                         for clock in CLOCKS}
        self.inputs = {name: self.receiver_inputs(name) for name in self.receivers}
        self.sources = self.receivers + [f"input {pin}" for pin in RESETS]
        self.index = {name: index for index, name in enumerate(self.sources)}
        self.source_bits = {name: net.output_bits(name) for name in self.receivers}
        for pin in RESETS:
            self.source_bits[f"input {pin}"] = net.inputs.get(pin, [])
        self.reset_value = {name: net.reset_values(name) for name in net.registers if net.has_reset(name)}

        # Synchronizer first stages
        self.direct = {}
        for name in net.registers:
            if is_sync_first_stage(net, name):
                sources = direct_sources(net, network.members, net.cells[name]["connections"]["D"][0])
                self.direct[name] = self.mask(sources or ())

        # Gray pointers and the storage that they qualify
        by_base = {base_name(name): name for name in net.registers}
        self.entries = {}
        self.qualifier = {}
        for name in net.registers:
            if FIFO_SOURCE not in net.cells[name].get("attributes", {}).get("src", ""):
                continue
            group = group_name(name)
            if group.rpartition(".")[2] in GRAY_POINTERS:
                self.entries.setdefault(name, [])
            for pattern, pointer in QUALIFIED_STORAGE.items():
                if group.endswith("." + pattern):
                    qualifier = by_base.get(group[:-len(pattern)] + pointer)
                    if qualifier is None:
                        raise CheckError(f"storage {group} has no pointer {pointer}")
                    self.qualifier[name] = qualifier
                    self.entries.setdefault(qualifier, []).append(name)
        if not self.entries or not self.qualifier:
            raise CheckError("no FIFO pointer or storage of the check's tables found")

    def mask(self, names):
        value = 0
        for name in names:
            value |= 1 << self.index[name]
        return value

    def names(self, mask):
        found = set()
        while mask:
            low = mask & -mask
            found.add(self.sources[low.bit_length() - 1])
            mask ^= low
        return found

    # Netlist views
    def logic_order(self):
        """Logic cells in topological order."""
        net = self.net
        logic = [name for name in net.cells if net.is_logic(name)]
        waiting = {}
        users = {}
        for name in logic:
            cell = net.cells[name]
            drivers = set()
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                for bit in bits:
                    if bit in net.driver and net.is_logic(net.driver[bit][0]):
                        drivers.add(net.driver[bit][0])
            waiting[name] = len(drivers)
            for driver in drivers:
                users.setdefault(driver, []).append(name)
        order = [name for name in logic if waiting[name] == 0]
        for name in order:
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
        if len(order) != len(logic):
            loop = sorted(name for name in logic if waiting[name] > 0)[:3]
            raise CheckError(f"combinational loop through {', '.join(loop)}")
        return order

    def bit_fanin(self, name):
        """Input bits behind each output bit of a logic cell."""
        cell = self.net.cells[name]
        conn = cell["connections"]
        if cell["type"] in BITWISE_TYPES or cell["type"] == "$mux":
            width = len(conn["Y"])
            columns = []
            for port in ("A", "B"):
                if port in conn:
                    bits = list(conn[port])
                    signed = int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2)
                    columns.append(bits + bits[-1:] * (width - len(bits)) if signed else bits)
            select = [bit for bit in conn.get("S", []) if isinstance(bit, int)]
            return [(out, [col[j] for col in columns if j < len(col) and isinstance(col[j], int)] + select)
                    for j, out in enumerate(conn["Y"])]
        inputs = [bit for port, bits in conn.items() if cell["port_directions"].get(port) == "input"
                  for bit in bits if isinstance(bit, int)]
        return [(out, inputs) for out in self.net.output_bits(name)]

    def receiver_inputs(self, name):
        """Input bits of each output bit of a register or memory, and the bits common to all of them.

        The enables of the clock gates on the clock are taken like an enable of the register.
        """
        net = self.net
        conn = net.cells[name]["connections"]
        common = net.gate_enables(net.clock_bit(name))
        if name in net.registers:
            per_bit = [[bit] for bit in conn["D"]]
            common += [bit for port in net.data_ports(name) if port != "D" for bit in conn[port]]
        else:
            per_bit = [[] for _ in net.output_bits(name)]
            common += [bit for port in net.data_ports(name) for bit in conn[port]]
        common = [bit for bit in common if isinstance(bit, int)]
        return [[bit for bit in bits if isinstance(bit, int)] for bits in per_bit], common

    # One edge
    def values(self, known):
        """Every bit whose value follows from the known register outputs and pins."""
        values = dict(self.net.const)
        values.update(known)
        lookup = lambda bit: self.net.bit_value(bit, values)
        for name in self.order:
            cell = self.net.cells[name]
            out = evaluate(cell, lookup)
            if out is None:
                continue
            for port, bits in out.items():
                for bit, value in zip(cell["connections"][port], bits):
                    if value is not None and isinstance(bit, int):
                        values[bit] = value
        return values

    def spread(self, seeds, values):
        """Sources behind every bit, through logic that passes them."""
        labels = dict(seeds)
        lookup = lambda bit: self.net.bit_value(bit, values)
        for name in self.order:
            if not any(bit in labels for bit in self.cell_inputs[name]):
                continue
            cell = self.net.cells[name]
            conn = cell["connections"]
            chosen = None
            if cell["type"] == "$mux" and lookup(conn["S"][0]) is not None:
                chosen = conn["B" if lookup(conn["S"][0]) else "A"]
            elif cell["type"] == "$pmux":
                chosen = pmux_choice(cell, lookup)
            for j, (out, bits) in enumerate(self.fanin[name]):
                if out in values:
                    continue
                if chosen is not None:
                    bits = [chosen[j]]
                mask = 0
                for bit in bits:
                    mask |= labels.get(bit, 0)
                if mask:
                    labels[out] = mask
        return labels

    # One reset
    def run(self, pin, own_clock, title):
        """Report and count the unprotected crossings of one reset asserted alone."""
        run = ResetRun(self, pin, own_clock)
        for index, (_, clock) in enumerate(EDGES, 1):
            run.edge(index, clock)
        check_chains(self.net, self.clock, run.cleared, sorted(run.firsts), run.findings)
        return run.report(title)


class ResetRun:
    """State of the step model while one reset is asserted alone."""

    def __init__(self, model, pin, own_clock):
        self.model = model
        self.net = model.net
        self.pin = pin
        self.own_clock = own_clock
        self.cleared, self.states = model.network.event(pin)
        self.moment = {name: (0, None) if step == 0 else (EDGE_INDEX[(step, clock)], clock)
                       for name, (step, clock) in self.cleared.items()}
        self.moment[f"input {pin}"] = (0, None)

        # Moments at which the reset network changes, at once or after an edge
        self.changes = {}
        before = model.network.steady
        for index, state in enumerate(self.states):
            for name in model.network.members:
                if state[name] != before[name]:
                    clock = EDGES[index - 1][1] if index else None
                    self.changes.setdefault(name, []).append((index, clock))
            before = state

        self.garbage = {}
        self.took = {}
        self.findings = {}
        self.firsts, self.steady_pointers, self.stepped = set(), set(), set()
        self.shielded, self.shown, self.reloaded = set(), set(), set()
        self.holding, self.outputs = set(), set()

    def torn(self, at, index, clock):
        """Whether a change at a moment is torn for the receivers of a clock at an edge."""
        return index == first_edge(at[0], clock) and at[1] != clock

    def held(self, name):
        if name not in self.cleared:
            return "not cleared by it"
        return f"cleared {self.cleared[name][0]} edges later"

    def find(self, text, mask, receiver=None):
        self.findings.setdefault(text, set()).update(self.model.names(mask) - {receiver})

    def compromised(self, pointer, index):
        """Whether a pointer can have shown the other side a value that the reset spoilt."""
        if pointer in self.moment and self.moment[pointer][0] < index:
            return True
        return any(self.garbage.get((pointer, bit), index) < index
                   for bit in range(len(self.model.source_bits[pointer])))

    def known(self, index, clock):
        """Register outputs and pins whose values the receivers of a clock know at an edge."""
        net = self.net
        known = {}
        for reset in RESETS:
            if reset != self.pin:
                known.update((bit, 1) for bit in net.inputs.get(reset, []))
            elif not self.torn(self.moment[f"input {reset}"], index, clock):
                known.update((bit, 0) for bit in net.inputs.get(reset, []))
        for name in self.model.network.members:
            if not any(self.torn(at, index, clock) for at in self.changes.get(name, ())):
                known.update(zip(net.cells[name]["connections"]["Q"], self.states[index - 1][name]))
        for name, at in self.moment.items():
            if name in self.model.reset_value and at[0] < index and not self.torn(at, index, clock):
                known.update(zip(net.cells[name]["connections"]["Q"], self.model.reset_value[name]))
        return {bit: value for bit, value in known.items() if isinstance(bit, int)}

    def seeds(self, index, clock):
        """Output bits of the torn sources and of the registers whose garbage is visible at an edge.

        Storage holds its garbage behind its pointer until the pointer is cleared by this reset
        or holds garbage itself, and from then on shows it.
        """
        model = self.model
        seeds = {}
        torn_mask = garbage_mask = 0
        for name, at in self.moment.items():
            if self.torn(at, index, clock):
                torn_mask |= 1 << model.index[name]
                for bit in model.source_bits[name]:
                    seeds[bit] = seeds.get(bit, 0) | 1 << model.index[name]
        hidden = {}
        for (name, bit), since in self.garbage.items():
            if since >= index or (name in self.moment and self.moment[name][0] < index):
                continue
            pointer = model.qualifier.get(name)
            if pointer is not None and name not in hidden:
                hidden[name] = not self.compromised(pointer, index)
                if not hidden[name]:
                    how = "holding garbage" if pointer not in self.moment else (
                        "cleared at once" if self.moment[pointer][0] == 0 else self.held(pointer))
                    self.find(f"storage {group_name(name)} (pointer {base_name(pointer)} {how}) shows "
                              f"words spoilt by", self.took[name])
                    self.shown.add(base_name(name))
            if hidden.get(name):
                continue
            garbage_mask |= 1 << model.index[name]
            out = model.source_bits[name][bit]
            seeds[out] = seeds.get(out, 0) | 1 << model.index[name]
        return seeds, torn_mask, garbage_mask

    def takes(self, index, clock, labels):
        """Sources behind each output bit of the receivers of a clock that the reset does not hold."""
        takes = {}
        for name in self.model.on_clock[clock]:
            if name in self.moment and self.moment[name][0] <= index:
                continue
            per_bit, common = self.model.inputs[name]
            shared = 0
            for bit in common:
                shared |= labels.get(bit, 0)
            masks = []
            for bits in per_bit:
                mask = shared
                for bit in bits:
                    mask |= labels.get(bit, 0)
                masks.append(mask)
            if any(masks):
                takes[name] = masks
        return takes

    def edge(self, index, clock):
        """Follow one edge: judge what each receiver of the clock takes, and the outputs."""
        values = self.model.values(self.known(index, clock))
        seeds, torn_mask, garbage_mask = self.seeds(index, clock)
        labels = self.model.spread(seeds, values)
        takes = self.takes(index, clock, labels)
        for name, masks in takes.items():
            self.judge(name, masks, takes, index, torn_mask, garbage_mask)

        # Outputs, read by registers outside the block
        for port, bits in self.net.outputs.items():
            if output_clock(port) != clock:
                continue
            mask = 0
            for bit in bits:
                mask |= labels.get(bit, 0)
            if not mask:
                continue
            if clock == self.own_clock:
                self.outputs.add(port)
            else:
                self.find(f"output {port} (read outside the block) takes", mask)

    def judge(self, name, masks, takes, index, torn_mask, garbage_mask):
        """Protect a receiver that takes a torn value or garbage, or take its garbage, or report it.

        A synchronizer's first stage resolves a torn bit that it takes directly. A Gray pointer that
        takes a torn step while its entries take nothing torn or spoilt resolves to its old or next
        value, which differ in one bit, and the entry written at that edge is good. Storage and the
        registers of this domain that the reset clears later hold garbage. A register without reset
        of this domain is taken as reloaded before use, as long as its garbage reaches no other
        domain, where the receiver that it reaches is a finding.
        """
        model = self.model
        mask = 0
        for part in masks:
            mask |= part
        base = base_name(name)
        if name in model.direct and mask & ~(model.direct[name] & torn_mask) == 0:
            self.firsts.add(name)
            return
        if name in model.entries:
            beside = 0
            for entry in model.entries[name]:
                for part in takes.get(entry, ()):
                    beside |= part
            if not mask & garbage_mask and not beside:
                self.steady_pointers.add(base)
                return
            self.find(f"pointer {base} ({self.held(name)}) steps on", mask | beside, name)
            self.stepped.add(base)
        elif model.clock[name] != self.own_clock:
            self.find(f"register {base} ({self.held(name)}) takes", mask, name)
        elif name in self.cleared:
            self.holding.add(base)
        elif name in model.qualifier:
            self.shielded.add(base)
        elif self.net.has_reset(name):
            self.find(f"register {base} ({self.held(name)}) takes", mask, name)
        else:
            self.reloaded.add(base)
        self.took[name] = self.took.get(name, 0) | mask
        for bit, part in enumerate(masks):
            if part:
                self.garbage.setdefault((name, bit), index)

    def report(self, title):
        named = {base_name(name) for names in self.findings.values() for name in names}
        for text, names in sorted(self.findings.items()):
            names = sorted({base_name(name) for name in names})
            listed = ", ".join(names[:4]) + (" and more" if len(names) > 4 else "")
            print(f"FAIL  {title}: {text} {listed}")
        at_once = {base_name(name) for name, (step, _) in self.cleared.items() if step == 0}
        at_edge = {base_name(name) for name, (step, _) in self.cleared.items() if step > 0}
        print(f"NOTE  {title}: {len(at_once)} registers cleared at once, {len(at_edge)} at an edge")
        notes = [
            (self.firsts, "first stages of synchronizers take a torn bit directly or through an AND of "
                          "reset-network registers"),
            (self.steady_pointers - self.stepped, "Gray pointers take a torn step while their entries take "
                                                  "clean words, so each resolves to its old or next value"),
            (self.shielded - self.shown, "storage registers hold garbage behind a clean pointer, which "
                                         "never shows it"),
            (self.reloaded - named, "registers without reset in this domain hold garbage that reaches no "
                                    "other domain, taken as reloaded before use"),
            (self.holding, "registers of this domain hold garbage until this reset clears them"),
            (self.outputs, "outputs read in this domain take garbage, their receivers taken as registers "
                           "without reset"),
        ]
        for names, text in notes:
            if names:
                print(f"NOTE  {title}: {len({base_name(name) for name in names})} {text}")
        return len(self.findings)


def check(args):
    top, data = run_yosys(args, args.work)
    net = Netlist(top, data)
    network = ResetNetwork(net)
    model = StepModel(net, network)
    failures = 0
    for pin, own_clock in RESETS.items():
        failures += model.run(pin, own_clock, RESET_TITLES[pin])
    return failures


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
