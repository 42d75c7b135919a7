..
   ============================================================================
   specification.rst : capture subsystem functional specification
   ============================================================================

######################################
Capture Subsystem Specification
######################################

.. sectnum::

Design
======

The capture subsystem receives sixteen 128b/130b lanes, block-locks each of them,
deletes SKP ordered sets, aligns the lanes to each other and to a per-lane expected
stream, counts mismatches, and captures triggered windows of the aligned lanes into
records that the host reads through a USB FIFO bridge. The RTL is written for tape-out.
Every SRAM, synchronizer, clock divider and PLL is a wrapper cell with a behavioral
implementation (simulation and the ASIC flow) and an ECP5 implementation (the
prototype). No clock gates are used.

The prototype is an LFE5U-85F-8BG554 (83,640 LUT4, 208 block RAMs, 259 user I/O). The
LVDS front end (ECLKSYNCB, CLKDIVF and IDDRX2F per group) stands in for the ASIC's
deserializers, and the bridge adapter stands in for the ASIC's host port. Everything
between those two boundaries is the subsystem RTL (``capture_core``).

The following table lists the units with the specification's estimates.

========================================= ===== ========= ======== ===================
Unit                                      Count LUT each  RAM each Clock
========================================= ===== ========= ======== ===================
Lane receiver and block lock              16    500       0        group (150 MHz)
Elastic buffer with SKP removal           16    800       1        group write, core read
Deletion and deskew controller            1     3,000     0        core (50 MHz)
Deskew FIFO, compare and counters         16    900       1        core
Expected-stream generator                 16    300       1        core
Trace, trigger and record builder         1     4,500     68       core
SDRAM controller and drain                1     2,500     4        core, SDRAM (100 MHz)
Bridge, registers and status              1     3,500     4        bridge (100 MHz), core
========================================= ===== ========= ======== ===================

The estimates total 53,500 LUTs (64 % of the device) and 124 block RAMs (60 %).
Measured figures are in the implementation records and the README.

Lane bit stream
===============

Each lane carries 1.2 Gb/s over two LVDS pairs at 600 Mb/s. Pair 0 carries the even
lane bits and pair 1 the odd lane bits, and both pairs are sampled by the same edges,
so every bit slot delivers two consecutive lane bits with pair 0 first.

Bits are sent least significant first. A block is a 2-bit sync header (``h0`` first)
followed by 16 symbols. The header value ``{h1, h0}`` is ``10`` for a data block and
``01`` for an ordered-set block. The values ``00`` and ``11`` are invalid. The stream is
not scrambled at this level.

An SKP ordered set is an ordered-set header followed by N symbols ``AA`` (N = 4, 8, 12,
16 or 20), the SKP_END symbol ``E1`` and three further symbols. Its length is therefore
8, 12, 16, 20 or 24 symbols (two to six words), and the next sync header follows its
last symbol directly. Every other block is 16 symbols (four words).

Per group clock cycle (150 MHz) the front end delivers eight bits per lane
(``lane_bits[7:0]``, bit 0 earliest). From the IDDRX2F outputs of pair 0 (``P0``) and
pair 1 (``P1``) the order is ``{P1.Q3, P0.Q3, P1.Q2, P0.Q2, P1.Q1, P0.Q1, P1.Q0,
P0.Q0}``. The receiver searches every bit offset, so the phase of ``Q0`` relative to the
block does not matter.

Lane word
---------

The lane word is 36 bits wide and is the same in the elastic buffer, the deskew FIFO,
the expected-stream RAM and each lane's slice of the trace. Its fields are listed in
the following table.

====== =========== ===========================================================
Bits   Name        Meaning
====== =========== ===========================================================
7:0    symbol 0    first symbol on the wire
15:8   symbol 1
23:16  symbol 2
31:24  symbol 3
32     BLOCK_START first word of a block, including the first word of an SKP set
33     OS          word of an ordered-set block (SKP sets included)
34     SKP         word of an SKP ordered set
35     HDR_ERR     the block's sync header was invalid
====== =========== ===========================================================

Lane receiver and block lock
============================

The receiver runs on its group clock and turns the lane's bit stream into tagged
words. It has three states.

