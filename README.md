# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. Release 1.3 is commit 413a31f, a new build of both levels (runs S37 and T41) that draws 11.7% less
power in a slice and 10.6% less in the whole top on the testbench's workload, with the same function, clocks, constraints,
outline and top pins as release 1.2. Its build gives SIGNOFF PASS at `ela_slice` and `ela_top`, every project script passes,
and `signoff/pending` is empty (section Release 1.3).

![Routed top level](runs/ela_top_final.png)

The routed top of release 1.3 (run T41), drawn without its power grid. The four slices are outlined in blue and drawn from the
slice's own layout (run S37), with their SRAMs in beige and their cells in gray. The top's cells are green, the two trigger
log SRAMs orange and the signal pins purple. The clock trunk, in red, runs east from the southwest pin, up the spine and along
the H bar to its four taps.

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.rst`, and the sign-off runs' figures in
`runs/signoff.csv`. Every figure below comes from the build of commit 413a31f: the slice of run S37 and the top of run T41,
which the release run rebuilt file for file. The power recovery and every figure against release 1.2 are recorded in
`runs/power_recovery.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS, 31 checks; top: SIGNOFF PASS, 32 checks; each with the release bars, the lock and the record compared | release run 1.3 (`runs/release_signoff.rst`) |
| Power on the workload | at most 35.3 mW a slice and 157.3 mW for the top, slices included (5% below release 1.2); the top's own part no higher than 16.8 mW | slice 32.878 mW (37.222 mW in 1.2); top 148.08 mW (165.65 mW in 1.2); the top's own part 16.57 mW (16.76 mW) | sign-off of S37 and T41 |
| Workload length | at most 105,577 cycles | 105,577 cycles | sign-off goals of S37 and T41 |
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice +0.178 ns; top +0.667 ns | sign-off of S37 and T41 |
| Hold at the fast corner | WNS at least 0 | slice +0.088 ns; top +0.090 ns (func and shift) | sign-off of S37 and T41 |
| Hold at the slow corner | WNS at least 0 | slice +0.217 ns (func and shift); top +0.323 ns (func and shift) | sign-off of S37 and T41 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload` |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | slice: every bench run passes, lines 100%, branches 99.3%, mutants 27/30 and 18/20; top: every bench run passes, lines 100%, branches 98.9%, mutants 28/30 and 19/20 | sign-off of S37 and T41, `runs/mutant_survivors.rst` |
| Faults of `STATUS.triggered` and of a closed gate | the bench catches each | 7 of 7 at the top (cleared at a close, kept by a start, kept by a capture reset, one cycle late, one cycle early, set after a stop, closed count late), 1 of 1 at the slice (a read data gate that never opens) | sign-off faults of S37 and T41 |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25; frozen outline 6,112,000 um2 top, 1,238,400 um2 slice | 6.112 mm2, 2263.68 x 2700 um, aspect 1.193; slice 1032 x 1200 um | sign-off goals of S37 and T41, `runs/outline.rst` |
| Pins against release 1.2 | kept, or moved with a reason | top: every pin as in 1.2 (LEF differs in antenna data alone); slice: the 135 south pins 0.96 um east, since they end 2 um short of the crossbar fence, whose width follows synthesis (`runs/power_recovery.rst`, sections 3 and 5) | `scripts/compare_lef.py` on S37 and T41 |
| Partition utilization | 62% at start | slice 62% of the free core at floorplan, 69.8% routed; top 50.6% | `make check-utilization` on S37, T41 |
| Plain channels between partitions | at most 40 um | none: the four channels between slices are the spine (199.7 um) and the band (300 um), which hold 13% to 62% cells | `make check-utilization` on T41 |
| Tap arrivals | within 150 ps at both corners | 13 ps slow (1.230 to 1.242 ns), 17 ps fast (0.517 to 0.534 ns) | `make check-clock` on T41, sign-off parasitics |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | insertion 2.784 ns, skew 0.444 ns slow; 1.136 ns, 0.200 ns fast | `make check-clock` on T41, sign-off parasitics |
| Hold buffers | under 2% of cell area | slice 0.98%, top 0.59% | `make check-holdshare` on S37, T41 |
| Routing | no overflow, no violations | both levels: 0 router violations, 0 antenna violations, no wiring fault or loop; the top's global route ends with no overflow in its final report (T41); the slice's ends with 220 tracks over capacity and no edge short of tracks (291 in release 1.2) | S37, T41 (`runs/power_recovery.rst`, section 3) |
| Routing layers of the top | signals up to Metal5, over slices only Metal5; trunk on Metal5 and TopMetal1 | no signal on TopMetal1; trunk 1,988 um on TopMetal1, 2,295 um on Metal5, 90 um of pin access below | `make check-layers` on T41 |
| Memory output load | Liberty's 64 fF | no memory output over its limit in the flow's final report at either level | S37, T41 (`runs/memory_output_load.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no line wider than 4 um | `make check-tm2` on T41 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.188% (VDD), 0.175% (VSS); top 0.532% (VDD), 0.461% (VSS) | sign-off of S37 and T41 |
| DRC, LVS | clean | slice: both pass, with the kit's extra rules; top: both pass, extra rules left out as at a release | sign-off of S37 and T41 |
| Flat timing across both levels | setup and hold met on every path | func: setup +0.177 ns slow, hold +0.088 ns fast and +0.216 ns slow; shift: setup +1.071 ns slow, hold +0.088 ns fast and +0.217 ns slow; every path between partitions and the top met | `make check-flat` on S37 and T41, sign-off parasitics |
| Scan shift, four-state reset | every chain flushes; no control output unknown, the gates' enables known | slice: 4 of 4 chains, 5 outputs and the four SRAM control registers known; top: 20 of 20 chains, 3 outputs, `u_regs.triggered` and `scan_out` known | `make scan-routed xcheck-routed` on S37, T41 |
| Chip constraints of both levels | the project's port budgets | every port meets its budget or bound flat under the chip's files in both modes, at the slow and fast corners; inputs as under the project's files, outputs up to 0.142 ns lower for want of the reconvergence credit | `make check-budgets` on S37 and T41 (integration notes, section 1.3) |
| Timing models of both levels | every arc within 50 ps of flat timing | every arc within 27 ps (top) and 8 ps (slice) in both modes, at the slow, typical and fast corners; ports with a bound or a reset have no arc | `make check-model` on S37 and T41 (integration notes, section 1.3) |
| Abstract of the top | read by a router | every one of 1,174 signal pins reached on a test die, no violation, no wire inside the outline but the pin stubs | `make check-abstract-route` on T41 (`runs/abstract_route.rst`) |

