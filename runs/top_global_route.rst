Top global route without overflow
=================================

1. The figures compared
-----------------------

The run table gave the top's global overflow as 11 tracks in run T27 and 371 in T31. Both
figures were the last overflow count that the global router printed, but not of the same
pass. In each run the first route on the tracks stalled at 73 to 76 tracks, and the router
started again with the upper layers off their tracks. On that second route T27's last count
was that of its rounds (11 tracks), while T31 printed three more counts of a later pass (411,
383, 371). The final report of each run, after layer assignment, gave the comparable figure,
and nothing since T27 had raised it.

=====  ===========  ==============  =============  ================  ==================
Run    First route  Second route    Last count     Final report      After repair
=====  ===========  ==============  =============  ================  ==================
T27    stalled      off the tracks  228 tracks     6 edges over      13 tracks over
T31    stalled      off the tracks  371 tracks     5 edges over      21 tracks over
T33    ended        none            13 tracks      none              none
=====  ===========  ==============  =============  ================  ==================

The five edges of T31 were these, from its congestion report::

    Horizontal  capacity:27 usage:28   (540.0, 1375.2) - (547.2, 1382.4)   band, west arm
    Horizontal  capacity:27 usage:28   (547.2, 1375.2) - (554.4, 1382.4)   band, west arm
    Vertical    capacity:0  usage:1    (0.0, 86.4) - (7.2, 93.6)           net dbg_out_ready
    Vertical    capacity:0  usage:1    (2253.6, 792.0) - (2263.68, 799.2)  net probe_e13[5]
    Vertical    capacity:14 usage:15   (1029.6, 1195.2) - (1036.8, 1202.4) spine, u_slice3's corner

2. Causes
---------

Each cause was found by global routes of the placed top of T31 and its trials in a session of
their own (a few seconds each), with some nets left out or one setting changed, and by the
congestion report that each wrote.

Edge pins. Two of the five edges were a pin wire that stepped one cell row at the die edge,
over a slice, where no upright layer is open. Routed alone, the nine wires of the east pins
between 619.2 and 626.4 um overflowed by one, and any eight of them did not. Their pins stood
on the nine tracks that the floorplan counted free, 0.5 um clear of u_slice2's Metal5 shapes,
but the global router counts a track within about 0.6 um of a shape as taken. A pin on the top
track of one of the router's 7.2 um cells (for example at 626.22 um) was counted in the cell
above and stepped up to it.

Port buffers. The floorplan set every edge pin's port buffer and diode in its pin's row, but
repair released them with the pin registers, and legalization moved 1,083 of the 1,164 cells,
263 of them into another cell row of the router. Each such wire has to change rows, and the
router took the step where it cost least, often at the die edge over the slice. With the
pins on the tracks that the router counts free and the buffers locked, the edge pin nets and
their buffered nets (1,235 nets) routed alone without overflow.

Clock spacing. The tree builder gave double spacing to half the levels of the top's own trees,
515 nets in T31, most of them in the band and the lower spine. The first route on the tracks
stalled on them, and the router gave up their rule net by net before it started again off the
tracks. With the rule on the root nets alone (340 nets in T33), the first route's count came
down from 73 to 13 tracks and no rule was given up.

Spine edges. The core grid had TopMetal1 straps at 1037.08 and 1226.08 um, 5 um inside the
spine's edges, with a via stack to each rail. These closed upright tracks in the spine's edge
columns, where the wires into the slices' spine pins and the readout and trigger log wires from
the band turn down beside u_slice3's corner. In a trial with every other change and these
straps kept, that column ended two tracks over its capacity, and without them it ended within.

Fallback. Where its rounds end a few tracks short by its own count, the router starts again
off the tracks even when its layer assignment of the first route fits, as it did here (13
tracks by the count, none in the final report). The top now keeps its global routes on the
tracks.

3. Fix and result
-----------------

The floorplan skips tracks within 0.6 um of a slice's Metal5 shape and the top track of each
7.2 um cell for the edge pins, spreads the west pins over the whole corridor (3.0 to 99.5 um),
and sets every port buffer and diode in its pin's cell row, locked. The grid script removes the
TopMetal1 straps within 10 um of a slice, and the rails there are fed from the next strap,
37.8 um on. The tree builder puts double spacing on root nets only, and the top's global
routes keep to the tracks. The east pins now span 210 to 1190 um (390 to 1190 before). The
lines of T33's global route stage are these::

    Total          2541382        441778           17.38%             0 /  0 /  0

