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
up to date, and gathers the views below into ``build/handoff``.
``MANIFEST`` lists each file with its size, its sha256, the commit that gathered it (marked
``modified`` where the work tree differed from that commit) and the build folders that the files
came from. The views are rebuilt only when the content of the routed files or of their scripts
changes. The files are listed in this table.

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
to a die pin that faces it on the pin's own layer. On the build of runs S33 and T35 all 1,174
nets were routed and joined with no router violation, and no wire lies inside the block's
outline except where it enters its own pin on that pin's layer, at most 0.58 um deep. The
supply straps were not routed, and no router other than the project's has read the abstract
(run record, Top abstract on a test die). ``make check-abstract-route-bad`` must fail on a LEF
whose pin ``dbg_in_valid`` lies 300 um inside the block, and name that pin.

The pins and outline of both levels are kept from release to release. ``make check-lef
LEF_REFERENCE=DIR`` compares each level's LEF with the one in ``DIR``, built from an earlier
release's commit, statement by statement, comments aside: the header, the macro's own
statements, every pin and the obstructions. It fails on any difference and names the pin and
the kind of difference (shapes, antenna data, direction or use). ``make check-lef-bad`` must
fail on a copy of the top's LEF whose pin ``dbg_in_valid`` is moved one Metal5 track (0.42 um),
and name that pin alone.

The timing models of both levels are written by ``flow/timing_model.tcl`` for each mode and
corner, each in a session of its own, from the routed layout and that corner's SPEF. With
several corners loaded every model would take the slow corner's clock-to-output. The project's
constraints of the mode are read without driving cells, which the model would otherwise count
into every arc. The top's sessions take the slices from their flow views, as its sign-off does.
The whole model stays in ``build/LEVEL/models``. On the build of runs S33 and T35 the slice's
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
runs S33 and T35). Each level picks the same register in both modes, and each file gives its
corner's register and arrivals in its header.

=====  ===========  ======  ==========  =========  =================================================================
Level  Clock        Corner  Early (ns)  Late (ns)  Register
=====  ===========  ======  ==========  =========  =================================================================
top    ``clk``      slow    2.0617      2.2787     ``u_sequencer.g_state[11].cond0_q[12]$_DFF_PP0_``
top    ``clk``      typ     1.2701      1.4038     ``u_debug_port.u_outbound.g_entry[3].entry[37]$_DFF_P_``
top    ``clk``      fast    0.8253      0.9122     ``u_trigger_log.g_slot[3].slot_q[59]$_DFF_P_``
top    ``dbg_clk``  slow    0.8692      0.9607     ``u_debug_port.u_decoder.address[9]$_DFFE_PP0P_``
top    ``dbg_clk``  typ     0.5263      0.5817     ``u_debug_port.u_decoder.address[9]$_DFFE_PP0P_``
top    ``dbg_clk``  fast    0.3347      0.3700     ``u_debug_port.u_decoder.address[9]$_DFFE_PP0P_``
slice  ``clk``      slow    1.2503      1.3819     ``u_ring_node.g_cmp[1].g_vector[1].g_word[7].bits[11]$_DFF_PP0_``
slice  ``clk``      typ     0.7595      0.8395     ``u_packer.line_data[75]$_DFF_P_``
slice  ``clk``      fast    0.4787      0.5291     ``u_packer.line_data[227]$_DFF_P_``
=====  ===========  ======  ==========  =========  =================================================================

The timer credits clock reconvergence pessimism between an output's launching register and the
reference register, and a number cannot carry that credit. An output's slack under the chip's
constraints is therefore lower than under the project's by that credit, by up to 0.164 ns on
the build of runs S33 and T35. The timer gives no such credit on inputs, whose slack is the
same under both. The delay bounds and the asynchronous resets are written as the project sets
them (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).

The sign-off command extracts its own parasitics and picked neighbouring registers of the same
clocks (``u_sequencer.g_state[8].action0_q[3]$_DFF_PP0_`` for ``clk`` at the slow corner in
run T35). On the flow's parasitics their arrivals lie within 0.009 ns of the references above
at the top and within 0.013 ns at the slice, at every corner.

1.3 Budgets and models against flat timing
------------------------------------------

