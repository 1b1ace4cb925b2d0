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
probe pins to probe registers              179   +0.163   2     189      184      at the new budget of 5.8 ns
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
launch and capture clocks arrive within 20 ps of each other (1.46 and 1.44 ns), so no clock gate or tree branch costs it. It
takes 7.41 ns from the select register's clock pin to the count register's input, in the pieces listed below.

================================================ ========
Piece                                            ns
================================================ ========
select register, clock to output                 0.646
select decode with three buffers (1.075 ns)      2.143
byte multiplexer                                 1.151
compare and the byte's OR                        0.997
mask and change flag                             0.423
change count                                     2.052
================================================ ========

The count was written as four sums of four flags added in a chain. The SRAM read class is the access time of the macro into
registers at its pins, 1 cell and 9 um, with no logic to remove.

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
debug streams                                +3.878 or more
============================================ ==========================

On the worst east probe path (flat, +0.394 ns), 1.369 ns lies between the top's pin and the slice's pin (pin, port buffer and
one repair buffer), and 1.416 ns from the slice's pin to its probe register with the setup time and the uncertainty, of which
0.676 ns is a hold delay cell that the 0.1 ns minimum budget asks for. The reference register's clock is 0.121 ns later than
the probe register's. The port budgets of the specification's section 8.3 follow from these figures: the top's share of
1.6 ns keeps 0.23 ns, and the slice's share of 1.7 ns keeps 0.18 ns on S37.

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
buffers of the worst class. The slice's tree is rebuilt with the new placement, and the top's H-tree and its fifth branch
are balanced again to the new slice's views by the flow as before, so hold between the levels is checked again at both
corners (on S37 and T41 it is at least +0.180 ns at the fast corner). The SRAM read class has no
fix short of a faster macro, and keeps about 26 ps at the slow corner.

2.2 Slice global route
----------------------

Release 1.3's slice (S37) ends its first global route with 220 tracks over capacity on 188 gcell edges, and the incremental
route after the repair with 460 tracks on 359 edges, none short of free tracks. The congestion report of the last route
places the overflow as listed below, in tracks over capacity.

=============================== ======================= =============================================================
Edges                           Tracks over             Where
=============================== ======================= =============================================================
upright, x 700 to 800 um        171                     y 350 to 450 um, the mouth of ``u_mem2``'s strip (x 713 to
                                                        747 um) above the crossbar fence's corner (x 746, y 404 um)
flat, x 650 to 700 um           107                     every height of the main region, just west of the fence
flat, x 850 to 900 um           66                      the fence's top rows, under ``u_mem3``'s strip (x 970 to
                                                        1004 um)
other                           116                     spread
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

3 Slice runs
============

Each run below rebuilt the slice from its RTL with eight threads. The overflow is given after the first global route and
after the incremental route that follows the repair, in tracks over capacity on gcell edges.

====== =============================================== ================= ================= =================================
Run    Change                                          First route       After repair      Slow setup at global route, ns
====== =============================================== ================= ================= =================================
S37    release 1.3 (8.0 ns)                            220 on 188 edges  460 on 359 edges  +0.474 (at 8.0 ns)
S41    F1 and F2 at 7.5 ns                             57 on 41 edges    34 on 25 edges    -1.063
S42    S41 with the select registers in a column       240 on 174 edges  443 on 329 edges  not used
       against the fence's west edge
S43    S41 with the change registers in the middle     5 on 4 edges      8 on 8 edges      +0.025
       band, F1 as a heap
S44    S43 with routability-driven placement           79 on 74 edges    58 on 49 edges    -0.131
S45    S43 with 150 rip-up rounds in both routes       5 on 4 edges      8 on 8 edges      +0.025
S46    S43 with the crossbar fence filled to 75%       12 on 10 edges    11 on 11 edges    +0.066
S47    S43 with the macros flush with the core's top   10 on 8 edges     9 on 7 edges      +0.109
S48    S43 with the change flags shared by the two     537 on 350 edges  not routed        -0.462
       middle bands
S49    S43 with each byte's select registers in the    363 on 249 edges  not routed        not used
       fence, set in a column of their own
S50    S49 with the comparators in a region against    19,545            not routed        not used
       the fence
S51    S49 with the comparators in the south-west      9,983             not routed        not used
       corner
S52    S43 with the packer's line register in the      29 on 23 edges    28 on 21 edges    -0.172
       strips
