..
   ============================================================================
   protocol_models.rst : Rumur models of the deletion pipeline and lane join
   ============================================================================

######################################
Protocol Models
######################################

.. sectnum::

Deletion pipeline model
=======================

``formal/deletion_pipeline.m`` follows the deletion decision, the level pipeline, the
anchor and the vote of the lateness rule and the join rule cycle by cycle for three
lanes, one per group, the smallest size at which the anchor of three groups (the second
highest group level) differs from the highest and the lowest. One firing of its clock
rule is one core cycle. The group-clock write side is folded into the same step, and
the first synchronizer stage samples a write at that edge. A write that misses the edge looks the same to the read side as a write one cycle
later, so the model does not branch on it.

Structure
---------

Every register of the read side and of the controller is in the model. The following
table lists them per lane.

======================== ================================================================
Register                 Model
======================== ================================================================
RAM                      96 words, an SKP flag each; a data word read from it takes its
                         sequence number from the data words written after it
Write pointer sync       two stages (``seen1``, ``seen2``); a word is visible to the read
                         side two edges after its write
RAM read                 registered, one cycle; at most one read in flight
Look-ahead queue         head and next; a read is issued when queued + in flight - pop
                         is below 2 and the synchronized write pointer differs from the
                         read pointer; a pop frees the head in the same cycle
rd_fill                  synchronized words in the RAM + queued + in flight
Active mask              one bit per lane, lane_ready taken in the same cycle
Arrival counter          cycles since the synchronized write pointer last moved
No-data counter          cycles without data at the head while another lane in the mask
                         holds data (the backstop)
Join hold                registered, from the previous cycle's fill and target
Left late                set when the lane leaves as late, cleared with lane_ready or
                         when no lane of the mask is aligned
referred, term, age      aligned flag, delay term (2W without a delay), cycles since the
                         delay was set
Level samples            three stages (sample, delayed, aged) of fill + term
Leaf, group level        leaf of a counted lane (or of a stand-in lane, its fill alone
                         while a lane of the mask is aligned), group level one cycle
                         later
Counted, registered      the lane's counted flag of the previous cycle (counted_q)
Kept difference          anchor less the group level, signed, and its valid flag
Refusal level            fill + W - o of the refusal cycle, and refusal_q
Vote                     the group's vote ``u``, signed, and its valid flag; reduced by
                         L at every edge while outside -L/2 to L/2 - 1
Place                    group level less the anchor, and its valid flag
Reduced place            place_coarse (steps of 8L and 4L) and place_wrapped (steps of
                         2L and L), each with its valid flag
Cluster flags            anchor member, member counted, voter, vote above the anchor,
                         agreement of the vote with every vote and every reduced place
Evict                    set for one cycle by a win, takes the lane out as late
Group eligible           aligned in the mask and not marked late, one cycle later
======================== ================================================================

The following table lists the shared registers.

======================== ================================================================
Register                 Model
======================== ================================================================
none_counted             no counted_q set (not a register)
anchor_counted           none_counted one cycle later
period, far_band         the constants L and L - AGREE_BAND, since L is fixed
Anchor, anchor valid     from the group levels by the rule below
Several                  two or more group levels nonzero when the anchor was set
Pair age                 cycles of two or more counted groups, scaled to 7
Highest level, group     top_level and top_group
Win, quiet count         vote_won, and vote_quiet, which bars a win for 3 cycles after one
Join target              anchor - W clamped at 0, and its valid flag
======================== ================================================================

A lane's content lag counts the write slots in which it wrote no data word, less those
of every lane. The initial alignment takes the arc of W words that holds the most
searching lanes, and a rejoining lane takes its delay from its content offset to any
aligned lane, modulo L. Pointers are kept relative to the read pointer, so states that
differ only by rotation are stored once. Words that are not held anywhere, kept
differences, refusal levels, votes and places without their valid flag, the target
without its valid flag and counters of lanes outside the mask are undefined. Kept
differences are also undefined when the next edge overwrites them without reading them
(pair age reached and two group levels nonzero). A place reaches a vote's agreement
three edges after it is registered, through the two reduction stages. A place is
therefore undefined while no lane searches, no refusal is kept and no vote is valid, a
coarse place while no refusal is kept and no vote is valid, and a reduced place while
no vote is valid. The cluster flags of a group are undefined while it is not a voter.
No win can read any of them then, so none of this changes a run.

Rule
----

The model follows the lateness rule and the vote as built in the deletion controller
(``rtl/lane/deletion_controller.sv``) of commit dcc9db7, at the scale below. Where the
specification's text and the RTL differ, the model takes the RTL. The anchor is taken
from the group levels that are nonzero, stand-in levels included, as the controller
counts them. The following table gives the anchor by their number.

=================== ==========================================================================
Group levels        Anchor
=================== ==========================================================================
three               second highest
two                 higher while at most two groups are eligible, else lower
one or none         top_level plus the kept difference of top_group, clamped at 0, when
                    anchor_counted and that group has a difference kept, else the highest
                    level (0 with none)
=================== ==========================================================================

top_level and top_group are the highest group level and its group of the previous
cycle, so the lone anchor trails the group level by one cycle. A group is eligible when
its lane was aligned in the mask and not marked late in the previous cycle, so with
three groups the pair anchor is the lower level while all three are eligible. This
keeps a group that is counted again first after a common pause from being measured
against a group that ran on. In every cycle in which
two or more group levels are nonzero, anchor_counted is high and the pair age has
reached 7, the difference of the new anchor from each nonzero group level is kept, and
the differences of the other groups are dropped. All are dropped when no lane of the
mask is aligned and in the cycle after a win, which also restarts the pair age. A lane
is tested for lateness while two or more group levels were nonzero in the cycle that
set the anchor, or while it was not counted in the previous cycle. The counted lanes of
a lone group are therefore never late.

