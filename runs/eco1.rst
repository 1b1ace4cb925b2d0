Functional ECO 1: STATUS.triggered
==================================

1. The change
-------------

``STATUS`` bit 7 (``triggered``) tells the host that the capture has triggered before its segment closes (specification,
section 4.3). Release 1.1 (commit 96ed9b4, runs S33 and T35) is frozen: its RTL, constraints and layout scripts stay as they
are and ``make`` still rebuilds its databases. The change is made on the routed top of 1.1 by ``eco/eco1.tcl``, with the RTL
and testbench changes as patches in ``eco/`` that make applies to a copy under ``build/ela_top_eco1``. The slice does not
change.

This record is that of release 1.2 (commit 8649915). The files that it names under ``eco/``, ``designs/ela_top_eco1.json``,
``signoff/ela_top_eco1.toml`` and the make rules of the ECO are in that commit. From release 1.3 on the patches are applied to
``rtl/`` and ``tb/`` and the ECO's files are gone from main. The pictures ``ela_top_eco1_final.png`` and
``ela_top_eco1_cells.png`` were made by ``eco/eco1_picture.py`` of that commit.

The RTL change adds one register to ``ela_top_regs``, clocked by ``clk`` without a clock gate and reset by the capture reset
of its neighbours::

    triggered <= start ? 0 : (triggered | cap_trig)

and feeds it to bit 7 of the ``STATUS`` read value, which was a constant 0.

2. Plan
-------

The layout change is a patch of the netlist of the routed top, written by the script from queries of the database. The new
register's fan-in is taken from registers that exist: ``u_regs.start``, ``u_segment_ctrl.cap_trig``,
``u_command.reg_request`` and ``u_command.command`` bits 31:28 (opcode) and 23:16 (register address). The read term is added
to the existing input of ``u_regs.rdata[7]``, whose old logic gives 0 for a ``STATUS`` read, so an OR keeps every other
read as it was.

=================== ===================== =============================================================
Cell                Kind                  Function
=================== ===================== =============================================================
triggered register  sg13g2_sdfrbpq_1      scan flip-flop, reset by the capture reset
next state          2 x sg13g2_nor2_1     ``!(start | !(triggered | cap_trig))``
address decode      sg13g2_nor4_1,        address 0x03: bits 23:20 zero, bits 19:18 zero, bits 17:16 one
                    sg13g2_nor2_1,
                    sg13g2_and4_1
read decode         sg13g2_nor3_1,        not a write: opcode other than 1
                    sg13g2_nand2_1
read term           sg13g2_and4_1         request, read, address 0x03 and ``triggered``
read data           sg13g2_or2_1          old input of ``rdata[7]`` or the read term
=================== ===================== =============================================================

Connections follow the rules below. The clock, reset and chain rules were made exact after the plan's review (design review,
section 7, rows E1, E3 and E6).

* Every new cell takes sites of fill cells only. For each cell the script looks for a run of abutting fill cells in one row
  whose widths add up to the cell's width, nearest to the mean of the cells that it connects to, removes that run and places
  the cell in its place. No other cell moves, and no fill cell is added.
* An existing signal is tapped on the net of its tree of plain buffers whose driver lies nearest the new cell and that has
  fewer than eight loads, the fanout limit that sign-off holds on IHP, on clock nets too. A net that also feeds a slice pin
  is taken only where no other will do, so that the wires between the top and the slices stay as they are.
* The clock pin joins a leaf of the tree that clocks ``u_regs.start``, searched from the ``clk`` port through plain buffers
  only, so that no clock gate lies on its way. Of the leaves with fewer than eight loads, all on rising-edge scan registers,
  the one whose registers lie nearest ``start``, ``cap_trig`` and ``rdata[7]`` is taken. The reset pin and the scan enable
  are taken from the trees that serve ``u_regs.start``, whose reset is the capture reset.
* The new register goes into the scan chain ahead of the nearest register on its leaf: it takes that register's scan input
  net, and its output becomes that register's scan input. The chain grows by one register and keeps its ports. The script
  walks the chain back to its scan input and writes the chain record of the ECO's layout, which the scan flush reads.
