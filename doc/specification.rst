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
   occur within one of the consecutive windows of 64 headers counted from the lock, and
   the block with the eighth invalid header is not emitted. The receiver then hunts
   again from one offset past the locked one.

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
#. Lanes outside the mask pop any valid head and discard it, so they always join on
   fresh data, except a returning lane that holds its words for the join (rule 6).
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
#. A lane receives when a word has arrived within the last 8 cycles. A ready lane
   outside the mask that receives and has a word at its head joins when the emptiest
   receiving lane in the mask holds at most four words, or when no lane in the mask
   receives. While counted lanes set the anchor (below), it instead holds its words
   while its fill lies more than four words below the join target (the anchor less W),
   drains while it lies more than four above, and joins in between. The hold acts on
   the fill of the cycle before. Its head word is
   drained in the join cycle like any word outside the mask. Joins are barred for a
   few cycles after a refusal and after a win of the vote (below).
#. A lane in the mask whose level lies more than LATE_LIMIT (40 words) below the anchor,
   or more than TOP_LIMIT (96 words) below the highest level, leaves the mask (it is
   late), unless it is counted and fewer than two groups are counted. A lane also
   leaves as late when a vote of the returning groups takes its group out. Levels, the
   anchor and the vote are defined below.

The join rule looks only at receiving lanes, so that a lane which has stopped inside
the mask, and is about to starve, neither bars a returning lane nor lets one in on its
own empty buffer. The deletion pipeline model and the pin-level scenarios found both
cases.

Because data words only leave in lockstep, the content offset between any two lanes in
the mask is fixed when a lane joins and does not change across SKP sets of different
lengths.

Lateness
--------

A lane's level is its fill plus its delay ``d`` from the alignment. The fill alone
carries the word offset that a lane took when it joined, which the delay takes out
again, so the level follows only the lane's own time place. Two in-sync lanes whose
words arrive at the same time have the same level, and a lane whose words arrive k
words later has a level k lower. A lane in the mask that has no delay yet counts with
the largest delay, 2W = 64, so it can only be taken out when it is late whatever delay
it gets. A lane is counted while it receives, from the fourth cycle after its delay is
set, unless it has left the mask as late since its group last restarted. Such a lane's
words arrive more than LATE_LIMIT behind, so a delay inside the window means it was
aligned one pattern period over, and counted it would pull the anchor early.

The level of a group is the highest level of its counted lanes. With three or four
groups counted, the anchor is the second highest group level, so that no single group,
early or late, sets it. A group is aligned while a lane of it in the mask has a delay.
With two groups counted and no third group aligned, the anchor is the higher of the two
levels, because a pause only ever makes a group later, so the lower group of a pair is
the one that may be late. While a third group is aligned but not counted, and has no
lane that left the mask as late, the lower of the two counted levels is the anchor, as
with more groups counted. Groups that pause
together resume a few cycles apart, and the first of them to be counted again would
otherwise be measured against the group that ran on. The aligned groups are taken two
cycles after their lanes.

When four groups are counted and split into two pairs that do not agree (their levels
differ by more than AGREE_BAND across the pairs and by at most AGREE_BAND within each
pair), the anchor is the higher level of the lower pair if that pair holds a group that
has been aligned since before both groups of the upper pair were. An upper pair aligned
later got above the others at its join, for example aligned one pattern period over,
because a pause never raises a group, so the lower pair keeps its place. A pause shorter
than the starvation limit keeps a group aligned, so it does not change this order.

While two or more groups have been counted for at least 63 cycles, the difference of the
anchor from each counted group's level is kept for that group. When one group is
counted, the anchor is its level plus its kept difference, or its level alone when it
has none, so the anchor follows that group's drain of the common backlog and a group
left alone cannot become the reference for the groups that return. While fewer than two
groups are counted, no counted lane is late, because a lone group's own pauses stall
every forward and do not move its level, and only the returning groups can show that it
is late (vote, below). Aligned lanes that are not counted, such as those that left as
late and realigned one pattern period over, are still tested, so their pauses cannot
grow the lone group's backlog. The kept differences are dropped when no lane of the mask
is aligned and when a vote wins.

While no lane is counted, the lanes of the mask without a delay that receive stand in
for the counted lanes. While no lane of the mask is aligned, as in the initial window,
they take their common term, so the rule compares their raw fills. At RUN every lane
joins on fresh data, so their fills differ only by the change of their time skew since.
While a lane of the mask is aligned, as when a group paused just before the apply or
pauses while it alone is aligned, a stand-in takes its fill alone, the level of the
smallest delay that it can receive. An unaligned group then sets the anchor over an
aligned one only when the aligned one is late whatever delay the unaligned lanes
receive (review row Z4). The stand-in is kept there, because while every aligned lane
pauses it is the only bound on the backlog of the searching lanes. Levels
are sampled and reduced through registers, so a test acts on fills three cycles old, and
a rejoining lane's compare starts only after its first test, so a lane that is late at
once never shows IN_SYNC.

When a group pauses for less than the starvation limit, forwarding stalls while its
buffers are empty, and the other lanes keep the words that arrived meanwhile. The paused
lanes then arrive later than before, so their level drops against the others by the
words of the pause, and it never recovers while they stay in the mask. Repeated pauses
add up until the group lies more than LATE_LIMIT below the anchor and leaves. The other
lanes then drain at the rate of the rates table below. The group joins again at the
join target, so its offset shows its whole lateness, and it realigns only when that
lateness modulo L lies within W, one pattern period over (a 3 µs pause, 111 words at
L = 128, lands 17 words early in ``tb_case2_group_pause_3us``). Otherwise it stays out
of sync and tries again at every rejoin.

A returning lane that joined level with the emptiest lane of the mask would be paired
with whatever paces the mask, a group that is late but not yet out, or one that joined
that way itself, and its offset would move by that lateness, step after step. At the
join target its delay comes out as W plus its own level less the anchor, so its offset
depends only on its place against the anchor group, within the specification's skew,
as at the initial alignment. Without a late group the target lies within the pacing
lanes' fill of the old rule.

The limits follow from the jitter of a level. A buffer may hold an SKP set of up to 6
words, the write-pointer crossing and word rate add 3 and pacing by the emptiest lane
2, so a sampled level lies up to 11 words above the lane's time place. The following
table gives the limits.

============== ======= ==========================================================
Limit          Words   Derivation
============== ======= ==========================================================
LATE_LIMIT     40      skew limit 16, two samples 11, 3 cycles of sampling 3,
                       10 spare
TOP_LIMIT      96      a group aligned one period over, up to W (32) early, the
                       skew limit and a swing across it (48), jitter 11, 5 spare
Join target    anchor  a lane within the skew limit of the anchor group lands at
               - W     an offset within ±27 words
AGREE_BAND     27      skew limit 16, jitter of one sampled level 11
============== ======= ==========================================================

Lanes within the specification's skew of 16 words are therefore never late. A group
leaves when its pauses have added 40 words of lateness against the anchor, less its
lead over the anchor group before them, which is 24 words or more past the
specification's skew limit for a group that started within it.

Vote of the returning groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A returning lane whose alignment block lies outside the window is refused, and its match
offset ``o`` then shows where its group lies against the anchor. With the delay
``W - o`` that it would receive, its level would be its fill plus ``W - o``. That level
less the anchor, both of the refusal cycle, is kept as the vote ``u`` of the lane's
group, the latest refusal of the group replacing an earlier one. Because ``o`` is known
only modulo L, so is the vote. It is reduced into ``-L/2`` to ``L/2 - 1`` by one period
per cycle and counts only once it lies there. A vote is dropped when a lane of its
group is aligned in the mask, when no lane of its group is ready (the group restarts),
when the reference is dropped and when a vote wins. No vote is taken
from a lane that has left the mask as late, from a group with a counted lane, or while
no lane is counted.

