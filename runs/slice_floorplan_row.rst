Slice floorplan with the line store row
=======================================

1. Result
---------

The slice routes. The four 512x64 macros stand in one row along the north edge, turned R90 so
that their pins face east, and the byte crossbar is fenced at the east end of the main region
below them. With its output registers set by bit plane, global routing ends with 38 tracks of
overflow (run S21), against 35,748 for the column floorplan (run S12) and 1,557 for the first
row floorplan without the crossbar fence (trial t14). After the stage's repair the slow corner
keeps +0.07 ns of setup slack and the fast corner +0.05 ns of hold slack, and the detailed
route ends with no violations after 8 min 53 s (run S22). Every supply pin of every macro now
has vias, and the top's east probe pins meet the slices' probe windows.

2. Floorplan
------------

The main region below the macro row is 400.46 um tall. Each macro is followed on its pin side by
a strip 58.08 um wide, which holds the macro's own register fence and opens south into the main
region. The probe pins take the east edge from 60 to 394 um, beside the main region.

The crossbar fence holds the probe registers, the select decode, the AND-OR array and the
crossbar's sample, toggled, changed and count registers. Its members are found as the
combinational fan-in of the crossbar's registers and the registers behind the probe pins,
5,426 cells and 82,005 um2. The fence is filled to 72%, which makes it 284.6 um wide (x 744.5 to
1029.1 um). Buffers, tie cells and tree buffers that drive members of the fence alone join it
after each step that adds them, since legalization would otherwise push them out.

The probe pins are ordered by bit plane: bit k of each of the 32 probe bytes, for k from 0 to 7
upward. The 16 sample and 16 toggled registers of each plane are set at the fence's west edge in
that plane's height and held there through global placement.

3. Trials
---------

Each trial ran the floorplan, placement, clock trees and a global route without the repair that
follows it, from the netlist of commit d6b1168. Overflow is given for Metal1 to Metal4 and in
total, in tracks. Place is the worst setup slack after placement, CTS the slow setup and fast
hold slack after the clock stage, in ns.

=====  ====================================================  ============================  =======  ==============
Trial  Change                                                Overflow M1 / M2 / M3 / M4    Place    CTS
=====  ====================================================  ============================  =======  ==============
t14    row floorplan, crossbar not fenced (earlier trial)    685 / 27 / 795 / 50 = 1,557   +0.51    +0.44 / +0.10
A1     one fence at 80%, probe pins in port order            2,919 / 2,599 / 3,832 /       +0.42    +0.34 / +0.10
                                                             1,532 = 10,882
A2     cells that drive the fence join it                    933 / 78 / 1,499 / 117 =      +0.51    +0.45 / +0.09
                                                             2,627
A3     probe pins by bit plane                               688 / 377 / 1,707 / 189 =     +0.51    +0.42 / +0.10
                                                             2,961
A4     16 byte columns of 12 um                              legalization failed           --       --
A5     8 columns of two bytes                                16,147                        +0.68    +0.55 / +0.10
A6     8 plane bands fenced apart                            7,490                         +0.27    +0.42 / +0.10
D1     one fence at 65%, bit planes                          233 / 14 / 579 / 17 = 843     +0.51    +0.43 / +0.10
D2     8 plane bands at 65%                                  7,929                         -0.07    +0.37 / +0.10
D3     one fence at 65%, port order                          380 / 54 / 635 / 98 = 1,167   +0.51    +0.43 / +0.10
E1     D1 with output registers set by plane                 86 / 27 / 174 / 13 = 300      +0.51    +0.46 / +0.10
E2     E1 at 72%                                             46 / 26 / 41 / 2 = 115        +0.51    +0.37 / +0.10
E3     E2 with the macro row on the router's 7.2 um grid     80 / 14 / 129 / 7 = 230       +0.50    +0.42 / +0.10
F1     E2 as committed, registers within their plane band    11 / 0 / 27 / 0 = 38          +0.68    +0.57 / +0.10
=====  ====================================================  ============================  =======  ==============

