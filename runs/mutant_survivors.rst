Mutant survivors of both levels
===============================

1. Result
---------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level, and the
testbench must catch 26 and 14 of them. Both levels passed the bars with survivors: six at the
slice and four at the top, numbered as in sign-off's mutant lists. Each survivor was judged
against the specification. Three change a port of the top under a legal input sequence and are
now caught by new cases in runs overflow and ring. The other seven change nothing that the
top's ports can show, for the reasons given in section 3, and stay survivors.

The scores of the mutant draws are compared in this table.

=========  =====================  =====================  ================  ================
Level      Before (all, control)  After (all, control)   Survivors before  Survivors after
=========  =====================  =====================  ================  ================
ela_slice  26/30, 18/20           27/30, 19/20           4, 5, 11, 28,     4, 5, 11, 91
                                                         90, 91
ela_top    27/30, 19/20           28/30, 19/20           14, 16, 23, 101   14, 23, 101
=========  =====================  =====================  ================  ================

2. Survivors caught by new cases
--------------------------------

Every case was shown on a scratch copy of the RTL in which the mutant was applied by hand and
selected with a plusarg, built as sign-off builds the testbench. The run fails with the mutant
and passes without it, from a zero start and from an all-ones start. The cases and their
outcome are listed in this table.

======  =======  ==============================================  ===========  ==================================
Number  Level    Mutant                                          Run          Outcome with the mutant
======  =======  ==============================================  ===========  ==================================
28      slice    ``u_encoder.data_full`` stuck at 0 in           overflow     slices 1 to 3 code the closing
                 ``~data_full`` (``idle_full``)                               record with delta 65,535
90      slice    ``~cap_trig & ~data_full`` stuck at 0           overflow     slice 0 loses the idle record of
                 (``idle_full``)                                              its closing sample
16      top      ``u_slice2.probes[205]`` stuck at 1 in the      ring         two TRACE words differ in the
                 select of sample byte 7                                      select sweep
======  =======  ==============================================  ===========  ==================================

Mutants 28 and 90 change only a sample that is full and meets the idle record, that is, 65,534
samples after the last record. The second capture of run overflow already had such a stretch,
ending in a marker that takes the idle record's place. Segment 1 of that capture now closes
65,534 samples after the marker (post-trigger count 65,533), so the closing sample is full in
every slice and has the idle record due. Slice 0, with no byte mask and no compression, must
write the idle record there, and slices 1 to 3 a full record with delta 65,534. Both are
checked directly and by the model.

Mutant 16 reaches a port only when sample byte 7 of slice 2 selects probe byte 25 and bit 5 of
that byte is 0. The runs put each probe byte on a few sample bytes only (the reset order, the
two workload passes and one random draw), so most pairs of sample byte and probe byte were never
tried. Run ring now ends with a select sweep: in 32 captures ``SELECT[b]`` is set to
(b + r) mod 32 in every slice, and four samples drive every probe byte with 0x00, 0xFF, 0x55 and
0xAA, each XORed with the byte number. Each capture is read back and compared with the model, so
a stuck bit on any of the 512 select paths of a slice is caught.

The failing lines of the demonstration are shown below.

.. code-block:: text

    mutant 28:  CHECK FAILED ...: slice 1: the closing record 65,534 samples after the marker is
                not a full record with that delta
    mutant 90:  CHECK FAILED ...: slice 0: segment 1 does not hold the marker with delta 65,534
                and the idle record of its close (hdr 81 | 00 00 fe ff 00 00 00 00 ...)
    mutant 16:  CHECK FAILED ...: select sweep: 2 response words or xtrig_out cycles differ from
                the model

3. Survivors that no top port can show
--------------------------------------

Each of these was applied by hand in the same way and passed all twelve runs from a zero start
and from an all-ones start.

Slice 4, ``u_line_store.sequence_bits`` never reset.
    The read sequence shifts in the read request on every edge, and the request register is held
    at 0 by the slice's reset, so the six bits are clear after six edges of a reset that lasts at
    least eight cycles plus the two synchronizer edges. Until then ``rd_valid`` and ``rd_data``
    are held in reset, and an SRAM read changes no contents.

Slice 5, ``u_compactor.marker5`` never reset.
    The register copies ``marker4``, which is held at 0 in reset, so it is clear after the first
    edge of the reset. A stale value can only clock the stage 6 position registers during reset,
    and these are loaded again in the same edge as every later ``out_any`` or ``out_write``.

Slice 11, ``u_reset_sync.u_sync.stage1`` stuck at 1.
    The slice leaves reset one edge before the top. All slice inputs then still hold their reset
    values, so the only difference is ``match``, which rises one cycle early after each capture
    reset, with the comparators at their reset settings. That is visible at the slice's own pin,
    but in the top it reaches only the match register for one cycle, and the sequencer reads
    that register only while a capture runs. A capture cannot start within many cycles of a
    reset, since START must cross the debug FIFO.

