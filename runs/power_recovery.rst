Power recovery on the capture workload (release 1.3)
====================================================

Release 1.2 draws 37.2 mW in each slice and 165.6 mW in the whole top, slices included, on the testbench's sustained
workload at the sign-off power check (typical corner, functional mode, activity of the run ``test=workload``). The top's own
part is 16.8 mW, the figure less four times the slice's, since sign-off counts each slice with the power of its own run.
Release 1.3 must lower both figures by at least 5% (35.3 and 157.3 mW) with the same function, clocks, constraints, outline,
pins and workload, and the top's own part must not rise.

1 Where the power goes
----------------------

The tables below are printed by ``scripts/power_breakdown.py`` from the sign-off power check of release 1.2's record run
(slice of run S33, top after ECO 1 of run T36): its per-instance power, its instance classes and the pin activity that it
annotated, with the routed netlist of that run. Cells that carry no unit in their name (logic from synthesis, repair buffers)
are counted with the unit that their outputs reach. A register group's clocked share is the mean share of workload cycles in
which its clock pin rises, and its changed share the mean share in which its output changes. A group that is clocked in every
cycle and changes in few of them pays for its clock pin in every cycle.

1.1 Slice
^^^^^^^^^

Power of ela_slice by class, in mW, of 37.222 mW in all.

=====================  ========  =====
Class                  Power     Share
=====================  ========  =====
clock network             5.104  13.7%
registers                15.643  42.0%
combinational logic       4.781  12.8%
macros                   11.686  31.4%
leakage                   0.007   0.0%
=====================  ========  =====

Power of ela_slice by unit, in mW, leakage included. Cells without a name of their unit are counted with the unit that their outputs reach.

==========================  ======  ========  =========  =======  ======  ======  =====
Unit                        Cells   Clock     Registers  Logic    Macros  All     Share
==========================  ======  ========  =========  =======  ======  ======  =====
line store                    2410     0.000      3.390    0.826  11.688  15.904  42.7%
packer                        4228     0.014      3.588    1.415   0.000   5.017  13.5%
clock tree                     680     4.952      0.000    0.000   0.000   4.952  13.3%
compactor                     2601     0.013      3.298    0.353   0.000   3.664   9.8%
crossbar                      5531     0.000      2.011    1.308   0.000   3.319   8.9%
probe register                 718     0.000      1.807    0.222   0.000   2.028   5.4%
encoder and comparators       1905     0.004      1.254    0.649   0.000   1.907   5.1%
ring node                     2829     0.121      0.287    0.011   0.000   0.420   1.1%
reset synchronizer               3     0.000      0.011    0.000   0.000   0.011   0.0%
port and slice-pin buffers     497     0.000      0.000    0.000   0.000   0.000   0.0%
==========================  ======  ========  =========  =======  ======  ======  =====

Register groups of ela_slice by power, the first 24 of 122 (15.646 mW in all registers). Clocked is the mean share of workload cycles in which a register's clock pin rises, and changed the mean share in which its output changes.

==================================================  ======================  =====  ======  =======  =======
Group                                               Unit                    Bits   Power   Clocked  Changed
==================================================  ======================  =====  ======  =======  =======
probes[*]                                           probe register            256   1.807   100.0%   26.69%
u_packer.fine[*]                                    packer                    216   1.387   100.0%   19.62%
u_compactor.out_string[*]                           compactor                 192   1.199   100.0%   17.79%
u_packer.accumulated[*]                             packer                    248   1.062    53.2%   17.48%
u_packer.line_data[*]                               packer                    256   1.015    34.3%   17.11%
u_crossbar.sample[*]                                crossbar                  128   1.013   100.0%   26.70%
u_crossbar.toggled[*]                               crossbar                  128   0.909   100.0%   26.57%
u_compactor.data4[*]                                compactor                 128   0.657    53.1%   26.68%
u_compactor.data5[*]                                compactor                 128   0.641    53.1%   26.68%
u_encoder.rec_bytes[*]                              encoder and comparator    128   0.599    53.1%   26.68%
u_line_store.u_mem3.wdata_q[*]                      line store                 64   0.370   100.0%   17.14%
u_line_store.u_mem1.wdata_q[*]                      line store                 64   0.369   100.0%   17.14%
u_line_store.u_mem0.wdata_q[*]                      line store                 64   0.367   100.0%   17.02%
u_line_store.u_mem2.wdata_q[*]                      line store                 64   0.365   100.0%   17.15%
u_line_store.read_data[*]                           line store                 64   0.356   100.0%    2.41%
u_line_store.u_mem0.rdata[*]                        line store                 64   0.295   100.0%    0.48%
u_line_store.u_mem3.rdata[*]                        line store                 64   0.287   100.0%    0.49%
u_line_store.u_mem1.rdata[*]                        line store                 64   0.287   100.0%    0.49%
u_line_store.u_mem2.rdata[*]                        line store                 64   0.285   100.0%    0.49%
u_compactor.shift_high5[*]                          compactor                  32   0.103    53.1%    0.00%
u_compactor.in_group4[*]                            compactor                  32   0.092    53.1%    0.00%
u_encoder.elapsed[*]                                encoder and comparator     16   0.087   100.0%    0.00%
u_ring_node.ring_out_data[*]                        ring node                  16   0.081   100.0%    0.07%
u_ring_node.in_data[*]                              ring node                  16   0.081   100.0%    0.07%
==================================================  ======================  =====  ======  =======  =======