HUNT
   Eight neighbouring bit offsets are tested in parallel. Every 130 bits the receiver
   checks the two bits at each candidate offset. A candidate is rejected at its second
   invalid header, and a valid header does not clear an earlier strike. A candidate
   that reaches eight valid headers first moves the receiver to VERIFY at that offset
   (the lowest candidate wins a tie). When all eight are rejected the window moves on
   by eight offsets, wrapping at 130, so every offset is tested within 17 windows.
   Every block is taken as 130 bits by the window test. In the same state every bit
   position of the stream is also scanned for the SKP signature, which is the header
   ``01`` followed by the 32 bits of ``AAAAAAAA``. A signature hit moves the receiver
   to VERIFY at once, with the hit's header counted as the first valid header and its
   block parsed as an SKP set. The eight compares of a cycle are registered, so a
   signature whose header starts at bit q is decided in cycle ``(q + 1) / 8 + 7`` after
   reset release, and a window win at group P in cycle ``P / 8 + 4``. A signature hit
   is taken when its decision cycle is the same as or earlier than the win's.

VERIFY
   The receiver parses blocks at the chosen offset with SKP lengths honoured. Lock is
   declared at the 32nd valid header, and the words of that block are the first words
   emitted. One invalid header is tolerated and the next header is retested, so an
   injected bit error does not restart the hunt. The second invalid header since
   VERIFY began returns the receiver to HUNT, with a new window that starts one offset
   past the chosen one.

LOCKED
   Blocks are parsed and words are emitted. Lock is dropped when 8 invalid headers
   occur within one window of 64 consecutive headers, and the block with the eighth
   invalid header is not emitted. The receiver then hunts again from one offset past
   the locked one.

After a return to HUNT, the window test and the signature scan act only on headers
at least 64 and 15 bits respectively past the failing header's byte, which is the
depth of the receiver's pipeline.

A block is taken as an SKP ordered set when the Hamming distance of its header from
``01``, added to the distance of its first word from ``AAAAAAAA``, is at most one.
Its SKP_END is the first of the symbols at positions 4, 8, 12 and 16 that is not within
one bit of ``AA``. When all four are within one bit of ``AA``, the symbol at position 20
is SKP_END. The set's length is the SKP_END position plus four. A single bit error
anywhere in an SKP set therefore neither forwards SKP words as data nor changes the
set's length. An ordered-set header whose first word is not SKP-like starts a
16-symbol ordered set. Every other block, an invalid header included, is 16 symbols.
The words of a block with an invalid header carry HDR_ERR and are forwarded, because
the compare must count them.

Patterns loaded by the host must not contain a data block that begins within one bit
of ``AAAAAAAA``, because a header error on such a block would turn it into an SKP set.

Lock time
---------

In random payload a wrong offset shows a valid header with probability one half, so a
window of eight wrong candidates ends after 7.0 blocks on average and after at most 9
blocks in 99.9 % of windows. A full pass over the 17 windows takes about 134 blocks
(14.5 µs). An SKP set whose length is not 16 symbols moves the block boundary and can
make the window test miss the true offset, but every SKP set also carries the
signature, so the scan locks onto the first SKP set that arrives. VERIFY then needs 32
blocks (3.5 µs). A wrong offset reaches lock with probability 33 / 2^32 per VERIFY
attempt.

The following table gives the block-lock time from a random start at an injected bit
error rate of 1e-4 (``manresa_model.relock_histogram --skp-interval N``, 2,000 trials per
row). "Drift" rows take SKP lengths from the group's retimer at 100 ppm, "lane" rows
change every lane's SKP length independently at every set.

============== ======== ======= ======= =======
SKP every      Lengths  Mean    99.9 %  Max
============== ======== ======= ======= =======
32 blocks      drift    5.2 µs  10.4 µs 10.4 µs
32 blocks      lane     5.1 µs  10.5 µs 11.4 µs
128 blocks     drift    8.0 µs  17.0 µs 19.1 µs
128 blocks     lane     8.0 µs  20.7 µs 22.1 µs
370 blocks     drift    8.9 µs  20.3 µs 20.3 µs
370 blocks     lane     9.0 µs  19.8 µs 20.7 µs
============== ======== ======= ======= =======

With one SKP set placed anywhere around the true offset's window the worst block lock
is 13.5 µs. The relock budget takes 30 µs for block lock.

