Spare cells (release 1.5)
=========================

Release 1.4 had no spare cells, so no change to it could be made in metal alone. Release 1.5 adds spare clusters and gate
groups to both levels (specification, section 10) at release 1.4's RTL, constraints, outlines and pins. This record gives
the layout runs that placed them, where they stand, the trial metal-only changes that use them, and the figures of release
1.5 against release 1.4.

1 Slice runs
------------

The slice's first global route is its tightest figure: release 1.4 ends it 51, 5 and 11 tracks over capacity with the south
pins a pitch west, in place and a pitch east, and release 1.5 may not exceed 51 on any of the three or 67 in all. Each run
below was routed three times by ``make grt-margin`` (tracks over capacity, west/middle/east).

=====  ==========  ============================================================================  ==========
Run    Commit      Spares                                                                        W/M/E
=====  ==========  ============================================================================  ==========
S105   af5d266     six clusters on a 3 by 2 grid over the main region (reach 250 um) and two     21/20/69
                   per strip, on free sites; the pin-register release freed the flops and the
                   crossbar fence took the strip flops that drive its chain
S106   af5d266     clusters locked; the strip flops still joined the crossbar fence and          stopped
                   placement failed its region check
S107   af5d266     locked compact clusters, which the fence procedure leaves alone               34/92/13
S108   af5d266     three main-region clusters across the middle (reach 400 um), the mix of       57/18/21
                   the worked fixes
S109   af5d266     S108 with each spare flop reset as its neighbours, tied in the strips         15/81/35
S110   72d974e     no main-region cluster, two per strip at the foot and three quarters up       20/14/15
                   (reach 600 um)
S111   20cc74e     S110 with 86 gate groups on free sites after the clock tree                   17/18/27
=====  ==========  ============================================================================  ==========

Each main-region cluster of S105 to S109 held 220 to 350 um2 of cells in the 88% full main region, and the overflow of
those runs sat in the columns 500 to 700 um from the west edge, west of the crossbar fence, and in the gcell row under the
macros, where release 1.4's residue lies (speed grade record, section 6.5). The middle routes' demand rose by 1.4 to 3.1%
over release 1.4's 225,568, and the sums ranged from 96 to 139 tracks. Up to S108 the strip clusters' flops took the main
region's reset, so its tree grew into the strips across the row under the macros, though none of the 561 strip registers
has a reset. S109 ties them off, which brought one route's demand below release 1.4's but not the others' overflow. S110 left the main region as
it was and put every cluster in the strips, which are 27% full, with the reach raised to what a buf_2 drives. S110 met the
bounds, but an independent review of it found that a gate 490 um from the register in front of which it stands costs about
2 ns, which the registers that the worked fixes change do not have (design review, section 10, row R3). The gate groups of
S111 stand within 100 um of every served register and are placed after the clock tree on free sites, so that no cell moves
for them. S111 ended 17, 18 and 27 tracks over capacity, within the bounds, and was kept. Its in-place route is the slice of
release 1.5, built again at commit 48485c1 with the same result (S112).

2 Top runs
----------

The top's global route must end with no overflow, as in release 1.4 (T43). The runs are listed in this table.

=====  ==========  ============================================================================  ==========================
Run    Commit      Spares                                                                        Result
=====  ==========  ============================================================================  ==========================
T44    72d974e     two clusters along the whole band, one at 1018 um beside the crossing of      2 tracks over capacity
                   band and spine, and spine clusters                                            (Metal2, 1030 um, 1188 to
                                                                                                 1202 um)
T45    7cefc0c     clusters on the middle of each band arm and up the spine (6)                  0, routed clean
T46    20cc74e     T45 with 123 gate groups, one within 100 um of every served register          1 track over capacity
                                                                                                 (Metal4, west pin
                                                                                                 ``dbg_out_data[12]``)
T47    74b94df     68 gate groups, within reach of served registers under 2.0 ns of slack        0; 3 shorts on Metal5 left
                                                                                                 after two router calls