1.2 Top
^^^^^^^

Power of ela_top by class, in mW, of 16.761 mW in all.

=====================  ========  =====
Class                  Power     Share
=====================  ========  =====
clock network             6.237  37.2%
registers                 6.882  41.1%
combinational logic       3.557  21.2%
macros                    0.077   0.5%
leakage                   0.008   0.0%
=====================  ========  =====

Power of ela_top by unit, in mW, leakage included. Cells without a name of their unit are counted with the unit that their outputs reach.

==========================  ======  ========  =========  =======  ======  ======  =====
Unit                        Cells   Clock     Registers  Logic    Macros  All     Share
==========================  ======  ========  =========  =======  ======  ======  =====
clock tree                    1355     5.608      0.000    0.000   0.000   5.608  33.5%
u_trigger_log                 3716     0.011      3.086    0.028   0.078   3.202  19.1%
port and slice-pin buffers    4223     0.000      0.000    3.125   0.000   3.125  18.6%
u_debug_port                  3213     0.022      0.987    0.342   0.000   1.350   8.1%
u_readout                     1139     0.004      1.101    0.056   0.000   1.161   6.9%
u_command                      508     0.000      0.405    0.001   0.000   0.405   2.4%
u_ring_master                  290     0.000      0.370    0.001   0.000   0.371   2.2%
u_segment_ctrl                3147     0.120      0.217    0.000   0.000   0.337   2.0%
H-tree                          10     0.323      0.000    0.000   0.000   0.323   1.9%
u_sequencer                   2491     0.150      0.132    0.000   0.000   0.282   1.7%
u_regs                        2392     0.002      0.257    0.001   0.000   0.260   1.5%
u_timestamp                    185     0.000      0.253    0.005   0.000   0.258   1.5%
match registers                 17     0.000      0.044    0.000   0.000   0.044   0.3%
u_reset_link                     2     0.000      0.011    0.000   0.000   0.011   0.1%
u_reset_capture                 16     0.000      0.011    0.000   0.000   0.011   0.1%
u_reset_debug                    2     0.000      0.007    0.000   0.000   0.007   0.0%
u_reset_dbg_link                 9     0.000      0.007    0.000   0.000   0.007   0.0%
==========================  ======  ========  =========  =======  ======  ======  =====

Register groups of ela_top by power, the first 16 of 149 (6.886 mW in all registers). Clocked is the mean share of workload cycles in which a register's clock pin rises, and changed the mean share in which its output changes.

