Top routing
===========

1. Result
---------

The top now routes. On the rebuilt slice views (run T18) global routing ends with no overflow,
and the detailed router finishes in 36 s with no violation. The final stage finds no antenna or
wiring fault, and the extracted slow corner keeps +0.501 ns of setup slack and the fast corner
+0.108 ns of hold slack. Run T15, the last top run before these changes, overflowed by 962
tracks on the older slice views and was not routed in detail.

2. Floorplan
------------

Six changes were made to the top floorplan and its power grid, and one to global routing:

- Both log memories stand at the west end of the band's west arm, the upper one pin edge
  down against ``u_slice0`` and the lower one mirrored, pin edge up, against ``u_slice3``.
  Their fences face each other across the band as before, with the same members.
- The 512 north probe pins are set in the order of the slice pins that they feed. Those of
  ``u_slice0`` take the spine's west half and those of ``u_slice1`` its east half. In each
  half the pin whose slice pin is highest lies nearest the slice, and the pins come in
  falling order towards the spine's middle, two to a track, one on Metal2 and one on Metal4.
- The rows of the upper spine between the probe windows and the north port buffers are
  removed, so that the probe wires find there no cells, no Metal1 rails and no rail via
  stacks. The placement blockage that held the region to 25% is gone.
- Each rail via stack from Metal1 up to a TopMetal1 strap is two cuts across instead of the
  ten that the strap's width allowed.
- Each east probe buffer gets a diode on its input, set beside it and held through global
  placement like the buffer.
- The TopMetal2 straps of the core grid are the top's supply pins.
- Global routing holds back a fifth of Metal3 instead of a third, and nothing of Metal5,
  which has no cell pins.

The floorplan stage of run T18 placed the memories and fences as this table gives.

==================  ======  =====================  ==================  =========================
Memory              Orient  Box (um)               Fence (um)          Pin registers at pins
==================  ======  =====================  ==================  =========================
``u_log_info``      R0      3.30 to 599.78 x,      y 1353.24 to        83 of 106
                            1379.22 to 1498.00 y   1372.14
``u_log_time``      MX      3.30 to 599.78 x,      y 1326.78 to        83 of 106
                            1202.00 to 1320.78 y   1345.68
==================  ======  =====================  ==================  =========================

The memory halos end at 603.78 um, and the band pins of ``u_slice0`` and ``u_slice3`` start at
613.44 um. The clock pins of these slices, at 516 um, still lie under the memories, and their
clock tap wires reach them on Metal5 in the 2 um between memory and slice. The floorplan check now fails a memory in front of the
band pins and a north probe pin out of order.

3. Causes
---------

3.1 Band pins under the lower memory
....................................

The slice's control, ring and readout pins on the band edge lie at 613.44 to 742.08 um. In run
T15 the lower memory spanned 430.98 to 1027.46 um, so the 135 pins of ``u_slice3`` opened
against its halo, and their wires ran along the slice edge to its end. The report's worst rows
lay there, for example::

    comment: capacity:17 usage:21 congestion:4
    bbox = (424.8000, 1195.2000) - (432.0000, 1202.4000) on Layer -

Trial A3 keeps every other change of this record and moves the lower memory back to its place
of run T15. Its overflow rises from 7 to 706 tracks, 443 of them on Metal5, and the rows at
y = 1195.2, 1202.4 and 1209.6 um sum to 457 units of the west arm's 723.

3.2 North probe order
.....................

The pin placer set the north probes along the spine's north edge in an order unrelated to
their slice pins, and their wires crossed in the top row of gcells. Run T15 had its worst
cell at the north edge::

    comment: capacity:33 usage:42 congestion:9
    bbox = (1087.2000, 2692.8000) - (1094.4000, 2700.0000) on Layer -

Trial A2 keeps every other change and leaves the north probes to the pin placer. Its overflow
is 78 tracks against 7, with 42 units upright in the upper spine and 9 across the north edge
row, where trial E4 has none.

3.3 Upper spine
...............

