Slice global routing congestion
===============================

1. Result
---------

The slice does not route. With the derived 1032 x 1200 um outline, global routing ends with
35,748 tracks of overflow, all of it in the four logic strips below the line store macros and
at their east mouths, and the detailed router still had about 90,000 violations when its
20-minute limit stopped it. A 1190 um slice, the widest that the 7 mm2 die allows, cuts the
overflow to 14,844 tracks, which is still far from a clean route. Keeping general logic out of
the strips made it worse. The cause lies in the floorplan and the layer plan, and no setting of
the flow closes it.

2. Figures
----------

The global router's figures for run S12 (1032 um slice) are listed below, in tracks.

=======  ========  ========  =========  ====================
Layer    Capacity  Demand    Usage      Overflow
=======  ========  ========  =========  ====================
Metal1   12,566    18,451    146.83 %   8,753
Metal2   116,504   76,969    66.07 %    8,831
Metal3   177,655   143,882   80.99 %    8,959
Metal4   171,611   86,247    50.26 %    9,205
Total    478,336   325,549   68.06 %    35,748
=======  ========  ========  =========  ====================

The router also counted 1,404 nets that must cross the edge of the area from (0.0, 108.0) to
(777.6, 1008.0) um, against 739 tracks across it at the flow's settings.

3. Diagnosis
------------

The four 784 um macros take three quarters of the slice's width, and Metal1 to Metal3 are
closed over them. Each 100 um strip below a macro therefore opens only eastward, and its
mouth carries signals on Metal3 alone, since Metal1 holds the rails and Metal2 and Metal4 run
upright. That gives about 230 tracks a strip. At 62% utilization the 240 um logic column east
of the macros holds about half of the cells, so the placer fills the strips with general
logic. The nets that cross x = 785 um after clock tree synthesis were counted: 1,203 nets of
general logic, 143 nets of the SRAM wrappers and 30 nets of the reset and scan enable trees,
against about 920 Metal3 tracks at the four mouths. The congestion map shows no overflow in
the logic column itself.

The design review expected each strip to pass only its own macro's nets (about 140) through
its mouth. That holds only if the strips stay empty, and then the column is too small for the
rest of the logic: about 370,000 um2 of cells would need a column of about 480 um at 65%, a
1270 um slice and a 7.4 mm2 die.

4. Trials
---------

Each trial ran placement, clock tree synthesis and global routing from the same netlist. The
adjustments are the shares of Metal1 to Metal4 held back from global routing.

=====  ======  ======================  =====================  ==========  ==============
Run    Slice   Adjustments             Strips                 Overflow    Crossing nets
=====  ======  ======================  =====================  ==========  ==============
S11    1032    0.9, 0.65, 0.15, 0.15   open                   48,641      1,404 (655)
S12    1032    0.5, 0.3, 0.1, 0.1      open                   35,748      1,404 (739)
S13    1190    0.9, 0.65, 0.15, 0.15   open                   22,378      864 (441)
S14    1190    0.5, 0.3, 0.1, 0.1      open                   14,844      864 (504)
S15    1190    0.9, 0.65, 0.15, 0.15   35% density limit      59,097      2,325 (888)
S16    1190    0.5, 0.3, 0.1, 0.1      20% density limit      34,315      not given
S19    1032    0.5, 0.3, 0.1, 0.1      open, band pins east   32,425      not given
=====  ======  ======================  =====================  ==========  ==============

Run S19 moved the slice's control, ring and readout pins east of the macro column, out of the
lowest strip, which the flow keeps. Setup and hold at global routing are left out of the
table, because the repair on routes that detour round this much overflow is not meaningful
(run S19 read -2.03 ns after it).

The crossing figures are the router's own count for the region that it named, with the tracks
that it counted across that region's edge in brackets. With the strips held to a low density
the trees' buffers and the fence registers' neighbours moved into the column, and more nets
crossed the mouths, not fewer.

5. Fix
------

No fix was made. The flow keeps the 1032 um outline and the looser adjustments of run S12,
and ``ALLOW_OVERFLOW=1`` lets a trial run past global routing, so that the later stages can be
built and timed. Closing the slice needs a change to the floorplan or the layer plan, for
example one of these:

- signals of the slice on Metal5 outside the corridor, which adds a second horizontal layer
  (the routing limit of the slice's sign-off and the layer plan of the specification name
  Metal4 as the highest signal layer);
- macros turned so that their pins face the logic column;
- fewer cells in a slice, through the sample width.

6. Not checked
--------------

Only global routing judged the trials. A 1190 um slice with the strips open was not routed in
detail, and none of the trials were timed past global routing.
