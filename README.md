# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. Release 1.2 is commit 8649915: release 1.1 (runs S33 and T35) with functional ECO 1 on its
routed top (run T36), which adds `STATUS.triggered`. Its build gives SIGNOFF PASS at `ela_slice`, `ela_top` and
`ela_top_eco1`, every project script passes on the slice and on the ECO's top, and `signoff/pending` is empty (section
Release 1.2). The top handed off is the one after the ECO. Since release 1.2 the bit is part of the RTL on main, and both
levels are built afresh from it for release 1.3, whose work is not finished (section Release 1.3).

![Routed top level](runs/ela_top_eco1_final.png)

The routed top after ECO 1 (run T36), drawn without its power grid. The four slices are outlined in blue and drawn from the
slice's own layout, with their SRAMs in beige and their cells in gray. The top's cells are green, the two trigger log SRAMs
orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine and along the
H bar to its four taps. The ECO's ten cells and the wires that it routed again are drawn in `runs/ela_top_eco1_cells.png`.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.rst`, and the sign-off runs' figures in
`runs/signoff.csv`. Every figure below comes from the build of commit 8649915: the slice of run S33, the slice of releases
1.0 and 1.1 rebuilt file for file, and the top after ECO 1, run T36, made on the top of run T35 (release 1.1), which is also
rebuilt file for file. The top's figures that the ECO left unchanged are the same on T35 and T36.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 30 checks; top of 1.1: SIGNOFF PASS, 31 checks; top after ECO 1: SIGNOFF PASS, 32 checks; each with the release bars and the lock compared | release run 1.2 (`runs/release_signoff.rst`) |
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice +0.105 ns; top +0.701 ns (+0.867 ns before the ECO) | sign-off of S33 and T36 |
| Hold at the fast corner | WNS at least 0 | slice +0.099 ns; top +0.093 ns (func and shift) | sign-off of S33 and T36 |
| Hold at the slow corner | WNS at least 0 | slice +0.232 ns (func), +0.331 ns (shift); top +0.270 ns (func), +0.322 ns (shift) | sign-off of S33 and T36 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload` of the ECO's testbench |
| Power on the workload | no target | slice 37.2 mW; top 165.6 mW, slices included | sign-off of S33 and T36 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | slice: every bench run passes, lines 100%, branches 99.3%, mutants 27/30 and 19/20; top after ECO 1: every bench run passes, lines 100%, branches 98.9%, mutants 28/30 and 19/20 | sign-off of S33 and T36, `runs/mutant_survivors.rst` |
| ECO 1 goals | at most 30 cells added, none moved, 60 nets routed again | 10 cells added, none moved or removed, 52 nets routed again; ports, pins, outline, placement and clock tree kept but the new register's clock pin | sign-off of T36 (`runs/eco1.rst`) |
| ECO 1 equivalence | the ECO's netlist equals the patched RTL | proved, 2,172 points; a wrong gate in the ECO's logic fails it | `make equiv LEVEL=ela_top_eco1 eco1-equiv-bad` on T36 |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25; frozen outline 6,112,000 um2 top, 1,238,400 um2 slice | 6.112 mm2, 2263.68 x 2700 um, aspect 1.193; slice 1032 x 1200 um | sign-off goals of S33 and T36, `runs/outline.rst` |
| Partition utilization | 62% at start | slice 62% of the free core at floorplan, 69.3% routed; top 51.2% | `make check-utilization` on S33, T36 |
| Plain channels between partitions | at most 40 um | none: the four channels between slices are the spine (199.7 um) and the band (300 um), which hold 14% to 62% cells | `make check-utilization` on T36 |
| Tap arrivals | within 150 ps at both corners | 16 ps slow (1.074 to 1.091 ns), 15 ps fast (0.454 to 0.469 ns) | `make check-clock` on T36, sign-off parasitics |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | insertion 2.469 ns, skew 0.341 ns slow; 1.043 ns, 0.176 ns fast | `make check-clock` on T36, sign-off parasitics |
| Hold buffers | under 2% of cell area | slice 0.70%, top 0.70% | `make check-holdshare` on S33, T36 |
| Routing | no overflow, no violations | both levels: 0 router violations, 0 antenna violations, no wiring fault or loop; the top's global route ends with no overflow in its final report (T35), and the ECO routes its nets with no violation | S33, T35, T36 (`runs/top_global_route.rst`, `runs/eco1.rst`) |
| Routing layers of the top | signals up to Metal5, over slices only Metal5; trunk on Metal5 and TopMetal1 | no signal on TopMetal1; trunk 2,004 um on TopMetal1, 2,412 um on Metal5, 53 um of pin access below | `make check-layers` on T36 |
| Memory output load | Liberty's 64 fF | no memory output over its limit in the flow's report at either level | S33, T36 (`runs/memory_output_load.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no line wider than 4 um | `make check-tm2` on T36 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.248% (VDD), 0.210% (VSS); top 0.598% (VDD), 0.546% (VSS) | sign-off of S33 and T36 |
| DRC, LVS | clean | slice: both pass, with the kit's extra rules; top: both pass, extra rules left out as at a release | sign-off of S33 and T36 |
| Flat timing across both levels | setup and hold met on every path | func: setup +0.096 ns slow, hold +0.055 ns fast and +0.307 ns slow; shift: setup +3.199 ns slow, hold +0.094 ns fast and +0.322 ns slow; every path between partitions and the top met | `make check-flat` on S33 and T36, sign-off parasitics |
| Scan shift, four-state reset | every chain flushes; no control output unknown | slice: 4 of 4 chains, 5 outputs known; top: 20 of 20 chains (`scan_in[17]` 1,481 registers), 3 outputs, `u_regs.triggered` and `scan_out` known | `make scan-routed-eco1 xcheck-routed-eco1` on S33, T36 |
| Chip constraints of both levels | the project's port budgets | every port meets its budget or bound flat under the chip's files in both modes, at the slow and fast corners; inputs as under the project's files, outputs up to 0.164 ns lower for want of the reconvergence credit | `make check-budgets` on S33 and T36 (integration notes, section 1.3) |
| Timing models of both levels | every arc within 50 ps of flat timing | every arc within 29 ps (top) and 4 ps (slice) in both modes, at the slow, typical and fast corners; ports with a bound or a reset have no arc | `make check-model` on S33 and T36 (integration notes, section 1.3) |
| Abstract of the top | read by a router; unchanged by the ECO | every one of 1,174 signal pins reached on a test die, no violation, no wire inside the outline but the pin stubs; the ECO's LEF equals that of release 1.1 | `make check-abstract-route check-lef-eco1` on T36 (`runs/abstract_route.rst`) |

