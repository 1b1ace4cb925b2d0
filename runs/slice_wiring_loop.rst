Wiring loop of the slice
========================

1. Result
---------

The slice's routed layout (run S26) holds one wiring loop on net ``_05113_``, at the output
pin of the ``sg13g2_nor2_2`` cell ``_17773_`` (Metal1, 830.88 um, 190.68 um). The router's
patches on Metal1 close a ring through the pin shape. The loop is no open and no short, and
the sign-off command's routing, DRC and LVS checks pass the slice with it. It stays open in
``signoff/pending``.

2. Trials
---------

Each trial below started from the slice's ECO database of S26 and was judged by the wiring
check after the ECO and final stages.

=========================================================  ===================================
Trial                                                      Outcome
=========================================================  ===================================
The router's mending pass (``mend_routes``)                1 marker left, the same ring
Net's wires removed and routed again, seeds 3 and 11       the same ring
Cell moved one site east, its three nets routed again      the ring at 831.36 um
Cell moved two sites east, its three nets routed again     no loop, no violation
=========================================================  ===================================

The last trial was made a step of the ECO stage (commit ee91570) and gave run S27: no loop, no
router violation, slow setup +0.13 ns and fast hold +0.101 ns as in S26. The top built on
S27's views (run T28, eight threads on cores 0 to 7) failed the layer check with seven faults,
where T27 on S26's views had none.

::

    FAIL   trunk net clk_htree_center_net runs 27 um on Metal4
    FAIL   trunk net clk_htree_center_net runs 40 um on Metal3
    FAIL   net clknet_1_0__f_clk_htree_top_net on TopMetal1 over u_slice3 at (653.5 1192.4)
    FAIL   net probe_e7[19] on TopMetal1 at (2260.9 917.7)
    FAIL   net xtrig_in[0] on TopMetal1 at (12.9 92.4)

3. Cause
--------

The top's placement on S27's views differs from T27's, and the change of one slice cell moved
it to one whose routes break the layer rule. A later build on S26's views showed the same seven
faults at first, but its placement was a stale file from S27's views: the placement stage's
digest did not hold the slice's timing views, which only the floorplan stage read into its
digest, and the floorplan database does not change with them. Every top stage's digest now
holds them (commit c6b4461), and the top on S26's views is T27's again, on cores 0 to 7 and on
cores 8 to 14 alike. The faults are the
router's: the fifth branch's stub and the H bar's approach to the west junction leave
Metal5, and two edge pin wires step through TopMetal1 where the global router moves them
into the next gcell row over a slice.

The step was taken out again, and the build returns to S26 and T27 file for file. The loop
stays listed, since it is harmless and the layer faults are not. T27's pass of the layer check
depends on the placement that the top lands in, which is a weakness of the flow.

4. Not checked
--------------

A layout of the edge pins and of the fifth branch that keeps every wire on its layers in both
placements was not tried.
