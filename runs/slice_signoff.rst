First whole sign-off of the slice
=================================

1. Result
---------

The first whole run of the sign-off command on the routed slice (run S25, the layout of
commit f491e3a, eight cores) ended SIGNOFF FAIL with 26 checks passed and three failed:
gatesim, slack and record. Routing, antennas, DRC, LVS, the grid, the static IR drop (0.24%,
2.9 mV, against the slice's 2.0%), equivalence with the synthesized netlist and the RTL,
crossings, structure, coverage and mutants pass. Power on the workload is 37.3 mW.

2. Report lines
---------------

The check lines of the run are these.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  macros       7 of 7 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 147 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  corners      12 of 12 items passed, 189 s
    PASS  crossings    3 of 3 items passed, 190 s
    FAIL  slack        38 of 39 items passed, 192 s
    PASS  bench        15 of 15 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  clocks       10 of 10 items passed, 348 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 348 s
    PASS  sdc          22 of 22 items passed, 349 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 576 s
    PASS  power        3 of 3 items passed, 637 s
    PASS  lvs          10 of 10 items passed, 642 s
    FAIL  gatesim      18 of 24 items passed, 673 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1406 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ela_slice (not signed off): 26 passed; failed: gatesim, slack, record; not applicable: frozen

The failing items are these.

::

    fail setup/func/slow_1p08V_125C: -0.2732 ns (at least 0),
        u_ring_node.g_select[8].probe_byte[3]$_DFF_PP1_/Q to u_crossbar.change_count[3]$_DFF_P_/D;
        3 of 7990 endpoints miss, by 0.507 ns in all
    fail synth/test=workload: fails from seed1: capture never became idle (edge 45090)
    fail synth/test=ring: fails from seed1: MISMATCH ring during capture txn 1243 cmd 20450000:
        word 0 is 200000000045521e, expected 2000000000450000
    fail synth/test=errors: fails from seed1: MISMATCH errors while capturing txn 129 cmd 20400000:
        word 0 is 2000000000405336, expected 2000000000400000
    (the same three fail on the final netlist)
    error run: runs/signoff.csv has no row for ela_slice: run once with --record, and commit it

3. Diagnosis
------------

Setup misses by 0.27 ns on three paths from the select registers into the crossbar's change
count. The flow extracts at nominal RC and saw +0.018 ns on the same layout, while sign-off
times the slow corner at the maximum RC, 12% above nominal, so the flow's last repair works
against too small a load. The gate-level failures come from one random start only, and
appear on the synthesized netlist as well as the final one, so layout is not their cause.
The reads that fail are of the top's POST_COUNT registers during a capture. Whether the
design or the bench's model is at fault is not found yet. The record check needs a whole
run made with ``--record``, which this run was not.

4. Not done
-----------

No fix was tried for either failure. The top has no whole run, since it does not route.

5. Second whole run
-------------------

Run S26 repeated the whole sign-off, with ``--record``, on the slice rebuilt at commit e3fd901:
corner capacitance in the flow's estimates and extraction, the ECO stage, and the band pins at
613 to 742 um (``slice_timing_eco.rst``). The bench was the one of commit 969ad86, whose clocks
run before both resets are asserted, so that every synchronized reset net falls from a random
start. The run again passed 26 checks. The three that failed failed only because the open
items still named them: each had no failing item left.

::

    FAIL  slack        39 of 40 items passed, 170 s
            fail pending/*: nothing fails under the pending row ela_slice:slack: remove the row
    FAIL  gatesim      24 of 25 items passed, 520 s
            fail pending/*: nothing fails under the pending row ela_slice:gatesim: remove the row
    PASS  drc          3 of 3 items passed, 1173 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ela_slice:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared

Its figures are listed in this table, against run S25.

===========================  =============  =============
Figure                       S25            S26
===========================  =============  =============
Setup slack, slow corner     -0.273 ns      +0.182 ns
Hold slack, fast corner      +0.079 ns      +0.097 ns
Static IR drop, VDD          0.24 %         0.196 %
Power on the workload        37.3 mW        37.1 mW
DRC violations               0              0
Gate simulation items        18 of 24       24 of 24
Lines, branches covered      100 %, 99.3 %  100 %, 99.3 %
===========================  =============  =============

The three rows were removed from the open items after the run. The mutant survivors were the
same six as in run S25.

6. Runs on the final slice
--------------------------

The slice's layout did not change after run S26, but its GDS was merged again with new dates
and its bench gained two cases (the idle record at a segment close in run overflow, and a
select sweep in run ring). Two more whole runs were made on the layout of S26: at 16:57 on the
first GDS (SIGNOFF PASS, 29 checks) and at 18:37 on the merged one and the new bench, which the
top's sign-off reads.

::

    PASS  bench        15 of 15 items passed
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ela_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The mutant score of this run is 27 of 30 and 19 of 20 (``mutant_survivors.rst``).