S53    S49 with the packer's line register in the      104 on 90 edges   32 on 25 edges    +0.055
       strips
S54    S53 with the comparators' toggled bits formed   880               not routed        not used
       beside them, not in the crossbar
S55    S52 with the same                               442 on 277 edges  450               -1.347
S57    S56 with the double-spaced rule on the clock    10 on 9 edges     5 on 5 edges      not used
       tree's root alone, as at the top
====== =============================================== ================= ================= =================================

In S41 the corner at the fence's north-west and the flat edges west of the fence carry no overflow. What is left lies in the
fence's bottom rows (x 842 to 943 um, y 0 to 36 um), where the decode of the select registers (placed at x 720 um, y 4 to 49
um, beside the ring node) spreads along the bottom row, and at the two western mouths. S42 held the select registers and
their gates in a 40 um column against the fence's west edge, centred on the bit-plane bands, so that the decode would reach
every band from the middle. The select lines then crossed the fence flat at every height, and the fence's middle (x 850 to
900 um) overflowed at every height. The column was dropped.

The worst path at S41's global route is the crossbar class again. Its multiplexer output for the lowest band stands beside
the probe registers (x 966 um, y 45 um), the compare and the change flag at the fence's west edge (x 752 um), and the count
register at the top of the fence (x 804 um, y 393 um), so that the count climbs across every band after the flags are
gathered.

In S43 the flags and the count of the crossbar's change logic are set at the fence's west edge in the middle plane's band,
beside the sample registers, as the plane registers are. Each byte's change flag takes one bit of every plane, and the count
takes every flag, so from the middle band neither crosses more than half the fence. The crossbar class ends at +0.126 ns
after routing (against -0.390 ns on S37 at 7.5 ns), with 785 um of wire (1,283 um), and the overflow falls to single tracks.

The last tracks over capacity in S43 to S46 lie on flat edges, most of them in the gcell row at y 403.2 to 410.4 um, where
the strips open into the main region. The macros' bottom edge stood at 408.24 um, 5 um into that row, so its flat edges kept
two thirds of their tracks just where the strips' nets turn. Neither more rip-up rounds (S45), nor cells inflated where the
placer's estimate was crowded (S44), nor a denser fence that left more room to the main region (S46) removed them.

The first route of S43 ends with its 5 tracks on four flat edges of the gcell row at y 396 to 410 um, under the macros:
three beside ``u_mem3``'s mouth (x 756 to 770 um) and one beside ``u_mem1``'s (x 252 um), on clock, reset-tree and line-data
nets that run along the main region's top row into the strips. The same flow with the south pins moved one pitch east (S43E)
ends with 11 tracks, and one pitch west (S43W) with 51, spread over the crossroads west of the fence (x 550 to 600 um), the
fence's bottom row and the mouths. The main region west of the fence holds about 90% of its area in cells, and each of the
changes above moved the placement enough to move the overflow, so the route has no margin. The target of a global route
without overflow that keeps it with the pins a pitch either way is not met, and stays open with S43's figures.

S56 is S43 with a Metal1 band around each macro for the detailed router (section 4). Its global route is S43's, since the
band is added after it. Clock nets ran through the last overflowing edges of S43, and the slice's tree gave 57 of its nets a
double-spaced rule, so S57 gave that rule to the tree's root alone, as the top does. Its first route ended with 10 tracks.

4 Build of release 1.4
======================

4.1 Slice and top
-----------------

Sign-off DRC of S43 found two markers of the kit's rule M1.e at ``u_mem2``'s pin edge (x 580.02 um, y 418.25 and 433.02 um).

.. code-block:: text

   fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the
   parallel run is more than 1.0 µm is 0.22 um' at (580.02, 418.25) in ela_slice, (580.02, 433.02) in ela_slice

Two tie nets of the macro's BIST pins ran Metal1 0.20 um from the macro's edge, where the router kept its default spacing to
the macro's Metal1 obstruction, which covers the macro whole and so counts as a wide line. A Metal1 band 0.1 um wide around
each macro now keeps the router's wires clear (``flow/ela_slice/lanes.tcl``). It is added in the detailed route stage, so S56
keeps S43's placement and global route, and its DRC passes with the kit's extra rules. The top was then built on S56's views
(T43), with no overflow in its global route, as in release 1.3.

The slice's classes within 0.3 ns at the slow corner after the changes (S56, flow parasitics) are listed below, against
release 1.3's layout timed at 7.5 ns (S37, section 1.2).

