Top abstract on a test die
==========================

1. Result
---------

The top's abstract of the release build (runs S33 and T31) was placed fixed in the middle of a
test die, and each of its 1,174 signal pins was routed by the router to a die pin that faces
it. The route has no router violation, the rule check after it finds none, the wiring check
finds no fault, and every net joins its die pin to its block pin. No routed shape lies inside
the block's outline except the short stub by which each wire enters its own pin. The abstract
routed as ``flow/top_views.tcl`` writes it, so it was not changed.

2. Test die
-----------

``flow/abstract_route.tcl`` builds the die and routes it, and ``make check-abstract-route``
runs it and then ``scripts/check_abstract_route.tcl`` on the routed DEF. The die is set up as
listed in this table.

==================  ==============================================================
Item                Setting
==================  ==============================================================
Die                 2566.08 x 3002.40 um
Block               ``u_block``, R0, fixed at (151.2, 151.2) um
Margin              151.2 um on every side, 45 steps of 3.36 um
Die pins            the block pin's shape on its own layer and track, at the die's
                    edge on the pin's side: Metal2 and Metal4 north, Metal5 east
                    and west, Metal2 south
Nets                one for each signal pin, from the die pin to the block pin
Routing layers      Metal1 to Metal5, the block's own signal range
Supply              not routed: ``VDD`` and ``VSS`` have no net
==================  ==============================================================

The margin is a multiple of 3.36 um, the least common multiple of the 0.48 and 0.42 um track
pitches, so that the block's pins stay on the die's tracks.

Inside the block's outline a routed shape may lie only on the layer of a block pin of its own
net, and only within that pin's rectangle. A shape that merely touches the outline from outside
counts as outside. A via or cut shape inside the outline is never allowed, so a pin can only be
entered on its own layer from the block's edge. The check also fails on a router or rule
violation, a wiring fault, a net without wire, a net whose wire does not join both pins, and a
line or token of the DEF or the violation reports that it cannot read.

3. Figures
----------

The check printed these lines for the route of the release build's abstract:

::

    FIGURE router_violations                  0
    FIGURE wiring_faults                      0
    FIGURE violations_drc                     0
    FIGURE violations_check_drc               0
    FIGURE signal_pins                        1174
    FIGURE nets_routed                        1174
    FIGURE nets_joined                        1174
    FIGURE wire_length_um                     176286
    FIGURE vias                               768
    FIGURE pin_stubs                          1174
    FIGURE stub_depth_max_um                  0.580
    FIGURE shapes_inside_outline              0
    PASS check_abstract_route

The router gave 176,285 um of wire: 40,583 um on Metal2, 19,567 um on Metal3, 42,502 um on
Metal4 and 73,632 um on Metal5. Of the 1,174 nets, 953 are a single straight segment on their
pin's layer and track. The other 221 change layer on the way, most of them east probes that
run on Metal3 between two via stacks, and 66 of them were bridged by the router against antenna
violations. The antenna check after the route found none. A wire enters its block pin by at
most 0.58 um, against a pin depth of 2 um (0.72 um on the south edge). The route took under
one second, and the whole target 1.2 to 2.0 s in the runs made, the route included.

4. Bad case
-----------

``make check-abstract-route-bad`` moves pin ``dbg_in_valid`` 300 um east into the block, where
every layer from Metal1 to TopMetal2 is closed over it (``tests/cases/bad_abstract_route.py``),
and routes that abstract on the same die. The router took the net through the block on Metal4
and Metal5 and left four shorts against ``u_block``. The check failed and named the pin, as in
these lines of its log:

::

    FAIL   router_violations: 4
    FAIL   pin dbg_in_valid: 4 violations in drc.rpt
    FAIL   pin dbg_in_valid: 4 violations in check_drc.rpt
    FAIL   pin dbg_in_valid: Metal5 shape (452.060 158.240 452.260 185.740) inside the block's outline off the pin
    FAIL   pin dbg_in_valid: Metal4 shape (452.060 150.260 452.260 158.440) inside the block's outline off the pin
    FAIL check_abstract_route (10 misses)

The target passed in 1 min 3 s and 1 min 6 s in two runs, almost all of it in the detailed
route, which goes on trying for a minute before it leaves the violations.

5. What failed first
--------------------

The first route of the bad abstract stopped in the global route, which found no way into the
moved pin and ended with an error. No routed DEF was written, so the check could only have
failed for a missing file, without naming the pin. The global route now goes on past overflow,
and the detailed route then shows the pin's net with its own violations and shapes.

==========================  ===================================  ==========================================
Item                        First script                         Committed script
==========================  ===================================  ==========================================
Global route, bad abstract  stops with an error                  ends with overflow, and the route goes on
Routed DEF, bad abstract    none                                 written, four shorts on ``dbg_in_valid``
Release abstract            0 violations, every pin reached      the same
==========================  ===================================  ==========================================

Each pin of the abstract lies inside the obstruction of its own layer, which a router could
take as closed over the pin. The router entered every pin on its layer from the block's edge
without a violation, and its rule check agreed, so the obstructions were not cut back around
the pins. ``make check-abstract`` and its bad case pass unchanged.

6. Not checked
--------------

The supply was not routed. The TopMetal2 straps that form the ``VDD`` and ``VSS`` pins have no
net on the test die. No chip-level router other than the project's has read the abstract, so
whether another router enters a pin that lies inside its own layer's obstruction is not known.
Each die pin faces its block pin on the same track, so no wire had to reach a pin from a
neighbouring track or along the block's edge, as a chip's wires may. Metal1 was free to the
route but carried no wire. The die was not checked by the kit's DRC deck, and no timing was run
on it.