Two checks time every port of each level flat, the slice on its own netlist and SPEF, and the
top on both levels' netlists with every slice instance taking the slice's SPEF. The budget check
runs at the slow and fast corners of both modes, and the model check at the typical corner as
well, where the flat timing reads the flow's nominal parasitics (``final.spef``). Each fails on
a missing report or a line that it cannot read.

``make check-budgets`` times each level under the chip's constraints and under the project's as
the timer resolved them on the routed level, with the level's own reference registers named.
Read on the flat netlists, the helper picks among the registers of both levels instead
(``u_slice2/u_compactor.number4[1]$_DFF_P_`` for ``clk`` at the slow corner on the build of
runs S33 and T35, which arrives 0.08 and 0.09 ns after the top's reference, early and late),
so that file is not the budget that the block signs off. The check fails where a port misses
its budget or bound under the chip's file, where a chip budget is more than 0.5 ps looser than
the project's, and where a path is found under one file only. ``make check-budgets-bad`` must
fail on a chip file whose ``dbg_in_valid`` budget is 0.1 ns looser, on a missing report and on
a broken line.

``make check-model`` times each level under the chip's constraints of every mode and corner,
once from that mode's model in a wrapper of one cell and once flat. It fails where an arc's
slack differs from flat timing by more than 0.050 ns, where a port has an arc in the model and
no path flat or a budgeted port has a path flat and no arc, and where a budgeted port has no
arc. ``make check-model-bad`` must fail on a missing report, a broken line, a model setup slack
moved by 0.1 ns at the slow corner and a model hold slack moved by 0.1 ns at the typical one.
``make check-model-arc-bad`` must fail on a copy of the slice's functional model at the slow
corner whose setup arc at ``probe3[5]`` is 0.1 ns longer, and name that port.

The worst slack of each budgeted port group under the chip's constraints is given in this
table, in ns, with the largest difference of chip less project over both corners and checks
(build of runs S33 and T35).

=====  =====  ========================  =====  ==========  =========  ==========  =========  ============
Level  Mode   Port group                Ports  Setup slow  Hold slow  Setup fast  Hold fast  Chip less
                                                                                             project
=====  =====  ========================  =====  ==========  =========  ==========  =========  ============
top    func   ``probe_n*``              512    +1.464      +0.365     +2.729      +0.128     0.000
top    func   ``probe_e*``              512    +1.081      +0.271     +2.660      +0.096     0.000
top    func   ``xtrig_in``              2      +2.692      +0.790     +3.671      +0.267     0.000
top    func   ``xtrig_out``             2      +2.259      +0.724     +3.530      +0.225     -0.118
top    func   Debug inputs              34     +3.000      +0.526     +5.890      +0.152     0.000
top    func   Debug outputs             66     +5.055      +0.546     +6.659      +0.195     -0.092
top    shift  ``scan_in``               20     +3.332      +0.624     +5.534      +0.209     0.000
top    shift  ``scan_out``              20     +22.381     +1.073     +25.230     +0.368     -0.164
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
top    func   ``scan_in``                                     8.0        +4.885     +6.894
top    func   ``scan_out``                                    8.0        +3.911     +6.537
top    func   ``rst_n``, ``dbg_rst_n``                        8.0        +5.274     +6.968
top    shift  ``probe_n*``                                    8.0        +6.008     +7.224
top    shift  ``probe_e*``                                    8.0        +5.644     +7.149
top    shift  ``xtrig_in``                                    8.0        +6.682     +7.527
top    shift  ``xtrig_out``                                   8.0        +6.231     +7.352
top    shift  Debug inputs                                    8.0        +3.499     +6.300
top    shift  Debug outputs                                   8.0        +5.461     +7.047
top    shift  ``rst_n``, ``dbg_rst_n``                        8.0        +3.231     +6.204
slice  func   ``scan_in``                                     8.0        +6.542     +7.484
slice  func   ``scan_out``                                    8.0        +6.069     +7.283
slice  func   ``rst_n``                                       8.0        +7.594     +7.840
slice  shift  ``probe0``..``probe7``                          8.0        +6.919     +7.580
slice  shift  Control inputs                                  8.0        +7.164     +7.709
slice  shift  Result outputs                                  8.0        +6.737     +7.534
slice  shift  ``rst_n``                                       8.0        +5.551     +7.076
=====  =====  ==============================================  =========  =========  =========

The largest difference of slack between each model and flat timing, model less flat, is given
in this table in ns for every group that has arcs (build of runs S33 and T35).

=====  =====  ========================  =====  ==========  =========  ==========  =========  ==========  =========
Level  Mode   Port group                Ports  Setup slow  Hold slow  Setup typ   Hold typ   Setup fast  Hold fast
=====  =====  ========================  =====  ==========  =========  ==========  =========  ==========  =========
top    func   ``probe_n*``              512    -0.014      -0.014     -0.013      -0.012     -0.011      -0.010
top    func   ``probe_e*``              512    -0.029      +0.027     -0.027      +0.024     -0.023      +0.018
top    func   ``xtrig_in``              2      -0.011      +0.009     -0.009      +0.008     -0.008      +0.005
top    func   ``xtrig_out``             2      -0.016      +0.011     -0.013      +0.009     -0.010      +0.008
top    func   Debug inputs              34     -0.009      +0.004     -0.009      +0.004     -0.008      +0.002
top    func   Debug outputs             66     -0.022      +0.016     -0.015      +0.013     -0.013      +0.011
top    shift  ``scan_in``               20     +0.016      -0.018     +0.013      -0.015     +0.011      -0.012
top    shift  ``scan_out``              20     -0.021      +0.017     -0.015      +0.013     -0.013      +0.011
slice  func   ``probe0``..``probe7``    256    +0.003      -0.003     +0.002      -0.003     +0.002      -0.002
slice  func   Control inputs            30     +0.003      -0.003     +0.002      -0.003     +0.002      -0.002
slice  func   Result outputs            94     -0.004      +0.003     -0.003      +0.002     -0.002      +0.002
slice  shift  ``scan_in``               4      +0.003      -0.003     +0.002      -0.002     +0.002      -0.002
slice  shift  ``scan_out``              4      -0.004      +0.003     -0.003      +0.002     -0.002      +0.002
=====  =====  ========================  =====  ==========  =========  ==========  =========  ==========  =========

Every arc of the shipped models lies within 0.029 ns of flat timing. The ports of section 1.1
without an arc are reported as such, and ``clk`` and ``dbg_clk`` are the clocks' own pins.

2 Pins, layers and power
========================

The pins stand on the edges given in the interface description (section 1.1). They are listed
by edge and layer in this table, which ``scripts/pin_tables.py`` writes from the routed DEF of
the build of runs S33 and T35. Extents run from the west end of the north and south edges and
from the south end of the east and west edges.

=====  ======  ====  =========  =======  ==========================================================
Edge   Layer   Pins  From (um)  To (um)  Ports
=====  ======  ====  =========  =======  ==========================================================
north  Metal2  256   1036.70    1226.98  ``probe_n0``..``probe_n15``
north  Metal4  256   1036.70    1226.98  ``probe_n0``..``probe_n15``
east   Metal5  512   212.84     1189.12  ``probe_e0``..``probe_e15``
south  Metal2  42    1037.18    1057.06  ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
west   Metal5  108   3.21       99.27    ``clk``, ``dbg_clk``, ``dbg_in_data``, ``dbg_in_ready``,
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

No TopMetal2 line of the block is wider than 4 um (``make check-tm2`` on T35), so the kit's
5 um spacing beside wide lines does not apply to the straps.

The static IR drop was computed by the sign-off command with ideal supplies on these straps,
and on the slice's TopMetal1 pins for the slice alone. It is given in this table against the
block's share of the drop limit, 1.0% in the top and 2.0% in a slice (specification,
section 8.4).

