Functional ECO 1: STATUS.triggered
==================================

1. The change
-------------

``STATUS`` bit 7 (``triggered``) tells the host that the capture has triggered before its segment closes (specification,
section 4.3). Release 1.1 (commit 96ed9b4, runs S33 and T35) is frozen: its RTL, constraints and layout scripts stay as they
are and ``make`` still rebuilds its databases. The change is made on the routed top of 1.1 by ``eco/eco1.tcl``, with the RTL
and testbench changes as patches in ``eco/`` that make applies to a copy under ``build/ela_top_eco1``. The slice does not
change.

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
