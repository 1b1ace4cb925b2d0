==========================================
ELA trace capture subsystem: specification
==========================================

1 Design
========

The embedded logic analyzer (ELA) captures up to 1,024 probe bits of the drive-controller SoC at up to 133 MHz. It compresses them by
byte-change encoding, stores the records in on-chip SRAM and returns them over a debug stream. It is built in IHP SG13G2 as two
levels. The top level ``ela_top`` is the signed-off block. The partition ``ela_slice`` is hardened once and placed four times as
``u_slice0`` to ``u_slice3``. The design holds 18 SRAM macros: four RM_IHPSG13_1P_512x64_c2_bm_bist in each slice and two
RM_IHPSG13_1P_256x48_c2_bm_bist in the top.

Ports, registers and debug packets are given in the interface description (*ELA trace capture subsystem: interface*). This
document gives the behaviour behind them, the floorplan and the clocking.

1.1 Sizing parameter
--------------------

The sample width ``SAMPLE_BYTES`` sets most of the area. It takes the even values from 8 to 16 (64 to 128 bits), so that each
comparator vector is a whole number of 16-bit registers. It is a parameter of
``ela_slice`` with its value set in ``ela_pkg``. It is chosen once, after the first synthesis of the full design: of the values
whose outline fits 7 mm2 (synthesized cell area at 62% utilization, with macro halos and SRAM strips), the one whose total comes
nearest to 120,000 cells is taken. The record format keeps its 16-bit byte-change mask at every width, with the unused bits zero.
The value in force and its derivation are recorded in section 9.

2 Clocks, resets and modes
==========================

The design has two clocks, which are asynchronous to each other.

=========== ============ ============= ============== ========================== ================
Clock       Port         Period, func  Period, shift  Setup uncertainty          Hold uncertainty
=========== ============ ============= ============== ========================== ================
capture     ``clk``      7.500 ns      40 ns          0.24 ns func, 1.2 ns shift 0.05 ns
debug       ``dbg_clk``  13.333 ns     40 ns          0.40 ns func, 1.2 ns shift 0.05 ns
=========== ============ ============= ============== ========================== ================

The capture clock is closed at 7.5 ns (133.3 MHz), the faster of the SoC's two speed grades, so that one layout serves both.
At the 125 MHz grade (8.0 ns) the same layout has 0.5 ns more on every setup path of the capture clock. The setup uncertainty of
0.24 ns is 3.2% of the 7.5 ns period.

The two modes are listed below.

======== ============== ============ =====================================================
Mode     ``test_mode``  ``scan_en``  Use
======== ============== ============ =====================================================
func     0              0            normal operation
shift    1              1            scan shift at 25 MHz, each clock from its own pin
======== ============== ============ =====================================================

No scan chain mixes the two clock domains, so no lockup latch is needed between domains. Timing is closed at the slow corner
(slow_1p08V_125C) and the fast corner (fast_1p32V_m40C) with 5% OCV on cells and nets. Power is given at the typical corner.

2.1 Resets
----------

Each domain has its own active-low reset: ``rst_n`` for the capture domain and ``dbg_rst_n`` for the debug domain. A reset is
asserted asynchronously and released through a two-stage synchronizer (``ela_sync``) in every partition that uses it. In
``test_mode`` the synchronizers are bypassed and the reset is taken from its pin.

Each domain also receives the other domain's reset through a synchronizer, so that a reset of one domain alone leaves the other
consistent. The rules are these.

* Each domain's FIFO ends and packet engines form its link. In the capture domain these are the command unit, the readout
  controller's transfer engine, the outbound FIFO's write end and the inbound FIFO's read end, and in the debug domain the
  inbound FIFO's write end and the outbound FIFO's read end. Both resets reach a link as data, through ``ela_sync`` on the
  link's clock (``ela_link_reset``), so a link is cleared just after the second edge of its clock after either reset's fall
  reaches that synchronizer, and released two edges after both domains' synchronized resets have been released. The logic
  beside the link always sees it clear at a clock edge, and its paths from the link settle within that cycle.
* The rest of the logic that pushes words into a FIFO takes its own domain's reset in the same way, through ``ela_sync``:
  the readout controller's line tracking and the trigger log's read flag in the capture domain, and the command decoder in
  the debug domain. Everything that decides a FIFO's write enable or data therefore changes only at clock edges.
* The FIFO pointers have no reset. A pointer steps only while its own domain's synchronized reset is released, and that
  reset's fall reaches it within 7.5 ns (the bound on the reset pins), so it stops before any word can be pushed from a
  register that took a value the reset spoilt. Such a word is written at most into the entry after the last one shown, which
  the other side does not read. At the one edge that the fall meets, the pointer's next value differs from its present value
  in one bit and the word written at that edge is whole, so the other side reads either pointer and a whole word.
* A side clears its pointers while its own link is held and it sees the other side's link held through ``ela_sync``. The
  first clear comes while the other side's pointer synchronizers are held in reset, and a side's pointers cannot move while
  its own link is held, so a clear up to three edges after the other link's release finds them clear already. Each pointer
  crosses in two stages. Neither end reads a stale word, and no entry is written while the other side can read it.
* While either reset is seen in the capture domain, the readout controller abandons the line or log transfer it is sending.
  A ring packet already started is completed and its answer discarded. The ring itself lies in the capture domain and is
  cleared by a capture reset.
* The debug port sees a capture reset at the second ``dbg_clk`` edge after the fall of ``rst_n`` reaches the synchronizer that
  clears its FIFO ends. From that edge until two ``dbg_clk`` edges after the capture domain's own synchronizer has released
  the reset, ``dbg_in_ready`` is low. A word may still be offered at that edge, and no new word is offered from the next one
  over the same span. A word on offer stays on offer until it is taken, and it counts as sent.
* A command accepted before ``dbg_in_ready`` falls is the command in flight, and is answered as section 7.3 describes.
* During a debug reset ``dbg_in_ready`` and ``dbg_out_valid`` are low, from the fall of the debug domain's synchronized reset
  on. A word offered at the edge that this fall meets may or may not be taken. ``dbg_in_ready`` rises just after the fourth
  ``dbg_clk`` edge after ``dbg_rst_n`` rises, two edges of the debug domain's synchronizer and two of its link, and a command
  offered in the first cycle after the reset is accepted at the fifth edge.

