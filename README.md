# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. Release 1.3 (commit 413a31f) is the released design. Work toward release 1.4, a 133 MHz speed
grade with the capture clock at 7.5 ns at the same outline and top pins, is in progress.

![Routed top level](runs/ela_top_final.png)

The routed top of release 1.3 (run T41), drawn without its power grid. The four slices are outlined in blue and drawn from the
slice's own layout (run S37), with their SRAMs in beige and their cells in gray. The top's cells are green, the two trigger
log SRAMs orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine and along
the H bar to its four taps.

## 1 Targets and results

Every figure below comes from the build of release 1.3, the slice of run S37 and the top of run T41, which the release run
rebuilt file for file. Runs are listed in `runs/runs.rst`, the sign-off figures in `runs/signoff.csv`, and every figure against
release 1.2 in `runs/power_recovery.rst`. The table gives each target with its result and the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with 31 checks (slice) and 32 (top), release bars, lock and record compared | release run 1.3 (`runs/release_signoff.rst`) |
| Power on the workload | at most 35.3 mW a slice and 157.3 mW for the top with its slices (5% below release 1.2), the top's own part at most 16.8 mW | slice 32.878 mW (37.222 mW in 1.2), top 148.08 mW (165.65 mW), the top's own part 16.57 mW (16.76 mW) | sign-off of S37 and T41 |
| Workload length | at most 105,577 cycles | 105,577 cycles | sign-off goals of S37 and T41 |
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice +0.178 ns, top +0.667 ns | sign-off of S37 and T41 |
| Hold at the fast corner | WNS at least 0 | slice +0.088 ns, top +0.090 ns (func and shift) | sign-off of S37 and T41 |
| Hold at the slow corner | WNS at least 0 | slice +0.217 ns, top +0.323 ns (func and shift) | sign-off of S37 and T41 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload` |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | every bench run passes at both levels, lines 100%, branches 99.3% (slice) and 98.9% (top), mutants 27/30 and 18/20 (slice), 28/30 and 19/20 (top) | sign-off of S37 and T41, `runs/mutant_survivors.rst` |
| Faults of `STATUS.triggered` and of a closed gate | the bench catches each | 7 of 7 at the top (cleared at a close, kept by a start, kept by a capture reset, one cycle late, one cycle early, set after a stop, closed count late), 1 of 1 at the slice (a read data gate that never opens) | sign-off faults of S37 and T41 |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25, frozen outline 6,112,000 um2 top and 1,238,400 um2 slice | 6.112 mm2, 2263.68 x 2700 um, aspect 1.193, slice 1032 x 1200 um | sign-off goals of S37 and T41, `runs/outline.rst` |
| Pins against release 1.2 | kept, or moved with a reason | top pins as in 1.2 (LEF differs in antenna data alone), the slice's 135 south pins 0.96 um east, since they end 2 um short of the crossbar fence, whose width follows synthesis (`runs/power_recovery.rst`, sections 3 and 5) | `scripts/compare_lef.py` on S37 and T41 |
| Partition utilization | 62% at start | slice 62% of the free core at floorplan, 69.8% routed, top 50.6% | `make check-utilization` on S37, T41 |
| Plain channels between partitions | at most 40 um | none, since the four channels between slices are the spine (199.7 um) and the band (300 um), which hold 13% to 62% cells | `make check-utilization` on T41 |
| Tap arrivals | within 150 ps at both corners | 13 ps slow (1.230 to 1.242 ns), 17 ps fast (0.517 to 0.534 ns) | `make check-clock` on T41, sign-off parasitics |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.784 ns and 0.444 ns slow, 1.136 ns and 0.200 ns fast | `make check-clock` on T41, sign-off parasitics |
| Hold buffers | under 2% of cell area | slice 0.98%, top 0.59% | `make check-holdshare` on S37, T41 |
| Routing | no overflow, no violations | 0 router and 0 antenna violations and no wiring fault or loop at either level, the top's final global route without overflow, the slice's with 220 tracks over capacity and no edge short of tracks (291 in 1.2) | S37, T41 (`runs/power_recovery.rst`, section 3) |
| Routing layers of the top | signals up to Metal5, over slices only Metal5, trunk on Metal5 and TopMetal1 | no signal on TopMetal1, trunk 1,988 um on TopMetal1, 2,295 um on Metal5 and 90 um of pin access below | `make check-layers` on T41 |
| Memory output load | Liberty's 64 fF | no memory output over its limit in the flow's final report at either level | S37, T41 (`runs/memory_output_load.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no line wider than 4 um | `make check-tm2` on T41 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.188% (VDD) and 0.175% (VSS), top 0.532% (VDD) and 0.461% (VSS) | sign-off of S37 and T41 |
| DRC, LVS | clean | both pass at both levels, the slice with the kit's extra rules, the top without them as at a release | sign-off of S37 and T41 |
| Flat timing across both levels | setup and hold met on every path | func setup +0.177 ns slow, hold +0.088 ns fast and +0.216 ns slow, shift setup +1.071 ns slow, hold +0.088 ns fast and +0.217 ns slow, every path between partitions and the top met | `make check-flat` on S37 and T41, sign-off parasitics |
| Scan shift, four-state reset | every chain flushes, no control output unknown, the gates' enables known | slice 4 of 4 chains, 5 outputs and the four SRAM control registers known, top 20 of 20 chains, 3 outputs, `u_regs.triggered` and `scan_out` known | `make scan-routed xcheck-routed` on S37, T41 |
| Chip constraints of both levels | the project's port budgets | every port meets its budget or bound flat under the chip's files in both modes at the slow and fast corners, inputs as under the project's files, outputs up to 0.142 ns lower for want of the reconvergence credit | `make check-budgets` on S37 and T41 (integration notes, section 1.3) |
| Timing models of both levels | every arc within 50 ps of flat timing | every arc within 27 ps (top) and 8 ps (slice) in both modes at the slow, typical and fast corners, no arc on ports with a bound or a reset | `make check-model` on S37 and T41 (integration notes, section 1.3) |
| Abstract of the top | read by a router | all 1,174 signal pins reached on a test die, no violation, no wire inside the outline but the pin stubs | `make check-abstract-route` on T41 (`runs/abstract_route.rst`) |

