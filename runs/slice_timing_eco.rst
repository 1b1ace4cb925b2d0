Slice timing at sign-off's capacitance, and the ECO stage
=========================================================

1. Result
---------

The slice's whole sign-off of run S25 missed setup at the slow corner by 0.273 ns, on three
endpoints of the crossbar's change count, where the flow had shown +0.018 ns. The flow now
estimates and extracts with the capacitance factors that sign-off applies, and a scripted ECO
stage repairs the routed layout on its extracted parasitics. Run S26 ends at +0.130 ns of setup
slack at the slow corner and +0.101 ns of hold slack at the fast corner, with no router
violation, antenna violation or open.

2. Cause
--------

Sign-off extracts with the kit's rules and then scales the capacitance of the SPEF, 1.12 times
at the slow corner and 0.88 times at the fast corner (``*C_UNIT 1.12 PF``). The flow used the
nominal values for its estimates and its extraction, so its last repair worked against loads
12% too small. The failing paths start at a select register of the ring node, run through the
select decode and the AND-OR array of the crossbar fence, and gather the eight bit planes of a
byte into the change count. They cross the fence's height, and a single small gate drove each
long wire (S25 sign-off report):

::

    4  114.2770  0.3197  0.6767  2.2970 v u_ring_node.g_select[8].probe_byte[3]$_DFF_PP1_/Q
    3   99.8961  0.6341  0.6942  2.9912 ^ _14854_/Y (sg13g2_inv_1)
    ...
                                -0.2732   slack (VIOLATED)

3. Changes
----------

- The wire estimates of every stage scale the platform's layer capacitance by the same factors
  as sign-off, per corner, and the final stage writes a SPEF for each corner (``final_slow.spef``,
  ``final_fast.spef``) next to the nominal one. The slice's timing views are written from the
  SPEF of their own corner.
- A new stage, ``5_eco``, extracts the routed layout in a session of its own (extraction drops
  the router's patches from the database), reads the corner SPEFs, repairs setup and then hold
  with 0.05 ns margins, legalizes, and routes again every net of a new, resized or moved cell
  and every net that the wiring check faults.
- The final stage counts wiring loops apart from opens. One loop remains on net ``_05113_`` at
  the output pin of an ``sg13g2_nor2_2`` (Metal1, 830.88 um, 190.68 um): the router closes a
  ring through the pin shape, and routing the net again gives the same ring. It is neither an
  open nor a short.
- The slice's control, ring, readout and test pins moved from 567 to 760 um along the south
  edge to 613.44 to 742.08 um, two Metal4 tracks apart, so that the top's log memories can stand
  at the west end of the band without covering them. The clock pin stays at the middle.

4. Figures
----------

The table gives the slow corner's setup slack and the fast corner's hold slack of each stage.

=================================  ==========  ==========  ==========  ======================
Stage                              S25 setup   S26 setup   S26 hold    Note
=================================  ==========  ==========  ==========  ======================
Clock tree stage, estimated        +0.43       +0.352      +0.100
Global route, after repair         +0.070      -0.159      +0.044      overflow 38 and 220
Detailed route, extracted          +0.018      -0.340      +0.097      S25 at nominal RC
After the ECO stage                --          +0.130      +0.101      8 cells resized, 2
                                                                       hold buffers, 25 nets
Sign-off, extracted                -0.273      +0.182      +0.097      S25 at f491e3a, S26
=================================  ==========  ==========  ==========  ======================

The ECO stage's detailed route took 14 s and left no violation. Design area after the stage is
1,014,534 um2 with the macros.

5. Not checked
--------------

Sign-off's own extraction and timing gave +0.182 ns of setup and +0.097 ns of hold (run S26,
``slice_signoff.rst``), so the flow's final figures fell within 0.05 ns of sign-off's. The
global route of S26 overflowed by 220 tracks before detailed routing cleared them, against 38
in S25, most of it at the new south pins (up to 142% near 619 um, 43 um); the router
converged in about 10 minutes at eight threads.