The upper spine carries the 512 north probe wires over about 1 mm. With its rows kept and
held to 25% (trial A1), the rails stay with their via stacks, and the upper spine sums 173
units of congestion. With the rows removed it has none. The rows beside the probe windows
(1,500 to 1,892 um) keep the logic that the placer puts next to the slices.

3.4 Rail via stacks
...................

pdngen joined each Metal1 rail to each TopMetal1 strap by a stack of ten cuts across, as wide
as the 4 um strap. On Metal2 and Metal4 such a stack closes about eight tracks at every row,
so each strap is a wall for upright wires. In trial E1, 66 of the 116 units of upright
congestion in the lower spine lay in the gcell columns of its three straps (1,072.0, 1,147.6
and 1,223.2 um), with a capacity of 9 tracks against 24 in the columns between::

    comment: capacity:9 usage:12 congestion:3
    bbox = (1072.8000, 1180.8000) - (1080.0000, 1188.0000) on Layer -

Four cuts across (trial E2) cut the overflow from 64 to 50 tracks and two (trial E3) to 21.

3.5 Antennas on the east probes
...............................

The wire from an east probe pin to its buffer crosses ``u_slice2`` on Metal5, about 1 mm, with
no higher signal layer to jump to. Trial E3 routed without a router violation, but its final
stage counted 489 antenna violations, every one on an east probe net, since the flow holds
these nets and antenna repair leaves them alone. The antenna report gives for the first of
them (``probe_e0[10]``) on Metal5::

    Cumulative area ratio:  984.03
    Required ratio:  200.00 (Cumulative area) (VIOLATED)

A diode set at each buffer in the floorplan clears them. Left free in global placement, the
diodes were pulled into the band's east arm and the overflow rose to 681 tracks (trial E4a),
so they are held like the buffers.

4. Trials
---------

Each trial ran the floorplan, placement, clock trees and global routing with its repair, from
the top netlist of run T15. Trials E1 to A3 used the slice views of run S25 with the 135 band
pins moved to their new places, and E5 and E6 the views of the slice rebuilt with those pins
(commit b4a0ee5). Overflow is the router's, in tracks, for Metal1 to Metal5 and in total.
West arm, upper spine and lower spine are sums over the congestion report for those regions,
which do not add up to the total. CTS is the slow setup slack after the clock stage, Global the
slow setup slack after global routing's repair and Hold the fast hold slack after global
routing, in ns. The fast hold slack after the clock stage was +0.10 ns in every trial, and
+0.097 ns in E1. The trials are listed in this table.

=====  ====================================  ===================  =====  =====  =====  =====  ======  =====
Trial  Change                                Overflow M1 / M2 /   West   Upper  Lower  CTS    Global  Hold
                                             M3 / M4 / M5         arm    spine  spine
=====  ====================================  ===================  =====  =====  =====  =====  ======  =====
T15    run T15 (old slice pins)              90 / 162 / 112 /     861    479    37     +0.96  +0.23   +0.10
                                             146 / 452 = 962
E1     memories west, north pins ordered,    0 / 26 / 5 / 33 /    9      30     127    +0.92  +0.25   +0.10
       upper spine rows removed              0 = 64
E2     E1, rail via stacks four cuts across  6 / 12 / 16 / 7 /    41     0      10     +0.98  +0.26   +0.10
                                             9 = 50
E3     E1, stacks two cuts across            7 / 1 / 5 / 4 /      17     0      1      +0.82  +0.19   +0.10
                                             4 = 21
E4a    E3, east probe diodes left free       12 / 368 / 76 /      30     0      529    +0.75  +0.25   +0.10
                                             211 / 14 = 681
E4     E3, east probe diodes held            1 / 1 / 4 / 1 /      9      0      0      +1.00  +0.39   +0.10
       (committed)                           0 = 7
A1     E4, upper spine rows kept at 25%      43 / 59 / 105 /      196    173    9      +0.70  +0.31   +0.10
                                             40 / 54 = 301
A2     E4, north pins by the pin placer      12 / 30 / 22 /       18     42     0      +0.93  +0.25   +0.10
                                             11 / 3 = 78