## RTL freeze

The RTL of releases 1.0 and 1.1 was frozen at commit 9191da6. Release 1.2 changed it by functional ECO 1, whose RTL and
testbench patches lay in `eco/` and were applied to copies under `build/` (`runs/eco1.rst`). The patches are now applied to
`rtl/` and `tb/`, the ECO's stage and configuration are gone from main, and the testbench in `tb/` is the one of release 1.2.
`constraints/` and the testbench stand in the lock.
The outline is derived from the synthesized areas at the starting utilization of 62% (`runs/outline.rst`): a slice of 1032 x
1200 um, a spine of 199.68 um and a band of 300 um, so a die of 2263.68 x 2700 um (6.112 mm2, aspect 1.193). The synthesized
design holds 79,177 standard cells (71,533 without buffers) and 18 macros, against about 120,000 cells planned, so
`SAMPLE_BYTES` is at its largest value, 16.

## Release 1.3

Release 1.3 recovers power on the workload, with the same function, clocks, constraints, outline and pins. Its work is under
way and it is not signed off. Release 1.2 stays the released design.

## Rebuilding a release

Each release is rebuilt from a clean clone of its commit with `make route-all` for the layout of both levels, and
`make eco1` in addition for release 1.2, whose top is the one after the ECO. `make signoff SIGNOFF_FLAGS=--release` in
such a clone runs every check, but its lock check compares the clone with the lock of today's work, whose testbench is that
of release 1.2: a clone of release 1.1 or earlier fails the lock check on `tb/` for that reason alone, and a clone of release
1.2 keeps its testbench change in `eco/eco1_tb.patch`, so `tb/` differs from the lock there too. The other checks judge the
release as it was.

## Release 1.2

Release 1.2 is commit 8649915. `make signoff SIGNOFF_FLAGS=--release` was run on it from a clean clone beside the project's
folder, so that the sign-off command compared the locked limits, with an empty HOME and eight threads on cores 0 to 7
(`runs/release_signoff.rst`, section for 1.2). It rebuilt release 1.1 in an empty build folder, applied ECO 1, gave SIGNOFF
PASS at `ela_slice`, `ela_top` and `ela_top_eco1` with 30, 31 and 32 checks, and every project script passed on the slice
and on the ECO's top, in 63 min 55 s. Its databases equal those of runs S33, T35 and T36 file for file. The ECO's figures were
recorded before it by a whole `make signoff SIGNOFF_FLAGS=--record` in the project's checkout.

Changes since release 1.1:

- `STATUS` bit 7, `triggered`, tells the host that a capture has triggered before its segment closes (specification,
  section 4.3; interface description, register table and requests that meet, marked ECO 1). The reference model and the
  testbench check it from the specification, with a read tied to a cycle by the first close of a segment with a
  post-trigger count of 0.
- Functional ECO 1 (`runs/eco1.rst`): `eco/eco1.tcl` adds ten cells on the routed top of 1.1 in sites of fill cells, with no
  start cell moved, joins the new register to an ungated leaf of the register block's clock tree and to the scan chain of
  `scan_in[17]`, and routes 30 nets again; the RTL and testbench changes are patches in `eco/`. Its sign-off
  configuration `signoff/ela_top_eco1.toml` holds the same limits, a `[frozen]` table and the ECO's goals. The ECO's plan
  was reviewed before it ran (design review, section 7). The top's setup slack fell from +0.867 to +0.701 ns on the read of
  `rdata[7]`, and every other figure stayed as it was.