A reset's fall reaches the other domain's link synchronizer from its own domain's synchronized reset, over the path whose
release the constraints bound at 7.5 ns (4.4 ns after ``rst_n`` and 1.7 ns after ``dbg_rst_n`` falls in run T49). Where a fall
or a release meets a synchronizer's setup window, each of these edges can come one edge later.

A capture in progress survives a debug reset. A capture reset stops the capture and clears every slice, the sequencer and the
log pointers, but leaves the SRAM contents as they are, except that a write which the reset meets at the memory's input
registers can leave the word it writes undefined. After a capture reset alone, the debug port completes the response of the
command that was in flight as described in section 7.3, so the host stays in step with the stream. The first packet after both
resets have ended starts clean.

The minimum length of each reset is 8 cycles of ``clk`` and 8 cycles of ``dbg_clk``, whichever is longer (107 ns at the nominal
periods). The FIFO pointers are cleared last. Each link follows a reset's fall within 7.5 ns and three edges of its clock,
reaches the other side's synchronizer within the 7.5 ns crossing bound, and is seen there through three edges of the other
side's clock, which clears its pointers at the next edge: at most 91 ns after the fall at the nominal periods. A link is
released 21 ns after the reset rises at the earliest (two edges of the reset's synchronizer and two of the link's, the first of
each just after its input rises), so the pointers are clear before either link is released from a reset of 70 ns on. The
minimum length leaves 37 ns more, which also covers a clock that runs up to 1% slow. A reset shorter than this is not supported.

3 Slice
=======

A slice takes its 256 probe bits as eight 32-bit ports, ``probe0`` to ``probe7``, already retimed to ``clk``. Probe byte ``p``
(0 to 31) is bits ``8*(p%4)+7 : 8*(p%4)`` of port ``probe(p/4)``. One sample is taken every cycle while the slice captures, and
no sample is lost whether compression is on or off.

3.1 Pipeline
------------

Stage numbers count from the clock edge that captures the probe ports.

======= =========================== ==================================================================================
Stage   Unit                        Work
======= =========================== ==================================================================================
1       probe register              registers the 256 probe bits at the slice pins
2       select crossbar             picks each sample byte from any of the 32 probe bytes
3       change encoder, comparators masked byte compare with the previous sample, cycle delta, line accounting,
                                    records to emit, two value/mask/edge comparators registered as ``match[1:0]``
4 to 6  byte compactor              packs the changed bytes to the low end of the record
7 to 8  barrel packer               places each record at the running byte offset of a 32-byte line
9       SRAM write                  writes a full line into the four 512x64 SRAMs at one address
======= =========================== ==================================================================================

Sample ``n`` is the sample captured by the probe register at clock edge ``n``. Sample byte ``b`` of sample ``n`` is probe byte
``SELECT[b]`` of the same sample.

3.2 Comparators
---------------

Each slice has two comparators, each with a value, a mask and an edge vector of ``8*SAMPLE_BYTES`` bits. Comparator ``c``
matches sample ``n`` when every bit ``i`` of the sample meets both conditions below.

* If ``MASK[i]`` is 1, sample bit ``i`` equals ``VALUE[i]``.
* If ``EDGE[i]`` is 1, sample bit ``i`` differs from bit ``i`` of sample ``n-1``.

With all mask and edge bits zero the comparator always matches. ``match[c]`` for sample ``n`` is registered at edge ``n+2`` and
appears at the slice output from then on, whether or not the slice captures.

3.3 Records
-----------

The change encoder compares each captured sample with the previous sample, byte by byte, under ``BYTE_MASK``. It emits records,
each made of a 16-bit byte-change mask, a 16-bit delta and the bytes that the mask names. Records are stored little-endian:
mask low byte, mask high byte, delta low byte, delta high byte, then the data bytes in ascending byte order.

Every record has a time, which is the sample that it describes. The delta of a record is its time minus the time of the previous
record of the same segment. For the first record of a segment the previous time is taken as the sample before the segment's
first sample. The record kinds are listed in this table.

=================== =================== ====================== ================================================================
Kind                Mask                Delta                  Meaning
=================== =================== ====================== ================================================================
data record         non-zero            0 to 65,534            the named masked bytes changed, or a full record (all masked bytes)
trigger marker      0                   1 to 65,534            the trigger reached the slice at the sample of this time
idle record         0                   65,535                 no record for 65,534 samples; time advances by 65,534
end of data         0                   0                      the rest of the line is empty
=================== =================== ====================== ================================================================

For each captured sample the encoder emits, in this order:

1. a trigger marker, if ``cap_trig`` is seen with this sample (section 3.6);
2. a data record, if a masked byte changed from the previous sample, or a full record is due;
3. an idle record, if neither of the above is emitted and 65,534 samples have passed since the time of the last record.

A data record that follows a marker of the same sample has a delta of 0. A full record carries every byte that ``BYTE_MASK``
selects, with the mask equal to ``BYTE_MASK``, even where a byte did not change. A full record is due:

* for the first sample of a segment,
* for the closing sample of a segment (section 3.5),
* for every sample while compression is off (``CONFIG.compress`` = 0),
* for the keyframe (section 3.4), whether or not a masked byte changed.

With compression off every sample gives a full record. Bytes that ``BYTE_MASK`` leaves out never appear in a record. With a
``BYTE_MASK`` of zero no data record is written, and the trace holds only markers and idle records.

A record is 4 to 20 bytes long. One sample adds at most 24 bytes (a marker and a full record), less than the 31 payload bytes of a
line, so an ordinary sample completes at most one line. A closing sample can complete two: the line that its record fills and
the padded close line. The close line is therefore always written in the cycle after the closing sample. That cycle's sample is the first of the next segment
or none, which adds at most 24 bytes from byte 1 of a new line and completes no line, so the single-port SRAMs are never short
of write bandwidth.

3.4 Lines
---------

