#!/usr/bin/env python3
# ---------------------------------------------------------------
# bench_grade.py  Bench runs of RTL and netlists at one period
# ---------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
FIGURE_LINE = re.compile(r"^FIGURE cycles (\d+)$")
BAD_LINE = re.compile(r"BENCH FAIL|\$error|\berror\b|\bfatal\b|assert|segmentation|core dumped|abort|terminate called",
                      re.IGNORECASE)

# RTL build
# As the sign-off command builds the bench: two states, registers and unassigned values drawn at
# random, and the macros in their functional form. In four states two of the slice's assertions
# fail on unknown values in the cycles before the first reset.
VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                     "--cc", "--main", "--exe", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
                     "--output-split-cfuncs", "1000"]
VERILATOR_RUN = ["+verilator+seed+1", "+verilator+quiet"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def modules_of(path):
    with open(path) as text:
        return set(MODULE_LINE.findall(text.read()))


# Bench entries
# Each test names the one plusargs entry of the design's bench that starts with +test=NAME.
def bench_entries(bench, tests):
    entries = []
    for test in tests:
        found = [entry for entry in bench["plusargs"] if entry.split()[0] == f"+test={test}"]
        if len(found) != 1:
            fail(f"{len(found)} bench entries for +test={test}")
        entries.append(found[0])
    return entries


# Ports that the bench must tie low at the design's instance
def check_held_low(bench_files, top, ports):
    text = "".join(open(path).read() for path in bench_files)
    instance = re.search(rf"^\s*{re.escape(top)}\s+\w+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not instance:
        fail(f"no instance of {top} in the bench")
    for port in ports:
        if not re.search(rf"\.{port}\s*\(\s*(\d*'[bdh]0+|'0|0)\s*\)", instance.group(1)):
            fail(f"the bench does not tie {port} low")
        print(f"held low by the bench: {port}")


# Sources of a build
# A design file that defines a module of the build's netlists is left out, and every other one is
# kept in the design's order.
def build_sources(design_files, netlists):
    replaced = set()
    for netlist in netlists:
        replaced |= modules_of(netlist)
    kept = [path for path in design_files if not modules_of(path) & replaced]
    return kept + netlists


# Log name of a run: its test, else its plusargs
def run_name(entry):
    first = entry.split()[0]
    if first.startswith("+test="):
        return first[len("+test="):]
    return ",".join(item.lstrip("+") for item in entry.split())


def run_logged(command, log_path, timeout, folder=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


# The largest evaluation file compiles without optimization and the others with -O1. With that
# file at -O1 as well, the compile took four minutes instead of under one.
def verilator_build(work, top, sources, jobs, timeout):
    objects = os.path.join(work, "obj")
    command = ["verilator", *VERILATOR_OPTIONS, "--Mdir", objects, "--prefix", "Vbench", "--top-module", top,
               "-o", "bench", "-Irtl", "-Itb", *sources]
    code, first = run_logged(command, os.path.join(work, "build.log"), timeout)
    if code != 0:
        return "build time-out" if code is None else f"build exit {code}", first
    classes = open(os.path.join(objects, "Vbench_classes.mk")).read()
    lists = {}
    for kind in ("FAST", "SLOW"):
        block = re.search(rf"^VM_CLASSES_{kind} \+= \\\n((?:  \S+ \\\n)*)", classes, re.MULTILINE)
        if not block:
            return f"no VM_CLASSES_{kind} in the generated make file", first
        lists[kind] = block.group(1).replace("\\", "").split()
    largest = max(lists["FAST"], key=lambda item: os.path.getsize(os.path.join(objects, item + ".cpp")))
    lists["FAST"].remove(largest)
    lists["SLOW"].append(largest)
    command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
               "VM_CLASSES_FAST=" + " ".join(lists["FAST"]), "VM_CLASSES_SLOW=" + " ".join(lists["SLOW"])]
    code, second = run_logged(command, os.path.join(work, "compile.log"), timeout)
    if code != 0:
        return "compile time-out" if code is None else f"compile exit {code}", first + second
    return None, first + second


# Verdict of one run
# The run passes when it exits with 0 before the time-out, no line tells of a failure, an error, an
# assertion or a crash, and its last line is BENCH PASS. The simulator's closing notes, which start
# with "- ", are not the bench's lines.
def verdict(code, log_path, timeout):
    lines = [line.rstrip() for line in open(log_path, errors="replace")]
    cycles = next((int(match.group(1)) for match in map(FIGURE_LINE.match, lines) if match), None)
    bad = [line for line in lines if BAD_LINE.search(line)]
    while lines and (not lines[-1] or lines[-1].startswith("- ")):
        lines.pop()
    if code is None:
        return f"time-out after {timeout} s", cycles
    if code < 0:
        return f"killed by signal {-code}", cycles
    if bad:
        shown = next((line for line in bad if "BENCH FAIL" in line), bad[0])
        return shown.strip()[:100], cycles
    if code != 0:
        return f"exit {code}", cycles
    if not lines or lines[-1] != "BENCH PASS":
        return f"last line: {lines[-1][:80] if lines else 'none'}", cycles
    return None, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--test", action="append", default=[], help="test name of a bench entry")
    parser.add_argument("--bench", help="TOP=FILE:FILE, another bench of the design in place of its own")
    parser.add_argument("--entry", action="append", default=[], help="plusargs of a run of that bench")
    parser.add_argument("--build", action="append", required=True,
                        help="NAME=NETLIST:NETLIST, or NAME= for the RTL")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--sim", required=True, help="netlist run, with {files}, {top} and {plusargs}")
    parser.add_argument("--held-low", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--build-timeout", type=float, default=900)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Design and bench
    design = json.load(open(args.design))
    bench = design["bench"]
    if args.bench:
        top, _, listed = args.bench.partition("=")
        bench = {"top": top, "files": [path for path in listed.split(":") if path], "plusargs": args.entry}
        entries = args.entry
    else:
        entries = bench_entries(bench, args.test)
    if not entries:
        fail("no run given")
    design_files = [os.path.abspath(path) for path in design["files"]]
    bench_files = [os.path.abspath(path) for path in bench["files"]]
    for path in design_files + bench_files + args.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    check_held_low(bench_files, design["top"], args.held_low)

    # Builds
    builds = []
    for item in args.build:
        name, _, listed = item.partition("=")
        netlists = [os.path.abspath(path) for path in listed.split(":") if path]
        for path in netlists:
            if not os.path.isfile(path):
                fail(f"no netlist {path} for build {name}")
        folder = os.path.abspath(os.path.join(args.work, name))
        os.makedirs(folder, exist_ok=True)
        sources = [os.path.abspath(path) for path in args.model] + build_sources(design_files, netlists) + bench_files
        with open(os.path.join(folder, "files.f"), "w") as out:
            out.write("\n".join(sources) + "\n")
        builds.append((name, netlists, folder, sources))

    # Runs
    # The RTL build compiles first and its runs follow it, while the netlist runs take the other
    # jobs, the longest first.
    results = {}
    start = time.monotonic()

    def run(build, entry):
        name, netlists, folder, sources = build
        plusargs = entry.split() + [f"+period_ns={args.period}"]
        if netlists:
            command = args.sim.format(files=os.path.join(folder, "files.f"), top=bench["top"],
                                      plusargs=" ".join(plusargs)).split()
        else:
            command = [os.path.join(folder, "obj", "bench"), *VERILATOR_RUN, *plusargs]
        log_path = os.path.join(folder, run_name(entry) + ".log")
        code, seconds = run_logged(command, log_path, args.timeout, folder if netlists else None)
        problem, cycles = verdict(code, log_path, args.timeout)
        results[(name, entry)] = (problem, cycles, seconds)

    rtl = [build for build in builds if not build[1]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        compiled = {build[0]: pool.submit(verilator_build, build[2], bench["top"], build[3], args.jobs,
                                          args.build_timeout) for build in rtl}
        pending = [pool.submit(run, build, entry) for entry in entries for build in builds if build[1]]
        for build in rtl:
            problem, seconds = compiled[build[0]].result()
            print(f"build {build[0]}: {problem or 'compiled'} in {seconds:.1f} s")
            if problem:
                for entry in entries:
                    results[(build[0], entry)] = (f"not built: {problem}", None, 0.0)
            else:
                pending += [pool.submit(run, build, entry) for entry in entries]
        for future in pending:
            future.result()
    total = time.monotonic() - start

    # Report
    failures = 0
    print(f"{'Build':<16} {'Run':<22} {'Time (s)':>8} {'Cycles':>8}  Result")
    for name, _, _, _ in builds:
        for entry in entries:
            problem, cycles, seconds = results[(name, entry)]
            failures += problem is not None
            shown = "--" if cycles is None else str(cycles)
            print(f"{name:<16} {entry:<22} {seconds:>8.1f} {shown:>8}  {'FAIL  ' + problem if problem else 'PASS'}")
    workload = next((entry for entry in entries if entry.split()[0] == "+test=workload"), None)
    if workload:
        for name, netlists, _, _ in builds:
            problem, cycles, _ = results[(name, workload)]
            if cycles is not None and problem is None:
                print(f"bench_cycles at {args.period} ns: {cycles}" + (f" ({name})" if netlists else ""))
    runs = len(builds) * len(entries)
    print(f"bench at {args.period} ns: {runs - failures} of {runs} runs passed in {total:.1f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
