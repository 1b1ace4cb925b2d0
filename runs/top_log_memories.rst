Top log memories
================

1. Result
---------

The two 256x48 log memories in the band's west arm now face each other across the middle of
the band, and every cell that serves only one memory and its fence is a member of that fence.
Global routing of the top ends with 962 tracks of overflow (run T15), against 7,476 for the
flow of run T14 on the same netlist and slice views, and 7,651 in run T14 itself. The slow
corner keeps +0.234 ns of setup slack after the stage's repair, where the unchanged flow
missed by 0.552 ns on the log read path, and the fast corner keeps +0.100 ns of hold slack.
About a third of the remaining overflow lies in the band's west arm, where the two fences
overlap and along the lower memory's outer edge, and the rest in the spine and over the upper
slices.

2. Floorplan
------------

The upper memory (``u_log_info``) stands against the west edge and the upper slice with its pin
edge down. The lower memory (``u_log_time``) is mirrored (MX) against the lower slice with its
pin edge up, and moved east until its halo meets the spine, so that the two overlap by 169 um.
The twelve rows between the two halos are shared out: each fence takes the five rows next to
its memory's pin edge, and the two rows between the fences are left to the placer. The upper
fence opens south onto free rows west of the lower memory, and the lower fence opens north onto
free rows east of the upper memory, each as well as at its east end. The floorplan stage of run T15
placed the memories and fences as this table gives.

==================  ======  =====================  ==================  =========================
Memory              Orient  Box (um)               Fence (um)          Pin registers at pins
==================  ======  =====================  ==================  =========================
``u_log_info``      R0      3.30 to 599.78 x,      y 1353.24 to        83 of 106
                            1379.22 to 1498.00 y   1372.14
``u_log_time``      MX      430.98 to 1027.46 x,   y 1326.78 to        83 of 106
                            1202.00 to 1320.78 y   1345.68
==================  ======  =====================  ==================  =========================

After placement and repair, 428 cells are joined to the two fences, 330 of them tie cells. The
tie cells and their nets are held from then on, since the clock stage's repair would otherwise
add new tie cells outside the fences.

3. Cause
--------

Each memory has 158 inputs tied to a constant: the 48 bit-mask inputs and the delay input are
tied high, and the 109 BIST inputs low. The reset inputs of its 48 read data registers are tied
high as well. Placement repair gives each tied pin a tie cell of its own, and none of these was
a member of the fence. Legalization therefore set them all just east of the memory. In the
clock stage of trial B, all 158 tie cells of ``u_log_info`` stood between x = 603 and 656 um,
against the memory's east edge at 599.78 um, and each tie wire ran back west along the fence
to its pin, up to 596 um. Buffers that repair put on the read data stood there too, 24 of
them in trial A2. Together with the data, address and control nets of the fence itself, all of these
crossed the fence's east end.

The fences were also short of room. With both memories stacked pin edge down, each fence had
only the four rows (15.1 um) between its pin edge and the memory or slice below, and it opened
eastward alone. The floorplan stage set 48 of the 106 pin registers of each memory at its pins.
The congestion report of trial B had its worst cells at the east ends of the two fences (x =
500 to 600 um, y = 1,200 to 1,240 um and 1,340 to 1,380 um), with up to 20 tracks more demand
than capacity in one 7.2 um cell, and 5,382 tracks summed over the band's west arm.

Joining the tie cells alone (A2) cut the total to 5,240. Joining every cell that serves only a
memory and its fence, with the tie cells held through the clock stage (A3), cut it to 2,047.
The facing floorplan then gave each fence a second exit along its length, and moving the lower
memory east took the two fences' east ends apart.

4. Trials
---------

