Reset crossings
===============

1. Result
---------

Release 1.5 cleared each domain's link (its FIFO ends and packet engines) at once on either reset, from the combined pins.
The logic beside the link that only its own domain's reset holds kept running and could take a register while it cleared,
at a moment unrelated to its clock. Release 1.6 cleared each link on the other domain's reset only at an edge of its own
clock, through a two-stage synchronizer, and passed each Gray-coded pointer through a third register (sections 2 to 9). The
project's one-hop reset-crossing check found 52 unprotected receivers in release 1.5's RTL and none in release 1.6's.

Release 1.6 still cleared each FIFO's pointers and the logic that pushes at once on the writing side's own reset, while the
reading side went on reading the entries, and its third pointer register cost a cycle on every word's crossing. Release 1.7
gives the pointers no reset, lets them step only while their own domain's reset is released, clears everything that decides a
FIFO's write at a clock edge and crosses each pointer in two registers again (sections 10 to 15). The check, now followed edge
by edge, fails release 1.6's RTL with 9 findings, the entries of both FIFOs among them, and passes release 1.7's, and the
workload is back at 105,815 cycles. Only the top changed in either release: the slice's RTL, netlist and layout are those of
release 1.5 (run S112), and the top was laid out again as runs T49 and T50.

2. Cause
--------

A reset asserted asynchronously clears its registers at a moment unrelated to the clock. A register of the same clock that
another reset holds keeps running, and at the next edge each of its bits takes the old or the new value of its cone, and can
go metastable. No zero-delay simulation shows this, and neither the clock-crossing check nor static timing looks at it. The
check run on release 1.5's RTL at commit 8e85b1f lists these receivers, among others.

=============  =====================================================================  ===========================================
Reset          Receivers                                                              Taken from
=============  =====================================================================  ===========================================
debug reset    ``u_readout``: ``line_busy``, ``line_slice``, ``beat``, ``rd_req``,    ``u_command``, the readout's transfer
               ``rd_line``, ``log_address``                                           engine, the outbound write end's pointer
                                                                                      synchronizers
debug reset    ``u_regs``: ``ack``, ``status``, ``rdata``, ``config_write``,          ``u_command.command``, ``reg_request``
               ``config_address``, ``config_data``, ``segments``, ``start``,
               ``stop``, the ``SEGMENTS`` gate
debug reset    ``u_ring_master``: ``state``, ``ring_out_valid``, ``ring_out_data``,   ``u_command.command``, ``ring_request``
               ``held_data``
debug reset    ``u_trigger_log``: ``read_pending``, ``read_held``                     ``u_readout.log_read``
debug reset    the outbound FIFO's entries and their clock gates                      ``u_command``, the write end
capture reset  ``u_formatter``: ``out_valid``, ``out_data``                           the outbound read end's pointers
capture reset  ``u_decoder``: ``pending``, ``start``, ``opcode``, ``target``,         the inbound write end's pointers
               ``address``, ``data``, ``trailer``; the inbound entries' gates
capture reset  the output ``dbg_in_ready``                                            the inbound write end's pointers
=============  =====================================================================  ===========================================

These are the receivers of the cases in which a debug reset hangs a TRACE or writes a register that nobody wrote, and a
capture reset tears a response header or the acceptance of a command.

3. Fix
------

``ela_link_reset`` samples the other domain's synchronized reset through ``ela_sync`` on its own clock, so that the other
reset clears the link just after the second edge after its fall. The domain's own reset still clears the link at once, with
every register beside it. The debug port's formatter and decoder see the capture reset from the same synchronizer that
clears the debug-side FIFO ends.

A reset of one side still clears that side's Gray pointer at once, so the other side can take several of its bits torn. The
torn value can leave a chain of ``k`` registers ``k`` edges after the first stage takes it. The receiving side's link reset
follows the same reset through two stages, and its first stage can resolve an edge late, so it clears the receiving side at
the third edge at worst. With a third pointer register the last stage is cleared no later than the edge at which a torn
value would leave it. The argument needs the link synchronizer to see the reset no later than one edge after the pointer's
first stage sees the tear. Both sample the same reset net, the pointer through the sending side's reset tree, and every
crossing path is bounded at 7.5 ns (``constraints/ela_top_ports.sdc``), under both clocks' periods.

