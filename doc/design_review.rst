=============================================
ELA trace capture subsystem: design review
=============================================

1 Method
========

The plan was reviewed before design work in independent passes, each given only the requirements and the plan, and each working
concrete cases through it: ordinary operation, limits and errors and mode changes, and the budgets. A second review of the plan
added the cases of section 3. Each row gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. A bench run named here is a ``+test=`` run of the top-level testbench.

2 Findings of the first review
==============================

The findings of the first review are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
R1   Byte 0 changes every cycle, bytes 1 to 15  High     Once the stream enters a line whose number is  bench ``keyframe``
     never do. After 10,000 cycles the only              a multiple of 4, the next sample gives a full
     record holding bytes 1 to 15 is                     record, flagged in bit 7 of the header. Line
     overwritten and they are lost.                      accounting is done in the change encoder.
R2   A busy slice puts the trigger sample 0 to  High     A trigger marker (zero mask, non-zero delta)   bench ``marker``
     4 lines after the logged line; a quiet              at trigger sample + 4 in every slice.
     slice spans thousands of cycles per line.
R3   Two runs on an 8-line segment, one wrapped High     Each segment close writes a CLOSE log entry    bench ``segments``
     and one not, leave the same pointers.               with every slice's close line and wrap flag.
R4   Post-trigger counts in lines close a busy  Medium   Counts in samples, held in the top, which      bench ``segments``
     slice's segment after 199 cycles and a              closes the segment in all four slices with
     quiet one's after 794,000.                          ``cap_next``.
R5   One ring register per slice leaves no      Low      An input and an output register per slice,     bench ``ring``; flat
     place for the read-data mux.                        the decode and insertion between them.         timing, run T27
R6   A debug reset empties the outbound FIFO    High     Each domain receives the other's reset through bench ``resets``
     while the readout pushes the rest of a              a synchronizer; both FIFO ends are held empty
     line; a capture reset joins two responses.          and the packet engines abandon their packet
                                                         while either is active; minimum reset length.
R7   A read accepted when ``cap_run`` falls     Medium   ``cap_idle`` per slice once its last line is   bench ``readout_gate``
     meets the last line writes on the SRAM              written; readout only when all four are idle.
     port.
R8   ``xtrig_out`` misses 3.5 ns when counted   No fault Port budgets count from the mean clock         top sign-off timing
     from the clock pin.                                 arrival at the registers.                      of run T27
R9   Four macros with halos leave 420,000 um2   High     Post-trigger counts move to the top;           first synthesis, runs
     of cells at 62%, too little for 25,000              ``SAMPLE_BYTES`` is set from the synthesized   table
     cells at 20 um2.                                    area against 7 mm2.
R10  660 vertical probe wires on 500 usable     High     East probes run on Metal5 over ``u_slice2``;   top global route (run
     tracks of the lower spine.                          both log SRAMs in the band's west arm.         T27, routed clean)
R11  106 west-edge pins and the trunk in a      High     No south channel; the debug, cross-trigger and top global route (run
     40 um south channel.                                clock wires run on Metal5 over ``u_slice3``.   T27); floorplan check
R12  Two delay cells on each of 1,300 SRAM      High     Falling-edge registers launch every SRAM       hold-buffer share,
     inputs take the 2% hold-buffer share.               input.                                         0.81% slice, 0.42% top
R13  Facing SRAM pairs pass 268 nets through    Medium   One column of macros facing the same way, each slice global route: the
     one 160 um channel mouth.                           with its own register strip.                   column overflowed; see
                                                                                                        section 5
==== ========================================== ======== ============================================== ==========================

3 Cases of the second review
============================

The cases of the second review are listed in this table.

==== ========================================== ======== ============================================== ==========================
Case Failing case                               Severity Fix or reason                                  Covered by
==== ========================================== ======== ============================================== ==========================
S1   A trigger condition that stays true for    High     Entries 0 to 127 are kept for each segment's   bench ``log``
     300 cycles of a post-trigger count logs             TRIGGER and CLOSE entry. Only the first
     300 missed triggers and overwrites the              missed trigger of a segment is logged, in the
     segments' close entries.                            general area with LOG entries, behind a queue
                                                         of four that drops and flags on overflow.
S2   A capture reset after two of four beats    High     One command word per command and one command   bench ``resets``
     leaves the host taking the next response's          in flight. The formatter counts the response
     beats as the missing ones.                          on ``dbg_clk`` and completes it with zero
                                                         words and a trailer with status ABORTED.
S3   A segment that overwrites its marker       Medium   The closing sample is a full record, so its    bench ``segments``
     cannot be dated, and zero bytes after the           delta dates the data; the rest of the close
     end read as markers with delta 0.                   line is zero, and zero mask with zero delta
                                                         means end of data. Marker deltas are never 0.
S4   A marker due at exactly 65,535 quiet       Medium   The idle record is written after 65,534 quiet  bench ``overflow``
     cycles reads as the idle record; a marker           samples, coded 65,535, and is left out when a
     first in a keyframe line takes the                  marker carries that delta. A marker never
     keyframe.                                           takes the keyframe: the full record of its own
                                                         sample follows it.
==== ========================================== ======== ============================================== ==========================

4 Review of the specification
=============================

The specification changed the plan in places (one-word commands, response framing, the idle record, the log layout). It was
reviewed in the same way, by a pass that had no part in it and got only the requirements, the plan and the specification. Its
findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
P1   A capture reset withdraws a word on offer, High     Both FIFO ends are reset by either reset at    bench ``resets``
     or is seen unsynchronized by the debug              an edge of the end's own clock (sections 11
     port, or lets a stale FIFO word out.                and 12), and released through each end's own
                                                         synchronizer. The port sees a
                                                         capture reset through a synchronizer, keeps a
                                                         word on offer until taken, and answers a
                                                         command accepted in that window with ABORTED.
