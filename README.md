# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2. It captures up to 1,024 probe bits, compresses them by
byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two levels:
the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times as
`u_slice0` to `u_slice3`.

Release 1.4 (commit ac604a9, runs S56 and T43) is the released design. It closes the capture clock at 7.5 ns, the SoC's
133 MHz grade, at the outline and top pins of release 1.3, so that one layout serves both grades, and gives SIGNOFF PASS at
both levels with every project script passing. It misses one target: the slice's first global route ends with 5 tracks
over capacity, and with 11 and 51 when its south pins move a pitch east or west, where none is wanted. The detailed route
is clean. That item stands in `signoff/pending` with its cause after 47 trials (section 2), so release 1.4 is released from
its best routed database and is not signed off.

![Routed top level](runs/ela_top_final.png)

The routed top of release 1.4 (run T43), drawn without its power grid. The four slices are outlined in blue and drawn from
the slice's own layout (run S56), with their SRAMs in beige and their cells in gray. The top's cells are green, the two
trigger log SRAMs orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine
and along the H bar to its four taps.

## 1 Targets and results

The table gives each target with the figures of release 1.4 (slice S56, top T43, from `make signoff SIGNOFF_FLAGS=--record`
at commit 6a0c07e) and of release 1.3 (S37, T41) beside them. Runs are listed in `runs/runs.rst`, the sign-off figures in
`runs/signoff.csv`, and the speed grade's paths, runs and comparisons in `runs/speed_grade.rst`.