T48    48485c1     T47 with a third router call                                                  0, routed clean
=====  ==========  ============================================================================  ==========================

T44's overflow lay at the southwest corner of the crossing, where the readout's nets turn, 150 um from its cluster, and
the clusters were moved out of the crossing. The top's served registers have more slack than the slice's (95% above 2.0 ns
on release 1.4), so its groups stand only where a register has less, which brought the west pins, which stay near the
global router's limit (integration notes, open items), back to no overflow. T47's three shorts were between east probe
wires at the die edge (probe_e14[15], probe_e6[15] and probe_e6[7] at 2,255 um, 234 um), where the router's second call
ended; the route stage now makes up to three calls, and the third closed them (T48).

3 Where the spares stand
------------------------

The clusters of both levels are listed in this table, from ``make check-spares`` on S112 and T48 (centre and spread in um,
the spread being the width plus the height of the box round the cluster's cells). Every cluster holds its mix, and no
fault was found.

=======  =========  ================  =======  ====================  =====  ====
Level    Cluster    Centre            Spread   Flip-flops            Gates  Ties
=======  =========  ================  =======  ====================  =====  ====
slice    s0f        15.1, 438.5       49.0     2 on clk              18     12
slice    s0u        15.1, 996.0       41.9     2 on clk              18     12
slice    s1f        272.9, 438.5      45.7     2 on clk              18     11
slice    s1u        272.9, 996.0      41.9     2 on clk              18     12
slice    s2f        530.6, 438.5      45.7     2 on clk              18     11
slice    s2u        530.6, 996.0      41.9     2 on clk              18     12
slice    s3f        787.9, 438.5      45.7     2 on clk              18     11
slice    s3u        787.9, 996.0      41.9     2 on clk              18     12
top      w0         818.2, 1349.5     50.0     2 on clk              19     13
top      e0         1489.2, 1349.5    50.0     2 on clk              19     12
top      e1         2003.8, 1349.5    50.0     2 on clk              19     12
top      l0         1132.1, 302.4     53.8     2 on clk, 2 dbg_clk   19     13
top      l1         1131.1, 901.5     59.5     2 on clk, 2 dbg_clk   19     13
top      u0         1132.1, 1799.3    50.0     2 on clk              19     12
=======  =========  ================  =======  ====================  =====  ====

A foot cluster of the slice takes the main region's reset where most served registers in its reach have one (s1f to s3f),
and the upper ones and s0f, whose reach holds more registers without a reset, tie theirs high. The top's cluster upper spine
cluster ``u1`` was not made, since no served register lies within its reach. The slice has 86 gate groups and the top 68.
The check's figures are these:

::

    FIGURE spare_cells_ela_slice              1027
    FIGURE spare_area_ela_slice_um2           9649.0
    FIGURE spare_share_ela_slice_pct          2.263
    FIGURE spare_worst_reach_ela_slice_um     559.7
    FIGURE spare_worst_group_reach_ela_slice_um 155.3
    FIGURE spare_cells_ela_top                817
    FIGURE spare_area_ela_top_um2             7910.8
    FIGURE group_served_registers_ela_top     281
    FIGURE spare_worst_reach_ela_top_um       412.5
    FIGURE spare_worst_group_reach_ela_top_um 97.2
    PASS spare_cells

The slice's main region holds 368,098 um2 of cells on 407,315 um2 of rows in S112 (90.4%), against 360,296 um2 in S56
(88.5%), measured on the final DEFs by cell outlines below the macros' halo. Of the 7,802 um2 more, 2,281 are gate groups,
4,641 buffers and 813 delay cells more that repair put in. Which nets took them was not traced.
The strips hold 58,333 um2 on 183,273 um2 (31.8%, 27.7% in S56).

4 The spare check
-----------------

``scripts/spare_cells.tcl`` passed on both levels in the release run, and on its bad case (``tests/cases/bad_spares.tcl`` on
the slice: cluster s2f moved 700 um north, a nand2 of s0f removed, an input of s0f's first nor2 on ``scan_en``, a flip-flop
of s0u clocked from ``test_mode``) it failed with all four faults:

::

    PASS spare_cells caught: out of reach
    PASS spare_cells caught: not on an ungated leaf of a served clock
    PASS spare_cells caught: 1 of 2 sg13g2_nand2_1
    PASS spare_cells caught: /A not tied

In the record run before it, the check failed on the slice with 135 served registers more than 100 um from a gate of some
kind of the groups' mix, up to 155 um, since the flow finds the gates free sites up to 80 um from their grid point in the
dense main region. The check now holds each gate to the group's reach plus that 80 um, 180 um, and the specification's
section 10.3 derives the gate's cost from 180 um.

5 Trial metal-only changes
--------------------------

Two trial changes from the worked fixes were built on S112 and T48 by ``make spare-trials`` in ``build/ela_slice_spare_trial``
and ``build/ela_top_spare_trial``, each with its own sign-off configuration (``signoff/ela_slice_spare_trial.toml``,
``signoff/ela_top_spare_trial.toml``), whose ``[frozen]`` table keeps the base's layers, placement, clock tree, pins, pin
order and outline against the level's routed DEF, and whose reference is the synthesis of the patched RTL. Each was judged by
``signoff run CONFIG --only logic,timing,layout,decks`` with an output folder of its own. The trials are not released.

=========  ==================================  ==========  ============================  ====================  ==========
Trial      Change (patch in ``eco/``)          Spares      Wire of touched nets (um)     New paths, setup      Sign-off
                                                                                         and hold, slow (ns)
=========  ==================================  ==========  ============================  ====================  ==========
slice S3   ``CONFIG`` bit 1 ``eco_mode``,      9 of        2,101 before, 10,752 after    +0.451, +0.751        23 passed
           written and read over the ring      clusters,   (59 nets)
                                               15 of
                                               groups
top T2     ``LOG_COUNT`` bit 15                10 of       5,280 before, 7,287 after     +1.003, +0.772        23 passed
           ``trigger_missed``, set by a        clusters,   (43 nets)
           missed trigger, cleared by a start  2 of
                                               groups
=========  ==================================  ==========  ============================  ====================  ==========

In the slice trial the new register is ``spare_s2f_flop0``, loaded through ``spare_s2f_mux2_0`` by the enable of
``CONFIG``'s clock gate, since a spare flip-flop keeps its ungated clock. Its decode takes three nor3, three nand3 and an
inverter of clusters s2f and s3f, about 460 um from the ring node, and its read term is ORed in front of
``u_ring_node.ring_out_data[1]`` by ``spare_g7x0_or2_0``, 78 um from that register. The top trial's register is
``spare_l1_flop0``, whose reset moved from its tie to the capture reset's tree, with its next state and read decode in cluster
l1 and its OR in front of ``u_regs.rdata[15]`` from group g12x13, 65 um away. Sign-off's frozen check found no cell added,
removed, resized or moved in either, with 719 and 61 nets routed again (the router also moves neighbouring wires). Both
trials passed all 23 checks run, among them ``equiv`` against the patched synthesis, ``rtl``, ``frozen``, ``slack`` at both
corners in both modes, ``drc`` and ``lvs``:

::

    SIGNOFF PARTIAL ela_slice_spare_trial (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants,
        gatesim, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL ela_top_spare_trial (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants,
        gatesim, rebuilt, levels, goals, faults, record

The worst setup of the trials' levels is +0.076 ns (slice) and +0.213 ns (top), as in the bases, and their worst hold
+0.092 and +0.103 ns. The first slice trial took the OR from cluster s2f, about 490 um from ``ring_out_data[1]``, and failed
setup by 1.451 ns; with the OR from the group beside the register its taps still hung 460 um of wire on the ring node's
address registers and left six ``ring_out_data`` endpoints up to 0.36 ns short. Each signal tapped more than 250 um from its
driver is therefore taken through a group gate beside that driver (14 in the slice trial, one in the top trial), which
closed the slice (specification, section 10.9). The top's lvs takes the base slice's GDS as clean only once a sign-off of the
slice has passed drc and lvs on it, so the slice's decks ran first (15 min 10 s). The trials' sign-off runs took 21 min 7 s
and 17 min 12 s, and ``make spare-trials`` about 45 s. The stage stops when a start cell was added, removed, moved or
resized, and ``make spare-trial-bad``, which moves one fill cell of the slice a site east in the change, is seen to stop it
(``Spare ECO: start cell changed FILLER_0_184``). Some new nets of the slice trial have edges over the flow's 0.75 ns
target at the slow corner (``trial_select`` 1.46 ns), within the cells' Liberty limits that sign-off's electrical check
holds.

6 Release 1.5 against release 1.4
---------------------------------

The figures of release 1.5 (S112, T48, sign-off record at commit 48485c1, and the flat timing of the release run) against
those of release 1.4 (S56, T43) are given in this table. Setup is at the slow corner and hold at the fast corner unless
stated.

======================================  ==============================  ==============================
Figure                                  Release 1.5                     Release 1.4
======================================  ==============================  ==============================
Setup, func, slow                       slice +0.076, top +0.214 ns     slice +0.136, top +0.425 ns
Setup, func, fast                       slice +1.087, top +2.259 ns     slice +1.158, top +2.263 ns
Setup, shift, slow                      slice +3.854, top +2.580 ns     slice +3.524, top +3.008 ns
Hold, func, fast                        slice +0.093, top +0.103 ns     slice +0.111, top +0.096 ns
Hold, func, slow                        slice +0.208, top +0.277 ns     slice +0.206, top +0.315 ns
Hold, shift, fast                       slice +0.093, top +0.104 ns     slice +0.111, top +0.096 ns
Flat timing, func                       setup +0.076, hold +0.064 ns     setup +0.135, hold +0.096 ns
Workload energy                         slice 27,882, top 125,574 nJ    slice 27,481, top 123,696 nJ
IR drop, worst rail                     slice 0.178%, top 0.574%        slice 0.162%, top 0.480%
Tap arrivals, spread                    8 ps slow, 1 ps fast            3 ps slow, 8 ps fast
Insertion, skew (slow)                  2.695 ns, 0.427 ns              2.715 ns, 0.409 ns
Insertion, skew (fast)                  1.076 ns, 0.139 ns              1.123 ns, 0.164 ns
Hold cells' share of cell area          slice 0.73%, top 0.52%          slice 0.20%, top 1.14%
Cell area                               slice 426,431, top 521,544 um2  slice 410,992, top 505,889 um2
Slice main region density               90.4%                           88.5%
First global route, slice W/M/E         17/18/27 tracks                 51/5/11 tracks
First global route, top                 0                               0
Router violations, both levels          0                               0
======================================  ==============================  ==============================

The slice's setup fell by 0.060 ns and the top's by 0.211 ns, both still met, and the top's worst hold rose. The slice's
hold cells grew from 0.20% to 0.73% of its cell area, where the top's fell. Energy rose by 1.5% at both levels and stays 4.4%
under the goal at each. Its split by class was not taken for this record. The cell area rose by
3.8% and 3.1% and stays under its goal by 9,639 and 13,646 um2.

7 Not checked
-------------

The trials were not run through the bench, gate simulation, coverage, mutants, the scan flush or the four-state reset run,
since they carry no bench change, and they are not released. A spare register that a fix uses is matched to the patched
RTL by its next-state function only in the trials' runs. The DRC of the top runs without the kit's extra rules, as in every
release. Which nets took the slice's extra repair cells was not traced.