========================================== ================= ================= ==========================================
Class                                      S37 at 7.5 ns     S56               Change
========================================== ================= ================= ==========================================
``u_ring_node.g_select`` to ``u_crossbar`` -0.390 ns         +0.052 ns         F1, change registers in the middle band;
                                                                               785 um of wire against 1,283 um
SRAM read, worst memory                    +0.026 ns         +0.193 ns         slice tree rebuilt
``u_packer`` to ``u_mem3`` inputs          +0.058 ns         over +0.3 ns      strip opens 196 um nearer
probe pins to probe registers              +0.163 ns         over +0.3 ns      budget of 5.8 ns
Endpoints below +0.3 ns                    473               260
========================================== ================= ================= ==========================================

Sign-off times S56 at +0.136 ns and T43 at +0.425 ns (its own extraction). At the top the worst class is ``u_sequencer`` to
``u_segment_ctrl``, at +0.389 ns on the flow's parasitics.

4.2 RTL changes and their latencies
-----------------------------------

One RTL change of 1.4 is kept, and every latency at a port stays as release 1.3's. It is listed below.

========================================= ============================================================================
Change                                    Latency
========================================= ============================================================================
change count of ``ela_slice_crossbar`` as unchanged: the same ``change_count`` register at stage 2; the bench and its
a balanced adder tree (F1)                faults pass as before; its first form was proved equal (design review, section 9)
========================================= ============================================================================

The toggled bits formed beside the comparators from the sample and a copy of it one cycle old (S54, S55) would have kept
every latency too, and were not kept for the overflow that they gave. The RTL of 1.4 is frozen at commit d0eba26.

5 Release 1.3 against the 1.4 build
====================================

The figures below come from the sign-off runs of release 1.3 (S37, T41, at 8.0 ns) and of the 1.4 build (S56, T43, at
7.5 ns), both run by ``make signoff SIGNOFF_FLAGS=--record``, and the project's checks of the same runs. Slack is in ns.

======================================== ===================== ===================== ================================
Figure                                   Release 1.3           1.4 build             Note
======================================== ===================== ===================== ================================
Capture period                           8.0 ns                7.5 ns
Setup, func, slow: slice / top           +0.178 / +0.667       +0.136 / +0.425       1.3 at 7.5 ns: -0.390 / +0.181
Setup, func, fast: slice / top           +1.298 / +2.468       +1.158 / +2.263
Setup, shift, slow: slice / top          +4.772 / +2.475       +3.524 / +3.008
Hold, func, fast: slice / top            +0.088 / +0.089       +0.111 / +0.096
Hold, func, slow: slice / top            +0.217 / +0.323       +0.206 / +0.315
Hold, shift, fast: slice / top           +0.088 / +0.089       +0.111 / +0.096
Flat, func: setup slow, hold fast        +0.177, +0.088        +0.135, +0.096        1.3 at 7.5 ns: -0.390 setup
Flat, shift: setup slow, hold fast       +1.071, +0.088        +1.067, +0.096
Slice endpoints below +0.3 ns, slow      473 at 7.5 ns         260                   section 4.1
Workload, capture cycles                 105,577               105,815               105,577 at 8.0 ns on the 1.4 RTL
Workload energy, slice                   27,769 nJ             27,481 nJ             -1.0%
Workload energy, top                     125,070 nJ            123,696 nJ            -1.1%
Workload energy, the top's own part      14,000 nJ             13,772 nJ             -1.6%
Power, slice / top                       32.88 / 148.08 mW     34.63 / 155.86 mW     at each build's period
Power, the top's own part                16.57 mW              17.35 mW
IR drop, slice VDD / VSS                 0.188% / 0.175%       0.162% / 0.152%
IR drop, top VDD / VSS                   0.532% / 0.461%       0.480% / 0.454%
Tap arrivals, slow / fast                13 ps / 17 ps         3 ps / 8 ps
Insertion, slow / fast                   2.784 / 1.136 ns      2.715 / 1.123 ns
Skew, slow / fast                        0.444 / 0.200 ns      0.409 / 0.164 ns
Hold-buffer share, slice / top           0.98% / 0.59%         0.20% / 1.14%
Cell area, slice / top                   415,305 / 509,707     410,992 / 505,889     um2
Wire length, slice / top                 1,701,885 / 3,203,358 1,617,243 / 3,244,977 um
Slice global route, first / after repair 220 / 460 tracks      5 / 8 tracks          target 0, open
Top global route                         0 tracks              0 tracks
======================================== ===================== ===================== ================================

