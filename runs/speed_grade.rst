=====================================
Speed grade at 7.5 ns (release 1.4)
=====================================

The SoC's faster grade runs the capture clock at 133.3 MHz. Release 1.4 closes the same block, at the same outline and top
pins, with the capture clock at 7.5 ns, so that one layout serves both grades. The debug clock stays at 13.333 ns and scan
shift at 40 ns. This record gives where the time went in release 1.3 at the new period, the fixes derived from the paths, the
slice's global-route margin, and the figures before and after.

1 Release 1.3 at 7.5 ns
=======================

1.1 Runs
--------

Release 1.3's routed layouts (slice S37, top T41) were timed at the slow corner with the constraints of commit 49afaee, which
differ from 1.3's only in the period, the bounds derived from it and the slice's port budgets (specification, section 8.3).
The slice was timed alone with its extracted parasitics, the top with the slice's timing views of S37, and both levels flat
with ``scripts/flat_timing.tcl``. ``scripts/path_classes.tcl`` lists every setup endpoint below a slack bound and groups the
paths by the units at their two ends, with the cells on the path, the wire summed from pin to pin against the straight
distance between the two registers, and whether a clock gate drives either register. Release 1.3's RTL was also placed under
the new constraints.

1.2 Slice
---------

Four endpoints fail, all in one class, and 258 more lie within 0.15 ns. The classes within 0.6 ns are listed below, worst
first.

========================================== ===== ======== ===== ======== ======== ==============================================
Class (start unit to end unit)             Paths Worst ns Cells Wire um  Direct   Note
========================================== ===== ======== ===== ======== ======== ==============================================
``u_ring_node.g_select`` to ``u_crossbar`` 4     -0.390   31    1,283    49       select decode, byte mux, compare, change count
SRAM read, ``u_mem2``                      64    +0.026   1     9        9        macro access into the DOUT registers
``u_packer`` to ``u_mem3`` inputs          6     +0.058   9     1,584    1,429    half period, to the falling-edge registers
SRAM read, ``u_mem3``, ``u_mem0``          128   +0.076   1     11       11
SRAM read, ``u_mem1``                      64    +0.123   1     9        9
``u_reset_sync`` to ``u_mem3`` inputs      1     +0.141   14    2,271    1,010    reset release across the row
probe pins to probe registers              179   +0.163   2     189      184      at the old budget of 6.0 ns
``u_ring_node`` internal                   3     +0.219   23    970      142
``u_encoder`` internal                     13    +0.347   32    1,370    216      line accounting
``u_packer`` to ``u_mem0``..``u_mem2``     7     +0.316   7     1,227    789      half period
========================================== ===== ======== ===== ======== ======== ==============================================

The slack histogram in 50 ps bins, from the same run, is given below.

================ ========= ================ =========
Slack, ns        Endpoints Slack, ns        Endpoints
================ ========= ================ =========
-0.40 to -0.35   1         +0.15 to +0.20   15
-0.35 to -0.30   1         +0.20 to +0.25   51
-0.25 to -0.20   1         +0.25 to +0.30   20
-0.15 to -0.10   1         +0.30 to +0.35   6
+0.00 to +0.05   56        +0.35 to +0.40   15
+0.05 to +0.10   132       +0.40 to +0.45   17
+0.10 to +0.15   70        +0.45 to +0.50   38
================ ========= ================ =========

The worst path (``u_ring_node.g_select[7].probe_byte[2]`` to ``u_crossbar.change_count[3]``) is a path of logic depth. Its
launch and capture clocks arrive within 20 ps of each other (1.46 and 1.44 ns), so no clock gate or tree branch costs it. Of
its 6.77 ns, 0.65 ns is the select register's clock-to-output, 1.45 ns the select decode with three buffers that carry the
select bit to the eight bit planes of the fence, 1.2 ns the byte multiplexer, 0.6 ns the compare and the byte's OR, and 3.06
ns the change flag and the change count. The count was written as four sums of four flags added in a chain. The
SRAM read class is the access time of the macro into registers at its pins, 1 cell and 9 um, and has no logic to remove.

1.3 Top and flat
----------------

With the slice's timing views the top has no failing endpoint at 7.5 ns. Its worst class is ``u_command`` to ``u_regs`` at
+0.181 ns (23 cells, 2,593 um of wire against 565 um between the registers), then ``u_sequencer`` to ``u_segment_ctrl`` at
+0.330 ns and the trigger log at +0.345 ns. Flat across both levels the worst setup slack is the slice's -0.390 ns, and the
paths between the levels are listed below.

============================================ ==========================
Paths, flat at 7.5 ns, slow corner           Worst setup slack, ns
============================================ ==========================
slice to top, top to slice, slice to slice   +4.17 or more
``probe_e*`` pins to slice probe registers   +0.394
``probe_n*`` pins to slice probe registers   +0.770
``xtrig_in*`` and ``xtrig_out*``             +2.352 and +2.256
debug streams                                +4.037 or more
============================================ ==========================