==============================  ==================  ===================
Rail                            Top (run T35)       Slice (run S33)
==============================  ==================  ===================
``VDD``                         0.598 %             0.248 %
``VSS``                         0.546 %             0.210 %
==============================  ==================  ===================

The top's drop rose from 0.287% and 0.278% in run T31, because the grid no longer has
TopMetal1 straps within 10 um of a slice and the rails there are fed from the next strap,
37.8 um on. The worst points of both rails lie at the spine's edges, near the north edge of
the die (x = 1037.25 um for ``VDD`` and 1224.44 um for ``VSS``).

3 Clocks and port budgets
=========================

The block has the capture clock ``clk`` (7.5 ns, the 133 MHz grade) and the debug clock ``dbg_clk`` (13.333 ns),
asynchronous to each other, and both run at 40 ns in scan shift. The port delays of the
project's SDC count from the clock arrival at the register nearest the mean arrival of their
clock, so the chip's budget at each port does not include the block's insertion delay
(specification, section 8.3). The chip's constraints carry the same budgets as plain numbers
from the clock edge at the port, moved by that register's arrival at each corner (section 1.2).

The slice's constraints give every port group of the slice the budgets below, and its timing
models are written from them. A budget counts from the reference register of ``clk`` in the
slice. Where a mode gives a port no budget, a bound of 7.5 ns from or to the port, with the
clock latency ignored, stands in its place and no hold check is made. Such a port has no arc in
that mode's model (section 1.1).