4. Check
--------

``scripts/reset_crossings.py`` elaborates the top with its four slices (Yosys, ``read_slang``), holds ``test_mode`` and
``scan_en`` at 0, and models the registers of the reset network cycle by cycle. For each reset asserted alone it knows of
every register whether the reset clears it at once, a given number of edges later and on which clock, or not at all. A
register cleared at once is a torn source for every receiver, and one cleared from a synchronizer for receivers on other
clocks. Each register, clock gate, memory input and output port that takes a torn source through logic must be cleared at
once by the same reset, be the first stage of an ``ela_sync`` fed straight from a register, or have no reset and lie in the
domain of that reset. A receiver that combines two or more synchronizer chains torn by the reset must be cleared within the
chains' depth, unless the chains' last stages are cleared one step earlier. The results are listed in this table.

=====================================  ========  =================================================================
RTL                                    Findings  Receivers named
=====================================  ========  =================================================================
release 1.5 (commit 8e85b1f)           52        section 2
release 1.6                            0         --
bad case: link resets at once          53        release 1.5's, and the formatter's ``aborted``, which now takes the
                                                 capture reset from the link's synchronizer
bad case: pointers after two stages    28        formatter, decoder, ``dbg_in_ready``, readout line tracking,
                                                 both FIFOs' entry gates
=====================================  ========  =================================================================

``make reset-crossings-bad`` applies the two patches of ``tests/cases/`` to a copy of the RTL and needs the named findings of
each. Both targets run in CI and in ``make signoff``, in about 20 s each.

5. Pointer stages and run length
--------------------------------

The check alone asks for the third stage on three of the four pointer chains: the inbound read end's write pointer is read
only by the command unit and the read end, both in the link, which are cleared at the second edge, so the register rule
holds with two stages. Four variants of the RTL were run through ``signoff run --only bench`` at 7.5 ns, with these results.

=============================================  ================  ========================================================
Third stage on                                 ``bench_cycles``  Check
=============================================  ================  ========================================================
inbound read pointer                           105,815           fails: formatter, readout line tracking, outbound
                                                                 entries' gates
outbound write pointer, inbound read pointer   106,855           fails: readout line tracking, outbound entries' gates
all but the inbound write pointer              108,576           passes; the bench's sequencer run missed one sweep slot
all four chains (release 1.6)                  108,599           passes; all 16 runs pass
=============================================  ================  ========================================================

Release 1.6 takes the third stage on all four chains, so that every pointer crosses alike. The outbound FIFO's two chains
cost most, since a response's header waits a ``dbg_clk`` edge more and the readout sees the free space a ``clk`` edge later.
The run length rises by 2.6%, and the ``bench_cycles`` goal of both levels follows the measured figure with that reason.

6. Bench
--------

The port monitor of the bench counted negative ``dbg_clk`` edges while ``rst_n`` was low and let a response word appear
only at the first two. With the debug-side FIFO ends cleared at the synchronizer's second edge, the formatter can forward a
word at that edge, and the ``resets`` run failed nine times with ``dbg_out_valid high in reset``. The monitor now counts
rising ``dbg_clk`` edges since the fall: ``dbg_in_ready`` must be low from the second, and a word offered up to it may stay
on offer. ``pulse_reset`` also keeps both reset edges 0.4 ns clear of a ``dbg_clk`` edge, after a fall on an edge left the
count undefined in two runs.

7. Layout
---------

The top was laid out again from the new RTL at commit d68304a. The slice's build from the same commit gave the netlist and
DEF of run S112 (DEF md5 733e9f5b). The flow's final figures of the top are compared in this table.