Two groups agree when their places differ by at most AGREE_BAND (27 words). The place
of a counted group is its level less the anchor, and the place of a voting group is its
vote. Where a vote is compared, with another vote or with a counted group's place, the
difference is taken modulo L, so two votes of +60 and -52 at L = 128 agree. For that
compare the places are reduced into ``-L/2`` to ``L/2 - 1`` in two register stages.
The anchor's cluster is the set of counted groups whose place lies within AGREE_BAND of
zero, or the one counted group when only one is counted. A vote's cluster
is the set of voting groups that agree with that vote and of counted groups outside the
anchor's cluster that agree with it, so a counted group that agrees with both counts for
the anchor only. A vote's cluster wins when it holds more groups than the anchor's
cluster, or as many groups when its vote lies above the anchor (``u > 0``) and it holds a
counted group, unless a group of the anchor's cluster has been aligned in the mask
longer than every counted group of the vote's cluster. Such a counted group got above
the anchor at its own join, as a pair aligned one pattern period over does, because a
pause never raises a group. The order of alignment is the one that the senior pair
uses. When several votes win in one cycle, the vote of the lowest-numbered group is
taken. Otherwise the anchor stays, as in a tie of two against two with no counted
group on the higher side.

A win takes every counted group outside the winning cluster out of the mask as late,
with all of its lanes in the mask, and drops every vote and every kept difference. When
the winning cluster holds a counted group, the anchor then follows from the counted
groups that remain. Otherwise no lane of the mask is aligned any more, the reference is
dropped, and the next alignment is an initial one, whose largest arc holds the lanes of
the winning cluster. A win also restarts the 63 cycles after which differences are
kept, so none is taken from the groups that it takes out. The vote compares places up
to eight cycles old, and a win takes its lanes out in one cycle.

The anchor and the join target follow the counted groups that remain five cycles after
the win, through the leaves, the group levels and the anchor. No lane joins the mask in
those five cycles. The lanes of a refused group do not join in the ten cycles after the
group's latest refusal either, which is the longest time from a refusal to its win (the
vote kept in 2 cycles, reduced in up to 7 at L = 128, and the cluster flags in 1).
Without the two bars the refused lanes would rejoin at the old target before the win
acts and search once more at the offset that the win rejects, and a group taken out
would rejoin at a target taken from its own level (review row Q5).

Convergence
~~~~~~~~~~~

Let every group clock run from time t0 on, and let the largest set of groups that agree
with each other lie within the specification's skew (16 words, content positions
modulo L). These are the in-spec groups, and the other groups are late or early past
the skew limit. No group restarts after t0, so no mark of a lane that left as late is
cleared except by a dropped reference.

#. Every counted level is the content position that arrived less the content position
   that was output, in one frame for all lanes, so in-spec groups that are counted
   agree within the skew limit and the jitter of one level (16 + 11 = 27 words), and
   none of them is late against an anchor that an in-spec group sets.
#. While the anchor's cluster holds an in-spec group, the anchor lies within 27 words
   of every in-spec group's place. A returning in-spec lane then holds to the join
   target and lands at an offset within ±27 words, inside W, and is accepted at its
   first search.
#. Otherwise an in-spec group that is not counted is either accepted, and counted
   from then on, or refused at its first search, and then it votes. The in-spec votes
   and the counted in-spec groups agree with each other, so their cluster holds every
   in-spec group. When the in-spec groups outnumber every other cluster, it holds more
   groups than the anchor's cluster and wins at the refusal of the last in-spec group
   that must vote. On a tie of two against two it wins only with a counted in-spec
   group above the anchor that has been aligned longer than every group of the
   anchor's cluster. That covers two groups that fell behind by pauses while an
   on-time group aligned before both held its place, because pauses do not change the
   order of alignment. Among four
   counted groups split two against two, both pairs are largest sets, and the anchor stays with the pair aligned longer (the
   incumbent), or with the upper pair when both have been aligned as long.
#. After the win the anchor lies in the in-spec cluster, and case 2 holds. When the
   reference is dropped instead, the in-spec lanes lie within one arc of W at the
   initial alignment and outnumber the lanes of every other arc, because their groups
   outnumber every other cluster.
#. A group outside the in-spec cluster cannot undo the win, because its cluster holds
   fewer groups, and a group that was taken out gives no vote until the reference is
   dropped.

A tie of two against two in which the higher pair holds no counted group keeps the
incumbent anchor, so the two refused groups stay out even when they are the ones on
time, as when two groups alone in the mask fall behind together while the two others
are lost. The same holds when the higher pair's counted group rejoined after either
group of the lower pair was aligned and the lower pair then fell behind by pauses
(review row Z1).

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

The following table derives the largest fill of a lane in the mask.

=============================================================== ========
Contribution                                                    Words
=============================================================== ========
Content skew, 64 symbols                                        16
Starvation stall, 32 idle cycles and 5 of crossing and decision 28
SKP deletion stalls, 6 words on each of 16 lanes in turn        71
Join threshold                                                  4
Pipeline, crossing and word burst                               5
Total                                                           124
=============================================================== ========

The table holds while every lane in the mask lies within the specification's skew.
When a group pauses, the lateness rule bounds the fill instead. A lane m then holds at
most the fill of the emptiest lane p, plus the difference of their delays, plus the
level spread that the rule allows, which TOP_LIMIT bounds whatever the anchor does.
The following table derives it.

=============================================================== ========
Contribution                                                    Words
=============================================================== ========
Emptiest lane: SKP deletion stalls, join threshold, pipeline    80
Delay difference, at most 2W                                    64
Level spread below the highest level                            96
Spread added while the test acts, 3 cycles                      3
Total                                                           243
=============================================================== ========

With one or two groups late the spread stays within LATE_LIMIT of the anchor and the
anchor group's own skew, about 70 words, so the fill stays near 214 words. The
512-word buffer leaves a margin of 269 words against the larger bound. The fill is
reported per lane (``EB_MAX_FILL``). A write into a full buffer is dropped and the lane
goes out of sync. ERROR_FLAGS bit 1 is set only for a lane enabled in LANE_ENABLE, because a
disabled lane carries no traffic that the host asked for and must not raise ERROR on the
handshake.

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

The generator address of output word ``n`` is ``g = (n - 8 - W - r) mod L``, common to
all lanes. A rejoining lane's compare starts at the first output word with ``g = 0``
after its delay is set and its first level comparison is done (section on lateness). The
lanes of an initial alignment start at the first output word with ``g mod 4 = 0`` once
the forward count has reached ``p_first + L + 2W + 8`` (arming, section on the relock
budget). A lane is in sync from its first compared word.

Forwards are counted modulo L from the first forward after RUN is set, and r in
ALIGN_STATUS uses this count. The arc is ``[p, p + W]`` inclusive with candidate starts
at the recorded positions. A lane that joins while the initial window is open waits
for the reference and then aligns as a rejoining lane. The aligned output lags the
forwards by eight words, because every lane reads its delay line at ``d + 8``. The
words and mismatch bits of lanes that are not in sync are zero at the aligned output,
so a record's content does not depend on them. The reference is dropped when no lane
is in FILL or IN_SYNC and when RUN is cleared. An elastic-buffer overflow also takes
the lane out of sync.

SKP flag
--------