The workload's energy by class in the slice is listed below, in nJ (power times the workload's 844.6 us at 8.0 ns and
793.6 us at 7.5 ns).

======================= ======== ======== ========
Class                   1.3      1.4      Change
======================= ======== ======== ========
clock network           3,204    3,454    +250
registers               10,631   10,599   -32
combinational logic     4,066    3,559    -507
macros                  9,868    9,870    +2
leakage                 6        5        -1
all                     27,769   27,481   -288
======================= ======== ======== ========

By unit, from ``scripts/power_breakdown.py`` on each sign-off run, in nJ:

========================== ======== ======== ========
Unit                       1.3      1.4      Change
========================== ======== ======== ========
line store                 11,591   11,354   -236
packer                     3,863    3,851    -12
clock tree                 3,026    3,276    +250
compactor                  2,775    2,775    +1
crossbar                   2,810    2,695    -115
probe register             1,742    1,573    -169
encoder and comparators    1,595    1,581    -15
ring node                  356      365      +9
========================== ======== ======== ========

The workload runs 0.2% more cycles. The clock tree's energy per cycle rose by 8% with the slice's rebuilt tree, and the
logic's fell by 12%. The macros' energy follows the lines written, which are the same.

6 Global-route margin trials
============================

6.1 Method
----------

S43's five tracks and its margin runs (11 and 51) were single routes of single placements. To tell the effect of a
change from the spread of placements, each trial below was run three times from the synthesized netlist to the first
global route, with the south pins one pitch west (W), where the floorplan puts them (M) and one pitch east (E), eight
threads each (runs S58 to S86). The trials ran at commit 3cbc520, whose ``flow/ela_slice/margin_knobs.patch`` held the
knobs of each trial and whose ``make grt-margin`` applied them to scratch copies of the flow. The knobs were then taken
out again, and ``make grt-margin`` now runs the three routes of the flow as it stands and fails unless all three end
with none. Unset, the knobs left the flow of the 1.4 build as it is, and S58 repeats S43's three routes to the track.
The figures are the tracks over capacity that the first route ends with. A trial keeps the margin only with 0 in all
three.

6.2 Results
-----------

The trials are listed below with the tracks over capacity of their three first routes.

====== ========================= ======= ======= ======= ===============================================================
Run    Trial                     W       M       E       Change against the 1.4 build
====== ========================= ======= ======= ======= ===============================================================
S58    release                   51      5       11      none
S59    pad0                      28      18      14      no cell padding in global placement
S60    overflow05                10      8       29      global placement runs on to 5% density overflow (10%)
S61    routability               68      26      18      routability-driven global placement
S62    untimed                   40      11      23      global route without slack weights on nets
S63    mouthkeep15               24      116     123     15 um of the main region below each mouth kept free in placement
S64    stripopen150              655     503     937     150 um of each strip's mouth open to general logic
S65    lineinstrip               4,445   29      422     each macro's 64 bits of the line register in its strip fence
S66    cmpregion80               8,315   8,252   8,009   comparators fenced against the crossbar fence at 80%
S67    fill76                    537     9       27      crossbar fence at 76%
S68    window8                   70      20      102     crossbar fence from 8 um below the probe pin window
S69    window8fill76             21      19      12      S68 at 76%
S70    probelow                  156     238     168     probe pin window from 1.5% of the height (5%)
S71    window8fill76east150      136     224     17      S69 with the south pins 144 um east
S72    windowpins                25      16      15      S69 with the south pins back in release 1.3's place
S73    windowpins_untimed        14      15      14      S72 and S62
S74    windowpins_routability    15      14      23      S72 and S61
S75    window8pins               23      55      20      S68 with the south pins in release 1.3's place
S76    taller19                  26      47      294     slice 18.90 um taller (outline changed, measure only)
S77    taller38                  76      10      145     slice 37.80 um taller (outline changed, measure only)
S78    window8taller19           31      251     10      S75, 18.90 um taller
S79    window8taller38           66      9       14      S75, 37.80 um taller
S80    window8fill76taller38     26      108     11      S72, 37.80 um taller
S81    wider48                   10      241     41      slice 48 um wider (outline changed, measure only)
S82    window8wider48            11      19      238     S68, 48 um wider
S83    wider96                   6       18      10      slice 96 um wider (outline changed, measure only)
S84    from_metal2               179     386     179     signals routed on Metal2 to Metal4
S85    from_metal2_window8       294     315     578     S84 and S68
S86    from_metal2_windowpins    772     218     211     S84 and S72
====== ========================= ======= ======= ======= ===============================================================

