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

Connections follow the rules below.

* Every new cell takes sites of fill cells only. For each cell the script looks for a run of abutting fill cells in one row
  whose widths add up to the cell's width, nearest to the mean of the pins that the cell connects to, removes that run and
  places the cell in its place. No other cell moves, and no fill cell is added.
* An existing signal is tapped on the net of its tree of plain buffers whose driver lies nearest the new cell and that has
  fewer than eight loads, the fanout limit that sign-off holds on IHP, on clock nets too.
* The clock pin joins the leaf net of the top's own ``clk`` tree whose registers lie nearest the new register and that has
  fewer than eight loads. The leaf's registers must be plain rising-edge scan registers, so that the new register sees the
  same clock as its neighbours. The reset pin and the scan enable join the trees of the neighbours' reset and scan enable in
  the same way.
* The new register goes into the scan chain ahead of the nearest register on that leaf: it takes that register's scan input
  net, and its output becomes that register's scan input. The chain grows by one register and keeps its ports.
* The nets whose pins changed lose their wires and are routed again incrementally. Hold at the fast corner and setup at the
  slow corner are reported on the new paths in both modes before routing, and a path below 0.05 ns of hold slack gets a delay
  cell, placed the same way.
* The database is then written as the ECO stage's database, and the flow's final stage checks, extracts and writes the
  netlist and DEF, from which the GDS is merged.

3. Estimate
-----------

The estimate below was made before the first run. Cells: the ten of the table, and up to two delay cells and two antenna
diodes, so 10 to 14 against the goal of 30. Cells moved: none. Nets routed again: ten new nets, and twenty existing nets that
gain or lose a pin (eight address bits, four opcode bits, the request, ``start``, ``cap_trig``, the old input of
``rdata[7]``, the clock leaf, the reset and scan enable nets, and the scan link), so about 30, and up to 40 with neighbours
that the router moves, against the goal of 60.
