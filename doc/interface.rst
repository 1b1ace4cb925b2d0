======================================
ELA trace capture subsystem: interface
======================================

1 Ports
=======

1.1 Top level
-------------

The ports of ``ela_top`` are listed in this table. Every data port is synchronous to the clock named in it.

======================= ======= ========= =========== ===========================================================
Port                    Width   Direction Clock       Function
======================= ======= ========= =========== ===========================================================
``clk``                 1       in                    capture clock, up to 133 MHz
``rst_n``               1       in                    capture-domain reset, active low, asynchronous assertion
``probe_n0``..``n15``   16 x 32 in        ``clk``     probe bits, north edge
``probe_e0``..``e15``   16 x 32 in        ``clk``     probe bits, east edge
``xtrig_in``            2       in        ``clk``     cross-trigger inputs, sequencer inputs 8 and 9
``xtrig_out``           2       out       ``clk``     cross-trigger outputs, one-cycle pulses from the sequencer
``dbg_clk``             1       in                    debug clock, 75 MHz
``dbg_rst_n``           1       in                    debug-domain reset, active low, asynchronous assertion
``dbg_in_valid``        1       in        ``dbg_clk`` inbound command stream
``dbg_in_ready``        1       out       ``dbg_clk``
``dbg_in_data``         32      in        ``dbg_clk``
``dbg_out_valid``       1       out       ``dbg_clk`` outbound response stream
``dbg_out_ready``       1       in        ``dbg_clk``
``dbg_out_data``        64      out       ``dbg_clk``
``test_mode``           1       in                    0 in normal operation, 1 in scan shift
``scan_en``             1       in                    scan enable
``scan_in``             20      in                    scan chain inputs: 16 for the slices, 3 capture and 1 debug chain of the top
``scan_out``            20      out                   scan chain outputs
======================= ======= ========= =========== ===========================================================

Slice ``u_sliceK`` takes probe ports ``8K`` to ``8K+7`` of the list ``probe_n0`` .. ``probe_n15``, ``probe_e0`` ..
``probe_e15``, as its ``probe0`` to ``probe7``. Each probe port's first cell is a buffer, inverter or delay cell of the top, in the upper spine for
a north port and in the lower spine at the pin's height for an east port, so an east pin carries the wire across
``u_slice2``. At the typical corner a north pin loads its driver with 0.004 to 0.197 pF and an east pin with 0.091 to
0.306 pF (runs S33 and T35, integration notes section 4). Both streams use valid/ready handshakes: a word is transferred in a cycle in which
valid and ready are both 1. A valid word is held, unchanged, until it is transferred.

1.2 Slice
---------

The ports of ``ela_slice`` are listed in this table. Every port is registered at the slice pin, and every data port is
synchronous to ``clk``.

====================== ====== ========= =====================================================
Port                   Width  Direction Function
====================== ====== ========= =====================================================
``clk``, ``rst_n``     1, 1   in        capture clock and reset
``test_mode``          1      in        scan test mode
``scan_en``            1      in        scan enable
``scan_in``            4      in        scan chain inputs
``scan_out``           4      out       scan chain outputs
``probe0``..``probe7`` 8 x 32 in        probe bits
``ring_in_valid``      1      in        configuration ring, from the previous node
``ring_in_data``       16     in
``ring_out_valid``     1      out       configuration ring, to the next node
``ring_out_data``      16     out
``cap_run``            1      in        capture runs
``cap_trig``           1      in        trigger: write a marker (one-cycle pulse)
``cap_next``           1      in        close the segment and open the next (one-cycle pulse)
``match``              2      out       comparator matches
``wptr``               9      out       write pointer (specification, section 3.5)
``cap_idle``           1      out       not capturing and every line written
``rd_req``             1      in        read request, one-cycle pulse
``rd_line``            9      in        line to read, with ``rd_req``
``rd_valid``           1      out       read beat valid, four consecutive cycles per request
``rd_data``            64     out       read beat, SRAM 0 first
====================== ====== ========= =====================================================

The top issues ``rd_req`` only while the slice is idle and at most once per four cycles.