## 2 Closed and open

Release 1.3 closed these items:

- ECO 1 (`STATUS.triggered`) is part of the RTL and the testbench, and its seven faults are entries of the top's sign-off
  configuration.
- The slice's clock gates cut the workload's power by 11.7% in a slice and 10.6% in the whole top.
- Both levels pass the release bars, every project script passes, and `signoff/pending` is empty.

These items are open:

- The slice's crossbar fence routes by a small margin, and its south pins moved 0.96 um east for it.
- The probe byte gates and the log memories' gates were not taken.
- Slice mutant 104, in the new control gate's enable, survives because no port shows it.
- The west pins of the top stay near the global router's limit.
- The readout and trigger log registers for the lower slices stand in the lower spine.
- The chip's constraints lack the reconvergence credit on outputs.
- No router other than the project's has read the top's abstract.

## 3 Releases

Each release below passed `make signoff SIGNOFF_FLAGS=--release` from a clean clone of its commit. The release record
(`runs/release_signoff.rst`) gives each release's run, its changes and its open items.

| Release | Commit | Runs | Release run | Content |
|---|---|---|---|---|
| 1.3 | 413a31f | S37, T41 | 51 min 44 s | clock gates in the slice, ECO 1 in the RTL |
| 1.2 | 8649915 | S33, T35, T36 | 63 min 55 s | functional ECO 1 on the routed top of 1.1 |
| 1.1 | 96ed9b4 | S33, T35 | 41 min 11 s | timing models, chip budgets, top global route without overflow |
| 1.0 | 4a701c5 | S33, T31 | 32 min 0 s | first release |

A release is rebuilt from a clean clone of its commit with `make route-all` for the layout of both levels, and `make eco1`
in addition for release 1.2, whose top is the one after the ECO. `make signoff SIGNOFF_FLAGS=--release` in such a clone runs
every check, but its lock check compares the clone with the lock of today's work, whose testbench is that of release 1.2.
A clone of release 1.1 or earlier fails the lock check on `tb/` for that reason alone, and in a clone of release 1.2, which
keeps its testbench change in `eco/eco1_tb.patch`, `tb/` differs from the lock too. The other checks judge the release as
it was.

## 4 Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow at full size to GDS, a gate that
holds each routed level's violations and slack to `signoff/pending`, the early sign-off, the floorplan and scan check and the
equivalence of each level's last netlist to its RTL, all at both levels, and each project check once on a bad input.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the sign-off command on each level, then the
project's own scripts on both, each with its bad-input case, and gathers the hand-off folder with its checks. `make handoff`
builds both levels and gathers their views into `build/handoff` with a manifest (integration notes, section 1), and
`make check-lef LEF_REFERENCE=DIR` compares each level's LEF with that of an earlier release. Other targets are
`make synth|place|cts|grt|route|eco|gds LEVEL=ela_slice|ela_top`, `make views` and `make checks`. After a sign-off run,
`python3 scripts/power_breakdown.py LEVEL build/signoff/LEVEL` gives the workload's power by class, unit and register group.
No SDC sets a clock-path transition limit, so no clock-slew script is needed.

The build needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`, which lists their versions and the step that each runs. Open tools (OpenROAD, KLayout, Verilator, Yosys) and
the IHP SG13G2 kit at `$PDK_ROOT` do the rest. `build/` holds every product and is never committed.