A3     E4, lower memory as in run T15        82 / 33 / 93 /       723    0      34     +1.02  +0.01   +0.06
                                             55 / 443 = 706
E5     E4 on the rebuilt slice views         6 / 1 / 28 / 1 /     57     0      0      +1.22  +0.39   +0.10
       (run T17)                             23 = 59
E6     E5, a fifth of Metal3 and nothing of  0 / 0 / 0 / 0 /      23     3      5      +1.22  +0.39   +0.10
       Metal5 held back (run T18)            0 = 0
=====  ====================================  ===================  =====  =====  =====  =====  ======  =====

Four more trials on E5 tried to clear the rows between the memories in the floorplan and did
not gain. A hard placement blockage on the two free rows between the fences raised the
overflow to 2,756 tracks, and a 50% blockage to 519, since the cells that the placer sets there
serve the wires that leave both fences. A log memory halo of 2 um, which gives two more rows
between the memories, gave 81. Routability-driven global placement gave the same 59 tracks.

The reserves of E6 were chosen from four more trials on E5. Metal3 at 0.2 alone gave 31
tracks, Metal5 at 0 alone 9, Metal3 at 0.25 with Metal5 at 0 gave 4, and Metal1 at 0.4,
Metal3 at 0.25 and Metal5 at 0.05 together 18. In E6 the congestion report still lists 31
gcells with 36 units, from the router's pass before it assigns layers, where the layer table
gives none.

5. Detailed route
-----------------

E3 was routed in detail with 4 threads, E4 to E6 with 5. The routes and the final stage gave
the figures in this table, from the route, timing repair and final stages of the flow (E5, E6)
or from the route stage and extraction at nominal capacitance (E3, E4).

=====  ===========  ==========  ========  ========  =============  ============
Trial  Route (s)    Violations  Antennas  Wiring    Slow setup     Fast hold
                                          faults    (ns)           (ns)
=====  ===========  ==========  ========  ========  =============  ============
E3     78           0           489       0         --             --
E4     29           0           0         0         +0.93          +0.09
E5     30           0           0         0         +0.52          +0.11
E6     36           0           0         0         +0.50          +0.11
=====  ===========  ==========  ========  ========  =============  ============

In E5 and E6 the timing repair on extracted wires touched 200 and 210 nets, which routed
again with no violation. Run T13, the last detailed route of the top, ended after 18 minutes
with 11,880 violations.

Sign-off's placement, grid, routing, antenna, macros, parasitics, corners, clocks, electrical,
slack, constrained and sdc checks were run on the final DEF of E6, in the copy. The grid check
failed VDD and VSS at first, since neither had a pin where the grid can be fed, and passed all
seven items once the TopMetal2 straps became pins, which left the figures of E6 as they were.
Every other check passed. The slack check gave +0.536 ns of setup, and +0.005 ns of hold in
scan shift at the fast corner (+0.097 ns in the functional mode). The routing, antenna and
slack checks listed the top's pending rows for them as no longer failing.

6. Not checked
--------------

The rail via stacks of two cuts raise the static drop. The flow's own analysis (its default
bump pattern, typical corner, after global routing) gave a worst drop on VSS of 0.64% with two
cuts, 0.55% with four and 0.44% with ten, and on VDD 0.37%, 0.35% and 0.33%, on the layouts of
E3, E2 and run T15. Sign-off's power and drop checks on the final layout of E6, fed at the
TopMetal2 pins, passed with 15.6 mW and a worst drop of 0.31% on each net against the top's
budget of 1%. They count the slices only by what their Liberty views state.

The rows between the two fences are still the fullest place of the die, and the overflow
there depends on the placement: between trials that left the band's west arm as it was, it
moved between 7 and 59 tracks. Without the overflow permission the global route stage ran
through as well, on E5 with 27 tracks and on E6 with 6, and its log shows the routes
planned twice.

The flow's final report still lists 96 data outputs of the memories over their capacitance
limit, which sign-off's electrical check does not fail. Sign-off's DRC and LVS checks were not
run on these routes, nor a whole sign-off of the top.

The runs went through the flow's stage scripts, not through make, in a copy of the repository
with its own build folder.