A line is 32 bytes. Byte 0 is the line header and bytes 1 to 31 are payload. Records are written into the payload bytes one
after another and run on from the last payload byte of one line into byte 1 of the next line of the segment.

=========== ==============================================================================================================
Header bits Content
=========== ==============================================================================================================
4:0         byte offset (1 to 31) of the first record that starts in this line, or 0 when no record starts in it
6:5         zero
7           keyframe: the full record due by the keyframe rule, or the segment's first record, starts in this line
=========== ==============================================================================================================

Line byte ``j`` is held in SRAM ``j/8`` (``u_mem0`` to ``u_mem3``) at bits ``8*(j%8)+7 : 8*(j%8)``, and a line is written to
all four SRAMs at one address, the line number.

The keyframe rule makes old data readable after the circular buffer has overwritten the segment's first record. The stream
enters a line once the next free byte lies in it, which includes a record that ends exactly on byte 31 of the line before.
Whenever the stream enters a line whose number is a multiple of 4, a keyframe becomes due. The segment's first record is the
keyframe of its first line. When a marker entered the line, the
data record of the same sample is the keyframe. Otherwise the next sample gives it. The keyframe is a full record, written
whether or not a masked byte changed, and bit 7 is set in the header of the line in which it starts. A marker or an idle record
never takes the keyframe, because it carries no bytes and a reader starting in that line would have no base values. Bit 7 is set by this rule and by the segment's first record
only, whether compression is on or off.

The zero padding after a closing record is not a record, so it sets no header offset. A reader decodes a segment up to the
end of its close line, or up to an end-of-data code, whichever comes first.

3.5 Segments
------------

The buffer of 512 lines is split into ``2**k`` equal segments, with ``k`` from 0 to 6 set in ``CONFIG.segments`` (1 to 64
segments of 512 to 8 lines). Segment ``s`` holds lines ``s*size`` to ``s*size + size - 1``. A segment records circularly: after
its last line the stream goes on at its first line and overwrites the oldest data.

A capture starts with segment 0. Each segment records until its trigger and goes on until the top closes it, after that
segment's programmed post-trigger count. The top holds the counts, so that all four slices close a segment in the same cycle and
segment ``K`` holds trigger ``K`` in every slice.

The slice takes its line ranges from its own ``CONFIG.segments``, and the host must program it equal to the top's
``SEGMENTS``. A slice advances its segment only on ``cap_next``, counting modulo its own segment count, and stops only when
``cap_run`` falls, so a mismatch gives a trace that cannot be decoded but never stops or hangs a slice.

A segment is closed by ``cap_next``, or by ``cap_run`` falling. The sample with which the slice sees the close is the closing
sample. It is written as a full record, and the bytes after it in its line are set to zero, which reads as end of data. That
line is then written. After ``cap_next`` the next sample is the first sample of the next segment, which starts at byte 1 of the
segment's first line. After ``cap_run`` falls no further sample is captured. The top lowers ``cap_run`` with the last segment's
``cap_next``. A slice that sees ``cap_run`` fall does not advance its segment, even when ``cap_next`` comes with it, so after the
capture its ``STATUS`` gives the segment that closed last and ``wptr`` that segment's close line. A segment closed with no record
at all (a zero ``BYTE_MASK`` and no marker) writes an all-zero line at its first line, which is its close line.

The write pointer ``wptr`` of a slice is the number of the line that holds the last byte of the records emitted so far in the
current segment, and the segment's first line before its first record. It comes from the line accounting of stage 3 and changes
by at most one line per cycle within a segment. The close line of a segment is ``wptr`` after its closing record. A segment has
wrapped once ``wptr`` has gone from its last line to its first line.

A slice raises ``cap_idle`` once it does not capture and its last line has been written. ``cap_idle`` is 1 after reset. It
falls at edge ``n+2`` for the capture's first sample ``n``, the edge at which stage 3 takes that sample, and rises at edge
``c+10`` after the capture's last closing sample ``c``, or at edge ``c+9`` when the closing record ends on byte 31 of its line.
At the top, ``STATUS`` bit 1 reads 0 from the cycle that ends with edge ``n+2``, and 1 from the second cycle after the last
slice's ``cap_idle`` rises.

3.6 Trigger marker
------------------

When ``cap_trig`` reaches a slice, the encoder writes a trigger marker ahead of the sample that it is then encoding. For a
trigger caused by sample ``n`` the marker's time is sample ``n+4``, in every slice (section 5.2).

3.7 SRAM timing
---------------

The 512x64 macro gives read data 6.42 ns after its clock at the slow corner, so ``A_DOUT`` is registered by flip-flops placed at
the macro pins with no logic between. The macro needs up to 1.05 ns of hold on ``A_DIN`` and 0.97 ns on ``A_ADDR`` at the slow
corner. The SRAM inputs are therefore launched from falling-edge registers beside the macro, which leaves half a period for
setup (at most 0.85 ns on ``A_WEN``) and half a period of hold margin. The same holds for the 256x48 macros. ``A_DLY`` is tied
to 1, the BIST pins to their inactive values and the bit mask to all ones. A read issued at edge ``t`` gives its data in the
DOUT registers after edge ``t+2``.

3.8 Configuration ring
----------------------

Configuration reaches each slice over a 16-bit ring with a valid bit. The ring runs from the top through ``u_slice0``,
``u_slice1``, ``u_slice2`` and ``u_slice3`` back to the top. Each slice has an input register and an output register, with the
decode and the insertion of read data between them. The ring packet is given in the interface description. Writes to a slice's
capture settings while it captures, or before it is idle, are refused with an error status.

3.9 Clock gating
----------------

Registers that hold their value in most cycles are clocked through clock gates (``ela_clock_gate``, a latch-based gate whose
``scan_en`` input opens it in scan shift). A gate's enable is sampled while its clock is low, so a register behind it loads at
the first clock edge at which its enable is 1 and holds at every other edge. In the slice, where a register behind a gate has a
reset, or must be known after reset, its gate also opens while ``rst_n`` is asserted, so that a reset applied before the first
clock edge takes effect. The top's gated configuration registers (``SEGMENTS``, ``POST_COUNT`` and the sequencer's slot and
load registers) take their asynchronous reset with their gates shut. Release 1.3 adds the gates in the table below to the record path and the SRAM pins of the slice, while the
trigger log SRAMs of the top keep the pin registers of release 1.2. None of the gates changes a value at a port or in the
trace: each register that they hold is either never read in the cycles in which it holds, or held at the value that it would
have loaded.