A lane in the mask counts the SKP words of a set that it deletes. The count starts at
the set's first word (SKP with BLOCK_START) when that word is deleted in the mask, and
SKP words deleted while no count is started are not counted, so a set whose first word
was drained outside the mask is never measured. The lane's next forward carries the SKP
tag (bit 34) into the deskew RAM when a count is started, and the count is then kept as
the lane's set length and cleared. The count is three bits wide and stops at 7, and it
is cleared while the lane is outside the mask. No forwarded word carries the SKP tag
otherwise, because SKP words are deleted, so the tag marks exactly the first word of
the lane after each set deleted whole. The compare leaves bit 34 out (WORD_ERRORS and
the mismatch bit take the other 35 bits), and the kept length is read when the flagged
word leaves the delay line, at most ``2W + 8 = 72`` forwards later. The aligned output
word carries the tag cleared, as every forwarded word did before, so the flag reaches
only the stamps. The lane's next set is at least 128 blocks
(512 words) away, so the kept length is still that of the flagged word's set.

Compare and counters
--------------------

Every in-sync lane compares its output word with its expected word. The counters are
listed in the following table. They are 32 bits wide and saturate, except
WORDS_COMPARED, which is 48 bits wide.

================ ============================================================
Counter          Increment
================ ============================================================
BIT_ERRORS       data bits that differ (32 per word at most)
WORD_ERRORS      words in which any bit but the SKP tag (bit 34) differs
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
5     FILL       delay set, waiting for the first compared word
6     IN_SYNC    comparing
===== ========== ==============================================================

A lane leaves IN_SYNC when its group clock is lost, when it loses block lock, when it
starves in the mask, or when it fails its periodic check. The other lanes keep
forwarding. A returning lane relocks, joins the mask on fresh data and realigns against
the running reference, with no reset outside its own group.

Trace, triggers and records
===========================

The trace unit runs on the core clock. It writes the lane path's output into a trace
buffer, accepts one trigger at a time, and then drains the window around the trigger as
a record into the record crossing towards the SDRAM.

Trace buffer
------------

The trace buffer holds 2,048 entries of 612 bits (68 DP16KD in 2,048 x 9 mode): the
sixteen 36-bit lane slices and 36 bits of cycle data. Each window is written in one of
two sources, chosen at re-arm.

========= ======================================= ========================================
Source    Entry written                           Lane slice, cycle data
========= ======================================= ========================================
aligned   once per valid output word              aligned lane word (zero for a lane not in
                                                  sync), [15:0] mismatch, [16] trigger,
                                                  [17] output valid
raw       on every core cycle (40.96 us in all)   word each lane's elastic buffer popped
                                                  in that cycle, [15:0] pop, [16] trigger,
                                                  [17] output valid
========= ======================================= ========================================

Because an aligned entry is written only for a valid output word, the 2,048 entries
always hold at least 2,048 output words and the largest aligned record fits whatever
the lane rates and stalls. A raw slice holds the popped word with its tags, SKP and
discarded words included, so each lane's stream before deletion can be rebuilt from the
pop bits. The slice of a lane that did not pop in the cycle is zero. Cycle data bits
35:18 are zero.

Window and states
-----------------

The pre-trigger length P and the post-trigger length Q count output words (aligned) or
entries (raw). A window holds P entries, the trigger entry and up to Q entries after it.
The trace unit has the states in the following table.

==== ======== =============================================================================
Code State    Behaviour
==== ======== =============================================================================
0    IDLE     ARM clear, nothing written
1    REFILL   entries written, triggers rejected, ARMED after P fresh entries
2    ARMED    entries written, a trigger is accepted when a record slot is free
3    POST     entries written until Q' entries follow the trigger entry, or the window closes
4    DRAIN    writes stopped, the window is read out as a record, triggers rejected
==== ======== =============================================================================

Setting ARM latches the trace configuration (TRIGGER_ENABLE, TRIGGER_LANES, SKP_LANES,
PRE_TRIGGER, POST_TRIGGER, RAW_EVERY, OS_MATCH_VALUE, OS_MATCH_MASK), chooses the source and enters
REFILL. The end of every drain is a re-arm: the configuration is latched again, the
source chosen again and REFILL entered, so a window never holds an entry older than the
previous record. Clearing ARM stops acceptance at once. A window already triggered
completes its record, and the unit then goes to IDLE.

An aligned window takes an entry only for a valid output word, and output words stop
for good when RUN is cleared or every lane has left the mask. A window in POST
therefore closes when 256 consecutive core cycles pass without an entry, counted from
the acceptance of its trigger or from its last entry. It is drained at once as a
record with the closed flag, so every accepted trigger still gives a record with its
trigger number, as the test floor expects of a readout (see "The CMS Tracker Readout
Front End Driver", section II.B). A raw window writes an entry on every cycle and never
closes this way.

The bound is twice the clock monitor's loss time of 64 reference cycles (128 core
cycles). With the mask not empty, forwarding stalls for longer than the starvation
limit of 32 cycles only when no lane of the mask receives, that is when every group in
it has stopped. Such a stop either ends within the loss time and the output words
resume, or the groups are declared lost and their lanes leave until they relock, which
takes over 10 µs. An output gap inside a window is therefore either shorter than about
140 core cycles or longer than the bound, and the content of a closed record depends
only on the traffic. A closed record leaves the trace 5.12 µs after its last entry.

A window in REFILL waits for P fresh output words without a bound. While RUN is clear
or the mask is empty, the trace stays in REFILL and rejects every trigger, and the
handshake shows BUSY, or OUT-OF-SYNC while RUN is set.

The unit counts the triggers accepted since the last raw window or the last core reset.
The next window is raw when RAW_EVERY (N) is not zero and this count has reached N - 1,
so with a fixed N every N-th accepted trigger takes a raw record and raw mode runs at a
reduced trigger rate. A raw window that is abandoned still counts as accepted.

The window bounds are derived from the registers in a pipeline of four core cycles, so
a re-arm takes a register value written at least four cycles before it. Register
accesses through the register-bus crossing are further apart than that.

An aligned window is capped at 1,800 entries and a raw window at 2,048. At re-arm P is
limited to 1,799 (aligned) or 2,047 (raw), and the post-trigger length becomes
Q' = min(Q, cap - 1 - P). A window with Q' below Q carries the truncation flag.

Triggers
--------

Triggers come from the sources in the following table. A source counts only while its
TRIGGER_ENABLE bit is set and ARM is set. The internal sources 3 to 5 look at the lanes
selected by TRIGGER_LANES, and source 6 at the lanes selected by SKP_LANES.

==== =============== ==================================================== =================
Code Source          Condition                                            Trigger entry
==== =============== ==================================================== =================
1    external        rising edge of ``trig_in``, synchronized             next entry
2    register        TRACE_CONTROL bit 2 written with one                 next entry
3    mismatch        output word with a mismatch bit of a selected lane   that word
4    out of sync     a selected lane leaves IN_SYNC                       next entry
5    ordered-set     output word of a selected lane with BLOCK_START and  that word
     match           OS set whose data equals OS_MATCH_VALUE in the bits
                     set in OS_MATCH_MASK
6    SKP length      output word whose SKP stamp of a lane selected by    that word
                     SKP_LANES is loaded with the changed flag set
==== =============== ==================================================== =================

A trigger whose entry is the next entry marks the first entry written after the cycle in
which the trigger is seen (the next valid output word in aligned mode, the next core
cycle in raw mode). In one cycle at most one trigger is taken, the lowest source code
first. The trigger number counts every trigger, accepted or rejected, from one after a
core reset or a resynchronization. A trigger is accepted in ARMED when the free record
slots cover the record (one slot for an aligned record, one or two for a raw record),
and is rejected and counted otherwise. The trace is therefore busy from an accepted trigger until its
record has drained and then P fresh entries have been written. While ARM is clear no
trigger is counted, so the trace is not busy in IDLE. ``trig_in`` must stay high and low
for at least 60 ns each.