On the worst east probe path, 1.37 ns lies between the top's pin and the slice's pin (pin, port buffer and one repair
buffer), and 1.34 ns from the slice's pin to its probe register with the setup time and the uncertainty. The port budgets of
the specification's section 8.3 follow from these two figures.

1.4 Placement of release 1.3's RTL
----------------------------------

Placed under the new constraints, before the clock tree and any repair, the slice reads -5.8 ns on its read data outputs and
-1.2 ns into the SRAM read registers. These classes are timed against ideal clocks, which put the macros' clock and the port
budgets' reference where the tree later moves them, so the placement is not used for decisions. The logic classes agree with
the routed slice: ``u_ring_node`` to ``u_crossbar`` at -1.38 ns (25 cells) and the packer to the SRAM input registers at
-0.60 ns (1,704 um of wire to ``u_mem3``) lead.

1.5 Run length
--------------

Release 1.3's RTL at 7.5 ns runs the workload in 105,815 capture cycles (105,577 at 8.0 ns), in the sign-off bench of both
levels. The phases that wait on the debug clock take more capture cycles at the shorter period. This figure is the bound of
the ``bench_cycles`` goal at both levels.

2 Plan
======

2.1 Fixes
---------

Each fix below is placed at its cause, with its estimated gain. None adds or removes a register stage, so every latency at a
port and the six edges of the trigger loop stay as they are.

====== ================================================================ ==========================
Fix    Change                                                           Latency at a port
====== ================================================================ ==========================
F1     change count of ``ela_slice_crossbar`` as a balanced adder tree  unchanged, same register
F2     line store row turned (R270), each strip on its macro's west     none (layout)
F3     constraints at 7.5 ns, slice port budgets derived again          none
====== ================================================================ ==========================

F1 takes the worst class at its cause, logic depth. The chain of four group sums becomes four levels of pairwise adders, an
estimated 0.5 ns on the 3.06 ns of the change count. F2 takes the slice's overflow at its cause (section 2.2). ``u_mem2``'s
strip opens at the crossbar fence's corner, where the fence's 256 outputs run west, and ``u_mem3``'s opens over the fence, so
the nets of both strips' 278 pin registers cross that corner. Turned, the mouths move 196 um west and leave the corner to the
fence's outputs. The packer's wires to ``u_mem2`` and ``u_mem3`` shorten by about 200 um, an estimated 0.1 ns on the
half-period class. F3 follows from the absolute 4.2 ns probe delay outside the top (section 1.3).

The flow's timing repair now works against 7.5 ns at every stage, which resizes the select registers and the decode's
buffers of the worst class. The top's H-tree, its taps and the slices' trees are left as they are. The SRAM read class has no
fix short of a faster macro, and keeps about 26 ps at the slow corner.

2.2 Slice global route
----------------------

Release 1.3's slice (S37) ends global routing with 220 tracks over capacity on 301 gcell edges, and no edge short of tracks.
The congestion report places them as listed below.

=============================== ======================= =============================================================
Edges                           Tracks over             Where
=============================== ======================= =============================================================
upright, x 700 to 800 um        171                     y 350 to 450 um, the mouth of ``u_mem2``'s strip (x 713 to
                                                        747 um) above the crossbar fence's corner (x 746, y 404 um)
flat, x 650 to 700 um           about 110               every height of the main region, just west of the fence
flat, x 850 to 900 um           about 60                the fence's top rows, under ``u_mem3``'s strip (x 970 to
                                                        1004 um)
=============================== ======================= =============================================================

The nets through the overflowing edges are led by the packer's line data (424 edge crossings), the crossbar's sample and
toggled outputs (402), the comparator vectors (207), ``u_mem2``'s read data (158) and the select registers (57). The crossbar
fence fills the main region's east end (x 746 to 1029 um) to its full height, so its 256 outputs leave westward across every
row. ``u_mem2``'s strip opens on the fence's corner, and ``u_mem3``'s strip opens onto the fence itself, so the line data,
addresses and read data of both strips turn at that corner as well, into the path of the fence's outputs. The other two strips
open onto the packer and the compactor, with no overflow at their mouths. Fix F2 moves both mouths west of the corner. The
comparator vectors are the next load of the same edges. If F2 leaves overflow there, the comparators and their vector
registers are the next change.

2.3 What is checked after the changes
-------------------------------------

The locked bench at 7.5 ns and the runs at 8.0 ns, coverage and mutants on the RTL; setup and hold at both corners in both
modes at both levels and flat; hold on every path between partitions at both corners after the trees are rebuilt; the probe
paths against 4.2 ns; the crossings and their bounds at 7.5 ns; scan shift and the four-state reset run; the slice's global
route with its south pins one pitch east and one pitch west.