=========================== ======= ================================================ ===========================================
Registers                   Bits    Enable                                           Effect
=========================== ======= ================================================ ===========================================
SRAM controls (``A_MEN``,   2 x 4   the SRAM's enable, or ``A_MEN`` still 1, or      ``A_MEN`` returns to 0 at the falling edge
``A_WEN``)                          reset                                            after an access, as before
SRAM address and data       73 x 4  the SRAM's enable                                ``A_ADDR`` and ``A_DIN`` change only at an
                                                                                     access
SRAM read data (DOUT)       64 x 4  read data of that SRAM due at this edge          loaded only with the data of a read
read beat (``rd_data``)     64      a beat due, or ``rd_valid`` still 1, or reset    loads the beats and the zero after the last
                                                                                     beat
compactor output string     192     a record at stage 5 or at stage 6, or reset      loads each record and the zero after it
packer stage 7 string       216     a record at stage 6 or at stage 7, or reset      loads each record and the zero after it
=========================== ======= ================================================ ===========================================

The SRAM input registers launch on the falling edge, so their gates run on the inverted clock and sample their enables while
``clk`` is high. The SRAM's enable for an access is set at the rising edge before it, as before. The read data registers of
SRAM ``k`` load at edge ``t+2`` for a read issued at edge ``t`` and hold at every other edge, so they hold the last data read,
where before they took the macro's output at every edge. No gate depends on a configuration register, so no configuration
write changes when a register is clocked.

4 Top
=====

4.1 Trigger sequencer
---------------------

The sequencer has 16 states, numbered 0 to 15. Each state has two condition slots and a 16-bit counter load value. The inputs
of a condition are the eight comparator matches (input ``2*k+c`` is ``match[c]`` of slice ``k``), the two ``xtrig_in`` bits
(inputs 8 and 9) and the counter-zero flag (input 10). A slot selects any of these inputs and combines them either by OR (any)
or by AND (all). An OR of no inputs is false, and an AND of no inputs is true.

While the capture runs, the sequencer evaluates the two slots of its current state once per cycle, on the matches of
captured samples only. The first sample that it evaluates is the capture's first sample, and the last is the sample before the
closing sample of the capture. The last three of these reach the sequencer after ``cap_run`` has fallen (section 5.2). Their
slots still change the state, load the counter, log and pulse ``xtrig_out``, but their trigger and stop actions have no effect,
so a trigger action on one of them gives no marker, no log entry and no ``STATUS.triggered``. Slot 0 takes priority: when
both slots are enabled and true, only slot 0 acts. A slot that acts performs every action that it enables:

* go to its next state,
* trigger,
* stop the capture,
* log (a log entry of kind LOG),
* pulse ``xtrig_out[1:0]`` for one cycle with the given bits,
* load the counter with the current state's load value.

An ``xtrig_out`` pulse is registered with ``cap_run``, ``cap_trig`` and ``cap_next``, so a pulse caused by sample ``n`` is
on ``xtrig_out`` for the cycle after edge ``n+4``.

The counter counts down by one per cycle while it is not zero. The counter-zero flag is 1 when it is zero. A capture starts in
state 0 with the counter at zero.

4.2 Segment controller
----------------------

The segment controller holds the 64 post-trigger counts of 16 bits and the current segment. A segment is in its pre-trigger part
until its trigger, and then in its post-trigger part. A trigger action in the pre-trigger part asserts ``cap_trig`` to all four
slices. With post-trigger count ``N`` the controller asserts ``cap_next`` ``N+1`` cycles after ``cap_trig``, so the closing
sample is the ``(N+1)``-th sample after the marker's sample. A trigger action in the post-trigger part is a missed trigger.
The post-trigger part includes the cycle in which ``cap_next`` is decided, so a trigger action in that cycle is missed too.

The closed count in ``STATUS`` counts each close at the edge that loads ``cap_next``, or that lowers ``cap_run`` on a stop.
When the last segment closes, ``cap_run`` falls with ``cap_next``. A stop action, or a write of ``CONTROL.stop``, lowers
``cap_run`` at once, and this closes the current segment. A stop in the same cycle as a trigger action in the pre-trigger part
carries out the trigger too, so the marker and the closing record fall on the same sample.

4.3 Trigger status
------------------

The host learns that a capture has triggered from ``STATUS.triggered`` (bit 7), without waiting for the segment to close. The
bit was added in release 1.2. It is held in the top's register block in the capture domain and behaves as follows.

* A capture-domain reset clears it, and it reads 0 from the first cycle after the reset ends. A debug reset leaves it as it is.
* A start clears it at the edge at which ``cap_run`` rises.
* The first ``cap_trig`` of the capture sets it. A trigger action in the pre-trigger part asserts ``cap_trig``, also when the
  same slot stops the capture, so a trigger and a stop in one slot set it too.
* Once set it stays set through the post-trigger part, later segments and the end of the capture, until the next start or
  capture-domain reset. A missed trigger does not change it.
* A capture that is stopped before any trigger leaves it 0.

For a trigger action on sample ``n`` the top loads ``cap_trig`` at edge ``n+4`` and ``triggered`` at edge ``n+5``, the edge at
which the slices load their trigger registers. A register read returns the value of the ``clk`` cycle in which it is carried
out, so a ``STATUS`` read carried out in the cycle after edge ``n+5``, or later, reads 1, and one carried out earlier reads 0.
That cycle lies between the command's acceptance on ``dbg_in`` and the offer of its response header, and where it falls in
that window depends on the crossing of the inbound FIFO. A read whose window starts after edge ``n+5`` therefore reads 1, one
whose window ends at or before edge ``n+5`` reads 0, and one whose window spans the edge may read either.