Source 4 is taken from the lane state ahead of the compare pipeline, so the lane's last
compared words can still appear in the trigger entry and the two entries after it, and
header word 6 then counts the lane in sync.

A rising edge of ``resync_in`` (synchronized, at least 60 ns high and low) restarts the
trigger number, the rejected-trigger count, the output-word index and the entry index at
zero. A window in REFILL or ARMED restarts its refill. A window already triggered
completes with the numbers it was accepted with. A trigger seen in the cycle of the
resynchronization is counted as the first of the new numbering and is rejected.

The output-word index counts valid output words from the setting of RUN (the first
output word is 0), and the entry index counts core cycles from the same point. A record
gives the output-word index (aligned) or the entry index (raw) of its trigger entry.

SKP stamps
----------

SKP ordered sets never reach the aligned output, so each lane keeps a stamp of its
latest SKP set instead. The stamp is taken at the aligned output, in the core clock,
from the SKP flag of the lane's word (section on the SKP flag) and the set length kept
with it. Its timebase is the output-word index, and its resolution is one output word
of four symbols. A record gives each stamp as its age in output words before the
record's table, which depends only on the traffic and the alignment.

Each lane holds a stamp (index, set length, changed, valid) and apart from it a
reference length with its own valid bit, against which the next set is compared. At
every valid output word both are updated as the following table gives. Between output
words neither changes.

================================ ==========================================================
Lane at the output word          Stamp and reference
================================ ==========================================================
not in sync                      both cleared (not valid)
in sync, word without SKP flag   both kept
in sync, word with SKP flag      stamp: index of this output word, the kept set length,
                                 valid, and changed when the reference is valid and differs
                                 from the set length; reference: the set length, valid
================================ ==========================================================

The stamp is also cleared when the output-word index restarts (RUN set, core reset,
resynchronization), so a stamp always counts in the current numbering. The reference is
kept across a resynchronization, so a change of length just after it still fires, and it
is cleared by a core reset and whenever its lane is not in sync. The first set after a
lane enters IN_SYNC therefore only sets the reference of its lane, and from the second
set on each set is compared with the same lane's previous one.

The following table gives the outcome of the cases that meet at a stamp.

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
first set after block lock, relock or a join    not stamped while the lane is not in sync;
                                                the first set flagged in IN_SYNC is the
                                                reference, with no change
set whose first word was drained outside the    not measured and not flagged; the next set
mask (a join inside a set)                      is the first one stamped
set with one bit error, taken as SKP            stamped with its true length, because one
                                                error changes neither the SKP tag nor the
                                                SKP_END position
set that the receiver does not take as SKP      forwarded as data and not stamped; the next
                                                set is compared with the last stamped one,
                                                while the lane stays in sync
lane disabled, out of sync or in a group whose  stamp and reference cleared at the first
clock is lost                                   output word, no trigger
first set after that group's clock returns      reference only, as after a relock
resynchronization                               stamps cleared, references kept
changes on several lanes at one output word     one trigger; every lane's changed flag is
                                                in the record's stamp table
change while ARM is clear                       stamp updated, no trigger counted
change while ARM is set and the trace is in     trigger counted and rejected, as for any
REFILL, POST or DRAIN                           source
change within a window already triggered        rejected; the window's table is that of its
                                                trigger entry, and a later record shows the
                                                set while it is still the lane's latest
change at the same output word as another       one trigger, the lowest source code, so
source                                          source 6 yields to every other source
=============================================== ===========================================

The trigger entry of source 6 is the output word that carries the changed set's flag,
that is the first word of the lane after the set. In a raw window it is the entry of the
cycle in which that output word is written, as for sources 3 and 5. In an aligned record
of source 6 the changed lane's stamp therefore has age 0.

Each record carries the stamps of the sixteen lanes as a table in header words 12 to 27
(record format below). The table is taken with the trigger entry and holds every stamp
loaded up to and including the output words of the trigger entry's cycle. A window that
closes before its trigger entry has its table from the cycle in which its trigger was
accepted. No output word is written between that cycle and the close, so the table is
the same as at the close. A stamp is valid in the table only for a lane in sync at the
trigger entry (header word 6).

Header word 11 gives the output-word count at the table (the index of the next output
word), which depends on clock phases as word 3 does. The table gives each valid stamp's
age, the number of output words between the stamped word and the last output word
before word 11, computed in the drain as ``(word 11 - 1 - index) mod 2^16`` from the
low 16 bits of the index. The stamped word's own index is word 11 less one less the age,
modulo 2^32. In an aligned record of a window that did not close early, the last output
word is the trigger entry, so an age is counted back from word 3. The age is exact while
it is below 65,536 output words. PCIe sends an SKP set every 370 to 375 blocks (about
1,500 words), and a stamp is cleared when its lane leaves IN_SYNC, so an older valid
stamp needs a sender that stops sending SKP sets while its lane stays in sync.

Record format
-------------

A record is a header, a payload and a trailer of 32-bit words stored little-endian. The
header of format version 2 has 28 words, listed in the following table.

===== ================================================================================
Word  Content
===== ================================================================================
0     [15:0] magic ``4D52``, [23:16] format version (2), [31:24] type (1 aligned, 2 raw)
1     trigger number
2     [7:0] trigger source (codes above), [8] truncated, [9] closed before its end
3     trigger entry index (aligned: output-word index, raw: entry index)
4     core-cycle timestamp of the trigger entry, low word (CYCLES counter)
5     core-cycle timestamp, high word
6     [15:0] lanes in sync at the trigger entry, [31:16] lanes enabled
7     payload length in words
8     pre-trigger length P of the window (after the limit)
9     post-trigger length Q' of the window
10    [7:0] header length in words (28), [31:8] zero
11    output-word count at the SKP stamp table (index of the next output word)
12-27 SKP stamp of lane 0 to 15: [15:0] age in output words, [18:16] set length in
      words, [19] changed, [20] valid, [31:21] zero; zero when not valid
===== ================================================================================

Format version 1 had a 12-word header with words 10 and 11 zero and the payload from
word 12. Words 0 to 9 keep their place and meaning in version 2, and the payload starts
at the word that word 10 gives. A version 1 reader must refuse a record whose version
field is not 1, since it would take the stamp table as payload. The RECORD chunk flags
frame records without their length, so the host's framing does not change.

An aligned payload has 18 words per entry: the sixteen lane data words, then a word
holding BLOCK_START (bits 15:0) and OS (bits 31:16) per lane, then a word holding the
mismatch bit per lane (bits 15:0) and the cycle data (bit 16 trigger entry, bit 17
output valid). A raw payload has 20 words per entry: the sixteen data words, ``{OS,
BLOCK_START}``, ``{HDR_ERR, SKP}``, ``{cycle flags, pop}`` (bit 16 trigger entry, bit 17
output valid) and a zero word. In aligned records a lane with a nonzero slice or
mismatch bit is in sync at that entry. A lane in sync whose word is zero without
BLOCK_START or OS and matches shows as a lane out of sync does, and header word 6 gives
the lanes in sync at the trigger entry. HDR_ERR and SKP are not kept in aligned records,
because SKP words are never forwarded and the compare counts header errors.

The record of a closed window holds the P entries before the trigger entry and every
entry written after them, and the payload length gives their number times 18. Words 8
and 9 still give P and Q'. A window that closes before its trigger entry has no entry
with the trigger bit. Its word 3 then holds the output-word index that the trigger entry
would have had, words 4 and 5 the CYCLES value of the cycle in which the trigger was
accepted, word 6 no lane in sync, so every stamp is zero, and word 11 the output-word
count of that cycle. With P = 0 such a record has no payload (29 words). The truncated and closed flags can both be set.