## RTL freeze

The RTL of releases 1.0 and 1.1 was frozen at commit 9191da6. Release 1.2 changed it by functional ECO 1, whose RTL and
testbench patches were applied to copies under `build/` (`runs/eco1.rst`). The patches are now applied to `rtl/` and `tb/`,
and the testbench in `tb/` is the one of release 1.2, which stands in the lock with `constraints/`. The RTL of release 1.3 is
frozen at commit 2f0d0c6, which left the top's log memory wrappers as in release 1.2 for a reason from the top's global route
(`runs/power_recovery.rst`, section 3).
The outline is derived from the synthesized areas at the starting utilization of 62% (`runs/outline.rst`): a slice of 1032 x
1200 um, a spine of 199.68 um and a band of 300 um, so a die of 2263.68 x 2700 um (6.112 mm2, aspect 1.193). The synthesized
design holds 79,177 standard cells (71,533 without buffers) and 18 macros, against about 120,000 cells planned, so
`SAMPLE_BYTES` is at its largest value, 16.

## Release 1.3

Release 1.3 is commit 413a31f. `make signoff SIGNOFF_FLAGS=--release` was run on it from a clean clone beside the project's
folder, so that the sign-off command compared the locked limits and testbench, with an empty HOME and eight threads on cores
0 to 7 (`runs/release_signoff.rst`, section for 1.3). It built both levels in an empty build folder, gave SIGNOFF PASS at
`ela_slice` and `ela_top` with 31 and 32 checks, and every project script passed, in 51 min 44 s. Its databases equal those of
runs S37 and T41 file for file. The figures that it compares were recorded before it by a whole `make signoff
SIGNOFF_FLAGS=--record` in the project's checkout (51 min 3 s).