With a post-trigger count of 0 the segment closes at edge ``n+5`` too. In a capture whose first segment has a post-trigger
count of 0 and that is not stopped before its first trigger, every ``STATUS`` read therefore shows ``triggered`` and the first
close together: bit 7 is 1 exactly when bits 15:8 are not 0. This ties the bit to a cycle, and not only to a read's window.

A start and a ``cap_trig`` never fall in one cycle, since a start is accepted only while the capture is stopped and every slice
is idle. Should they meet, the start wins and the bit is cleared.

4.4 Timestamp
-------------

The 48-bit timestamp counts ``clk`` cycles. It is zero while the capture domain is in reset and counts up by one at every edge
after that. The timestamp of sample ``n`` is the count at edge ``n``.

4.5 Trigger log
---------------

The trigger log has 256 entries in the two 256x48 SRAMs. One holds the timestamp, the other the entry kind, the sequencer state,
four per-slice flags and the four slices' 9-bit write pointers. The entry format is in the interface description.

============ ============================== ============================== ==============================================
Kind         Written at                     Timestamp                      Pointers and flags
============ ============================== ============================== ==============================================
TRIGGER      each trigger                   the trigger sample             ``wptr`` after the marker's sample; wrap flags
CLOSE        each segment close             the closing sample             the close lines; wrap flags
LOG          each log action                the sample that caused it      ``wptr`` after that sample's records; wrap flags
MISSED       the first missed trigger of    the trigger sample             as for LOG
             each segment
============ ============================== ============================== ==============================================

Entries 0 to 127 are kept for the segments. Entry ``2*s`` holds the TRIGGER entry and entry ``2*s+1`` the CLOSE entry of
segment ``s``. Entries 128 to 255 hold LOG and MISSED entries in the order of their timestamps. They fill from entry 128 at the
start of a capture, and once entry 255 is written further LOG and MISSED entries are dropped and ``STATUS.log_overflow`` is set.

The SRAMs take one entry per cycle. Segment entries are never dropped and take the write port first. A trigger and its
segment's close never fall in one cycle, except when one slot triggers and stops at once, and the second of those two entries
is then written in the next cycle. LOG and MISSED entries wait in a queue of four for a free cycle. Each such entry is queued in the
cycle of its event, beside the segment entries of that cycle, and is written at the earliest in the next cycle that no segment
entry takes. An entry that finds four entries waiting after that cycle's write is dropped and sets ``STATUS.log_overflow``.

The state in an entry is the state that the sequencer holds in the cycle in which it decides the event, before any state
change that the event's slot makes. The wrap flag of slice ``k`` is 1 when the current segment of slice ``k`` has wrapped. A
CLOSE entry also carries a triggered flag, set when the segment had its trigger, so that a TRIGGER entry left from an earlier
capture is not taken for this capture's. When one slot logs and misses a trigger in the same cycle, the MISSED entry is queued
first.

4.6 Ring master and readout controller
--------------------------------------

The ring master sends one ring packet at a time and waits for it to return before it sends the next. The readout controller
requests one line at a time from a slice (``rd_req`` and ``rd_line``) and forwards the four 64-bit beats that come back on
``rd_valid`` and ``rd_data``, beat ``k`` holding SRAM ``k`` and so line bytes ``8*k`` to ``8*k+7``. Line numbers count modulo
512 and log entries modulo 256. Readout of a slice and of the log is allowed only while the capture is stopped, every slice is
idle and no log entry is waiting. A request at any other time is answered with the status NOT_IDLE and no data.

4.7 Debug port
--------------

The debug port runs on ``dbg_clk``. It holds the packet decoder, the response formatter and two asynchronous FIFOs with
Gray-coded pointers: 32 bits inbound, for commands, and 64 bits outbound, for responses. Commands are executed in the capture
domain one at a time, in the order received. Every command gets exactly one response.

5 Trigger loop
==============

5.1 Edges
---------

The trigger loop is fixed. A stop must reach all four slices within 6 cycles of a sample arriving at a probe port, so no
stage may be added on these wires. The table below lists, for a sample captured at edge 1, the register that each edge loads.

====== ===============================================================
Edge   Register
====== ===============================================================
1      slice probe register
2      slice sample register
3      slice ``match`` register, at the slice output
4      top match register (and ``xtrig_in`` register), at the top input
5      sequencer ``cap_run``, ``cap_trig`` and ``cap_next`` registers
6      slice run and trigger registers, at the slice input
====== ===============================================================

Every signal between partitions is a flop-to-flop path with no logic at either end. The four slices see ``cap_run``,
``cap_trig`` and ``cap_next`` in the same cycle.

5.2 Consequences
----------------

The slice acts on its run and trigger registers while it encodes sample ``n+4``. So:

* the trigger marker's time is the trigger sample plus 4;
* after a stop caused by sample ``n``, sample ``n+4`` is the closing sample and the last sample captured;
* the closing sample of a segment whose trigger sample is ``n`` and whose post-trigger count is ``N`` is sample ``n+N+5``;
* ``cap_run`` rising at edge ``e`` makes sample ``e`` the first sample of the capture.

6 Configuration
===============

Configuration is written and read through the debug port. Registers of the top are handled in the top. Registers of a slice are
reached over the ring, which also carries the read data back. The host must program ``CONFIG.segments`` of every slice equal to
``SEGMENTS`` of the top before a start. The register maps are in the interface description.

7 Debug protocol
================

7.1 Flow
--------

Every command is one 32-bit word. The debug port accepts a command only when no earlier command is waiting for its response,
so ``dbg_in_ready`` stays low from the acceptance of a command until the last word of its response has been taken. A response
is one header word, followed by data words and, for trace and log reads, a trailer word. The header gives the number of data
words that follow it, so the host can frame every response.

7.2 Errors
----------

A command that cannot be carried out is answered with an error status in its header, no data words, and a trailer where the
opcode has one. Status codes are listed in the interface description.

7.3 Capture reset during a command
----------------------------------

The response formatter keeps the word counts of the response in flight on ``dbg_clk``. When the capture domain alone is reset
while a command waits for its response:

* if the header has not been sent, the formatter sends a header with status ABORTED and no data words, and a trailer for
  trace and log reads;
