===========================================
ELA trace capture subsystem: integration
===========================================

The ELA is delivered as one hard block, ``ela_top``, of 2263.68 by 2700 um (6.112 mm2). It holds
the four placed copies of the hardened slice ``ela_slice`` and the two trigger log SRAMs. These
notes give what chip integration needs beside the specification and the interface description.
Figures name the run that made them, as listed in the run table of the repository.

1 Hand-off views
================

``make handoff`` runs the flow of both levels, whose stages do nothing where their results are
up to date, and gathers the views below into ``build/handoff``. ``MANIFEST`` lists each file
with its size, its sha256 and the commit that gathered it (marked ``modified`` where the work
tree differed from that commit). The top's views are rebuilt only when the content of the
routed files or of their scripts changes.

============================================  ==========================================================
File                                          Content
============================================  ==========================================================
``ela_top.gds``, ``ela_slice.gds``            layout of each level, the slice merged into the top's
``ela_top.v``, ``ela_slice.v``                routed netlist of each level; the top's instantiates the slice
``LEVEL_typ.spef``, ``_slow``, ``_fast``      extracted parasitics of each level and corner
``ela_top.lef``                               abstract of the top, Metal1 to TopMetal2 closed over the die
``ela_top_slow.lib``, ``_typ``, ``_fast``     timing model of the top at each corner, functional mode
``ela_slice.lef``                             abstract of the slice, Metal5 straps and corridor as
                                              obstructions
``ela_slice_slow.lib``, ``_typ``, ``_fast``   timing model of the slice at each corner
``ela_top_MODE_CORNER.sdc``                   constraints of the top for the chip, by mode and corner
``ela_*_func.sdc``, ``ela_*_shift.sdc``       constraints of each level and mode, with ``_ports.sdc``
``model_check.rst``                           slack of the top's model against flat timing
``MANIFEST``                                  size, sha256 and commit of every file
============================================  ==========================================================

1.1 Abstract and timing models
------------------------------

The top's abstract is written from the routed database. It holds the outline of 2263.68 by
2700 um, the 1,174 signal pins on their routed layers and places, and the TopMetal2 straps as
the ``VDD`` and ``VSS`` pins. Each layer from Metal1 to TopMetal2 is closed by one obstruction
over the whole die, because the block draws on all of them, so the chip routes nothing across
the block. ``make check-abstract`` reads the LEF back and compares every pin's layer and boxes
with the routed DEF. ``make check-abstract-bad`` must fail on a LEF with a moved pin, a pin on
another layer and TopMetal2 left open.

The timing models of both levels are written in the same way. Each corner is written in a
session of its own from the routed layout and that corner's SPEF, so that the fast model keeps
the fast clock-to-output. The constraints are read without driving cells, which the model
would otherwise count into every arc. The top's models take the slices from their timing
views and cover functional mode. The timer leaves exceptions with ``-to`` or ``-through`` out
of a model, which affects the bound on ``scan_out`` (section 1.3).

1.2 Constraints
---------------

Two kinds of SDC are handed off. The project's constraints (``ela_top_func.sdc`` and
``ela_top_shift.sdc`` with ``ela_top_ports.sdc``, and the slice's) are those that the layout
flow and sign-off read. They source the sign-off command's helper, which sets every port
budget against the register nearest the mean clock arrival, so they need that helper and the
block's netlist.

The chip's constraints, ``ela_top_func_slow.sdc`` to ``ela_top_shift_fast.sdc``, are written
by the timer (write_sdc) from the project's constraints on the routed top, with the clock
trees built, clocks propagated and the corner's SPEF loaded. The timer writes each budget
against a register inside the block, which a chip that reads the timing model cannot name.
Each port delay is therefore written as a number that counts from the clock edge at the port.
It is the budget plus the mean clock arrival for an input, and the budget less the mean
arrival for an output. These files source nothing and read with no other file. Each gives its
mean arrivals in its header. The mean arrivals at the block's registers, with the project's
driving cells at the clock ports, are listed below (build of runs S33 and T31).

==============  ============  ============  ============
Clock           Slow          Typical       Fast
==============  ============  ============  ============
``clk``         2.200 ns      1.351 ns      0.873 ns
``dbg_clk``     1.093 ns      0.669 ns      0.430 ns
==============  ============  ============  ============