The trailer is one word holding the CRC-32 of the header and payload bytes in memory
order (polynomial 04C11DB7 reflected, initial value FFFFFFFF, final inversion, the same
as IEEE 802.3). The CRC is computed in the drain, one word per cycle, so it depends only
on the record's words and not on the clock phases.

An aligned record needs at most 28 + 1,800 x 18 + 1 = 32,429 words, within the
32,768-word slot (339 words spare). A raw record of e entries needs 29 + 20 e words, one
slot up to e = 1,636 and two slots above (40,989 words at 2,048 entries, within the
65,536 words of two slots).

Drain rate
----------

The drain emits one word per core cycle while the record crossing takes it, so a record
leaves at up to 200 MB/s. A full aligned record drains in 32,429 cycles (649 us). Words
enter the crossing in order, the header first.

While the record crossing is in reset, the trace offers no word and rejects every
trigger. A window in POST or DRAIN is abandoned and the unit stays in DRAIN until the
crossing leaves reset, then re-arms. The crossing counts the abandoned record as
dropped.

SDRAM ring
==========

The SDRAM controller runs on the SDRAM clock (100 MHz). It writes records from the
record crossing into a ring of 512 slots of 128 KiB in the 64 MB SDRAM and reads them
back in order into the stream crossing towards the bridge.

Part and geometry
-----------------

The assumed part is a 64 MB, 32-bit single data rate SDRAM with four banks of 8,192 rows
of 512 columns. The controller uses the datasheet figures in the following table, all
assumed (A) until the board's part is fixed. The testbench's SDRAM model checks every
one of them.

====================================== ================ ========
Parameter                              Value            Cycles
====================================== ================ ========
CAS latency                            3                3
Active to read or write, tRCD          15 ns            2
Precharge to active, tRP               15 ns            2
Active to precharge, tRAS              42 ns to 100 us  5
Active to active, same bank, tRC       60 ns            6
Active to active, other bank, tRRD     12 ns            2
Write recovery, tWR                    15 ns            2
Refresh cycle, tRFC                    70 ns            7
Mode register set to command, tMRD     2 cycles         2
Refresh interval, tREFI                7.8 us           781
Power-up wait before the first command 200 us           20,000
====================================== ================ ========

Cycles are of the 10 ns SDRAM clock, rounded up. The refresh interval covers 8,192 rows
in 64 ms.

The mode register is programmed with CAS latency 3, sequential bursts of 8 and burst
writes (value ``033``). After every SDRAM-domain reset the controller waits 200 us with CKE
high and the device deselected, precharges all banks, issues eight auto-refresh commands
and sets the mode register. Until then it sends no record word, and SDRAM_READY
(TRACE_STATUS bit 5) stays clear, so the trace sees no free slot. While the SDRAM domain
is in reset, CKE is low and the device is deselected from the first SDRAM clock edge of
the reset, because the pin registers have no reset. If PLL 0 loses lock and its SDRAM
output stops, the pins keep their last values.

Ring and slots
--------------

Slot s occupies word addresses ``s x 32,768`` to ``s x 32,768 + 32,767``. A record
starts at a slot boundary and takes one or two consecutive slots. A record becomes
readable once its last word is in the SDRAM, so the host never reads a slot that is
being written. A slot is freed only after the host has read its record in full, that is
after the last word of the record has been taken at the bridge pins.

The trace reserves the slots of a record when it accepts the trigger, and a trigger is
accepted only when the free slots cover the record. SLOTS_IN_USE counts reserved slots
that are not yet freed. With 512 slots in use every trigger is rejected and the
handshake shows BUSY until the host frees a slot.

Address map
-----------

A word address ``w`` (24 bits, slot in bits 23:15) maps to the SDRAM as in the following
table. Consecutive 512-word rows of a record go to consecutive banks, so the write
stream and the read stream, which are at unrelated offsets, use different banks three
times in four.

======= =========== =================================
Field   Bits of w   Use
======= =========== =================================
column  8:0         A[8:0] of READ and WRITE
bank    10:9        BA
row     23:11       A[12:0] of ACTIVE
======= =========== =================================

The slot table (one block RAM) holds, for each slot at which a record starts, the
record's length in words and its slot count. It is written when the record commits and
read when the record is read and when it is freed.

Bursts
------

Writes and reads go in bursts of 64 words (256 bytes), eight READ or WRITE commands of
eight words within one row, without auto-precharge. Rows stay open. A burst to a bank
whose open row differs precharges that bank first and activates the row. A write burst
starts when 64 words of the record crossing are waiting or the end of the record is in
the crossing. It stops after the record's last word, and the rest of its last
eight-word command is masked with DQM. A read burst starts when the stream crossing has
room for 128 words, and words past the record's end are not passed on. When both are
waiting, write and read bursts alternate.

A refresh is requested every 700 cycles and is issued at the next burst boundary,
after a precharge of all banks. The longest burst with its row change is under 81
cycles, so two refreshes are never more than 781 cycles (tREFI) apart.

Bus turnaround
--------------

A WRITE follows the last READ by at least 13 cycles, which leaves two idle cycles on
DQ after the last read word. A READ follows the last WRITE by at least 8 cycles. A
bank is precharged no earlier than 5 cycles after its ACTIVE (tRAS), 9 cycles after a
WRITE (tWR after the last word) and 8 cycles after a READ.

Record words and slot counts
----------------------------

The record crossing carries 36-bit words: bits 31:0 the record word, bit 32 the last
word, bit 33 the first word, and bits 35:34 on the first word the number of slots that
the trace reserved (1 or 2). The record is written into exactly that many slots. Words
past the reserved slots are dropped up to the record's last word, so the trace must
reserve ``ceil(words / 32,768)`` slots. A record commits, and becomes readable, after
the burst that wrote its last word.

Slot accounting
---------------

The SDRAM domain owns the count of committed slots and records that are not yet freed.
It sends them to the core domain, with the slots and records committed since the record
crossing left reset and the records freed and dropped since the last report, as a
snapshot held through a request and acknowledge handshake. The core domain adds the
slots that it has reserved since the crossing left reset and that are not yet
committed. SLOTS_IN_USE is that sum, and the free slots are 512 less the sum. Both read
0 until the first snapshot after a reset of either domain arrives and the SDRAM is
initialized, so no trigger is accepted meanwhile.

Read capture
------------

The SDRAM clock pin is driven through an output DDR cell that inverts it, so commands
and write data leave their I/O registers half a period before the SDRAM's rising edge.
Read data are captured by the input registers on the SDRAM clock itself. A READ that
leaves the controller in cycle ``c`` gives its first word at the input register's output
in cycle ``c + 5`` and the following words in the cycles after (CAPTURE_LATENCY). The
timing is in the I/O timing budgets. A testbench model of the SDRAM without pin delays
must therefore see the commands one cycle after they leave the I/O registers, as
``c + 2``, and drive read data from the edge after its CAS latency minus one.

Reset of the record path
------------------------

An SDRAM-domain reset resets both halves of the record crossing and of the stream
crossing. The stored records are dropped and counted in RECORDS_DROP together with a
record in progress, and ERROR_FLAGS bit 4 is set, so the handshake shows ERROR until the
host clears it. The trace abandons a record in progress and re-arms, and the next record
starts at slot 0. The bridge adapter completes the chunk whose header the bridge has
taken and drops every other word of the cut record that it holds (see the record stream
section). A host-domain reset resets both halves of the stream crossing. The
record being sent is sent again from its first word after the release, and no record is
dropped. A core-domain reset resets the trace and both halves of the record crossing. A
record in progress is dropped and counted, and the stored records are kept.

