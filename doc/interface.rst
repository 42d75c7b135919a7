..
   ============================================================================
   interface.rst : ports, registers and host protocol
   ============================================================================

#################################
Capture Subsystem Interface
#################################

.. sectnum::

Device ports
============

The following table lists the ports of the device top (``manresa_top``), the clock
domain that drives or samples each port, and its value while that domain is in reset.
Pins, banks and I/O standards are in the section "Pins and banks".

================ ===== ===== =============== ======== ========================================================
Port             Dir   Width Domain          In reset Function
================ ===== ===== =============== ======== ========================================================
``ref_clk_25``   in    1     -               -        25 MHz reference for PLL 0, the reset controller and the
                                                      clock monitors
``grp_clk_p``    in    4     -               -        forwarded 300 MHz group clocks, LVDS
``grp_data_p``   in    32    group ``p / 8`` ignored  lane data pairs, LVDS. Pair ``p`` is pair ``p mod 2`` of
                                                      lane ``p / 2``, and pair 0 of a lane carries its even
                                                      bits
``usb_clk``      in    1     -               -        bridge clock, 100 MHz
``usb_data``     inout 16    host            released bridge data
``usb_be``       inout 2     host            released bridge byte enables, driven 11 by the device
``usb_rxf_n``    in    1     host            ignored  the bridge holds host data for the device
``usb_txe_n``    in    1     host            ignored  the bridge can take data from the device
``usb_rd_n``     out   1     host            high     read strobe
``usb_wr_n``     out   1     host            high     write strobe
``usb_oe_n``     out   1     host            high     bridge output enable
``usb_wakeup_n`` out   1     -               high     held high
``sdram_clk``    out   1     sdram           running  SDRAM clock, the SDRAM domain clock inverted
``sdram_cke``    out   1     sdram           low      clock enable
``sdram_cs_n``   out   1     sdram           high     chip select
``sdram_ras_n``  out   1     sdram           high     row address strobe
``sdram_cas_n``  out   1     sdram           high     column address strobe
``sdram_we_n``   out   1     sdram           high     write enable
``sdram_dqm``    out   4     sdram           1111     byte masks
``sdram_ba``     out   2     sdram           00       bank address
``sdram_a``      out   13    sdram           0        address
``sdram_dq``     inout 32    sdram           released data
``tts``          out   4     core            0000     buffer-status handshake
``trig_in``      in    1     core            ignored  external trigger, synchronized
``resync_in``    in    1     core            ignored  resynchronization request from the test floor,
                                                      synchronized
================ ===== ===== =============== ======== ========================================================

Lane ``l`` belongs to group ``l / 4``. Groups 0 and 1 are on the left banks and groups
2 and 3 on the right banks: group 0 on bank 7 with its pair 7 on bank 6, group 1 on
bank 6, group 2 on bank 2 with its pair 23 on bank 3, and group 3 on bank 3.
``trig_in`` and ``resync_in`` are synchronized to the core clock and must stay high and
low for at least 60 ns each. The SDRAM clock leaves
through an output DDR cell. Every other SDRAM pin, the bridge byte enables,
``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n`` and ``usb_oe_n`` use the I/O registers of
their own pads, and each data pin also has its own output enable flop there. The bridge
data pins capture in their input registers and drive, like ``usb_wr_n``, from one LUT
behind the ``usb_txe_n`` input register (section "Bridge bus").

The SDRAM output registers have no reset. They start from the reset values of the table
at configuration and take them from the controller at the first SDRAM clock edge of an
SDRAM-domain reset. While PLL 0 is unlocked and its SDRAM output stopped, they keep
their last values.

Subsystem ports
===============

The subsystem top (``capture_core``) is the boundary that goes to tape-out. The PLLs,
the LVDS front end, the bridge adapter and the pin registers of the device top sit
outside it. The following table lists its ports. The reset value is the value while
the domain of the port is in reset, and an input's domain is the clock that samples it.

======================== ===== ====== ========= ======== =====================================================
Port                     Dir   Width  Domain    In reset Function
======================== ===== ====== ========= ======== =====================================================
``ref_clk``              in    1      -         -        25 MHz reference clock
``por_n``                in    1      ref       -        power-on reset, low for the first eight reference
                                                         cycles and never again