No trial keeps the margin. The best keep each of their three routes within 15 to 25 tracks (S69, S72 to S74), against up
to 51 for the 1.4 build's flow. A macro row on the global router's 7.2 um grid, which would give the gcell row under the
macros its full Metal3 tracks, cannot be placed: the row's bottom edge would stand at 410.40 um and its top at 1,194.88
um, above the core's top row at 1,194.48 um.

6.3 What limits the route
-------------------------

The figures below come from ``scripts/route_cuts.py`` on the placed and globally routed DEFs of the runs named.

- The column west of the crossbar fence. In S58 (M), 672 nets cross x = 560 um and 672 cross x = 650 um below the macro
  row, where Metal3, the only horizontal layer above the rails, has about 860 tracks after its 10% reserve. The largest
  groups run from the crossbar's output registers to the comparators and the encoder (94 at x = 560 um), between the
  comparators' configuration registers and their compare and readback logic (74 and 88), and from the line store's
  macros to the read data register (42). After the repairs, cells take 95% of the area between x = 560 and 720 um, and
  the comparators' configuration registers 21,029 um2 of its 60,955. Fencing the comparators against the crossbar fence
  (S66) fills the rest of the west region further, and the routes overflow along the region's west edge.
- The crossbar fence's rows below the probe pin window. The fence reaches down to the core's edge and the probe pins and
  bit-plane bands start at 60 um. In S67 (W), 209 nets cross x = 850 um with a pin below 60 um, from the probe registers
  and the select decode to AND-OR terms that placement set below the lowest band, against 140 in S67 (M), and S67 (W)'s
  congestion report after its repair has most of its tracks there. A fence that starts 8 um below the window (S68, S69)
  removes this area from the fence's reach. What is then left of the fence's overflow lies in its upper rows, below
  ``u_mem3``'s mouth (S79 W, S80 M).
- The strips' mouths. Each mouth passes 133 to 155 nets of its macro's registers (S58, M) through the 66 um between two
  macros. Every route of the trials ends its first rounds short of tracks and then routes Metal4 off its tracks. Opening
  the mouths to logic (S64) puts more nets through them, and its congestion reports after repair place most of the
  overflow at ``u_mem2``'s mouth.
- Room. With the slice 37.80 um taller (S77, S79, S80) or 96 um wider (S83) the routes end with 6 to 145 tracks, and
  their congestion reports after repair place most of them in the fence's rows and at the mouths. So neither more rows
  alone nor a wider slice of this floorplan gives the margin, and at release 1.3's outline none of these changes does.
- Layers. Without Metal1 as a routing layer the route loses the few horizontal tracks that Metal1 has beside the rails,
  and ends with 179 to 772 tracks (S84 to S86). In S83, 14 of the 18 tracks of its middle route are on Metal1.

The overflow of every trial is a few tracks on each of many edges, spread over the three areas above, and moves with the
pins. What this round left untried was a change of the RTL and a larger outline as a measure of the room needed, which
section 6.4 takes up.

6.4 Second round
----------------

The trials below test the main region's cell density, the gcell rows at its edges and the crossbar's outputs, each routed
three times as in section 6.1 (runs S87 to S104). S89 to S96 and S102 to S104 are variants of the knobs of commit 3cbc520. The others are
edits of a scratch copy of commit e49e3b7, given in the table, and S87 and S88 ran from a netlist of changed RTL. None was
kept, and the flow and RTL of the 1.4 build are unchanged.

====== ========================= ======= ======= ======= ===============================================================
Run    Trial                     W       M       E       Change against the 1.4 build
====== ========================= ======= ======= ======= ===============================================================
S87    toggledlocal              456     981     711     each sample bit's toggle formed at the comparators from a register
                                                         of the previous sample, the crossbar's 128 toggle registers gone
                                                         (RTL), crossbar fence at 72%