A refused lane that has not left the mask as late sets its group's refusal level to
fill + W - o in the refusal cycle. At the next edge the refusal is kept (refusal_q)
when its group is not counted and anchor_counted is high, and at the edge after that
the vote ``u`` is the refusal level less the anchor of that cycle. While the vote lies
outside -L/2 to L/2 - 1 it is reduced by L at every edge, and the group is a voter
from the edge after it lies inside. A vote is dropped while its group is counted, while
its lane_ready is low, when its lane is aligned in the mask, when no lane of the mask
is aligned and in the cycle after a win. A place is the group level less the anchor,
both registered, and it is reduced into -L/2 to L/2 - 1 in two further register
stages. Every cluster flag is registered from the votes and places of the cycle
before. A counted group is a member of the anchor's cluster when its place lies within
AGREE_BAND of zero or when fewer than two group levels were nonzero as the anchor was
set. A vote's cluster holds the votes that agree with it and the counted groups
outside the anchor's cluster whose reduced place agrees with it. A vote and a reduced
place, or two votes, agree when their difference d satisfies -AGREE_BAND <= d <= AGREE_BAND,
d >= L - AGREE_BAND or d <= -(L - AGREE_BAND), which is agreement modulo L because both
lie in -L/2 to L/2 - 1. A vote wins when its cluster holds more groups than the
anchor's cluster, or as many when the vote is above zero, it holds a counted group and
no group of the anchor's cluster has been aligned in the mask longer than every
counted group of the vote's cluster. anchor_counted must be high and no win may have
come in the 3 cycles before. A win sets the evict flag of every counted group that
disagrees with the winning vote, and those lanes leave as late at the next edge. The
controller takes the lowest-numbered of several winning votes. The model's groups are
symmetric, so it asserts instead that two winning votes take out the same groups.

The seniority test of a tie from above (the incumbent term of the controller's win) is
not in the model, and neither are the join order registers that it reads
(aligned_before and older). A tie with a counted group needs the vote, a counted group
outside the anchor's cluster and two groups in the anchor's cluster. A group cannot
vote and be in the anchor's cluster in the same cycle, because the vote is dropped and
the place is set from the same cycle's group_counted. Three groups can therefore reach
such a tie only when the voting group counts as its own helper through its stale
reduced place (case DP9, below). The model asserts that no voter's cluster ties the
anchor's cluster while it holds a counted group, and no run has reached one. The
following table gives, for each part of the rule as now built, where it is in the
model.

=============================================== ===========================================
Part of the rule                                In the model
=============================================== ===========================================
Tie from above refused for an incumbent group   left out, no such tie (assertion)
Vote reduced by L per cycle, voter once reduced as built; votes lie in -146 to 147, so
                                                the reduction takes up to two edges
period and far_band registers                   constants, because L does not change in a
                                                run
place_coarse and place_wrapped                  as built; places lie in -131 to 131, so the
                                                step of 8L never acts
Votes and places compared modulo L              as built
group_eligible and the pair anchor              as built
none_counted from counted_q                     as built, with no change to a run
Initial alignment armed at 2W + 8 words         void, the model has no arming (the search
(arm_reached)                                   for the alignment block is left out); the
                                                testbench's arming monitor checks it
Compare of an initial alignment from the first  void, the model has no compare
block boundary after the arming
Stand-in at its fill alone while a lane of the  as built
mask is aligned
Joins barred for 5 cycles after a win and for   as built, with the bar after a refusal
10 cycles after a group's refusal               scaled to 5 cycles (2 for the kept vote,
                                                up to 2 reductions and 1 for the flags)
=============================================== ===========================================

Runs, traffic and scaling
-------------------------

Every running lane writes exactly one word in each window of two core cycles, so the
read side is twice as fast as the write side. SKP sets of 2 words are sent on every
running lane at once. The model is checked in six kinds of run, each on its own to
stay within the time limit. What each kind leaves out is listed in the verification
document, section on protocol models.

====== ================================================================================
Kind   Events
====== ================================================================================
0      one fault: an input stops (its words are lost), two inputs stop together, or
       lane_ready drops on a running lane; resuming, the group reset and lane_ready
       rising are free. One lane starts at the skew band, the others at 0.
1      one input pauses (its words are kept) any number of times, each pause ending in
       time for a word to arrive before the arrival limit, until its lane leaves the
       mask or the pauses end. Each lane starts at 0 or the skew band.
2      as kind 1, and another input may stop once, in the step in which a pause ends
       while the paused lane lags by 12 to 18 words. The stop ends the pauses, takes
       lane_ready low, and the input returns with its own skew when its group is
       reset, with lane_ready high.
3      as kind 1 with every lane starting at 0, and while the paused lane is out of
       the mask after leaving it, and before it first rejoins, both other inputs may
       stop together once, returning as in kind 2. The first of them returns at any
       cycle, and the second only while the first one's lane is counted. This is the
       run of case DP8, in which the reference is dropped and the vote acts.
4      no fault or pause. One lane starts LATE_START (24 words) behind, outside W, and
       aligns alone. The other two start at 0 or the skew band and become ready in the
       cycle in which the late lane is first counted, so both are refused and only a
       win brings them in. The late lane's lane_ready drops with the win, and it stays
       out.
5      as kind 3, with one of the other inputs stopping instead of both. Its return is
       free. This is where the kept difference follows a lone group's drain.
====== ================================================================================

The model is scaled down from the design as the following table shows.

========================== ============================== ==================================
Quantity                   Design                         Model
========================== ============================== ==================================
Lanes, groups              16, 4                          3, 3
Elastic buffer             512 words                      96 words
Write rate                 0.74 words per core cycle      0.5 words per core cycle
SKP set                    2 or 6 words                   2 words
SKP set spacing            370 blocks, at least 128       next set only when the emptiest
                                                          receiving lane holds at most 2
                                                          words and no SKP is outstanding
Arrival limit              32 cycles                      4 cycles
No-data backstop           32 cycles                      16 cycles
Receive window             8 cycles                       2 cycles
Join window, threshold     4 words                        2 words
Alignment window W         32 words                       16 words
Pattern length L           128 to 512 words               64 words
Skew at power-on           16 words                       4 words
LATE_LIMIT                 40 words                       24 words
TOP_LIMIT                  96 words                       40 words
Anchor pair age            63 cycles                      7 cycles
AGREE_BAND                 27 words                       11 words
Search before alignment    L + W forwards                 0 to 4 cycles
========================== ============================== ==================================