``core_pll_locked``      in    1      -         -        PLL 0 lock, synchronized inside
``host_pll_locked``      in    1      -         -        PLL 1 lock, synchronized inside
``core_clk``             in    1      -         -        50 MHz core clock
``sdram_clk``            in    1      -         -        100 MHz SDRAM clock
``host_clk``             in    1      -         -        100 MHz host clock
``group_clk``            in    4      -         -        150 MHz group clocks, divided from the forwarded
                                                         clocks
``lane_bits``            in    16 x 8 group     ignored  eight bits of lane ``l`` per cycle of group ``l / 4``,
                                                         bit 0 earliest
``frontend_stop``        out   4      ref       1111     stops the edge clock of group ``g``
``frontend_reset``       out   4      ref       1111     resets the divider and gearing of group ``g``
``pair_delay``           out   32 x 7 core      0        PAIR_DELAY of each pair, taken by the front end on
                                                         the reference clock
``host_rst_n``           out   1      host      0        host-domain reset for the bridge adapter and the
                                                         bridge pin registers
``host_req``             in    1      host      ignored  register access, held with ``host_we``, ``host_addr``
                                                         and ``host_wdata`` until ``host_ack`` and dropped in
                                                         the cycle after it
``host_we``              in    1      host      ignored  write access
``host_addr``            in    16     host      ignored  register address
``host_wdata``           in    32     host      ignored  write data
``host_ack``             out   1      host      0        one-cycle acknowledge of the access
``host_rdata``           out   32     host      0        read data, valid with ``host_ack``
``host_framing_error``   in    1      host      ignored  one-cycle pulse per dropped host word, sets
                                                         ERROR_FLAGS bit 3
``host_reset_pending``   out   1      ref       0        a host-domain soft reset waits for the adapter
``host_reset_ready``     in    1      host      ignored  the adapter has answered every packet it took, held
                                                         until the host-domain reset
``stream_stop``          out   1      ref       1        the stream crossing is about to be reset, raised 4
                                                         reference cycles before its reset and released with it
``stream_enable``        out   1      host      0        STREAM, synchronized to the host clock
``stream_valid``         out   1      host      0        a record word is at the head of the stream crossing
``stream_data``          out   32     host      0        record word
``stream_first``         out   1      host      0        first word of a record
``stream_last``          out   1      host      0        last word of a record
``stream_ready``         in    1      host      ignored  takes the head word, only while ``stream_valid`` is
                                                         high
``stream_record_done``   in    1      host      ignored  one-cycle pulse when the last word of a record has
                                                         been taken at the bridge pins, frees its slots
``tts``                  out   4      core      0000     buffer-status handshake
``trig_in``              in    1      core      ignored  external trigger, synchronized inside
``resync_in``            in    1      core      ignored  resynchronization request, synchronized inside
``sdram_cke``            out   1      sdram     0        clock enable, to the pin register
``sdram_cs_n``           out   1      sdram     1        chip select
``sdram_ras_n``          out   1      sdram     1        row address strobe
``sdram_cas_n``          out   1      sdram     1        column address strobe
``sdram_we_n``           out   1      sdram     1        write enable
``sdram_dqm``            out   4      sdram     1111     byte masks
``sdram_ba``             out   2      sdram     00       bank address
``sdram_a``              out   13     sdram     0        address
``sdram_dq_out``         out   32     sdram     0        write data
``sdram_dq_oe``          out   1      sdram     0        drive enable of the DQ pins
``sdram_dq_in``          in    32     sdram     ignored  read data from the DQ input registers
======================== ===== ====== ========= ======== =====================================================

In the device top every SDRAM output and ``sdram_dq_in`` pass one I/O register, which
the read capture latency of the specification, section "Read capture", includes. The host
ports of the register bus and of the stream are reset with their own crossings, which
the hand-off plans list in section "Reset plan".

Bridge bus
==========

The bridge is a 16-bit synchronous FIFO. The device reads a word at every rising edge
of ``usb_clk`` at which ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low.
``usb_oe_n`` goes low at least one cycle before ``usb_rd_n``, so the device has released
the bus before the bridge drives it. The device writes a word at every rising edge at
which ``usb_wr_n`` and ``usb_txe_n`` are low, drives ``usb_be`` to 11 with every word,
and drives the bus only while ``usb_oe_n`` is high. While the host domain is in reset,
``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are high, the bus is released and no word
is taken.