======  =========  ========  ========  =======  ===================  ============================================
Mode    Direction  Max (ns)  Min (ns)  Clock    Reference            Ports
======  =========  ========  ========  =======  ===================  ============================================
func    in         5.8       0.1       ``clk``  reference register   ``probe0``..``probe7``
func    in         3.75      0.1       ``clk``  reference register   ``ring_in_valid``, ``ring_in_data``,
                                                                     ``cap_run``, ``cap_trig``, ``cap_next``,
                                                                     ``rd_req``, ``rd_line``
func    out        3.75      0.1       ``clk``  reference register   ``ring_out_valid``, ``ring_out_data``,
                                                                     ``match``, ``wptr``, ``cap_idle``,
                                                                     ``rd_valid``, ``rd_data``
func    in         7.5       none      none     bound from the port  ``scan_in``
func    out        7.5       none      none     bound to the port    ``scan_out``
shift   in         12.0      0.0       ``clk``  reference register   ``scan_in``
shift   out        12.0      0.0       ``clk``  reference register   ``scan_out``
shift   in         7.5       none      none     bound from the port  ``probe0``..``probe7``, ``ring_in_valid``,
                                                                     ``ring_in_data``, ``cap_run``, ``cap_trig``,
                                                                     ``cap_next``, ``rd_req``, ``rd_line``
shift   out        7.5       none      none     bound to the port    ``ring_out_valid``, ``ring_out_data``,
                                                                     ``match``, ``wptr``, ``cap_idle``,
                                                                     ``rd_valid``, ``rd_data``
both    in         7.5       none      none     bound from the port  ``rst_n``
======  =========  ========  ========  =======  ===================  ============================================

``test_mode`` and ``scan_en`` are held at 0 in func and at 1 in shift by case analysis, and
``clk`` is the clock's own pin. In both modes the slice's constraints drive every input
through ``sg13g2_buf_4`` and load every output with 0.020 pF, and the timing models leave the
driving cells out (section 1).

The clock tree figures below were measured by the project's scripts on the routed top with
the sign-off command's parasitics (run T35, ``make check-clock``).

==============================  ====================  ====================
Figure                          Slow corner           Fast corner
==============================  ====================  ====================
Tap arrivals at the slices      1.074 to 1.091 ns     0.454 to 0.469 ns
Tap spread (limit 150 ps)       16 ps                 15 ps
Insertion delay (limit 5.1 ns)  2.469 ns              1.043 ns
Skew over all sinks (0.7 ns)    0.341 ns              0.176 ns
==============================  ====================  ====================

The hold buffers take 0.702% of the slice's cell area (292 cells) and 0.700% of the top's
(430 cells), against 2% (``make check-holdshare`` on S33 and T35).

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

In scan shift these ports have a bound of 7.5 ns in place of a budget. The probe bits must
arrive already retimed to ``clk``, each launched by a register of the chip on ``clk``, because
the first register on every probe bit is the slice's probe register on ``clk``, with no
synchronizer before it. The cross-trigger inputs are likewise registered on ``clk`` at the
top's input, and the debug streams are synchronous to ``dbg_clk``.

The constraints assume an ``sg13g2_buf_4`` driving every input and a load of 0.020 pF on every
output. They set no input transition, so the transition at each input is the one that this
buffer gives into the port's load. A weaker driver in the chip must be timed against the
loads below.