P2   A closing record completes one line and    Medium   The close line is written in the next cycle,   bench ``segments``
     the padded close line in one cycle.                 which never completes a line of its own.
P3   A segment closed before its trigger keeps  Medium   CLOSE entries carry a triggered flag.          bench ``log``
     a TRIGGER entry of an earlier capture.
P4   ``SEGMENTS`` of the top and a slice        Medium   Each slice keeps its own line ranges, advances bench ``errors``
     differ, and two readings give different             only on ``cap_next`` and stops only when
     traces or a stopped slice.                          ``cap_run`` falls.
P5   The sequencer could act on matches of      Medium   It evaluates the captured samples only.        bench ``sequencer``
     samples before the capture's first.
P6   CONTROL written with 0x3 while capturing.  Medium   Stop first, then start or BUSY.                bench ``errors``
P7   Close-line header offset and a padding     Low      Padding is no record; decoding stops at the    bench ``segments``
     tail under 4 bytes.                                 end of the close line.
P8   A trigger in the cycle that decides        Low      The post-trigger part includes that cycle.     bench ``log``
     ``cap_next``.
P9   LOG and MISSED from one slot.              Low      MISSED is queued first.                        bench ``log``
P10  The ring under a capture reset.            Low      Stated: a capture reset clears the ring.       bench ``resets``
P11  An odd ``SAMPLE_BYTES`` splits a           Low      Even values only.                              lint at 8, 12 and 16
     comparator register.
P12  An asynchronous reset in the SRAM's setup  Low      The macro enables are cleared by a falling     gate simulation of
     window cuts a write short.                          edge, never asynchronously.                    S26 and T27
P13  Unstated values: ``xtrig_out`` latency,    Low      Each is stated in the specification or the     bench ``sequencer``,
     state in a CLOSE entry, trailer after an            interface description.                         ``errors``
     error, LOG target, refused WRITE data.
==== ========================================== ======== ============================================== ==========================

5 Review of the slice floorplan
===============================

The plan's column of line store macros did not route (35,748 tracks of global-route overflow, run S12). A row of turned macros
along the north edge was tried and reviewed by a pass that had no part in it, working from the trial's layout and figures. Its
findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
F1   Turned R90, each macro's VDD! pin covers   Blocker  A TopMetal1 strap on each macro's VDD! band;   floorplan stage, which
     only 38.8 um beside its pin edge, and the           the floorplan counts the vias on every supply  stops on a pin without
     core straps missed three of the four                pin and stops on one without any.              vias
     bands: no via at all.
F2   917 nets cross a 400 um main region on     High     The byte crossbar and the probe registers      slice global route: 38
     858 Metal3 tracks near the east edge; 740           fenced as one block at the east end, probe     tracks of overflow
     of them are crossbar wires stretched over           pins by bit plane.
     250 um.
F3   512 top-level east probe wires meet probe  Medium   Top east pins follow the slice pins they feed  top global route (7,593
     windows of 334 um beside the lower                  on free Metal5 tracks centred on the windows,  tracks, left at the log
     slices; packing them needs 1,023 tracks.            port buffers in the lower spine.               memory fences)
F4   The 62% start counts the closed strips as  Medium   Stated in the specification: the main region   no script measures it
     free area; the main region starts at 81%.           starts at about 81%.                           yet
==== ========================================== ======== ============================================== ==========================

6 Review of the top floorplan
=============================

The top's global route overflowed by 962 tracks on the plan's band (run T15). The slices' band pins were moved clear of the log
memories, both memories were set at the west end of the band, the north probe pins were ordered by the slice pins that they
feed, and the upper spine lost its rows (``runs/top_routing.rst``). The routed result (run T19) was reviewed by a pass that had
no part in the change, working from the layout, its logs and its own timing queries. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
G1   The H-tree spine and legs are routed on    High     No wide rule on the upright trunk nets, which  ``make check-layers`` on
     Metal4, 1,902 um of the trunk, and not on           the global router then keeps on TopMetal1.     the routed top
     TopMetal1: the wide rule left the global
     router no TopMetal1 track.