2 Debug commands
================

Every command is one 32-bit word on ``dbg_in_data``. Bits 31:28 give the opcode. The targets are 0 for the top and 1 to 4 for
slices 0 to 3. Reserved fields are ignored.

======== ========== ======================================================================================
Opcode   Command    Fields
======== ========== ======================================================================================
1        WRITE      27:24 target, 23:16 register address, 15:0 data
2        READ       27:24 target, 23:16 register address
3        TRACE      27:24 target (1 to 4), 23:15 first line, 8:0 number of lines less one (1 to 512 lines)
4        LOG        23:16 first entry, 7:0 number of entries less one (1 to 256 entries); 27:24 ignored
======== ========== ======================================================================================

2.1 Responses
-------------

Every response starts with a header word on ``dbg_out_data``, in the format below.

======= ===========================================================================================
Bits    Header field
======= ===========================================================================================
63:60   opcode of the command
59:56   status
55:52   target of the command (0 for LOG and for an opcode not in the table)
51:32   number of data words that follow the header (excluding the trailer)
31:16   register address, first line or first entry of the command; zero otherwise
15:0    register data: the value read (READ, 0 on an error) or the data of the command (WRITE, whatever the status);
        zero otherwise
======= ===========================================================================================

The responses of each command are listed in this table.

======== ============================================================================================
Command  Response
======== ============================================================================================
WRITE    header with 0 data words
READ     header with 0 data words, the register value in bits 15:0
TRACE    header, 4 data words per line (beat 0 to 3 of each line, line byte ``8*k`` in bits 7:0 of
         beat ``k``), trailer
LOG      header, 2 data words per entry (the timestamp word, then the info word), trailer
other    header with status BAD_OPCODE and 0 data words
======== ============================================================================================

