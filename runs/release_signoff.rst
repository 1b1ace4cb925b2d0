Release runs of make signoff
============================

1 Release 1.7
=============

1.1 Result
----------

Release 1.7 is commit 45910b5: release 1.6 with the FIFO crossings mended (runs S112 and T50). Its figures were recorded by
``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit ca4665b with an empty HOME, whose build folder was filled
beforehand with the project checkout's layouts of both levels, S112 and T50 (the slice's final DEF 733e9f5b and the top's
048c2695, the top made from the RTL of commit 4cd0498). It ran with ``CPUS=0-8`` and gave SIGNOFF PASS at
``ela_slice`` (30 checks) and ``ela_top`` (31). Every other part passed but the reset-crossing check and its bad cases, which
at that commit were still the one-hop check and its patches of release 1.6 (19 findings on the mended RTL, and patches that no
longer applied), and the run took 63 min 43 s. The edge-by-edge check came with commit 6ef717e.

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ela_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       7 of 7 items passed, 180 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ela_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS link_reset_timing
    PASS link_reset_timing caught: u_regs.rdata
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 73.7 s
    OPEN grt_margin: worst 27 and sum 62 tracks over capacity, within the pending row's 51 and 67
    make signoff: failed: reset-crossings reset-crossings-bad

``make signoff SIGNOFF_FLAGS=--release`` was then run from a clone of commit 45910b5 beside the project's checkout, so that
the sign-off command compared the locked limits and testbench, with an empty HOME and an empty build folder. It built both
levels from synthesis with eight threads, ran with ``CPUS=0-14`` and ``SIGNOFF_JOBS=14``, gave SIGNOFF PASS at both levels
with the release bars and the record compared, and ended with every part passed in 62 min 48 s. Its final DEF of each level
and the top's GDS are equal by md5 to those of the record run (slice ``final.def`` 733e9f5b, top ``final.def`` 048c2695, top
GDS 952c875c).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 32 passed; not applicable: frozen, rebuilt
    PASS  reset crossings: every crossing protected
    reset-crossing check caught every bad case
    PASS link_reset_timing caught: u_regs.rdata
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 75.4 s
    OPEN grt_margin: worst 27 and sum 62 tracks over capacity, within the pending row's 51 and 67
    make signoff: every part ran and passed

Release 1.7 is not signed off, for the same single item as releases 1.4 to 1.6: the slice's first global route ends over
capacity, 17, 18 and 27 tracks with the south pins a pitch west, in place and a pitch east, where none is wanted. The slice
is release 1.5's, so the figures are the same, within release 1.4's worst of 51 and sum of 67, which the margin check holds.

1.2 Changes since release 1.6
-----------------------------

The FIFO pointers of the top have no reset, step only while their own domain's reset is released and are cleared only while
both links are held; the links, the readout's line tracking, the trigger log's read flag and the command decoder take their
resets at a clock edge; and each pointer crosses in two registers again (specification, section 2.1; reset crossing record,
sections 10 to 15). The slice's RTL, netlist and layout are those of release 1.5 (run S112), and the top was laid out again
from the same scripts (run T50). ``make reset-crossings`` follows each reset edge by edge with three new bad cases, and
``make check-link-reset`` also times the edge-asserted resets and the pointers' open gates. The ``bench_cycles`` goal of both
levels is back at 105,815 cycles, which the RTL meets.

2 Release 1.6
=============

2.1 Result
----------

Release 1.6 is commit b7ee3dc: release 1.5 with the reset crossings mended (runs S112 and T49). Its figures were recorded
by ``make signoff SIGNOFF_FLAGS=--record`` in the project's checkout at commit c4a6705, which rebuilt both levels from
synthesis to GDS with eight threads (the slice's final DEF 733e9f5b and the top's 1838e21b, equal to S112 and T49), gave
SIGNOFF PASS at ``ela_slice`` (30 checks) and ``ela_top`` (31), and ended with every part passed in 95 min 58 s.