The load at each probe port was measured by ``scripts/probe_load.tcl`` on the routed top of
the build of runs S33 and T35, with its parasitics at the typical corner. It is the wire of
the port's net and the input pins on it, and is given in this table with the transition that
``sg13g2_buf_4`` gives at the port.

===============================  =====  ================  ================  ================  ===============
Ports                            Nets   Load (pF)         Wire (pF)         Pins (pF)         Transition (ns)
===============================  =====  ================  ================  ================  ===============
``probe_n0``..``probe_n15``      512    0.0042 to 0.1971  0.0011 to 0.1948  0.0015 to 0.0228  0.018 to 0.163
``probe_e0``..``probe_e15``      512    0.0908 to 0.3057  0.0871 to 0.3020  0.0037            0.084 to 0.246
===============================  =====  ================  ================  ================  ===============

Besides antenna diodes, the first cell on every north probe net is a buffer, inverter or delay
cell of the top (an ``sg13g2_buf_1`` on 284 of them), and on every east probe net it is the
``sg13g2_buf_2`` that the floorplan sets for it in the spine.

5 Changes in release 1.2
========================

Release 1.2 added ``STATUS.triggered`` (specification, section 4.3) to the routed top of release 1.1 (run T35) by
functional ECO 1 (run T36). From then on the bit is part of the RTL, and later tops are laid out afresh. The changes of
release 1.2 for the chip are listed in this table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Ports and pins         none: the abstract equals that of release 1.1
Registers              ``STATUS`` bit 7 reads ``triggered`` where it read 0; one scan register is added
Scan chains            ``scan_in[17]`` holds 1,481 registers (1,480 before), so it is the longest chain and a
                       flush takes 1,481 shift cycles; the other 19 chains are as before
Views                  GDS, netlist, SPEF, timing models and chip constraints are those of T36
Timing                 setup +0.701 ns at the slow corner (+0.867 ns before), on the read of ``rdata[7]``;
                       hold, power, IR drop, tap arrivals, skew and the hold-buffer share as in T35
Budgets and models     every port meets its budget under the chip's files, and every model arc lies within
                       0.029 ns of flat timing at the slow, typical and fast corners, as in T35
=====================  ===========================================================================================

The figures of sections 1 to 4 were measured on T35. The ECO changed none of the port paths, clock tree or grid that
they describe, and the project's scripts give the same figures on T36 (run record of ECO 1, section 5).

6 Changes in release 1.3
========================

Release 1.3 rebuilds both levels from RTL with clock gates in the slice (specification, section 3.9), for less power on the
same workload (runs S37 and T41). Its changes for the chip are listed in this table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Ports and pins         none at the top: its LEF differs from that of release 1.2 in antenna data alone; the
                       slice's 135 south pins lie 0.96 um further east, inside the top
Registers              none: ``STATUS`` and every other register as in release 1.2
Power                  148.08 mW on the workload at the typical corner, slices included (165.65 mW in 1.2)
Scan chains            as in release 1.2 in number and port; the gated SRAM input registers stay at the heads of
                       the slice's chains
Views                  GDS, netlist, SPEF, timing models and chip constraints are those of S37 and T41
Timing                 setup +0.667 ns at the slow corner, hold +0.090 ns at the fast corner (sign-off of T41)
Clock                  tap arrivals within 13 ps (slow) and 17 ps (fast), insertion 2.784 and 1.136 ns, skew 0.444
                       and 0.200 ns (``make check-clock`` on T41)
Budgets and models     every port meets its budget under the chip's files, outputs up to 0.142 ns below the
                       project's for want of the reconvergence credit; every model arc within 0.027 ns of flat
                       timing at the slow, typical and fast corners
IR drop                0.532% on ``VDD`` and 0.461% on ``VSS`` in the top, 0.188% and 0.175% in the slice
=====================  ===========================================================================================

The other figures of sections 1 to 4 were measured on the build of runs S33 and T35 and were not measured again on release
1.3.

7 Changes in release 1.4
========================

Release 1.4 (commit ac604a9) closes the capture clock at 7.5 ns, the SoC's 133 MHz grade, at the outline and top pins of
release 1.3, so that one layout serves both grades (runs S56 and T43). It is not signed off, since the slice's global-route
item stands in the pending list (section 11). Its changes for the chip are listed in this table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Grade                  ``clk`` at 7.5 ns in every SDC handed off; ``dbg_clk`` at 13.333 ns and scan shift at 40 ns
                       as before