W and the limits keep the design's margins over the model's own level jitter, which is
set by the SKP set, the crossing and the pacing as in the design. That jitter is 7 words
(SKP set 2, crossing and word rate 3, pacing 2), so AGREE_BAND is the model's skew band
of 4 words plus 7.

Checks
------

The following table lists the checks. Assertions are evaluated in every cycle of every
run. The three progress bounds apply only after faults and pauses have ended. A healthy
lane is one whose input has never paused, so it lies within the skew band of the
others.

=========================================== ==================================================
Check                                       Form
=========================================== ==================================================
Lockstep, order, no loss or repeat          each forwarded word of a lane in the mask is the
                                            successor of its previous one
Data leaves only in a forward               a lane in the mask pops data only on a forward
No SKP word forwarded                       assertion at every forward
Look-ahead queue never overruns             assertion on every arrival of RAM data
No buffer overflow                          a write is an overflow when the RAM already
                                            holds 95 words
Fill bound                                  a healthy lane in the mask holds at most 84
                                            words
Paused lane leaves as late                  a paused lane that leaves while ready leaves by
                                            the lateness rule, and while aligned and settled
                                            it lags a healthy lane by at most 52 words
Healthy lane never late                     neither the lateness rule nor a win takes out a
                                            healthy lane
Returning lane within the window            a healthy lane that rejoins aligns with an offset
                                            within W while a healthy lane with a delay is
                                            counted
Winning votes agree                         two votes that win in one cycle take out the
                                            same groups
No tie with a counted group                 no voter's cluster holds a counted group and
                                            as many groups as the anchor's cluster
Kept difference in range                    a lone level plus its difference stays below the
                                            top of the level range
Aligned lanes agree                         every aligned lane gives a rejoining lane the
                                            same offset
Stopped lane leaves in time                 a lane whose input stopped leaves within
                                            arrival limit + 1 cycles in which another lane
                                            in the mask runs
Running lane never starved out              a lane whose input has run since its last fresh
                                            word never leaves by either counter
Returning lane joins (no exclusion)         a running, ready lane outside the mask joins
                                            within 80 cycles
No deadlock                                 a forward within 20 cycles while every input
                                            runs and is ready
Agreeing lanes aligned                      while every input runs and is ready, no lane that
                                            agrees stays out of alignment for ALIGN_WAIT
                                            cycles in a row (below)
Synchronizer never ahead of the RAM         invariant
=========================================== ==================================================

A lane agrees when its content position lies within W less the skew band (12 words)
of every healthy lane, modulo L, so it must be accepted against any reference that a
healthy lane set. The bound ALIGN_WAIT covers two rounds of leave, join and search,
because a healthy lane refused against a late lone group votes, and the round after
the win realigns it. The following table derives one round.

=============================================================== ========
Step                                                            Cycles
=============================================================== ========
A dropped or refused lane leaves the mask, alignment state idle 2
Join, the bound of the join check                               80
Alignment state follows the mask, search starts                 2
First forward after the join, the bound of the deadlock check   20
Search, 0 to SEARCH_LIMIT cycles, and the decision              5
One round                                                       109
=============================================================== ========

ALIGN_WAIT is two rounds, 218 cycles. The property is checked as a counter of
consecutive cycles with an agreeing lane out of alignment, so it bounds each stretch
but not how often a lane may drop again. Rumur's own liveness property was tried
first, as "from every state with every input running and ready, a state with every
agreeing lane aligned is reachable", added to the model of commit 3720c93. Kind 1 passed
(534,149 states, 23 s on 3 threads), while kind 0 explored its 8.4 million states and
then had 3.3 million states left unproved when the five minutes ran out. The bounded
form is also the stronger of the two, because it holds on every path, not on one.

Left out
--------

* Long SKP sets (6 words). With them, kind 0 ran past 26 million states and the five
  minutes, so the retimer's lengthened set and its 4 words of jitter are not in any
  run.
* More than one fault per run, a stop in a pause run before the paused lane lags by
  12 words or after it lags by 18 while it is still in the mask, and pauses after the
  stop. The stop is taken only in the step in which a pause ends. In kinds 2, 3 and 5 the
  stopped input returns with its group reset and lane_ready already high, so the
  orders of loss detection, reset and lane_ready are checked in kind 0 only. Kind 2
  with the stop at any step of a pause, at any lag and with the stopped group's loss
  detection, reset and lane_ready in any order ran past 21 million states in 10 minutes
  on 3 threads without an error.
* A lone group that keeps pausing after the others are lost (review finding V2). Its
  vote path is covered only from the late group's own alignment after it left (kind
  3) and from a late lane that aligns first at power-on (kind 4), not from a kept
  difference that goes stale.
* The late lane's return after a win in kind 4. Its lane_ready stays low, so kind 4
  shows that two healthy lanes vote out a lone late group and then align, and nothing
  after that.
* Ties of the highest group level. The controller's top_group is the lowest-numbered
  of the tied groups, and their kept differences can differ (kind 0 reached a tie in
  which only one of them held a difference). The model takes one of them, which
  follows one numbering of the groups and not every one.
* The lone anchor in the cycle after one with no group level. The controller's
  top_group is then group 0, and it adds group 0's kept difference to a top_level of
  0. The model's groups are symmetric, so it takes the highest level instead.
* Pauses in fault runs. Kind 0 has no late lane, so its window check covers returning
  lanes against healthy ones only.
* Lanes that share a group. A group level is the level of its one lane.
* Four groups, so the anchor of four counted groups, the senior lower pair of a split
  two against two, ties of two votes against two and the seniority test of a tie from
  above are not in the model. A refused
  lane has its own offset, while the controller takes one refused_offset for all
  lanes, so two refusals in one cycle are not modelled as the controller sees them.
* A change of the pattern length while lanes run. L is the constant 64, so the
  controller's period and far_band registers and their reset value are not modelled.
* The two-stage form of the controller with mirrored look-ahead state, and the
  Gray-code crossing itself. Only its delay is modelled.