::

    PASS  faults       1 of 1 items passed, 91 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ela_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  faults       7 of 7 items passed, 190 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ela_top: 31 passed; not applicable: frozen, rebuilt, record
    PASS  reset crossings: every crossing protected
    reset-crossing check caught both bad cases
    PASS link_reset_timing
    PASS link_reset_timing caught: u_regs.rdata
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 87.9 s
    OPEN grt_margin: worst 27 and sum 62 tracks over capacity, within the pending row's 51 and 67
    make signoff: every part ran and passed

``make signoff SIGNOFF_FLAGS=--release`` was then run from a clone of commit b7ee3dc beside the project's checkout, so that
the sign-off command compared the locked limits and testbench, with an empty HOME. The clone was made clean at commit
c4a6705 and filled its empty build folder with ``make route-all`` at eight threads before it was moved on to b7ee3dc, which
changes only records, so the release run found every stage up to date by its content digests. It ran with eight threads,
``CPUS=0-14`` and ``SIGNOFF_JOBS=14``, gave SIGNOFF PASS at both levels with the release bars and the record compared, and
ended with every part passed in 66 min 40 s. Its final DEF of each level and the top's GDS are equal by md5 to those of
S112 and T49 (slice ``final.def`` 733e9f5b, top ``final.def`` 1838e21b, top GDS b3a5915e).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       7 of 7 items passed, 154 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 32 passed; not applicable: frozen, rebuilt
    PASS  reset crossings: every crossing protected
    reset-crossing check caught both bad cases
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 104.2 s
    OPEN grt_margin: worst 27 and sum 62 tracks over capacity, within the pending row's 51 and 67
    make signoff: every part ran and passed

Release 1.6 is not signed off, for the same single item as releases 1.4 and 1.5: the slice's first global route ends over
capacity, 17, 18 and 27 tracks with the south pins a pitch west, in place and a pitch east, where none is wanted. The slice
is release 1.5's, so the figures are the same, within release 1.4's worst of 51 and sum of 67, which the margin check holds.

2.2 Changes since release 1.5
-----------------------------

The top's RTL takes the other domain's reset into each link through ``ela_link_reset`` and passes each FIFO pointer through a
third register (specification, section 2.1; reset crossing record). The slice's RTL, netlist and layout are those of release
1.5 (run S112), and the top was laid out again from the same scripts (run T49). ``make reset-crossings`` with its bad cases
joins CI and ``make signoff``, and ``make check-link-reset`` with its bad case joins ``make checks``. The ``bench_cycles`` goal
of both levels follows the mended RTL's 108,599 cycles.

3 Release 1.5
=============

3.1 Result
----------

Release 1.5 is commit 82d04de: release 1.4 with spare cells in the base layers of both levels (runs S112 and T48).
``make signoff SIGNOFF_FLAGS=--release`` was run from a clean clone of that commit beside the project's checkout, so that the
sign-off command compared the locked limits and testbench, with an empty HOME and eight threads pinned to cores 0 to 7. It
built both levels in an empty build folder, ran the sign-off command on ``ela_slice`` and ``ela_top`` with the release bars,
then the project's scripts with their bad cases, the spare check, the runs at 8.0 ns, the hand-off folder with its checks and
the slice's global-route margin, and ended with every part passed in 60 min 24 s. Its final DEF of each level and the top's
GDS are equal by md5 to those of S112 and T48 in the checkout, from which the figures were recorded before (slice
``final.def`` 733e9f5b, top ``final.def`` d1eb3d40, top GDS 86e18fda).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       7 of 7 items passed, 170 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 32 passed; not applicable: frozen, rebuilt
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 83.2 s
    FIGURE ela_slice_global_route_west 17
    FIGURE ela_slice_global_route_middle 18
    FIGURE ela_slice_global_route_east 27
    OPEN grt_margin: worst 27 and sum 62 tracks over capacity, within the pending row's 51 and 67
    make signoff: every part ran and passed