A record counts as in progress from the acceptance of its trigger until it commits. On
an SDRAM reset the core domain counts the dropped records from its last snapshot of the
ring: records stored plus records reserved and not yet committed. On a core reset the
SDRAM domain counts the records whose reservation it has seen and that have not
committed, abandons the record it is writing, and reports the count once the crossing
has left reset, so RECORDS_DROP reads that count after the core reset. From the record
stop until the record crossing has left reset the trace accepts no trigger, and it
abandons its record in the first cycle of the stop.

The count of records taken at the bridge pins crosses to the SDRAM domain through its
own event crossing, which only an SDRAM-domain reset resets. A record completed just
before a host-domain reset is therefore freed and not sent again. While the stream
crossing is in reset the controller keeps its read position at the oldest unfreed
record, and after the release it sends every unfreed record again in order.

Two races are left open. A reservation made within 220 ns of a core reset (the stop
lead and three core cycles) may not reach the SDRAM domain before it stops on the record
stop, and is then not counted. A record whose last word
was taken at the bridge pins within the SDRAM race window before an SDRAM reset, or
whose last chunk the adapter completes after the reset, may be counted as dropped
although the host received it. It is then left out of RECORDS_READ, so that no record is counted
both read and dropped. The record ring model (see the protocol models) checks these
rules with every order of arrival across the three clocks.

The SDRAM race lasts as long as the freeing of a taken record takes to reach the core
domain's counts. The core captures no snapshot once its copy of the record stop has
risen, which is at most the stop lead before the SDRAM reset clears the ring status and
its handshake. A free that the core has not captured by then is lost with the snapshot
that carries it, and the core counts the record as stored. The following table gives the longest path from the host clock edge at
which the last word is taken at the pins to the core's capture of the free, which is
the SDRAM race window. Every synchronizer is taken to sample one cycle late for phase,
and the first stage of each of the four synchronizer passes to settle one cycle late,
as it can in the device.

======================================================== ====== ====== ==== ====
Step                                                     Clock  Cycles Late ns
======================================================== ====== ====== ==== ====
Record-done pulse to the Gray count                      host   1      0    10
Gray count synchronizer                                  SDRAM  2      1    30
Event, pending free, slot table read, freed count        SDRAM  6      0    60
Slot table busy with a read lookup                       SDRAM  2      0    20
Snapshot just ahead of the free, request and acknowledge core   3      1    80
Acknowledge synchronizer and next snapshot               SDRAM  3      1    40
Request synchronizer and capture of the next snapshot    core   3      1    80
Stop lead, no capture after the core's stop copy rises   ref    4      0    160
Total                                                                       480
======================================================== ====== ====== ==== ====

The testbench's synchronizers never settle late, so a simulation reaches at most the
path without the four late cycles (60 ns shorter), while the checker takes the whole
window. The shortest path, with the next snapshot taken in the cycle after the free, is
about 130 ns, and the core's stop copy rises at least 100 ns before the reset, so a
record taken less than about 230 ns before the reset is always counted as dropped.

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
about a slow host.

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
A lock loss of PLL 0 resets the core, SDRAM and group domains. A lock loss of PLL 1
(the bridge clock) resets the host domain and also the core, because the register-bus
crossing needs both of its clocks to leave reset as a unit. A PLL 0 loss leaves the
host domain running, so the bridge holds a request through it.

Each synchronizer drives a reset tree of registered leaves in its own clock instead of
one net, because the core reset alone reached some 16,000 flip-flops. A leaf is asserted
with its synchronizer and released one clock later, so the units fed from one
synchronizer still leave reset together, and every unit of a domain leaves reset in the
same cycle relative to the others as before. Synthesis keeps the leaves apart. The
leaves are listed in the following table.

=================================== ======== ======================================================
Synchronizer                        Clock    Leaves
=================================== ======== ======================================================
core                                core     register file, trace, record store, handshake,
                                             status synchronizers, lane-path glue, deletion
                                             controller, alignment controller, each deskew lane
                                             (24)
register-bus crossing, core side    core     the crossing's core half (1)
record crossing, core side          core     the crossing's core half (1)
group g                             group g  each lane's receiver and buffer write side (4)
buffer read side of group g         core     each lane's buffer read side (4)
=================================== ======== ======================================================

A lane's receiver and buffer write side share one leaf because they exchange words from
the first cycle after release. Registers whose every reader is qualified by a valid
(the trace entry, the forwarded and raw words of the lane path) have no reset.

A soft reset is requested by a write to SOFT_RESET. The request is issued only after the
write's four-phase handshake has closed, so the write is never replayed, and the reset
is a self-timed pulse of 64 reference cycles that starts after the stop lead (section
"Stop flags"). The request is a level held until the
reset controller acknowledges it. After a core soft-reset write the register file takes
no access until the reset, so an access cannot run both before and after it. An access
whose acknowledge is cut by a core reset from another source (PLL 0 lock lost) runs again
after the release, on the reset state, because the bridge holds its request through the
reset.

A soft reset of the host domain must not cut the answer to its own write, which may wait
in the bridge adapter for as long as the bridge holds ``usb_txe_n`` high. The reset
controller therefore raises a pending level towards the adapter instead of starting the
pulse. The adapter stops reading the bridge at the end of the packet being received,
answers every packet it has taken, completes a record chunk in progress and then raises
a ready level. When the reset controller sees ready it clears pending, and the
host-domain pulse starts after the stop lead. Both levels cross through two-flop synchronizers and are held until the
host-domain reset, which also clears ready. A PLL 0 lock loss keeps pending, and the
pulse starts once both PLLs are locked again, because the adapter stays held off until
its own reset. A PLL 1 lock loss resets the host domain itself, which is the reset that
was pending, so it clears pending and no further host pulse follows the relock. The
answer to the SOFT_RESET write may then be lost. The wait has no time limit. A request that
arrives during that lead or while the host pulse runs is merged into it. The core, SDRAM
and group domains selected by the same write do not wait for the adapter.

A group's elastic buffers are emptied by its reset only while its lanes are out of the
mask. The group's stop flag, which a lane's readiness includes, leads the reset of the
buffer read sides (section "Stop flags"). The synchronized write pointer and lock on the
read side are reset with the read side. Every crossing is reset as a unit: both halves
are held until both domains have seen the reset. No port accepts a transfer while the
logic behind it is in reset.

The following table states what a reset of each domain alone does.

======== ======================================================================================
Domain   Effect
======== ======================================================================================
core     Registers return to their defaults (RUN and LANE_ENABLE clear). Every lane leaves
         the mask, the alignment reference is dropped, live counters clear. Every group domain
         and both halves of every elastic buffer and of the register-bus crossing are reset
         with it. A host request that arrives meanwhile is held and completes after the
         reset. Pattern RAM contents are kept. The trace and both halves of the record
         crossing are reset, a record in progress is dropped and counted, and the records
         already stored in the SDRAM are kept and read out.
group g  The four lanes of group g go to NO_CLOCK, both halves of their elastic buffers are
         reset, their receivers hunt again after release, and they rejoin. The other twelve
         lanes are not disturbed.
host     The bridge adapter and both halves of the register-bus crossing and of the stream
         crossing are reset. A soft reset loses no packet and no chunk. A reset from lost
         PLL lock loses a packet in progress. The record being sent is sent again from its
         first word after the release. The bridge pins accept nothing until the release.
sdram    Both halves of the record crossing and the stream crossing are reset, the stored
         records and a record in progress are dropped and counted, and ERROR_FLAGS bit 4
         is set. The controller runs its power-up sequence again.