* The search for the alignment block. A lane is aligned 0 to 4 cycles after it is in
  the mask, and the periodic check drops a lane at once when its input returns with
  lost words. The initial window is therefore far shorter than the design's L + W
  forwards, which matters after a win that drops the reference: a lane that rejoins
  after the window has closed is aligned against whatever lane opened it.
* Lanes that receive only SKP words. The backstop exists for them, but the model's
  traffic never produces one.

Lane join model
===============

``formal/lane_join.m`` covers the messages of a lane's leave and rejoin across the
group domains, the core domain with the deletion and deskew controller, the host domain
and the reset controller on the reference clock. It has two groups of one lane each,
the smallest size at which two groups' requests collide. Each rule is one step of one
domain, one synchronizer sample or one event, so every order of arrival is explored.

Structure
---------

The following table lists the agents and the signals between them.

================================ ================================================================
Agent                            Model
================================ ================================================================
Clock monitor (ref, per group)   lost when the clock is stopped, present when it runs; verdict
                                 held while the front end restarts
Reset controller (ref)           per group RUN, ABSENT, RESTART, PULSE; group reset released
                                 only when both sides of the buffer crossing are seen in reset;
                                 core and host pulses; soft-reset requests with acknowledge
Group domain                     reset (asynchronous assert, release needs the group clock),
                                 receiver HUNT or LOCKED, buffer write pointer
Buffer read side (core)          reset, synchronized lock and write pointer, read pointer
Lane controller (core)           NO_CLOCK, HUNT, WAIT_JOIN, SEARCH, IN_SYNC and the mask bit;
                                 join, alignment found, alignment failed and drop
Register-bus crossing            four-phase request and acknowledge, each half reset by core or
                                 host reset
Register file (core)             performs an access, raises a soft-reset request after the
                                 handshake closes
Bridge adapter (host)            issues a write or a soft reset of core, host or either group;
                                 holds its request until the acknowledge
================================ ================================================================

Both sides of a buffer crossing, and both halves of the register-bus crossing, assert
reset in the same step. Release is a step of each owning domain. A core reset also
resets both groups. The receiver writes one word per reset, which is enough to expose a
pointer that missed a reset.

Faults
------

One of the following faults is allowed per run: one group clock or both stopping, a
core or host reset from outside (PLL lock lost), receiver lock lost, an alignment
failure, or a soft reset of the core, the host or a group written by the host. The host
may also issue one ordinary register write. Clocks returning and every step of
recovery are free.

Checks
------

The following table lists the checks.

============================================ =================================================
Check                                        Form
============================================ =================================================
No forward while group or crossing in reset  assertion on every forward
Crossing never half reset                    invariant: the read and write sides agree on
                                             the words held
A half in reset holds no transfer            invariant on both crossings
No transfer into logic in reset              assertions: no register access while the core is
                                             in reset, no buffer write while the group is in
                                             reset
Register write not replayed                  an access runs at most once, except that an access
                                             cut by an outside core reset runs again on the
                                             reset state
No soft reset without a request              assertion on every core, host and group pulse
Unexpected messages                          a lane in SEARCH or IN_SYNC outside the mask while
                                             ready, a register access with no request pending
                                             and a restart whose monitor verdict changes are
                                             errors
Lane rejoins after faults end                liveness: both lanes reach IN_SYNC
Register access completes, no deadlock       liveness: the adapter returns to idle
============================================ =================================================

Every fault-free run of this model comes to rest with both lanes in sync, so it is
checked without Rumur's deadlock detection, and its two liveness properties cover
deadlock: a state that cannot progress fails them.

Left out
--------

* Two faults in one run, for example a core reset while a group restarts after a
  clock loss. Such a run passed 80 million states without finishing in five minutes.
* The SDRAM domain and the record crossing, which are not built.
* Timing. The 64-cycle pulses, the restart delays and the detection times are not
  modelled, only their order.
* Data beyond one word per reset, and more than one lane per group.

Decisions
=========

The models forced the following decisions. The specification states decisions 1, 2, 3,
6 and 7. Decisions 4, 5, 8 and 9 are not yet stated in it.

#. A lane leaves on arrivals, not on its head: no word arrived for 32 cycles while
   another lane in the mask receives. The head-based count stays as a backstop.
#. A lane joins only while its own words arrive and a word is at its head. The
   emptiest-lane test takes only lanes that receive, and the join is open when no lane
   in the mask receives.
#. lane_ready is taken in the decision cycle itself. A lane whose lane_ready is low
   takes no part in that cycle's forward.
#. A group's buffers are emptied by reset only while lane_ready is low and the lane is
   already out of the mask. lane_ready includes the group's stop flag, which leads the
   reset of the buffer read sides by 4 reference cycles.
#. The synchronized lock and write pointer on the read side are reset with the read
   side.
#. The reset controller releases a group reset only after it has seen both sides of
   the crossing in reset.
#. A soft-reset request is a level held until acknowledged, not a toggle, and the
   controller starts a pulse only on a request it has not yet acknowledged.
#. The request leaves the register file only after the four-phase handshake of the
   SOFT_RESET write has closed, and after a core soft-reset write the register file
   takes no access until the reset.
#. An access whose acknowledge is cut by a core reset from outside runs again after
   the release, on the reset state. The bridge holds its request through the reset.

Record ring model
=================

``formal/record_ring.m`` follows records from the trace through the record crossing,
the SDRAM ring and the stream crossing to the bridge pins, with a reset of the core,
SDRAM or host domain at any step. Every rule is one step of one domain, one
synchronizer sample or one event of the environment, so every order of arrival across
the three clocks is explored. The host can stall at any point.

Structure and scaling
---------------------

Both crossings are one-word FIFOs with toggle pointers, so a word is seen by the other
side only after a sample rule. The committed-slot and freed-slot counts leave the SDRAM
domain as Gray codes and are modelled as copies overwritten by a sample rule. The
following table lists the scaling.