| Target | Specification | Release 1.4 (S56, T43) | Release 1.3 (S37, T41) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS, 31 checks (slice) and 32 (top) with the release bars, lock and record compared | PASS, 31 and 32 checks | release run of each build |
| Capture clock at the slow corner, 5% OCV | at most 7.5 ns (1.4), 8.0 ns (1.3), WNS at least 0 | 7.5 ns: slice +0.136 ns, top +0.425 ns | 8.0 ns: slice +0.178 ns, top +0.667 ns | sign-off |
| Hold at the fast corner | WNS at least 0 | slice +0.111 ns, top +0.096 ns (func and shift) | slice +0.088 ns, top +0.090 ns | sign-off |
| Hold at the slow corner | WNS at least 0 | slice +0.206 ns, top +0.315 ns | slice +0.217 ns, top +0.323 ns | sign-off |
| Workload energy | at most 5% above release 1.3 (29,157 nJ slice, 131,323 nJ top) | slice 27,481 nJ, top 123,696 nJ, the top's own part 13,772 nJ | 27,769 nJ, 125,070 nJ, 14,000 nJ | sign-off goals |
| Power on the workload, typical corner | none (energy is the goal) | slice 34.63 mW, top 155.86 mW at 7.5 ns | 32.88 mW, 148.08 mW at 8.0 ns | sign-off |
| Workload length | at most 105,815 cycles (release 1.3's RTL at 7.5 ns) | 105,815 cycles; 105,577 at 8.0 ns | 105,577 cycles at 8.0 ns | sign-off goals, `make bench-8ns` |
| Cell area | at most 5% above release 1.3 (436,070 um2 slice, 535,190 um2 top) | slice 410,992 um2, top 505,889 um2 | 415,305 um2, 509,707 um2 | sign-off goals |
| Function at 8.0 ns | workload, resets, ring and random runs pass on RTL and both routed netlists | 12 of 12 runs pass | not run | `make bench-8ns` |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | every run passes, lines 100%, branches 99.3% (slice) and 98.9% (top), mutants 27/30 and 18/20 (slice), 28/30 and 19/20 (top) | the same | sign-off, `runs/mutant_survivors.rst` |
| Faults of `STATUS.triggered` and of a closed gate | the bench catches each | 7 of 7 at the top, 1 of 1 at the slice | the same | sign-off faults |
| Die area and pins | outline 6,112,000 um2 top and 1,238,400 um2 slice, top pins kept | outline and every top pin as in 1.3; the slice's 135 south pins 2.88 um west | 6.112 mm2, 2263.68 x 2700 um | `scripts/compare_lef.py` |
| Partition utilization | 62% at start | slice 69.1% routed, top 50.1% | 69.8%, 50.6% | `make check-utilization` |
| Tap arrivals | within 150 ps at both corners | 3 ps slow (1.326 to 1.329 ns), 8 ps fast (0.558 to 0.566 ns) | 13 ps, 17 ps | `make check-clock` |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.715 ns and 0.409 ns slow, 1.123 ns and 0.164 ns fast | 2.784 and 0.444 ns, 1.136 and 0.200 ns | `make check-clock` |
| Hold buffers | under 2% of cell area | slice 0.20%, top 1.14% | 0.98%, 0.59% | `make check-holdshare` |
| Routing | no overflow, no violations | 0 router and antenna violations, no wiring fault; the top's global route without overflow; the slice's first global route 5 tracks over capacity (pending) | 0 violations; slice 220 tracks over | flow logs of S56 and T43, `runs/speed_grade.rst` |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.162% and 0.152%, top 0.480% and 0.454% (VDD, VSS) | 0.188% and 0.175%, 0.532% and 0.461% | sign-off |
| DRC, LVS | clean | both pass at both levels, the slice with the kit's extra rules | the same | sign-off |
| Flat timing across both levels | setup and hold met on every path | func setup +0.135 ns slow, hold +0.096 ns fast and +0.315 ns slow; shift setup +1.067 ns, hold +0.096 ns fast | func setup +0.177 ns at 8.0 ns, hold +0.088 ns | `make check-flat` |
| Scan shift, four-state reset | every chain flushes, no control output unknown | slice 4 of 4 chains, top 20 of 20, every watched output known | the same | `make scan-routed xcheck-routed` |
| Chip constraints and models | port budgets met, arcs within 50 ps of flat timing | every port meets its budget at 7.5 ns, outputs up to 0.165 ns below the project's for want of the reconvergence credit; arcs within 28 ps (top) and 6 ps (slice) | outputs up to 0.142 ns below, 27 and 8 ps | `make check-budgets check-model` |
| Abstract of the top | read by a router | 1,174 of 1,174 pins reached on a test die, no violation | the same | `make check-abstract-route` |

## 2 Closed and open

Release 1.4 closed these items:

- The capture clock closes at 7.5 ns at both levels and flat, with the port budgets derived again for the shorter period,
  at less workload energy and less cell area than release 1.3.
- The slice's first global route fell from 220 tracks over capacity to 5, after the line store row was turned so that its
  strips open clear of the crossbar fence's corner, and the crossbar's change registers were set in the middle bit plane.
- The runs at 8.0 ns (`make bench-8ns`) pass on the RTL and on both routed netlists.
- The ECO stage's diodes and the block-pin diodes are placed by one procedure.

These items are open:

- The slice's global route is not free of overflow and has no margin: 5 tracks over capacity, 11 and 51 with the south pins
  a pitch east or west (`signoff/pending`). In 47 trials of its floorplan, placement, route and RTL, each routed with the
  pins a pitch west, in place and a pitch east (runs S58 to S104), none kept the margin, and neither did a slice up to 189
  um taller, tried as a measure of the room needed. The main region is 88% full of cells, Metal3 is its only horizontal
  layer above the rails, and with more room the last tracks sit in the die's bottom gcell row and in the row under the
  macros (`runs/speed_grade.rst`, sections 3 and 6).
- The top's DRC runs without the kit's extra rules, which did not finish on this machine.
- Slice mutant 104, in the SRAM control gate's enable, survives because no port shows it.
- The west pins of the top stay near the global router's limit, the chip's constraints lack the reconvergence credit on
  outputs, and no router other than the project's has read the top's abstract.

## 3 Releases

Each release below passed `make signoff SIGNOFF_FLAGS=--release` from a clean clone of its commit. The release record
(`runs/release_signoff.rst`) gives each release's run, its changes and its open items.

| Release | Commit | Runs | Release run | Content |
|---|---|---|---|---|
| 1.4 | ac604a9 | S56, T43 | 49 min 26 s | capture clock at 7.5 ns (133 MHz grade), not signed off for one pending item |
| 1.3 | 413a31f | S37, T41 | 51 min 44 s | clock gates in the slice, ECO 1 in the RTL |
| 1.2 | 8649915 | S33, T35, T36 | 63 min 55 s | functional ECO 1 on the routed top of 1.1 |
| 1.1 | 96ed9b4 | S33, T35 | 41 min 11 s | timing models, chip budgets, top global route without overflow |
| 1.0 | 4a701c5 | S33, T31 | 32 min 0 s | first release |

Release 1.4 gave SIGNOFF PASS at both levels with every project script passing in its release run, and is released with
the slice's global-route item open in `signoff/pending`, so it is not signed off (release record, section 1).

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
project's own scripts on both, each with its bad-input case, the runs at 8.0 ns (`make bench-8ns`), and gathers the hand-off
folder with its checks. `make handoff` builds both levels and gathers their views into `build/handoff` with a manifest
(integration notes, section 1), and
`make check-lef LEF_REFERENCE=DIR` compares each level's LEF with that of an earlier release. Other targets are
`make synth|place|cts|grt|route|eco|gds LEVEL=ela_slice|ela_top`, `make views`, `make checks` and `make check-spares`, which
lists each level's spare cells against the plan. `make grt-margin`, part of `make signoff`, routes the slice globally with
its south pins a pitch west, in place and a pitch east. It passes where all three routes end without overflow, reports the
item open where each stays within 51 tracks over capacity and all three within 67 (release 1.4's worst and sum, the
pending row's bounds), and fails above them. `make spare-trials` builds the two trial metal-only changes on the routed
levels in folders of their own (spare record, section 5), outside `make signoff`. After a sign-off run,
`python3 scripts/power_breakdown.py LEVEL build/signoff/LEVEL` gives the workload's power by class, unit and register group.
No SDC sets a clock-path transition limit, so no clock-slew script is needed.

The build needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`, which lists their versions and the step that each runs. Open tools (OpenROAD, KLayout, Verilator, Yosys) and
the IHP SG13G2 kit at `$PDK_ROOT` do the rest. `build/` holds every product and is never committed.
