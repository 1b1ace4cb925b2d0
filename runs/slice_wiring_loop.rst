Wiring loop of the slice
========================

1. Result
---------

The slice's routed layout of run S26 held one wiring loop on net ``_05113_``, at the output pin
of the ``sg13g2_nor2_2`` cell ``_17773_`` (Metal1, 830.88 um, 190.68 um), where the router's
Metal1 closed a ring through the pin shape. It was no open and no short, and the sign-off
command's routing, DRC and LVS checks passed the slice with it.

The ECO stage now routes every net whose wiring rings a pin again alone, held to the signal
layers above the ring's layer with vias on that layer kept inside their pins. The final builds
of the slice (run S33) and of the top (runs T31 and T32) have no wiring fault and no loop, and
the item left ``signoff/pending``.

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

3. Layer faults of run T28
--------------------------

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

4. Cause of the ring
--------------------

The cell is placed flipped (MX) at (828.96 um, 189.00 um). Its output pin is a hook of Metal1:
a stub down to the track at y = 190.26 um, an upper bar just below the track at 190.68 um, and
an east leg down to the lower bar. The shapes that form the ring are listed below, in the
slice's coordinates.

======================================  ======  ===================  ===================
Shape                                   Layer   x (um)               y (um)
======================================  ======  ===================  ===================
Pin Y, stub                             Metal1  830.74 to 831.05     190.06 to 190.56
Pin Y, upper bar                        Metal1  830.74 to 831.56     190.40 to 190.56
Pin Y, east leg                         Metal1  831.40 to 831.56     190.40 to 191.705
Via to Metal2 (Via1_XY), lower metal    Metal1  830.735 to 831.025   190.155 to 190.365
Wire from the via up to the track       Metal1  830.80 to 830.96     190.18 to 190.76
Wire east along the track               Metal1  830.80 to 832.40     190.60 to 190.76
Two patches in the slot                 Metal1  830.96 to 831.40     190.56 to 190.60
======================================  ======  ===================  ===================

The router enters the pin with one via stack at (830.88 um, 190.26 um) on the stub, and five of
the net's six loads are reached from it on Metal2 to Metal4. The sixth, input A of the buffer
``load_slew2697`` in the next cell east, is reached on Metal1 from the same via: up to the
track at 190.68 um and east across the pin's east leg. This wire touches the pin a second time
at the leg, which closes the ring. The slot of 0.04 um between the wire and the upper bar is
narrower than the Metal1 spacing (0.18 um), so the router fills it with two patches (0.43 um and
0.01 um long). They fill a notch, are not minimum-area patches and are not needed for the
ring. The one minimum-area patch of the net at this pin is on Metal2 at the via stack (0.20 um
by 0.52 um, for the Metal2 area of 0.144 um2), and it is no part of the ring.

The lower metal of the access via stands 5 nm out of the stub on its west side (830.735 um
against 830.74 um). When the net alone was routed again with vias on Metal1 held inside their
pins, the router entered the pin at (829.92 um, 191.94 um) on the west leg of its lower bar
(via Via1_YY, inside the leg) and reached the buffer on Metal2. No Metal1 of the net then lies
beyond the via, and no ring forms. Routed again alone without that setting, on four threads,
the net took the same ring as before.

The mending pass leaves the way into the pin where it is, and with it the ring. Run on S26's
ECO database with its details printed, it took six windows of 3 to 14 pitches round the pin,
solved each of them and left the net's wire as it was, via on the stub and patches included,
so the marker stayed. Given the same via-in-pin layers, it did the same. A move by
one site (0.48 um, one track pitch) leaves the pin at the same place against the tracks, which
agrees with the ring seen again at 831.36 um.

5. Rule
-------

After the ECO stage has routed the nets it touched, it reads the wiring check again. Every net
with a loop loses its wires and is routed again alone with ``-via_in_pin_bottom_layer`` and
``-via_in_pin_top_layer`` set to the level's lowest signal layer (Metal1), and the check is read
once more. Section 7 gives the rule's later form, which also holds the net above the ring's
layer. The mending pass runs after it, as before. The rule holds for any net and routes
nothing where the check finds no loop. On the ring it writes these lines to the stage log.

::

    ECO: 1 nets with a ring of wire through a pin
    ECO: _05113_ routed again with vias inside Metal1 pins
    Router violations: 0
    ECO: 0 rings of wire left

6. Runs with the rule
---------------------

