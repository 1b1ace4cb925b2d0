Release runs of make signoff
============================

1 Release 1.3
=============

1.1 Result
----------

Release 1.3 is commit 413a31f: both levels built afresh from the RTL with the slice's clock gates (runs S37 and T41).
``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of that commit beside the project's checkout, so that the
sign-off command compared the locked limits and testbench, with an empty HOME and eight threads pinned to cores 0 to 7. It
built both levels in an empty build folder, ran the sign-off command on ``ela_slice`` and ``ela_top`` with the release bars,
then the project's scripts with their bad cases, and the hand-off folder with its checks, and ended with every part passed in
51 min 44 s.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 66 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 130 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 32 passed; not applicable: frozen, rebuilt
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    scan shift caught the cut chain
    xcheck caught the cut reset
    xcheck caught the gate blind to reset
    xcheck caught the cut reset
    make signoff: every part ran and passed

The clone's final databases equal those of runs S37 and T41 in the project's checkout file for file (``final.def`` of the
slice ``c43eed3a…``, of the top ``6e829f85…``, the slice's GDS ``027cf029…`` and the top's ``3aa5a7ab…``, by md5).

1.2 Figures
-----------

The figures were recorded first by a whole ``make signoff SIGNOFF_FLAGS=--record`` in the project's checkout on commit
aa8a841, whose layouts and sources are those of 413a31f. The later commit adds the record (``runs/signoff.csv``) and the two
bad-case parts of ``make signoff``, which were run on their own on the same build and passed.
It gave SIGNOFF PASS at both levels with 30 and 31 checks, and every project script passed, in 51 min 3 s. The main figures
differ from those of release 1.2 as this table gives (power record, section 4).

=====================  ======================  ======================
Figure                 1.2 (S33, T36)          1.3 (S37, T41)
=====================  ======================  ======================
power_mw               37.22, 165.65           32.88, 148.08
setup_slack_ns         +0.105, +0.701          +0.178, +0.667
hold_slack_ns          +0.099, +0.093          +0.088, +0.090
cell_area_um2          412,464, 515,652        415,305, 509,707
wire_length_um         1,708,131, 3,149,471    1,701,885, 3,203,358
synth_cells            16,551, 12,920          16,486, 12,920
=====================  ======================  ======================

1.3 Not checked there
---------------------

The release run does not compare the LEF of either level with that of release 1.2; that was done once on the builds of S37
and T41 (power record, section 5). The top's DRC leaves the kit's extra rules out, as at every release.

2 Release 1.2
=============

2.1 Result
----------

Release 1.2 is commit 8649915: release 1.1 with functional ECO 1 on its routed top.
``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of that commit beside the
project's checkout, so that the sign-off command compared the locked limits, with an empty HOME
and eight threads pinned to cores 0 to 7. It rebuilt both levels in an empty build folder,
applied the ECO, ran the sign-off command on ``ela_slice``, ``ela_top`` and ``ela_top_eco1``
with the release bars, then the project's scripts on the slice and the ECO's top with their bad
cases, and the hand-off folder with its checks, and ended with every part passed in 63 min 55 s.

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 3 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  lock         1 of 1 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top_eco1: 32 passed; not applicable: rebuilt, faults
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    xcheck: ela_slice passed, 5 outputs known after reset
    xcheck: ela_top passed, 3 outputs and u_regs.triggered known after reset, scan_out known after each chain's length in shift
    PASS compare_lef build/ela_top_eco1/views/ela_top.lef equals build/ela_top/views/ela_top.lef, comments aside
    make signoff: every part ran and passed