S88    toggledlocal64            107     328     30      S87 with the fence at 64.5%, as wide as in the 1.4 build
S89    taller57                  11      141     136     slice 56.70 um taller (outline changed, measure only)
S90    taller76                  193     204     16      slice 75.60 um taller (measure only)
S91    taller95                  31      102     22      slice 94.50 um taller (measure only)
S92    taller113                 10      14      20      slice 113.40 um taller (measure only)
S93    taller113fill65           4       31      8       S92 with the crossbar fence at 65%
S94    taller76fill65            33      270     56      S90 with the crossbar fence at 65%
S95    wider96fill65             14      7       9       S83 with the crossbar fence at 65%
S96    fill65                    32      101     152     crossbar fence at 65%
S97    metal1fence90             43      6       10      S58's placements, routed with 90% of Metal1's capacity taken away
                                                         inside the crossbar fence
S98    metal1fence70             67      10      9       the same with 70%
S99    gcellrow                  147     25      108     macro row on the global router's 7.2 um grid (bottom at 410.40 um),
                                                         the core one row taller at the top
S100   southwide6                151     221     680     south pins six sites apart, up to x = 1,000 um under the fence
S101   southwide4                305     383     138     south pins four sites apart, up to x = 870 um
S102   taller151                 14      10      8       slice 151.20 um taller (measure only)
S103   taller189                 3       4       4       slice 189.00 um taller (measure only)
S104   taller113wider96          13      1       9       slice 113.40 um taller and 96 um wider (measure only)
====== ========================= ======= ======= ======= ===============================================================

No trial of this round keeps the margin either.

6.5 What limits the route after the second round
------------------------------------------------

- Density. After its placement repairs, S58 (M) holds 360,895 um2 of cells on the main region's 408,187 um2 of rows (88%),
  and 50,052 um2 on the strips' 182,400 um2. Registers take 207,018 um2 of the main region: 3,250 scan flip-flops with
  reset of 63.5 um2, the kit's only scan flip-flop. Each net's width and height in the main region, summed over S58 (M)'s
  placement, come to 540,000 um horizontally against about 880,000 um of Metal3 track after its reserve, and to 427,000
  um vertically against about 1,370,000 um of Metal2 and Metal4 track. The horizontal layer is the one that fills.
- Room. With the slice 113.40 um taller (S92), which gives the main region 28% more rows, the first routes still end with
  10 to 20 tracks, and 189.00 um taller (S103, 47% more rows) with 3 to 4, nearly all on Metal1. Their congestion reports
  place most of what is left in the die's bottom gcell row, at the south pins or under the crossbar fence, and in the gcell
  row under the macros. So room alone does not give the margin, and the two edge rows would need fixes of their own.
- Edge rows. In S58's congestion reports the same two rows hold 20 of 64 (W), 2 of 8 (M) and 6 of 11 (E) tracks over.
  With the macro row on the router's grid (S99) the row under it keeps all its Metal3 tracks and still holds 15, 4 and 19,
  so the cause there is the demand of the nets that leave the mouths and turn along the macros, not the partly covered
  gcell. South pins spread east under the fence (S100, S101) take their nets into the fence's bottom rows.
- Metal1. Taking Metal1 from the global router inside the fence (S97, S98) moves its wires to Metal3 and leaves the
  overflow about as it was.
- Crossbar outputs. The RTL trial (S87, S88) takes 128 registers and their nets out of the fence, but its fence narrows at
  the same fill, and at the same width its upper rows still overflow.

At release 1.3's outline, the main region's cells and horizontal wires fill the slice's one horizontal signal layer above
the rails, and the target asks for no edge over capacity anywhere in three placements. No setting, floorplan or placement
change of sections 6.2 and 6.4 reaches it, nor did the one RTL trial or 47% more rows. The item stays in
``signoff/pending`` with the 1.4 build's figures, and release 1.4 goes on from runs S56 and T43 with that item not signed
off (release record, section 4).

7 Not met and not checked
=========================

- The slice's global route is not free of overflow, and the pins' margin runs give 11 and 51 tracks (section 3). None of
  the 47 trials of section 6 keeps the margin. The item stands in ``signoff/pending``.
- The runs at 8.0 ns are zero-delay simulations, and check the interleaving of the two clocks at that ratio, not timing. At
  8.0 ns every setup path of the capture clock has 0.5 ns more than at 7.5 ns, and the crossing bounds stay at 7.5 ns.
- The top's DRC runs without the kit's extra rules above 10,000 cells, as at release 1.3.
- The figures of section 1.4 come from a placement before the clock tree and were not used for decisions.