======== ======================================================================================

A clock monitor per group watches a divide-by-16 toggle of the group clock from the
reference clock. The group is lost after 64 reference cycles (2.56 µs) without a toggle
edge and present again after 32 toggle edges without such a gap. A group that is lost
or soft reset first raises its stop flag for 3 reference cycles with its front end
running, and is then halted. A lost group's ECLKSYNCB is stopped and its CLKDIVF held in reset for 8 reference cycles and then let
go, so that the monitor can see the clock return, while the group domain stays in
reset. When the clock is present again the
controller releases the CLKDIVF and IDDRX2F resets after 16 reference cycles and the
group domain after 32. The edge clock starts only after the divider and the gearing
have left reset (4 reference cycles later in the ECP5 front end), so that they all
start on the same edge.

Stop flags
----------

A reset request clears the registers of a crossing half asynchronously, at a moment that
only routed delay places against the clock of the logic that reads them. A register of a
running domain that took such outputs, directly or through logic, could load a mix of
old and cleared bits. The reset controller therefore raises a stop flag 4 reference
cycles (160 ns) before each such reset and releases both in the same cycle. Every reader
synchronizes the flag in its own clock, on its own domain's reset, and treats the
crossing as down from then on, so the clear changes nothing that it takes.

A two-flop synchronizer presents the flag at most three of its cycles after the flag
reaches its first stage, one of them for a first stage that settles late. The core clock
is the slowest reader (20 ns), so the flag acts within 60 ns, and its registered
consequences (``lane_ready``, then the active mask) within 100 ns. The reset must come at
least one reader cycle later, at 120 ns. The lead of 160 ns leaves 40 ns for the routed
delay of the flag from its reference-clock flop to the synchronizer, which the crossing
list bounds at 20 ns. The routed delay of the reset net only makes the reset later. A
simulation check in the reset controller stops a run in which a crossing reset, or a
group halt, follows its stop flag by fewer cycles.

The following table lists the resets with their flags and readers. The names are those
of ``capture_core`` and its units.

============================== =============== ======================== ==============================================
Reset                          Stop flag       Reader's copy, clock     The reader from the stop on
============================== =============== ======================== ==============================================
buffer read sides of group     ``group_stop``  ``group_stop_core``,     the four lanes' ``lane_ready`` is low, so they
``g`` (``eb_rd_rst_n``,                        core                     are out of the mask
``lane_read_rst_n``)
record crossing                ``record_stop`` ``record_stop_core``,    the trace sees ``rec_abort`` and no
(``rst_record``)                               core                     ``rec_ready``, and the ring status captures
                                                                        and acknowledges no snapshot
record crossing                ``record_stop`` ``record_stop_sdram``,   the controller sees the record crossing down
(``rst_record``)                               SDRAM                    and idle, and the ring status raises no
                                                                        ``snapshot_take``
stream crossing and STREAM     ``stream_stop`` ``stream_stop_sdram``,   the controller sees the stream crossing down
synchronizer (``rst_stream``)                  SDRAM
stream crossing and STREAM     ``stream_stop`` ``flush_req``, host      the adapter takes no stream word, starts no
synchronizer (``rst_stream``)                  (bridge adapter)         chunk and ignores STREAM
============================== =============== ======================== ==============================================

A group reset comes from a SOFT_RESET group bit, from the loss of the group clock, from a
core soft reset or from a PLL loss. The first two raise ``group_stop`` and reset the
group 4 cycles later. A lost clock also takes the lanes out through the group's present
level, which falls 6 cycles before the reset. A core soft reset or a PLL loss resets the
core domain at the same reference edge as the read sides, so every register that reads
the buffers (the lane-path glue, the deletion and alignment controllers, the deskew
lanes) is cleared with them and keeps no partial update.

A soft reset of the core, SDRAM or host domain starts its pulse after the lead, so the
domain is reset together with its crossings. A PLL loss resets the domains of that PLL
at once and the record and stream crossings after the lead, because the other PLL's
domain still reads them (the SDRAM domain after a PLL 1 loss, the host domain after a
PLL 0 loss). During that lead a crossing half may take a partial update from its own
domain's reset, but no running reader looks at it, and its own reset then clears it.

The remaining registers that read a half under reset take one bit each into one flop:
the SDRAM controller's reservation event, the crossings' out-of-reset levels through
their synchronizers and a buffer overflow pulse into ERROR_FLAGS. A clear near a clock
edge only decides whether that single event is seen. The register-bus crossing has no
stop flag. A core soft reset leaves no acknowledge in flight there, because the
SOFT_RESET write's handshake has closed and the register file takes no access until the
reset, and a host reset or a PLL 1 loss resets the bridge adapter with it. A PLL 0 loss
resets its host half at once under the running adapter, which can then take ``host_ack``
and ``host_rdata`` partly cleared. The core clock is already out of lock before the loss
is seen, so the answer to an access in flight at a PLL 0 loss is not defined in any
case.

Clock crossings
---------------

Every crossing is listed in the following table with its method and the bound that the
routed design must meet. The routed check reads the worst path of each pair of clocks
that nextpnr reports and holds it to the tightest bound of the pair's crossings, so it
judges pairs of clocks, and each crossing of a pair through the pair's worst path.

.. include:: crossings.rst

The elastic buffers and the record and stream crossings are built on one dual-clock FIFO
cell. It holds a 512-word RAM behind its wrapper cell, binary and Gray write and read
pointers, a two-flop synchronizer for each Gray pointer, and a two-entry look-ahead
queue after the RAM's registered read with at most one read in flight. In both uses
the full flag is taken against the read pointer of two write cycles before, so it can
stay set two cycles too long but never lets a write through early. The two settings
of the cell are given in the following table.

======================= ================================ ================================
Setting                 Elastic buffer                   Record and stream crossings
======================= ================================ ================================
Full flag               512 words, registered compares   511 words, from the registered
                        of the next Gray pointers        binary used count
Used count              none                             write side, registered
Write pointer, read     decoded from the synchronizer    decoded into a register, one
side                                                     core or SDRAM cycle later
Head seen by the reader look-ahead queue                 three-register output queue
                                                         fed by a registered take
Fill seen by the reader words written less words popped  words in the RAM, the
                                                         look-ahead and output queues
======================= ================================ ================================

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
Hold to the join target, 271 words at 36.9/µs        7.3 µs
Alignment block found, L + W = 544 words            14.7 µs
Wait for generator address 0, one period            13.9 µs
Deskew delay line filled, 64 words                  1.7 µs
Total                                               70.7 µs
=================================================== ==========

A returning lane holds until its fill reaches the join target, which is at most the
fill bound plus the largest delay, less W and the join threshold (243 + 64 - 32 - 4 =
271 words).

When the anchor lies outside the in-spec cluster, the last in-spec group to vote is
refused once and then realigns. The win either keeps a counted group of the winning
cluster, and the refused lanes rejoin at its target, or it drops the reference, and the
lanes align in an initial window. The following table gives both at L = 512, the
longest pattern. Words arrive at 36.5 per µs (the lane rate less SKP sets of 6 words
every 128 blocks) and a core cycle takes 20 ns.

========================================================= ========== ==========
Step                                                      Counted    Reference
                                                          group kept dropped