Elastic buffer and deletion decision
====================================

Each lane writes every word, SKP words included, into its own elastic buffer from its
group clock. The buffer is a 512 x 36 RAM with Gray-coded pointers. The read side runs
on the core clock and keeps its head words in a two-entry look-ahead queue with at most
one RAM read in flight, so the head of every lane is a register and a word can leave
on every core cycle.

The deletion controller decides, every core cycle, what each lane's read side does.
The following rules apply in this order.

#. A lane whose head is an SKP word pops it. SKP words are never forwarded.
#. When the active mask is not empty and every lane in it has a data word at its head,
   every lane in the mask pops its head and the words leave together as one forward.
#. Lanes outside the mask pop any valid head and discard it, so they join on fresh
   data. A ready lane stops discarding while its fill is more than four words below
   the fullest receiving lane in the mask.
#. A lane leaves the mask at once when it stops being ready (disabled, group clock
   lost, group in reset, block lock lost, RUN cleared) or when the deskew stage
   requests it (alignment failed or periodic check failed).
#. A lane in the mask to whose buffer no word has arrived for 32 consecutive cycles,
   while at least one other lane in the mask still receives words, leaves the mask.
   Several lanes can leave together, so a whole group that stops is dropped while the
   others carry on. An arrival is a change of the synchronized write pointer, so the
   rule does not depend on how much backlog a lane holds. As a backstop, a lane in the
   mask whose head has held no data for 32 consecutive cycles while another lane in
   the mask holds data also leaves, which catches a lane that receives only SKP words.
#. A lane in the mask whose fill is more than 32 words below the fullest receiving
   lane in the mask leaves the mask (the lateness rule).
#. A lane receives when a word has arrived within the last 8 cycles. A ready lane
   outside the mask that receives and has a word at its head joins when the emptiest
   receiving lane in the mask holds at most four words, or when no lane in the mask
   receives, and its own fill is within four words of the fullest receiving lane in
   the mask, above or below. With no receiving lane in the mask the fullest fill counts
   as zero. The joining lane's head word is drained in the join cycle like any word
   outside the mask.

The join rule looks only at receiving lanes, so that a lane which has stopped inside
the mask, and is about to starve, neither bars a returning lane nor lets one in on its
own empty buffer. The deletion pipeline model and the pin-level scenarios found both
cases.

A group that pauses for less than the starvation limit keeps its content, so it falls
behind the other lanes for good. Forwarding then runs at its arrival rate, the other
lanes keep the words of the pause as a backlog, and repeated pauses add up. The fill
difference to the fullest receiving lane measures this lateness, and the lateness rule
takes the lane out once it passes the limit derived below. The other lanes then drain
their backlog. The late lane rejoins by the join rule and realigns against the running
reference, or goes out of sync when its offset is outside the alignment window.

A lane that joined level with the emptiest lane would take over that lane's lateness.
It could then land up to 32 words ahead of the running reference, outside the rejoin
window, and be judged late in its first cycles in the mask. A returning lane therefore
keeps its words until it is within four words of the fullest receiving lane, and joins
there. While the fullest receiving lane holds four words or less, a returning lane
joins on fresh data as before.

The lateness and hold tests use the fills of two cycles before. Every lane's fill is
registered, the largest fill of the receiving lanes in the mask is taken from these in
a registered tree, and each lane's registered fill is compared with it in the next
cycle. A lane judged late leaves at the end of that cycle, three cycles after the fill
that passed the limit.

Because data words only leave in lockstep, the content offset between any two lanes in
the mask is fixed when a lane joins and does not change across SKP sets of different
lengths.

Rates and depths
----------------

A lane delivers 1.2 Gb/s x 4 / 130 = 36.92 M words/s before SKP removal, and the core
can forward 50 M words/s, so the read side is 35 % faster than any lane.

PCIe sends an SKP ordered set every 370 to 375 blocks in 128b/130b. The replay board
replays PCIe traffic, so its lanes carry the same interval. The design states a
shorter limit: SKP sets no more often than every 128 blocks per lane.