The device keeps ``usb_rd_n`` low while it has room, also at edges where the bridge
is empty. ``usb_rxf_n`` and ``usb_txe_n`` are captured at their pads together with the
data, and the device keeps only the words that arrived at an edge where the captured
``usb_rxf_n`` was low.

The device drives ``usb_data`` and ``usb_wr_n`` through one LUT behind the
``usb_txe_n`` input register and registers of its own, so the flag of an edge chooses
what these pins show at the next edge: the word of that edge again if the bridge refused
it, or else the next word. The fate of every word is known before the word behind it is
chosen. A refused word is driven again at the next edge, the bridge takes every word
exactly once and in order, and no periodic pattern of ``usb_txe_n`` with a low edge can
stop the words. The
bridge is assumed to ignore a word driven while ``usb_txe_n`` is high. The device does
not rely on how long ``usb_txe_n`` stays high or low. While ``usb_txe_n`` stays low the
device writes one word per edge, and while no host word waits a stall of n edges stops
the words for n edges. While host words wait and the read dwell is open (section
"Record stream"), every edge at which ``usb_txe_n`` is high plans a turn to read and
leaves the second edge after it idle. A stall of two edges or more then turns the bus,
and the words stop for at most the read cycles, two turns of the bus and that idle
edge, besides the n edges. A stall of one edge reads no host word and costs that idle
edge besides its own. The timing of the direct pins is derived in the bridge budget.

Packets
-------

Host and device exchange packets of 16-bit words. A packet starts with a header word
whose bits 15:12 hold the operation and bits 11:0 the count less one, so one packet
covers up to 4,096 registers. The operations are listed in the following table.

==== =========== ==================================== =====================================
Op   Name        Host sends after the header           Device answers
==== =========== ==================================== =====================================
0    NOP         nothing (the word 0000 is ignored)    nothing
1    WRITE       address, count x (low, high)          header, address, after the last write
2    WRITE_INC   address, count x (low, high)          header, address, after the last write
3    READ_INC    address                               header, address, count x (low, high)
4    READ        address                               header, address, count x (low, high)
5    RECORD      never sent by the host                a record chunk, see below
==== =========== ==================================== =====================================

The answer's header and address words repeat the request's header word and its first
address. WRITE and READ access the same address for every register, which suits
PATTERN_DATA. The ``_INC`` operations step the address by one per register, from FFFF
to 0000 at the top. Only the word 0000 is a
NOP. Any other header word that is not operation 1 to 4 (operation 0 with a count,
operation 5 and operations 6 to 15) is dropped word by word, and so is a word with a
partial byte enable wherever it arrives, a write's data included. Both set ERROR_FLAGS
bit 3. Packets are processed in order, and the answer to a packet is queued before the
next packet is parsed, so the host sees its answers in the order of its requests. The
accesses of a later packet can run before the answer to an earlier one has left the
pins, for example while the bridge holds ``usb_txe_n`` high.

Record stream
-------------

While TRACE_CONTROL bit 1 (STREAM) is set, the device sends the stored records to the
host, oldest first, as RECORD chunks between its answers. A chunk is a header word and
up to 256 data words. The header holds operation 5 in bits 15:12, the first-chunk flag
of a record in bit 11, the last-chunk flag in bit 10, and in bits 9:0 the number of data
words less one. Each 32-bit record word is sent as two data words, low half first, so
a chunk always carries an even number of data words and never spans two records. A
record is cut into chunks of 256 data words (128 record words), and its last chunk
carries the rest. The device sends a chunk only once it holds all of the chunk's words,
so a chunk that has started is never held up by the SDRAM. The record words (the
header, the payload and the CRC trailer) are given in the specification, section
"Record format".

A chunk is never split by an answer. An answer that is ready waits at most for the chunk
in progress, and the next chunk starts only after every answer ready at its start has
been sent. An answer is ready once its header word is queued, and a read answer is
queued when its first register has been read. Between two chunks the device reads the
words waiting in the bridge, for at most 16 cycles per chunk while it has data to send
and ``usb_txe_n`` is low. These 16 cycles are the read dwell, which opens again with
each chunk header. A bus turned to read stays there, and the device keeps reading past
the 16 cycles, while ``usb_txe_n`` is high. During a stall of two edges or more inside a
chunk, the device also reads waiting host words within the read dwell, at the cost that
section "Bridge bus" gives, and a stall of one edge reads none. The device honours
``usb_txe_n`` word by word, so the host can stall the stream at any point. Clearing
STREAM stops the stream at the next chunk boundary, and setting it again continues the
same record.

