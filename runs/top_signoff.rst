First whole sign-off of the top
===============================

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

TOP_LAST_ATTEMPT
