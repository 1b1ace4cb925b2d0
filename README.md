# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2. It captures up to 1,024 probe bits, compresses them by
byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two levels:
the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times as
`u_slice0` to `u_slice3`.

Release 1.7 (commit 45910b5, runs S112 and T50) is the released design. It is release 1.6 with its FIFO crossings mended:
the FIFO pointers have no reset and step only while their own domain's reset is released, everything that decides a FIFO's
write changes only at a clock edge, and each pointer crosses in two registers again. No FIFO entry is then written while the
other side can read it, a reset of one domain alone, asserted at any moment, leaves the other domain's logic consistent
(specification, section 2.1), and the workload is back at 105,815 cycles. Only the top changed. The slice is that of release
1.5, and both close the capture clock at 7.5 ns, the SoC's 133 MHz grade.

Every release from 1.0 on gave SIGNOFF PASS at both levels with every project script passing in its release run. One
target of the project's own, the slice's global-route margin, joined the pending list after release 1.3, and no release
meets it: release 1.3 (125 MHz) passed its release run with the slice's first global route 220 tracks over capacity, and
releases 1.4 to 1.7 (133 MHz) meet every other target but end it over capacity with the slice's south pins a pitch west, in
place and a pitch east (51, 5 and 11 tracks in 1.4, 17, 18 and 27 in 1.5 to 1.7). Their detailed routes are clean.
Releases 1.4 to 1.7 are therefore released from their best routed databases and are not signed off (section 2).

![Routed top level](runs/ela_top_final.png)

The routed top of release 1.7 (run T50), drawn without its power grid. The four slices are outlined in blue and drawn from
the slice's own layout (run S112), with their SRAMs in beige and their cells in gray. The top's cells are green, the two
trigger log SRAMs orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine
and along the H bar to its four taps.

## 1 Targets and results

The table gives each target with the figures of release 1.7 (slice S112, top T50, from `make signoff SIGNOFF_FLAGS=--record`
at commit ca4665b and the release run) and of release 1.6 (S112, T49) beside them. Runs are listed in `runs/runs.rst`, the
sign-off figures in `runs/signoff.csv`, the reset crossings' checks and runs in `runs/reset_crossings.rst`, the spare cells'
runs and trials in `runs/spare_cells.rst`, and the speed grade's paths, runs and comparisons in `runs/speed_grade.rst`.