The project's constraints count each budget from the register nearest the mean, whose own
arrival lies apart from the mean. At the slow corner that register arrives at 2.090 ns early
and 2.310 ns late for ``clk``, against a mean of 2.200 ns. For ``dbg_clk`` it arrives at
0.853 and 0.943 ns against 1.093 ns, so the chip's files move the debug budgets by 0.150 to
0.240 ns against the project's. Each file gives these arrivals for its corner in its header.

1.3 Timing model against flat timing
------------------------------------

``make check-model`` times every port of the top at the slow and fast corners in functional
mode under the chip's constraints of the corner. Each port is timed once from the timing model
in a wrapper of one cell, and once from the flat netlists of both levels with each level's
SPEF, every slice instance taking the slice's parasitics. The check fails where a budgeted
group differs by more than 0.050 ns, and on a missing report or a line that it cannot read.
``make check-model-bad`` must fail on each of these. The table below gives the largest
difference of slack in each port group, model less flat, in ns, on the build of runs S33 and
T31.

============================================  =====  ===========  ===========  ===========  ===========
Port group                                    Ports  Setup slow   Hold slow    Setup fast   Hold fast
============================================  =====  ===========  ===========  ===========  ===========
``probe_n*``                                  512    -0.015       -0.014       -0.011       -0.010
``probe_e*``                                  512    -0.031       +0.027       -0.019       +0.014
``xtrig_in``                                  2      -0.011       +0.009       -0.008       +0.005
``xtrig_out``                                 2      -0.016       +0.011       -0.010       +0.008
Debug inputs                                  34     -0.008       +0.004       -0.007       +0.002
Debug outputs                                 66     -0.022       +0.016       -0.013       +0.011
``scan_in`` (bound)                           20     +2.283       none         +0.948       none
``scan_out`` (bound)                          20     -2.518       none         -0.979       none
``rst_n``, ``dbg_rst_n`` (bound)              2      +2.162       none         +0.819       none
============================================  =====  ===========  ===========  ===========  ===========

The debug inputs are ``dbg_in_valid``, ``dbg_in_data`` and ``dbg_out_ready``, and the debug
outputs ``dbg_in_ready``, ``dbg_out_valid`` and ``dbg_out_data``. The budgeted groups agree
within 31 ps at both corners. In functional mode the scan ports and the resets carry a delay
bound (set_max_delay with ``-ignore_clock_latency``) in place of a budget. The model holds the
block's clock insertion delay inside its arcs, where that option cannot remove it, so on these
ports it reads up to 2.283 ns better or 2.518 ns worse than the flat netlist. Their bounds must
be judged on the flat netlist. ``test_mode`` and ``scan_en`` are held by case analysis and have
no timed path.

2 Pins, layers and power
========================

The pins stand on the edges given in the interface description (section 1.1). They are listed
by edge and layer in this table, which ``scripts/pin_tables.py`` writes from the routed DEF of
the build of runs S33 and T31. Extents run from the west end of the north and south edges and
from the south end of the east and west edges.

=====  ======  ====  =========  =======  ==========================================================
Edge   Layer   Pins  From (um)  To (um)  Ports
=====  ======  ====  =========  =======  ==========================================================
north  Metal2  256   1036.70    1226.98  ``probe_n0``..``probe_n15``
north  Metal4  256   1036.70    1226.98  ``probe_n0``..``probe_n15``
east   Metal5  512   393.86     1189.12  ``probe_e0``..``probe_e15``
south  Metal2  42    1037.18    1057.06  ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
west   Metal5  108   4.89       95.07    ``clk``, ``dbg_clk``, ``dbg_in_data``, ``dbg_in_ready``,
                                         ``dbg_in_valid``, ``dbg_out_data``, ``dbg_out_ready``,
                                         ``dbg_out_valid``, ``dbg_rst_n``, ``rst_n``, ``xtrig_in``,
                                         ``xtrig_out``
=====  ======  ====  =========  =======  ==========================================================