======  =============  =============  ===========  ===============  ==========  ===================
Run     Setup, slow    Hold, fast     Overflow     Router, antenna  Area (um2)  Flow time (8 threads)
======  =============  =============  ===========  ===============  ==========  ===================
T48     +0.18 ns       +0.10 ns       0            0, 0             5,616,844   --
T49     +0.49 ns       +0.11 ns       0            0, 0             5,611,787   6 min 26 s
======  =============  =============  ===========  ===============  ==========  ===================

The sign-off of T49 in the record run gave the top +0.532 ns of setup at the slow corner (T48: +0.214 ns) and +0.103 ns of
hold at the fast corner. Flat timing across both levels keeps every figure of release 1.5 but one: in shift mode the worst
setup slack fell from +1.001 ns to +0.246 ns. That path is the 7.5 ns bound from the ``rst_n`` pin, which scan takes past the
synchronizers, to the gate enables of ``u_slice1``'s ring node, and runs through 19 repair cells on the top's ``rst_n`` net.

8. Clear paths
--------------

Each link clears just after an edge of its own clock, and the cleared values must settle through the logic beside the link
by the next edge. Timing leaves the registers' clear-to-output arcs out by default, so no sign-off report holds these paths.
``scripts/link_reset_timing.tcl`` (``make check-link-reset``) times every path from the two links' second stages with the
arcs enabled. On T49 with the sign-off parasitics it gave these figures.

========  ===========  ===========  ==========================================================
Link      Corner       Worst slack  Endpoints
========  ===========  ===========  ==========================================================
capture   slow, setup  -0.362 ns    1,059, of which 13 fail and are held by their qualifiers
debug     slow, setup  +3.087 ns    220
capture   fast, hold   +0.177 ns    1,052
debug     fast, hold   +0.196 ns    213
========  ===========  ===========  ==========================================================

The 13 are ten bits of ``u_regs.rdata``, which load only with ``reg_request``, and bits of three outbound FIFO entries, which
load only through their clock gate. The path into the qualifier meets timing (+1.52 ns at worst for ``reg_request``,
+1.09 ns for the gates), and with the qualifier cased to its cleared value no path from the link to the endpoint is left.
With the list of qualifiers dropped the check fails on the 13 (``make checks-bad``).

9. Not checked
--------------

- The check reads the RTL. The netlists are held to it by the equivalence proofs, and the reset tree that the layout builds
  is not traced.
- Logic is followed word by word, so a receiver is charged with every source of a word it reads a bit of. This can only add
  findings.
- A register without a reset in the domain of the reset is taken to be loaded again before it is read. The check does not
  prove it. The slice's and log's SRAM input registers are such registers, so a write that a capture reset meets at the
  memory's input registers can leave that word undefined (specification, section 2.1).
- The edge counts are ideal cycles with one edge added for a late first stage. The assumption that the link synchronizer
  sees the reset within an edge of the torn pointer rests on the 7.5 ns crossing bound, not on a timing run of the two paths.
- The bench is zero-delay and keeps reset edges clear of clock edges, so it shows the order of events that the mend gives,
  not the tearing itself. No timing simulation of the netlist sweeps a reset across a clock edge.

10. FIFO entries in release 1.6
-------------------------------

Each FIFO entry is a register without reset on the write clock, read straight across by the other side once the write
pointer shows it. In release 1.6 a reset of the write side alone cleared the write pointer (``write_bin``, ``write_gray``)
and the command unit or decoder at once. ``push`` falls only after the command unit's state has cleared and
``response_valid`` has been decoded again, so where the pointer's clear reaches an entry's clock-gate enable first, the word
being pushed lands in the entry that the cleared pointer selects, which can hold a word that the debug side has not yet
forwarded. The debug side sees the capture reset two ``dbg_clk`` edges later and meanwhile forwards up to two words straight
from the entries. On the review pass's testbench (design review, section 12), with the write valid and data 0.2 ns behind
the pointer's clear and a capture reset 10 to 100 ps before a ``clk`` edge of a streaming response, the host received a wrong
data word before the zero words in 11 of 205 TRACE runs and 1 of 205 LOG runs, and in none without the delay. The inbound
FIFO has the same cause at a debug reset, where ``dbg_in_ready``, the decoder's ``pending`` and the write pointer change at
different moments, and in 4 of 20 runs the command unit took the host's next word from the entry of a command not yet taken.