with no warning of edges over capacity, no rule given up and no second route, and the
incremental route after repair left no overflow. The results after the final stage are given
in this table, setup at the slow corner and hold at the fast corner from the flow's own report.

=============================  ============  ============
Figure                         T31           T33
=============================  ============  ============
Global route, final report     5 edges       0
Route stage, violations        1             0
ECO and final, violations      0             0
Wiring faults                  0             0
Setup, slow (ns)               +1.01         +0.851
Hold, fast (ns)                +0.10         +0.098
Global wire length (um)        3,750,632     3,715,966
Detailed route, wall (s)       11            54
=============================  ============  ============

The changes cost some area, power and IR drop, as the sign-off runs of T31 and T35 show. With
the double spacing on the root nets only, the tree builder buffered the top's own trees with
more cells (968 ``sg13g2_buf_16`` against 822, 299 ``sg13g2_buf_8`` against 195, and 45
``sg13g2_buf_1``), about 9,500 um2, and the top's cell area in the sign-off command's count rose
from 500,783 to 515,502 um2. Power on the workload rose from 164.5 to 165.6 mW. Without the
straps beside the slices, the top's static drop rose from 0.287 % to 0.598 % on VDD and from
0.278 % to 0.546 % on VSS, both worst at the spine's edges (1037.25, 2668.51 um and 1224.44,
2687.88 um), under the top's share of 1.0 %.

4. The route stage's marker
---------------------------

T29 and T31 ended their route stage with one marker, of kind Beside, on net ``_00277_`` at
(1528.51, 1200.78) um on Metal4. The net is ``u_slice2``'s pin ``wptr[1]``, a Metal4 pin 0.3 um
wide from 1528.17 to 1528.47 um. The second global route put the net's Metal5 and Metal3
wires off the 0.48 um tracks, at x = 1528.51 um, and the detailed router dropped to the pin
from there, so the via's Metal4 landing stood beside the pin and not on it. T33's routes keep
to the tracks, the net comes down at 1528.32 um on the pin's centre, and the route stage ends
with no marker.

5. Layer rule on two slices
---------------------------

The layer check passes on T33: no signal above Metal5, the trunk 2,004 um on TopMetal1 and
2,412 um on Metal5, and 53 um of pin access below. Run T34 built the same top on the views of
slice S26 instead of S33, with seven threads on cores 8 to 14 beside the sign-off run of T33.
Its global route also ended with an empty final report and no second route, the route stage's
second call left no violation (four after the first), and after the final stage it had no
wiring fault, setup +0.740 ns and hold +0.109 ns. Its layer check passes too: no layer fault,
the trunk 1,900 um on TopMetal1 and 2,429 um on Metal5, and 63 um of pin access below.

6. Margin
---------

The west pins take every other track of the corridor, eight to a cell row of the global router,
and stay near its limit. Two trials of run T35 that put a delay cell at the head of each scan
chain before global placement ended with one west wire (row 43.2 um) stepping a row at the die
edge, and the global route stopped. The delay cells went to the ECO stage instead, after the
routes, so the layout of run T35 up to the route stage is that of T33, and its ECO stage put
four delay cells ahead of the heads of the chains 16 to 19 and routed them with no violation.
Its figures after the final stage equal those of T33 in the table above. A third trial set each output
port's buffer by its output pin, which is on the port's net, rather than by its input as the
floorplan does. Its global route ended with no overflow, but its route stage left three shorts
between east probe wires on neighbouring tracks near 235 um, and it was not kept.

7. Not checked
--------------

The floorplan sets each port buffer by its input pin. For the 68 west outputs the pin on the
port's net is the buffer's output, which can stand in the next cell row of the global router.

The readout and trigger log registers that feed u_slice3's corner column stand in the lower
spine, not beside the slice pins that they serve. They were left where the timing-driven
placement put them. Only the flow's timing is given above. The sign-off figures of T33 are in
the release record.