Each trial ran the floorplan, placement, clock trees and global routing with its repair, from
the top netlist of commit f267447 and a copy of the slice views taken before the slice was
rebuilt for run S24. Overflow is the router's, in tracks, for Metal1 to Metal5 and in total.
West arm, spine and over slices are sums over the congestion report for those regions, which
do not add up to the total. Place is the worst setup slack after placement, CTS the slow
setup slack after the clock stage and Global the slow setup slack after global routing's
repair, in ns. The fast corner's hold slack after the clock stage was +0.10 ns in every trial.
The trials are listed in this table.

=====  ==========================================  ===================  =====  =====  ======  =====  =====  ======
Trial  Change                                      Overflow M1 / M2 /   West   Spine  Over    Place  CTS    Global
                                                   M3 / M4 / M5         arm           slices
=====  ==========================================  ===================  =====  =====  ======  =====  =====  ======
B      flow of run T14: stacked, pin edges down,   945 / 1,350 /        5,382  3,230  4,603   +0.74  +0.58  -0.55
       four-row fences                             1,409 / 2,226 /
                                                   1,546 = 7,476
A1     tie cells join the fences before repair     7,474                5,404  3,186  3,944   +0.74  +0.53  -0.28
A2     tie cells join the fences after repair      748 / 650 / 1,148 /  3,147  2,844  2,772   +0.74  +0.55  +0.07
                                                   1,624 / 1,070 =
                                                   5,240
A3     every cell serving only a memory and its    569 / 270 / 847 /    1,304  4,929  647     +1.50  +0.91  +0.16
       fence joins it, tie cells held              174 / 187 = 2,047
C1     memories facing, six-row fences, A2         5,265                4,218  2,890  1,386   +0.76  +0.53  +0.25
C2     C1, five-row fences, two rows kept free     6,313                5,394  2,545  1,471   +0.74  +0.51  -1.32
       of cells
C3     C1 with A3                                  1,977                625    6,684  5,795   +1.63  +0.64  -0.94
D1     C3, lower memory moved east to the spine    1,336                239    7,463  5,563   +1.54  +1.02  -0.35
D2     D1, five-row fences, two free rows          1,116                350    547    402     +1.63  +0.98  +0.85
D3     D1 kept 1 um from the spine                 1,393                219    6,402  5,347   +1.63  +0.93  -0.95
D4     D3, four-row fences                         1,183                320    1,493  371     +1.50  +1.04  +0.29
D5     D3, five-row fences (committed)             90 / 162 / 112 /     598    652    381     +1.63  +0.96  +0.23
                                                   146 / 452 = 962
=====  ==========================================  ===================  =====  =====  ======  =====  =====  ======

Run T15 repeated D5 in the project's build, on the slice views of run S24, at commit 348d952,
and gave the same figures. Its floorplan check passed every item, and the early sign-off run
on its placement passed its lock, exceptions, constraints and SDC checks.

In D1 the macro placer rounded the lower memory's origin up, so that its halo reached 0.42 um
into the spine. D3 keeps 1 um in hand.

5. Not checked
--------------

The spine and slice figures swing by thousands of tracks between trials that change nothing
there (D1 against D2, D3 against D5). They come from the upper spine between about 1,500 and
1,900 um, where the north probe wires reach the upper slices' probe windows and wires turn over
``u_slice0`` and ``u_slice1``. Where that region crowds, the north probe inputs into those
slices miss setup after repair (C2, C3, D1 and D3), so a fence size is not judged by one
trial. Run T15's worst remaining cell lies at the north edge of the spine.

The memories' data outputs still exceed their capacitance limit after repair, at 96 outputs in
every trial, B included. The top was not routed in detail, and sign-off's slack and electrical
checks were not run on the new floorplan.

The global routing stage of run T15 was run with the same commands and digests as the make
rule, but not through make: with ``ALLOW_OVERFLOW=1`` the make rule of the top's global routing
also reran the slice's global routing and began its detailed routing, because the slice's
stages count that setting among their inputs and the top's floorplan depends on the slice's
views. That slice run was stopped. The slice's global routing files in the build were rewritten
by it, while its detailed routing, final stage and views are those of run S24.