Runs S21 and S22 are the flow's global and detailed route stages on the committed floorplan
(trial F1's). Trial E2 went through the same two stages before. Their report lines are shown
below.

::

    S21  Metal1           16268          2243           13.79%             2 /  0 / 11
         Metal3          178719        101620           56.86%             2 /  0 / 27
         Total           480357        233007           48.51%             4 /  0 / 38
         Slack slow  setup  +0.070 ns
         Slack fast  hold   +0.048 ns

    S22  Router violations: 0

    E2   Total           480249        237357           49.42%             5 /  4 / 115
         Router violations: 0

4. Cause
--------

The first row floorplan (trial t14) left the crossbar to the placer, which stretched its
50,700 um2 AND-OR array over about 250 um of the main region, and 740 of its nets crossed the
cut at x = 860 um. Fencing the array at 80% (A1) first failed for another reason: the port
buffers of the probe pins are not members, so legalization set them in u_mem3's strip above the
fence, and every probe bit ran up through the strip's mouth and back. With those cells joined
to the fence (A2), the overflow stayed inside it, on crossbar nets alone (2,635 nets in the
overflowed cells, against 95 from u_mem3's strip).

The array holds one 32-to-1 byte multiplexer per output byte, and each uses every probe bit and
32 decoded select lines. Left free, the placer gathered the logic and the registers of each
output byte in a row of the fence, so every row took all 256 probe bits and its decoded selects
ran along it. Upright cuts through the array then carried up to 1,063 nets (A3) against about
850 Metal3 tracks. Ordering the pins by bit plane alone did not change that (A3), nor did fences for
byte columns, which are narrower than a 16.8 um scan flop at one byte each (A4) and crowded at
two (A5), nor fences for plane bands, which stranded each byte's decode away from its planes
(A6, D2).

The array is also denser than four layers carry: at 65% instead of 80% the same fence fell
from 2,961 to 843 tracks (A3, D1). Setting each plane's output registers at the fence's west
edge in the height of its probe pins made each plane's share of the array settle in its own
band, so that probe bits run along their bands and only the decoded selects run across them.
The overflow that the congestion report places in the fence fell from 573 to 26 (D1, E1). At 72% the fence leaves more room
to the general logic west of it (E2), which then carried most of what remained.

5. Supply pins
--------------

After R90 each macro's VDD! pin covers only the 38.8 um band beside its pin edge, and the core
grid's TopMetal1 straps missed that band on three of the four macros. Each band now gets a VDD
strap of its own on TopMetal1, placed from the macro's pin shapes where it keeps the most room
to the core straps (17.9 to 18.8 um). The floorplan stage counts the vias from Metal4 on every
supply pin of every macro and stops when a pin has none. A Metal5 obstruction over the corridor
keeps the macros' via stacks out of it while the grid is built, so the bars under the corridor
(8 of 68 on VDD! and VSS!, 8 of 64 on VDDARRAY!) are reached through the same pin's bars below
it. The floorplan stage of run S21 reports the counts in this table.

====================  ========================  ========================  ========================
Macro                 VDD!                      VDDARRAY!                 VSS!
====================  ========================  ========================  ========================
u_mem0                68 vias on 60 of 60 bars  112 vias on 56 of 56      180 vias on 60 of 60
u_mem1                128 vias on 60 of 60      112 vias on 56 of 56      120 vias on 60 of 60
u_mem2                68 vias on 60 of 60       56 vias on 56 of 56       180 vias on 60 of 60
u_mem3                68 vias on 60 of 60       112 vias on 56 of 56      180 vias on 60 of 60
====================  ========================  ========================  ========================

Before the change, VDD! of u_mem0, u_mem2 and u_mem3 had 8 vias each, all on the four bars that
cross the macro's middle, and none on its band.

6. Top
------

The slices' probe windows land at die y 818 to 1139 um for both lower slices. The top's east
probe pins are now ordered by the height of the slice pins that they feed, and spread over a
span centred on that window, as far as u_slice2's top allows, until they take half of its free
Metal5 tracks (410 to 1190 um). Each east port's buffer is set in the lower spine at its pin's
height, where the climb to the slice pin falls. Logic in the upper spine above the north
windows is held to 25%, since the 512 north probe wires now run down its whole height to the
windows by the band. Trials TA to TE were judged at global routing on views of trial D1's clock
stage, and run T14 on views of the committed slice's clock stage. Over u_slice2 is the upright
overflow of wires that turned over that slice.

=====  ===============================================  ======  =====  =====  ======  ===========
Trial  Change                                           Total   Upper  Lower  Centre  Over
                                                                spine  spine          u_slice2
=====  ===============================================  ======  =====  =====  ======  ===========
T13    two tracks apart over 10 to 1190 um, before      8,476   77     227    41      3,309
TA     every free track of the window, repair buffers   37,418  9,109  4,597  655     11,655
TB     25% in the upper spine                           29,520  219    6,131  548     12,892
TC     east port buffers in the spine                   11,665  215    374    46      4,080
TD     two tracks apart, centred                        7,976   513    204    22      457
TE     half of the free tracks, centred                 7,963   335    101    11      514
T14    TE, pins inside the die, 40 um of full density   7,651   223    129    17      444
       along the north edge (committed)
=====  ===============================================  ======  =====  =====  ======  ===========

Totals are the router's. The parts are sums over its congestion report, which do not add up to
the total. Run T13 is the top's global route before the change, at commit d6b1168 on the column
slice's views. Pins that filled every free track of the window overflowed the router's Metal5
rows over u_slice2, and wires turned upright over the slice (TA to TC). Run T14 placed with
+0.74 ns of setup slack and kept +0.59 ns after its clock stage.

7. Not checked
--------------

The top was not routed in detail, and its spine still overflows at the top of the north
windows, along the north edge and below the band, about as much as before the change. The
band's west arm, by the log memories, keeps most of the top's overflow. The lowest east probe
wires climb about 400 um in the lower spine, since u_slice2's top cuts the span short. The
slice's views for the top and its routed figures have not been through sign-off.

8. Final stage of the routed slice
----------------------------------

The final stage on S22's route (run S23, commit 7674ab5, eight threads) found no antenna
violation and no wiring fault, and wrote the GDS and the slice's routed views. Its lines on
extracted wires were these.

::

    Router violations: 0
    Antenna violations: 0
    Wiring faults: 0
    Slack slow  setup  +0.018 ns
    Slack slow  hold   +0.181 ns
    Slack fast  setup  +1.043 ns
    Slack fast  hold   +0.104 ns