==================================================  ======================  =====  ======  =======  =======
Group                                               Unit                    Bits   Power   Clocked  Changed
==================================================  ======================  =====  ======  =======  =======
u_trigger_log.history[*][*]                         u_trigger_log             160   0.782   100.0%    6.84%
u_readout.beat_data[*][*]                           u_readout                 256   0.594    38.8%    2.41%
u_debug_port.u_outbound.g_entry[*].entry[*]         u_debug_port              512   0.322     2.0%    1.04%
u_timestamp.count[*]                                u_timestamp                48   0.253   100.0%    4.17%
u_trigger_log.u_log_time.wdata_q[*]                 u_trigger_log              48   0.246   100.0%    0.00%
u_trigger_log.u_log_time.rdata[*]                   u_trigger_log              48   0.245   100.0%    0.00%
u_readout.held_info[*]                              u_readout                  48   0.241   100.0%    0.00%
u_trigger_log.u_log_info.wdata_q[*]                 u_trigger_log              48   0.241   100.0%    0.00%
u_trigger_log.u_log_info.rdata[*]                   u_trigger_log              48   0.240   100.0%    0.00%
u_debug_port.u_formatter.out_data[*]                u_debug_port               64   0.234    60.0%    7.76%
u_trigger_log.wptr_last[*][*]                       u_trigger_log              36   0.185   100.0%    7.60%
u_trigger_log.wptr_now[*][*]                        u_trigger_log              36   0.180   100.0%    7.60%
u_trigger_log.stage_segment[*][*]                   u_trigger_log              30   0.162   100.0%    0.00%
u_command.command[*]                                u_command                  32   0.157   100.0%    0.02%
u_trigger_log.stage_state[*][*]                     u_trigger_log              20   0.108   100.0%    0.00%
u_command.length[*]                                 u_command                  20   0.107   100.0%    0.00%
==================================================  ======================  =====  ======  =======  =======

The workload runs two captures of 28,000 samples, each with 16 of the 32 probe bytes of every slice selected (the two passes
together select every byte), and reads back every line between them. The slices capture in 53% of its cycles, which is why
the record path's gated stages are clocked in 53% of them. Its figures point at the following.

* The macros draw 11.7 mW of the slice's 37.2 mW, almost all of it as write energy. The number of lines written is set by
  the workload and the record format, so it is not open to change.
* The registers draw 15.6 mW. Of that, 5.8 mW is in groups that are clocked in every cycle and change in under a fifth of
  them: the SRAM pin registers (input registers 1.7 mW, read data 1.2 mW), the read beat register (0.36 mW), the packer's
  stage 7 string (1.39 mW) and the compactor's output string (1.20 mW). The probe register (1.81 mW) registers all 32 probe
  bytes, while the workload selects 16.
* The clock tree draws 5.0 mW in 680 cells, most of it in leaf buffers of 8 sinks each. A gate ahead of a group of registers
  removes the toggling of its leaf buffers too.
* In the top, the clock tree (5.6 mW) and the probe and port buffers (3.1 mW, the wires to the slices' probe pins) are the
  largest items. The port buffers switch with the probes, which the workload sets. The trigger log's SRAM pin registers draw
  1.0 mW and change in almost no cycle.

2 Plan
------

Each case that the job names was judged from the figures above, and the estimate of each change taken is made from its
group's power and its clocked share after the change. The specification states every new gate and its enable (specification,
section 3.9). The plan was reviewed before its RTL was written (design review, section 8), and its first version was tried on
the slice's layout, which decided the probe case (section 3).

======================================================  =======  ===============================================================
Case                                                    Taken    Estimate and reason
======================================================  =======  ===============================================================
SRAM read data registers, clocked in every cycle,       yes      loaded only for a read: -1.1 mW a slice
changed in 0.5%
Read beat register at the slice pins                    yes      loaded for the beats and the zero after them: -0.3 mW a slice
SRAM input registers (falling edge), clocked in every   yes      two gates on the inverted clock, one for the controls (open for
cycle, changed in 17%                                            an access and the edge after it) and one for address and data
                                                                 (open for an access): -0.8 mW a slice, and ``A_ADDR`` no longer
                                                                 toggles between accesses
Compactor output string and packer stage 7 string,      yes      each loaded with a record and with the zero after it, which
clocked in every cycle, loaded in 53%                            keeps their values as before: -0.9 mW a slice
Trigger log SRAM pin registers in the top               no       the same wrapper change would save about 0.8 mW in the top's
                                                                 own part, but the top's global route then ended one track over
                                                                 capacity on two edges (section 3), so the top keeps the wrapper
                                                                 of release 1.2
Clock tree: leaf buffers below the new gates            yes      the tree builder clusters each gate's sinks apart, so their
                                                                 leaves toggle only while the gate is open. Of about 1,030 gated
                                                                 sinks, weighted by the share of cycles in which each gate is
                                                                 closed, about 700 are quiet: -0.8 mW a slice, less the new
                                                                 gates' own clock pins