The one-hop check passed these entries as registers without a reset in the reset's own domain, which it took to be loaded
again before use. That does not hold for a register that the other domain reads.

11. Fix
-------

- The Gray pointers of both FIFOs have no reset. The binary pointers are decoded from them, so the two never disagree.
- A pointer steps only while its own domain's synchronized reset is released (``write_open``, ``read_open``). The reset's fall
  reaches the pointer within one cycle (section 14), before any word from a register that took a value the reset spoilt can
  be pushed. Such a word is written at most into the entry after the last one shown, and never shown.
- Both resets reach each link as data through ``ela_sync``, with no reset on its stages, and the readout's line tracking, the
  trigger log's read flag and the command decoder take their own domain's reset the same way (``u_capture_edge``,
  ``u_debug_edge``). Everything that decides an entry's clock-gate enable or data then changes only just after a clock edge,
  so at the one edge that the fall meets the word written is whole and the pointer's next value differs from its present
  value in one bit.
- A side clears its pointers only while its own link is held and it sees the other side's link held through ``ela_sync``
  (``flush``), when the other side's pointer synchronizers are held in reset. The pointers are therefore never torn, and each
  crosses in two registers.
- ``dbg_in_ready`` is closed at once by the synchronized debug reset, and the decoder writes the inbound entry from registers
  of ``dbg_clk`` alone.

Specification 2.1 gives the rules and derives the minimum reset length again: the pointers are clear at most 91 ns after a
fall and no link is released sooner than 21 ns after a rise, so a reset of 70 ns would do, and the 107 ns minimum stays.

12. Check
---------

``scripts/reset_crossings.py`` now follows each reset edge by edge over eight edges of each clock in turn. A register cleared
at once is torn at the first edge of each clock, one cleared from a synchronizer is torn for receivers on other clocks, and a
receiver that takes a torn value, or a register holding garbage, through logic holds garbage until its own reset clears it.
Constants, the reset network's state and the values of registers held in reset are known, and a mux or gate passes no input
that they block. Findings are registers and outputs read in the other domain, or never cleared by the reset, that take
garbage. Four protections are counted in NOTE lines: a synchronizer's first stage fed directly (or through an AND of
reset-network registers), a Gray pointer that takes a torn gate at an edge at which its entries take clean words, FIFO
storage whose garbage stays behind a write pointer that the reset neither clears nor spoils, and a register without reset
whose garbage reaches no other domain. The results are listed in this table.

=====================================  ========  =================================================================
RTL                                    Findings  Receivers named
=====================================  ========  =================================================================
release 1.6 (commit b7ee3dc)           9         outbound entries (capture reset), inbound entries (debug reset), the
                                                 formatter and ``dbg_out_data`` behind them
release 1.7                            0         --
bad case: pointers cleared at once     39        the entries of both FIFOs, the formatter, the decoder, 29 receivers
                                                 of two pointer chains
bad case: pointers without open gate   12        each write side's pointer steps on spoilt words, the entries
bad case: links at once on own reset   19        outbound and inbound write pointers and entries, formatter, decoder
=====================================  ========  =================================================================

``make reset-crossings-bad`` applies the three patches of ``tests/cases/`` to copies of the RTL and needs the named findings
of each. A run takes 13 to 16 s.

13. Run length
--------------

Without the third pointer register each word crosses as in release 1.5. The workload, run through ``signoff run --only
bench`` at 7.5 ns, gave these figures.

=====================  ================  =====================================================
RTL                    ``bench_cycles``  Runs
=====================  ================  =====================================================
release 1.5            105,815           16 of 16 pass
release 1.6            108,599           16 of 16 pass
release 1.7            105,815           16 of 16 pass
=====================  ================  =====================================================