The clone's final databases equal those of runs S33, T35 and T36 in the project's checkout file
for file (``final.def`` of the slice ``fcce911e…``, of the top of 1.1 ``0f94aeeb…``, of the top
after the ECO ``a2f7ae7c…``, and the ECO's GDS ``35a645b3…``, by md5). The slice and the top
of release 1.1 came out as in that release.

2.2 Figures
-----------

The ECO's figures were recorded first by a whole ``make signoff SIGNOFF_FLAGS=--record`` in the
project's checkout, on commit 4dc00f2, whose layouts and sources are those of 8649915 but for
two later checks of the testbench patch. It gave SIGNOFF PASS at all three configurations with
29, 30 and 31 checks, and every project script passed, in 63 min 22 s. The slice's and the top's rows of 1.1 did not change. The ECO's top
differs from that of 1.1 as this table gives (run record of ECO 1, section 5).

=====================  ==================  ==================
Figure                 T35 (release 1.1)   T36 (ECO 1)
=====================  ==================  ==================
setup_slack_ns         +0.867              +0.701
hold_slack_ns          +0.093              +0.093
power_mw               165.64              165.65
cell_area_um2          515,502             515,652
wire_length_um         3,146,090           3,149,470
timed_endpoints        29,084              29,090
excepted_endpoints     9,026               9,028
synth_cells            12,889              12,920
=====================  ==================  ==================

2.3 Against the README
----------------------

Each figure of the README's table of targets was compared with the release run's reports and the
project's check logs of its build. All agree: setup +0.105 ns and +0.701 ns, hold at the fast
corner +0.099 ns and +0.093 ns in both modes, hold at the slow corner +0.232 and +0.331 ns for
the slice and +0.270 and +0.322 ns for the ECO's top, power 37.2 and 165.6 mW, lines 100%,
branches 99.3% and 98.9%, mutants 27 of 30 and 19 of 20, 28 of 30 and 19 of 20, 10 cells
added, none moved, 52 nets routed again, IR drop 0.248% and 0.210%, 0.598% and 0.546%, tap
spread 16 ps and 15 ps, insertion 2.469 and 1.043 ns, skew 0.341 and 0.176 ns, hold-buffer
share 0.702% and 0.700%, utilization 69.3% and 51.2%, TopMetal2 no wider than 4 um, trunk
2,004 um on TopMetal1 and 2,412 um on Metal5, and flat setup +0.096 ns with hold +0.055 and
+0.307 ns in func and +0.094 and +0.322 ns in shift.

2.4 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as both top configurations
leave them out. The ECO's abstract was compared with that of 1.1 and routed by the project's
router on a test die, and by no other router.

3 Release 1.1
=============

3.1 Result
----------

Release 1.1 is commit 96ed9b4. ``make signoff SIGNOFF_FLAGS=--release`` was run from a clean
clone of that commit beside the project's checkout, so that the sign-off command compared the
locked limits, with an empty HOME and eight threads pinned to cores 0 to 7. It rebuilt both
levels in an empty build folder, ran the sign-off command on each level with the release bars,
then the project's scripts and the hand-off folder with its checks, the abstract's test route,
the budget and model checks and their bad cases among them, and ended with every part passed in
41 min 11 s.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ela_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    xcheck: ela_slice passed, 5 outputs known after reset
    xcheck: ela_top passed, 3 outputs known after reset, scan_out known after each chain's length in shift
    make signoff: every part ran and passed

The clone's final databases equal those of runs S33 and T35 in the project's checkout file for
file (``final.def`` of the slice ``fcce911e…``, of the top ``0f94aeeb…``, by md5). The slice is
that of release 1.0.

3.2 Figures
-----------

The figures were recorded first by whole runs with ``--record`` on the build of S33 and T35 in
the project's checkout, which gave SIGNOFF PASS at both levels with 29 and 30 checks, and every
project script passed. The slice's figures did not change. The top's changed from release 1.0
as this table gives.

=====================  ==================  ==================
Figure                 T31 (release 1.0)   T35 (release 1.1)
=====================  ==================  ==================
setup_slack_ns         +1.054              +0.867
hold_slack_ns          +0.010              +0.093
power_mw               164.55              165.64
cell_area_um2          500,783             515,502
wire_length_um         3,189,310           3,146,090
timed_endpoints        29,139              29,084
excepted_endpoints     9,081               9,026
=====================  ==================  ==================

The hold slack of 1.0 was that of ``scan_in`` in shift, which the delay cells at the chain heads
raised. The cell area and power rose with the top's clock buffers (run record, Top global route
without overflow, section 3).

3.3 Against the README
----------------------

Each figure of the README's table of targets was compared with the record run's report and the
project's check logs of the build of S33 and T35, and the sign-off figures also with the release
run's reports, which give the same values. All agree: setup +0.105 ns and +0.867 ns, hold at
the fast corner +0.099 ns and +0.093 ns in both modes, hold at the slow corner +0.232 and
+0.331 ns for the slice and +0.269 and +0.322 ns for the top, power 37.2 and 165.6 mW, lines
100% at both levels, branches 99.3% and 98.8%, mutants 27 of 30 and 19 of 20, 28 of 30 and 19
of 20, IR drop 0.248% and 0.210%, 0.598% and 0.546%, tap spread 16 ps and 15 ps, insertion
2.469 and 1.043 ns, skew 0.341 and 0.176 ns, hold-buffer share 0.702% and 0.700%, utilization
69.3% and 51.2%, no plain channel, TopMetal2 no wider than 4 um, no layer fault, and flat setup
+0.096 ns with hold +0.055 and +0.307 ns in func and +0.094 and +0.322 ns in shift.

3.4 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as the top's configuration
leaves them out. The top's abstract was routed by the project's router on a test die, and by
no other router.

4 Release 1.0
=============

4.1 Result
----------

Release 1.0 is commit 4a701c5. ``make signoff SIGNOFF_FLAGS=--release`` was run from a clean
clone of that commit, made beside the project's checkout so that the sign-off command compared
the locked limits, with an empty HOME and eight threads pinned to cores 0 to 7. It rebuilt both
levels from the RTL to GDS and views in an empty build folder, ran the sign-off command on each
level with the release bars, then the project's scripts and the hand-off folder with its checks,
and ended with every part passed in 32 min 0 s.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ela_top: 31 passed; not applicable: frozen, rebuilt, faults
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    xcheck: ela_slice passed, 5 outputs known after reset
    xcheck: ela_top passed, 3 outputs known after reset, scan_out known after each chain's length in shift
    make signoff: every part ran and passed

