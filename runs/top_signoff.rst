Whole sign-offs of the top
==========================

1. Result
---------

The routed top of run T24 went through the sign-off command in three attempts. The first
attempts found four faults of the project, each fixed before the next: unlisted clock-domain
crossings, slices misplaced in the GDS, a stale slice sign-off, and the slice RTL's assertions
in the top's gate simulation. A fifth item, the kit's extra DRC rules on the whole die, ran out
of memory and is left out as a release run leaves it out. The last attempt's verdict is given
in section 4.

2. Faults found
---------------

The first attempt, at commit 9236216 (T24's layout), reported these lines among others.

::

    FAIL  crossings    1 of 3 items passed, 218 s
            fail unlisted/func: 671 crossings with no [[crossing]] entry: ...
            fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ...
    FAIL  lvs          1 of 3 items passed, 316 s
            fail gds/cells: 6 cells differ between the GDS and the database: u_slice1 (ela_slice)
            is not at (1747.68, 2100.00) in the GDS, ...

The top's configuration listed only its reset inputs. The FIFO pointers, the FIFO words, the
capture reset as the debug domain receives it, the slices' reset pins (synchronized inside the
slice) and the scan inputs are now listed with their schemes, and the check passes 7 of 7.

The GDS merge read the slice's LEF by a relative path, which the reader takes from the DEF's
folder. It did not find the file, said nothing, and placed the slice's GDS with its orientation
about the cell's corner, so three of the four slices lay outside their places (``u_slice1`` at
715.68 um instead of 1747.68 um). The merge now takes every LEF path as absolute and stops on a
missing one, the slice's LEF carries ``ORIGIN 0 0``, and the top's GDS holds the four slices
where the layout has them (``m90 2263680,1500000`` for ``u_slice1``).

The second attempt, at commit 732c761, passed every check up to the decks but these.

::

    FAIL  gatesim      0 of 24 items passed, 347 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
            ela_slice_line_store.sv:113: Assertion failed in ela_tb.dut.u_u_slice0.u_line_store
    ERROR lvs          11 of 12 items passed, 744 s
            error inside/ela_slice: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

At the top the slices are simulated from their RTL, whose two immediate assertions fire in the
first cycles from a random start, before reset has acted. The slice's routed netlist now stands
for it in the top's gate simulation, which then passes 24 of 24 items. The slice's GDS had been
merged again, with new dates, after its own sign-off, so the top could not find a sign-off of
that file. The slice was signed off again on it (SIGNOFF PASS), and the merge now writes no
dates, so that the same layout gives the same file.

The extra rules of the kit's deck ran for 45 minutes on the whole die and held 40 GB of the
machine's 47 when the run was stopped. A release run leaves them out above 10,000 cells, and
the configuration now does the same. The slice passes them in its own sign-off.

3. Figures of the second attempt
--------------------------------