* if the header has been sent, the formatter sends zero words up to the data length that the header gave, then a trailer with
  status ABORTED. Every word sent before the zero words is a word of the response.

No new word is offered from the third ``dbg_clk`` edge after the fall of ``rst_n`` reaches the synchronizer that clears the debug
port's FIFO ends until the reset has ended (section 2.1), and a word already on offer is taken and counts as sent. The response is completed after the reset ends, so the host always receives
exactly the framing that it expects.

8 Floorplan, clocks and power
=============================

8.1 Floorplan
-------------

The floorplan follows the data flow. Probe bits enter at the north and east edges and reach the slices' spine-facing edges, and
the slices face the top's control logic at the die center. The top region is a cross of a vertical spine and a horizontal band,
each about 200 um wide. The slices are placed mirrored (``u_slice0`` R0 northwest, ``u_slice1`` MY northeast, ``u_slice2``
R180 southeast, ``u_slice3`` MX southwest) so that one abstract serves all four. Slice ``u_sliceK`` takes probe ports 8K to
8K+7 of the list ``probe_n0`` to ``probe_n15``, ``probe_e0`` to ``probe_e15``.

In its own frame a slice's east edge faces the spine and its south edge the band. The four 512x64 SRAMs stand upright in one
row along the slice's north edge, turned (R270) so that their pin edges face west, and the pins of each face the back of the
macro to its west. Each has an upright strip about 58 um wide on its pin side that holds only that macro's falling-edge input
registers and DOUT registers, with their tie cells and buffers, and opens south into the main region. The strips open at x 3,
261, 518 and 776 um. The main region, about 400 um tall across the slice's width, holds the rest of the logic. The byte
crossbar, with the probe registers, the select decode and the crossbar's output registers, is fenced as one block at its east
end, so that its 4,096 selection wires stay inside the block and only the 128 sample and 128 toggled bits, the change flags
and the change count leave it westward. The sample and toggled registers of each bit plane are set at the fence's west edge in that plane's band, and
the change flags and the count with the middle plane, since each takes a bit of every plane. Probe pins lie on the east edge
beside the main region, ordered by bit plane. The 135 control, ring, readout and test pins lie on the south edge from 611.5
to 740.2 um, two Metal4 tracks apart, ending 2 um short of the crossbar fence, whose width follows the crossbar's synthesized
area, and the clock pin at the middle of the south edge.

With the pin edges facing east (release 1.3), the strips opened at x 198, 456, 713 and 970 um. ``u_mem2``'s strip opened on
the crossbar fence's north-west corner and ``u_mem3``'s onto the fence itself, so the nets of both strips turned at that
corner into the path of the fence's outputs, and the slice's first global route ended with 220 tracks over capacity.

The two 256x48 SRAMs stand at the west end of the band's west arm, clear of the probe wires. The upper one lies pin edge down
against ``u_slice0`` and the lower one is mirrored, pin edge up, against ``u_slice3``, so that their register fences face each
other across the band. Both end with their halos 604 um from the west edge, short of the slices' band pins above and below
them, which would otherwise have to escape between the memory and the slice edge.

The plan placed the four macros in one column along the west edge, pins facing south, each with a 100 um strip below it. That
column does not route: each strip opened only eastward on Metal3, and the 240 um logic column beside the macros could not hold
the logic, so about 1,400 nets crossed about 900 tracks (35,748 tracks of global-route overflow). The row turns the strips'
long runs onto Metal2 and Metal4 and gives the logic one region beside both pin edges. The start utilization of 62% counts the
strips as free area, although they take only their macro's registers, so the main region itself starts at about 81%.

The 512 north probe wires run down the upper spine. Their pins are set in the order of the slice pins that they feed, those
of ``u_slice0`` in the spine's west half and those of ``u_slice1`` in its east half, with the pin whose slice pin is highest
nearest its slice, so that no two wires cross. The upper spine has no cell rows between the slices' probe windows and the
north port buffers, and so leaves its Metal2 and Metal4 tracks to these wires. The east probe wires run west on Metal5 over
``u_slice2`` to the lower spine. The debug, cross-trigger and clock wires from the southwest pins run east on Metal5 over ``u_slice3`` to the lower
spine, where the debug port and the first trunk buffer sit. The slices keep a corridor free of Metal5 straps along their outer
edge for these wires.

8.2 Clock tree
--------------

A scripted H-tree carries ``clk`` from the southwest pin to one tap per slice, the slice's clock pin. The trunk runs east on
wide Metal5 over ``u_slice3`` to the spine, north up the spine on TopMetal1 to the die center, and from there the H bar runs
along the band on Metal5 to the four taps at equal wire length and buffer count. A fifth branch from the center feeds the top's
own registers through a tree balanced to the slices' registers. The budgets at the slow corner are 2.6 ns from the pin to the
taps and 2.0 ns inside a slice, within the 5.1 ns insertion limit. Tap arrivals agree within 150 ps at both corners, and skew
over all sinks stays within 0.7 ns. ``dbg_clk`` gets an ordinary tree over the debug domain.

8.3 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers, so insertion delay does not shorten them. Every slice port is
registered at the slice pin. A path between the top and a slice is split as shown below, in ns of the 7.5 ns period.

============================= ================= ================== =====================================================
Slice ports                   Slice input delay Slice output delay Derivation
============================= ================= ================== =====================================================
``probe0`` to ``probe7``      5.8 max, 0.1 min                     4.2 outside the top, 1.6 across the top, 1.7 in slice
other inputs                  3.75 max, 0.1 min                    top register and wire 3.75, slice pin to register 3.75
outputs                                         3.75 max, 0.1 min  slice register to pin 3.75, wire and top register 3.75
``scan_in``, ``scan_out``     12.0 (shift)      12.0 (shift)       as the top's scan ports
============================= ================= ================== =====================================================

The probe delay outside the top is absolute, so the 0.5 ns by which the period shrank comes out of the top and the slice. In
release 1.3's layouts (runs S37 and T41), timed at 7.5 ns, the east probe wire across the top took 1.37 ns from the pin to
the slice pin, and the slice took 1.42 ns from its pin to the probe register with a hold delay cell, the setup time and the
uncertainty, so the top's share keeps 0.23 ns and the slice's 0.18 ns.

