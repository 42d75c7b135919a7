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

``formal/deletion_pipeline.m`` follows the deletion decision cycle by cycle for three
lanes, so that two running lanes and a returning lane meet in the mask. One firing of
its clock rule is one core cycle. The group-clock write side is folded into the same
step, and the first synchronizer stage samples a write at that edge. A write that
misses the edge looks the same to the read side as a write one cycle later, so the
model does not branch on it.

Structure
---------

Every register of the read side and of the controller is in the model. The following
table lists them per lane.

======================== ================================================================
Register                 Model
======================== ================================================================
RAM                      16 words, each an SKP flag and a data sequence number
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
======================== ================================================================

Pointers are kept relative to the read pointer, and a data word carries its sequence
number relative to the next word to be written, so states that differ only by rotation
are stored once. Words that are not held anywhere, and counters of lanes outside the
mask, are undefined.

Traffic, faults and scaling
---------------------------

Every running lane writes exactly one word in each window of two core cycles, so the
read side is twice as fast as the write side. SKP sets of 2 or 6 words are sent on
every running lane at once. A lane whose last long set has not been matched by the
others must send a short one, as a retimer following its group's drift would, so no
lane's content falls more than four words behind another's.

The environment can stop a lane's input, stop two inputs together, resume an input
where it stopped (a pause), reset a stopped lane's group once lane_ready is low, and
drop or raise lane_ready. Stopping an input or dropping lane_ready on a running lane is
a fault. Each run has a budget of one fault, and recovery is free. Once the budget is
spent, by a fault or by the rule that ends faults, the run is fault-free.

The model is scaled down from the design as the following table shows.

========================== ============================== ==================================
Quantity                   Design                         Model
========================== ============================== ==================================
Lanes                      16                             3
Elastic buffer             512 words                      16 words
Write rate                 0.74 words per core cycle      0.5 words per core cycle
SKP set spacing            370 blocks, at least 128       next set only when every lane in
                                                          the mask holds at most 2 words and
                                                          no SKP word is outstanding
Arrival limit              32 cycles                      4 cycles
No-data backstop           32 cycles                      16 cycles
Receive window             8 cycles                       2 cycles
Join threshold             4 words                        2 words
Faults per run             any                            1 (two inputs stopping together
                                                          count as one)
========================== ============================== ==================================

The backstop cannot be scaled as far as the arrival limit, because a 6-word SKP set
arriving at the model's write rate leaves a lane without data for up to 13 cycles. The
buffer is sized for the model's own SKP traffic: a long set deleted by the last lane to
receive it while the others hold data adds six words to their backlog, and each of the
others' long sets adds three more. A 14-word buffer overflowed, 15 words passed, and
the model uses 16.

Checks
------

The following table lists the checks. Assertions are evaluated in every cycle of every
run. The two progress bounds apply only after the fault budget is spent.

=========================================== ==================================================
Check                                       Form
=========================================== ==================================================
Lockstep, order, no loss or repeat          each forwarded word of a lane in the mask is the
                                            successor of its previous one, so the content
                                            offset between two lanes in the mask never
                                            changes
Data leaves only in a forward               a lane in the mask pops data only on a forward
No SKP word forwarded                       assertion at every forward
Look-ahead queue never overruns             assertion on every arrival of RAM data
No buffer overflow                          a write is an overflow when the RAM already
                                            holds 15 words, because the write side sees the
                                            read pointer up to one core cycle late
Stopped lane leaves in time                 a lane whose input stopped leaves within
                                            arrival limit + 1 cycles in which another lane
                                            in the mask runs
Running lane never starved out              a lane whose input has run since its last fresh
                                            word never leaves by either counter
Returning lane joins (no exclusion)         a running, ready lane outside the mask joins
                                            within 28 cycles
No deadlock                                 a forward within 20 cycles while every input
                                            runs and is ready
Synchronizer never ahead of the RAM         invariant
=========================================== ==================================================

The two progress checks are bounded responses over every fault-free path, which is
stronger than Rumur's liveness form (some path reaches the goal). The bounds are the
smallest, in steps of two, that pass. Both worst cases occur while a backlog drains
after a 6-word SKP set.

Left out
--------

* More than one fault per run. A trial with two faults ran past 50 million states
  before it stopped on the open point DP4 (section 4).
* The two-stage form of the controller with mirrored look-ahead state. It needs its
  own model before it is built.