G2   16 signal nets carry 55.4 um of TopMetal1, Medium   The ECO stage routes every signal net above    ``make check-layers`` on
     some over the slices at their band pins.            Metal5 again with Metal5 as the top layer.     the routed top
G3   With a 200 um spine the mirrored slices'   Low      Spine of 199.68 um, a whole number of 0.96 um  top detailed route, no
     band pins lie 0.32 um off the top's Metal4          steps.                                         violation
     tracks, so none can be reached on a track.
G4   283 of the 512 north probe ports have no   Low      None in the layout, since timing passes with   the interface
     buffer at the north edge; their pin loads           0.42 ns of slew. The pin load is stated for    description's port table
     reach 0.258 pF at the slow corner.                  integration.
==== ========================================== ======== ============================================== ==========================

The pass also found the top's cell rows at 62.6% overall, tap arrivals within 2 ps, hold on every path between the top and the
slices at +0.195 ns or more at the fast corner, no antenna violation, and a hold-buffer share of 0.60%, on run T19's layout.

7 Review of ECO 1
=================

The specification change for ``STATUS.triggered`` and the plan of the layout ECO (run record of ECO 1, sections 1 and 2) were
reviewed before the ECO script was run, by a pass that had no part in them. It worked resets of either domain during a
capture, the new register's clock and scan chain, hold and setup on its paths, and a ``STATUS`` read in each cycle around a
trigger through the patched RTL and the routed top of release 1.1. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
E1   The plan's leaf rule admits gated leaves:  High     The leaf is searched in the tree of            equivalence of the ECO's
     685 of 691 ``clk`` leaves with room sit             ``u_regs.start``'s clock through plain         netlist with the patched
     behind a clock gate. The nearest, behind            buffers only, from the ``clk`` port, and the   RTL; gate simulation of
     the gate of ``POST_COUNT[32]``, would load          script stops where the root is not the port.   the bench on it
     ``triggered`` only on a write to 0x60.              The leaf taken is ungated.
E2   The frozen bench expects bit 7 to read 0:  Medium   The testbench patch of ECO 1 models the bit    bench of the ECO's
     ``STATUS`` read 0x40c2 for 0x4042.                  and judges it in every ``STATUS`` read.        sign-off configuration
E3   ``scan_in[17]`` grows from 1,480 to 1,481  Medium   The ECO writes the chain record of its layout  scan flush of the ECO's
     registers, but the flush reads the                  and the flush of the ECO's top reads it.       netlist, and its cut-link
     placement's record and only the frozen                                                             case
     top is flushed.
E4   A trigger action on one of the three       Low      The specification states that these samples'   bench of the ECO's
     samples before the closing sample reaches           trigger and stop actions have no effect, so    sign-off configuration
     the sequencer after ``cap_run`` fell: no            they give no marker and leave the bit as it
     marker, no log entry, and the bit stays 0,          was.
     against the text of the specification.
E5   "The cycle in which a read is carried      Low      The specification gives the window (from the   bench of the ECO's
     out" is tied to no port event.                      command's acceptance to its response header)   sign-off configuration
                                                         and the outcome for a window before, after or
                                                         across edge ``n+5``.
E6   The neighbours' reset names no net: on     Low      The reset is taken from the tree of            bench ``resets`` with
     the leaf taken one register's reset is              ``u_regs.start``'s reset, the capture reset,   ``STATUS`` reads;
     tied high, and the command unit's                   and the script logs its root.                  equivalence of the ECO's
     registers use the link reset, which a                                                              netlist
     debug reset alone also clears.
==== ========================================== ======== ============================================== ==========================

The pass found the OR into ``rdata[7]`` exact: the old input cone of 597 cells, evaluated 3,000 times from its Liberty
functions, gives 0 for every ``STATUS`` read and every write and holds its value without a request. It found the start and
``cap_trig`` never together, the reads around a trigger as the specification gives them, and the clock arrivals of the
registers concerned within 2.242 to 2.326 ns at the slow corner.

8 Review of the power recovery of release 1.3
=============================================

The job of release 1.3 was read against the repository at release 1.2, the locked limits and testbench, and the sign-off
command's rules before it started. Its findings are listed in this table with the run or check that covers each.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
J1   A clean clone of release 1.2 keeps the     Medium   The README gives the rebuild of each release   the README's release
     unpatched bench in ``tb/``, so its lock             from its commit and says that its lock check   sections
     check fails beside the lock of release              compares the testbench of its own release.
     1.3.