Slice 91, ``run_in`` never reset.
    ``run_in`` copies ``cap_run``, which the top's segment controller clears at once when
    ``rst_n`` falls and holds low until a START, so the register is 0 after the first edge of any
    capture reset. The slice's other registers are held in reset during that edge.

Top 14, ``u_slice0`` comparator 0 reset taken from the pin (``test_mode`` stuck at 1).
    The comparator leaves reset two edges before the rest, so ``match[0]`` of slice 0 rises two
    cycles early after a capture reset. The top's match register is still in reset at the first
    of these edges and takes the early value for one cycle, which the sequencer ignores outside
    a capture. In scan mode the mutant and the design are the same.

Top 23, ``u_debug_port.u_inbound.g_sync[1].u_read_to_write.stage1`` inverted.
    Bit 1 of the read pointer is inverted on its way to the debug side, so the inbound FIFO's
    ``write_ready`` falls only when exactly one command waits and the read pointer is 3 or 7.
    Then the packet decoder already holds ``dbg_in_ready`` low, since one command is in flight,
    and the read pointer update arrives before the last response word can be taken.
    ``write_free`` of that FIFO is unused.

Top 101, ``segment == last_segment`` stuck at 0 in the next value of ``u_segment_ctrl.segment``.
    The segment counter steps past the last segment when that segment closes. ``cap_run`` falls
    in the same edge, every later event needs ``cap_run``, and a START clears the counter, so
    the value is never used. The segment of the closing entries is taken before the step.

Mutants 11 and 14 would be caught by a testbench of the slice alone that checks ``match`` in
the first cycles after a reset.

4. Run times
------------

The twelve runs were built as sign-off builds them and run one after another on one core,
with the machine at a load of about 2. The processor time of each run is listed in this table.
The longest run stays well inside the limit of 40 s per run. Repeats of the same build differed
by up to 30 %, so only the change of run ring stands clear of the spread. Run overflow
simulates 65,533 more cycles, of quiet probes.

================  ==========  ==========
Run               Before (s)  After (s)
================  ==========  ==========
workload                 5.9        6.4
keyframe                 3.0        3.1
marker                   1.1        1.0
segments                 1.8        1.4
ring                     1.8        4.4
resets                   1.0        1.0
readout_gate             0.9        0.6
overflow                 8.0        8.8
log                      0.5        0.6
errors                   0.2        0.2
sequencer                0.4        0.5
random seed=7            1.6        1.7
total                   26.2       29.7
================  ==========  ==========

5. Not checked
--------------

The hand-applied mutants were written from sign-off's description of each mutant, not taken
from its netlists. Only the sample byte of mutant 16 was read from sign-off's mutated netlist.
The arguments of section 3 were not confirmed by a proof, since sign-off's own proofs did not
finish within their time limit.

After the change the slice's bench item reports that the runs took 42 s in all, over the 40 s
above which gate simulation and mutants slow down. It passes, and no single run comes near its
limit (overflow is the longest at 14.2 s of wall time under the load of the sign-off run). The
top's bench item passes with no such note.

Mutants 11 and 14 stay open until a bench of the slice alone exists.

6. Release 1.3
--------------

The clock gates of release 1.3 (specification, section 3.9) change the RTL of the slice's line store, compactor and packer
and of the SRAM wrappers, so the draw moves. The function checks of the RTL of commit f9c3104 (sign-off run with ``--only
lock,design,bench,coverage,mutants`` at each level) gave the scores and survivors in this table.

=========  =====================  ===========================================================
Level      Score (all, control)   Survivors
=========  =====================  ===========================================================
ela_slice  27/30, 18/20           5, 6, 11, 91, 104
ela_top    28/30, 19/20           13, 23, 101
=========  =====================  ===========================================================