Release 1.5 is not signed off, for the same single item as release 1.4: the slice's first global route ends over capacity,
17, 18 and 27 tracks with the south pins a pitch west, in place and a pitch east, where none is wanted. The figures stay
within release 1.4's worst of 51 and sum of 67, which the margin check holds, and the item stands in the pending list with
its cause. The detailed routes are clean, and the release goes on from S112 and T48, its best routed databases.

3.2 Changes since release 1.4
-----------------------------

Both levels carry spare clusters and gate groups (specification, section 10), placed by the flow's placement and clock tree
stages and listed by the spare check in ``make signoff``. The detailed route stage makes up to three calls while violations
remain. The margin check reports the item open within release 1.4's figures and fails above them. The RTL, constraints,
outlines and pins are as in release 1.4, and the trial metal-only changes that prove the spares are built outside the
release (spare record, section 5). The figures against release 1.4 are in the spare record, section 6.

4 Release 1.4
=============

4.1 Result
----------

Release 1.4 is commit ac604a9: both levels built afresh at the capture clock of 7.5 ns, the SoC's 133 MHz
grade, at the outline and top pins of release 1.3 (runs S56 and T43). ``make signoff SIGNOFF_FLAGS=--release`` was run from a
clean clone of that commit beside the project's checkout, so that the sign-off command compared the locked limits and
testbench, with an empty HOME and eight threads pinned to cores 0 to 7. It built both levels in an empty build folder, ran
the sign-off command on ``ela_slice`` and ``ela_top`` with the release bars, then the project's scripts with their bad cases,
the runs at 8.0 ns and the hand-off folder with its checks, and ended with every part passed in 49 min 26 s. Its final DEF of
each level and the top's GDS are equal by md5 to those of S56 and T43 in the checkout, from which the figures were recorded
before (slice ``final.def`` 15332a85, top ``final.def`` 2d64ca45, top GDS 82903901).

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 75 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       7 of 7 items passed, 133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_top: 32 passed; not applicable: frozen, rebuilt
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    bench at 8.0 ns: 12 of 12 runs passed in 80.3 s
    make signoff: every part ran and passed

Release 1.4 is not signed off. The project's pending list holds one row of its own, which the sign-off command does not
judge: the slice's first global route ends with 5 tracks over capacity, and with 11 and 51 when the south pins move a pitch
east or west, against a target of none (speed grade record, section 3). Since 47 trials of the floorplan, placement, route
and RTL have missed that target (speed grade record, section 6), the release goes on from S56 and T43, its best routed
databases, with the item open. Their detailed routes are clean, and ``make handoff`` builds the hand-off views from that
commit (integration notes, section 1).

4.2 Changes since release 1.3
-----------------------------

The capture clock's period, the bounds that follow from it and the slice's port budgets change (specification, sections 2
and 8.3), with goals on the period, the workload's energy, its length and the cell area in place of the power goal. The
slice's change count is a balanced adder tree, its line store row is turned so that the strips open west of their macros,
its change registers stand with the middle bit plane, and a Metal1 band keeps the router's wires clear of the macros. The
runs at 8.0 ns are part of ``make signoff``. The figures against release 1.3 are in the speed grade record, section 5.

5 Release 1.3
=============

5.1 Result
----------

Release 1.3 is commit 413a31f: both levels built afresh from the RTL with the slice's clock gates (runs S37 and T41). On the
testbench's workload it draws 11.7% less power in a slice and 10.6% less in the whole top than release 1.2, with the same
function, clocks, constraints, outline and top pins.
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

5.2 Changes since release 1.2
-----------------------------

The RTL of release 1.3 is frozen at commit 2f0d0c6. The patches of ECO 1 are applied to ``rtl/`` and ``tb/``, so the
testbench in ``tb/`` is that of release 1.2, which stands in the lock with ``constraints/``. The changes are these:

- ECO 1 is part of the RTL and the testbench, and the ECO's stage, configuration and rules left the build. The six faults of
  ``STATUS.triggered`` that release 1.2 ran by hand, and the bit set one cycle early, are ``[[fault]]`` entries of the top's
  configuration, each a deliberate-bug patch in ``tests/cases/`` that the bench catches.
- The power of release 1.2 was analysed by class, unit and register group (``scripts/power_breakdown.py``, power record,
  sections 1 and 2), and the plan was reviewed before its RTL (design review, section 8).
- The slice has clock gates (specification, section 3.9). The SRAM wrappers clock their falling-edge controls for an access,
  the edge after it and reset, their address and data for an access alone, and their read data only when a read's data is
  due. The read beat register, the compactor's output string and the packer's stage 7 string load only with data and the
  zero after it. The slice's registers draw 3.1 mW less and its clock tree 1.3 mW less.
- The top's log memories keep the wrapper of release 1.2, as commit 2f0d0c6 left them. With three clock gates in each
  wrapper the top's global route ended with two edges one track over capacity (runs T38 and T40), and without them it ended
  with none (run T41, power record, section 3).
- Goals in both configurations hold ``power_mw`` to at most 35.3 mW (slice) and 157.3 mW (top), each beside
  ``bench_cycles`` at most 105,577.
- The ECO stage puts a diode beside each pin that is over its antenna ratio after the route, because the router's own
  repair passes over the tie cells' copies at the log memories' BIST pins (runs T37 to T41).
- The four-state run watches the slice's SRAM control registers, and ``make signoff`` runs the bad cases of the scan flush
  and the four-state run, among them a control gate blind to reset.

5.3 Figures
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

5.4 Not checked there
---------------------

The release run does not compare the LEF of either level with that of release 1.2; that was done once on the builds of S37
and T41 (power record, section 5). The top's DRC leaves the kit's extra rules out, as at every release.

5.5 Closed and open items
-------------------------

Every change of section 5.2 is closed, both levels pass the release bars, and ``signoff/pending`` is empty. These items
stay open:

- The slice's 135 south pins moved 0.96 um east. Three floorplans that kept them in place overflowed in global route, so
  the crossbar fence routes by a small and unstable margin.
- The probe byte gates (about 1 mW a slice) and the log memories' gates (about 0.8 mW in the top) were not taken.
- Slice mutant 104, in the new control gate's enable, survives because no port shows it (run record, Mutant survivors of
  both levels, section 6).
- The open items of release 1.1 (section 7.6).

6 Release 1.2
=============

6.1 Result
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

6.2 Changes since release 1.1
-----------------------------

Release 1.2 changed the RTL of release 1.1 by functional ECO 1, whose RTL and testbench patches were applied to copies
under ``build/`` (run record of ECO 1). The changes are listed with the files as they are in commit 8649915.

- ``STATUS`` bit 7, ``triggered``, tells the host that a capture has triggered before its segment closes (specification,
  section 4.3, and interface description, register table and requests that meet). The reference model and the testbench
  check it from the specification, with a read tied to a cycle by the first close of a segment with a post-trigger count
  of 0.
- Functional ECO 1 (run record of ECO 1): ``eco/eco1.tcl`` adds ten cells on the routed top of 1.1 in sites of fill
  cells, with no start cell moved. It joins the new register to an ungated leaf of the register block's clock tree and to
  the scan chain of ``scan_in[17]``, and routes 30 nets again. The RTL and testbench changes are patches in ``eco/``. Its
  sign-off configuration ``signoff/ela_top_eco1.toml`` holds the same limits, a ``[frozen]`` table and the ECO's goals.
  The ECO's plan was reviewed before it ran (design review, section 7). The top's setup slack fell from +0.867 to
  +0.701 ns on the read of ``rdata[7]``, and every other figure stayed as it was.
- The ECO's netlist is proved equal to the patched RTL, in CI and in ``make signoff``, and the proof fails on a wrong gate.
  CI runs the ECO stage, the proof and the function checks of the ECO's configuration.
