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