Survivors 5, 6, 11 and 91 of the slice are slice mutants 4, 5, 11 and 91 of section 3 under new numbers (the read
sequence and ``marker5`` never reset, the reset synchronizer's first stage stuck at 1, ``run_in`` never reset), and 13, 23
and 101 of the top are top mutants 14, 23 and 101. The argument for ``marker5`` still holds with the string gate that it now
enables: during reset the gate may open, but the string register is held at zero by its own reset. One survivor is new.

Slice mutant 104 inverts ``enable_q`` in the enable of an SRAM wrapper's control gate (``u_line_store.u_mem2``). The gate
then stays closed while ``A_MEN`` is 1 and the SRAM is not enabled, so after an access ``A_MEN`` stays 1 until the next one.
A write is repeated with the same address and data, which are held by their own gate, and a read is repeated at the same
address, whose data registers load only when a read is due. The memory's contents and every port stay as they are, and
only the macro's power rises. The locked testbench cannot see power, and the sign-off proof that would replace the mutant
treats the macro's pins as outputs.

7. Build of release 1.4
-----------------------

The change count of release 1.4 (a balanced adder tree in ``ela_slice_crossbar``) is the one RTL change of the build. The
sign-off run of the build (commit 6a0c07e, ``make signoff SIGNOFF_FLAGS=--record``) gave the
scores and survivors in this table.

=========  =====================  ===========================================================
Level      Score (all, control)   Survivors
=========  =====================  ===========================================================
ela_slice  27/30, 18/20           5, 6, 11, 91, 104
ela_top    28/30, 19/20           13, 23, 101
=========  =====================  ===========================================================

The survivors are those of release 1.3 (section 6), with the same numbers and the same reasons.

8. Release 1.6
--------------

The reset-crossing change of release 1.6 (reset crossing record) adds ``ela_link_reset`` and a third pointer register to the
top's RTL, so the top's draw moves. The function checks of commit d68304a (``signoff run --only
lock,design,bench,mutants,coverage`` at each level) gave the scores and survivors in this table.

=========  =====================  ===========================================================
Level      Score (all, control)   Survivors
=========  =====================  ===========================================================
ela_slice  27/30, 18/20           5, 6, 11, 91, 104
ela_top    27/30, 19/20           11, 15, 23, 101
=========  =====================  ===========================================================

The slice's survivors are those of release 1.3 (section 6). Top survivors 11, 23 and 101 are top mutants 14, 23 and 101 of
section 3 (``u_slice0``'s comparator reset taken from the pin, bit 1 of the inbound read pointer inverted on its way to the
debug side, the segment counter stepping past the last segment). One survivor is new.

Top mutant 15 inverts bit 1 of ``read_bin_sync`` where it enters bit 0, so bit 0 of the inbound FIFO's read pointer, as the
debug side converts it to binary, is inverted and the write side's count of waiting words is off by one. The packet decoder
lets at most one command into the FIFO at a time, so the true count is 0 or 1 and the wrong one 7, 0, 1 or 2, and
``write_ready`` falls only at a count of 4, in the design and in the mutant alike. ``write_free`` of that FIFO is unused, so
no port can show the mutant, for the reason that holds for mutant 23. Applied by hand to the inbound FIFO alone in a scratch
copy of the RTL, it passed all 16 runs of ``signoff run --only bench``.

9. Release 1.7
--------------

The FIFO change of release 1.7 (reset crossing record, sections 10 to 15) removes the third pointer registers and adds the
edge-asserted resets and the pointer clear to the top's RTL, so the top's draw moves again. The sign-off run with
``--record`` at commit ca4665b gave the scores and survivors in this table.

=========  =====================  ===========================================================
Level      Score (all, control)   Survivors
=========  =====================  ===========================================================
ela_slice  27/30, 18/20           5, 6, 11, 91, 104
ela_top    26/30, 18/20           11, 17, 23, 24, 97, 101
=========  =====================  ===========================================================

The slice's survivors are those of release 1.3 (section 6). Top survivors 11, 24 and 101 are top survivors 11, 23 and 101 of
section 8 (``u_slice0``'s comparator reset taken from the pin, bit 1 of the inbound read pointer inverted on its way to the
debug side, the segment counter stepping past the last segment), with the same reasons. Three survivors are new.

Top mutant 17 inverts ``test_mode`` in the multiplexer of ``debug_edge_rst_n``, so that in functional mode the command decoder
takes the debug reset from its pin, at once, instead of at a ``dbg_clk`` edge. ``dbg_in_ready`` is closed at once by the
synchronized reset in both, and the decoder is released before the debug link in both, so no zero-delay run can show the
difference, which lies in the order of events inside the cycle of the fall. The reset-crossing check shows it: applied by hand
to a copy of the RTL, the mutant fails the check with two findings, the inbound write pointer stepping on the decoder's
``pending`` and the inbound entries shown behind it.

Top mutants 23 and 97 hold ``test_mode`` at 0 in the multiplexer of the capture link and of the debug link. ``test_mode`` is 0
in every functional run, so the mutants equal the design in functional mode, and no functional test can tell them apart. In
scan shift the links would follow their synchronizers' second stages, which are scan flip-flops, instead of the pins. The
sign-off's mutants run the bench on the RTL alone, and the scan flush runs only on the routed netlists, so neither was run on
these mutants.

10. Ring node answers at the slice's pins
-----------------------------------------

The slice's ring node registers, with the first word of a packet, whether the packet is a read that it serves
(``served_read``), and in that case replaces the data word with the register's value. With ``|`` in place of ``&`` in that
line (``serve | (operation == RING_READ)``), a served write is answered with the register's value before the write (0 when
the write is refused) in place of the written data, and a read on its way to a later slice leaves with this slice's value of
the same address, or 0. The interface description (section 3, configuration ring) gives the data word of a write's answer and
of every passing packet unchanged. Applied to a copy of the RTL, the fault passes all 12 runs of the slice's sign-off bench
(``signoff run --only bench``, the top's bench with the faulty ring node in all four slices).

No port of the top can show this fault. The ring master takes only the status from a write's answer, and the WRITE response
carries the command's own data (interface description, section 2.1). A read passes the slices before its target, and the
target replaces the data word with its own register value, or 0, whatever the word held on arrival. After the target the
packet is an answer, which every slice passes unchanged but for the hops. The top's ports are therefore the same with and
without the fault in every run.

The slice's own pins show it, so the ring node has a bench of its own, ``tb/ela_slice_ring_tb.sv``, written from the
interface description and run as an extra bench of ``ela_slice``. It drives ``ring_in`` as the previous node, with writes and
reads of every listed and unlisted address served by the slice, requests passing to later slices and answers passing through,
and checks every word on ``ring_out`` two cycles later: the answer's operation, hops, status and address, the data word of
every read against a model of the register table, and every other data word unchanged. Three captures check that writes of
capture settings are refused while ``cap_run`` is high and until ``cap_idle`` rises, and change nothing. A second reset
checks the reset values. Each run sends about 4,600 packets over 38,000 cycles.

The bench runs in three places, listed in this table.

================================  ===========================================  ===========================================
Place                             Builds                                       Runs
================================  ===========================================  ===========================================
``make bench-ring``               the RTL as the sign-off command builds a     seeds 1 to 3, in CI and ``make signoff``
                                  bench, the slice's routed netlist in four
                                  states
``make bench-ring-bad``           the RTL with the fault                       seeds 1 to 3, each must fail on a data word
sign-off mutants and coverage     the RTL                                      seeds 1 to 3, at the slice
================================  ===========================================  ===========================================

The command counts an extra bench toward the mutant and coverage bars except at a release, where the design's own bench
must meet them alone, and its gate-level runs take the design's own bench only. The fault is kept in
``tests/cases/ring_write_answer_read.patch``.

The runs of the bench at commit a8155b0 are listed in this table.

==========================================  ========================================  ==============================================
Run                                         Result                                    First line of a failing run
==========================================  ========================================  ==============================================
``make bench-ring``, RTL                    3 of 3 pass, 0.6 to 0.7 s each            none
``make bench-ring``, slice S112 routed      3 of 3 pass, 2.8 to 3.5 s each            none
``make bench-ring-bad``                     3 of 3 fail, 1,569 to 1,690 checks        ``second word 0000, expected 1821, for packet
                                                                                      90f6 1821`` (a read passing with hops 1)
served writes alone (scratch copy)          2 of 2 fail (seeds 1 and 2)               ``second word 0000, expected 0e25, for packet
                                                                                      4041 0e25`` (a write served here)
``signoff --only ...`` at the slice         lock, design, bench, coverage, gatesim    none
                                            and mutants pass; mutants 27/30 and
                                            18/20 with the same survivors as
                                            section 9, branches 99.3%
==========================================  ========================================  ==============================================

The scratch copy set ``served_read`` from ``serve`` alone, so that only served writes were wrong. It is not kept.

The bench leaves these points unchecked or checked loosely:

- The cycle in which the slice decides BUSY is not stated, so a write from four cycles before to two after a change of
  ``cap_run`` or ``cap_idle`` may be answered OK or BUSY, and the model follows the answer.
- ``STATUS`` bit 0 between the fall of ``cap_run`` and the rise of ``cap_idle``, its segment field within 20 cycles of a
  ``cap_next``, and ``WPTR`` during a capture (only that the value was on the ``wptr`` pins near the read) are not exact.
  Traffic pauses for the first 12 cycles of each capture.
- Packets follow each other with at least two idle cycles, since the ring carries one packet at a time. Back-to-back packets
  (``+gap_min=0``) passed seeds 1 to 5 outside the committed runs.
- No reset meets a travelling packet, and no packet outside the interface's table (operation 0, bits 9:8 set) is sent.
- The committed runs have ``SAMPLE_BYTES`` at 16, since a bench may not override the parameter. In a scratch copy with the
  package's ``SAMPLE_BYTES`` at 8, seeds 1 to 3 passed on the RTL and failed with the fault (1,532 to 1,621 checks).
- The slice's assertions are held off from the start until two cycles into the first reset, because a reset synchronizer
  that starts low in a two-state run has no edge to clear the registers before the first clock edge.
