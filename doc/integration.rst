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
tree differed from that commit). The views are rebuilt only when the content of the routed
files or of their scripts changes. The files are listed in this table.

==============================================  ==========================================================
File                                            Content
==============================================  ==========================================================
``ela_top.gds``, ``ela_slice.gds``              layout of each level, the slice merged into the top's
``ela_top.v``, ``ela_slice.v``                  routed netlist of each level; the top's instantiates the slice
``LEVEL_typ.spef``, ``_slow``, ``_fast``        extracted parasitics of each level and corner
``ela_top.lef``                                 abstract of the top, Metal1 to TopMetal2 closed over the die
``LEVEL_func_CORNER.lib``                       timing model of each level and corner, functional mode
``LEVEL_shift_CORNER.lib``                      timing model of each level and corner, scan shift
``LEVEL_MODE_CORNER.sdc``                       constraints of each level for the chip, by mode and corner
``ela_slice.lef``                               abstract of the slice, Metal5 straps and corridor as
                                                obstructions
``ela_slice_slow.lib``, ``_typ``, ``_fast``     flow views of the slice, which the top's layout and sign-off read
``ela_*_func.sdc``, ``ela_*_shift.sdc``         the project's constraints of each level and mode, with ``_ports.sdc``
``LEVEL_budget_check.rst``                      slack of every port group under both kinds of constraints
``LEVEL_model_check.rst``                       slack of each model against flat timing
``MANIFEST``                                    size, sha256 and commit of every file
==============================================  ==========================================================

The chip reads the top's GDS, abstract and netlist, its model of each corner in the mode that
it times (``ela_top_func_CORNER.lib`` or ``ela_top_shift_CORNER.lib``) and the chip's
constraints of that mode and corner (``ela_top_MODE_CORNER.sdc``). The slice's models and
chip constraints serve where a slice is timed on its own. ``ela_slice_slow.lib`` to
``ela_slice_fast.lib`` are the views that the top's layout flow and the sign-off command read
for the four slices in both modes. They keep every arc, the scan and reset arcs included, and
are not meant for the chip's timing.

1.1 Abstract and timing models
------------------------------

The top's abstract is written from the routed database. It holds the outline of 2263.68 by
2700 um, the 1,174 signal pins on their routed layers and places, and the TopMetal2 straps as
the ``VDD`` and ``VSS`` pins. Each layer from Metal1 to TopMetal2 is closed by one obstruction
over the whole die, because the block draws on all of them, so the chip routes nothing across
the block. ``make check-abstract`` reads the LEF back and compares every pin's layer and boxes
with the routed DEF. ``make check-abstract-bad`` must fail on a LEF with a moved pin, a pin on
another layer and TopMetal2 left open. ``make check-abstract-route`` places the abstract fixed
in a test die 151.2 um larger on every side and routes each signal pin, on Metal1 to Metal5,
to a die pin that faces it on the pin's own layer. On the build of runs S33 and T31 all 1,174
nets were routed and joined with no router violation, and no wire lies inside the block's
outline except where it enters its own pin on that pin's layer, at most 0.58 um deep. The
supply straps were not routed, and no router other than the project's has read the abstract
(run record, Top abstract on a test die). ``make check-abstract-route-bad`` must fail on a LEF
whose pin ``dbg_in_valid`` lies 300 um inside the block, and name that pin.

The timing models of both levels are written by ``flow/timing_model.tcl`` for each mode and
corner, each in a session of its own, from the routed layout and that corner's SPEF. With
several corners loaded every model would take the slow corner's clock-to-output. The project's
constraints of the mode are read without driving cells, which the model would otherwise count
into every arc. The top's sessions take the slices from their flow views, as its sign-off does.
The whole model stays in ``build/LEVEL/models``. On the build of runs S33 and T31 the slice's
whole functional model equals its flow view at every corner except for the library name.

A model holds the block's clock insertion delay inside its arcs. A bound set with
``-ignore_clock_latency`` removes that delay in flat timing but cannot remove it from an arc,
and an asynchronous reset has no budget to time against. ``scripts/model_arcs.py`` therefore
keeps timing groups only on the ports that have a budget in the model's mode, and on the clock
pins. Every other pin stays declared with no timing group. The ports without arcs are listed
in this table.

=======  =====  ==================================================================================
Level    Mode   Ports with no arc
=======  =====  ==================================================================================
top      func   ``scan_in``, ``scan_out``, ``rst_n``, ``dbg_rst_n``, ``test_mode``, ``scan_en``
top      shift  ``probe_n*``, ``probe_e*``, ``xtrig_in``, ``xtrig_out``, the debug inputs and outputs,
                ``rst_n``, ``dbg_rst_n``, ``test_mode``, ``scan_en``