The north and south pins lie within the spine, which runs from 1032 to 1231.68 um. The east
probes stand beside ``u_slice2``, and the west pins in the 100 um corridor that ``u_slice3``
keeps free of Metal5 straps.

The block routes signals on Metal1 to Metal5 and its clock trunk on Metal5 and TopMetal1, and
carries power on Metal5 to TopMetal2. The supplies are reached on the block's TopMetal2 straps,
which cross the die and are also its supply pins. The same script gives them in this table.

=======  =========  ======  ==========  ==========  ==========  =========  ================  ===============
Net      Layer      Straps  Pin shapes  Width (um)  Pitch (um)  Direction  Centres (um)      Extent (um)
=======  =========  ======  ==========  ==========  ==========  =========  ================  ===============
``VDD``  TopMetal2  53      53          4.00        50.00       east-west  48.78 to 2648.78  2.88 to 2260.80
``VSS``  TopMetal2  54      54          4.00        50.00       east-west  23.78 to 2673.78  2.88 to 2260.80
=======  =========  ======  ==========  ==========  ==========  =========  ================  ===============

No TopMetal2 line of the block is wider than 4 um (``make check-tm2`` on T31), so the kit's
5 um spacing beside wide lines does not apply to the straps.

The static IR drop was computed by the sign-off command with ideal supplies on these straps,
and on the slice's TopMetal1 pins for the slice alone. It is given in this table against the
block's share of the drop limit, 1.0% in the top and 2.0% in a slice (specification,
section 8.4).

==============================  ==================  ===================
Rail                            Top (run T31)       Slice (run S33)
==============================  ==================  ===================
``VDD``                         0.287 %             0.248 %
``VSS``                         0.278 %             0.210 %
==============================  ==================  ===================

3 Clocks and port budgets
=========================

The block has the capture clock ``clk`` (8.0 ns) and the debug clock ``dbg_clk`` (13.333 ns),
asynchronous to each other, and both run at 40 ns in scan shift. The port delays of the SDC
count from the mean clock arrival at the block's registers, so the chip's budget at each port
does not include the block's insertion delay (specification, section 8.3).

The slice's constraints give every port group of the slice the budgets below, and its timing
models are written from them. A budget counts from the mean arrival of ``clk`` at the slice's
registers. Where a mode gives a port no budget, a bound of 8.0 ns from or to the port, with
the clock latency ignored, stands in its place and no hold check is made.

======  =========  ========  ========  =======  ===================  ============================================
Mode    Direction  Max (ns)  Min (ns)  Clock    Reference            Ports
======  =========  ========  ========  =======  ===================  ============================================
func    in         6.0       0.1       ``clk``  mean arrival         ``probe0``..``probe7``
func    in         4.0       0.1       ``clk``  mean arrival         ``ring_in_valid``, ``ring_in_data``,
                                                                     ``cap_run``, ``cap_trig``, ``cap_next``,
                                                                     ``rd_req``, ``rd_line``
func    out        4.0       0.1       ``clk``  mean arrival         ``ring_out_valid``, ``ring_out_data``,
                                                                     ``match``, ``wptr``, ``cap_idle``,
                                                                     ``rd_valid``, ``rd_data``
func    in         8.0       none      none     bound from the port  ``scan_in``
func    out        8.0       none      none     bound to the port    ``scan_out``
shift   in         12.0      0.0       ``clk``  mean arrival         ``scan_in``
shift   out        12.0      0.0       ``clk``  mean arrival         ``scan_out``
shift   in         8.0       none      none     bound from the port  ``probe0``..``probe7``, ``ring_in_valid``,
                                                                     ``ring_in_data``, ``cap_run``, ``cap_trig``,
                                                                     ``cap_next``, ``rd_req``, ``rd_line``
shift   out        8.0       none      none     bound to the port    ``ring_out_valid``, ``ring_out_data``,
                                                                     ``match``, ``wptr``, ``cap_idle``,
                                                                     ``rd_valid``, ``rd_data``
both    in         8.0       none      none     bound from the port  ``rst_n``
======  =========  ========  ========  =======  ===================  ============================================