| Target | Specification | Release 1.7 (S112, T50) | Release 1.6 (S112, T49) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | PASS at both levels with the release bars, lock and record compared (31 and 32 checks) | the same | record run, release run |
| Reset crossings | no register, clock gate or memory input takes data or enable from logic that a reset clears asynchronously while the other domain can read it, unless protected as the specification states | none unprotected, followed edge by edge; 9 in release 1.6's RTL, the entries of both FIFOs among them | none by the one-hop check of release 1.6 | `make reset-crossings` |
| Clear paths of the link resets | met in one cycle, or held by a qualifier of the link | capture link -0.264 ns on 9 endpoints held by their qualifiers (+1.51 ns and more through them), debug link +3.569 ns, edge-asserted resets +0.530 and +4.035 ns; hold +0.170 ns and more fast | capture link -0.362 ns on 13 held endpoints, debug link +3.087 ns; hold +0.177 and +0.196 ns | `make check-link-reset` |
| Open gates of the FIFO pointers | a reset's fall reaches the pointers within the pins' 7.5 ns bound | +1.304 ns from `rst_n`, +2.280 ns from `dbg_rst_n` (7 pointer bits each) | not checked | `make check-link-reset` |
| Capture clock at the slow corner, 5% OCV | at most 7.5 ns, WNS at least 0 | slice +0.076 ns, top +0.172 ns | slice +0.076 ns, top +0.532 ns | sign-off |
| Hold at the fast corner | WNS at least 0 | slice +0.093 ns, top +0.098 ns (func and shift) | slice +0.093 ns, top +0.103 ns | sign-off |
| Hold at the slow corner | WNS at least 0 | slice +0.208 ns, top +0.288 ns | slice +0.208 ns, top +0.289 ns | sign-off |
| Workload energy | at most 5% above release 1.3 (29,157 nJ slice, 131,323 nJ top) | slice 27,882 nJ, top 125,328 nJ, the top's own part 13,800 nJ | 28,037 nJ, 126,524 nJ, 14,376 nJ | sign-off goals |
| Power on the workload, typical corner | none (energy is the goal) | slice 35.13 mW, top 157.92 mW | 34.42 mW, 155.34 mW | sign-off |
| Workload length | at most 105,815 cycles (release 1.3's RTL at 7.5 ns) | 105,815 cycles | 108,599 cycles (missed against 105,815) | sign-off goals |
| Cell area | at most 5% above release 1.3 (436,070 um2 slice, 535,190 um2 top) | slice 426,431 um2, top 512,258 um2, spares included | 426,431 um2, 516,487 um2 | sign-off goals |
| Spare cells | a cluster with flip-flops within 600 um and a gate group within 180 um of every served register | slice 8 clusters and 86 groups (1,027 cells, 2.26% of cell area), top 6 and 68 (817, 1.58%); worst 560 and 155 um (slice), 412 and 101 um (top) | top 6 and 70 (835, 1.60%), 413 and 102 um | `make check-spares` |
| Function at 8.0 ns | workload, resets, ring and random runs pass on RTL and both routed netlists | 12 of 12 runs pass | the same | `make bench-8ns` |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | 1.0 | bench `workload` |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 | every run passes, lines 100%, branches 99.3% (slice) and 98.2% (top), mutants 27/30 and 18/20 (slice), 26/30 and 18/20 (top) | the same but the top's branches 98.7% and mutants 27/30 and 19/20 | sign-off, `runs/mutant_survivors.rst` |
| Faults of `STATUS.triggered` and of a closed gate | the bench catches each | 7 of 7 at the top, 1 of 1 at the slice | the same | sign-off faults |
| Ring node at the slice's pins | every word as the interface's ring section gives it | 6 of 6 runs pass on the RTL and the routed slice, and all 3 fail on a bad ring node (bench added after the release, commit a8155b0) | not checked | `make bench-ring bench-ring-bad` |
| Die area and pins | outline 6,112,000 um2 top and 1,238,400 um2 slice, pins kept | both outlines and every pin as in 1.6; the slice's LEF equal, the top's differing in antenna data alone | as in 1.5, LEFs differing in antenna data alone | `scripts/compare_lef.py` |
| Partition utilization | 62% at start | slice 71.7% routed, top 50.8% | 71.7%, 51.2% | `make check-utilization` |
| Tap arrivals | within 150 ps at both corners | 12 ps slow (1.100 to 1.111 ns), 11 ps fast (0.462 to 0.473 ns) | 0 ps, 4 ps | `make check-clock` |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.563 ns and 0.405 ns slow, 1.027 ns and 0.149 ns fast | 2.709 and 0.344 ns, 1.095 and 0.152 ns | `make check-clock` |
| Hold buffers | under 2% of cell area | slice 0.73%, top 0.68% | 0.73%, 0.75% | `make check-holdshare` |
| Routing | no overflow, no violations | 0 router and antenna violations, no wiring fault; the top's global route without overflow; the slice's first global routes 17, 18 and 27 tracks over capacity (pending) | the same | flow logs of S112 and T50, `make grt-margin` |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.178%, top 0.450% (worst rail) | 0.178%, 0.546% | sign-off |
| DRC, LVS | clean | both pass at both levels, the slice with the kit's extra rules | the same | sign-off |
| Flat timing across both levels | setup and hold met on every path | func setup +0.076 ns slow, hold +0.051 ns fast and +0.206 ns slow; shift setup +0.263 ns slow, hold +0.093 ns fast | func +0.076, +0.093 and +0.310 ns; shift +0.246 and +0.093 ns | `make check-flat` |
| Scan shift, four-state reset | every chain flushes, no control output unknown | slice 4 of 4 chains, top 20 of 20, every watched output known | the same | `make scan-routed xcheck-routed` |
| Chip constraints and models | port budgets met, arcs within 50 ps of flat timing | every port meets its budget at 7.5 ns, outputs up to 0.137 ns below the project's for want of the reconvergence credit; arcs within 25 ps (top), the slice's views those of S112 | up to 0.101 ns below; arcs within 25 and 9 ps | `make check-budgets check-model` |
| Abstract of the top | read by a router | 1,174 of 1,174 pins reached on a test die, no violation | the same | `make check-abstract-route` |

## 2 Closed and open

Release 1.7 closed these items:

- No FIFO entry is written, and no clock gate of one is opened, by logic that a reset clears asynchronously while the other
  side can read it: the pointers have no reset, step only while their own domain's reset is released and are cleared only
  while both links are held, and the logic that decides a write is cleared at a clock edge. The reset-crossing check
  (`make reset-crossings`, in CI and `make signoff`) now follows each reset edge by edge and judges FIFO storage by its write
  pointer. It finds 9 unprotected crossings in release 1.6's RTL, the outbound entries for a capture reset and the inbound
  entries for a debug reset among them, and none in release 1.7's, and its three bad cases show it failing
  (`runs/reset_crossings.rst`, sections 10 to 15).
- The path from each reset pin's fall to the pointers that it stops is timed by `make check-link-reset`.
- The workload is back at 105,815 cycles, release 1.3's figure, which the `bench_cycles` goal of both levels holds again.

Since release 1.7, with its RTL unchanged, the slice's ring node has a bench of its own at the slice's pins. A served
write answered with the register's value, or a read that takes a slice's value on its way to a later one, changes no port
of the top, because the ring master drops a write answer's data word and a read's target replaces the word. The bench
checks every word that leaves the slice's ring pins, and `make bench-ring-bad` shows it failing on that fault
(`runs/mutant_survivors.rst`, section 10).

These items are open:

- The slice's global route is not free of overflow and has no margin: 17, 18 and 27 tracks over capacity with the south
  pins a pitch west, in place and a pitch east (`signoff/pending`), as in release 1.5, whose slice releases 1.6 and 1.7
  keep. In 47 trials of its floorplan, placement, route and RTL (runs S58 to S104) none kept the margin, and neither did a
  slice up to 189 um taller, tried as a measure of the room needed. The main region is 88% full of cells, 90% with the
  spares and their repairs, Metal3 is its only horizontal layer above the rails, and with more room the last tracks sit in
  the die's bottom gcell row and in the row under the macros (`runs/speed_grade.rst`, sections 3 and 6).
- A fix in front of a register with less than about 0.65 ns of setup slack, chiefly the slice's SRAM pin registers, cannot
  close through the spares and must change the logic ahead of the register (specification, section 10.3).
- The top's DRC runs without the kit's extra rules, which did not finish on this machine.
- Slice mutant 104, in the SRAM control gate's enable, survives because no port shows it. Top mutants 23 and 97 hold
  `test_mode` at 0 in the links' multiplexers and equal the design in functional mode; mutant 17 is caught by the
  reset-crossing check, not by the bench (`runs/mutant_survivors.rst`, section 9).
- No timing simulation of the netlist sweeps a reset across a clock edge. The reset-crossing check reads the RTL and one
  order of the clocks' edges, takes registers without a reset whose garbage stays in their own domain to be loaded again
  before they are read, and takes the Gray pointers' one-bit step on trust from the RTL. The bench's port monitor counts
  edges from the reset pin, and the `resets` run failed with seeds 2, 3 and 6 in a review pass, on one word of a LOG
  response in its set-up, with the cause not analysed (`runs/reset_crossings.rst`, section 15).
- The ring node bench leaves the BUSY decision within a few cycles of a change of `cap_run` or `cap_idle`, parts of
  `STATUS` and `WPTR` during a capture, resets that meet a travelling packet and packets outside the interface's table
  unchecked, and its committed runs have `SAMPLE_BYTES` at 16 only (`runs/mutant_survivors.rst`, section 10).
- The west pins of the top stay near the global router's limit, the chip's constraints lack the reconvergence credit on
  outputs, and no router other than the project's has read the top's abstract.

## 3 Releases

Each release below passed `make signoff SIGNOFF_FLAGS=--release` from a clean clone of its commit. The release record
(`runs/release_signoff.rst`) gives each release's run, its changes and its open items.

| Release | Commit | Runs | Release run | Content |
|---|---|---|---|---|
| 1.7 | 45910b5 | S112, T50 | 62 min 48 s | FIFO crossings mended, not signed off for one pending item |
| 1.6 | b7ee3dc | S112, T49 | 66 min 40 s | reset crossings mended, not signed off for one pending item |
| 1.5 | 82d04de | S112, T48 | 60 min 24 s | spare cells in both levels, not signed off for one pending item |
| 1.4 | ac604a9 | S56, T43 | 49 min 26 s | capture clock at 7.5 ns (133 MHz grade), not signed off for one pending item |
| 1.3 | 413a31f | S37, T41 | 51 min 44 s | clock gates in the slice, ECO 1 in the RTL |
| 1.2 | 8649915 | S33, T35, T36 | 63 min 55 s | functional ECO 1 on the routed top of 1.1 |
| 1.1 | 96ed9b4 | S33, T35 | 41 min 11 s | timing models, chip budgets, top global route without overflow |
| 1.0 | 4a701c5 | S33, T31 | 32 min 0 s | first release |

Releases 1.4 to 1.7 gave SIGNOFF PASS at both levels with every project script passing in their release runs, and are
released with the slice's global-route item open in `signoff/pending`, so they are not signed off (release record,
sections 1 to 4). Release 1.3 passed its release run before that item joined the pending list.