========================================================= ========== ==========
Clock seen present, restart, block lock at its 30 µs row  33.10 µs   33.10 µs
Hold to the join target, 271 words                        7.43 µs    7.43 µs
Refused search, alignment block within L = 512 words      14.03 µs   14.03 µs
Refused match seen, the block's last 3 words and 3 cycles 0.14 µs    0.14 µs
Vote kept and reduced modulo L (4 cycles at L = 512),     0.14 µs    0.14 µs
cluster flags, win and eviction (3 cycles)
Anchor and target of the counted groups left (4 cycles)   0.08 µs
Reference dropped, target released, lanes join (6 cycles)            0.12 µs
Hold to the new target, 271 words                         7.43 µs
Search and match seen, L words, 3 words and 2 cycles      14.15 µs
Level check (4 cycles)                                    0.08 µs
First g = 0, at most L + 2W + 8 = 584 words after the     16.00 µs
match
First match of any lane after the join, as above                     14.15 µs
Initial window, L forwards                                           14.03 µs
Arming, 2W + 8 = 72 words after the window                           1.97 µs
First block boundary after the arming, 3 words and        0 µs       0.14 µs
3 cycles
Stand-in case, an aligned group taken out before its      0 µs       0 µs
first count (review row Z4)
Total                                                     92.58 µs   85.25 µs
========================================================= ========== ==========

The bound of the vote path is 92.58 µs, a margin of 7.42 µs against the 100 µs, with
block lock at its 30 µs row and every other step at its worst case. The win that keeps
a counted group sets it. The join bars of the vote add no row. A refused lane can join
11 cycles after its refusal at the earliest, and the rows of the vote (7 cycles at
L = 512) and of the anchor and target (4 cycles) already count them. The bound does not
cover an in-spec group that voted earlier without a win and searches at the old target
when the last vote wins, because it is refused once more (review row Q7). The vote is
reduced by one period per cycle from at most about 800 words either way (a fill of 511
words, W and an offset of L/2 against an anchor of up to 575), which takes 2 cycles at L = 512 and 7 at L = 128. At L = 128 every row of L
words is 384 words shorter, so the bound is far lower. A drain to a lower new target
is at most LATE_LIMIT and the jitter of a level (51 words at 13.1 words per µs), which
ends before the hold of the table.

The lanes of an initial alignment start comparing at the first output word with
``g mod 4 = 0`` after the reference is applied and the forward count has reached
``p_first + L + 2W + 8`` (arming). The count is of forwards, not of output words,
which trail it by 8. Every lane's recorded match lies within L forwards of the first
match, and a lane reads its delay line ``d + 8 <= 2W + 8`` words back, so from the
arming every lane reads words forwarded after its own match, never a word written
before it joined. The arc search and the apply take 71 core cycles (1.42 µs), and
arming waits for whichever of the two ends later. Starting at a block boundary instead
of at ``g = 0`` saves up to one pattern period (14.03 µs at L = 512). A rejoining lane
still starts at ``g = 0``, which is the readout of its own match when its level check
comes first, and one period later otherwise.

The stand-in case costs nothing in the bound. With the stand-in at its fill while a lane
of the mask is aligned (section on lateness), a searching group cannot take an aligned
group out as late before its first count, so the aligned lanes of an initial alignment
stay and no second initial alignment follows. Without that rule a pause of about 0.5 µs
just before the apply costs one more initial alignment, about 30 µs at L = 512.

Pins and banks
==============

The pin plan takes every pin and bank from the Trellis package database and is checked
against it by the pin-plan check. The banks are used as in the following table.

===== ====== ====== ===========================================================
Bank  Side   VCCIO  Use
===== ====== ====== ===========================================================
7     left   2.5 V  group 0: the forwarded clock pair and 7 data pairs
6     left   2.5 V  group 1, and data pair 7 of group 0
2     right  2.5 V  group 2: the forwarded clock pair and 7 data pairs
3     right  2.5 V  group 3, and data pair 23 of group 2
0     top    3.3 V  SDRAM clock, command, masks and data bits 19:0, reference
                    clock on a PLL input pad
1     top    3.3 V  bridge with its clock on a PLL input pad, SDRAM data bits
                    31:20
4     bottom 3.3 V  SDRAM bank lines and address bits 11:0
8     bottom 3.3 V  handshake, trigger and resync inputs, SDRAM address bit 12
===== ====== ====== ===========================================================

The pin-by-pin table is generated with the constraints and is given in the interface
specification. The placement rules and the pin counts of each bank are in the hand-off
plans, section "Pin and bank plan".

Floorplan
=========

The placer is free everywhere except for the RAMs of the trace buffer and the elastic
buffers and the logic of the bridge adapter. The 68 trace blocks are bound
to fixed sites by a pre-place script of the implementation flow, because the placer put
them in the two middle RAM rows under the lane hub, and the 612-bit write and read paths
then crossed the most congested area of the die. The LFE5U-85F has four RAM rows of 52
sites each, at Y22, Y46, Y70 and Y82. The sites are given in the following table.

============ ===================== ====== =====================================================
Region       Sites                 Blocks Reason
============ ===================== ====== =====================================================
trace, row 1 Y82, X4 to X120       52     bottom row, the farthest from the lane hub (X41 to
                                          X72, Y48 to Y58)
trace, row 2 Y70, X87 to X120      16     right end of the next row, clear of the hub's
                                          columns
buffers,     Y46, first free sites 4      beside the pins of group 0 (bank 7, Y11 to Y50)
group 0      from the left
buffers,     Y70, first free sites 4      beside the pins of group 1 (bank 6, Y53 to Y86)
group 1      from the left
buffers,     Y46, first free sites 4      beside the pins of group 2 (bank 2, Y11 to Y50)
group 2      from the right
buffers,     Y70, first free sites 4      beside the pins of group 3 (bank 3), left of the
group 3      left of X87                  trace blocks
bridge       X96 to X124, Y1 to    logic  under the bridge pins of bank 1 (Y0), close to the
adapter      Y12                   cells  strobes' registers and the data pins' pads
============ ===================== ====== =====================================================

Blocks are bound in slice order, so a lane's four 9-bit slices are neighbours. Each
lane's elastic buffer RAM is bound to the row beside its group's pins, at the group's
edge of the die, because left free the group 3 buffers went to the left half and pulled
their group-clock write logic across the hub. The other 36 blocks (delay lines, expected
streams, record path) are placed freely in rows Y22, Y46 and Y70.

The bridge adapter's logic cells are constrained to a region under its pins. They are
the cells named ``u_bridge.`` and those that synthesis named after the bridge pins'
nets (``usb_`` and ``u_usb_``). Left free, they spread from X71 to X110 and Y2 to Y39,
and with the elastic buffers bound the adapter's paths into the pins' registers took
10.5 to 11.5 ns of the host clock's 10 ns, 8 ns of it routing. The data and ``usb_wr_n``
pins leave one LUT behind the ``usb_txe_n`` input register, and the region keeps those
17 LUTs near the pads (bridge budget). The region is reserved for the adapter, and every
other logic cell is constrained to the rest of the die. The annealing refinement of
nextpnr 0.11 tests the region of the cell it moves but not that of the cell it
displaces, so a region shared with other logic loses most of its own cells. A cell that
a slice-internal path (carry, wide multiplexer, LUT to flip-flop, distributed RAM write
port) ties to an adapter cell is placed with the adapter, because nextpnr may pack the
two as one cluster.

The place-and-route script fails a run in which a bound RAM is not at its site, a trace
block is outside its rows, an elastic buffer RAM is outside its group's row or side, an
adapter cell lies outside the bridge region or any other logic cell lies inside it. The
floorplan script records the sites and the adapter's cells for this check.

Besides the reset tree, the counter clear and snapshot strobes leave one flop per lane
in the register file, all in the same cycle, because a single strobe net reached 4,512
counter flops across the hub.

I/O timing budgets
==================

.. include:: budgets.rst

Verification
============

.. include:: verification.rst