The trailer is ``{opcode, status, 56'b0}``. After an error header the trailer repeats the header's status. Status codes are given in this table.

====== ============= ===============================================================================
Code   Name          Meaning
====== ============= ===============================================================================
0      OK            carried out
1      BUSY          write refused: the target's capture settings are in use (section 4)
2      BAD_ADDRESS   no register at this address, or a write to a read-only register
3      NOT_IDLE      TRACE or LOG while the capture runs, a slice is not idle or a log entry waits
4      BAD_OPCODE    opcode not in the table above
5      ABORTED       the capture domain was reset while the command waited (specification, section 7.3)
6      BAD_TARGET    WRITE or READ to a target above 4, or TRACE to a target outside 1 to 4; BAD_TARGET takes
                     precedence over NOT_IDLE
====== ============= ===============================================================================

When an error is found before the header is sent, the data length in the header is 0. A TRACE or LOG response with status
OK in its header always ends with a trailer, whose status is OK unless the capture domain was reset during the response.

2.2 Log entry
-------------

A log entry is read as two 64-bit words. The first holds the timestamp in bits 47:0. The second, the info word, is laid out as
follows. Bits 63:48 of both words are zero.

======= ==================================================================
Bits    Info field
======= ==================================================================
47:46   kind: 0 TRIGGER, 1 CLOSE, 2 LOG, 3 MISSED
45:42   sequencer state
41:38   wrap flags, bit ``38+k`` for slice ``k``
37      zero
36      triggered: in a CLOSE entry, the segment had its trigger; zero in other kinds
35:0    write pointers, bits ``9*k+8 : 9*k`` for slice ``k``
======= ==================================================================

Bits 47:0 of the info word are the word stored in the second log SRAM, and bits 47:0 of the timestamp word the word stored in
the first.

3 Configuration ring
====================

A ring packet is two 16-bit words on consecutive cycles with ``ring_*_valid`` set. The second word is the data.

====== =================================================================================================
Bits   First word
====== =================================================================================================
15:14  operation: 1 write, 2 read, 3 answer
13:12  hops: the slice that sees 0 here serves the packet, and each other slice decrements it
11:10  status of the answer: 0 OK, 1 BUSY, 2 BAD_ADDRESS
9:8    zero
7:0    register address
====== =================================================================================================

The serving slice turns the packet into an answer: it sets the operation to 3 and the status, and for a read replaces the data
word with the register value. A slice passes an answer, and every packet not addressed to it, unchanged except for the hops.
Each slice adds two cycles of latency.

4 Registers
===========

Registers are 16 bits wide. A register that the table marks ``cap`` is a capture setting. A write to it is refused with
status BUSY, and changes nothing, while the capture runs or, for a slice register, while the slice is not idle. Other writes are
accepted at any time. A read of an address that the table does not list gives BAD_ADDRESS and data 0. Bits not named read 0.

4.1 Top registers
-----------------

The top's registers are listed in this table.

============= ================ ====== ======= ======= ===============================================================
Address       Name             Access Reset   Kind    Fields
============= ================ ====== ======= ======= ===============================================================
0x00          ID               R      0xE1nn          15:8 0xE1, 7:0 ``SAMPLE_BYTES``
0x01          CONTROL          W              (1)     0 start, 1 stop; reads 0
0x02          SEGMENTS         RW     0       cap     2:0 log2 of the segment count; 7 is stored as 6
0x03          STATUS           R      0x0002          0 running, 1 all slices idle, 5:2 sequencer state,
                                                      6 log_overflow, 7 triggered (2), 15:8 segments closed
                                                      in this capture
0x04          LOG_COUNT        R      0               8:0 LOG and MISSED entries written in this capture (0 to 128)
0x40 + s      POST_COUNT[s]    RW     0       cap     post-trigger count of segment ``s`` (0 to 63)
0x80 + 8q     SLOT0_COND[q]    RW     0       cap     condition of slot 0 of state ``q`` (0 to 15)
0x81 + 8q     SLOT0_ACTION[q]  RW     0       cap     actions of slot 0 of state ``q``
0x82 + 8q     SLOT1_COND[q]    RW     0       cap     condition of slot 1
0x83 + 8q     SLOT1_ACTION[q]  RW     0       cap     actions of slot 1
0x84 + 8q     COUNT_LOAD[q]    RW     0       cap     counter load value of state ``q``
============= ================ ====== ======= ======= ===============================================================

(1) Bit 1 is carried out first and stops a running capture; it has no effect otherwise. Bit 0 then starts a capture if none
was running at the write and every slice is idle, and is refused with BUSY otherwise. A write of 0x3 while capturing therefore
stops the capture and is answered BUSY, and while idle it starts a capture. A start clears the sequencer state, the counter, the
current segment, the closed count, ``log_overflow``, ``triggered`` and ``LOG_COUNT``, and raises ``cap_run``.

(2) Added in release 1.2. ``triggered`` is 1 once the capture has had its first trigger, and stays 1 until the next start
or capture-domain reset. For a trigger action on sample ``n`` a read carried out in the cycle after edge ``n+5``, or later,
reads 1 (specification, section 4.3).

The condition and action fields are given below.

=============== ======= =========================================================================
Register        Bits    Field
=============== ======= =========================================================================
SLOTn_COND      10:0    input select: 7:0 matches (``2*slice+comparator``), 9:8 ``xtrig_in``,
                        10 counter zero
SLOTn_COND      11      combine: 0 any (OR), 1 all (AND)
SLOTn_COND      15      enable
SLOTn_ACTION    3:0     next state
SLOTn_ACTION    4       go to the next state
SLOTn_ACTION    5       trigger
SLOTn_ACTION    6       stop
SLOTn_ACTION    7       log
SLOTn_ACTION    9:8     ``xtrig_out`` pulse bits
SLOTn_ACTION    10      load the counter
=============== ======= =========================================================================

4.2 Slice registers
-------------------

The slice's registers are listed in this table. ``B`` is ``SAMPLE_BYTES`` and ``W = B/2`` the number of 16-bit words of a
comparator vector. Word ``w`` of a vector holds sample bits ``16*w+15 : 16*w``.

================== =============== ====== ============== ==== ================================================
Address            Name            Access Reset          Kind Fields
================== =============== ====== ============== ==== ================================================
0x00               ID              R      0x5Cnn              15:8 0x5C, 7:0 ``B``
0x01               CONFIG          RW     0x0001         cap  0 compress, 6:4 log2 of the segment count
                                                              (7 is stored as 6)
0x02               BYTE_MASK       RW     all B bits set cap  one bit per sample byte; bits B and up read 0
0x03               STATUS          R                          0 capturing, 1 idle, 7:2 current segment
0x04               WPTR            R      0                   8:0 ``wptr``
0x10 + b           SELECT[b]       RW     b              cap  4:0 probe byte of sample byte ``b`` (b < B)
0x40 + w           CMP0_VALUE[w]   RW     0              cap  comparator 0 value word ``w`` (w < W)
0x48 + w           CMP0_MASK[w]    RW     0              cap  comparator 0 mask word
0x50 + w           CMP0_EDGE[w]    RW     0              cap  comparator 0 edge word
0x60 + w           CMP1_VALUE[w]   RW     0              cap  comparator 1 value word
0x68 + w           CMP1_MASK[w]    RW     0              cap  comparator 1 mask word
0x70 + w           CMP1_EDGE[w]    RW     0              cap  comparator 1 edge word
================== =============== ====== ============== ==== ================================================

5 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given in this table.

======================================================= ===================================================================
Case                                                    Outcome
======================================================= ===================================================================
TRACE or LOG while the capture runs                     NOT_IDLE, no data
TRACE or LOG after a stop, before every slice is idle   NOT_IDLE, no data; the host retries once STATUS shows all idle
Write of a capture setting while capturing              BUSY, the register keeps its value
Read of any register while capturing                    carried out, the value of the cycle in which it is read
Start while capturing or before all slices are idle     BUSY
Stop while not capturing                                OK, no effect
Trigger action during a post-trigger count              no marker; the first one in the segment writes a MISSED entry
Trigger and stop in one slot                            marker and closing record of the same sample, TRIGGER then CLOSE
Segment close and a LOG action in one cycle             CLOSE is written first, LOG waits in the queue
Two commands in a row                                   the second is accepted after the first response's last word
The host and the ring on one slice register             never together: the ring carries one packet at a time
Debug reset during a TRACE response                     response abandoned when the capture link clears (specification,
                                                        section 2.1); a line already requested is read out of the slice
                                                        and dropped; capture and SRAM contents unchanged; the next
                                                        TRACE completes
Debug reset during any other command                    a register access or ring packet begun before the capture link
                                                        clears is carried out whole and its answer dropped, and one not
                                                        begun is dropped; a capture runs on
Capture reset during any command                        the response is completed with status ABORTED, and every word
                                                        offered before its zero words is a word of the response
Debug reset while a command word is offered             ``dbg_in_ready`` falls with the debug domain's synchronized reset;
                                                        a word offered at the edge that this fall meets may or may not
                                                        be taken, and a word taken then is dropped with the reset
Capture reset while a command word is offered           accepted only before ``dbg_in_ready`` falls (specification,
                                                        section 2.1), and then answered ABORTED; otherwise held until
                                                        the reset has ended
Capture reset while a response word is on offer         the word stays on offer until taken, and a word can still be
                                                        offered at the edge at which ``dbg_in_ready`` falls; the rest
                                                        follows 7.3 of the specification
Reset of either domain while a ring packet travels      a debug reset lets it finish; a capture reset clears the ring,
                                                        whose registers all lie in the capture domain
Stop (slot or CONTROL) and a trigger action together    marker and closing record of the same sample
Trigger action in the cycle that decides ``cap_next``   missed
LOG and MISSED entries from one slot                    MISSED is queued first
``STATUS`` read and a trigger action on sample ``n``    ``triggered`` reads 0 up to the cycle that ends with edge ``n+5``
                                                        and 1 from the next cycle on
Start and ``cap_trig`` together                         never together: a start is refused with BUSY while the capture
                                                        runs; a start would clear ``triggered``
Capture reset during a capture                          ``triggered`` is cleared and reads 0 in the first cycle after
                                                        the reset ends
Debug reset during a capture                            ``triggered`` is kept
======================================================= ===================================================================