Changes since release 1.2:

- ECO 1 is part of the RTL and the testbench, and the ECO's stage, configuration and rules left the build. The six faults of
  `STATUS.triggered` that release 1.2 ran by hand, and the bit set one cycle early, are `[[fault]]` entries of the top's
  configuration, each a deliberate-bug patch in `tests/cases/` that the bench catches.
- Power analysis of release 1.2 by class, unit and register group (`scripts/power_breakdown.py`, `runs/power_recovery.rst`,
  sections 1 and 2), and a plan that was reviewed before its RTL (design review, section 8).
- Clock gates in the slice (specification, section 3.9): the SRAM wrappers clock their falling-edge controls for an access,
  the edge after it and reset, their address and data for an access alone, and their read data only when a read's data is
  due; the read beat register, the compactor's output string and the packer's stage 7 string load only with data and the
  zero after it. The slice's registers draw 3.1 mW less and its clock tree 1.3 mW less. The top's log memories keep the
  wrapper of release 1.2.
- Goals in both configurations: `power_mw` at most 35.3 and 157.3 mW, each beside `bench_cycles` at most 105,577.
- The ECO stage puts a diode beside each pin that is over its antenna ratio after the route, since the router's own repair
  passes over the tie cells' copies at the log memories' BIST pins (runs T37 to T41).
- The four-state run watches the slice's SRAM control registers, and `make signoff` runs the bad cases of the scan flush
  and the four-state run, among them a control gate blind to reset.

What is closed: every item above, both levels pass the release bars, and `signoff/pending` is empty. What is open: the
slice's 135 south pins moved 0.96 um east, and three floorplans that kept them in place overflowed in global route, so the
crossbar fence routes by a small and unstable margin; the probe byte gates (about 1 mW a slice) and the log memories' gates
(about 0.8 mW in the top) were not taken; slice mutant 104, in the new control gate's enable, survives, since no port shows
it (`runs/mutant_survivors.rst`, section 6); and the items of release 1.1 below.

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

Changes since release 1.1, with the files as they are in that commit:

- `STATUS` bit 7, `triggered`, tells the host that a capture has triggered before its segment closes (specification,
  section 4.3; interface description, register table and requests that meet). The reference model and the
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
- The hand-off views were those of the ECO's top; its LEF equals that of 1.1 (`make check-lef-eco1`). The timing models of
  the typical corner are now compared with flat timing too (integration notes, section 1.3).
- The scan flush and the four-state run read the ECO's chain record and watched the new register.

What was closed: the items above, all three configurations passed the release bars, and `signoff/pending` was empty. What
was open: the top's setup margin was 0.166 ns smaller than in 1.1; the draw of mutants placed none in the new register, whose
faults were run by hand instead (release 1.3 runs them as faults of the configuration); a bit set one cycle early was not
run as a bad design (release 1.3 runs it); and the items of release 1.1 below, which the ECO did not change.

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
`make views`, `make checks`. After a sign-off run, `python3 scripts/power_breakdown.py LEVEL build/signoff/LEVEL` gives the
workload's power by class, by unit and by register group, with each group's clocked share (`runs/power_recovery.rst`).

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
| `scripts/` | the project's own checks and the power breakdown |
| `signoff/`, `designs/` | sign-off configuration and design lists |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs for the project's own checks |
| `tools/` | tool commands, synthesis script and tool notes |