=========================== ========================= ==========================
Quantity                    Design                    Model
=========================== ========================= ==========================
Record slots                512                       2
Record length               29 to 40,989 words        2 words, one slot
Records per run             any                       5
Crossing depth              512 words                 1 word
Resets per run              any                       2, any domains
=========================== ========================= ==========================

Raw records of two slots and the SDRAM's own timing are not in the model.

Properties
----------

The model checks that no record is written into a slot that is not free, that record
and stream words stay in order, that no record reaches the host twice or out of order,
that a slot is freed only after its record was sent, that the reservation is never
below the stored slots outside a reset, and that at rest every accepted record was
delivered or counted as dropped. From every state a state is reachable in which every
accepted record has left the ring. The count may include, once per SDRAM reset, a record
whose last word left the pins in the few cycles before the reset, so the model bounds
delivered plus dropped records between the accepted records and that number plus the
SDRAM resets. A core reset clears the count, so after one only the upper bound is
checked. The SDRAM reset rule fires only while at most one completed record is on its
way to the SDRAM domain, which stands for the reset pulse of 64 reference cycles being
far longer than one record at the pins.

Decisions
---------

The model found the following rules. The RTL keeps the stored slot and record counts
in the SDRAM domain and sends them to the core as a held snapshot, of which the model's
separate committed and freed counts are an abstraction.

#. The trace abandons its record in the first core cycle of the record crossing's
   stop, which leads its reset, and the crossing's core half leaves reset only after
   that (RR1).
#. While the record crossing is in reset, the trace's reservation follows the stored
   slot count, and the core half leaves reset only once the synchronized committed and
   freed counts have settled. The reset lasts 64 reference cycles, which covers the
   synchronizers (RR2).
#. The count of records taken at the pins is reset with the SDRAM domain only, not with
   the host domain, and after a host reset the fetch restarts from the oldest unfreed
   record only once every record taken before the reset has been freed. Otherwise a
   record completed just before a host reset is sent a second time (RR3).
#. The drop counter adds the reserved and not freed records once per record-crossing
   reset from a copy held through the reset, because the freed count returns to zero
   with the SDRAM (RR4).

Counterexamples
===============

The following table lists every counterexample found, the fix, and the testbench case
that covers it. The scenarios are written out in ``tests/cases/model_counterexamples.txt``.

====== ================================================ ===================================== ==========
Id     Failing case                                     Fix                                   Scenario
====== ================================================ ===================================== ==========
DP1    A stopped lane starved out while lane_ready was  The join needs a word at the head and MC1
       still high (loss not yet detected), rejoined at  words arriving (decision 2).
       once and stalled the mask again, without end.
       The running lane's buffer overflowed.
DP2    Two inputs stopped together. One lane still      Starvation on arrivals (decision 1).  MC2
       held a word, so the other starved out first and
       the second stall began only after the first
       ended. Two stalls in series overflowed the
       running lane's buffer.
DP3    A lane that stopped inside the mask, with no     The join is open when no lane in the  MC3
       other lane there receiving, barred every         mask receives (decision 2).
       returning lane until its loss was seen.
DP4    With two faults, a pause shorter than the        A lane more than LATE_LIMIT below the MC4
       starvation limit left the other lanes a          anchor or TOP_LIMIT below the highest
       backlog that never drains while the paused       level leaves as late, and a returning
       lane stays in the mask, and a later join and     lane joins at the anchor less W
       SKP set overflowed the model's buffer.           (specification, lateness).
DP7    Pauses on one lane left it 17 words late,        With two groups counted the anchor is MC8
       within LATE_LIMIT, and another input stopped.    the higher level (specification,
       With two groups counted the late lane was the    lateness).
       anchor, and the returning lane joined at its
       target, 18 words outside the window.
DP8    The paused lane left as late and both other      Rule as built: no vote is taken       none
       inputs stopped, so the reference was dropped.    against the stand-in anchor, and a
       One returned and aligned alone. In the cycle in  lone counted group is the anchor's
       which it was first counted the late lane still   cluster. Kind 3 passes at its cut
       stood in with fill + 2W, the pair anchor took    size (below).
       that level, and the late lane, refused, voted
       against it. The anchor's cluster was empty, so
       the single vote won and took out the healthy
       lane (rule text of commit e0f9708).
DP9    The DP8 sequence on the rule as built at commit  A counted group joins a vote's        tb_dp9_stale_place_own_vote
       fccddc3. The late lane's stand-in place reached  cluster only while its place is
       its own vote's agreement through the two         still valid (agree_count needs
       reduction stages two cycles after it was no      place_valid, commit b2e89b4).
       longer counted, so the late group counted as a
       counted group outside the anchor's cluster for
       its own vote, which won two against one and took
       out the healthy lane.
LJ1    The register file's soft-reset toggle was        Request held until acknowledged       MC5
       cleared by the core reset it had requested,      (decision 7).
       which the reset controller saw as a second
       request and answered with a second core reset.
LJ2    A write taken between a core soft-reset write    Accesses held after a core soft-reset MC6
       and the reset ran before the reset and again     write until the reset (decision 8).
       after it, because the reset cut its
       acknowledge while the bridge held the request.
LJ3    The same happens to any access when the core     Specified: the access runs again on   MC7
       reset comes from outside.                        the reset state (decision 9).
RR1    The record crossing's core half left reset while The core half stays in reset until    tb_trace_reset_sdram
       the trace was still draining, so the rest of the the trace has abandoned its record
       record entered the fresh crossing with no        (decision 1 of the ring model).
       reservation.
RR2    After a core reset the reservation came from a   The core half leaves reset once the   tb_trace_reset_core
       synchronized committed count that had not yet    synchronized counts have settled
       caught up, so stored slots were undercounted.    (decision 2).
RR3    A record completed at the pins just before a     The taken-record count survives a     tb_trace_reset_host
       host reset was sent again after it and reached   host reset (decision 3).
       the host twice.
RR4    The drop count read the freed count after the    Drop count from a copy held through   tb_trace_reset_sdram
       SDRAM reset had returned it to zero, so records  the reset (decision 4).
       already read were counted as dropped.
====== ================================================ ===================================== ==========