slice    func   ``scan_in``, ``scan_out``, ``rst_n``, ``test_mode``, ``scan_en``
slice    shift  ``probe0``..``probe7``, the control inputs and result outputs, ``rst_n``,
                ``test_mode``, ``scan_en``
=======  =====  ==================================================================================

The ports held by case analysis have no arc in either mode. The bounds on the other ports
without an arc must be judged on the flat netlists, and the figures that meet them are given in
section 1.3.

1.2 Constraints
---------------

Two kinds of SDC are handed off. The project's constraints (``ela_top_func.sdc`` and
``ela_top_shift.sdc`` with ``ela_top_ports.sdc``, and the slice's) are those that the layout
flow and sign-off read. They source the sign-off command's helper, which names the register
nearest the mean clock arrival as the reference pin of every port delay, so they need that
helper and the block's netlist.

The chip's constraints, ``LEVEL_MODE_CORNER.sdc``, are written by ``flow/chip_sdc.tcl`` from the
project's constraints on the routed level. The corner's SPEF is read before the constraints, so
that the helper picks its register on the routed wires, and again after them. The timer then
writes the constraints, and each port delay is moved by the clock arrival of its reference
register so that it counts from the clock edge at the port. These files source nothing and name
no pin inside the block. The timer uses the reference register's arrivals as follows, which was
found by comparing the full clock paths of ``dbg_in_valid``, ``dbg_in_ready``, ``xtrig_in[0]``
and ``xtrig_out[0]`` on the routed top and is confirmed for every port by the budget check.

=========  ============  =========================================  ===========================
Direction  Delay         Reference arrival taken                    Written as
=========  ============  =========================================  ===========================
in         ``-max``      late arrival (``arrival_max_rise``)        budget + late
in         ``-min``      early arrival (``arrival_min_rise``)       budget + early
out        ``-max``      early arrival, setup check                 budget - early
out        ``-min``      late arrival, hold check                   budget - late
=========  ============  =========================================  ===========================

The reference registers and their arrivals at the rising clock edge are listed below (build of
runs S33 and T31). Each level picks the same register in both modes, and each file gives its
corner's register and arrivals in its header.

=====  ===========  ======  ==========  =========  =================================================================
Level  Clock        Corner  Early (ns)  Late (ns)  Register
=====  ===========  ======  ==========  =========  =================================================================
top    ``clk``      slow    2.0902      2.3103     ``u_debug_port.u_outbound.g_entry[5].entry[2]$_DFF_P_``
top    ``clk``      typ     1.2836      1.4187     ``u_segment_ctrl.g_post[62].count_q[13]$_DFF_PP0_``
top    ``clk``      fast    0.8292      0.9165     ``u_command.command[22]$_DFFE_PP0P_``
top    ``dbg_clk``  slow    0.8531      0.9429     ``u_debug_port.u_decoder.target[1]$_DFFE_PP0P_``
top    ``dbg_clk``  typ     0.5166      0.5710     ``u_debug_port.u_decoder.target[1]$_DFFE_PP0P_``
top    ``dbg_clk``  fast    0.3287      0.3633     ``u_debug_port.u_decoder.target[1]$_DFFE_PP0P_``
slice  ``clk``      slow    1.2503      1.3819     ``u_ring_node.g_cmp[1].g_vector[1].g_word[7].bits[11]$_DFF_PP0_``
slice  ``clk``      typ     0.7595      0.8395     ``u_packer.line_data[75]$_DFF_P_``
slice  ``clk``      fast    0.4787      0.5291     ``u_packer.line_data[227]$_DFF_P_``
=====  ===========  ======  ==========  =========  =================================================================

The timer credits clock reconvergence pessimism between an output's launching register and the
reference register, and a number cannot carry that credit. An output's slack under the chip's
constraints is therefore lower than under the project's by that credit, by up to 0.106 ns. It
The timer gives no such credit on inputs, whose slack is the same under both. The delay bounds and the
asynchronous resets are written as the project sets them (``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``).

The sign-off command extracts its own parasitics and picked neighbouring registers of the same
clocks (``u_regs.rdata[3]$_DFFE_PP0P_`` for ``clk`` at the slow corner). On the flow's
parasitics their arrivals lie within 0.019 ns of the references above at the top and within
0.013 ns at the slice.

1.3 Budgets and models against flat timing
------------------------------------------

Two checks time every port of each level flat, the slice on its own netlist and SPEF, and the
top on both levels' netlists with every slice instance taking the slice's SPEF. Each runs at the
slow and fast corners of both modes and fails on a missing report or a line that it cannot
read.