The minimum of 0.1 ns is below the fastest clock-to-output of a register at the fast corner, so the hold check at each slice
pin is no easier than the real path.

8.4 Power
---------

Slices route signals on Metal1 to Metal4 and carry their grid on Metal5 and TopMetal1. In the row the SRAMs' Metal4 supply
pins run east-west and are crossed by upright TopMetal1 straps through via stacks, with a strap of its own on each macro's
VDD! band, which covers only the 38.8 um beside the pin edge. No Metal5 shape of the slice lies in the corridor along its
north edge. The top routes signals up to Metal5 and the clock trunk on Metal5 and TopMetal1, and carries power on Metal5
to TopMetal2, with TopMetal2 straps across the die that join the slices' TopMetal1 pins. TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for over 50 um. The static IR drop limit of 3% is shared out as 2.0% inside a slice and
1.0% in the top, since the drops add.

9 Sizes
=======

The slice's first estimate is 1,200 by 1,200 um and the die's 2,600 by 2,600 um (6.76 mm2). Utilization is the standard-cell
area over the core less macros and their halos, and partitions start at 62%. Four 512x64 macros with 20 um halos take about
762,900 um2 of a slice. The outline is fixed at RTL freeze from the synthesized cell areas, at most 7 mm2 with an aspect ratio
of 1.0 to 1.25, which caps a slice at about 1,210 um a side. The synthesized counts and the choice of ``SAMPLE_BYTES`` are
recorded in the runs table.

10 Spare cells
==============

Both levels carry spare cells in their base layers, so that a functional fix after tape-out changes only metal and via masks.
The spares come in two tiers. Clusters hold two scan flip-flops for each clock domain that they serve and a mix of small gates,
and serve new logic within 600 um. Gate groups hold six gates on a 100 um grid over the logic, so that a gate put in front of a
register's D input stays beside that register. Every gate input is tied low and every gate output is open. A fix maps its
logic onto the nearest spares and reconnects their pins, so no cell is added or moved and the clock trees and scan chains stay
as they are.

10.1 Worked fixes
-----------------

The mix and the spacing follow from fixes that each level is likely to need, taken from its RTL. Each was mapped by hand onto
the kit's smallest cells. The fixes of the top are listed in this table.

==== ==================== ========================================================== ======================== ====== =========
Fix  Unit                 Change                                                     Cells                    Flops  Clock
==== ==================== ========================================================== ======================== ====== =========
T1   ``u_sequencer``      a state change also needs ``running``, so that the three   1 or2, 4 mux2            0      clk
                          samples after a stop leave ``sequencer_state`` as it was
T2   ``u_regs``,          ``LOG_COUNT`` bit 15 set by a missed trigger and cleared   3 nor2, 3 nor3, 2 nand3, 1      clk
     ``u_trigger_log``    by a start, with its read term                             1 a21oi, 1 or2
T3   ``u_segment_ctrl``   the settle count reloads while a log entry waits, so that  3 or2                    0      clk
                          ``all_idle`` waits for the trigger log
T4   ``u_decoder``        a word with opcode 0 is taken without a command or a       2 nor2, 1 nand2, 1 and2  0      dbg_clk
                          response
==== ==================== ========================================================== ======================== ====== =========

The fixes of the slice are listed in this table. S3 keeps its register on an ungated clock, so the enable of ``CONFIG``'s
clock gate selects the new value through a multiplexer.

==== ==================== ========================================================== ======================== ====== =========
Fix  Unit                 Change                                                     Cells                    Flops  Clock
==== ==================== ========================================================== ======================== ====== =========
S1   ``u_encoder``        the line write from ``advance`` also needs ``take``        1 nor3, 1 inv, 1 and2    0      clk
S2   ``u_ring_node``      a setting loads only while the slice is idle at the data   1 nor2, 1 and2           0      clk
                          word
S3   ``u_ring_node``      ``CONFIG`` bit 1, written and read over the ring           3 nor3, 3 nand3, 1 inv,  1      clk
                                                                                     1 or2, 1 mux2
==== ==================== ========================================================== ======================== ====== =========

10.2 Mix
--------

A cluster holds the largest fix of either level on its own, T2 with 11 cells and S3 with 10, and the kinds of the others.
Each cluster contains the cells of this table, with tie cells (``sg13g2_tielo``, and ``sg13g2_tiehi`` where a flip-flop's
reset is tied) that each serve at most four pins.

=================== ======== ===== ===========================================================
Cell                Slice    Top   Use
=================== ======== ===== ===========================================================
sg13g2_sdfrbpq_1    2        2     per clock domain in reach, new registers
sg13g2_inv_1        2        2     inversions, inverter pairs as hold delay
sg13g2_nand2_1      2        2
sg13g2_nor2_1       3        3
sg13g2_nand3_1      3        3     address decodes
sg13g2_nor3_1       3        3     address decodes
sg13g2_and2_1       1        1     gated enables
sg13g2_or2_1        1        1     terms ORed into a register's D input
sg13g2_a21oi_1      1        1
sg13g2_mux2_1       1        2     hold multiplexers, enables of a gated clock
sg13g2_buf_2        1        1     driver of a net longer than 250 um
=================== ======== ===== ===========================================================

T1 needs four multiplexers, so the top's clusters hold two. A gate group holds one each of ``sg13g2_inv_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1`` and ``sg13g2_mux2_1``, the gates that a fix puts
in front of a register (T1, T3, S1, S2 and the read terms of T2 and S3), with two tie cells.

10.3 Reach
----------

A fix adds nets of two kinds. New logic, such as a decode and a new register, takes signals from registers and drives its
result to the register that it changes. A gate in front of a register's D input instead lengthens that input's old net,
which then runs to the gate and back. The first kind is served by the clusters, the second by the gate groups.

