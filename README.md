# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. Both levels are routed to GDS from a clean checkout, and the whole sign-off of each level
passes on the build of runs S26 and T27, as do the project's own scripts. `make signoff` from a clean clone of commit
726b0ec rebuilt that build file for file and ended with SIGNOFF PASS at both levels and every script passed
(`runs/release_signoff.rst`). One item stays open in `signoff/pending`: a wiring loop that the router closes through a
cell's pin shape in the slice, with no open or short.

![Routed top level](runs/ela_top_final.png)

The routed top of run T27, drawn without its power grid. The four slices are outlined in blue and drawn from the slice's
own layout, with their SRAMs in beige and their cells in gray. The top's cells are green, the two trigger log SRAMs
orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine and along the
H bar to its four taps.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.rst`, and the sign-off runs' figures in
`runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 29 checks; top: SIGNOFF PASS, 30 checks | S26 (`runs/slice_signoff.rst`); T27 (`runs/top_signoff.rst`) |
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice +0.182 ns; top +0.523 ns | sign-off of S26 and T27 |
| Hold at the fast corner | WNS at least 0 | slice +0.097 ns; top +0.370 ns (func), +0.014 ns (shift) | sign-off of S26 and T27 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload` |
| Power on the workload | no target | slice 37.1 mW; top 163.9 mW, slices included | sign-off of S26 and T27 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | slice: 12 of 12 runs, lines 100%, branches 99.3%, mutants 27/30 and 19/20; top: 12 of 12 runs, lines 100%, branches 98.8%, mutants 28/30 and 19/20 | sign-off of S26 and T27, `runs/mutant_survivors.rst` |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25 | 6.112 mm2, 2263.68 x 2700 um, aspect 1.193 | T27, `runs/outline.rst` |
| Partition utilization | 62% at start | slice 62% of the free core at floorplan, 69.6% routed; top 50.4% | `make check-utilization` on S26, T27 |
| Tap arrivals | within 150 ps at both corners | 29 ps slow (1.109 to 1.139 ns), 24 ps fast | `make check-clock` on T27, sign-off parasitics |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | insertion 2.509 ns, skew 0.333 ns slow; 1.044 ns, 0.158 ns fast | `make check-clock` on T27, sign-off parasitics |
| Hold buffers | under 2% of cell area | slice 0.81%, top 0.42% | `make check-holdshare` on S26, T27 |
| Routing | no overflow, no violations | slice: 0 router violations, 0 antenna violations, 1 wiring loop; top: 0 router violations, 0 antenna violations, no wiring fault | S26, T27 |
| Routing layers of the top | signals up to Metal5, over slices only Metal5; trunk on Metal5 and TopMetal1 | trunk 1,894 um on TopMetal1, 2,476 um on Metal5, 52 um of pin access below; no signal on TopMetal1 | `make check-layers` on T27 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no line wider than 4 um | `make check-tm2` on T27 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.196%; top 0.287% (VDD), 0.277% (VSS) | sign-off of S26 and T27 |
| DRC, LVS | clean | slice: both pass, with the kit's extra rules; top: both pass, extra rules left out as at a release | sign-off of S26 and T27 |
| Flat timing across both levels | setup and hold met on every path | setup +0.181 ns slow, hold +0.090 ns fast (func); +3.089 ns, +0.071 ns (shift); every path between partitions and the top met | `make check-flat` on T27 and S26, sign-off parasitics |
| Scan shift, four-state reset | every chain flushes; no control output unknown | slice: 4 of 4 chains, 5 outputs known; top: 20 of 20 chains, 3 outputs and `scan_out` known | `make scan-routed xcheck-routed` on S26, T27 |

## RTL freeze

The RTL is frozen at commit 9191da6, the last commit that changed `rtl/`. The sign-off runs of both levels, the routed layouts
and the measurements above call for no RTL change. Later RTL changes need a reason from a report, a review or a failing test.
The outline is derived from the synthesized areas at the starting utilization of 62% (`runs/outline.rst`): a slice of 1032 x
1200 um, a spine of 199.68 um and a band of 300 um, so a die of 2263.68 x 2700 um (6.112 mm2, aspect 1.193). The synthesized
design holds 79,177 standard cells (71,533 without buffers) and 18 macros, against about 120,000 cells planned, so
`SAMPLE_BYTES` is at its largest value, 16.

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
four-state reset check, each with its bad-input case. No SDC sets a clock-path transition limit, so no clock-slew script is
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