A record's slot is freed when the last data word of its last chunk has been taken at
the pins. The host must discard a record whose last chunk it has not received when the
next chunk with the first-chunk flag arrives. A chunk without the first-chunk flag and
without an open record before it is a device fault. After a host-domain reset the device
sends the cut record again from its first chunk. A reset of the stream crossing empties
both of its halves, and the SDRAM controller ends a read burst that saw the crossing go
down, so the first record word after the release is the first word of a record.

An SDRAM-domain reset drops the stored records and counts them in RECORDS_DROP, and it
resets both halves of the stream crossing. The bridge adapter sees the reset of the
crossing's host half two host clock cycles after it is asserted. At that point a chunk
whose header is on the bus is completed with exactly the number of data words that
its header gives, so the host's framing is never broken. A chunk header driven while
the flush is pending is not driven again if the bridge refuses it: it is withdrawn with
the data words behind it, and its chunk is dropped. Every other chunk that the adapter holds and the open chunk of
the cut record are dropped, and no record word is taken from the crossing
until two host clock cycles after its release. The next chunk sent is therefore the
first chunk of the next record. The last chunk of a cut record normally has the
last-chunk flag clear. If it is the record's last chunk, the host receives the record
whole although it is counted in RECORDS_DROP. Answers are not affected, and an answer
that is queued or being sent is sent in full.

Register bus
============

Registers are 32 bits wide at 16-bit word addresses. The bridge adapter issues one
register access at a time and waits for its acknowledge. Every access crosses into the
core clock domain through a four-phase request and acknowledge handshake. A request
that arrives while the core domain is in reset is held and completes after the
release, so no access is lost or accepted by logic in reset.

Register map
------------

The following table lists the registers. A write to an RO register is refused and sets
ERROR_FLAGS bit 0. RW1C bits clear when written with one. A write to an address not in
the table is ignored, a read returns zero, and both set ERROR_FLAGS bit 2. The
addresses not in the table are 000F, 0013 to 001F, 0030 to 003F, 0060 to 00FF, lane
registers ``k`` = 11 to 15, and 0200 to FFFF. Bits not named in the table read zero and
are ignored when written, except by the PATTERN_LENGTH check. No read has a side
effect.

=============== ============== ===== ============ ==================================================
Address         Name           Acc   Reset        Fields
=============== ============== ===== ============ ==================================================
0000            ID             RO    4D414E52     "MANR"
0001            VERSION        RO    00010001
0002            CONTROL        RW    0            [0] RUN, [1] COUNTER_CLEAR (write one, self-clearing,
                                                  reads 0), [2] SNAPSHOT (write one, self-clearing,
                                                  reads 0)
0003            LANE_ENABLE    RW    0            [15:0] one bit per lane
0004            PATTERN_LENGTH RW    128          [9:0] L in words
0005            SOFT_RESET     WO    -            [0] core, [1] sdram, [2] host, [7:4] groups 3 to 0,
                                                  reads 0
0006            LANE_IN_SYNC   RO    0            [15:0]
0007            LANE_LOCKED    RO    0            [15:0] receiver block lock
0008            GROUP_STATUS   RO    000000F0     [3:0] clock present, [7:4] group domain in reset
0009            ERROR_FLAGS    RW1C  0            [0] write refused, [1] elastic overflow of an
                                                  enabled lane, [2] unmapped address, [3] bridge
                                                  framing error,
                                                  [4] records dropped by an SDRAM reset
000A            HANDSHAKE      RO    0            [3:0] code on the pins, [6:4] state (0 READY,
                                                  1 WARNING-OVERFLOW, 2 BUSY, 3 OUT-OF-SYNC, 4 ERROR)
000B            WARNING_LEVEL  RW    384          [9:0] record slots in use for WARNING-OVERFLOW
000C            CYCLES_LO      RO    0            64-bit core cycle counter at the last SNAPSHOT,
                                                  bits 31:0