``make check-budgets`` times each level under the chip's constraints and under the project's as
the timer resolved them on the routed level, with the level's own reference registers named.
Read on the flat netlists, the helper picks among the registers of both levels instead
(``u_slice2/u_compactor.delta4[9]$_DFF_P_`` for ``clk`` at the slow corner, which arrives 0.16
and 0.18 ns after the top's reference, early and late), so that file is not the budget that
the block signs off. The check fails where a port misses its budget or bound
under the chip's file, where a chip budget is more than 0.5 ps looser than the project's, and
where a path is found under one file only. ``make check-budgets-bad`` must fail on a chip file
whose ``dbg_in_valid`` budget is 0.1 ns looser, on a missing report and on a broken line.

``make check-model`` times each level under the chip's constraints of every mode and corner,
once from that mode's model in a wrapper of one cell and once flat. It fails where an arc's
slack differs from flat timing by more than 0.050 ns, where a port has an arc in the model and
no path flat or a budgeted port has a path flat and no arc, and where a budgeted port has no
arc. ``make check-model-bad`` must fail on a missing report, a broken line and a model slack
moved by 0.1 ns. ``make check-model-arc-bad`` must fail on a copy of the slice's functional
model at the slow corner whose setup arc at ``probe3[5]`` is 0.1 ns longer, and name that port.

The worst slack of each budgeted port group under the chip's constraints is given in this
table, in ns, with the largest difference of chip less project over both corners and checks
(build of runs S33 and T31).

=====  =====  ========================  =====  ==========  =========  ==========  =========  ============
Level  Mode   Port group                Ports  Setup slow  Hold slow  Setup fast  Hold fast  Chip less
                                                                                             project
=====  =====  ========================  =====  ==========  =========  ==========  =========  ============
top    func   ``probe_n*``              512    +1.647      +0.375     +2.821      +0.119     0.000
top    func   ``probe_e*``              512    +1.627      +0.347     +2.864      +0.120     0.000
top    func   ``xtrig_in``              2      +2.711      +0.794     +3.691      +0.257     0.000
top    func   ``xtrig_out``             2      +2.563      +0.829     +3.623      +0.269     -0.106
top    func   Debug inputs              34     +3.523      +0.481     +6.078      +0.132     0.000
top    func   Debug outputs             66     +4.991      +0.637     +6.642      +0.221     -0.082
top    shift  ``scan_in``               20     +3.415      +0.185     +5.577      +0.018     0.000
top    shift  ``scan_out``              20     +22.455     +1.121     +25.255     +0.382     -0.106
slice  func   ``probe0``..``probe7``    256    +0.535      +0.265     +1.317      +0.134     0.000
slice  func   Control inputs            30     +2.729      +0.224     +3.395      +0.133     0.000
slice  func   Result outputs            94     +2.403      +0.394     +3.266      +0.185     -0.057
slice  shift  ``scan_in``               4      +4.985      +20.785    +6.149      +20.176    0.000
slice  shift  ``scan_out``              4      +24.744     +0.743     +26.027     +0.282     -0.057
=====  =====  ========================  =====  ==========  =========  ==========  =========  ============

Every port meets its budget under the chip's constraints, so no port meets only the project's.
The debug inputs are ``dbg_in_valid``, ``dbg_in_data`` and ``dbg_out_ready``, and the debug
outputs ``dbg_in_ready``, ``dbg_out_valid`` and ``dbg_out_data``. The control inputs of the
slice and its result outputs are those of section 3. The first register of each slice chain
takes the falling edge, so its hold check at ``scan_in`` falls half a shift period later.

The ports with a bound in place of a budget are given in the next table with the worst flat
setup slack under the project's constraints, in ns, which is the same under the chip's.

=====  =====  ==============================================  =========  =========  =========
Level  Mode   Port group                                      Bound      Slow       Fast
=====  =====  ==============================================  =========  =========  =========
top    func   ``scan_in``                                     8.0        +4.867     +6.889
top    func   ``scan_out``                                    8.0        +4.101     +6.616
top    func   ``rst_n``, ``dbg_rst_n``                        8.0        +5.016     +6.887
top    shift  ``probe_n*``                                    8.0        +6.056     +7.250
top    shift  ``probe_e*``                                    8.0        +6.089     +7.313
top    shift  ``xtrig_in``                                    8.0        +6.729     +7.542
top    shift  ``xtrig_out``                                   8.0        +6.551     +7.443
top    shift  Debug inputs                                    8.0        +3.994     +6.483
top    shift  Debug outputs                                   8.0        +5.404     +7.032
top    shift  ``rst_n``, ``dbg_rst_n``                        8.0        +2.974     +6.123
slice  func   ``scan_in``                                     8.0        +6.542     +7.484
slice  func   ``scan_out``                                    8.0        +6.069     +7.283
slice  func   ``rst_n``                                       8.0        +7.594     +7.840
slice  shift  ``probe0``..``probe7``                          8.0        +6.919     +7.580
slice  shift  Control inputs                                  8.0        +7.164     +7.709
slice  shift  Result outputs                                  8.0        +6.737     +7.534
slice  shift  ``rst_n``                                       8.0        +5.551     +7.076
=====  =====  ==============================================  =========  =========  =========

The largest difference of slack between each model and flat timing, model less flat, is given
in this table in ns for every group that has arcs (build of runs S33 and T31).

=====  =====  ========================  =====  ==========  =========  ==========  =========
Level  Mode   Port group                Ports  Setup slow  Hold slow  Setup fast  Hold fast
=====  =====  ========================  =====  ==========  =========  ==========  =========
top    func   ``probe_n*``              512    -0.015      -0.015     -0.011      -0.010
top    func   ``probe_e*``              512    -0.031      +0.027     -0.019      +0.014
top    func   ``xtrig_in``              2      -0.011      +0.009     -0.008      +0.005
top    func   ``xtrig_out``             2      -0.016      +0.011     -0.010      +0.008
top    func   Debug inputs              34     -0.009      +0.004     -0.007      +0.002
top    func   Debug outputs             66     -0.022      +0.016     -0.013      +0.011
top    shift  ``scan_in``               20     +0.017      -0.019     +0.011      -0.013
top    shift  ``scan_out``              20     -0.021      +0.017     -0.013      +0.011
slice  func   ``probe0``..``probe7``    256    +0.003      -0.003     +0.002      -0.002
slice  func   Control inputs            30     +0.003      -0.003     +0.002      -0.002
slice  func   Result outputs            94     -0.004      +0.003     -0.002      +0.002
slice  shift  ``scan_in``               4      +0.003      -0.003     +0.002      -0.002
slice  shift  ``scan_out``              4      -0.004      +0.003     -0.002      +0.002
=====  =====  ========================  =====  ==========  =========  ==========  =========

Every arc of the shipped models lies within 0.031 ns of flat timing. The ports of section 1.1
without an arc are reported as such, and ``clk`` and ``dbg_clk`` are the clocks' own pins.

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
asynchronous to each other, and both run at 40 ns in scan shift. The port delays of the
project's SDC count from the clock arrival at the register nearest the mean arrival of their
clock, so the chip's budget at each port does not include the block's insertion delay
(specification, section 8.3). The chip's constraints carry the same budgets as plain numbers
from the clock edge at the port, moved by that register's arrival at each corner (section 1.2).

The slice's constraints give every port group of the slice the budgets below, and its timing
models are written from them. A budget counts from the reference register of ``clk`` in the
slice. Where a mode gives a port no budget, a bound of 8.0 ns from or to the port, with the
clock latency ignored, stands in its place and no hold check is made. Such a port has no arc in
that mode's model (section 1.1).

======  =========  ========  ========  =======  ===================  ============================================
Mode    Direction  Max (ns)  Min (ns)  Clock    Reference            Ports
======  =========  ========  ========  =======  ===================  ============================================
func    in         6.0       0.1       ``clk``  reference register   ``probe0``..``probe7``
func    in         4.0       0.1       ``clk``  reference register   ``ring_in_valid``, ``ring_in_data``,
                                                                     ``cap_run``, ``cap_trig``, ``cap_next``,
                                                                     ``rd_req``, ``rd_line``
func    out        4.0       0.1       ``clk``  reference register   ``ring_out_valid``, ``ring_out_data``,
                                                                     ``match``, ``wptr``, ``cap_idle``,
                                                                     ``rd_valid``, ``rd_data``
func    in         8.0       none      none     bound from the port  ``scan_in``
func    out        8.0       none      none     bound to the port    ``scan_out``
shift   in         12.0      0.0       ``clk``  reference register   ``scan_in``
shift   out        12.0      0.0       ``clk``  reference register   ``scan_out``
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
the top's functional constraints, which are listed in this table. Each counts from the
reference register of its clock in the top (section 1.2).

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
views of two different slices (runs T33 and T34). The items below stay open.

- The sign-off command picks its reference registers on its own extraction, and picked other
  registers near the mean. On the flow's parasitics their arrivals lie within 0.019 ns of the
  references of the chip's constraints (section 1.2). The chip's budgets were not timed
  against a sign-off run.
- An output's budget under the chip's constraints lacks the reconvergence credit that the
  project's constraints earn, up to 0.106 ns (section 1.3). Every output meets it on the build
  of runs S33 and T31.
- The abstract closes each layer over the whole die, pins included. The project's router
  reaches every pin on a test die (section 1.1), but no other router has read it.