Probe bytes that no sample byte selects                 no       about -1.0 mW a slice on paper, with 16 of 32 bytes unselected.
                                                                 The decode of 16 five-bit selects into 32 enables took about 700
                                                                 cells in the crossbar fence, the slice's densest, whose global
                                                                 route was at its limit in release 1.2 (section 3). Each byte's
                                                                 eight registers also lie in eight
                                                                 bit-plane bands of the crossbar fence, 370 um apart, so each
                                                                 gated clock net would be long, and the gate's delay would lie in
                                                                 the clock of the registers that start the slice's worst paths
Front end (probe register, crossbar) while the slice    no       up to 3 mW, but the capture's first sample and its edge compare
does not capture                                                 are registered before ``cap_run`` reaches the slice, so a gate
                                                                 would need an earlier start signal, which is a new port, and
                                                                 the match outputs are specified in every cycle
Sample and toggle registers of the crossbar             no       loaded with a new value in most cycles while the probes move
Ring input and output registers                         no       0.16 mW in all, too small for the gates and their enables
Clock tree: leaf fanout above 8, fewer or smaller       no       the slice's setup margin (+0.105 ns) and the tap arrival limit
trunk buffers                                                    leave no room for more skew, and the gates above already quiet
                                                                 most of the gated leaves; kept for a later attempt
Trigger log history registers in the top (0.78 mW)      no       not needed for the goal; a candidate for a later release
======================================================  =======  ===============================================================

The estimate is -3.9 mW a slice (37.2 to about 33.3 mW, -10%) and no change in the top's own part, so about 150 mW for the
top, against goals of 35.3 and 157.3 mW. The workload's length, 105,577 cycles, does not change, since no change adds a cycle
to a capture or a readout. The read beat register drives the ``rd_data`` pins, so its gate adds a clock gate's delay to an
output path between partitions. Its timing is judged by sign-off, the port budget check and flat timing.

3 Layout runs
-------------

The first version of the plan, with the probe byte gates, was tried on the slice before review (S34). Its 32 gates stood
outside the crossbar fence and its decode took about 700 cells, and the global route ended with 3,627 tracks over capacity at
the fence's west edge. With the gates and their decode pulled into the fence (S35) the overflow fell to 585, and without the
probe gates (S36) it was 1,410, all three on seven threads and all in or beside the crossbar fence. The trials on seven threads
were not kept, since the committed runs use eight, but they showed that the crossbar fence of release 1.2, whose global route
ended with 291 tracks over capacity and no edge short of tracks (S33), is at its limit. The probe case was rejected (section 2).

The RTL as reviewed routed on eight threads in S37: 220 tracks over capacity and no edge short after global route, no router
violation, antenna violation or wiring fault after detailed route, setup +0.110 ns and hold +0.073 ns at the flow's end.
Synthesis left the crossbar's fan-in 1.44 um narrower than in release 1.2 at the same fill, and the south pins, which the
floorplan ends 2 um short of the fence, moved 0.96 um east with it (section 4). Three floorplans that kept release 1.2's pins
were tried from the same netlist, and each ended its global route in overflow inside the crossbar fence.

========  =================================================================  ==================================
Run       Floorplan                                                          Global route, tracks over capacity
========  =================================================================  ==================================
S37       fence from the synthesized area at 72%, pins 2 um west of it       220, no edge short
S38       as S37, with the south pins of release 1.2 (0.96 um further west)  1,833, 104 edges short
S39       fence at 66%, starting east of the pins up to the lowest band      1,286, 9 edges short
S40       fence and south pins of release 1.2                                1,170 (last count), 52 edges short
========  =================================================================  ==================================

A change of one pin pitch turned a route that closes into one that overflows, so the crossbar fence routes by a small and
unstable margin. The flow of S37 was kept, and S37 was built again from the committed files in a separate folder, which gave
the same global route (220 tracks) and routed with no violation. That second build is the slice of release 1.3, and its pins
are those of S37.

The top was first laid out with ECO 1 in its RTL and release 1.2's slice views, before any gating (T37): setup +0.62 ns and
hold +0.10 ns at the flow's end, no global overflow, and one antenna violation on a tie cell's copy at a log memory's BIST pin,
which the router's own repair passes over. The ECO stage now puts a diode beside each such pin (T39, two diodes, no
violation left). With the log memories' wrapper gates the top's global route ended with two edges one track over capacity,
first in the log memories' fences (T38), then, with the gates placed outside the fences, in the upper spine (T40). The same
top without those gates ended with none, in a separate folder and again in the project's (T41, whose ECO stage put one
diode), so the gates were taken out of the top's plan. T41 is the top of release 1.3.