DP4 is fixed by the level rule for pauses alone. In kind 1 the paused lane leaves the
mask as late after its pauses have added up, every healthy lane stays within the fill
bound of 84 words and is never taken out, and in kind 0 every healthy lane that returns
lands within the window. DP7 is fixed by the pair rule. With two groups counted the
anchor is the higher level, so in kind 2 the returning lane holds to the healthy lane's
target and is accepted at its first search. With the anchor of a pair at the lower
level again, kind 2 fails as before (checks seen to fail, below).

DP8 was found on the rule text of commit e0f9708, in which a vote was taken against the
anchor of the refusal cycle and the anchor's cluster held only counted groups within
AGREE_BAND of zero. Kind 3 failed after 2,762,244 states. The paused lane left as late
at a lag of 24 words, both other inputs stopped and the reference was dropped. One
healthy lane returned and aligned alone. In the first cycle in which it was counted,
the late lane stood in with its fill plus 2W (33) because the registered none_counted
was still high, the pair anchor took 33 with anchor_counted already high, and the late
lane, refused, voted -39 against it. The healthy lane's place was then -16, so the
anchor's cluster was empty and the single vote won.

The model now follows the controller of ``rtl/lane/deletion_controller.sv``. The same
trace runs as follows in the controller. Cycle t is the first in which the healthy
group H is counted.

===== ================================================================================
Cycle Controller
===== ================================================================================
t     none_counted is high, so leaf of the late lane P takes fill + 2W (stand-in) and
      leaf of H its level
t+1   group_level holds both, none_counted is low and anchor_counted still low
t+2   anchor is the pair anchor from the stand-in level, anchor_counted and several are
      high, and group_level holds H only
t+3   anchor is H's own level (no kept difference is valid after the reference was
      dropped), and several is low
===== ================================================================================

A refusal in cycle r gives refusal_q only when anchor_counted(r) is high and P's group is
not counted, and the vote then takes the anchor of cycle r + 1. The earliest vote from P
is therefore taken in cycle t + 4 against the anchor of t + 3, which is H's level, so
the stand-in anchor of t + 2 never enters a vote. The place that the stand-in anchor
gives H (-16) reaches anchor_member only in cycle t + 4, with several(t + 3) low, so
H is a member whatever its place. A lone vote then ties the anchor's cluster at one
group and holds no counted group outside it, so it cannot win.

Kind 3 was cut down until it completes (below), and at commit cf1f726, on the rule of
commit 2638000, it passed, so no run of its size reached DP8 or any other failure. The
copy of kind 3 with the two rules of the DP8 rule text (a vote taken from the refusal
against the anchor of the same edge, and an anchor's cluster of counted groups within
AGREE_BAND of zero only) fails "healthy lane taken out by the lateness rule" with the
DP8 sequence: lane 2 pauses until it leaves as late, lanes 0 and 1 stop together, lane 0
returns and is aligned alone, lane 2 rejoins and is refused, and its vote takes lane 0
out. The cut therefore keeps the case. DP8 was closed there for the model's size and
kind 3's inputs, and DP9 reopened it on the rule of commit fccddc3 until the fix of
commit b2e89b4. Runs outside them (start skew,
a second return before the first returned lane is counted, four groups) are not checked.

DP9 was found when the model took in the vote reduction and the reduced places of
commit 80cc3b0. Kind 3 fails "healthy lane taken out by the lateness rule" after
217,681 states (``make model`` at commit 1ac890d). Lane 0 pauses until it leaves as
late at a lag of 24 words, lanes 1 and 2 stop together, lane 1 returns and is aligned
alone while lane 0 is dropped by the initial alignment, and lane 0 rejoins. The
following table gives the registers after each edge, from the edge at which lane 1
(H) is first counted. Lane 0 is P.

===== ================================================================================
Edge  Registers after the edge
===== ================================================================================
e     counted_q of H is set, and none_counted was still high, so P's leaf is its
      stand-in level 33 and H's leaf is 17
e+1   both group levels are set and anchor_counted is high
e+2   both groups are counted, so P's place is 33 and H's is 17, and the anchor of the
      pair is 33. In the next cycle P's search refuses it with a refusal level of -6
e+3   the refusal is kept because P is no longer counted, P's coarse place is 33, and
      the anchor is H's level (18), so several is low
e+4   P's vote is -6 - 18 = -24, and P's reduced place is -31 (33 less L)
e+5   P is a voter. Its vote agrees with itself and with its own reduced place (7 words
      apart), and P is not in the anchor's cluster, since its place was no longer
      valid at e+4. P's cluster holds two groups and the anchor's cluster one (H)
e+6   the vote has won and H's evict flag is set, so H leaves as late
===== ================================================================================

The argument above for DP8 holds for the anchor and the vote. It fails for the reduced
places, which lag the places and the anchor membership by two cycles, so a group that is
no longer counted still helps a vote for two cycles, its own vote included. A copy of
the model in which agree_count also requires the group's place to be valid in the same
cycle (place_valid in the controller, which also sets anchor_member) passes every kind.
It was run by hand at commit 1ac890d on 4 threads, with the test of ``lane[g].place``
added to that of ``lane[g].place_wrapped`` in ``n.agree_count[g]``, and is not in the
script. Kind 3 then explores 1,345,509 states in 26 s, and kinds 0, 1, 2, 4 and 5 the
same states as the model. A vote and a valid place of its own group never meet in that
form, because the vote is dropped in the cycle in which the place is set. The RTL is
unchanged, so ``make model`` fails on kind 3 until the controller takes a fix and the
model follows it.

Since commit dcc9db7 a lane without a delay stands in with its fill alone while a lane
of the mask is aligned (review row Z4). In the DP8 and DP9 sequences P's leaf in the
cycle that sets H's count is then its fill (1 where it was 33), below H's level, so the
pair anchor is H's level from the start, and the guards above are unchanged. The
model has no check that a paused lane leaves only once it is late, and it has no search
for the alignment block, so it does not reach the case of row Z4. The model with the
stand-in at fill + 2W passed every kind (``make model`` of release 1.0), so no copy of
it with a planted fault is run for that rule.