Every SKP word that a lane in the mask deletes while it holds a backlog takes one
forwarding cycle from every lane. With SKP sets every N blocks of s words on every lane
at different times, the forwarding cycles needed per microsecond are
36.92 x (4N + 16s) / (4N + s), and the rest of the 50 cycles drain a backlog. The
following table gives both for the longest sets (s = 6 words).

========== ========================= ===================
N blocks   Forwarding cycles per µs  Drain, words per µs
========== ========================= ===================
128        43.3                      6.7
370        39.2                      10.8
375        39.1                      10.9
========== ========================= ===================

A backlog therefore drains at no less than 6.7 words/µs at the design's limit. The
pin-level scenarios send an SKP set every 128 blocks.

The lateness limit must stay above every fill difference that ordinary traffic
produces between two lanes in the mask. The following table derives that difference.

=============================================================== ========
Contribution                                                    Words
=============================================================== ========
Offset change between two lanes, 64 symbols of skew             16
One SKP set deleted by one lane and not yet by the other        6
Join level, four words and two cycles of sample age             6
Crossing and word burst                                         2
Total                                                           30
=============================================================== ========

The limit is 32 words. The 64 symbols bound how far the content offset of two lanes
may move apart while both are in the mask, whether by trace skew or by SKP sets of
different lengths, because a returning lane must still find its alignment block within
the window. A pause takes a lane out when the lateness it adds, on top of the ordinary
difference at the time, passes 32 words. A pause that adds two words or less never
does.

The following table derives the largest fill of a lane in the mask with the lateness
rule in place.

=============================================================== ========
Contribution                                                    Words
=============================================================== ========
Lateness limit, fill above the emptiest lane in the mask        32
Lateness test, three cycles from the sample to the leave        3
Emptiest lane in the mask (join threshold)                      4
SKP deletion stalls, 6 words on each of 16 lanes in turn        71
Pipeline, crossing and word burst                               5
Total                                                           115
=============================================================== ========

Only forwarding stalls raise a fill. A lane that stops or pauses in the mask stalls
the others only once its own buffer is empty, and the others can then rise no more
than 35 words above it before it is taken out, so the starvation stall and any
sequence of pauses fall within the first three rows. The SKP deletion stalls raise
every lane alike. The 512-word buffer leaves a margin of 397 words. The fill is
reported per lane (``EB_MAX_FILL``). A write into a full buffer is dropped, the lane
goes out of sync and ERROR_FLAGS bit 1 is set.

Deskew, expected stream and compare
===================================

Forwarded words are written in lockstep into each lane's deskew RAM (512 x 36) at a
common write address. The deskew RAM is a delay line: lane ``l`` reads the word written
``d_l`` forwards earlier, with ``0 <= d_l <= 64``.

Expected stream
---------------

Each lane's expected stream is a pattern of L words held in the lane's generator RAM
(512 x 36) and loaded over the register bus. L is common to all lanes, a multiple of
four, and between 128 and 512 words. Words 0 to 3 of a lane's pattern are its
alignment block, and a copy of them is held in registers. The pattern must satisfy
one rule that the host checks before loading it: every other circular window of four
words differs from the alignment block in more than 48 data bits.

A forwarded run of four words whose first word carries BLOCK_START matches the
alignment block when its data differs from it in at most 16 bits. The threshold keeps
ordinary bit errors from hiding the block, and the pattern rule keeps 32 bits of margin
against a false match.

Alignment
---------

The alignment window W is 32 words, twice the specification's 64 symbols of skew.

Initial alignment starts when RUN is set and no lane is aligned. Over L forwards from
the first match of any lane in the mask, the controller records every lane's first match
position modulo L. It takes as reference r the start of the circular arc of W words
that holds the most lanes (ties go to the shortest span, then to the lowest lane). Lanes
in the arc receive ``d = W - ((p - r) mod L)``. Lanes outside the arc and lanes without a
match go out of sync.

A lane that joins while a reference exists searches for its match. With the offset
``o = (p - r) mod L`` taken in the range ``-L/2`` to ``L/2 - 1``, the lane is accepted when
``|o| <= W`` and receives ``d = W - o``. Otherwise, or without a match within
``L + W`` forwards, it goes out of sync and tries again after it rejoins the mask. When
no lane is aligned any more, the reference is dropped and the next alignment is an
initial one.

