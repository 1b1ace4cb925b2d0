# ELA trace capture subsystem

An embedded logic analyzer for the drive-controller SoC in IHP SG13G2 at 125 MHz. It captures up to 1,024 probe bits, compresses
them by byte-change encoding, keeps the records in 18 SRAM macros and returns them over a debug stream. The design has two
levels: the top `ela_top`, which is the signed-off block, and the capture slice `ela_slice`, hardened once and placed four times
as `u_slice0` to `u_slice3`. The design is **not signed off**: the open items are listed in `signoff/pending`. The slice routes
with no router violation; the top does not route yet, since its global route still overflows by 962 tracks
(`runs/slice_floorplan_row.rst`, `runs/top_log_memories.rst`).

![Placed top level](runs/ela_top_place.png)

## Targets and results

Each figure names the run that made it. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture clock at the slow corner, 5% OCV | 8.0 ns, WNS at least 0 | slice routed: +0.018 ns in the flow (nominal RC), -0.273 ns in sign-off (maximum RC, 3 endpoints); top after global route: +0.23 ns | S25, sign-off; T15 |
| Hold at the fast corner | WNS at least 0 | slice routed: +0.079 ns in sign-off; top after global route: +0.10 ns | sign-off of the slice at f491e3a; T15 |
| Samples per capture cycle, sustained | at least 1.0 | 1.0 | bench `workload`, commit 0217553 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; lines 100%, branches 98.9% top and 99.3% slice; mutants 27/30 and 19/20 top, 26/30 and 18/20 slice | sign-off bench, coverage, mutants at commit 7ffd622 |
| Die area | at most 7.0 mm2, aspect 1.0 to 1.25 | 6.11 mm2, 2264 x 2700 um, aspect 1.19 | `runs/outline.rst` |
| Partition utilization at start | 62% | 62% of the free core at floorplan | `runs/outline.rst` |
| Tap arrivals | within 150 ps | 4 ps slow, 22 ps fast, placement parasitics | T10, `make check-clock` |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | 2.78 ns, 0.20 ns at the slow corner, placement parasitics | T10, `make check-clock` |
| Hold buffers | under 2% of cell area | slice 0.86%, top 2.28% | S10, T10, `make check-holdshare` |
| Routing | no overflow, no violations | slice: 38 tracks of global-route overflow, 0 router violations, 0 antenna violations; top: 962 tracks of overflow, not routed | S25, T15 |
| Static IR drop | 2.0% slice, 1.0% top | slice 0.24% (2.9 mV); top not run | sign-off of the slice at commit f491e3a |
| DRC, LVS, antennas | clean | slice: DRC, LVS and antennas pass; top not routed | sign-off of the slice at commit f491e3a |

The synthesized design holds 79,177 standard cells (71,533 without buffers) and 18 macros, against about 120,000 cells
planned; `SAMPLE_BYTES` is therefore at its largest value, 16 (`runs/outline.rst`).

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the flow at full size through placement, the
early sign-off on both placed databases and the floorplan check. Other targets: `make synth|place|cts|grt|route|gds
LEVEL=ela_slice|ela_top`, `make checks` (the project's own measurements), `make scan-shift`, `make xcheck`.

The build needs the installed sign-off command `signoff`, which is the project's sign-off, and the tools named in
`tools/README.rst`, which lists their versions and the step that each runs. Open tools (OpenROAD, KLayout, Verilator, Yosys) and
the IHP SG13G2 kit at `$PDK_ROOT` do the rest. `build/` holds every product and is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | reference model and self-checking testbench |
| `doc/` | specification, interface, design review |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow by stage and level, driven by the Makefile |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design lists |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis script and tool notes |