* The Gray-code crossing itself. Only its delay is modelled.
* Alignment and the deskew window. The model cannot see why a lane must join on a
  drained backlog, and a copy with the join threshold removed passes (section 5).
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
   already out of the mask. lane_ready includes "buffer not in reset", and the reset
   lasts many core cycles.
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
Record length               13 to 40,973 words        2 words, one slot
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
   reset, and the crossing's core half leaves reset only after that (RR1).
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
DP4    With two faults, a pause shorter than the        None yet. Open point below.           MC4
       starvation limit left the other lanes a
       backlog that never drains while the paused
       lane stays in the mask, and a later join and
       SKP set overflowed the model's buffer.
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

DP4 is open. A pause preserves the paused lanes' content, so the forwarded stream stays
consistent and no alignment check fails, but the other lanes keep the stall's words as
a backlog for as long as the paused lanes stay in the mask. Repeated pauses below the
32-cycle limit add up, and a lane that returns meanwhile lands ahead of the reference by
that backlog. Each such pause adds up to 24 words. The buffer margin of 388 words
absorbs about 16 of them, but the rejoin window of 32 words, less 16 words of skew,
absorbs less than one.

Two fixes were built and withdrawn. The first took a lane out of the mask when its fill
fell more than 32 words below the fullest receiving lane (a lateness rule), held a
returning lane's words until its fill came within four words of that lane, and joined
it only there. The model, extended with repeated pauses, found two further cases on
the way (DP5, a returning lane joining level with a lagging lane and judged late at
once; DP6, a lane rejoining before it had drained), and the rule passed it in four
copies. A review of the rule by concrete cases then showed that ordinary drift within
the 64-symbol skew limit and one clock drop take healthy lanes out and land them
outside the alignment window (review cases T1 and T2, scenarios ``tb_t1_drift_rejoin``
and ``tb_t2_skew_swing``), because raw fills carry the offsets that lanes took when
they joined. The second fix compared fills referred to the alignment (fill + d - W);
it passed T1 and T2 and every scenario at its base seed, but at other seeds it took
healthy lanes out in ``tb_case2_group_pause_3us`` (6 of 20 seeds) and in both
short-pause scenarios. The model keeps every lane's delay fixed and could not show
that. Both are withdrawn, and the controller and this model are those of the design
before them.

Checks seen to fail
===================

Every check was run once on a copy of a model with a fault placed on purpose. The
copies are generated in ``build/formal/`` and are not kept. The following table lists
the result of each, with the states explored until the check failed. That count varies
between runs, because the verifier's threads stop at the first error any of them finds.

================================================ =========================================== ============
Copy                                             Failing check                               States
================================================ =========================================== ============
Forward taken on an SKP head                     SKP word forwarded                          6,638
Read issue ignores the read in flight            look-ahead queue overrun                    10,847
Stopped-lane bound one cycle tighter             stopped lane held the mask past the limit   155,444
Head-based starvation only, stall bound widened  ready lane kept out of the mask             571,512
Join on the fullest lane (the first join rule)   ready lane kept out of the mask             76,921
Join threshold removed                           none, passes (alignment not modelled)       12,900,146
Backstop limit 13                                running lane starved out of the mask        87,607
Join wait bound 26                               ready lane kept out of the mask             11,697,695
Forward wait bound 18                            no forward while every input runs           39,457
Core reset reaching the write side only          sides disagree on the words held            14,948
Receiver locks while its group is in reset       crossing half in reset holds a transfer     15
No register-file hold after a core soft reset    register write replayed                     2,955,301
Soft-reset request as a toggle                   core soft reset without a request           8,755
Reset controller never sees the crossing resets  liveness: every lane rejoins                421,676
Ring: core half released before counts settle   slots in use within the ring                22,047
Ring: fetch restarts at once after a host reset  slot freed that holds no sent record        14,724
Ring: fetch from a slot not yet committed        read of undefined value                     5
Ring: core half released while the trace drains  reservation never below the slots in use    1,109
================================================ =========================================== ============

The assertion "lane forwards while its group is in reset" was never seen to fail on its
own. Every copy that broke it was caught first by the half-reset invariant, because the
read pointer reset is what keeps a lane from forwarding. Run times vary by about ten
seconds from run to run, while the state and rule counts do not.

Run figures
===========

``make model`` runs ``formal/run_models.sh``, which translates each model with Rumur,
compiles the verifier with ``gcc -O2 -mcx16`` and runs it under a five-minute limit. Any
error, counterexample, time-out or missing tool fails the run. The following table lists
the figures of the committed models (Rumur 2025.02.02, 15 threads).

=================== ============ ============= ========= ==========
Model               States       Rules fired   Seconds   Memory
=================== ============ ============= ========= ==========
deletion_pipeline   13,383,540   30,989,464    51        1.5 GB
lane_join           3,843,260    40,256,403    67        0.2 GB
record_ring         641,707      2,502,334     3         0.1 GB
=================== ============ ============= ========= ==========
