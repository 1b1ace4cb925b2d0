#!/usr/bin/env python3
# ---------------------------------------------------------------
# xcheck.py  Four-state reset check of a netlist in poppy
# ---------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

CHAIN_LINE = re.compile(r"^Chain\s+scan_in\[(\d+)\]\s+(\S+)\s+(\d+) flops")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
SHIFT_PERIOD_NS = 40.0
RESET_CYCLES = 8


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Chain lengths by scan bit, from FILE or FILE@BASE,BASE entries of placement chain lines
def read_chains(entries):
    chains = {}
    for entry in entries:
        path, _, bases = entry.partition("@")
        if not os.path.isfile(path):
            fail(f"no chain record {path}")
        found = {}
        for line in open(path):
            match = CHAIN_LINE.match(line.strip())
            if match:
                found[int(match.group(1))] = int(match.group(3))
        if not found:
            fail(f"no chain lines in {path}")
        for base in [int(base) for base in bases.split(",")] if bases else [0]:
            for bit, length in found.items():
                chains[base + bit] = length
    return chains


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


# Hierarchical reference to a net of the netlist, escaped where its name needs it
def net_reference(name):
    return f"dut.{name}" if re.fullmatch(r"[A-Za-z_]\w*", name) else f"dut.\\{name} "


# Testbench
# The outputs are shown once at 1 ns, before any clock edge. Both resets then fall at 2 ns and are
# held for eight periods of the slowest clock and 1 ns more, so that the release falls clear of
# its edges. Each listed output, and each listed net inside, is sampled at every falling edge
# of the first clock from the release on, and its first unknown sample fails it.
# The chain tails are data registers without reset, so scan_out is unknown when shift begins.
# In shift the clocks slow to 25 MHz and zeros are shifted in, and each scan_out bit must be
# known once its chain has shifted its own length (one cycle more allows for the other clock's
# phase) and stay so.
def write_bench(path, top, ports, clocks, outputs, nets, run_cycles, chains, shift_cycles):
    first = clocks[0][0]
    reset_ns = RESET_CYCLES * max(period for _, period in clocks) + 1.0
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, (way, width) in ports.items():
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("")

    # Clocks
    lines.append("  logic shift = 1'b0;")
    lines.append("  logic released = 1'b0;")
    for clock, period in clocks:
        lines.append(f"  initial begin {clock} = 1'b0; forever #(shift ? {SHIFT_PERIOD_NS / 2} : {period / 2}) "
                     f"{clock} = ~{clock}; end")
    lines.append("")

    # Inputs and resets
    resets = [name for name, (way, _) in ports.items() if way == "input" and name.endswith("rst_n")]
    lines.append("  initial begin")
    for name, (way, width) in ports.items():
        if way == "input" and name not in dict(clocks):
            value = "1'b1" if name in resets else "'0"
            lines.append(f"    {name} = {value};")
    lines.append("    #1;")
    for name in outputs + (["scan_out"] if chains else []):
        lines.append(f'    $display("XCHECK start {name} %b", {name});')
    lines.append("    #1;")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    #{reset_ns:.3f};")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    released = 1'b1;")
    lines.append('    $display("XCHECK resets released at %0.3f ns", $realtime);')
    lines.append("  end")
    lines.append("")

    # Checks
    lines.append("  int failures = 0;")
    for name in outputs:
        lines.append(f"  bit seen_{name} = 0;")
    for index in range(len(nets)):
        lines.append(f"  bit seen_net{index} = 0;")
    if chains:
        lines.append(f"  int last_unknown [{ports['scan_out'][1]}] = '{{default: -1}};")
    lines.append("  task automatic check(string name, logic [63:0] value, int width, ref bit seen);")
    lines.append("    logic [63:0] mask = (64'd1 << width) - 1;")
    lines.append("    if (!seen && $isunknown(value & mask)) begin")
    lines.append('      $display("XCHECK FAIL %s unknown at %0.3f ns: %b", name, $realtime, value[31:0]);')
    lines.append("      seen = 1;")
    lines.append("      failures++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (released);")
    lines.append(f"    repeat ({run_cycles}) begin")
    lines.append(f"      @(negedge {first});")
    for name in outputs:
        lines.append(f'      check("{name}", {name}, {ports[name][1]}, seen_{name});')
    for index, name in enumerate(nets):
        lines.append(f'      check("{name}", {net_reference(name)}, 1, seen_net{index});')
    lines.append("    end")
    if chains:
        width = ports["scan_out"][1]
        lines.append("    shift = 1'b1;")
        lines.append("    test_mode = 1'b1;")
        lines.append("    scan_en = 1'b1;")
        lines.append(f"    for (int cycle = 0; cycle < {shift_cycles}; cycle++) begin")
        lines.append(f"      @(negedge {first});")
        lines.append(f"      for (int bit_index = 0; bit_index < {width}; bit_index++)")
        lines.append("        if ($isunknown(scan_out[bit_index])) last_unknown[bit_index] = cycle;")
        lines.append("    end")
        for bit in sorted(chains):
            length = chains[bit]
            lines.append(f"    if (last_unknown[{bit}] > {length + 1}) begin")
            lines.append(f'      $display("XCHECK FAIL scan_out[{bit}] unknown after %0d shift cycles, chain of {length}",'
                         f" last_unknown[{bit}] + 1);")
            lines.append("      failures++;")
            lines.append("    end else")
            lines.append(f'      $display("XCHECK PASS scan_out[{bit}] known after %0d shift cycles, chain of {length}",'
                         f" last_unknown[{bit}] + 1);")
    for name in outputs:
        lines.append(f'    if (!seen_{name}) $display("XCHECK PASS {name}");')
    for index, name in enumerate(nets):
        lines.append(f'    if (!seen_net{index}) $display("XCHECK PASS {name}");')
    lines.append('    $display("XCHECK %0d failed", failures);')
    lines.append('    if (failures) $error("unknown control outputs after reset");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="PORT:PERIOD_NS")
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--nets", default="", help="nets inside the netlist, checked as the outputs are")
    parser.add_argument("--chains", action="append", default=[])
    parser.add_argument("--run-cycles", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for path in args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    ports = read_ports(args.netlist[0], args.top)
    clocks = [(port, float(period)) for port, period in (item.split(":") for item in args.clock)]
    outputs = args.outputs.split()
    nets = args.nets.split()
    chains = read_chains(args.chains)
    if chains and sorted(chains) != list(range(ports.get("scan_out", ("", 0))[1])):
        fail(f"chain records cover scan bits {sorted(chains)}, not every bit of scan_out")
    shift_cycles = max(chains.values(), default=0) + 8
    for name in outputs:
        if ports.get(name, ("",))[0] != "output":
            fail(f"{args.top} has no output {name}")
    text = open(args.netlist[0]).read()
    for name in nets:
        if not re.search(rf"^\s*wire\s+{re.escape(net_reference(name)[4:].rstrip())}\s*;", text, re.MULTILINE):
            fail(f"{args.top} has no net {name} in {args.netlist[0]}")
    if not any(name.endswith("rst_n") for name in ports):
        fail(f"{args.top} has no reset input")

    bench = os.path.join(args.work, "xcheck_tb.sv")
    write_bench(bench, args.top, ports, clocks, outputs, nets, args.run_cycles, chains, shift_cycles)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in args.model + args.netlist + [bench]) + "\n")

    # Simulation
    # The kit's models run without their specify blocks, and the macros in their functional form.
    command = ["poppy", "sim", "-f", os.path.abspath(files), "--top", "xcheck_tb", "-nospecify", "+define+FUNCTIONAL",
               "--threads", str(args.threads), "--build-threads", str(args.threads), "--seed", "1"]
    log_path = os.path.join(args.work, "xcheck.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.work)
    lines = open(log_path).read().splitlines()
    verdicts = [line[len("XCHECK "):] for line in lines if line.startswith("XCHECK ")]
    for line in verdicts:
        print(line)
    summary = [line for line in verdicts if line.endswith("failed")]
    if result.returncode or not summary or summary[0] != "0 failed":
        if not summary:
            sys.stdout.write("\n".join(lines[-20:]) + "\n")
        print(f"xcheck: {args.top} failed (simulator exit {result.returncode}, log {log_path})")
        sys.exit(1)
    print(f"xcheck: {args.top} passed, {len(outputs)} outputs" + "".join(f" and {name}" for name in nets)
          + " known after reset"
          + (", scan_out known after each chain's length in shift" if chains else ""))


if __name__ == "__main__":
    main()
