#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py  Scan chain flush simulation of a netlist
# ---------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

PERIOD_NS = 40
PHASE_NS = {"clk": 0, "dbg_clk": 10}

CLOCK_GATES = """\
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

CHAIN_LINE = re.compile(r"^Chain\s+scan_in\[(\d+)\]\s+(\S+)\s+(\d+) flops,\s+(\d+) on the falling edge")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Chain record
# Each entry is FILE or FILE@BASE,BASE: the chain lines of a stage log, counted once at each base
# bit of the level's scan ports.
def read_chains(entries):
    chains = {}
    for entry in entries:
        path, _, bases = entry.partition("@")
        bases = [int(base) for base in bases.split(",")] if bases else [0]
        if not os.path.isfile(path):
            fail(f"no chain record {path}")
        found = {}
        with open(path) as log:
            for line in log:
                match = CHAIN_LINE.match(line.strip())
                if match:
                    bit, clock, length, falling = match.groups()
                    found[int(bit)] = (clock, int(length), int(falling))
        if not found:
            fail(f"no chain lines in {path}")
        for base in bases:
            for bit, chain in found.items():
                chains[base + bit] = chain
    return chains


# Ports of the level
def read_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            match = PORT_LINE.match(line)
            if match:
                way, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports[name] = (way, width)
            elif ports and line.strip():
                break
    if not ports:
        fail(f"module {top} not found in {netlist}")
    return ports


# Netlist copy for Verilator
# The tie cells that placement splits off carry the names of their nets, which Verilator refuses,
# so such instances are renamed in a copy.
def prepare_netlist(netlist, work, index):
    lines = open(netlist).read().splitlines(keepends=True)
    wires = set()
    for line in lines:
        match = re.match(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", line)
        if match:
            wires.add(match.group(1))
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", line)
        if match and match.group(2) in wires and not match.group(1).strip() in ("module", "wire", "input", "output"):
            name = match.group(2)
            lines[number] = match.group(1) + name + "_cell" + match.group(3) + line[match.end():]
    copy = os.path.join(work, f"netlist{index}.v")
    with open(copy, "w") as out:
        out.writelines(lines)
    return copy


def run(command, log_path, threads, folder=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                                env=dict(os.environ, OMP_NUM_THREADS=str(threads)))
    if result.returncode:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


# Cell and macro models from Liberty
# read_liberty leaves out the clock gates, whose function is a state table, so they get their
# own models.
def write_models(work, cell_lib, macro_libs, threads):
    cells = os.path.join(work, "cells.v")
    macros = os.path.join(work, "macros.v")
    script = (f"read_liberty -ignore_miss_func -ignore_miss_dir {cell_lib}; write_verilog -noattr {cells}; "
              f"design -reset; read_liberty -lib {' '.join(macro_libs)}; write_verilog -blackboxes -noattr {macros}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "models.log"), threads)
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as out:
        out.write(CLOCK_GATES)
    return [cells, gates, macros]


# Testbench
# Each clock shifts its chains on its own pin. scan_in changes and scan_out is read 5 ns after
# the falling edge, so that a bit taken by a falling-edge head leaves the chain as many cycles
# later as the chain has flops, the same as in a chain of rising-edge flops. A falling-edge flop
# behind a rising-edge one would take its bit in the same cycle and shorten the chain by one.
def write_bench(work, top, ports, chains, cycles):
    clocks = sorted({clock for clock, _, _ in chains.values()})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (way, width) in ports.items():
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("")
    lines.append("  integer records;")
    lines.append("  initial begin")
    lines.append('    records = $fopen("shift.txt", "w");')
    for name, (way, width) in ports.items():
        if way != "input" or name in clocks:
            continue
        value = 1 if name in ("test_mode", "scan_en") or name.endswith("rst_n") else 0
        lines.append(f"    {name} = {width}'d{value};" if value == 0 else f"    {name} = {{{width}{{1'b1}}}};")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        phase = PHASE_NS.get(clock, 0)
        bits = sorted(bit for bit, chain in chains.items() if chain[0] == clock)
        lines.append(f"  initial begin #{phase}; forever #{PERIOD_NS // 2} {clock} = ~{clock}; end")
        lines.append("")
        lines.append(f"  initial begin : shift_{clock}")
        lines.append(f"    logic [31:0] state [{len(bits)}];")
        lines.append(f"    logic [{ports['scan_out'][1] - 1}:0] captured;")
        lines.append(f"    for (int n = 0; n < {len(bits)}; n++) state[n] = 32'h1234567 * (n + 1) + 32'h9e3779b9;")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        lines.append(f"      @(negedge {clock});")
        lines.append("      #5;")
        lines.append("      captured = scan_out;")
        for index, bit in enumerate(bits):
            lines.append(f"      state[{index}] ^= state[{index}] << 13;")
            lines.append(f"      state[{index}] ^= state[{index}] >> 17;")
            lines.append(f"      state[{index}] ^= state[{index}] << 5;")
            lines.append(f"      scan_in[{bit}] = state[{index}][0];")
        lines.append(f'      $fwrite(records, "{clock} %0d", cycle);')
        for bit in bits:
            lines.append(f'      $fwrite(records, " %b%b", scan_in[{bit}], captured[{bit}]);')
        lines.append('      $fwrite(records, "\\n");')
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append(f"  initial begin #{(cycles + 2) * PERIOD_NS + 2 * PERIOD_NS}; $fclose(records); $finish; end")
    lines.append("endmodule")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write("\n".join(lines) + "\n")
    return bench


# Shift delay
# The smallest delay at which every scan_out bit equals the scan_in bit that many cycles before,
# with at least a chain's length of bits compared.
def measure(stream_in, stream_out, longest):
    cycles = len(stream_in)
    for delay in range(1, cycles - longest):
        compared = range(delay, cycles)
        if all(stream_out[k] == stream_in[k - delay] for k in compared):
            return delay, "", len(compared)
        if all(stream_out[k] != stream_in[k - delay] for k in compared):
            return delay, "inverted", len(compared)
    return None, "", 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist[0], args.top)
    width = ports.get("scan_in", (None, 0))[1]
    if sorted(chains) != list(range(width)):
        fail(f"chain record covers bits {sorted(chains)}, {args.top} has scan_in[{width - 1}:0]")

    longest = max(length for _, length, _ in chains.values())
    cycles = 2 * longest + 64
    models = write_models(args.work, args.cell_lib, args.macro_lib, args.threads)
    bench = write_bench(args.work, args.top, ports, chains, cycles)
    netlists = [prepare_netlist(netlist, args.work, index) for index, netlist in enumerate(args.netlist)]

    # Build and run
    work = os.path.abspath(args.work)
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
             "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift",
             "--build-jobs", str(args.threads), "-O1",
             *[os.path.abspath(path) for path in models + netlists], os.path.abspath(bench)]
    run(build, os.path.join(work, "build.log"), args.threads)

    # Two-state simulation resolves a net with two drivers without a sign, so that is a failure.
    with open(os.path.join(work, "build.log")) as log:
        shorts = [line.strip() for line in log if line.startswith("%Warning-MULTIDRIVEN")]
    if shorts:
        print("\n".join(shorts[:10]))
        fail(f"{len(shorts)} nets with more than one driver, see {work}/build.log")
    run([os.path.join(work, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        os.path.join(work, "run.log"), args.threads, work)

    # Records
    streams = {}
    with open(os.path.join(work, "shift.txt")) as records:
        for line in records:
            fields = line.split()
            clock = fields[0]
            bits = sorted(bit for bit, chain in chains.items() if chain[0] == clock)
            for bit, pair in zip(bits, fields[2:]):
                stream = streams.setdefault(bit, ([], []))
                stream[0].append(pair[0])
                stream[1].append(pair[1])

    # Verdicts
    failures = 0
    print(f"{'Chain':<13} {'Clock':<8} {'Falling':>7} {'Recorded':>8} {'Measured':>8} {'Compared':>8}  Result")
    for bit in sorted(chains):
        clock, length, falling = chains[bit]
        stream_in, stream_out = streams.get(bit, ([], []))
        if len(stream_in) != cycles:
            delay, polarity, compared = None, "", 0
        else:
            delay, polarity, compared = measure(stream_in, stream_out, longest)
        problems = []
        if delay is None:
            problems.append("pattern lost")
        else:
            if delay != length:
                problems.append(f"length {delay}, recorded {length}")
            if polarity:
                problems.append("pattern inverted")
        verdict = "FAIL  " + ", ".join(problems) if problems else "PASS"
        failures += bool(problems)
        measured = "--" if delay is None else str(delay)
        print(f"{f'scan_in[{bit}]':<13} {clock:<8} {falling:>7} {length:>8} {measured:>8} {compared:>8}  {verdict}")
    print(f"scan shift: {failures} of {len(chains)} chains failed" if failures
          else f"scan shift: all {len(chains)} chains passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