000D            CYCLES_HI      RO    0            bits 63:32
000E            ALIGN_STATUS   RO    0            [8:0] reference r, [16] reference valid
0010            PATTERN_SELECT RW    0            [3:0] lane, [4] broadcast, [24:16] word address
0011            PATTERN_DATA   WO    -            data word written at the address, address + 1,
                                                  reads 0
0012            PATTERN_TAGS   RW    0            [0] OS flag of the following words
0020            TRACE_CONTROL  RW    0            [0] ARM, [1] STREAM, [2] TRIGGER (write one,
                                                  self-clearing, register trigger, reads 0)
0021            TRIGGER_ENABLE RW    0            [0] external, [1] register, [2] mismatch,
                                                  [3] out of sync, [4] ordered-set match,
                                                  [5] SKP length
0022            TRIGGER_LANES  RW    FFFF         [15:0] lanes watched by the internal sources
0023            PRE_TRIGGER    RW    64           [10:0] P, output words or entries
0024            POST_TRIGGER   RW    64           [10:0] Q, output words or entries
0025            RAW_EVERY      RW    0            [7:0] N, every N-th accepted trigger is raw,
                                                  0 never
0026            OS_MATCH_VALUE RW    0            [31:0] data of the ordered-set match
0027            OS_MATCH_MASK  RW    0            [31:0] data bits compared
0028            TRIGGER_NUMBER RO    0            triggers seen, accepted or rejected
0029            TRIGGERS_REJ   RO    0            triggers rejected
002A            RECORDS_BUILT  RO    0            records drained into the record crossing
002B            RECORDS_READ   RO    0            records read by the host in full and freed as read
002C            SLOTS_IN_USE   RO    0            [9:0] record slots reserved and not freed
002D            RECORDS_DROP   RO    0            records dropped by resets
002E            TRACE_STATUS   RO    0            [2:0] trace state, [3] raw window, [4] busy,
                                                  [5] SDRAM ready
002F            SKP_LANES      RW    FFFF         [15:0] lanes watched by the SKP-length trigger
0040 + p        PAIR_DELAY     RW    0            [6:0] input delay taps of pair ``p`` (0 to 127)
0100 + 16l + k  lane ``l``     RO                 see the lane table
=============== ============== ===== ============ ==================================================

The lane registers at ``0100 + 16 l + k`` are listed in the following table. Counters
read the copy taken by the last SNAPSHOT, so a set of counters read after one SNAPSHOT
belongs to one core cycle. CYCLES_LO and CYCLES_HI hold the cycle counter of the cycle
in which the CONTROL write is taken, one cycle before the lane counters are copied. The
lane counters stop at all ones and do not wrap. Every lane register except the live
elastic fill of LANE_STATE is 0 after a core reset, so LANE_STATE reads DISABLED. A
group reset clears no lane counter. Their rules and the lane state codes are given in
the specification, sections "Compare and counters" and "Lane states".

=== ================= ==============================================================
k   Name              Content
=== ================= ==============================================================
0   LANE_STATE        [2:0] state, [14:8] deskew delay, [25:16] elastic fill (live)
1   BIT_ERRORS        data bits that differed
2   WORD_ERRORS       words that differed
3   BLOCK_ERRORS      blocks that differed
4   WORDS_COMPARED_LO words compared, bits 31:0
5   WORDS_COMPARED_HI words compared, bits 47:32
6   HEADER_ERRORS     blocks with an invalid sync header
7   SKP_DELETED       SKP ordered sets deleted
8   ALIGN_MISSES      periodic alignment checks missed
9   SYNC_LOSSES       transitions out of IN_SYNC
10  EB_MAX_FILL       largest elastic-buffer fill since the last clear
=== ================= ==============================================================

Side effects
------------

The following table gives the side effect of a write to each register that has one.
A write to any other writable register only sets its value.

=============== ===================================================================================================
Register        Side effect of a write
=============== ===================================================================================================
CONTROL         RUN as written. COUNTER_CLEAR restarts the live lane counters, and SNAPSHOT copies them and the
                cycle counter into the read copies. Clearing RUN takes every lane out of the mask and stops the
                output words.