* Every net on a new cell loses its wires and is routed again incrementally. That takes in the existing nets whose pins
  changed: the nets tapped, the scan link and the old input of ``rdata[7]``.
* The database is written as the ECO stage's database, and the flow's final stage checks, extracts and writes the netlist
  and DEF, from which the GDS is merged. Timing of the new paths is judged there and by sign-off in both modes. A hold miss on
  them would be mended by a delay cell placed the same way, in a later round of the script.

3. Estimate
-----------

The estimate below was made before the first run. Cells: the ten of the table, and up to two delay cells and two antenna
diodes, so 10 to 14 against the goal of 30. Cells moved: none. Nets routed again: ten new nets, and twenty existing nets that
gain or lose a pin (eight address bits, four opcode bits, the request, ``start``, ``cap_trig``, the old input of
``rdata[7]``, the clock leaf, the reset and scan enable nets, and the scan link), so about 30, and up to 40 with neighbours
that the router moves, against the goal of 60.

4. Result
---------

The ECO is run T36, on the routed top of run T35 (``make eco1``, commit f507b5c and later, eight threads on cores 0 to 7).
The script's log gives the leaf, the chain and the cells::

    ECO: clock leaf clknet_leaf_149_clk_htree_top_net, 5 registers, 343.236 um from the registers it serves
    ECO: reset tree from _01644_, driven by _09631_
    ECO: scan chain through u_regs.triggered$_DFFE_PP0P_ ahead of u_segment_ctrl.closed_count\[0\]$_DFFE_PP0P_
    ECO: the register joins the chain of scan_in[17]
    ECO: 10 cells added, 18 fill cells replaced, 30 nets to route
    Router violations: 0
    ECO: 0 start cells changed

The leaf taken is one of the two ungated leaves of the register block's tree with room for a load, 343 um from the
registers that the new one talks to, so the register stands beside its leaf's registers in the band and its fan-in wires
run to it. The window picture ``ela_top_eco1_cells.png`` shows the ten cells in red and the 30 nets routed again in orange.

The sign-off command's frozen check compares the final DEF with that of T35. The goals of the ECO are met, against the
estimate of section 3, as this table gives.

======================== ========== ========== ==========================================================
Figure                   Estimate   T36        Goal
======================== ========== ========== ==========================================================
Cells added              10 to 14   10         at most 30
Cells moved              0          0          at most 0
Cells removed, resized   0          0, 0       (fill cells are not counted as start cells)
Nets routed again        30 to 40   52         at most 60
======================== ========== ========== ==========================================================

The script routed 30 nets again. The other 22 that the frozen check counts are neighbours whose wires the detailed router
moved to make room, as it does in every incremental route. The frozen check keeps ports, pins, pin order, outline,
placement and clock tree, with the new register as the one sink added to the tree.

The first whole sign-off of T36 failed on the netlist reader, which refused a cell and a net of the same name
(``eco1_address_status``). The cells that shared a net's name were renamed. The second failed the bench, whose model still
read bit 7 as 0, and the frozen check, on the new sink of the clock tree. With the testbench patch and the exception for the
new register, every check passed but the record, which had no row for the ECO's top yet.

5. Before and after
-------------------

The sign-off figures of the top before and after the ECO are compared in this table (sign-off of T35 in release 1.1, and of
T36), with the project's scripts on the same layouts. Slacks are in ns.

=========================================== ======================= =======================
Figure                                      T35 (release 1.1)       T36 (ECO 1)
=========================================== ======================= =======================
Setup, func, slow                           +0.867                  +0.701
Setup, func, fast                           +2.598                  +2.598
Setup, shift, slow and fast                 +3.289, +5.488          +3.289, +5.488
Hold, func, fast and slow                   +0.093, +0.269          +0.093, +0.270
Hold, shift, fast and slow                  +0.093, +0.322          +0.093, +0.322
Power on the workload                       165.64 mW               165.65 mW
Static IR drop, VDD and VSS                 0.598 %, 0.546 %        0.598 %, 0.546 %
Tap arrivals, slow                          1.074 to 1.091 (16 ps)  1.074 to 1.091 (16 ps)
Tap arrivals, fast                          0.454 to 0.469 (15 ps)  0.454 to 0.469 (15 ps)
Insertion and skew, slow                    2.469, 0.341            2.469, 0.341
Insertion and skew, fast                    1.043, 0.176            1.043, 0.176
Hold-buffer share                           0.700 %                 0.700 %
Cell area (sign-off)                        515,502 um2             515,652 um2
Wire length                                 3,146,092 um            3,149,471 um
Timed endpoints                             29,084                  29,090
=========================================== ======================= =======================