Each run below took the ECO and final stages in a scratch folder, on four threads pinned to
cores 8 to 11, with the flow of the commit named. Run S26 had eight threads on cores 0 to 7.
On four threads S26's route database gave no ring even without the rule, so runs S30 and S31
start from S26's ECO database, which holds the ring, with corner parasitics extracted anew.

=====  =======  ====================  ======  =====  ======  ==========  ===========  =========
Run    Commit   Input                 Routed  Loops  Faults  Violations  Setup slow   Hold fast
                                      again                              (ns)         (ns)
=====  =======  ====================  ======  =====  ======  ==========  ===========  =========
S26    e3fd901  route database        --      1      0       0           +0.130       +0.101
S28    dab8419  S26 route database    --      0      0       0           +0.130       +0.101
S29    3414ea8  S26 route database    0       0      0       0           +0.130       +0.101
S30    dab8419  S26 ECO database      --      1      0       0           +0.130       +0.101
S31    3414ea8  S26 ECO database      1       0      0       0           +0.130       +0.101
=====  =======  ====================  ======  =====  ======  ==========  ===========  =========

"Routed again" counts the nets that the rule routed again, and "Faults" the wiring faults other
than loops, both from the final stage. "Violations" is the router's count in the ECO stage.
Every run had no DRC marker and no antenna violation in the final stage. S28 and
S29 wrote the same ECO DEF and the same final database byte for byte, so the rule left a layout
without a ring as it was.

7. Full builds
--------------

The whole slice of run S32 (eight threads, cores 0 to 7, the memories' Liberty from the kit)
held a ring on another net, ``tree1_0_369_out``, at the output pin of a ``sg13g2_buf_4``
(Metal1, 545.76 um, 277.2 um). Here the router entered the pin through two vias, at (546.72 um,
276.78 um) and (545.76 um, 277.20 um), and joined them by a Metal1 wire across the pin, which
the pin shape joins as well. The rule of section 5 routed the net again in run S33's first
build and the ring came back, since both vias stood inside the pin. Held to Metal2 to Metal4
for that route, the net entered the pin once and branched on Metal2, and no ring was left. The
same hold, without the via setting, had not been needed for ``_05113_``, but it opens that ring
too when both are given (on S26's ECO database).

The top of run T31 held a ring of the same kind at a slice pin: net ``_00382_`` came down on
Metal4 onto the pin ``ring_out_valid`` of ``u_slice3`` and went back up through a via beside
it, touching the pin twice. With the vias on Metal4 kept inside their pins alone the ring came
back. Held to Metal5 above it, the net entered the pin once.

The rule now takes each ringed net with the layer of its ring from the wiring check, holds it
to the signal layers above that layer, and routes it again with vias on that layer kept inside
their pins. A ring on the level's top signal layer keeps the via setting alone. The stage logs
of the final builds show the rule at work.

::

    ECO: 1 nets with a ring of wire through a pin                          (run S33)
    ECO: tree1_0_369_out routed again on Metal2-Metal4 with vias inside Metal1 pins
    Router violations: 0
    ECO: 0 rings of wire left

    ECO: 1 nets with a ring of wire through a pin                          (run T31)
    ECO: _00382_ routed again on Metal5-Metal5 with vias inside Metal4 pins
    Router violations: 0
    ECO: 0 rings of wire left

In run T32, the top on S26's views, the rule took two nets and left one ring, which the
mending pass then opened. The final stage of S33, T31 and T32 reports no wiring fault and no
loop, and the row left ``signoff/pending``. The layer check of the top passes on T31 and T32
(``top_trunk_layers.rst``).

=====  =======  =============  ===============  =====  ======  ==========  ===========  =========
Run    Commit   Level          Rings routed     Loops  Faults  Violations  Setup slow   Hold fast
                               again                                       (ns)         (ns)
=====  =======  =============  ===============  =====  ======  ==========  ===========  =========
S32    04a8357  ela_slice      --               1      0       0           +0.162       +0.099
S33    4b98081  ela_slice      1                0      0       0           +0.162       +0.099
T31    4b98081  ela_top        1                0      0       0           +1.008       +0.098
T32    4b98081  ela_top        2                0      0       0           +0.453       +0.107
=====  =======  =============  ===============  =====  ======  ==========  ===========  =========

8. Not checked
--------------

- The rings were seen on three nets. No cell was searched for pin shapes that invite them, and
  whether the 5 nm by which the via of ``_05113_`` stands out of its pin matters was not
  separated from the router's choice.
- A net held above its ring's layer takes longer ways on the upper layers. On the nets above
  this was a few microns, and their slack was not read apart.