LANE_ENABLE     A cleared lane leaves the mask and reads DISABLED. A set lane joins by the join rule.
PATTERN_LENGTH  Refused by the rules below.
SOFT_RESET      Issues the selected resets (below). A read returns 0. A read and a write of zero reset nothing.
ERROR_FLAGS     Clears the bits written with one.
WARNING_LEVEL   WARNING-OVERFLOW is shown while SLOTS_IN_USE is at or above the value.
PATTERN_SELECT  Sets lane, broadcast and word address. A read gives the address that the next PATTERN_DATA write
                will use.
PATTERN_DATA    Stores the word and steps the address. A read returns 0.
TRACE_CONTROL   Setting ARM latches the trace configuration. Clearing ARM stops acceptance at once. STREAM starts
                or stops the record stream at a chunk boundary. TRIGGER raises a register trigger two cycles
                after the write. Every write sets ARM and STREAM as written, so a register trigger must repeat
                their present values.
0021 to 0027    Taken at the next re-arm.
PAIR_DELAY      Steps the input delay of the pair towards the value (below).
=============== ===================================================================================================

Register rules
--------------

A PATTERN_LENGTH write is refused, and ERROR_FLAGS bit 0 set, when the value is below
128, above 512, not a multiple of four, or written while RUN is set. The whole 32-bit
value is checked. A refused write keeps the old value and is still acknowledged.

The trace configuration registers (0021 to 0027) can be written at any time. The trace
takes their values when ARM is set and at every re-arm, so a write while a window is
open applies from the next window. TRIGGER_NUMBER, TRIGGERS_REJ, RECORDS_BUILT,
RECORDS_READ and RECORDS_DROP are 32 bits wide and wrap, and a core reset clears them.
A rising edge of ``resync_in`` also restarts TRIGGER_NUMBER and TRIGGERS_REJ.
SLOTS_IN_USE follows the SDRAM ring through a core reset, and reads 0 until the first
ring snapshot after a reset of either domain.

A PATTERN_DATA write stores the data with its tags at the selected lane's word address
(every lane when broadcast is set) and steps the address, wrapping at 512. BLOCK_START
is set when the address is a multiple of four, OS comes from PATTERN_TAGS, and SKP and
HDR_ERR are zero. A write to words 0 to 3 also updates the lane's alignment-block
register. The generator RAM has one write port and one read port, so it cannot be read
back over the bus. A core reset clears the alignment-block registers and keeps the
generator RAM, so words 0 to 3 of every lane must be written again after a core reset
before the lanes can align.

In the ECP5 front end a PAIR_DELAY value is taken on the reference clock once two
samples agree, and the pair's delay then steps one tap every two reference cycles
(80 ns) until it reaches the value. A core reset sets every PAIR_DELAY to 0, so the
delays step back to 0 and must be written again.

A SOFT_RESET write is acknowledged first and then issues a 64-cycle reset pulse on the
reference clock for each selected domain. Writes that arrive while a pulse is pending
add their domains to it. Once a write selecting the core has been acknowledged, no
further access is taken until the core reset arrives, so an access cannot run both
before and after the reset. A core reset clears every register except the pattern RAM
contents. WARNING_LEVEL set to 0 keeps WARNING-OVERFLOW asserted, since zero slots in
use reach it.

The host-domain pulse waits until the answer to the write has been taken at the pins,
however long the bridge holds ``usb_txe_n`` high. From the request on, the device takes
from the bridge only the remaining words of a packet that it has begun to receive. It
answers every packet it has taken, completes a record chunk in progress and starts no
new chunk. The pulse starts once the last of these words has been taken. Words that the
host sends after the last packet taken stay in the bridge and are read after the
release, so the host can queue its next packet as soon as it has the answer.

Outcomes where requests meet
============================

The tables below give the outcome wherever two requests can meet on one address or
resource. "Order free" marks a case in which either order can occur and the host must
accept both.

Registers and counters
----------------------

No register that the host writes is also written by the core, apart from the
ERROR_FLAGS bits and the self-clearing bits, so a host write and a core update meet
only in the cases below. The following table covers the register bus, the registers
and the counters.

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
Two host accesses                                  never meet, because the bridge adapter issues one access at a time, in
                                                   packet order and in address order within a packet, and waits for its
                                                   acknowledge