=====  ======================================================  ===========  ===========  ================  =========
Run    Top                                                     Setup (ns)   Hold (ns)    Global overflow   Antennas
=====  ======================================================  ===========  ===========  ================  =========
T37    ECO 1 in the RTL, release 1.2's slice (S33)             +0.62        +0.10        none              1
T38    1.3's RTL with log wrapper gates, S37's slice           +0.75        +0.10        2 edges           2
T39    T38 with the ECO stage's diodes                         +0.75        +0.10        2 edges           0
T40    as T39, log wrapper gates outside the fences            +0.73        +0.10        2 edges           0
T41    log wrappers of release 1.2, S37's slice                +0.68        +0.10        none              0
=====  ======================================================  ===========  ===========  ================  =========


4 Result
--------

Release 1.3 is the slice of S37 and the top of T41, recorded by a whole ``make signoff SIGNOFF_FLAGS=--record`` (Release
runs of make signoff, section 1). The sign-off power check gives 32.878 mW for the slice (-11.7%, goal 35.3 mW) and 148.08 mW for the
top (-10.6%, goal 157.3 mW), on a workload of 105,577 cycles as before. The top's own part fell from 16.76 to 16.57 mW.

The slice's power by class and by unit, from ``scripts/power_breakdown.py`` on the sign-off runs of S33 and S37, is given in
these tables (mW).

============================  ========  ========  ========
Class                         1.2       1.3       Change
============================  ========  ========  ========
clock network                    5.104     3.793    -1.311
registers                       15.643    12.584    -3.059
combinational logic              4.781     4.812    +0.031
macros                          11.686    11.682    -0.004
leakage                          0.007     0.007    +0.000
all                             37.222    32.878    -4.344
============================  ========  ========  ========

============================  ========  ========  ========
Unit                          1.2       1.3       Change
============================  ========  ========  ========
line store                      15.904    13.723    -2.181
packer                           5.017     4.574    -0.443
clock tree                       4.952     3.583    -1.369
compactor                        3.664     3.285    -0.379
crossbar                         3.319     3.327    +0.008
probe register                   2.028     2.063    +0.035
encoder and comparators          1.907     1.889    -0.018
ring node                        0.420     0.422    +0.002
reset synchronizer               0.011     0.011    +0.000
============================  ========  ========  ========

The registers lost 3.1 mW and the clock tree 1.4 mW, against the estimate of 3.1 and 0.8 mW. The line store fell by 2.2 mW:
its read data registers are now clocked in 1.0% of cycles, the beat register in 4.9%, and the address and data registers in
35.3%. The
packer and compactor strings fell by 0.43 and 0.39 mW, close to the estimate. The macros draw what they drew, since the lines
written are the same.

The top's own part by class and by unit is given in these tables (mW). It changed only by its new layout, since its RTL
differs from release 1.2 by ECO 1 alone.

============================  ========  ========  ========
Class                         1.2       1.3       Change
============================  ========  ========  ========
clock network                    6.237     6.128    -0.109
registers                        6.882     6.883    +0.001
combinational logic              3.557     3.472    -0.085
macros                           0.077     0.077    +0.000
leakage                          0.008     0.008    +0.000
all                             16.761    16.568    -0.193
============================  ========  ========  ========

============================  ========  ========  ========
Unit                          1.2       1.3       Change
============================  ========  ========  ========
clock tree                       5.608     5.455    -0.153
u_trigger_log                    3.202     3.202    +0.000
port and slice-pin buffers       3.125     3.050    -0.075
u_debug_port                     1.350     1.347    -0.003
u_readout                        1.161     1.161    +0.000
u_command                        0.405     0.406    +0.001
u_ring_master                    0.371     0.369    -0.002
u_segment_ctrl                   0.337     0.337    +0.000
H-tree                           0.323     0.367    +0.044
u_sequencer                      0.282     0.282    +0.000
u_regs                           0.260     0.258    -0.002
u_timestamp                      0.258     0.256    -0.002
match registers                  0.044     0.044    +0.000
u_reset_capture                  0.011     0.011    +0.000
u_reset_link                     0.011     0.011    +0.000
u_reset_debug                    0.007     0.007    +0.000
u_reset_dbg_link                 0.007     0.007    +0.000
============================  ========  ========  ========