- The hand-off views were those of the ECO's top, whose LEF equals that of 1.1 (``make check-lef-eco1``). The timing
  models of the typical corner are compared with flat timing too (integration notes, section 1.3).
- The scan flush and the four-state run read the ECO's chain record and watched the new register.

6.3 Figures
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

6.4 Against the README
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

6.5 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as both top configurations
leave them out. The ECO's abstract was compared with that of 1.1 and routed by the project's
router on a test die, and by no other router.

6.6 Closed and open items
-------------------------

Every change of section 4.2 was closed, all three configurations passed the release bars, and
``signoff/pending`` was empty. These items were open:

- The top's setup margin was 0.166 ns smaller than in 1.1.
- The draw of mutants placed none in the new register, whose faults were run by hand instead.
  Release 1.3 runs them as faults of the configuration.
- A bit set one cycle early was not run as a bad design. Release 1.3 runs it.
- The open items of release 1.1 (section 5.6), which the ECO did not change.

7 Release 1.1
=============

7.1 Result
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

7.2 Changes since release 1.0
-----------------------------

The changes are listed with the runs that decided them.

- Timing models of both levels in both modes, slow, typical and fast, each corner in its own
  session, with arcs only on the ports that have a budget in the mode. ``make check-model``
  compares every arc with flat timing and fails beyond 50 ps (integration notes, section 1.3).
- One set of port budgets. The chip's constraint files of both levels count each delay from the
  reference register that the project's files name, and ``make check-budgets`` times both levels
  flat under both kinds of files in both modes at the slow and fast corners (integration notes,
  sections 1.2 and 1.3).
- The top's abstract is routed on a test die by ``make check-abstract-route`` (run record, Top
  abstract on a test die).
- The top's global route ends with no overflow (runs T31 to T35, run record, Top global route
  without overflow). This came from edge pins only on tracks that the global router counts
  free, port buffers locked in their pin's cell row, no TopMetal1 strap within 10 um of a slice,
  the tree builder's double spacing on root nets only, and global routes kept on the tracks. The
  route stage's marker of T29 and T31 is gone with the routes off the tracks that caused it.
- The ECO stage puts a delay cell ahead of each of the top's scan chain heads, because the
  sign-off of T33 found ``scan_in[16]`` 0.047 ns short of hold in shift at the fast corner.
- The top's 14 added timed and excepted endpoints of T31 are traced to antenna diode inputs
  (section 6.3).

7.3 Figures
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

7.4 Against the README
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

7.5 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as the top's configuration
leaves them out. The top's abstract was routed by the project's router on a test die, and by
no other router.

7.6 Closed and open items
-------------------------

Every change of section 5.2 was closed, both levels passed the release bars, and
``signoff/pending`` was empty. The items below were open, and are also listed in the open items
of the run table and of the integration notes.

- The top's IR drop rose to 0.598% (from 0.287%, under its 1.0% share) with the straps beside
  the slices removed.
- The west pins stay near the global router's limit.
- The readout and trigger log registers for the lower slices stand in the lower spine.
- The chip's constraints lack the reconvergence credit on outputs (up to 0.164 ns).
- No router other than the project's has read the abstract.

8 Release 1.0
=============

8.1 Result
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

8.2 Frozen design
-----------------

The RTL of releases 1.0 and 1.1 was frozen at commit 9191da6. The outline is derived from the
synthesized areas at the starting utilization of 62% (run record, Cell counts and outline). A
slice is 1032 x 1200 um, the spine 199.68 um and the band 300 um wide, so the die is
2263.68 x 2700 um (6.112 mm2, aspect 1.193). The synthesized design holds 79,177 standard cells
(71,533 without buffers) and 18 macros, against about 120,000 cells planned, so
``SAMPLE_BYTES`` is at its largest value, 16.

8.3 Figures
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

8.4 Against the README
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

8.5 Not checked there
---------------------

The release run takes the kit's extra DRC rules at the slice only, as the top's configuration
leaves them out. The top's abstract was read back by the project's check, not by a chip-level
router.