COUNTER_CLEAR and SNAPSHOT in one CONTROL write    SNAPSHOT takes the counters before the clear
A counter event in the cycle of COUNTER_CLEAR      the event counts after the clear
A counter event in the cycle of SNAPSHOT           the event is in the live counter and appears at the next SNAPSHOT
Read of a lane counter after COUNTER_CLEAR and     returns the copy of the last SNAPSHOT
before the next SNAPSHOT
Read of a live value (LANE_STATE, TRIGGER_NUMBER,  the value of one core cycle, before or after the change (order free).
TRIGGERS_REJ, RECORDS_BUILT, RECORDS_READ,         All 32 bits come from that cycle
SLOTS_IN_USE, RECORDS_DROP) while it changes
Read of TRIGGER_NUMBER or TRIGGERS_REJ in the      the old or the restarted count (order free)
cycle of a resync restart
An ERROR_FLAGS clear and a new event of the same   the bit stays set
bit in one cycle
PATTERN_DATA write to the word the generator reads the compare may use the old or the new word (order free). Load
that cycle                                         patterns with RUN clear
PATTERN_DATA write to words 0 to 3 while a lane    the check may use the old or the new word (order free)
checks its alignment block
PATTERN_LENGTH write with RUN set                  refused, ERROR_FLAGS bit 0
PATTERN_LENGTH and CONTROL in one WRITE_INC packet in address order, so CONTROL (0002) is written first and a RUN set
                                                   there refuses the length
PAIR_DELAY write while the group runs              the taps move one at a time. Bits of the pair may be wrong while they
                                                   move (order free against the traffic)
================================================== ======================================================================

Trace and triggers
------------------

The following table covers the trace and its triggers.

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
Trigger while ARM is clear                         not counted
TRACE_CONTROL write that sets ARM from clear and   the trigger is not accepted, because the trace is still in IDLE or
TRIGGER                                            REFILL. It is counted as rejected when the register source is enabled
TRACE_CONTROL write with TRIGGER while ARM stays   a register trigger like any other, accepted in ARMED
set
TRACE_CONTROL write that clears ARM and sets       the trigger is not counted, because ARM is clear when it is seen
TRIGGER
ARM cleared in the cycle of a trigger              the trigger is not counted. The trace goes to IDLE at once from REFILL
                                                   or ARMED, and after its record from POST or DRAIN
Trigger while the trace is in REFILL, POST or      rejected, TRIGGER_NUMBER and TRIGGERS_REJ count it
DRAIN
Trigger in ARMED with too few free slots           rejected and counted, BUSY shown
Trigger while the SDRAM is initializing or the     rejected and counted, because no slot is free
record crossing is in reset
Two trigger sources in one cycle                   one trigger, the lowest source code, counted once
SKP length changes of several lanes at one output  one trigger of source 6; the stamp table of the record shows each lane's
word                                               changed flag
Trace configuration write while a window is open   applies from the next re-arm
Trace configuration write just before a re-arm     the window takes the old or the new value (order free). TRIGGER_ENABLE,
                                                   TRIGGER_LANES, SKP_LANES and the match registers are taken if written at least
                                                   one core cycle before the re-arm, PRE_TRIGGER, POST_TRIGGER and
                                                   RAW_EVERY at least five cycles before, because their bounds pass a
                                                   four-stage pipeline. Words 8 and 9 of the record give the P and Q'
                                                   used. Clear ARM to change several of them together
ARM cleared while a window is in POST or DRAIN     the record completes, the trace goes to IDLE
RUN cleared or every lane out of the mask during   the window closes 256 core cycles after its last entry, its record
an aligned POST                                    carries the closed flag
Trigger accepted in ARMED while no output word     the window closes 256 core cycles after the acceptance, its record has
arrives                                            no trigger entry
RUN set again within 256 core cycles of an open    the window takes the output words of the new run
window's entry
Trigger while RUN is clear and the trace is in     rejected and counted, the trace waits for P output words after RUN is
REFILL                                             set
``resync_in`` rising edge in the cycle of a        the trigger is the first of the new numbering and is rejected
trigger
``resync_in`` while the trace is in REFILL or      the refill starts again
ARMED
``resync_in`` while a window is in POST or DRAIN   numbering restarts, the record keeps its own numbers
================================================== ======================================================================