- The ECO's netlist is proved equal to the patched RTL, in CI and in `make signoff`, and the proof fails on a wrong gate.
  CI runs the ECO stage, the proof and the function checks of the ECO's configuration.
- The hand-off views are those of the ECO's top; its LEF equals that of 1.1 (`make check-lef-eco1`). The timing models of
  the typical corner are now compared with flat timing too (integration notes, section 1.3).
- The scan flush and the four-state run read the ECO's chain record and watch the new register.

What is closed: the items above, all three configurations pass the release bars, and `signoff/pending` is empty. What
is open: the top's setup margin is 0.166 ns smaller than in 1.1; the draw of mutants placed none in the new register, whose
faults were run by hand instead; a bit set one cycle early was not run as a bad design; and the items of release 1.1 below,
which the ECO did not change.

## Release 1.1

Release 1.1 is commit 96ed9b4. `make signoff SIGNOFF_FLAGS=--release` was run on it from a clean clone beside the project's
folder, so that the sign-off command compared the locked limits, with an empty HOME and eight threads on cores 0 to 7
(`runs/release_signoff.rst`, section for 1.1). It rebuilt both levels in an empty build folder, gave SIGNOFF PASS at both
levels with 30 and 31 checks, and every project script passed, in 41 min 11 s. Its databases equal those of runs S33 and
T35 file for file. The figures that it compares were recorded before it by whole runs with `--record` on the build of
runs S33 and T35 in the project's checkout.

Changes since release 1.0, with the runs that decided them:

- Timing models of both levels in both modes, slow, typical and fast, each corner in its own session, with arcs only on the
  ports that have a budget in the mode. `make check-model` compares every arc with flat timing and fails beyond 50 ps
  (integration notes, section 1.3).
- One set of port budgets: the chip's constraint files of both levels count each delay from the reference register that the
  project's files name, and `make check-budgets` times both levels flat under both kinds of files in both modes at the slow
  and fast corners (integration notes, sections 1.2 and 1.3).
- The top's abstract is routed on a test die by `make check-abstract-route` (`runs/abstract_route.rst`).
- The top's global route ends with no overflow (runs T31 to T35, `runs/top_global_route.rst`): edge pins only on tracks that
  the global router counts free, port buffers locked in their pin's cell row, no TopMetal1 strap within 10 um of a slice,
  the tree builder's double spacing on root nets only, global routes kept on the tracks. The route stage's marker of T29
  and T31 is gone with the routes off the tracks that caused it.
- The ECO stage puts a delay cell ahead of each of the top's scan chain heads, since the sign-off of T33 found
  `scan_in[16]` 0.047 ns short of hold in shift at the fast corner.
- The top's 14 added timed and excepted endpoints of T31 are traced to antenna diode inputs (`runs/release_signoff.rst`).

What is closed: every item above, both levels pass the release bars, and `signoff/pending` is empty. What is open is listed
in the open items of the run table and of the integration notes: the top's IR drop rose to 0.598% (from 0.287%, under its
1.0% share) with the straps beside the slices removed, the west pins stay near the global router's limit, the readout and
trigger log registers for the lower slices stand in the lower spine, the chip's constraints lack the reconvergence credit
on outputs (up to 0.164 ns), and no router other than the project's has read the abstract.

## Release 1.0

Release 1.0 is commit 4a701c5, built as runs S33 and T31. Its release run gave SIGNOFF PASS at both levels with 30 and 31
checks, and every project script passed, in 32 min 0 s (`runs/release_signoff.rst`, section for 1.0).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through
detailed routing, the ECO stage and GDS at both levels, a gate that holds each routed level's router violations, antennas,
wiring faults and slack to `signoff/pending`, the early sign-off on both placed databases, the floorplan and scan check, and
the equivalence of each level's last netlist to its RTL. Each of the project's checks is also run once on a bad input there.

`make signoff` rebuilds both levels from a clean checkout to GDS and views, runs the sign-off command on the slice and on the
top, and then the project's own scripts on both: tap arrivals, insertion delay and skew, hold-buffer share, utilization and
channels, TopMetal2 spacing, routing layers, flat timing across both levels, the scan shift through every chain and the
four-state reset check, each with its bad-input case, and gathers the hand-off folder with its checks. `make check-lef
LEF_REFERENCE=DIR` compares each level's LEF with that of an earlier release (integration notes, section 1.1). `make handoff`
builds both levels and gathers their views into `build/handoff` with a manifest (integration notes, section 1). No SDC sets
a clock-path transition limit, so no clock-slew script is needed. The top's sign-off simulates each slice as the slice's
routed netlist, since the slice RTL's immediate assertions fire from a random start before reset has acted, so the top's
function checks come after the flow. Other targets: `make synth|place|cts|grt|route|eco|gds LEVEL=ela_slice|ela_top`,
`make views`, `make checks`.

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
