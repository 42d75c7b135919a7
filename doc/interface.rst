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

The following table lists the ports of the device top (``manresa_top``). Pins, banks
and I/O standards are in section 6.

=============== ====== ===== ===================================================================
Port            Dir    Width Function
=============== ====== ===== ===================================================================
ref_clk_25      in     1     25 MHz reference for PLL 0 and the reset controller
grp_clk_p       in     4     forwarded 300 MHz group clocks, LVDS
grp_data_p      in     32    lane data pairs, LVDS; pair ``p`` is lane ``p / 2``, pair ``p mod 2``
usb_clk         in     1     bridge clock, 100 MHz
usb_data        inout  16    bridge data
usb_be          inout  2     bridge byte enables
usb_rxf_n       in     1     bridge holds host data for the device
usb_txe_n       in     1     bridge can take data from the device
usb_rd_n        out    1     read strobe
usb_wr_n        out    1     write strobe
usb_oe_n        out    1     bridge output enable
usb_wakeup_n    out    1     held high
sdram_*         out/io 57    SDRAM clock, control, address, bank, mask and data
tts             out    4     buffer-status handshake
trig_in         in     1     external trigger
resync_in       in     1     resynchronization request from the test floor
=============== ====== ===== ===================================================================

Lane ``l`` belongs to group ``l / 4``. Group 0 is on bank 7, group 1 on bank 6, group 2
on bank 2 and group 3 on bank 3. ``trig_in`` and ``resync_in`` are synchronized to the
core clock and must stay high and low for at least 60 ns each. The SDRAM clock leaves
through an output DDR cell. Every other SDRAM pin, the bridge data and byte enables,
``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` use the I/O registers of their own pads, and
each data pin also has its own output enable flop there. ``usb_rxf_n`` and
``usb_txe_n`` enter the fabric without an input register, because the adapter gates
``usb_rxf_n`` with its strobes before registering it and acts on ``usb_txe_n`` in the
cycle in which it is sampled.

Bridge bus
==========

The bridge is a 16-bit synchronous FIFO. The device reads a word at every rising edge
of ``usb_clk`` at which ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low.
``usb_oe_n`` goes low at least one cycle before ``usb_rd_n``, so the device has released
the bus before the bridge drives it. The device writes a word at every rising edge at
which ``usb_wr_n`` and ``usb_txe_n`` are low, and drives the bus only while ``usb_oe_n``
is high. While the host domain is in reset, ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n``
are high and no word is taken.

Packets
-------

Host and device exchange packets of 16-bit words. A packet starts with a header word
whose bits 15:12 hold the operation and bits 11:0 the count less one. The operations
are listed in the following table.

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

WRITE writes every data word to the same address, which suits PATTERN_DATA. The
``_INC`` operations step the address by one per word. Only the word 0000 is a NOP. A
header with any other operation is dropped word by word, and so is a word with a
partial byte enable; both set ERROR_FLAGS bit 3. Packets are processed in
order, and the answer to a packet leaves before any later packet is started, so the host
sees its answers in the order of its requests.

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
so a chunk that has started is never held up by the SDRAM.

A chunk is never split by an answer. An answer that is ready waits at most for the chunk
in progress, and the next chunk starts only after every answer ready at its start has
been sent. An answer is ready once its header word is queued, and a read answer is
queued when its first register has been read. Between two chunks the device reads the
words waiting in the bridge, for at most 16 cycles per chunk while it has data to send.
The device honours ``usb_txe_n`` word by word, so the host can stall the stream at any
point. Clearing STREAM stops the stream at the next chunk boundary, and setting it again
continues the same record.

A record's slot is freed when the last data word of its last chunk has been taken at
the pins. The host must discard a record whose last chunk it has not received when the
next chunk with the first-chunk flag arrives. A chunk without the first-chunk flag and
without an open record before it is a device fault. After a host-domain reset the device
sends the cut record again from its first chunk.

An SDRAM-domain reset drops the stored records and counts them in RECORDS_DROP, and it
resets both halves of the stream crossing. The bridge adapter sees the reset of the
crossing's host half two host clock cycles after it is asserted. At that point a chunk
whose header the bridge has taken is completed with exactly the number of data words
that its header gives, so the host's framing is never broken. A chunk header that the
bridge has not yet taken is withdrawn. Every other chunk that the adapter holds and the
open chunk of the cut record are dropped, and no record word is taken from the crossing
until two host clock cycles after its release. The next chunk sent is therefore the
first chunk of the next record. The last chunk of a cut record normally has the
last-chunk flag clear. If it is the record's last chunk, the host receives the record
whole although it is counted in RECORDS_DROP. Answers are not affected, and an answer
that is queued or being sent is sent in full.

Register bus
============

Registers are 32 bits wide at 16-bit word addresses. Every access crosses into the core
clock domain through a four-phase request and acknowledge handshake. A request that
arrives while the core domain is in reset is held and completes after the release,
so no access is lost or accepted by logic in reset.

Register map
------------

The following table lists the registers. A write to an RO register is refused and sets
ERROR_FLAGS bit 0. RW1C bits clear when written with one. A write to an address not in
the table is ignored, a read returns zero, and both set ERROR_FLAGS bit 2. A new error
event in the cycle of a clear leaves its bit set.

=============== ============== ===== ============ ==================================================
Address         Name           Acc   Reset        Fields
=============== ============== ===== ============ ==================================================
0000            ID             RO    4D414E52     "MANR"
0001            VERSION        RO    00010000
0002            CONTROL        RW    0            [0] RUN, [1] COUNTER_CLEAR (write one, self-clearing),
                                                  [2] SNAPSHOT (write one, self-clearing)
0003            LANE_ENABLE    RW    0            [15:0] one bit per lane
0004            PATTERN_LENGTH RW    128          [9:0] L in words
0005            SOFT_RESET     WO    -            [0] core, [1] sdram, [2] host, [7:4] groups 3 to 0
0006            LANE_IN_SYNC   RO    0            [15:0]
0007            LANE_LOCKED    RO    0            [15:0] receiver block lock
0008            GROUP_STATUS   RO    -            [3:0] clock present, [7:4] group domain in reset
0009            ERROR_FLAGS    RW1C  0            [0] write refused, [1] elastic overflow,
                                                  [2] unmapped address, [3] bridge framing error,
                                                  [4] records dropped by an SDRAM reset
000A            HANDSHAKE      RO    -            [3:0] code on the pins, [6:4] state
000B            WARNING_LEVEL  RW    384          [9:0] record slots in use for WARNING-OVERFLOW
000C            CYCLES_LO      RO    -            64-bit core cycle counter at the last SNAPSHOT,
                                                  bits 31:0
000D            CYCLES_HI      RO    -            bits 63:32
000E            ALIGN_STATUS   RO    0            [8:0] reference r, [16] reference valid
0010            PATTERN_SELECT RW    0            [3:0] lane, [4] broadcast, [24:16] word address
0011            PATTERN_DATA   WO    -            data word written at the address, address + 1
0012            PATTERN_TAGS   RW    0            [0] OS flag of the following words
0020            TRACE_CONTROL  RW    0            [0] ARM, [1] STREAM, [2] TRIGGER (write one,
                                                  self-clearing, register trigger)
0021            TRIGGER_ENABLE RW    0            [0] external, [1] register, [2] mismatch,
                                                  [3] out of sync, [4] ordered-set match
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
002B            RECORDS_READ   RO    0            records read by the host in full
002C            SLOTS_IN_USE   RO    0            [9:0] record slots reserved and not freed
002D            RECORDS_DROP   RO    0            records dropped by resets
002E            TRACE_STATUS   RO    0            [2:0] trace state, [3] raw window, [4] busy,
                                                  [5] SDRAM ready
0040 + p        PAIR_DELAY     RW    0            [6:0] input delay taps of pair ``p`` (0 to 31)
0100 + 16l + k  lane ``l``     RO                 see the lane table
=============== ============== ===== ============ ==================================================

The lane registers at ``0100 + 16 l + k`` are listed in the following table. Counters
read the copy taken by the last SNAPSHOT, so a set of counters read after one
SNAPSHOT belongs to one core cycle.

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

Register rules
--------------

A PATTERN_LENGTH write is refused, and ERROR_FLAGS bit 0 set, when the value is below
128, above 512, not a multiple of four, or written while RUN is set. A refused write
keeps the old value and is still acknowledged.

The trace configuration registers (0021 to 0027) can be written at any time. The trace
takes their values when ARM is set and at every re-arm, so a write while a window is
open applies from the next window. TRIGGER_NUMBER, TRIGGERS_REJ, RECORDS_BUILT,
RECORDS_READ and RECORDS_DROP are 32 bits wide and wrap, and a core reset clears them.
SLOTS_IN_USE follows the SDRAM ring through a core reset.

A PATTERN_DATA write stores the data with its tags at the selected lane's word address
(every lane when broadcast is set) and steps the address, wrapping at 512. BLOCK_START
is set when the address is a multiple of four, OS comes from PATTERN_TAGS, and SKP and
HDR_ERR are zero. A write to words 0 to 3 also updates the lane's alignment-block
register. The generator RAM has one write port and one read port, so it cannot be read
back over the bus.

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

The following table gives the outcome wherever two requests can meet on one address or
resource.

================================================================ ======================================================================================
Requests                                                         Outcome
================================================================ ======================================================================================
COUNTER_CLEAR and SNAPSHOT in one CONTROL write                  SNAPSHOT takes the counters before the clear
A counter event in the cycle of COUNTER_CLEAR                    the event counts after the clear
PATTERN_DATA write to the word the generator reads that cycle    the compare may use the old or the new word (order free); load patterns with RUN clear
SOFT_RESET of the core while a host request waits                the request is held and completes once, after the reset
SOFT_RESET of the host while the bridge cannot take the answer   the reset waits until the answer has been taken
Host packets queued behind a SOFT_RESET write of the host        a packet begun at the pins is answered before the reset, later ones after it
Host request during a host-domain reset                          the bridge takes no word until the release
PATTERN_LENGTH write with RUN set                                refused, ERROR_FLAGS bit 0
Two lanes reaching the join rule in one cycle                    both join in the same cycle
A lane starving in the cycle another leaves for a drop request   both leave in that cycle
Group clock lost while its lane is joining                       leaving wins, the lane does not join
Host read of the slot being written                              cannot occur, a record is sent only once its last word is stored
Trigger while the trace is in REFILL, POST or DRAIN              rejected, TRIGGER_NUMBER and TRIGGERS_REJ count it
Trigger in ARMED with too few free slots                         rejected and counted, BUSY shown
Two trigger sources in one cycle                                 one trigger, the lowest source code, counted once
Trace configuration write while a window is open                 applies from the next re-arm
ARM cleared while a record drains                                the record completes, the trace goes to IDLE
RUN cleared or every lane out of the mask during an aligned POST  the window closes 256 core cycles after its last entry, its record carries the closed flag
Trigger accepted in ARMED while no output word arrives            the window closes 256 core cycles after the acceptance, its record has no trigger entry
RUN set again within 256 core cycles of an open window's entry   the window takes the output words of the new run
Trigger while RUN is clear and the trace is in REFILL             rejected and counted, the trace waits for P output words after RUN is set
``resync_in`` while a record drains                              numbering restarts, the record keeps its own numbers
Refresh falling due during a burst                               the burst completes, the refresh goes before the next burst
Record write and host read waiting together                      bursts alternate
SDRAM-domain reset during a burst                                the burst is cut, the records are dropped and counted
SDRAM-domain reset during a record chunk                         the chunk completes as announced, the record's other words are dropped
SDRAM-domain reset while a chunk header waits for the bridge     the header is withdrawn and the record's buffered chunks are dropped
Answer ready at an SDRAM-domain reset                            the answer is sent in full, the flush drops record words only
Host soft reset requested during a record chunk                  the chunk completes, then the reset follows
Host-domain reset from lost PLL lock during a record chunk       the chunk is lost, the record is sent again from its start
Core-domain reset while a record drains                          the record is dropped and counted, stored records kept
Answer ready during a record chunk                               the chunk completes first, then the answer
================================================================ ======================================================================================

Pins and banks
==============

.. include:: pins.rst