The generator address of output word ``n`` is ``g = (n - W - r) mod L``, common to all
lanes. A lane's compare starts at the first output word with ``g = 0`` after its delay
is set, and the lane is in sync from then.

Forwards are counted modulo L from the first forward after RUN is set, and r in
ALIGN_STATUS uses this count. The arc is ``[p, p + W]`` inclusive with candidate starts
at the recorded positions. A lane that joins while the initial window is open waits
for the reference and then aligns as a rejoining lane. The aligned output lags the
forwards by eight words, because every lane reads its delay line at ``d + 8``. The
words and mismatch bits of lanes that are not in sync are zero at the aligned output,
so a record's content does not depend on them. The reference is dropped when no lane
is in FILL or IN_SYNC and when RUN is cleared. An elastic-buffer overflow also takes
the lane out of sync.

Compare and counters
--------------------

Every in-sync lane compares its output word with its expected word. The counters are
listed in the following table. They are 32 bits wide and saturate, except
WORDS_COMPARED, which is 48 bits wide.

================ ============================================================
Counter          Increment
================ ============================================================
BIT_ERRORS       data bits that differ (32 per word at most)
WORD_ERRORS      words in which any of the 36 bits differs
BLOCK_ERRORS     blocks (``g / 4``) with a mismatched word, counted at ``g mod 4 = 3``
WORDS_COMPARED   words compared
HEADER_ERRORS    blocks popped with HDR_ERR, any lane state after block lock
SKP_DELETED      SKP ordered sets deleted
ALIGN_MISSES     periodic alignment checks missed
SYNC_LOSSES      transitions out of IN_SYNC
EB_MAX_FILL      largest elastic-buffer fill since the last clear
================ ============================================================

A SNAPSHOT in cycle s holds the events of output words before s, and a COUNTER_CLEAR
in cycle s keeps the events from s on, so a snapshot and a clear written together lose
no event. SYNC_LOSSES counts every exit from IN_SYNC, RUN cleared included.
EB_MAX_FILL restarts from the current fill when cleared.

Every L words an in-sync lane checks its alignment block at ``g = 0 .. 3``. The check
misses when more than 16 data bits differ or word 0 lacks BLOCK_START. Two misses in a
row take the lane out of sync, which recovers a lane whose content has shifted (an SKP
missed, a clock gap too short to detect). At a bit error rate of 1e-4 a miss needs more
than 16 errors in 128 bits, which does not occur, so bit errors are counted without loss
of alignment.

Lane states
===========

Every lane has one of the states in the following table. A lane that is enabled and
not IN_SYNC is out of sync.

===== ========== ==============================================================
Code  State      Condition
===== ========== ==============================================================
0     DISABLED   lane not enabled in LANE_ENABLE
1     NO_CLOCK   group clock lost, or the group domain in reset
2     HUNT       receiver not locked
3     WAIT_JOIN  locked, outside the active mask
4     SEARCH     in the mask, looking for the alignment block
5     FILL       delay set, waiting for generator address 0
6     IN_SYNC    comparing
===== ========== ==============================================================

A lane leaves IN_SYNC when its group clock is lost, when it loses block lock, when it
starves in the mask, when it falls behind by the lateness limit, or when it fails its
periodic check. The other lanes keep forwarding. A returning lane relocks, joins the
mask level with the running lanes and realigns against the running reference, with no
reset outside its own group.

Trace, triggers and records
===========================

This section specifies the trace unit, which is not built yet.

The trace buffer holds 2,048 entries of 612 bits (68 DP16KD in 2,048 x 9 mode): the
sixteen 36-bit lane slices and 36 bits of cycle data. In aligned mode an entry is
written only for a valid output word, so the 2,048 entries always hold at least 2,048
output words and the largest aligned record (1,800 words) fits whatever the lane rates
and stalls. In raw spy mode an entry is written on every core cycle (40.96 µs), the
cycle data carries one pop bit per lane, and the window is defined in entries.

Triggers come from the external input, a register write, or internal events (lane
mismatch, lane out of sync, ordered-set match). The trigger number counts every trigger.
A trigger that arrives while the trace is busy is rejected and counted. The trace is
busy from an accepted trigger until its record has drained and then P fresh output
words have been written, where P is the programmed pre-trigger length. The trace source
(aligned or raw) changes only at re-arm. Raw records are taken on every Nth accepted
trigger (programmable), so raw mode runs at a reduced trigger rate.