The setup slack of the top fell by 0.166 ns. Its worst path is now the read of ``rdata[7]``, which was the top's third
worst before the ECO at the flow's extraction (+0.92 ns, behind two paths of the segment controller at +0.85 and +0.89 ns)
and now ends through the added OR at +0.70 ns::

    u_command.command[18]$_DFFE_PP0P_/CLK   2.25
    ...
    _12859_/Y (sg13g2_o21ai_1)              8.66
    eco1_rdata7/X (sg13g2_or2_1)            8.87   (0.21 ns)
    u_regs.rdata[7]$_DFFE_PP0P_/D           8.87   required 9.57, slack +0.70

The OR stands at the end of the old cone, where the read term can join it without touching a start cell. Flat timing across
both levels is unchanged (func setup +0.096 ns slow, a path inside the slice, hold +0.055 ns fast; shift hold +0.094 ns
fast), and so are the other port and partition paths.

6. Checks of the change
-----------------------

The equivalence proof compares the ECO's netlist, written from its final DEF, with the patched RTL (``make equiv
LEVEL=ela_top_eco1``): 2,172 points compared, equivalent, in 5.7 s. It fails on the same netlist with the OR of ``rdata[7]``
turned into an AND (``make eco1-equiv-bad``), naming ``eco1_rdata7``. The sign-off command's own equivalence check
(netlist against the patched RTL's synthesis) and its RTL check pass. The scan flush passes through all 20 chains of the
ECO's top, with ``scan_in[17]`` at 1,481 registers as the ECO's chain record gives, and the four-state reset run shows
``u_regs.triggered`` known after reset. The ECO's LEF equals that of release 1.1 (``make check-lef-eco1``).

The mutant draw of the ECO's sign-off placed no mutant in the new register (28 of 30 and 19 of 20 caught, the survivors
those of release 1.1). The testbench was therefore run on copies of the design with the bit wrong, outside the
repository, as this table gives.

=============================================================== ============================================
Fault                                                           Testbench
=============================================================== ============================================
Cleared at a segment close                                      caught (segments, sequencer)
Not cleared by a start                                          caught (sequencer)
Not cleared by a capture reset                                  caught (resets)
Bit 7 of a read one cycle late                                  caught (sequencer, post-trigger count of 0)
Set by a trigger action after ``cap_run`` has fallen            caught (sequencer, three samples before close)
Closed count one edge late                                      caught (sequencer)
=============================================================== ============================================

A bit one cycle late passed the first version of the patched testbench, since a read's cycle was known only within its
window of about 13 cycles. The specification now ties the bit to the first close of a segment with a post-trigger count of
0 (section 4.3), and the sequencer run sweeps reads across the trigger and checks each against it.

7. Not checked
--------------

* The script has no repair round of its own. On T36 none was needed: the taps keep every net within the fanout limit, the
  flow's final stage and sign-off find no slew, capacitance or fanout violation, and the new paths meet setup and hold in
  both modes. Nor does it place fill: every cell takes an exact run of fill cells, so no gap is left.
* The new paths were not given a hold margin of their own: hold on them is judged by sign-off alone, which finds the top's
  worst hold (+0.093 ns) elsewhere.
* No router other than the project's has read the ECO's abstract, as for release 1.1.
* A start and a ``cap_trig`` in one cycle cannot be made from the ports, so the start's priority is proved by the
  equivalence check alone.
* A bit set one cycle early was not run as a faulty design. The sequencer run's reads of the state before edge ``n+5``
  should catch it, but that was not shown.
* The cycle check reads the bit with two segments only, and the check of the three samples before a close triggers from
  ``xtrig_in`` only, not from a comparator match.