The checks that the second attempt completed gave these figures.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Setup, hold (top's own paths and ports)     45 of 45 items pass
Bench, coverage, mutants                    16 of 16, 3 of 3, 2 of 2
Static IR drop                              pass, supplies on TopMetal2 pins
Routing, antennas, grid, placement          pass
Crossings, equivalence, rtl                 pass
==========================================  ==================================

4. Last attempt
---------------

The third attempt, at commit 62fccc0 on the layout of T24, ran every check with ``--record``
and ended with 29 checks passed and DRC failed.

::

    PASS  slack        45 of 45 items passed, 234 s
    PASS  lvs          11 of 11 items passed, 1277 s
    FAIL  drc          3 of 4 items passed, 1382 s
            fail rule/M5.e: 47 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is
            wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at
            (1314.83, 492.45) in ela_top, (1314.83, 537.40) in ela_top, (1333.60, 610.47) ...
    PASS  gatesim      24 of 24 items passed, 1536 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ela_top (not signed off): 29 passed; failed: drc

Each M5.e marker lies between a top Metal5 wire that crosses ``u_slice2`` (for example a wire
from 1229.2 to 2261.9 um at y 492.14 to 492.34 um) and one of the slice's via pads under its
TopMetal1 straps, 3.65 um wide, 0.215 um away where 0.24 um is needed. The slice's abstract
gives these pads to the router as Metal5 obstructions, and the router keeps to them only the
default spacing of 0.21 um.

The abstract's Metal5 obstructions are now 0.03 um wider on every side. Run T25 took the top
again from the floorplan to GDS on these views, in a scratch copy of the build at six threads:
global route with 11 tracks of overflow, detailed route and ECO with no violation, slow setup
+0.674 ns and fast hold +0.096 ns after the final stage. The sign-off command's DRC alone on
T25's GDS passed every rule of the main deck (739 s). A whole run on T25 followed, from that
scratch copy, where the lock check had no reference to compare and was not applicable:

::

    FAIL  electrical   17 of 19 items passed, 179 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_slice3/scan_en 2.68 ns (at most
            2.342), pin_diode_1542/A 2.615 ns (at most 2.507)
    PASS  drc          4 of 4 items passed
    PASS  lvs
    SIGNOFF FAIL ela_top (not signed off): 28 passed; failed: electrical

Its setup slack was +0.728 ns, its hold slack +0.080 ns in func and +0.015 ns in shift at the
fast corner, and its drop 0.28% on each supply. The scan enable net into ``u_slice3`` and one
diode on it are slower than their limits there; in T24 the same check passed. A clean CI
build of commit 62e18dc at eight threads ended its final stage with the same figures as T25
(+0.674 ns slow setup, +0.096 ns fast hold, no router violation), so T25 stands for the layout
that the committed flow builds.

The run's figures are listed in this table and recorded in ``runs/signoff.csv``.

============================================  ==================================
Figure                                        Value
============================================  ==================================
Setup, slow corner (top's own paths, ports)   +0.645 ns
Hold, fast corner, func / shift               +0.103 ns / +0.038 ns
Static IR drop, VDD / VSS                     0.457 % / 0.328 % (limit 1 %)
Power on the workload, slices included        164.3 mW
Lines, branches covered                       100 %, 98.8 %
Mutants caught                                28 of 30, 19 of 20
Clock-pin slew at the typical corner          40 ps (limit 150 ps)
============================================  ==================================

5. Runs T26 and T27
-------------------

The scan enable tree placed each buffer at the centre of its loads and took a slice's
``scan_en`` load at the slice's centre, 600 um from its pin, so the branch into ``u_slice3``
ended on a long wire. Each slice's pin now gets a buffer of its own in the band, 10 um off the
pin, which the tree then takes as a load where it stands (run T26, commit e2a4f72). The
sign-off command's slack and electrical checks alone on T26 passed, with the two slews of T25
gone. Run T27 (commit 85f9b6d) added the trunk's layer ranges and the route-mending pass
(``top_trunk_layers.rst``), and its whole run, on a build of both levels at eight threads from
an empty build folder, passed.

::

    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  lvs          11 of 11 items passed, 526 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 878 s
    SIGNOFF PASS ela_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice of this build is the layout of run S26, file for file, and its whole run on it gave
SIGNOFF PASS with 29 checks again. The figures of T27's run are listed in this table and
recorded in ``runs/signoff.csv``.

============================================  ==================================
Figure                                        Value
============================================  ==================================
Setup, slow corner (top's own paths, ports)   +0.523 ns
Hold, fast corner, worst of both modes        +0.014 ns (shift, ``scan_in[16]``)
Static IR drop, VDD / VSS                     0.287 % / 0.277 % (limit 1 %)
Power on the workload, slices included        163.9 mW
Lines, branches covered                       100 %, 98.8 %
Mutants caught                                28 of 30, 19 of 20
============================================  ==================================

The worst hold path runs from the scan input port ``scan_in[16]`` through its port buffer to a
debug FIFO register in shift mode, with 14 ps to spare. In func the worst hold slack is
+0.370 ns at the fast corner.