SDRAM ring
----------

The following table covers the SDRAM, shared by record writes, host reads and refresh.

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
Refresh falling due during a burst                 the burst completes, the refresh goes before the next burst
Refresh, record write and host read waiting at one the refresh first, then the write and read bursts
burst boundary
Record write and host read waiting together        bursts alternate
Words of a record past its reserved slots          dropped up to the record's last word, before any write or read burst
Host read of the slot being written                cannot occur, a record is readable only once its last word is stored
Slot table lookups for a freed record and for the  the free first. The table takes one lookup at a time, so the read
next record to read in one cycle                   lookup follows two SDRAM cycles later. A commit writes the table
                                                   through its own port and never meets a lookup of its slot, because
                                                   the record is readable only after the commit
Slot freed by the host in the cycle of a           both are counted. A freed slot reaches SLOTS_IN_USE and the free-slot
reservation                                        count with the next ring snapshot, so a trigger before it sees the
                                                   slot still in use
================================================== ======================================================================

Bridge and record stream
------------------------

The following table covers the words that share the bridge pins.

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
Answer ready during a record chunk                 the chunk completes first, then the answer
Chunk and answer both ready between chunks         the answer first
Host words waiting while chunks are ready          read between chunks and during stalls of two edges or more inside a
                                                   chunk, for at most 16 cycles per chunk
STREAM cleared during a chunk                      the chunk completes, the stream stops at the chunk boundary
Bridge holds ``usb_txe_n`` high during a chunk     the chunk waits word by word and completes when the bridge takes words
                                                   again
================================================== ======================================================================

Resets
------

The following table covers resets that meet a transfer. The ports that refuse
transfers during each reset are listed in the hand-off plans, section "Reset of one
domain alone".

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
SOFT_RESET of the core while a host request waits  the request is held and completes once, after the reset
SOFT_RESET of the core inside a WRITE or WRITE_INC the remaining writes of the packet are held and run after the reset,
packet                                             on the reset state. The answer follows the last write
Two SOFT_RESET writes within one pulse             the second write's domains join the running pulse, which restarts its
                                                   64 cycles
SOFT_RESET of the host while the bridge cannot     the reset waits until the answer has been taken
take the answer
Host packets queued behind a SOFT_RESET write of   a packet begun at the pins is answered before the reset, later ones
the host                                           after it
Host request during a host-domain reset            the bridge takes no word until the release
SOFT_RESET of a group whose clock is lost          the group stays halted until its clock returns
Core reset from PLL 0 lock lost during an access   the access runs again after the release, on the reset state
Core-domain reset while a record drains            the record is dropped and counted, stored records kept
Core-domain reset while a record streams           STREAM is cleared, so the stream stops at the chunk boundary. The
                                                   stored records are sent once STREAM is set again
SDRAM-domain reset during a burst                  the burst is cut, the records are dropped and counted
SDRAM-domain reset during a record chunk           the chunk completes as announced, the record's other words are dropped
SDRAM-domain reset while a chunk header waits for  the header is withdrawn and the record's buffered chunks are dropped
the bridge
Answer ready at an SDRAM-domain reset              the answer is sent in full, the flush drops record words only
Core and SDRAM reset together (PLL 0 lock lost)    the stored records are dropped and not counted, because RECORDS_DROP
                                                   is cleared with the core
Host soft reset requested during a record chunk    the chunk completes, then the reset follows
Host-domain reset from lost PLL lock during a      the chunk is lost, the record is sent again from its start
record chunk
Group reset inside a record window                 the group's lanes leave the mask and their slices are zero in the
                                                   following entries. The window goes on with the other lanes
================================================== ======================================================================

Lane path
---------

The following table covers the lane mask.

================================================== ======================================================================
Requests                                           Outcome
================================================== ======================================================================
Two lanes reaching the join rule in one cycle      both join in the same cycle
A lane starving in the cycle another leaves for a  both leave in that cycle
drop request
Group clock lost while its lane is joining         leaving wins, the lane does not join
LANE_ENABLE cleared for a lane whose group is lost the lane reads DISABLED, which comes before NO_CLOCK, and stays out
or in reset                                        of the mask
================================================== ======================================================================

Pins and banks
==============

.. include:: pins.rst
