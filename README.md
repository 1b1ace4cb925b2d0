# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. Release 1.0 is commit 4a701c5. Its build, runs S33 and T31, gives SIGNOFF PASS at
both levels, every project script passes on it, and `signoff/pending` is empty (section Release 1.0).

![Routed top level](runs/ela_top_final.png)

The routed top of run T31, drawn without its power grid. The four slices are outlined in blue and drawn from the slice's
own layout, with their SRAMs in beige and their cells in gray. The top's cells are green, the two trigger log SRAMs
orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine and along the
H bar to its four taps.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.rst`, and the sign-off runs' figures in
`runs/signoff.csv`. Every figure below comes from the build of commit 4a701c5 (runs S33 and T31).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 30 checks; top: SIGNOFF PASS, 31 checks; both with the release bars and the lock compared | release run (`runs/release_signoff.rst`) |
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice +0.105 ns; top +1.054 ns | sign-off of S33 and T31 |
| Hold at the fast corner | WNS at least 0 | slice +0.099 ns; top +0.093 ns (func), +0.010 ns (shift) | sign-off of S33 and T31 |
| Hold at the slow corner | WNS at least 0 | slice +0.232 ns (func), +0.331 ns (shift); top +0.313 ns (func), +0.183 ns (shift) | sign-off of S33 and T31 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload` |
| Power on the workload | no target | slice 37.2 mW; top 164.5 mW, slices included | sign-off of S33 and T31 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | slice: every bench run passes, lines 100%, branches 99.3%, mutants 27/30 and 19/20; top: every bench run passes, lines 100%, branches 98.8%, mutants 28/30 and 19/20 | sign-off of S33 and T31, `runs/mutant_survivors.rst` |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25; frozen outline 6,112,000 um2 top, 1,238,400 um2 slice | 6.112 mm2, 2263.68 x 2700 um, aspect 1.193; slice 1032 x 1200 um | sign-off goals of S33 and T31, `runs/outline.rst` |
| Partition utilization | 62% at start | slice 62% of the free core at floorplan, 69.3% routed; top 49.6% | `make check-utilization` on S33, T31 |
| Plain channels between partitions | at most 40 um | none: the four channels between slices are the spine (199.7 um) and the band (300 um), which hold 13% to 60% cells | `make check-utilization` on T31 |
| Tap arrivals | within 150 ps at both corners | 10 ps slow (1.212 to 1.223 ns), 6 ps fast (0.510 to 0.516 ns) | `make check-clock` on T31, sign-off parasitics |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | insertion 2.601 ns, skew 0.454 ns slow; 1.052 ns, 0.147 ns fast | `make check-clock` on T31, sign-off parasitics |
| Hold buffers | under 2% of cell area | slice 0.70%, top 0.90% | `make check-holdshare` on S33, T31 |
| Routing | no overflow, no violations | both levels: 0 router violations, 0 antenna violations, no wiring fault or loop | S33, T31 (`runs/slice_wiring_loop.rst`) |
| Routing layers of the top | signals up to Metal5, over slices only Metal5; trunk on Metal5 and TopMetal1 | no signal on TopMetal1; trunk 2,049 um on TopMetal1, 2,537 um on Metal5, 51 um of pin access below; the same flow on S26's views passes too | `make check-layers` on T31 and T32 (`runs/top_trunk_layers.rst`) |
| Memory output load | Liberty's 64 fF | no memory output over its limit in the flow's report at either level | S33, T31 (`runs/memory_output_load.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no line wider than 4 um | `make check-tm2` on T31 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.248% (VDD), 0.210% (VSS); top 0.287% (VDD), 0.278% (VSS) | sign-off of S33 and T31 |
| DRC, LVS | clean | slice: both pass, with the kit's extra rules; top: both pass, extra rules left out as at a release | sign-off of S33 and T31 |
| Flat timing across both levels | setup and hold met on every path | func: setup +0.099 ns slow, hold +0.093 ns fast and +0.313 ns slow; shift: setup +2.954 ns slow, hold +0.079 ns fast and +0.313 ns slow; every path between partitions and the top met | `make check-flat` on S33 and T31, sign-off parasitics (`runs/flat_timing.rst`) |
| Scan shift, four-state reset | every chain flushes; no control output unknown | slice: 4 of 4 chains, 5 outputs known; top: 20 of 20 chains, 3 outputs and `scan_out` known | `make scan-routed xcheck-routed` on S33, T31 |
| Chip constraints of both levels | the project's port budgets | every port meets its budget or bound flat under the chip's files in both modes; inputs as under the project's files, outputs up to 0.106 ns lower for want of the reconvergence credit | `make check-budgets` on S33 and T31 (integration notes, section 1.3) |
| Timing models of both levels | no target | every arc within 31 ps of flat timing in both modes, slow and fast; ports with a bound have no arc | `make check-model` on S33 and T31 (integration notes, section 1.3) |

## RTL freeze

The RTL is frozen at commit 9191da6, the last commit that changed `rtl/`. The sign-off runs of both levels, the routed layouts
and the measurements above call for no RTL change. Later RTL changes need a reason from a report, a review or a failing test.
The outline is derived from the synthesized areas at the starting utilization of 62% (`runs/outline.rst`): a slice of 1032 x
1200 um, a spine of 199.68 um and a band of 300 um, so a die of 2263.68 x 2700 um (6.112 mm2, aspect 1.193). The synthesized
design holds 79,177 standard cells (71,533 without buffers) and 18 macros, against about 120,000 cells planned, so
`SAMPLE_BYTES` is at its largest value, 16.

## Release 1.0

Release 1.0 is commit 4a701c5. `make signoff SIGNOFF_FLAGS=--release` was run on it from a clean clone
beside the project's folder, so that the sign-off command compared the locked limits, with an empty HOME and eight threads on
cores 0 to 7 (`runs/release_signoff.rst`). It rebuilt both levels in an empty build folder, gave SIGNOFF PASS at both levels with
30 and 31 checks, and every project script passed, in 32 min 0 s. Its databases equal those of runs S33 and T31 file for
file. The figures that the release compares were recorded before it by whole runs with `--record`, since the command takes
the two options only in runs of their own.

What is closed: both levels pass the sign-off command's release bars, every project script passes with its bad case,
`signoff/pending` is empty, and the hand-off views are built by `make handoff` (integration notes, section 1). What is open is
listed in the open items of the run table and of the integration notes: the top's global router ends with an overflow of 371 tracks that the detailed router
closes, and the sign-off command picks its own reference registers for the port budgets, whose arrivals on the flow's parasitics lie within
0.019 ns of those of the chip's constraint files (integration notes, section 1.2).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through
detailed routing, the ECO stage and GDS at both levels, a gate that holds each routed level's router violations, antennas,
wiring faults and slack to `signoff/pending`, the early sign-off on both placed databases, the floorplan and scan check, and
the equivalence of each level's last netlist to its RTL. Each of the project's checks is also run once on a bad input there.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the sign-off command on each level, and then
the project's own scripts on the routed layouts: tap arrivals, insertion delay and skew, hold-buffer share, utilization and
channels, TopMetal2 spacing, routing layers, flat timing across both levels, the scan shift through every chain and the
four-state reset check, each with its bad-input case, and gathers the hand-off folder with its checks. `make handoff` builds
both levels and gathers the hand-off views into `build/handoff` with a manifest (integration notes, section 1). No SDC sets a clock-path transition limit, so no clock-slew script is
needed. The top's sign-off simulates each slice as the slice's routed netlist, since the slice RTL's immediate assertions fire
from a random start before reset has acted, so the top's function checks come after the flow. Other targets: `make synth|place|cts|grt|route|eco|gds LEVEL=ela_slice|ela_top`, `make views`, `make checks`.

The build needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`, which lists their versions and the step that each runs. Open tools (OpenROAD, KLayout, Verilator, Yosys) and
the IHP SG13G2 kit at `$PDK_ROOT` do the rest. `build/` holds every product and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model and self-checking testbench |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow by stage and level, driven by the Makefile |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design lists |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs for the project's own checks |
| `tools/` | tool commands, synthesis script and tool notes |