``test_mode`` and ``scan_en`` are held at 0 in func and at 1 in shift by case analysis, and
``clk`` is the clock's own pin. In both modes the slice's constraints drive every input
through ``sg13g2_buf_4`` and load every output with 0.020 pF, and the timing models leave the
driving cells out (section 1).

The clock tree figures below were measured by the project's scripts on the routed top with
the sign-off command's parasitics (run T31, ``make check-clock``).

==============================  ====================  ====================
Figure                          Slow corner           Fast corner
==============================  ====================  ====================
Tap arrivals at the slices      1.212 to 1.223 ns     0.510 to 0.516 ns
Tap spread (limit 150 ps)       10 ps                 6 ps
Insertion delay (limit 5.1 ns)  2.601 ns              1.052 ns
Skew over all sinks (0.7 ns)    0.454 ns              0.147 ns
==============================  ====================  ====================

The hold buffers take 0.70% of the slice's cell area (292 cells) and 0.90% of the top's (567
cells), against 2% (``make check-holdshare`` on S33 and T31).

4 Driving the ports
===================

The chip drives the probe, cross-trigger and debug ports of the block within the budgets of
the top's functional constraints, which are listed in this table. Each counts from the mean
arrival of its clock at the top's registers.

=========  ===========  ========  ========  =============================================================
Direction  Clock        Max (ns)  Min (ns)  Ports
=========  ===========  ========  ========  =============================================================
in         ``clk``      4.2       0.0       ``probe_n0``..``probe_n15``, ``probe_e0``..``probe_e15``
in         ``clk``      3.5       0.0       ``xtrig_in``
out        ``clk``      3.5       0.0       ``xtrig_out``
in         ``dbg_clk``  5.3       0.0       ``dbg_in_valid``, ``dbg_in_data``, ``dbg_out_ready``
out        ``dbg_clk``  5.3       0.0       ``dbg_in_ready``, ``dbg_out_valid``, ``dbg_out_data``
=========  ===========  ========  ========  =============================================================

In scan shift these ports have a bound of 8.0 ns in place of a budget. The probe bits must
arrive already retimed to ``clk``, each launched by a register of the chip on ``clk``, because
the first register on every probe bit is the slice's probe register on ``clk``, with no
synchronizer before it. The cross-trigger inputs are likewise registered on ``clk`` at the
top's input, and the debug streams are synchronous to ``dbg_clk``.

The constraints assume an ``sg13g2_buf_4`` driving every input and a load of 0.020 pF on every
output. They set no input transition, so the transition at each input is the one that this
buffer gives into the port's load. A weaker driver in the chip must be timed against the
loads below.

The load at each probe port was measured by ``scripts/probe_load.tcl`` on the routed top of
the build of runs S33 and T31, with its parasitics at the typical corner. It is the wire of
the port's net and the input pins on it, and is given in this table with the transition that
``sg13g2_buf_4`` gives at the port.

===============================  =====  ================  ================  ================  ===============
Ports                            Nets   Load (pF)         Wire (pF)         Pins (pF)         Transition (ns)
===============================  =====  ================  ================  ================  ===============
``probe_n0``..``probe_n15``      512    0.0038 to 0.2379  0.0012 to 0.2356  0.0015 to 0.0087  0.018 to 0.194
``probe_e0``..``probe_e15``      512    0.0903 to 0.2163  0.0866 to 0.2126  0.0037            0.087 to 0.175
===============================  =====  ================  ================  ================  ===============

Besides antenna diodes, the first cell on every north probe net is a buffer, inverter or delay
cell of the top (an ``sg13g2_buf_1`` on 318 of them), and on every east probe net it is the
``sg13g2_buf_2`` that the floorplan sets for it in the spine.

5 Open items
============

Both levels route with no wiring fault, and the top keeps every wire on its layers on the
views of two different slices (runs T31 and T32). The items below stay open.

- In functional mode the top's timing model reads the bounds on the scan ports and resets up to
  2.5 ns away from flat timing (section 1.3), so those ports must be judged on the flat
  netlist.
- The chip's constraint files count from the mean clock arrival, and the project's from the
  register nearest it, so the debug budgets differ by 0.150 to 0.240 ns (section 1.2).
- The abstract closes each layer over the whole die, pins included. No chip-level router has
  read it.