The clone's final databases equal those of runs S33 and T31 in the project's checkout file for
file (``final.def`` of the slice ``fcce911e…``, of the top ``c911ff52…``). Every project script
passed and caught its bad input, the abstract and model checks among them.

4.2 Figures
-----------

The sign-off command does not take ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were therefore recorded first, by whole runs with ``--record`` on the build of S33
and T31 in the project's checkout (commit 4a701c5, ``runs/signoff.csv``), which gave SIGNOFF PASS
at both levels. The release run compared its figures with them and passed its record check. The
recorded figures changed from the build of S26 and T27 as this table gives.

=====================  ==========  ==================  ==================
Figure                 Level       S26 and T27         S33 and T31
=====================  ==========  ==================  ==================
setup_slack_ns         ela_slice   +0.182              +0.105
hold_slack_ns          ela_slice   +0.097              +0.099
power_mw               ela_slice   37.10               37.22
setup_slack_ns         ela_top     +0.523              +1.054
hold_slack_ns          ela_top     +0.014              +0.010
power_mw               ela_top     163.86              164.55
wire_length_um         ela_top     3,032,730           3,189,310
timed_endpoints        ela_top     29,125              29,139
excepted_endpoints     ela_top     9,067               9,081
=====================  ==========  ==================  ==================

The top's timed and excepted endpoints both rose by 14 with the same 14 exceptions and the same
registers. They were traced later by running the sign-off command's constrained and exceptions
checks again on the build of S26 and T27 and on that of S33 and T31, each with its own output
folder, which gave the recorded counts, and by comparing the timed rows of the two audit tables
that it leaves for each mode. The register, memory, slice instance, clock gate, clock mux and
output port endpoints are the same in both builds. The slice's views of S26 and S33 give each
slice the same 291 pins with check arcs on ``clk``, so each mode has 1,164 slice pin endpoints
in both. Every endpoint that differs is the input pin ``A`` of an antenna diode, which has no
fanout and so ends the paths that a ``set_max_delay -from`` reaches, as this table gives.

==========================================  =====  ====  ====  ======
Diode input pins                            Mode   T27   T31   Change
==========================================  =====  ====  ====  ======
Port diodes of the 36 west inputs           shift     0    36     +36
The router's repair diodes on those nets    shift    36     0     -36
The router's repair diodes on ``probe_n*``  shift    75    93     +18
The router's repair diodes on ``scan_in*``  func      8     4      -4
==========================================  =====  ====  ====  ======

The port diodes (``dbg_in_data_0_diode`` to ``dbg_in_data_31_diode``, ``dbg_in_valid_diode``,
``dbg_out_ready_diode``, ``xtrig_in_0_diode`` and ``xtrig_in_1_diode``) are set by the top's
floorplan beside the west port buffers since commit 04a8357, and replace the repair diodes of T27 on
those nets one for one. The net gain of 14 thus comes from the router's antenna repair, which
in T31 set 93 diodes on north probe nets (``ANTENNA_3`` to ``ANTENNA_95``) against 75 in T27,
and 4 on ``scan_in`` bits 2, 9, 10 and 11 against 8 on bits 0 and 5 to 11. Which bits get one
follows the global routes, and the north probe nets of T31 run 119.7 mm on Metal2 against
109.3 mm in T27. In shift mode these inputs carry the bound ``set_max_delay -from`` of the
top's shift constraints, and in functional mode the scan inputs carry that of the functional
constraints, so each of these diode pins is excepted where it is timed. The excepted pins
themselves were not listed one by one: their count rose by the same 14 under the same
exceptions, and the attribution to these pins is by that reasoning.

4.3 Against the README
----------------------

Each figure of the README's table of targets was compared with the release run's report and
logs, line by line. All agree: setup +0.105 ns and +1.054 ns, hold at the fast corner +0.099 ns,
+0.093 ns (func) and +0.010 ns (shift), hold at the slow corner +0.232 and +0.331 ns for the
slice and +0.313 and +0.183 ns for the top, power 37.2 and 164.5 mW, lines 100% at both levels,
branches 99.3% and 98.8%, mutants 27 of 30 and 19 of 20, 28 of 30 and 19 of 20, IR drop 0.248%
and 0.210%, 0.287% and 0.278%, tap spread 10 ps and 6 ps, insertion 2.601 and 1.052 ns, skew
0.454 and 0.147 ns, hold-buffer share 0.702% and 0.895%, utilization 69.3% and 49.6%, no plain
channel, TopMetal2 no wider than 4 um, no layer fault, and flat setup +0.099 ns with hold
+0.093 and +0.313 ns in func and +0.079 and +0.313 ns in shift.

4.4 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as the top's configuration
leaves them out. The top's abstract was read back by the project's check, not by a chip-level
router.