An aligned record holds the P output words before the trigger word and a programmed
number after it. Its payload is capped at 1,800 output words, and a record that reaches
the cap carries the truncation flag.

Record format
-------------

A record is a header, a payload and a trailer of 32-bit words stored little-endian. The
header is listed in the following table.

===== ================================================================================
Word  Content
===== ================================================================================
0     [15:0] magic ``4D52``, [23:16] format version (1), [31:24] type (1 aligned, 2 raw)
1     trigger number
2     [7:0] trigger source (1 external, 2 register, 3 mismatch, 4 out of sync,
      5 ordered-set match), [8] truncated
3     trigger word index (aligned: output word; raw: entry)
4     core-cycle timestamp, low word
5     core-cycle timestamp, high word
6     [15:0] lanes in sync at the trigger, [31:16] lanes enabled
7     payload length in words
8     pre-trigger length P
9     post-trigger length
10-11 extension area, zero in version 1
===== ================================================================================

An aligned payload has 18 words per output word: the sixteen lane data words, then a
word holding BLOCK_START (bits 15:0) and OS (bits 31:16) per lane, then a word holding
the mismatch bit per lane (bits 15:0) and the cycle data (bit 16 trigger word, bit 17
output valid). A raw payload has 20 words per entry: the sixteen data words,
``{OS, BLOCK_START}``, ``{HDR_ERR, SKP}``, ``{cycle flags, pop}`` and a zero word.

The trailer is one word holding the CRC-32 of the header and payload bytes in memory
order (polynomial 04C11DB7 reflected, initial value FFFFFFFF, final inversion, the same
as IEEE 802.3).

Records are stored in a ring of 512 slots of 128 KiB in the 64 MB SDRAM. An aligned
record needs at most 12 + 1,800 x 18 + 1 = 32,413 words, within the 32,768-word slot.
A raw record of 2,048 entries needs 40,973 words and takes two slots. A slot is freed
only after the host has read it in full.

Buffer-status handshake
=======================

Four lines (``tts[3:0]``) report the buffer status to the test floor, using the states
of the trigger-throttling system described in "The CMS Tracker Readout Front End
Driver", sections II.B and III. The following table gives each state, its condition and
its code, highest priority first.

================== ======= ==================================================================
State              Code    Condition
================== ======= ==================================================================
ERROR              1100    an ERROR_FLAGS bit that needs a reset is set (elastic overflow,
                           records dropped by an SDRAM reset)
OUT-OF-SYNC        0010    RUN is set and an enabled lane is not IN_SYNC
BUSY               0100    a trigger now would be rejected (trace busy or no free record slot)
WARNING-OVERFLOW   0001    record slots in use reach WARNING_LEVEL
READY              1000    none of the above
================== ======= ==================================================================

The lines are driven from a register on the core clock and read ``0000`` while the core
is in reset, which the test floor takes as disconnected. WARNING_LEVEL counts record
slots in use, because the trace buffer holds one record at a time and says nothing
about a slow host. Until the trace and SDRAM units are built, BUSY and WARNING-OVERFLOW
cannot assert.

Clocks, resets and crossings
============================

The clock domains are listed in the following table.

========== =================================== ========== ===============================
Clock      Source                              Frequency  Logic
========== =================================== ========== ===============================
ref        pin, PLL input pad                  25 MHz     PLL 0, reset controller,
                                                          clock monitors
core       PLL 0                               50 MHz     lane path read side, trace,
                                                          registers
sdram      PLL 0                               100 MHz    SDRAM controller
host       bridge clock pin through PLL 1      100 MHz    bridge adapter
eclk (x4)  forwarded clock pin, ECLKSYNCB      300 MHz    IDDRX2F only
group (x4) CLKDIVF of eclk                     150 MHz    lane receivers, elastic buffer
                                                          write sides
========== =================================== ========== ===============================

Every pair of domains is treated as asynchronous, the two PLL 0 outputs included.

Resets
------

Each domain has its own reset, asserted asynchronously and released by a two-flop
synchronizer in its own clock. A reset controller on the reference clock, reset only at
power-on, sequences them from PLL lock, the clock monitors and soft-reset requests.