Ports and pins         none at the top: every one of its 1,174 signal pins keeps its place and shape, and its LEF
                       differs from release 1.3's in antenna data and supply shapes; inside the top the slice's 135
                       south pins lie 2.88 um further west, since the crossbar fence grew at 7.5 ns
Budgets                the top's port delays are absolute and unchanged (4.2, 3.5 and 5.3 ns); the slice's budgets
                       are 5.8 ns on the probe ports and 3.75 ns on the other ports (section 3), and every bound
                       that followed the period is 7.5 ns
Registers              none: every register and latency as in release 1.3
Energy and power       123,696 nJ on the workload at the typical corner, slices included (125,070 nJ in 1.3), which
                       is 155.86 mW at 7.5 ns (148.08 mW at 8.0 ns)
Scan chains            as in release 1.3 in number and port
Views                  GDS, netlist, SPEF, timing models and chip constraints are those of S56 and T43
Timing                 setup +0.425 ns at the slow corner at 7.5 ns, hold +0.096 ns at the fast corner (sign-off of
                       T43); flat across both levels +0.135 ns setup and +0.096 ns hold
Clock                  tap arrivals within 3 ps (slow) and 8 ps (fast), insertion 2.715 and 1.123 ns, skew 0.409 and
                       0.164 ns (``make check-clock`` on T43)
Budgets and models     every port meets its budget under the chip's files at 7.5 ns, outputs up to 0.165 ns below
                       the project's for want of the reconvergence credit; every model arc within 0.028 ns of flat
                       timing at the slow, typical and fast corners
IR drop                0.480% on ``VDD`` and 0.454% on ``VSS`` in the top, 0.162% and 0.152% in the slice
=====================  ===========================================================================================

At 8.0 ns, the 125 MHz grade, every setup path of the capture clock has 0.5 ns more than the figures above, in the block
and at each port whose budget counts from ``clk``, and hold is unchanged. The chip may time the block at 8.0 ns with the
same views and budgets. The bounds on the crossings between the two clocks stay at 7.5 ns in the handed-off constraints,
which is the tighter of the two grades. The bench's workload, resets, ring and random runs pass at 8.0 ns on the RTL and on
both routed netlists (``make bench-8ns``).

The reference registers of section 1.2 and the tables of section 1.3 were measured on the build of runs S33 and T35, at
8.0 ns. The chip's constraints of the 1.4 build name their own reference registers and arrivals in their headers, and
``LEVEL_budget_check.rst`` and ``LEVEL_model_check.rst`` in the hand-off folder give the figures of S56 and T43.

8 Changes in release 1.5
========================

Release 1.5 is release 1.4 with spare cells in the base layers of both levels, so that a functional fix after tape-out
changes only metal and via masks (specification, section 10; runs S112 and T48). The RTL, constraints, outlines and pins are
those of release 1.4. The spares of each level are listed in this table, from the spare check of the routed levels.

=========  ========  ======  ===============  ===========  =========  ==============  ===============================
Level      Clusters  Groups  Spare flip-      Cells in     Area       Share of cell   Worst distance to a served
                             flops            all          (um2)      area            register (cluster, group)
=========  ========  ======  ===============  ===========  =========  ==============  ===============================
ela_slice  8         86      16 (clk)         1,027        9,649      2.26%           560 um, 155 um
ela_top    6         68      16 (12 clk,      817          7,911      1.55%           413 um, 97 um
                             4 dbg_clk)
=========  ========  ======  ===============  ===========  =========  ==============  ===============================

