Top routing layers of the trunk and the signals
===============================================

1. Result
---------

The top of run T19 routed clean, but its H-tree trunk ran mostly on Metal4 and sixteen signal
nets used TopMetal1, against the specification's layers (the top routes signals up to Metal5,
over the slices only on Metal5, and its clock trunk on Metal5 and TopMetal1). In run T24 the
trunk runs 1,188 um on TopMetal1 and 2,304 um on Metal5, but its lower spine net still runs
672 um on Metal4, and one signal net keeps 5 um of TopMetal1. TopMetal1 is obstructed for
other nets except along the trunk's upright runs and near the west and east edge pins, where
the router needs it to step a wire between gcell rows over a slice. Since run T27 the trunk's
upright nets and the rerouted signal nets carry layer ranges of their own, and the check
passes.

2. Cause
--------

The trunk's nets carried a rule of double width and spacing. With it, the global router found
no TopMetal1 track for the upright runs and took Metal2 and Metal4 (guides of
``clk_htree_spine_net``: 447 um on Metal4 and 317 um on Metal2, no TopMetal1). Without the rule
the same net got 691 um of TopMetal1 guides. The rule is kept on the runs along Metal5 (the
port's run, the H bar and the taps).

The detailed router may use every layer up to the clock's top layer, TopMetal1, for any net,
and took signal nets up to it for short steps beside the slices' band pins and over the
slices. A second detailed route with Metal5 as its top layer, in the ECO stage, could not
finish: 114 Metal5 violations stayed after 18 iterations, so that attempt was dropped.

Routing obstructions on TopMetal1 everywhere but along the trunk's upright runs left two edge
pins (``dbg_out_ready``, ``probe_e5[13]``) whose global routes step into the next gcell row
beside the pin, over a slice, where the top has no other upright layer. The detailed router
then shorted them on Metal5:

::

    violation type: Short
        srcs: net:dbg_out_ready net:dbg_out_valid
        bbox = (3.7000, 89.7800) - (3.9000, 89.9800) on Layer Metal5

3. Runs
-------

The runs are listed in this table. Setup is the slow corner's and hold the fast corner's, after
the final stage, in ns. TopMetal1 segments are those that ``make check-layers`` faults.

=====  ===================================================  ========  ======  ======  ================
Run    TopMetal1 for other nets                             Router    Setup   Hold    TopMetal1 faults
=====  ===================================================  ========  ======  ======  ================
T19    open everywhere; trunk with the wide rule            0         +0.554  +0.109  38 trunk, 16 nets
T20    closed but along the trunk's upright runs            4 shorts  --      --      --
T21    T20, with 10 um open along the west and east edges   1 short   --      --      --
T22    T20, open over the slices in the edge pin bands      0         +0.717  +0.106  21
T23    T20, open within 30 um of the edge pins              0         +0.615  +0.104  9
T24    T23, trunk columns 40 um either side, not 10         0         +0.616  +0.106  12
=====  ===================================================  ========  ======  ======  ================

In T23 no signal net was left on TopMetal1, but the detailed router ran both spine nets on
Metal4 although their global routes lay on TopMetal1 (``clk_htree_spine_net`` 670 um of
TopMetal1 guides, no TopMetal1 wire). The spine's column then held one power strap and eleven
TopMetal1 tracks. With 40 um columns (T24) the upper spine net took TopMetal1, but the lower
one, ``clk_htree_spine1_net``, still runs 672 um on Metal4, and one east probe net takes 5 um
of TopMetal1 beside its pin. Of the trunk, 1,188 um lie on TopMetal1, 2,304 um on Metal5 and
763 um below. These twelve faults stay open (``signoff/pending``, key ``top_layers``). Timing
does not depend on them: the taps of run T19 agreed within 2 ps.

In run T27 the upright runs of the trunk (both spine nets and the two leg nets) carry a layer
range of Metal5 to TopMetal1 of their own, which the global and the detailed router keep to
outside the ways into pins (``hold_net_layers`` in ``flow/ela_top/setup.tcl``). The signal nets
that the ECO stage routes again because they reached TopMetal1 are held to Metal1 to Metal5 the
same way. The layer check then passes.

::

    FIGURE trunk_Metal4_um                    52
    FIGURE trunk_Metal5_um                    2476
    FIGURE trunk_TopMetal1_um                 1894
    PASS top_layers

The 52 um below Metal5 are the trunk buffers' ways into their pins. A layer range on every
trunk net, the runs along Metal5 included, was tried first on a scratch copy of T26: the spine
then lay on TopMetal1, but the H bar's net took 986 um of Metal3 and Metal4 through the band and
the port's net 103 um of Metal1, so the runs along Metal5 keep their rule of double width and
spacing alone.

=====  ===================================================  ========  ======  ======  ================
Run    Trunk and signal layers                              Router    Setup   Hold    Layer faults
=====  ===================================================  ========  ======  ======  ================
T26    T24's, with the slices' scan enable buffers          0         +0.505  +0.099  13
T27    upright trunk nets and rerouted signals held         0         +0.471  +0.096  0
=====  ===================================================  ========  ======  ======  ================

4. Not checked
--------------

The edge pins' steps could also be avoided by the global router alone, if it kept each pin's
wire in the pin's own gcell row; no setting for that was found.

5. Layers by construction
-------------------------

The pass of T27 rested on the placement that the top happened to land in. The top of run T28,
built by the same flow on the slightly changed views of run S27, broke the rule seven times::

    FAIL   trunk net clk_htree_center_net runs 27 um on Metal4
    FAIL   trunk net clk_htree_center_net runs 40 um on Metal3
    FAIL   net clknet_1_0__f_clk_htree_top_net on TopMetal1 over u_slice3 at (653.5 1192.4)
    FAIL   net probe_e7[19] on TopMetal1 at (2260.9 917.7)
    FAIL   net xtrig_in[0] on TopMetal1 at (12.9 92.4)

Each fault has a cause that does not depend on the placement. Over a slice the top has Metal5
alone, and the detailed router assigns the tracks of a gcell row without keeping the wires'
order. Two edge pin wires that swap tracks must cross, which they can do only through TopMetal1
where it is open (T28), or by a short on Metal5 where it is not (T20, T21). The TopMetal1 keep
areas of the legs reached 30 um over the slices, where the fifth branch's tree took TopMetal1.
The fifth branch's buffer stood 32 um below the center, so its stub ran upright in the spine
beside the spine's own TopMetal1 run. The flow now builds the layers in:

- Every signal net carries the signal layers, Metal1 to Metal5, as a range of its own in both
  routers, so that none can reach TopMetal1.
- TopMetal1 is closed over every slice, the margins of the trunk's upright runs included.
- Before detailed routing, a Metal5 obstruction closes the tracks between each two neighbouring
  edge pins across the slice beside them (``flow/ela_top/lanes.tcl``), so that every edge pin
  wire keeps its pin's track from the edge to the spine. The global router does not see these
  lanes. With them in the floorplan its capacity over u_slice2 equalled the wires, and global
  routing overflowed.
- Each debug and cross-trigger pin gets its port buffer in the lower spine at its pin's height,
  set side by side in the pin's row, as the east probes had. Set on one spot, legalization moved
  them up to 100 um out of their rows.
- The trunk's foot buffer stands just inside the spine where the port's run leaves u_slice3.
  At the spine's middle, the run's last 90 um crossed the crowded foot of the spine on Metal1.
- The fifth branch's buffer stands in the center's row beside the center buffer, and its net to
  the root of the top's tree carries the trunk's range of Metal5 to TopMetal1.
- The trunk's nets are routed first and give way last, so that they keep to the layers of their
  global routes. The edge pin nets are left with the rest: routed first, each kept a track clear
  of its neighbours and wandered from track to track over u_slice2 with 65 shorts.
- A route that ends with violations gets one more call, which goes on from its wires.

The flow of commit bce8f76 was built twice, on the views of two different slices, and both tops
kept every wire on its layers with no router violation. Setup is the slow corner's and hold the
fast corner's after the final stage, in ns, and the lengths are the trunk's from ``make
check-layers``.

=====  ===========  ======  ======  ============  ============  ============  ======  ============
Run    Slice views  Setup   Hold    Router viol.  Layer faults  Trunk M5 um   TM1 um  Below M5 um
=====  ===========  ======  ======  ============  ============  ============  ======  ============
T28    S27          +0.37   +0.10   0             7             --            --      --
T29    S32          +1.008  +0.098  0             0             2,537         2,049   51
T30    S26          +0.453  +0.107  0             0             2,338         1,908   51
=====  ===========  ======  ======  ============  ============  ============  ======  ============

The trunk's pieces below Metal5 are its ways into the buffers' pins, none longer than 20 um.
The runs after the ECO stage's ring rule are listed in the run table (T31 and T32).