The model follows the join bars of review row Q5 in every kind. It has no check that a
lane joins at a target free of the groups that a win took out, and in kind 4 the late
lane's lane_ready stays low after the win, so it does not reach either case of row Q5.
The bars only delay joins, and every kind still passes its bounded alignment and join
checks with them.

The vote still acts where it must. In kind 4 a late lane aligns alone and two healthy
lanes are refused against it, and kind 4 passes, so their votes win and both align
within ALIGN_WAIT. The copy of kind 4 in which no vote wins fails the bounded alignment
check.

The rule has a history. A lateness rule on raw fills and a second one on fills referred
to the alignment were withdrawn, because drift within the skew limit and other seeds of
the pause scenarios took healthy lanes out. The level rule then went through
corrections after reviews, from outliers and a band hold to the anchor and the join
target, and then to the pair anchor, the kept difference and the vote that the model
now follows.

Pin-level scenario of DP9
-------------------------

``tb_dp9_stale_place_own_vote`` drives the sequence at the pins with three groups. Group
1 (lanes 4 and 5) is P and group 0 is H. Group 1 falls about 80 words behind by seven
short pauses and leaves as late, groups 0 and 2 stop, group 1 realigns alone and group 0
returns and is refused. At the pins P cannot search in the initial window as it does in
the model, because its match then lies outside H's arc, it is dropped at the apply, and
a dropped lane is not back in the mask as a stand-in six cycles later, when H is first
counted. A pause of 1.7 µs of group 1 therefore drops the reference, group 0 opens the
initial window, and a pause of 1.6 µs keeps group 1 out of the mask when the window
closes. Group 1 rejoins before group 0 is first
counted, stands in with fill + 2W, is counted with group 0 in that cycle, and its
search is refused two cycles later. The seven short pauses are tuned so that this
refusal falls in the one cycle that gives a vote while the stale reduced place is held.

The testbench's vote probe (pin-level testbench document, section on lane path
monitors) logs the cycle. The following lines come from ``make tb-case
CASE=tb_dp9_stale_place_own_vote`` at commit 12651c4.

::

    vote_probe: 132760000000 vote of group 1 (54) pending, reduced place of group 1 (0)
        left from its last count, differs, agree_count 0
    vote_probe: cycles of a pending vote with a stale reduced place 3 (agreeing 0), with
        a place not yet reduced 2

The state of DP9 is reached, a group's own vote pending while its reduced place is left
from a count that has ended, but the vote and the place do not agree, so the rule without
the fix would not count the place either, and the scenario does not show the fix at
work. The place is near zero because P was in the mask, standing in, for the four
forwards of its match before H was counted, so P's own stand-in level was already the
anchor that the place is measured from. In the model P's stand-in first appears in the
cycle that sets H's count, because the model has no match to wait for. A backlog of P
would move the vote towards the place, but in runs of the scenario with a pause of group
0 of 0.5 µs added just before the apply (``+vote_trace``, not committed), the backlog that
P gained took group 0 out as late first, against P's stand-in level, before group 0 was
counted. The scenario passes at its base seed and at seed
offsets 1000 to 6000 (``scripts/run_case.sh`` at commit 12651c4). Only the base seed
reaches the state, because the other seeds move the refusal out of its cycle.

Size of kind 3
--------------

Kind 3 of commit 2638000, in which one or both other inputs could stop, ran to the
300 s limit at about 12.1 million states on 3 threads. Two cuts of its stop rule on the
model of commit bcab387 (two inputs together only, and the stop only in the cycle after
the late lane left) reached 11.7 million each, so the stop's timing was not where the
states came from. The sources were found from a dump of 1.67 million states of the
first 240 s on one thread, counting the states that remain distinct when one field is
left out, and then from runs of cut copies to completion.

The dump showed three things. In 12 % of the states the free rule "faults end" had
ended the fault during the pauses, so no stop could follow and the run repeated one of
kind 1 (spending the fault only once the stop can no longer come cut a copy by 11 %,
rows four and eight below). The lag took the values 0 and 4 far more often than any
other, which is the start skew: with lanes at 0 and the skew band the paused lane can
be either kind of lane, which makes five distinct pairs of start and paused lane where
equal lags make one. The remaining fields that split states most (the RAM, the stale
count and the lag, each by a factor of about 1.3) carry the content and the traffic,
and the observer counters split them by about 1.1 or less. The stale count was kept
while its input was stopped or paused, although it is rewritten when the input resumes,
and the delay of a lane dropped by its returning input was kept although it is never
read. Both are now cleared.

The following table gives the cut copies of kind 3 of commit 2638000 and the two kinds
as committed. Each ran on one thread on a shared machine unless its row says otherwise,
so the times compare only roughly. "Fault spent" means that the fault ends when the stop can no longer come,
not by the free rule.

================================================================= ============ =========
Copy                                                              States       Seconds
================================================================= ============ =========
Two inputs together, the second never returns                     above 5.4 M  469, cut
As above, every lane from lag 0                                   1,193,285    114
As above, and no SKP set after the stop                           799,483      82
Two inputs together, the second returns while the first is        1,500,583    128
counted, lag 0
One or two inputs, free returns, lag 0, fault spent               above 4.9 M  379, cut
As above, two inputs together only                                above 2.7 M  202, cut
One or two inputs, the second returns while the first is          4,361,501    367
counted, lag 0, fault spent
As above, two inputs together only                                1,337,954    121
Kind 3 of commit cf1f726 (as above, with the idle fields cleared) 1,324,036    116
Kind 5 of commit cf1f726                                          3,116,776    264
Kind 3 of commit cf1f726 with free returns, on 3 threads          above 11.3 M 300, cut
Kind 3 of commit cf1f726, the second also returning while the     above 8.9 M  240, cut
first holds a vote, on 3 threads
================================================================= ============ =========

The start skew and the free return of the second stopped input were the two large
factors. Kind 3 keeps the SKP sets after the stop, because they cost only a third. The
single stops, which do not drop the reference, run on their own as kind 5 with free
returns. Note that in kind 3 a first returning lane that is refused against the late
lane is never counted, so the second stopped input does not return in that run, not
every input runs again and the progress checks do not apply to it. The vote of two
returning groups against a late group that aligned alone after the stop is therefore
not in any kind. Kind 4 has the same vote from power-on.

