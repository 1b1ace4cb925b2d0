===========================================
ELA trace capture subsystem: integration
===========================================

The ELA is delivered as one hard block, ``ela_top``, of 2263.68 by 2700 um (6.112 mm2). It holds
the four placed copies of the hardened slice ``ela_slice`` and the two trigger log SRAMs. These
notes give what chip integration needs beside the specification and the interface description.
Figures name the run that made them, as listed in the run table of the repository.

1 Hand-off views
================

``make handoff`` gathers the views below into ``build/handoff`` from a build of both levels.

============================================  ==========================================================
File                                          Content
============================================  ==========================================================
``ela_top.gds``, ``ela_slice.gds``            layout of each level, the slice merged into the top's
``ela_top.v``, ``ela_slice.v``                routed netlist of each level; the top's instantiates the slice
``LEVEL_typ.spef``, ``_slow``, ``_fast``      extracted parasitics of each level and corner
``ela_slice.lef``                             abstract of the slice, Metal5 straps and corridor as
                                              obstructions
``ela_slice_slow.lib``, ``_typ``, ``_fast``   timing model of the slice at each corner
``ela_*_func.sdc``, ``ela_*_shift.sdc``       constraints of each level and mode, with ``_ports.sdc``
============================================  ==========================================================

Each corner's timing model of the slice is written in a session of its own, from the
constraints without driving cells, so that the fast model keeps the fast clock-to-output.

2 Pins, layers and power
========================

The pins stand on the edges given in the interface description (section 1.1): the probes on
the north edge at the spine and on the east edge beside ``u_slice2``, the clock, resets, debug
streams and cross-trigger pins at the south end of the west edge, and the scan pins at the foot
of the spine on the south edge. The block routes signals on Metal1 to Metal5 and its clock
trunk on Metal5 and TopMetal1. Power is carried on Metal5 to TopMetal2, and the supplies
``VDD`` and ``VSS`` are reached on the block's TopMetal2 straps across the die (53 and 54 pin
shapes). No TopMetal2 line of the block is wider than 4 um.

The static IR drop was computed by the sign-off command with ideal supplies on these straps,
and on the slice's TopMetal1 pins for the slice alone.
The block's share of the drop limit is 1.0% in the top and 2.0% in a slice (specification,
section 8.4).

==============================  ==================  ===================
Rail                            Top (run T27)       Slice (run S26)
==============================  ==================  ===================
``VDD``                         0.287 %             0.196 %
``VSS``                         0.277 %             0.190 %
==============================  ==================  ===================

3 Clocks and port budgets
=========================

The block has the capture clock ``clk`` (8.0 ns) and the debug clock ``dbg_clk`` (13.333 ns),
asynchronous to each other, and both run at 40 ns in scan shift. The port delays of the SDC
count from the mean clock arrival at the block's registers, so the chip's budget at each port
does not include the block's insertion delay (specification, section 8.3). The top's budgets are
4.2 ns of input delay on the probe ports, 3.5 ns on the cross-trigger pins and 5.3 ns on the
debug streams. The slice's budgets, which its timing models carry, are in the specification's
table of port budgets.

The clock tree figures below were measured by the project's scripts on the routed top with
the sign-off command's parasitics (run T27, ``make check-clock``).

==============================  ====================  ====================
Figure                          Slow corner           Fast corner
==============================  ====================  ====================
Tap arrivals at the slices      1.109 to 1.139 ns     0.470 to 0.494 ns
Tap spread (limit 150 ps)       29 ps                 24 ps
Insertion delay (limit 5.1 ns)  2.509 ns              1.044 ns
Skew over all sinks (0.7 ns)    0.333 ns              0.158 ns
==============================  ====================  ====================

The hold buffers take 0.81% of the slice's cell area and 0.42% of the top's, against 2%
(``make check-holdshare`` on S26 and T27).

4 Open items
============

The slice keeps one wiring loop, a ring of Metal1 that the router closes through the output
pin of one cell. It is no open and no short, and DRC and LVS pass. The top's routes keep to
their layers in run T27, but the placement that followed slightly changed slice views left
five short segments off their layers. The loop is listed
in ``signoff/pending``, and both are described in the run records.