The ``bench_cycles`` goal of both levels is back at release 1.3's 105,815 cycles.

14. Layout and timing
---------------------

The top was laid out again from the RTL of commit 4cd0498 with the same scripts (run T50). The flow's final figures are
compared with T49's in this table.

======  =============  =============  ===========  ===============  ==========
Run     Setup, slow    Hold, fast     Overflow     Router, antenna  Area (um2)
======  =============  =============  ===========  ===============  ==========
T49     +0.49 ns       +0.11 ns       0            0, 0             5,611,787
T50     +0.14 ns       +0.10 ns       0            0, 0             5,607,558
======  =============  =============  ===========  ===============  ==========

The sign-off of T50 in the record run (``make signoff SIGNOFF_FLAGS=--record`` at commit ca4665b) gave +0.172 ns of setup at
the slow corner (T49: +0.532 ns) and +0.098 ns of hold at the fast corner (T49: +0.103 ns). The worst setup path in the flow
runs from the sequencer's state to the segment controller's ``remaining`` counter and does not pass the FIFOs. Flat timing
across both levels gave +0.076 ns of setup and +0.051 ns of hold at the fast corner in functional mode (T49: +0.093 ns), and
+0.263 ns of setup in shift mode.

``scripts/link_reset_timing.tcl`` now also times the two edge-asserted resets and, at the slow corner, the path from each reset
pin's fall through its synchronizer's clear arc to the D pins of the pointers that it gates, against the pins' 7.5 ns bound. On
T50 with the sign-off parasitics it gave these figures.

==============================  ===========  ===========  ========================================================
Start                           Corner       Worst slack  Endpoints
==============================  ===========  ===========  ========================================================
capture link                    slow, setup  -0.264 ns    997, of which 9 fail and are held by their qualifiers
debug link                      slow, setup  +3.569 ns    158
capture reset at an edge        slow, setup  +0.530 ns    700
debug reset at an edge          slow, setup  +4.035 ns    202
``rst_n`` to its pointers       slow, setup  +1.304 ns    7 pointer bits
``dbg_rst_n`` to its pointers   slow, setup  +2.280 ns    7 pointer bits
capture link                    fast, hold   +0.238 ns    996
debug link                      fast, hold   +0.195 ns    157
capture reset at an edge        fast, hold   +0.170 ns    700
debug reset at an edge          fast, hold   +0.218 ns    202
==============================  ===========  ===========  ========================================================

The 9 are eight bits of ``u_regs.rdata``, held by ``reg_request`` (+2.19 ns at worst through it), and one bit of an outbound
entry, held by its clock gate (+1.51 ns).

15. Not checked
---------------

- The check reads the RTL and one order of the two clocks' edges, with every first stage resolving at its first edge. The
  pointer protection takes it from the RTL that only the stepping bit's next value depends on the open gate; a hazard in the
  synthesized pointer logic is not looked for. The pointer clear is judged as data, and its safety rests on the flush
  condition of ``ela_link_reset``.
- Registers without a reset in the reset's own domain whose garbage reaches no other domain are still taken to be loaded
  again before they are read.
- The open gates' bound is timed on T50 against the pins' 7.5 ns, with the clock latency ignored. The earliest edge that can
  take a spoilt value is taken to come no sooner than the pin's fall.
- The bench is zero-delay. Its port monitor counts ``dbg_clk`` edges from the pin's fall, and its host books a transfer at the
  falling ``dbg_clk`` edge, so a reset whose fall came between a falling and the next rising edge would make it count a word
  that the design never sent. The bench keeps its own reset falls 0.4 ns clear of rising edges only.
- The review pass's testbench (design review, section 12) lies outside the repository. No timing simulation of the netlist
  sweeps a reset across a clock edge.
- In the review pass the ``resets`` run failed with seeds 2, 3 and 6 on release 1.7's RTL, and with seeds 3 and 7 on release
  1.6's, on one word of a LOG response in its set-up. The sign-off bench runs seed 1. The cause was not analysed.