Each slice instance carries the slice's spares, so the chip holds 4,925 spare cells in all. The changes that the chip sees
are listed in this table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Ports and pins         none: both outlines and every pin's place and shape are those of release 1.4, and the LEF of
                       each level differs from release 1.4's in the antenna data of its pins alone
                       (``scripts/compare_lef.py`` against release 1.4's build)
Registers              none functional; each level gains 16 spare flip-flops, which stand in the scan chains, so the
                       slice's four chains hold 957 and 958 flip-flops and the top's dbg_clk chain 298
Scan chains            as in release 1.4 in number and port, each a few flip-flops longer
Energy and power       125,574 nJ on the workload at the typical corner, slices included (123,696 nJ in 1.4), which
                       is 158.23 mW at 7.5 ns
Views                  GDS, netlist, SPEF, timing models and chip constraints are rebuilt from S112 and T48; the
                       spare cells appear in the netlists as cells with tied inputs and open outputs
Timing                 setup +0.214 ns at the slow corner at 7.5 ns, hold +0.103 ns at the fast corner (sign-off of
                       T48); the slice +0.076 ns and +0.093 ns
Clock                  tap arrivals within 8 ps (slow) and 1 ps (fast), insertion 2.695 and 1.076 ns, skew 0.427 and
                       0.139 ns (``make check-clock`` on T48)
Budgets and models     every port meets its budget under the chip's files at 7.5 ns, outputs up to 0.149 ns below
                       the project's for want of the reconvergence credit; every model arc within 0.026 ns of flat
                       timing
IR drop                0.574% in the top, 0.178% in the slice (worst rail)
=====================  ===========================================================================================

A fix after tape-out is made as the trial changes of the spare record (section 5) were: a patch of the RTL, its synthesis
as the reference, the change mapped onto spares found by query on the routed database, the touched nets routed again, and a
sign-off run of its own whose frozen check keeps the base layers, placement, clock tree, pins and outline. The chip's views
then change in metal only: the netlist's connections, the SPEF and the timing models, and the GDS's metal and via layers.

9 Changes in release 1.6
========================

Release 1.6 mends the crossings between the two resets (specification, section 2.1; reset crossing record). Each domain's
FIFO ends and packet engines, its link, take the other domain's reset through a two-stage synchronizer on their own clock,
and every FIFO pointer crosses in three registers. The slice is that of release 1.5 (run S112), and the top was laid out
again from the same scripts (run T49). The changes that the chip sees are listed in this table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Resets                 the pins, their polarity and the minimum length of 107 ns are as before; a reset of one
                       domain alone clears the other domain's link two edges of that link's clock after its fall
                       reaches the synchronizer, 4.4 ns after ``rst_n`` and 1.7 ns after ``dbg_rst_n`` in T49
Debug port             ``dbg_in_ready`` falls at the second ``dbg_clk`` edge of a capture reset, and a word may
                       still be offered at that edge; after a debug reset ``dbg_in_ready`` rises just after the
                       fourth ``dbg_clk`` edge after ``dbg_rst_n`` rises
Throughput             a response's words reach the host a ``dbg_clk`` cycle later and the readout sees free space
                       a ``clk`` cycle later, so the workload takes 108,599 cycles at 7.5 ns, 2.6% more than before;
                       the capture itself still takes one sample per cycle; 126,524 nJ on the workload at the
                       typical corner, slices included, which is 155.34 mW at 7.5 ns
Ports and pins         none: both outlines and every pin's place and shape are those of release 1.5; the slice's
                       LEF equals release 1.5's, and the top's differs from it in the antenna data of 1,148 pins
                       alone (``scripts/compare_lef.py`` against release 1.5's build)
Registers              the top gains 14 pointer registers, and the debug port's own two-stage synchronizer of the
                       capture reset is now the debug link's; every register that software sees is as before
Views                  GDS, netlist, SPEF, timing models and chip constraints of the top are rebuilt from T49; the
                       slice's are those of S112
Timing                 setup +0.532 ns at the slow corner at 7.5 ns, hold +0.103 ns at the fast corner (sign-off of
                       T49); the slice +0.076 ns and +0.093 ns; flat across both levels +0.076 ns setup and
                       +0.093 ns hold
Clock                  tap arrivals within 0 ps (slow) and 4 ps (fast), insertion 2.709 and 1.095 ns, skew 0.344 and
                       0.152 ns (``make check-clock`` on T49)
IR drop                0.546% in the top, 0.178% in the slice (worst rail)
=====================  ===========================================================================================

The links' clear paths, from each synchronizer's second stage through the clear arcs of the link's registers into the logic
beside it, are inside the top and are timed by the project's check at both corners. A chip flow that times the top flat
leaves them out unless it enables clear arcs, and needs no change for them.

10 Changes in release 1.7
=========================

Release 1.7 mends the FIFO crossings of release 1.6 (specification, section 2.1; reset crossing record, sections 10 to 15).
The FIFO pointers have no reset and step only while their own domain's reset is released, everything that decides a FIFO's
write changes only at clock edges, and each pointer crosses in two registers again. The slice is that of release 1.5 (run
S112), and the top was laid out again from the same scripts (run T50). The changes that the chip sees are listed in this
table.

=====================  ===========================================================================================
Item                   Change
=====================  ===========================================================================================
Resets                 the pins, their polarity and the minimum length of 107 ns are as before; both resets clear
                       each domain's link two edges of the link's clock after the fall reaches its synchronizer
Debug port             ``dbg_in_ready`` falls with the debug domain's synchronized reset, and a word offered at the
                       edge that this fall meets may or may not be taken; every other edge is as in release 1.6
Throughput             as in release 1.5: the workload takes 105,815 cycles at 7.5 ns, 2.6% fewer than in release
                       1.6; 125,328 nJ on the workload at the typical corner, slices included, which is 157.92 mW
                       at 7.5 ns
Ports and pins         none: both outlines and every pin's place and shape are those of release 1.6
Registers              the top loses the 14 third-stage pointer registers and the 14 binary pointer registers and
                       gains 8 synchronizer registers; every register that software sees is as before
Views                  GDS, netlist, SPEF, timing models and chip constraints of the top are rebuilt from T50; the
                       slice's are those of S112
Timing                 setup +0.172 ns at the slow corner at 7.5 ns, hold +0.098 ns at the fast corner (sign-off of
                       T50); the slice +0.076 ns and +0.093 ns; flat across both levels +0.076 ns setup and
                       +0.051 ns hold
Clock                  tap arrivals within 12 ps (slow) and 11 ps (fast), insertion 2.563 and 1.027 ns, skew 0.405
                       and 0.149 ns (``make check-clock`` on T50)
IR drop                0.450% in the top, 0.178% in the slice (worst rail)
=====================  ===========================================================================================

Each reset pin's fall must reach the FIFO pointers that it stops within the pins' 7.5 ns bound. The path runs through the
clear arc of the reset synchronizer's second stage, inside the top, and the project's check times it (+1.304 ns from
``rst_n`` and +2.280 ns from ``dbg_rst_n`` on T50). A chip flow that times the top flat leaves clear arcs out unless it enables
them, and needs no change for this path.

11 Open items
=============

Both levels route with no wiring fault (runs S33 and T35), and the top keeps every wire on its
layers in run T35 and on the views of two different slices (runs T33 and T34). The items below
stay open.

- The sign-off command picks its reference registers on its own extraction, and picked other
  registers near the mean. On the flow's parasitics their arrivals lie within 0.009 ns of the
  references of the chip's constraints in run T35 (section 1.2). The chip's budgets were not
  timed against a sign-off run.
- An output's budget under the chip's constraints lacks the reconvergence credit that the
  project's constraints earn, up to 0.164 ns (section 1.3). Every output meets it on the build
  of runs S33 and T35.
- The abstract closes each layer over the whole die, pins included. The project's router
  reaches every pin on a test die (section 1.1), but no other router has read it.
- The top's IR drop about doubled from run T31 to run T35, to 0.598% on ``VDD`` and 0.546% on
  ``VSS``, since the rails beside the slices are fed from the next TopMetal1 strap, and is
  0.532% and 0.461% in run T41. It stays under the top's share of 1.0% (section 2).
- The west pins take every other track of the 100 um corridor, eight to a cell row of the
  global router, and stay near its limit. In two trials of run T35 with a delay cell at the
  head of each scan chain placed before global placement, one west wire stepped a row at the
  die edge and the global route stopped, so these delay cells are added in the ECO stage (run
  record, Top global route without overflow, section 6).
- The slice's first global route ends with 17, 18 and 27 tracks over capacity with its south pins
  a pitch west, in place and a pitch east in releases 1.5 and 1.6 (run S112), against 51, 5 and
  11 in release 1.4. Its detailed route is clean, but the route has no margin, and the item
  stands in the pending list. None of the 47 trials of the speed grade record's section 6 (runs
  S58 to S104) keeps the margin.
- The reset crossings are judged on the RTL by the project's check and on the routed top by the
  timing of the links' clear paths. No timing simulation of a netlist sweeps a reset's fall
  across the other clock's edges.