A soft reset is requested by a write to SOFT_RESET. The request is issued only after the
write's four-phase handshake has closed, so the write is never replayed, and the reset
is a self-timed pulse of 64 reference cycles. The request is a level held until the
reset controller acknowledges it. After a core soft-reset write the register file takes
no access until the reset, so an access cannot run both before and after it. An access
whose acknowledge is cut by a core reset from another source (PLL lock lost) runs again
after the release, on the reset state, because the bridge holds its request through the
reset.

A group's elastic buffers are emptied by its reset only while the lane is out of the
mask. The lane's readiness includes "buffer not in reset" and the reset lasts many core
cycles, so the controller has taken the lane out before the buffer empties. The
synchronized write pointer and lock on the read side are reset with the read side. Every crossing is reset as a unit: both
halves are held until both domains have seen the reset. No port accepts a transfer while
the logic behind it is in reset.

The following table states what a reset of each domain alone does.

======== ======================================================================================
Domain   Effect
======== ======================================================================================
core     Registers return to their defaults (RUN and LANE_ENABLE clear). Every lane leaves
         the mask, the alignment reference is dropped, live counters clear. Every group domain
         and both halves of every elastic buffer and of the register-bus crossing are reset
         with it. A host request that arrives meanwhile is held and completes after the
         reset. Pattern RAM contents are kept.
group g  The four lanes of group g go to NO_CLOCK, both halves of their elastic buffers are
         reset, their receivers hunt again after release, and they rejoin. The other twelve
         lanes are not disturbed.
host     The bridge adapter and both halves of the register-bus crossing are reset. A packet
         in progress is lost. The bridge pins accept nothing until the release.
sdram    Defined for the SDRAM controller: both halves of the record crossing are reset, a
         record in progress is abandoned at a slot boundary, and the stored records are
         dropped and counted. The controller is not built yet.
======== ======================================================================================

A clock monitor per group watches a divide-by-16 toggle of the group clock from the
reference clock. The group is lost after 64 reference cycles (2.56 µs) without a toggle
edge and present again after 32 toggle edges without such a gap. While lost, the group's
ECLKSYNCB is stopped and its CLKDIVF held in reset. When the clock is present again the
controller releases ECLKSYNCB after 8 reference cycles, CLKDIVF 8 cycles later, and the
group domain 16 cycles after that.

Clock crossings
---------------

Every crossing is listed in the following table with its method and the bound that the
routed design must meet.

.. include:: crossings.rst

Relock budget
=============

A group whose clock returns must relock and rejoin within 100 µs. The budget holds at
an injected bit error rate of 1e-4 or lower. The following table lists its parts.

=================================================== ==========
Step                                                Worst case
=================================================== ==========
Clock seen present (32 toggle edges and sync)       1.8 µs
Edge clock and divider restart (32 ref cycles)      1.3 µs
Block lock                                          30 µs
Backlog drained before the join, 24 words at 6.7/µs 3.6 µs
Alignment block found, L + W = 544 words            14.7 µs
Wait for generator address 0, one period            13.9 µs
Deskew delay line filled, 64 words                  1.7 µs
Total                                               67.0 µs
=================================================== ==========

Pins and banks
==============

The pin plan takes every pin and bank from the Trellis package database and is checked
against it by the pin-plan check. The banks are used as in the following table.

===== ====== ====== ===========================================================
Bank  Side   VCCIO  Use
===== ====== ====== ===========================================================
7     left   2.5 V  group 0: 8 data pairs and the forwarded clock pair
6     left   2.5 V  group 1
2     right  2.5 V  group 2
3     right  2.5 V  group 3
0     top    3.3 V  SDRAM data and control, reference clock
1     top    3.3 V  bridge with its clock on a PCLK pin, rest of the SDRAM data
4     bottom 3.3 V  SDRAM address and bank lines
8     bottom 3.3 V  handshake, trigger and resync inputs, remaining address lines
===== ====== ====== ===========================================================

The pin-by-pin table is generated with the constraints and is given in the interface
specification.

I/O timing budgets
==================

.. include:: budgets.rst

Verification
============

.. include:: verification.rst