The other figures of both levels, from the sign-off runs and the project's scripts on the builds of S33 and T36 (release
1.2) and of S37 and T41 (release 1.3), are compared in this table.

==========================================  ==================  ==================
Figure                                      1.2 (S33, T36)      1.3 (S37, T41)
==========================================  ==================  ==================
Setup, func, slow (slice, top)              +0.105, +0.701      +0.178, +0.667
Setup, func, fast                           +1.370, +2.598      +1.298, +2.468
Setup, shift, slow                          +4.969, +3.289      +4.772, +2.475
Setup, shift, fast                          +6.139, +5.488      +6.086, +5.440
Hold, func and shift, fast                  +0.099, +0.093      +0.088, +0.090
Hold, func, slow                            +0.232, +0.270      +0.217, +0.323
Hold, shift, slow                           +0.331, +0.322      +0.217, +0.323
IR drop VDD, VSS (slice)                    0.248%, 0.210%      0.188%, 0.175%
IR drop VDD, VSS (top)                      0.598%, 0.546%      0.532%, 0.461%
Tap arrivals, slow and fast (spread)        16 ps, 15 ps        13 ps, 17 ps
Insertion, slow and fast                    2.469, 1.043 ns     2.784, 1.136 ns
Skew, slow and fast                         0.341, 0.176 ns     0.444, 0.200 ns
Hold-buffer share (slice, top)              0.70%, 0.70%        0.98%, 0.59%
Cell area (slice, top), um2                 412,464, 515,652    415,305, 509,707
Wire length (slice, top), um                1,708,131,          1,701,885,
                                            3,149,471           3,203,358
Flat timing, func: setup slow, hold fast    +0.096, +0.055      +0.177, +0.088
Flat timing, shift: setup slow, hold fast   +3.199, +0.094      +1.071, +0.088
==========================================  ==================  ==================

Slack figures are in ns. Tap arrivals, insertion, skew, the hold-buffer share and flat timing come from the project's
scripts (``make checks``), the others from sign-off. The new gates add their delay to the clock of the gated registers,
which the tree builder balances: insertion rose by 0.32 ns and skew by 0.10 ns at the slow corner, within 5.1 and 0.7 ns.
The slice's hold buffers rose from 0.70% to 0.98% of its cell area, under 2%. The worst flat path in shift mode at the slow
corner fell from +3.199 to +1.071 ns, and the slice's and the top's own shift setup stay above +2.4 ns.

5 Pins against release 1.2
--------------------------

Each level's LEF of release 1.3 was compared with the one built from release 1.2's commit (S33's slice views, T36's top
views) by ``scripts/compare_lef.py``, which fails on any difference, comments aside. Both comparisons fail, for the reasons
in this table.

=========  ===================  ===========================================================================================
Level      Pins that differ     Difference and reason
=========  ===================  ===========================================================================================
ela_top    1,135 of 1,176       antenna data alone; no pin shape, layer or place differs. The gate and diffusion areas behind
                                each pin follow the new layout.
ela_slice  387 of 394           the 135 south pins (control, ring, readout and test) lie 0.96 um further east, each shape
                                moved by exactly that; 252 others differ in antenna data alone. The floorplan ends the south
                                pins 2 um short of the crossbar fence, whose width follows the synthesized crossbar, 1.44 um
                                narrower than in release 1.2. Keeping the pins of 1.2 overflowed the global route (S38, S40)
=========  ===================  ===========================================================================================

The top's floorplan finds the slice's pins by query and built T41 on S37's views, so the slice's moved pins change no
port of the top. The abstract of the top, routed on a test die, reaches all 1,174 signal pins with no violation.

6 Not checked
-------------

* The probe byte gates and the log memories' gates were judged by layout trials, not by a power run of their own; their
  savings are estimates from the power analysis.
* The chaotic global route of the slice was shown by four floorplans from one netlist, not by a study of its cause inside
  the crossbar fence. A later change to the slice's RTL or floorplan may meet the same overflow.
* The power figure is that of sign-off's check, from activity without cell delays, so glitch power is left out, as in
  release 1.2.
* Slice mutant 104 in the new control gate's enable survives, since no port shows it (mutant survivors, section 6).