Checks seen to fail
===================

Each check was run on a copy of a model with a fault placed on purpose, except the
deletion-pipeline checks "winning votes agree", "kept difference in range" and "tie
with a counted group at three groups", which no copy has made fail. The copies are generated in ``build/formal/`` and are not kept.
``formal/run_models.sh faults`` builds the copies of its list with ``sed`` and fails
when a copy does not fail as planted, or when the anchor copy does not pass. The rows of
that list come from its run at commit d4b466f with ``MODEL_THREADS=4`` and the
five-minute limit, which passes. The kind 1 rows with the lateness test removed and with LATE_LIMIT
12, 8, 6 or 4 were run on the model before the pair anchor and the vote, and the nine
deletion-pipeline rows above them on the model before the level pipeline. None of
these has been run again. The following table lists the result of each, with the
states explored until the check failed. That count varies between runs, because the
verifier's threads stop at the first error any of them finds.

=============================================== =========================================== ==========
Copy                                            Failing check                               States
=============================================== =========================================== ==========
Forward taken on an SKP head                    SKP word forwarded                          6,638
Read issue ignores the read in flight           look-ahead queue overrun                    10,847
Stopped-lane bound one cycle tighter            stopped lane held the mask past the limit   155,444
Head-based starvation only, stall bound widened ready lane kept out of the mask             571,512
Join on the fullest lane (the first join rule)  ready lane kept out of the mask             76,921
Join threshold removed                          none, passes (alignment not modelled)       12,900,146
Backstop limit 13                               running lane starved out of the mask        87,607
Join wait bound 26                              ready lane kept out of the mask             11,697,695
Forward wait bound 18                           no forward while every input runs           39,457
Kind 1, lateness test removed                   lagging lane kept in the mask               723,953
Kind 1, lateness test removed, lag bound 120    healthy lane fill past its bound            1,820,265
Kind 1, anchor of three groups replaced by the  none, passes (no early group)               415,288
highest level
Kind 1, LATE_LIMIT 12, 8, 6 or 4                none, passes (level spread below 4)         268,642
Kind 1, LATE_LIMIT 2                            healthy lane taken out by the lateness rule 9,506
Kind 2, join target at the emptiest lane's fill returning lane outside the window           642,475
Kind 2, anchor of two groups at the lower level returning lane outside the window           749,565
(the rule of DP7)
Kind 3 before its cut, lone anchor kept as the  none, passes (13,450,666 states, 365 s on   --
last pair's level (the absolute kept anchor),   3 threads)
single stops
Kind 3, vote from the refusal against the       healthy lane taken out by the lateness rule 209,370
anchor of the same edge, no lone member, votes  (DP8)
and places compared unreduced (the rules of
DP8)
Kind 0, accepted lane dropped at once           agreeing lane not aligned in time           52,323
Kind 4, no vote ever wins                       agreeing lane not aligned in time           228,872
Core reset reaching the write side only         sides disagree on the words held            14,948
Receiver locks while its group is in reset      crossing half in reset holds a transfer     15
No register-file hold after a core soft reset   register write replayed                     2,955,301
Soft-reset request as a toggle                  core soft reset without a request           8,755
Reset controller never sees the crossing resets liveness: every lane rejoins                421,676
Ring: core half released before counts settle   slots in use within the ring                22,047
Ring: fetch restarts at once after a host reset slot freed that holds no sent record        14,724
Ring: fetch from a slot not yet committed       read of undefined value                     5
Ring: core half released while the trace drains reservation never below the slots in use    1,109
=============================================== =========================================== ==========

The DP8 copy first planted only the refusal timing and the anchor membership of the
DP8 rule text. On the rule as built it passed kind 3 (1,759,840 states at commit
1ac890d), so with the vote reduction those two rules alone no longer lead to a
failure in kind 3. It now also compares unreduced votes and places, as that rule text
did, which removes the path of DP9, so its failure is DP8's. The kind 3 copy with the
absolute kept anchor allows single stops only, as kind 5 now
does, because with both other inputs stopped kind 3 then failed first on DP8. It was run once by hand at
commit 3bc955c with the same expressions and is not in the script. It passes, so the model's
single stops do not leave a lone group with enough backlog to drain past the window,
and only the pin-level scenario of review finding X2 shows that the kept difference
matters. The copy in which no vote wins is run on kind 4, in which a vote must win,
and fails the bounded alignment check within 10 s. On kind 3 the same copy ran out of
a 600 s limit at commit bfdc3ad (24 million states), because its livelock lies past
the pauses and a further ALIGN_WAIT cycles. The copy whose accepted lanes drop at once
shows the bounded alignment check failing. The kind 1 copy with the anchor of three groups at
the highest level passes, because with one paused lane the highest and the second
highest of three levels are both healthy.

The assertion "lane forwards while its group is in reset" was never seen to fail on its
own. Every copy that broke it was caught first by the half-reset invariant, because the
read pointer reset is what keeps a lane from forwarding. Run times vary by about ten
seconds from run to run, while the state and rule counts do not.

Run figures
===========

``make model`` runs ``formal/run_models.sh`` with 5 verifier threads and a limit of
300 s per run, unless ``MODEL_THREADS`` and ``MODEL_LIMIT`` set others. The states,
rules fired, time and memory of each run are given in the verification document,
section on protocol models. Kind 2 passes, so DP7 stays closed. Kind 3 failed on DP9
with the rule of commit fccddc3 and passes with the fix of commit b2e89b4 (1,345,509
states in 29 s on 4 threads), which closes DP8 and DP9 for the model's size and kind
3's inputs. With the stand-in at its fill (commit dcc9db7) every kind passes, kind 3
with 1,051,225 states in 22 s (``MODEL_THREADS=4 make model`` at commit 0fd9e92). With
the join bars (commit c84c228) every kind passes again, kind 0 with 10,087,599 states in
180 s and kind 3 with 1,089,244 states in 23 s, on 4 threads.