J2   A ``[power]`` table or a shorter workload  High     The configurations keep no ``[power]`` table   the configuration diffs
     in the bench entries lowers ``power_mw``            and the bench entries of ``designs/*.json``    of the release
     while the lock still passes.                        keep their plusargs.
J3   ``power_mw`` is an average over the run,   High     A goal of ``bench_cycles`` at most 105,577     sign-off goals at both
     so a readout one cycle longer per line              beside the power goal at each level.           levels
     lowers it while the energy per capture
     does not.
J4   Slices at 34.0 mW leave room for the top's Medium   The top's own part must not rise above         run record of the power
     own part to rise from 16.8 to 21.3 mW               16.8 mW, and each compared run gives it.       recovery, before-and-after
     under the top's goal.                                                                              table
J5   The first top built afresh is compared     Medium   The ``ela_top_eco1`` rows leave the record,    record check of the next
     with T35's record, though fresh builds              and the new top is recorded afresh and         ``make signoff``
     moved setup by 0.19 to 0.53 ns.                     compared with T36.
==== ========================================== ======== ============================================== ==========================

The specification change (section 3.9) and the plan of the power record (sections 1 and 2) were then reviewed before their
RTL was written, by a pass that had no part in them. It worked ``SELECT``, ``BYTE_MASK`` and comparator writes while the
slice captures and while a gate is closed, the first sample after a gate opens, scan shift and capture with gates closed, a
reset of each domain in mid-capture and mid-readout, hold and setup at the new gates' enables, and the gating wrappers in the
scan chains, through the RTL of release 1.2, the flow's scripts and two small four-state simulations of the SRAM wrapper with
the kit's cell models. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
C1   The SRAM input gate's enable is            Medium   The control gate also opens while ``rst_n`` is four-state reset run of
     ``enable | enable_q``, and ``enable_q``             asserted, so ``enable_q`` loads 0 during       the slice, which watches
     has no reset: in four-state simulation              reset. The wrappers take ``rst_n``.            every ``enable_q``, and
     ``A_MEN`` stays unknown after reset until                                                          its bad case with a gate
     the first access.                                                                                  blind to reset
C2   The gate opens at the falling edge after   Medium   Two gates: the controls on the enable, the     gate simulation of the
     each access, so ``A_ADDR`` still takes              last ``A_MEN`` and reset, address and data on  bench, sign-off equivalence
     ``read_address`` between writes (5, 300,            the enable alone.
     6, 300), against the specification.
C3   The probe byte gates stand outside the     Medium   The probe case is rejected: its decode takes   synthesis and layout
     crossbar fence, each byte's eight                   about 700 cells in the slice's densest fence,  trials of the slice
     registers span 370 um of bit-plane bands,           whose global route was at its limit in         (power record, section 3)
     and the gate's delay lands in the clock of          release 1.2, and its long gated nets and
     the slice's worst paths.                            clock delay are not worth about 1 mW.
C4   The ring registers are rejected as hold-   Low      The ring case is rejected for its size alone,  port budget check and flat
     critical pin registers, but the read beat           and the read beat register's output timing is  timing of both levels
     register at the ``rd_data`` pins is such a          judged by sign-off, the port budget check and
     register too.                                       flat timing.
C5   The record sums the groups clocked in      Low      5.8 mW and 17%.                                the power record's tables
     every cycle to 4.6 mW, where they give
     5.85 mW, and gives the input registers'
     changed share as 17 to 22%.
C6   The clock tree estimate counts every       Low      Restated from each gate's closed share: about  sign-off power check of the
     gated leaf as closed in every cycle.                700 of 1,030 gated sinks quiet, -0.8 mW.       slice
C7   The read beat gate lacks the reset term    Low      The read beat gate opens in reset, and the     RTL against the table
     that section 3.9 requires, so a simulator           table gives the reset term of each gate.
     that starts in reset keeps ``rd_data``
     non-zero while ``rd_valid`` is 0.
==== ========================================== ======== ============================================== ==========================

The pass found the ``SELECT`` timing against a start, the refusal of configuration writes during a capture, the values held
by the string, beat and read data registers, the readout right after a capture, the consumers of read data, both resets in
mid-capture and mid-readout, the falling-edge registers at the heads of their chains, and the plan's totals as stated.
The top's trigger log wrappers were later left as in release 1.2, after the layout runs of the top (power record, section
3), so rows C1 and C2 apply to the slice's wrappers alone.

9 Review of the speed grade of release 1.4
==========================================

The job of release 1.4 was read against release 1.3's repository, the locked limits and the sign-off command's rules before
it started. Its findings are listed in this table with the run or check that covers each.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
S1   Each design has twelve bench runs, the     High     The twelve runs move to 7.5 ns, and a project  ``make bench-8ns`` and its
     most that sign-off takes, so four more              script in make signoff runs the workload,      bad case
     runs at 8.0 ns fail the design check, and           resets, ring and random runs at 8.0 ns on the
     an extra bench does not count at a                  RTL and both routed netlists.
     release.
S2   About half of the workload waits on the    Medium   The goal is on ``workload_energy_nj``, with    sign-off goals at both
     debug clock, so an unchanged design scores          ``bench_cycles`` capped at release 1.3's RTL   levels, speed grade record
     about 2% lower per cycle at 7.5 ns, and an          run at 7.5 ns (105,815), and the top's own
     added readout stage lowers it again.                part given in the record.
S3   The top's DRC with the kit's extra rules   Medium   Left out of the job: the release run leaves    none in this job (open
     held 40 GB of 47 after 45 minutes and was           the extra rules out above 10,000 cells as      item)
     stopped, and a listed marker would be a             before, and the slice passes them.
     waiver.
S4   The slice's port budgets were derived in   Medium   The budgets are derived again at 7.5 ns        sign-off port budgets,
     ns of the 8.0 ns period, and its probe              (specification, section 8.3) and both levels'  flat timing
     inputs had +0.535 ns on release 1.2, so             constraints follow.
     +0.035 ns at 7.5 ns.
S5   The job quoted all three pin trials as     Low      The records say so.                            none needed
     moving the pins alone, while S39 and S40
     also changed the fence.
==== ========================================== ======== ============================================== ==========================

The plan of the speed grade record (sections 1 and 2), the constraints at 7.5 ns and the first form of F1 were then reviewed
before the RTL and floorplan changes landed, by a pass that had no part in them. It timed release 1.3's layouts at 7.5 ns at
both corners in both modes, alone and flat, synthesized the crossbar before and after F1 and proved the two equal, and worked
the floorplan change through the scripts. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
Q1   With the row turned (R270), ``u_mem3``'s   Medium   Kept: the first global route fell from 220 to  slice global routes S41 to
     strip (x 775 to 833 um) still opens over            57 tracks over capacity with that mouth there  S55 and the margin runs
     the crossbar fence, 30 to 90 um east of             (S41), and to 5 with the change registers set  (speed grade record,
     its corner, so that mouth stays in the              in the middle band (S43). The proposed         section 3)
     congested area.                                     mirrored pairs put two pin edges across one
                                                         channel, which the plan forbids. The last 5
                                                         tracks lie in the gcell row under the macros,
                                                         beside ``u_mem3``'s and ``u_mem1``'s mouths.
Q2   The DOUT registers behind each read gate   Medium   Measured on the rebuilt slice: the class keeps speed grade record,
     are clocked up to 0.17 ns before the                +0.194 to +0.238 ns at the slow corner on S43, section 4
     macro's clock pin, so the SRAM read class           and is listed in the record.
     keeps only +0.026 ns at 7.5 ns, and a
     small change of the slice's tree fails it.
Q3   F2 is more than an orientation: the        Medium   Fences and blockages follow the pin side, the  floorplan check, speed
     fences, the pin registers, the blockage             pin registers fill from the pin edge outward   grade record, section 4
     and the floorplan check assume pins facing          on either side, and the check expects R270. On
     east, and ``u_mem0`` and ``u_mem1`` open            S43 the packer reaches the input registers of
     196 um farther from the packer.                     ``u_mem0`` with +0.362 ns and of ``u_mem2``
                                                         with +0.437 ns at the slow corner.
Q4   The fence grows at 7.5 ns (82,361 um2      Low      The move is recorded with its reason and the   ``scripts/compare_lef.py``
     against 81,525), so the south pins move             LEF comparison, and the margin runs move the   against release 1.3,
     three pitches west, outside a check of one          pins a pitch either way from their new place.  margin runs
     pitch either way, and 7.5 um from the
     top's 604 um limit.
Q5   The record gave the slice's probe class as Low      Section 8.3 of the specification and the       record, section 1.3
     measured at 6.0 ns where it was 5.8 ns,             record are corrected.
     and each share as keeping 0.25 ns where
     the top keeps 0.23 and the slice 0.18 ns.
Q6   The worst path's pieces summed to 6.96 ns  Low      Corrected. The top's cell-area goal stays at   record, sections 1 and 2.2
     against 6.77, the overflow table to 341             the job's 535,190 um2, 2 um2 tighter.
     against 220, a debug row read +4.037 where
     one path has +3.878, and 5% above 509,707
     is 535,192.
Q7   The plan said that the slices' trees stay, Low      The record says that the slice's tree is       flat hold at both corners
     though F2 rebuilds them, and hold between           rebuilt and the top's branches balanced again
     the levels has +0.180 ns at the fast                to its views.
     corner today.
Q8   The first form of F1 leaves tree entries   Low      F1 is written as a heap in which every node is slice mutant draw
     that nothing reads, so mutants on them              read.
     change no output.
==== ========================================== ======== ============================================== ==========================

The pass found these cases in order at 7.5 ns on release 1.3's layouts: every latency and the six edges of the trigger loop
(worst flat setup per edge +0.394, +0.499, +1.630, +2.352, +1.582 and +4.583 ns, and hold at least +0.174 ns at the fast
corner), the slice's other ports at 3.75 ns (+2.212 ns in, +2.193 ns out), the crossings between the clocks (+4.561 ns and
+6.271 ns against 7.5 ns, and the reset length of 107 ns), scan shift (+0.781 ns setup, +0.207 ns hold), the gates on the
inverted clock (+0.142 ns at ``u_mem3``'s control gate, its reset term, and +0.417 ns or more elsewhere), F1's function and
widths, and the power grid's strap on each turned macro's VDD! band.

10 Review of the spare cells of release 1.5
===========================================

The job of release 1.5 was read against release 1.4's repository, the locked limits and the sign-off command's rules before
it started. Its findings are listed in this table with the run or check that covers each.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
X1   A spare flop with its clock tied stops     High     Spare flops are made before stitching, with    floorplan and scan check,
     placement, since the flow looks for the             the clock on the port's net ahead of every     scan flush of release 1.5,
     clock port behind each clock pin, and one           gate, D tied and the scan pins in a chain.     spare check
     added after stitching fails chain                   Only the combinational spares are fully tied.
     coverage or stays unscanned once used.
X2   A trial judged through the base            High     Each trial has its own build folder and        sign-off run of each trial
     configuration judges the base, and a                configuration, with the patched synthesis and  (spare record, section 5)
     trial written into the base folder makes            a ``[frozen]`` table that keeps the base
     the top place again on new slice views.             layers, placement, clock tree, pins and
                                                         outline. No comparison script is written.
X3   The margin check fails on any overflow,    High     Each of the three routes at most 51 tracks     ``make grt-margin`` in
     so every release run shows it failed,               and at most 67 in all, release 1.4's worst and ``make signoff``
     and small placement changes have moved a            sum. The check reports the item open within
     route from 5 to 18 and from 51 to 537               those bounds and fails above them.
     tracks.
X4   Only the slice's global-route margin may   Medium   Any other miss stops the release, and the      release run's pending list
     stand open at a release, and spares                 spare plan is cut back where it causes it.
     beside the top's log memory fences could            The top's clusters keep out of the band's
     put its global route over capacity, as              west arm beside the log memories and out of
     six clock gates did in T38 and T40.                 the crossing of band and spine (T44, T45).
X5   The README would call release 1.3, whose   Medium   The README says that every release passed its  README of release 1.5
     slice route ended 220 tracks over                   release run, that 1.3 did so before the
     capacity, signed off and 1.4, at 5, not.            global-route margin joined the pending list,
                                                         and that no release meets that target.
==== ========================================== ======== ============================================== ==========================

The specification's section 10 and the flow's changes were then read by a pass that had no part in them, on the layouts of
commit 7cefc0c. It recomputed the reach from the kit's Liberty and the flow's wire values, routed a detour through a spare
in a placement estimate for T1 and S3, followed the spare flops through stitching, the tree and repair to the routed
netlists, and ran the spare check on both levels and on a bad case of its own. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
R1   The check's bad case names clusters that   High     The case takes the slice's clusters s2f and    ``make checks-bad``
     the slice no longer has (``spare_m2``,              s0f and stops on a missing instance.
     ``spare_m0_nand2_0``), so it crashes and
     the check was never seen to fail.
R2   The top fails its own spare check:         High     The chain walk follows inverters as well.      spare check of the top
     ``spare_l1_flop3``'s chain link runs
     through repair's inverter pair.
R3   The reach is derived from transition, not  High     Gate groups on a 100 um grid within 100 um of  spare check's group reach,
     slack: a mux2 of cluster e1 268 um from             every served register, placed after the clock  trial ECOs (spare record,
     ``u_sequencer.state[0]`` takes its slack            tree on free sites, take the gates in front    section 5)
     from +0.80 to -0.53 ns, and an OR of s3f            of a D input (specification, section 10.3).
     492 um from ``ring_out_data[1]`` from               Registers with under 0.5 ns of slack are
     +2.02 to -0.07 ns, with a 1.43 ns edge              listed as needing a fix ahead of them.
     on the old net.
R4   The check passes spare flops clocked from  Medium   Only a port that clocks served registers,      check's bad case
     ``test_mode``, an inverted clock and a              through an even number of inverters; each      (``test_mode`` clock)
     tielo on the reset.                                 cluster's flop clocks must cover its reach; a
                                                         tied reset must be a tiehi.
R5   ``make grt-margin`` ran three routes of    Medium   The routes share the build's ``CPUS`` unless   ``tools/margin.mk``
     eight threads on cores 0 to 14 whatever             ``MARGIN_CPUS`` gives a set to each.
     ``CPUS`` said.
R6   The drive-1 edges at 0.12 pF are 0.755 to  Low      Corrected in section 10.3.                     none needed
     0.764 ns, over the 0.75 ns limit, and
     nand3 and nor3 reach 1.60 and 2.31 ns.
==== ========================================== ======== ============================================== ==========================

The pass found sound the wire values, every spare kept to the final layouts without resizing, each cluster's mix against T2
and S3, the spare flops on ungated leaves with ``scan_en`` and tied D, the reset vote, the coverage of both levels, the tie
and fence procedures that leave the spares alone, the margin check's bounds and the reset rule in the four-state run.
The gate groups, the slack limit of the top's groups, the check's group reach of 180 um and the metal-only stage's choice of
spares and tap buffers (specification, sections 10.3 and 10.9) came after this pass as the fix of R3, and were not read again
by a pass of their own. They are covered by the spare check, the margin check and the trials' sign-off runs.

11 Review of the reset crossings of release 1.6
===============================================

The job named four cases in release 1.5 in which a reset of one domain, asserted close to an edge of the other reset's logic,
tears registers that the other reset holds. They are listed in this table with the fix of release 1.6 (specification,
section 2.1; reset crossing record).

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
Y1   A debug reset just before the edge at      High     Each link clears on the other domain's reset   ``make reset-crossings``
     which ``issue_line`` is 1 leaves                    only at an edge of its own clock, through      (``u_readout``); bench
     ``line_busy`` set with no ``rd_req``, or            ``ela_link_reset``, so the line tracking       ``resets``
     ``rd_req[3]`` with ``line_slice`` 1, and            takes ``issue_line`` and ``slice`` from one
     the next TRACE never completes.                     whole cycle.
Y2   A debug reset as a request is taken lets   High     The same: the top registers, the ring master   ``make reset-crossings``
     ``u_regs`` take a write to 0x81 as 0x01             and the trigger log's read flags take a        (``u_regs``,
     with bit 1 set, which stops a capture, a            request and its fields from one cycle, so a    ``u_ring_master``,
     CONFIG write land in another slice, and             command is carried out whole or not at all.    ``u_trigger_log``); bench
     the ring master send a one-word packet.                                                            ``resets`` sweeps
Y3   A capture reset clears the outbound read   High     The debug-side FIFO ends clear from the        ``make reset-crossings``
     end at once, so the formatter loads                 synchronizer that gives the formatter its      (formatter); its bad
     ``out_valid`` with a torn header whose              capture reset, at a ``dbg_clk`` edge. Since    cases
     length asks for up to 2**20-1 words.                release 1.7 no pointer is cleared at once
                                                         (section 12).
Y4   A capture reset clears the inbound write   High     The same.                                      ``make reset-crossings``
     end at once, so ``dbg_in_ready`` and the                                                           (decoder,
     decoder's ``pending`` and ``start`` can                                                            ``dbg_in_ready``)
     disagree on whether a command was taken.
==== ========================================== ======== ============================================== ==========================

The change was then read by a pass that had no part in it, against the requirements, specification section 2.1 and the RTL.
It swept each reset's fall across the other clock's edges in 12,000 zero-delay trials and in delay models of the synchronizer
and pointer paths on a testbench of its own, queried the timing of run T49, and found no command without exactly one
response and no stale FIFO word. A stale word was offered as a header only with the debug-side reset two edges late, which
the third pointer register covers by one edge. Its findings are listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
Z1   The scheme needs the paths from the        Medium   ``make check-link-reset`` times every path     ``make check-link-reset``
     link's clear into the logic beside it to            from the two links' second stages with the     and its bad case
     settle in one cycle, and timing leaves              arcs enabled, at both corners. Endpoints that
     clear arcs out: on T49 ``u_regs.rdata[4]``          load only with a qualifier of the link pass
     has -0.33 ns, masked by ``reg_request``,            where the qualifier's path meets timing and
     and no report shows any of them.                    no path is left with the qualifier held.
Z2   Specification 2.1 counted edges from the   Low      Edges count from the fall at the synchronizer, specification 2.1
     pin, but ``rst_n`` takes 4.0 to 4.4 ns to           with the path's bound and T49's delays.
     reach the debug link's synchronizer, so a
     command offered 3 ns before an edge is
     accepted an edge later than 2.1 said.
Z3   The new text of 2.1 no longer said when    Low      2.1 gives both: two edges after the capture    the pass's 1,071 debug
     ``dbg_in_ready`` rises after a capture              domain's synchronized release, and the fourth  resets; no bench check
     reset, nor after a debug reset.                     edge after ``dbg_rst_n`` rises.                asserts the edge
==== ========================================== ======== ============================================== ==========================

The pass ran no timing simulation of the netlist and no hold analysis of the clear paths, which the check now adds.

12 Review of the FIFO crossings of release 1.7
==============================================

The job named two cases in release 1.6 in which a reset of the writing side alone writes an entry that the reading side still
reads, and the run length that release 1.6's third pointer register costs. They are listed in this table with the fix of
release 1.7 (specification, section 2.1; reset crossing record, sections 10 to 15).

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
W1   A capture reset 10 to 100 ps before a      High     The pointers have no reset and step only while ``make reset-crossings``
     ``clk`` edge of a streaming TRACE, with             their own domain's reset is released; the      and its three bad cases;
     the write valid and data 0.2 ns behind              logic that decides an entry's write changes    ``make check-link-reset``
     the pointer's clear, writes the word being          only at clock edges; pointers are cleared      (open gates)
     pushed into entry 0, which the debug side           only while both links are held.
     forwards before the zero words.
W2   A debug reset one cycle after a WRITE was  High     The same, with ``dbg_in_ready`` closed at      ``make reset-crossings``
     accepted, with the decoder's                        once by the synchronized debug reset and the   (inbound entries)
     ``capture_reset`` 0.2 ns late, pushes the           inbound entry written from ``dbg_clk``
     host's next word into the entry of the              registers alone.
     command not yet taken.
W3   The third pointer register lengthens the   Medium   No pointer is torn, so each crosses in two     sign-off goal
     workload from 105,815 to 108,599 cycles             registers again: 105,815 cycles.               ``bench_cycles``
     and a 512-line TRACE by 3.9%.
==== ========================================== ======== ============================================== ==========================

The change was then read by a pass that had no part in it, against the requirements, specification sections 2.1 and 7.3 and
the RTL. On a testbench of its own, built on the project's bench with delays set at run time on the FIFOs' write valid and
data, the open gates and the debug port's capture reset, it placed each reset's fall 10 to 100 ps before edges of both clocks
during streaming TRACE and LOG responses and around WRITE and READ commands, and judged every word that the host received
against an uncut read, the first access after each reset, every pointer clear against the other link, and every word taken
from a FIFO against the word committed to its entry. In 4,845 runs of the mended RTL, 1,600 of them random resets at the
minimum length, none failed. The same testbench on release 1.6's RTL gave 11 failures in 205 TRACE runs and 1 in 205 LOG runs
with the write valid and data 0.2 ns late, none without the delay, and 4 in 20 runs of the inbound case. Its findings are
listed in this table.

==== ========================================== ======== ============================================== ==========================
Row  Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================
V1   The one-hop reset-crossing check fails     Medium   The check follows each reset edge by edge and  ``make reset-crossings``
     the mended RTL with 19 findings, the                judges FIFO storage by its write pointer and   and its three bad cases
     registers cleared at an edge that take a            Gray pointers by their entries (reset
     value cleared at once, and its two bad              crossing record, section 12).
     cases no longer apply.
V2   With 4.4 ns from ``rst_n`` to the debug    Low      Section 7.3 counts from the fall at the        none: the bench is
     link's synchronizer and a fall 10 ps                synchronizer, as 2.1 does. The bench's port    zero-delay
     before a ``dbg_clk`` edge, a word is                monitor still counts from the pin, which is
     offered at the third edge after the pin's           the same instant in zero-delay runs.
     fall, which 7.3 excluded.
V3   The minimum-length derivation left out     Low      Corrected in 2.1: at most 91 ns to the last    none needed
     the 7.5 ns crossing path from a link to             clear, a reset of 70 ns would do, and the
     the other side's synchronizer.                      107 ns minimum stays.
V4   The bench's host books a transfer at the   Low      None. The bench keeps its own reset falls      none: the bench's own
     ``dbg_clk`` falling edge, and a reset               0.4 ns clear of rising edges; the rule is      runs keep the rule
     falling between that edge and the next              stated in the reset crossing record.
     rising one makes it count a word that the
     design never sent.
V5   A side's clear can come up to three edges  Low      Corrected in 2.1: the first clear comes while  the pass's pointer-clear
     after the other link's release, when the            the other side's synchronizers are held, and   monitor, 4,845 runs
     other side's synchronizers run again.               later clears find the pointers clear.
==== ========================================== ======== ============================================== ==========================

The pass also saw the bench's ``resets`` run fail with seeds 2, 3 and 6 on the mended RTL, and with seeds 3 and 7 on release
1.6's, on one word of a LOG response in the run's set-up (a slice write pointer in log entry 0's information word). The
sign-off bench runs seed 1, which passes. The cause was not analysed and stays open. The pass ran no timing simulation of the
netlist and no layout or timing of the mend.