A cluster's nets are at most 600 um long. At the slow corner a signal wire has 0.19 fF/um, so such a net carries 0.12 pF.
The cluster's buf_2 drives it with a 0.39 ns edge in 0.43 ns, and a drive-1 register output or inverter with a 0.76 ns edge in
0.64 to 0.89 ns, just over the flow's 0.75 ns transition limit, which 590 um would meet. A gate with a series stack reaches
1.1 ns (nand2) to 2.3 ns (nor3) at that load, so it drives nets inside its cluster or of at most 250 um, and the buf_2 or an
inverter takes a longer one. New logic through one cluster thus takes about 1.5 ns from its sources to its register. In the
routed layouts of release 1.4, 74% of the slice's served registers and 95% of the top's have at least 2.0 ns of setup slack
at 7.5 ns.

A gate group's grid point lies within 100 um of every served register, and its gates within 80 um of the point, where the
flow finds them free sites, so a gate in front of a D input stands within 180 um and detours the old net by at most 360 um,
about 0.07 pF. That costs a drive-1 driver about 0.35 ns, and the gate itself 0.3 ns, so the fix closes where the register
has 0.65 ns of slack. The registers with less are chiefly the slice's SRAM pin registers (0.18 ns and up on release 1.4) and
a few of the top's sequencer and segment controller registers (0.43 to 0.63 ns). A fix there must work on the logic ahead
of the register instead.

A served register is any register outside the data path: in the slice every register but those of the crossbar, the probe
inputs, the compactor and the packer, and in the top every register but the trigger log's write port and memory wrapper
registers. Every served register must have within 600 um a spare flip-flop on its clock and a spare of each kind of the
clusters' mix, and within 180 um a gate of each kind of the groups' mix. In the top, whose served registers have more slack,
only those under 2.0 ns of setup slack count for the groups.

10.4 Placement
--------------

The slice's main region is 88% full after the placement repairs, and its first global route is the project's tightest
(section 8.1). The slice's clusters therefore stand in the strips, which are 27% full, on the free side of each wrapper's
fence. Each strip has one cluster at its foot, 30 um above the macros' lower edge, which serves the main region below, and
one three quarters up the macro, which serves the rest of the wrapper. The main region gets none, so its density is as
before. A served register of the main region lies at most 560 um from a cluster. Clusters nearer the main region's middle
were tried first and each raised the first global route above release 1.4's figures (runs S105 to S109).

The top's clusters stand along the middle of each arm of the band, the west arm east of the log memories, and up the middle
of the spine above and below the band, at a pitch that keeps every point of the arm or spine within reach. None stands in
the crossing of band and spine, where the readout, command and register logic is densest, and none beside the log memories.
A cluster that would have no served register in reach is not made.

Clusters are placed after global placement, the slice's after the first legalization, on the free sites nearest the
cluster's centre, and locked there, so that legalization and later repair move neither them nor the cells around them. Gate
groups are placed after the clock tree and its repair, on free sites between the legal cells nearest each grid point, so
that no cell moves for them. The slice has 8 clusters and 86 groups, the top 6 clusters and 68 groups.

10.5 Flip-flops
---------------

Spare flip-flops are the kit's scan flip-flop with reset, made before the scan chains are stitched. The clock pin is on the
clock port's net ahead of every clock gate, so the tree builder puts the flip-flop on an ungated leaf and counts it in the
tree's targets. D is tied low, the scan enable is on ``scan_en``, and stitching puts the scan input and output in a chain,
where the floorplan and scan check and the scan flush count them. A spare flip-flop is reset as most served registers on its
clock within reach are: on their reset net, or tied off where they have none, as in the strips, whose wrapper registers have
no reset. A fix that needs a reset on a tied spare moves its reset pin from the tie to the nearest leaf of that reset's tree.
With D low, a spare holds 0 after its first clock edge, or at reset, and it drives only its chain link, so no control output
depends on it in the four-state reset run. Repair may size a spare flip-flop to drive 2 for a long chain link.

10.6 Ties and keeping
---------------------

Combinational spares and every tie cell and tie net are held against repair, so that neither the placement repairs, the
clock tree stage nor the ECO stage removes or resizes them. Spare flip-flops are not held, because a held sink stops the tree
builder. The spare check (section 10.8) finds each spare of the plan in the routed level with its ties.

10.7 Equivalence
----------------

A spare flip-flop's output reaches only the next register's scan input. The equivalence checks compare the functional mode
with ``scan_en`` held at 0, where that input is not selected, so a spare register reaches no compared output or register,
matches nothing in the RTL and is dropped from the proof as an unobservable instance. The spare gates drive nothing and are
dropped the same way. After a fix, a spare register that now holds a new bit is matched to that register of the patched RTL
by its next-state function, under the name of the spare.

10.8 Checks
-----------

``scripts/spare_cells.tcl`` (``make check-spares``, part of ``make checks``) lists each routed level's spares by cluster and
group and fails where a mix differs from the plan, a gate input is not tied or a gate output drives a load, a flip-flop's
clock passes a clock gate or comes from a port that clocks no served register, a cluster lacks flip-flops of a clock that its
reach holds, a flip-flop's D is not tied, its reset is neither tied high nor a reset of its clock's registers, its scan pins
are not in a chain or its output drives logic, or a served register lacks a spare of some kind within reach.
``tests/cases/bad_spares.tcl`` moves one slice cluster 700 um north, removes a nand2 from another, connects a gate input to
``scan_en`` and clocks a flip-flop from ``test_mode``, and the check must report all four.

10.9 Metal-only fix
-------------------

A fix is written as a patch of the RTL, whose synthesis is the reference of its equivalence check, and as a list of cells by
kind with their connections to registers and nets of the routed level (``eco/metal_eco.tcl``, ``make spare-trials`` for the
two trials). Each cell of new logic takes the free spare of its kind in the nearest cluster, and a gate in front of a D input
takes the free spare nearest the old D net's driver and its register, which is a group's gate. A signal that a cluster would
tap more than 250 um from its driver is first taken through a free group gate beside that driver (an or2 or mux2 with its
other inputs left tied, or an and2 with both inputs on the signal), so that the long wire does not load the driver's existing
paths. Every touched net is routed again incrementally, and the fix's own sign-off run checks that no cell was added,
removed, moved or resized. Group gates that a fix uses as such buffers are no longer free for gates in front of registers.