A release is rebuilt from a clean clone of its commit with `make route-all` for the layout of both levels, and `make eco1`
in addition for release 1.2, whose top is the one after the ECO. `make signoff SIGNOFF_FLAGS=--release` in such a clone runs
every check, but its lock check compares the clone with the lock of today's work, whose testbench is that of release 1.2.
A clone of release 1.1 or earlier fails the lock check on `tb/` for that reason alone, and in a clone of release 1.2, which
keeps its testbench change in `eco/eco1_tb.patch`, `tb/` differs from the lock too. The other checks judge the release as
it was.

## 4 Use

The test command, which CI runs, is

    make ci

It runs the reset-crossing check of the RTL with its bad cases, the sign-off command's lock, design, bench, mutant and
coverage checks, the slice's ring node bench with its bad case, the flow at full size to GDS, a gate that holds each routed level's violations and slack to
`signoff/pending`, the early sign-off, the floorplan and scan check and the equivalence of each level's last netlist to
its RTL, all at both levels, and each project check once on a bad input.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the sign-off command on each level, then
the reset-crossing check and the project's own scripts on both, each with its bad-input case, the runs at 8.0 ns (`make
bench-8ns`) and of the ring node bench (`make bench-ring`), and gathers the hand-off folder with its checks. `make handoff` builds both levels and gathers their views
into `build/handoff` with a manifest (integration notes, section 1), and `make check-lef LEF_REFERENCE=DIR` compares each
level's LEF with that of an earlier release. Other targets are `make synth|place|cts|grt|route|eco|gds
LEVEL=ela_slice|ela_top`, `make views`, `make checks` and `make check-spares`, which lists each level's spare cells
against the plan. `make grt-margin`, part of `make signoff`, routes the slice globally with its south pins a pitch west,
in place and a pitch east. It passes where all three routes end without overflow, reports the item open where each stays
within 51 tracks over capacity and all three within 67 (release 1.4's worst and sum, the pending row's bounds), and fails
above them. `make spare-trials` builds the two trial metal-only changes on the routed levels in folders of their own
(spare record, section 5), outside `make signoff` and CI, and `make spare-trial-bad` shows their stage stopping on a moved
cell. Their patches and frozen databases are those of release 1.5, so they run at commit 82d04de. `make reset-crossings`
traces the RTL's reset crossings edge by edge and `make reset-crossings-bad` shows the check failing on three patched
copies, and `make check-link-reset` times the links' clear paths and the FIFO pointers' open gates on the routed top. `make bench-ring`
runs the slice's ring node bench on its RTL and routed netlist, and `make bench-ring-bad` on a copy of the RTL with a bad
ring node.
After a sign-off run, `python3 scripts/power_breakdown.py LEVEL build/signoff/LEVEL` gives the workload's power by class,
unit and register group.

No SDC sets a clock-path transition limit, so no clock-slew script is needed.

The build needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`, which lists their versions and the step that each runs. Open tools (OpenROAD, KLayout, Verilator, Yosys) and
the IHP SG13G2 kit at `$PDK_ROOT` do the rest. `build/` holds every product and is never committed.
