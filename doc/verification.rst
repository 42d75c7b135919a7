..
   ============================================================================
   verification.rst : verification plan and its checks
   ============================================================================

Reference model
---------------

A bit-exact, seeded reference model (``model/manresa_model``) generates each lane's
traffic from per-lane patterns: 128b/130b blocks, SKP sets whose lengths follow the
group's drift as a retimer's would (optionally changed independently per lane), content
skew up to and beyond the 64-symbol limit, drifting, dropped and paused group clocks,
and random or targeted bit errors (sync headers, SKP symbols, SKP_END, alignment
blocks). It writes the LVDS bit streams and the host command script for the pin-level
testbench. Its receiver reproduces the lane receiver's block-lock algorithm bit for bit.

The model predicts each lane's content stream after SKP deletion with every injected
error, the alignment outcome of every lane, and the compare counters. The traffic
cannot decide the instants at which a lane joins the mask or reaches IN_SYNC, because
they depend on clock phases, so the checker takes the span of words that each lane
compared from the device's aligned output and counts the model's errors over exactly
that span. The record format and its CRC are implemented for the trace testbench.

The model also keeps, for every word of a lane's content, the length of the SKP set
deleted just before it (three bits, stopping at 7). That length is kept with the SKP
flag of the lane's next forward when the set's first word was deleted in the mask. The
checker builds the SKP stamp table of format version 2 from it and predicts each
record's header words 10 to 27 and the SKP-length trigger (source 6).

Pin-level scenarios
-------------------

The self-checking testbench drives the real pins of ``manresa_top`` in Verilator: every
LVDS pair and forwarded clock, the reference and bridge clocks, and a host model on the
bridge pins that throttles both FIFO directions at random. The behavioral wrapper cells
stand in for the ECP5 primitives. The checker compares every aligned word of every
in-sync lane with the model, checks that all in-sync lanes of one output word come from
the same pattern address, compares every counter read over the bridge with the model,
checks relock times against 100 µs, checks that lanes of undisturbed groups never leave
IN_SYNC, and checks the scenario's own expectations. A relock is timed from the end of
the gap, and a later pause of at most 28 core cycles, which keeps the lane in the mask,
does not close that window while the lane is not yet back in IN_SYNC, because the 100 µs
from the clock's return still hold. A join monitor recomputes the join
rule of the specification from the deletion controller's inputs, the anchor and join
target included, and stops the run on a join that the rule did not allow in any of the
last six cycles, within four words. An open join is accepted while the target was
invalid in any of those cycles, because the controller's target valid trails the counts
while its open test takes the fills of the join cycle. It takes only a vote's win from
the controller, because a win drops the kept differences. An arming monitor takes the first match of
every initial alignment from the forwarded words and stops the run unless the compare is
armed at exactly the first forward that is at least p_first + L + 2W + 8 with the
reference applied, and unless every lane of the alignment enters IN_SYNC on a word read
after it. ``make arming-monitor-check`` requires it to stop ``tb_smoke`` when the expected
arming point is moved one forward either way. A vote probe logs, without judging, every
cycle in which a pending vote meets a group whose reduced place and place disagree on
being valid, which is the state of protocol model case DP9 (pin-level testbench
document, section on lane path monitors). Two reset monitors stop every run in which a
reset changes running logic between its clock edges. One requires that no lane of the
mask has its elastic buffer's read side in reset at a core edge. The other is
instantiated for the ring status, the STREAM synchronizer, the stream crossing's host
half and both halves of the record crossing, and requires that no reset of the crossing
falls in a cycle that began or ended with an update of the logic behind it pending from
the crossing's outputs (pin-level testbench document, section on reset monitors).
Where a scenario asks for it (``rejoin_searches``), every lane of a group whose clock stopped must rejoin with that
number of SEARCH entries, because a clean rejoin finds its match within L forwards. A missing or malformed log fails.

Every in-sync stretch must start at generator address 0, or at a block boundary when the
lane entered FILL with no other lane in FILL or IN_SYNC (an initial alignment). Its
first word must leave the device within 0 to 3.3 µs of the model's word, which is shorter than one period of the shortest pattern and so fixes the
pattern period that the stretch belongs to. The later words of the stretch must follow
the model word by word. In the scenarios where a late group holds the other lanes back
(``latency_run_us``), those later words may wait up to 8.2 µs, the time of the
specification's fill bound of 203 words and the deskew delay line. In
``trace_clocks_lost``, where every group clock stops at once, no lane starves against a
receiving one, so the words already buffered wait for the clock monitor's loss time of
2.56 µs. That scenario allows 6 µs. A stretch whose first
word waits longer than 3.3 µs, as when a lane rejoins while a late group holds the
others back, takes the pattern period whose words were sent closest to those of the
lanes already matched on its first output line. A group whose pauses
a scenario marks as free (``pause_sync``) may leave and rejoin without a verdict, and
need not align at all when its pauses begin before its initial alignment deadline,
because a group late past the alignment window cannot realign.

In the scenarios that set ``gap_leave``, the checker also times the leave of every lane
whose group clock stops (a drop or a pause) for longer than 800 ns. The specification's
starvation rule takes such a lane out of the mask after 32 core cycles without an
arrival while another lane in the mask receives. The check allows 8 more core cycles for
the front end and the write-pointer crossing up to the arrival, the leave itself and the
lane state, which follows the mask three cycles late. It measures from the last word,
SKP words included, whose last bit reached the pins before the gap. The lane's first
change in ``events.log`` from SEARCH, FILL or IN_SYNC to another state must come within
these 40 cycles (800 ns), and the lane must not return to those states before the clock
resumes. A shorter gap is not timed, because the lane's arrival gap then ends close to
the limit. A scenario that sets the key without such a gap, or whose lane is outside the
mask at its last word, fails.

The following table gives the leave times over the 68 timed lanes of the 14 scenarios
that set the key (``scripts/mutants.py run --only M1`` at commit 2e25320, which runs
``tb-all`` on the clean design and with planted fault M1).

================  ===================  ======================
Design            Leave, core cycles   Lanes over 40 cycles
================  ===================  ======================
clean             36.0 to 38.3         0
fault M1          38.0 to 73.0         60
================  ===================  ======================

Over the 20 seed offsets of ``make tb-seeds-full`` the 12 shorter of these scenarios (all but
trace_backlog and trace_truncate, commit 5aac72c) timed 1,200 lanes at 35.8 to 38.5
cycles, so the clean design stays 1.5 cycles inside the bound.

The following table lists the scenarios. Every scenario sends an SKP set every 128
blocks.

================================== ==================================================================
Scenario                           Content
================================== ==================================================================
smoke                              four lanes, one per group, clean traffic
register_map                       identity and trace registers at reset, unmapped, read-only and
                                   narrow registers, and the error flags they set
bridge_framing                     unknown headers and words with a partial byte enable dropped
                                   word by word, also inside a write's data, each setting
                                   ERROR_FLAGS bit 3, which its RW1C write clears alone
full16                             all lanes, SKP lengths changed independently on every lane,
                                   64 symbols of skew, ±100 ppm drift, random errors at 1e-5
clock_loss                         group 2 clock lost mid-block for 20 µs, relock measured
r5_align_L128                      initial alignment at L = 128 from four start phases, one lane
                                   288 symbols out, which must stay out of sync
r5_align_L512                      initial alignment at L = 512 from two start phases
r5_short_L_refused                 PATTERN_LENGTH values outside the rules refused, old value kept
r6_skp_header_error                single errors in SKP sets, a data header and alignment blocks
r6_clock_gap_40_blocks             a 40-block drop on one group, a 4-block drop that keeps lock
r7_stop_5us, r7_stop_4p9us         a group clock stopped for 5.0 µs and 4.9 µs, relock measured
r8_three_stops                     three groups stopped 4.9 µs apart while the fourth aligns
case1_persistent_backlog           SKP sets of 24 and 8 symbols on two running lanes, then a group
                                   returns and must rejoin
case2_group_pause_3us              a whole group pauses for 3 µs and resumes where it stopped
t1_drift_rejoin                    lane 15 and later lane 0 move from 64 to 0 symbols of skew by
                                   eight SKP sets of 8 symbols, with 5 µs drops of group 0 between
                                   the drifts and of group 2 after them
t1_drift_lane15                    the drops of t1_drift_rejoin with only the drift of lane 15
t1_drift_lane0                     the drops of t1_drift_rejoin with only the drift of lane 0
t2_skew_swing                      lane 0 moves from 0 to 64 symbols by SKP sets of 24 symbols
                                   while lane 15 moves from 64 to 0 by sets of 8, with no exit
                                   from IN_SYNC allowed
eb_overflow                        group 0 45 % fast with lane 0 alone enabled, so its elastic
                                   buffer fills and overflows while the lane is in sync
eb_overflow_disabled               group 0 45 % fast with its lanes disabled and group 1's lanes
                                   enabled, ERROR_FLAGS bit 1 clear and READY throughout
resets                             soft reset of each domain alone in mid-traffic, with
                                   back-to-back reads across each release
mc1_stale_rejoin                   group 1 dropped for 18 blocks (1.95 µs), its lanes timed out of
                                   the mask and kept out until the clock resumes
mc2_stop_together                  groups 1 and 2 dropped together for 18 blocks
mc3_stopped_alone                  group 0 alone in the mask pauses for 3 µs, group 1 made ready
                                   in the pause must join before group 0's loss is seen
mc4_short_pauses                   thirty pauses of 10 to 28 core cycles on group 1, elastic fill
                                   against the lateness bound of 203 words, other lanes in sync,
                                   the paused group free to leave and rejoin
mc4_short_pauses_two_groups        the same pauses on groups 1 and 2 at once
u1_rejoin_past_late_group          four short pauses leave group 1 40 words late, then group 2
                                   (64 symbols ahead) loses its clock and must rejoin within
                                   100 µs
u1_rejoin_past_late_group_no_skew  the same with no skew
u1_rejoin_lag30                    the same with group 1 30 words late
u2_pauses_initial_window           group 1 pauses for 27 core cycles in every 35 through the
                                   initial window of a 512-word pattern
u2_pauses_initial_window_light     the same with one pause in every 100 cycles
u3_alias_25_early                  group 1 (64 symbols ahead) pauses 6.36 µs and rejoins one
                                   pattern period over, 25 words early
u4_realign_past_late_group         lane 14 fails its periodic check twice while group 1 is 40
                                   words late, and must realign
v1_outliers_capture                groups 0, 2 and 3 lost while group 1 falls 50 words behind,
                                   then thirty pauses of group 1, fill against the bound
v2_rejoin_refused_alone            groups 0, 2 and 3 lost while group 1 falls 80 words behind,
                                   all must rejoin
v3_early_group_refused             group 2, 64 symbols ahead and realigned at -16 words, drops
                                   while group 1 is 50 words late, and must rejoin
v4_alias_swing                     group 1 aligned one period over 28 words early, then an
                                   SKP swing within the skew limit
v4_alias_swing_inside              the same 20 words early
v4_swing_no_pause                  the same swing without the pause
w1_band_ratchet                    groups 1 and 2 fall 20 words behind in turn, with a drop
                                   of each next group between, group 3 must rejoin
w2_band_ratchet_in_skew            groups 1, 2 and 3 fall 14.8 words behind in turn, within
                                   the skew limit, with drops between, group 0 must rejoin
w3_rejoin_lag34                    group 2 drops while group 1 is 34 words late
w4_late_group_left_alone           groups 0, 2 and 3 drop together while group 1 is 40 words
                                   late, all must rejoin
y1_lone_group_period_*             as v2 with thirteen or twelve pauses, which leave group 1 130
                                   or 120 words behind, within the skew limit modulo L, all must
                                   rejoin
y2_two_left_one_period_*           groups 0 and 2 lost while group 1 falls 130 or 120 words
                                   behind group 3, all must rejoin
y3_late_group_leaves_period_*      group 1 leaves late and falls 130 or 120 words behind before
                                   groups 0, 2 and 3 are lost, all must rejoin
dp9_stale_place_own_vote           protocol model case DP9 at the pins, group 1 refused two
                                   cycles after its stand-in count so that its vote meets its
                                   own stale reduced place (reached at the base seed only, and
                                   without agreement)
sa_stand_in_anchor_L128            groups 0 and 2 vote late group 1 out and realign in an
                                   initial window, group 1 rejoins between the window's close
                                   and the apply and stands in, and groups 0 and 2 pause for
                                   0.5 µs across the apply, relock measured
sa_stand_in_anchor_L512            the same with a 512-word pattern
sa_stand_in_after_win              a vote wins while the aligned group 1 pauses, so no group
                                   is counted and the refused groups stand in while they search
qa_counted_again_before_win        a pause of group 1, which agrees with the refused votes,
                                   ends in the cycles of the refusals, so it is counted again
                                   while its reduced place is not yet valid
qb_kept_lower_pair_level           group 2 is lost 0.1 µs before group 1, which lies 36 words
                                   behind group 0, so group 0 keeps a difference taken from
                                   the lower level of the pair
qc_pair_rule_marked_late           groups 0 and 2 counted under the pair rule while group 1
                                   is aligned and marked late
qd_vote_reduced_L128               refused votes beyond L/2 at L = 128, reduced by one period
                                   before they count
qe_evicted_group_stale_target      a vote wins while the helping group pauses, and the group
                                   taken out rejoins at a target taken from its own level
lp_vote_kept_group_L512            the longest path of the vote path's relock bound at
                                   L = 512, a win that keeps a counted group, with one refused
                                   search required and the bound of 92.58 µs
mc5_reset_twice                    core, host and core soft resets 20 µs apart, each answered by
                                   exactly its own reset, cycle counter read across each
mc6_reset_access                   pattern writes and a read issued 0 to 400 ns behind a core
                                   soft-reset write, all taken after the reset, the written words
                                   drawn from the seed within the alignment-block rule
mc7_pll_lock_cut                   PLL lock forced low at five instants across a write's handshake
                                   in WARNING_LEVEL bursts, every access answered once
host_reset_stalled                 host soft reset written while the bridge holds ``usb_txe_n``
                                   high for 2 µs, acknowledge delivered once, read taken at the
                                   release
host_reset_pll0_loss               host soft reset pending behind a 3 µs ``usb_txe_n`` stall while
                                   PLL 0 loses lock for 0.5 µs, host reset after the relock, then
                                   reads, handshake READY and one record
host_reset_pll1_loss               host soft reset pending behind a 3 µs ``usb_txe_n`` stall while
                                   a stored record streams and the next drains, PLL 1 loses lock
                                   for 1 µs, then the stored record is read in full with a third
bridge_txe_starve                  ``usb_txe_n`` high for three edges after every single low edge
                                   for 200 µs while a record streams, status reads answered
                                   within 30 µs
bridge_txe_reset_host              host soft reset while ``usb_txe_n`` is high for two edges after
                                   every single low edge, record sent again from its first chunk,
                                   ID hammered for 20 µs with a 20 µs read time-out
bridge_txe_reset_sdram             SDRAM soft reset under the same ``usb_txe_n`` pattern, refused
                                   chunk headers and words at the flush, ID hammered as above
bridge_txe_lone_2high              ``usb_txe_n`` low for one edge and high for two, met at each
                                   of its 3 phases by a lone OS_MATCH_MASK write, a lone read of
                                   it and the last data word of a register trigger's record
bridge_txe_lone_3high              the same with three edges high, 4 phases
bridge_txe_lone_5high              the same with five edges high, 6 phases
bridge_txe_lone_7high              the same with seven edges high, 8 phases
bridge_txe_lhh_lhhh                ``usb_txe_n`` repeating L HH L HHH, met at each of its 7 phases
                                   from either low edge by a lone OS_MATCH_MASK write, a lone read
                                   of it and a record's last chunk, then two records streamed
                                   whole from a random edge of the period
bridge_txe_lhhh_lhhhh              the same with L HHH L HHHH, 9 phases
bridge_txe_lhh_lhhhhh              the same with L HH L HHHHH, 9 phases
trace_external                     two external triggers, aligned records
trace_register                     two register triggers, short pre-trigger window
trace_mismatch                     mismatch triggers on the watched lanes only
trace_out_of_sync                  out-of-sync trigger from a lost group clock
trace_os_match                     ordered-set match trigger on one pattern word
trace_drain_reject                 triggers during the drain rejected and counted
trace_raw_every                    every second record raw, SKP sets of 6 and 2 words rebuilt
trace_truncate                     the largest aligned record (1,800 entries) with a clock lost in
                                   the window
trace_ring_full                    512 single-entry records fill the ring with STREAM clear,
                                   WARNING at WARNING_LEVEL 8, BUSY and 8 rejected triggers when
                                   full, then the host reads all 512
trace_handshake                    WARNING, BUSY, OUT-OF-SYNC and ERROR meeting, the RW1C clear
trace_reset_core                   core soft reset while a record drains, stored record kept
trace_reset_sdram                  SDRAM soft reset while a record streams and one is stored
trace_reset_host                   host soft reset while a record streams, record sent again
trace_reset_group                  group soft reset inside a record window
trace_reset_race_core              a trigger reserved 0 to 7 core cycles before each of seven
                                   core soft resets
trace_reset_race_sdram             eight SDRAM soft resets from before a record's last word at the
                                   pins to 497 ns after it
trace_reset_sdram_sweep            nine SDRAM soft resets with STREAM clear, each 10 ns later in its
                                   20 µs slot, across every phase of the ring status handshake
trace_reset_core_sweep             nine core soft resets while a record is written into the SDRAM,
                                   each 10 ns later in its 70 µs slot
trace_reset_sdram_packing          SDRAM soft reset while the trace packer hands a record's words
                                   to the record crossing, STREAM clear
trace_rearm                        pulses every 0.4 µs, each record triggered just after re-arm
trace_poisson                      Poisson triggers at 100 kHz, every fourth accepted one raw
trace_backlog                      the largest record taken while the elastic buffers drain a
                                   stall's backlog, then a record in the next slot
trace_run_cleared                  RUN cleared inside an aligned window, a trigger rejected in
                                   REFILL while RUN is clear, then triggers taken while RUN is
                                   clear with P = 32 and P = 0, each window closed by the quiet
                                   bound
trace_clocks_lost                  every group clock lost for 10 µs inside an aligned window,
                                   which closes, then a whole window after the relock
trace_phase_a/b                    one traffic with group clocks 1 to 10 ns apart, records
                                   compared outside the trigger index, the timestamp and
                                   word 11 by ``make tb-phase-pair``, aligned stamps exactly
trace_skp_cases                    lengths fixed at 16 symbols except forced sets: changes while
                                   ARM is clear, two lanes changing at one output word with
                                   corrected SKP and SKP_END bit errors, changes rejected in
                                   DRAIN and inside a raw window, a change at the word of a
                                   mismatch (source 3 wins), raw and aligned records
trace_skp_clock_loss               independent lane lengths, 64 symbols of skew, 100 ppm drift,
                                   errors at 1e-5, lanes 5 and 13 disabled, lane 15 not in
                                   SKP_LANES, group 2 lost for 20 µs, every second record raw
trace_skp_fixed_1ms                1 ms of fixed SKP lengths with no drift and 64 symbols of
                                   skew, SKP-length trigger armed on every lane, one mismatch
                                   record near the end
skp_stamp_join_mid_set             SKP sets of 6 words directly before every fourth alignment
                                   block, group 2 dropped nine times with its return stepped by
                                   one block, an external record 15 µs after each return
skp_stamp_resync                   a ``resync_in`` pulse just before lane 5 changes from sets of
                                   4 words to 5, source 6 on lane 5 alone
skp_stamp_mismatch_trigger         sources 3 and 6 on every lane without bit errors, lane 3
                                   changing from sets of 4 words to 6 and back
skp_stamp_wrap                     1.9 ms of fixed lengths, a record whose table lies past output
                                   word 65,536 with its stamps before it
rates_short                        140 MB/s of records in and out of the SDRAM
================================== ==================================================================

The following table gives the relock times, from a clock's return to IN_SYNC, of the
scenarios of the stand-in case and of the longest path of the vote path's relock, at the
base seed and seed offsets 1000, 2000 and 3000 (``scripts/run_case.sh`` at commit
e7e7d36). They ran with the RTL of commit 72bd0ca and with that of commit 0fd9e92, whose
stand-in takes its fill alone while a lane of the mask is aligned (review row Z4). The
vote probe with ``+vote_trace`` showed the state of each case in the runs of commit
72bd0ca.

======================== =================================== ======================== ========================
Scenario                 State reached (RTL of 72bd0ca)      Relock, 72bd0ca (µs)     Relock, 0fd9e92 (µs)
======================== =================================== ======================== ========================
sa_stand_in_anchor_L128  groups 0 and 2 taken out 4 cycles   30.7, 27.5, 30.8, 27.5   20.5, 25.3, 20.6, 25.3
                         after the apply, base seed and
                         offset 2000
sa_stand_in_anchor_L512  the same, at every seed             73.4, 73.4, 73.4, 73.3   34.5 at every seed
lp_vote_kept_group_L512  a second refused search of group    52.9 at every seed       52.9 at every seed
                         1 after the win, every seed
======================== =================================== ======================== ========================

At seed offsets 1000 and 3000 of the 128-word scenario the returning groups lock one
pattern period later, so the pauses fall outside the window. Block lock took about 12 µs
of its 30 µs share in these runs, so the figures do not reach the bounds of the relock
budget. ``lp_vote_kept_group_L512`` failed on its second refused search (review row
Q5). With the join bars of commit 619e8f0 it passes at seed offsets 0 to 3000, in sync
38.9 µs after the clock's return at each.

A buffer pops at most one word per core cycle, so a group whose words arrive faster
fills every buffer of its lanes whatever the deletion controller does. In
``eb_overflow`` group 0 runs 45 % fast and its words arrive at about 1.07 per core
cycle. The model predicts such an overflow from every word that reaches the buffer, SKP
words included. The earliest time of the first dropped word is that at which a buffer
written from the first word and popped on every core cycle holds 504 words, and the
latest is that at which one written from 60 µs on (power-on resets and the block-lock
budget) holds 520. The bounds hold only while the buffer pops on every cycle that it
holds a word, which is true outside the mask and for a lane alone in it, so the
generator refuses an overflowing group with more than one enabled lane. From the
earliest time the lane may leave IN_SYNC, must not return to it, and may lose SKP sets
to the drop. ERROR_FLAGS bit 1 must be expected at every read after the latest time and
at none before the earliest, and the generator refuses a read between the two and a
scenario that leaves the bit out (``tests/cases/gen_bad_eb_overflow_unflagged.json``,
in ``make model-test``).

The following table gives the run of ``eb_overflow`` at commit b78cd9b
(``scripts/run_case.sh``, base seed and seed offsets 1000 and 2000 all pass).

=============================  =============================
Quantity                       Value
=============================  =============================
Overflow bounds of the model   142.1 and 206.8 µs
Lane 0 in sync                 39.7 µs (7.7 µs after RUN)
Lane 0 leaves IN_SYNC          155.3 µs
EB_MAX_FILL                    511 words
ERROR_FLAGS and handshake      2 and ERROR at 260 µs
=============================  =============================

The check permits the leave anywhere after the earliest bound, so it does not time the
leave against the first dropped word. Every word that lane 0 delivers in sync matches
the model, so no word written after a drop reaches the output in sync.

Only a lane enabled in LANE_ENABLE sets ERROR_FLAGS bit 1, so the generator predicts the
bit from the enabled lanes alone. A disabled lane stays outside the mask and pops on
every core cycle that it holds a word, so its buffer fills only when its group runs
faster than the core drains it, and then the model's bounds hold for it beside any
number of enabled lanes. In ``eb_overflow_disabled`` the disabled lane 0 reads
LANE_STATE 01F90000 at 150 µs (DISABLED with 505 words in its buffer), and ERROR_FLAGS
reads 0 with HANDSHAKE READY at 100, 200 and 260 µs. It passes at its base seed and
seed offsets 1000 to 3000 (``scripts/run_case.sh`` at commit c9d1748). With the
``rtl/lane/lane_path.sv`` of commit 72bd0ca's parent in the simulator's source list it
fails, with ERROR_FLAGS 2 and HANDSHAKE 4C (ERROR) at every read. ``eb_overflow`` covers
the converse, an enabled lane whose overflow sets the bit.

The bridge model starts the hammered reads of a soft-reset scenario when the
SOFT_RESET write has its outcome, and keeps them up for the step's ``hammer_us``, so
the reads land around the reset however long the bridge holds the acknowledge. Under
the ``usb_txe_n`` pattern of ``bridge_txe_reset_host`` the acknowledge came 11.5 µs
after the write's scheduled time at most seed offsets and 27.1 µs after it at offset
10000. With the window counted from the acknowledge the scenario passes at its base
seed and every offset of the release sweep (1000 to 20000), with 8 to 11 hammered reads
answered and the first taken 40 to 60 ns after the host reset's release. Its second
trigger moved from 350 to 360 µs, because the status read after the longer hammer came
at 352.9 µs at offset 10000. The status read came 336.8 to 354.8 µs over these runs,
which leaves 5.2 µs before the trigger (``scripts/run_case.sh`` with the changes of
commit 0a13bb9).

In ``host_reset_pll1_loss`` the SOFT_RESET write of the host waits behind a 3 µs
``usb_txe_n`` stall while a stored record streams and the next one drains, and PLL 1's
lock is forced low for 1 µs from 0.5 µs into the stall. The checker requires that the
loss resets the host and core domains within 400 ns, that both resets end after the
lock returns, that the SDRAM domain is not reset, and that any other host reset after
the write starts only after the core reset of the loss. The write's answer may be lost
with the host domain, and the count of host resets after the write is not judged,
because the specification does not say whether the pending pulse still follows the
relock. The following table gives the runs at the base seed and seed offsets 1000 to
3000, all of which pass (``scripts/run_case.sh`` with the scenario of commit 1204e15).

=================================== ==============================================
Quantity                            Value
=================================== ==============================================
Core and host reset of the loss     340.64 to 344.20 and 340.64 to 344.17 µs
Answer of the SOFT_RESET write      lost at 340.64 µs
Host resets after the loss's own    none
First hammered read after release   40 to 50 ns
Records                             the streaming record cut after 1,152 words and
                                    sent again in full, the draining one dropped
                                    and counted (RECORDS_DROP 1), the third received
=================================== ==============================================

With a reset controller whose core reset ignores PLL 1 the scenario fails the loss
check (no core reset within 400 ns) and the register reads after the loss. The unit
test ``test_pll1_loss_resets_host_and_core`` makes the checks fail a trace without the
core reset, with an SDRAM reset in the loss, with a host reset inside the loss's core
reset and with a host reset that ends before the lock returns.

Every record scenario compares each record with the model word for word, and checks the
handshake pins against the state table (ERROR, OUT-OF-SYNC, BUSY, WARNING-OVERFLOW,
READY) outside 200 ns after each change of its inputs.

SKP stamps and the SKP-length trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stamp table of a record is predicted from the model. At every output word each
in-sync lane whose matched model word follows a set counted in the mask loads its stamp
with the word's position and the set length, with the changed flag when the lane's
reference length is valid and differs. A lane not in sync at an output word loses its
stamp and its reference. Where the output-word index restarts (RUN set, core reset,
resynchronization) the stamps are cleared and the references kept, so a change just
after a resynchronization fires. Each table word gives the stamp's age, the number of
output words from the stamped word to the table's last output word. A lane word that the
model could not match leaves that lane's stamp unknown, and a record that needs it
fails.

Whether a set is counted depends on where the lane stood when the set's first word left
its elastic buffer, which the traffic does not decide. The testbench therefore logs
each such pop with the lane's mask membership (``SKPFIRST`` in ``trace_probe.log``),
taken from the lane path's generic pop outputs rather than its SKP count. The latest pop
of a lane before a flagged output word belongs to that word's set, because the next set
is at least 512 words later. A set whose first word was popped outside the mask leaves
no flag, and the checker reports how many such sets reached an in-sync word.

The checker takes the following from the device, as it already does for header word 3:

* The numbering of output words, which is the order of the lines of the aligned output
  log from the restart of the index. Word 11 of an aligned record is the trigger entry
  index plus one, or the index itself for a window that closes before its trigger
  entry, whose stamps are all zero. The ages do not depend on the numbering, only on
  which stamps the restart cleared.
* The mask membership of every lane at the pop of each SKP set's first word.
* The in-sync lanes of each output word, from the same log.
* For a raw record, word 6 (lanes in sync at the trigger entry), which is judged against
  the lane states on its own line, and after a resynchronization the restart point that
  word 11 gives within three output words.

A raw record's word 11 counts the aligned log lines up to the core cycle of its trigger
entry, because the raw and aligned logs sample the same edge. The aligned log's bit 34
is not compared, since the specification does not say whether the SKP tag leaves the
lane path with the aligned word, so the flag positions are judged only through the
stamps and triggers. The compare leaves bit 34 out, so the model's WORD_ERRORS,
BLOCK_ERRORS and mismatch bits never count a flagged word.

The trigger check runs in every scenario that enables source 6 and works in both
directions. Every model change of a lane in SKP_LANES while ARM is set and the trace is
not IDLE must give a trigger pulse at one fixed delay after its output word. A change
whose ARM or IDLE state changes within 60 ns before or 2.5 µs after it is not judged and
is counted in the check's line. Where TRIGGER_ENABLE holds no asynchronous source
(external, register, out of sync), every trigger pulse must sit on an output word that
fires an enabled word source in the model. Where an asynchronous source is enabled as
well, a trigger without a change is found only through the record's source and trigger
entry. A raw record of source 6 must have its trigger entry in the cycle of a changed
output word. The model tests (``tests/model/test_stamps.py``) fail the check on a
missing trigger and on a trigger without a change, and fail a record with one wrong
stamp bit or a wrong word 11.

A lane that joins the mask in the middle of a set does reach IN_SYNC at the word after
it when the set lies directly before an alignment block. ``tb_skp_stamp_join_mid_set``
steps group 2's return by one block from drop to drop to reach that case, and at its
base seed lane 8 joined inside the set after the fifth drop and was in sync at the
following word (268.0 µs). Whether a seed reaches the case depends on the lane's hunt
time, so the count is reported and not required. ``tb_skp_stamp_wrap`` requires one
record with a stamp before the 16-bit wrap of word 11 (``stamps_across_wrap``), which
was first seen to fail with a requirement of two.

``make tb-phase-pair`` compares the stamp words of aligned records exactly, since the
ages count back from the trigger entry. In a raw record they count back from the last
output word before the entry's cycle, so the ages of one record may move together by
one offset. The comparison was first seen to fail on an aligned stamp one output word
older (its self-test) and on raw ages that move apart (``tests/model``).

``make test`` at commit fb4dbe2, with the RTL of commit 1b58b22 merged, passed every
SKP, trace and record scenario at the base seed and the seeded runs of CI, and
``make tb-phase-pair`` found both records equal. ``make tb-all`` gave 120 of 128 and
``make tb-seeds`` 213 of 228, every failure a listed miss but
``tb_skp_stamp_join_mid_set`` at offset 1000, whose lane 10 hunted for 16 µs and was in
sync 0.3 µs after the next drop began. Commit 7ac951a spaces its drops three SKP periods
apart, and the scenario then passed at the base seed and offsets 1000 and 2000. The
mutants did not run, because ``make test`` stops at the first failure of its chain.

Every RECORDS_DROP read that a scenario does not fix is judged by the reset rules of
the specification, with the exact bounds of the following table. A core reset clears
the count, and the SDRAM domain then reports the accepted records that were not yet
built at the reset. Each SDRAM reset adds every accepted record not yet counted whose
last word the host has not taken. A read may give any count that the rules allow at an
instant of its read window. A scenario that sets ``records_drop_by_rule`` is judged by
these rules alone, its final read included, because the records that a reset cuts
there depend on the seed's clock phases.

============================================= ===============================================
Case                                          Count
============================================= ===============================================
Reservation (its probed TRIG edge) within     0 or 1
60 ns, three core cycles, before a core reset
Record built within 10 µs before a core       0 or 1, because the probe does not show
reset and never received                      whether it committed
Read within 5 µs of a core reset's release    from 0 up, the SDRAM domain's count may not
                                              have arrived
Last word taken within the SDRAM race window  0 or 1
before an SDRAM reset, or completed by the
adapter within 2 µs after it
============================================= ===============================================

The two race scenarios sweep the instant across each window. The following table gives
the points reached and the counts read. The core race comes from ``make tb-case`` at the
base seed and ``TB_SEED_OFFSET`` 1000 and 2000 at commit 7cbc41f, and the SDRAM race
from ``scripts/run_case.sh`` at the base seed and ``TB_SEED_OFFSET`` 1000 to 10000 at
commit 2de5eb5. A core reset point is the number of core cycles from the reservation to
the reset, and an SDRAM reset point the time in ns from the record's last word at the
pins to the reset (cut when the reset came first). Every cut record was counted.

=================== ====== ========================================== ==================
Scenario            Offset Points                                     Counted
=================== ====== ========================================== ==================
race_core           0      0, 1, 2, 3, 4, 5, 6 cycles                 from 2 cycles
race_core           1000   0, 3, 2, 3, 0, 3, 6 cycles                 from 2 cycles
race_core           2000   4, 1, 2, 3, 2, 3, 6 cycles                 from 2 cycles
race_sdram          0      267, 297, 67, cut, cut, 27, cut, 47        27, 47, 67
race_sdram          1000   467, 467, 327, cut, cut, 37, 447, 67       37, 67
race_sdram          2000   187, 437, 497, 297, cut, 267, cut, cut     none
race_sdram          3000   447, 507, 57, cut, cut, 107, 437, cut      57, 107
race_sdram          4000   447, 337, cut, 447, cut, 437, 437, 337     none
race_sdram          5000   267, 67, 117, 317, cut, 37, cut, cut       37, 67, 117
race_sdram          6000   697, 437, cut, cut, 307, 437, 177, cut     none
race_sdram          7000   287, 467, 257, 167, 517, cut, 217, cut     none
race_sdram          8000   457, 767, cut, 457, cut, cut, 167, cut     167
race_sdram          9000   167, 437, 297, 317, cut, 137, cut, 287     137, 167
race_sdram          10000  467, 447, cut, 107, cut, 57, cut, 47       47, 57, 107
=================== ====== ========================================== ==================

RECORDS_DROP follows the rules at every point. The soft-reset write reaches the device
over the bridge that carries the record, so it is taken either between the last chunks,
which puts the reset 27 to 67 ns after the last word, or after the record, from 107 ns
after it. Every point up to 137 ns was counted as dropped, 167 ns went either way, and
every point from 177 ns was read. Over the 42 records read in these runs, SLOTS_IN_USE
and RECORDS_READ changed 147 to 217 ns after the last word, within the 260 ns of the
specification's path. A record that RECORDS_DROP counts after its last word was taken
is left out of RECORDS_READ, as the specification states, and the checker allows
RECORDS_READ to fall short of the records received by exactly the records whose last
word lies in the race window. No run reached a latency above 217 ns, so the longest
path of the specification's table, with a read lookup and a snapshot in flight at the
free, was not exercised. No directed scenario for that path exists yet. The checker
takes the race window with the late cycles of the device, and the unit test
``test_sdram_race_window_takes_the_device_path`` shows that the window without them
refuses a drop count for a record taken 300 ns before the reset.

The model closes an aligned window where the output words of ``aligned.log`` leave a
gap of more than 256 core cycles after the acceptance or an entry, and predicts the
record from the entries before it. An output word within 8 core cycles of the bound
cannot be placed on either side of it, so such a gap fails the record. The checker also
requires DRAIN within 8 core cycles of the bound after the last entry, and for a window
closed before its trigger entry, a trigger entry index equal to the output words
counted up to the acceptance. The model tests plant a record without the closed flag
and a window closed after 128 cycles, and both must fail.

The generator reports the largest skew of every case, taken as the difference in send
time of one content block between two enabled lanes on both sides of every SKP set. The
clock phase within one slot and clock pauses are not counted. A scenario that gives
``skew_limit_symbols`` is refused when its skew passes that limit, and the T1 and T2
scenarios give 64 and reach exactly 64 symbols. Scenarios that spread the skew over
64 symbols and also change SKP lengths per lane or drift their groups reach more
(``full16`` 80.1 symbols), so they test beyond the requirement.

In a scenario that cuts the PLL lock, every host reset that follows a SOFT_RESET host
write must begin outside the core reset of each lock loss, less two reference cycles
for the core side's release synchronizer, because a pending host pulse starts only once
both PLLs are locked again. ``make model-test`` requires this check to fail on
``tests/cases/trace_bad_host_reset_in_pll_loss.log``, in which the pulse begins 520 ns
before that core reset ends.

At commit df60e97, before the scenarios of the convergence clusters and the record-path
races were merged with it, ``make tb-all`` passed 76 of 77 scenarios and ``make
tb-seeds`` 129 of 131 runs, and at commit 657ff5f, whose rule differs in the join order
of pairs, the cluster of a shared group and the test of uncounted lanes, ``make
tb-seeds-full`` passed 1,140 of 1,163 runs. The scenarios of findings V2 and X1 to X7
and ``w4_late_group_left_alone`` pass at their base seed and 20 seed offsets with the
vote rule and the senior pair of the specification. The runs that fail are listed
misses in ``tests/cases/tb_known_misses.txt`` with their reason, among them
``v4_alias_swing`` at every seed, which the generator refuses. ``mc6_reset_access``
draws its pattern words from the seed within the alignment-block rule, and it passes at
offsets 12000, 15000 and 20000, which the generator refused before (``make tb-case``
with ``TB_SEED_OFFSET`` at commit 7cbc41f).

The scenarios below failed on earlier designs and were kept unchanged until the
fault was fixed.

=========================== ================================================= ==========
Scenario                    Failing check before the fix                      Passes from
=========================== ================================================= ==========
mc7_pll_lock_cut            the access in flight lost in all five bursts,     476fda3
                            because a PLL 0 loss also reset the host domain
host_reset_stalled          the SOFT_RESET host write lost its acknowledge    d00b1a8
                            in the host reset
trace_reset_sdram           chunks of the dropped record sent after the       0206372
                            SDRAM reset, without a first chunk
trace_phase_a/b             records compared with the CRC included, which     f283816
                            covers the phase-dependent header words
mc4_short_pauses            EB_MAX_FILL past 124 words on the healthy lanes   c105d5f
mc4_short_pauses_two_groups the same                                          c105d5f
u1_rejoin_past_late_group   group 2 not back in sync 100 µs after its drop    4867489
u2_pauses_initial_window    EB_MAX_FILL 514 words, ERROR_FLAGS bit 1          c98e40e
v1_outliers_capture         EB_MAX_FILL 501 words                             4867489
v3_early_group_refused      group 2 not back in sync, LANE_IN_SYNC f0ff       4867489
w1_band_ratchet             group 3 not back in sync, LANE_IN_SYNC 0fff       4867489
w2_band_ratchet_in_skew     group 0 not back in sync, LANE_IN_SYNC fff0       4867489
w4_late_group_left_alone    groups 0, 2 and 3 not back in sync                4867489
=========================== ================================================= ==========

The scenarios of review findings T1 and T2 failed on the design with the lateness rule
and the join hold. The following table gives their failing checks from
``scripts/run_case.sh`` at commit 2c3c6d0 (RTL of commit b151ee5). They pass at
commit 144d7c8, where that rule is withdrawn, as they did at commit c3c44ea before it.

=========================== ============================================================
Scenario                    Failing checks
=========================== ============================================================
t1_drift_rejoin             lanes 4 to 14 leave IN_SYNC outside any disturbance at
                            335.24 to 336.20 µs, lanes 9 and 10 are not in sync 100 µs
                            after the group 2 drop, LANE_IN_SYNC reads a0cf at 348 µs
                            (f0ff expected) and e9ef at 470 µs with the handshake
                            OUT-OF-SYNC (16 of 291 checks fail)
t2_skew_swing               lane 0 leaves IN_SYNC at 167.92 µs and is back at
                            174.46 µs (1 of 210 checks fails)
=========================== ============================================================

Convergence check
-----------------

Every scenario also checks that the lanes converge without a global reset once the pins
are within the specification. The checker finds the first instant t0 from which the
conditions of the following table hold to the end of the run, and every enabled lane
must then be IN_SYNC, as ``events.log`` reports its state, from t0 + 100 µs to the end.
The enabled lanes are those of the last LANE_ENABLE write, and none when a core reset or
a PLL lock loss comes after it. t0 is the latest of the instants in the table.

=============== ========================================================================
Condition       Holds from
=============== ========================================================================
Host            the first RUN write, the last LANE_ENABLE write and the end of every
                soft reset, PLL lock loss and cleared RUN (the next RUN write, or the
                release of a group reset)
Group clocks    2.56 µs, the clock monitor's loss time, after the end of the last drop
                or pause of every group with an enabled lane, detected or not
Bit errors      the start of the run when random errors are injected at 1e-4 or less,
                and the last targeted error that flips more than one bit of a block
Content skew    the first sample after the last one at which the enabled lanes'
                content positions do not fit in an arc of 16 words modulo L
=============== ========================================================================

A lane's content position is the index of the content word that it sends at an instant.
A pause delays the group's content for good, so the position keeps the words of every
pause. The positions are taken modulo L because the alignment takes them so. A group
that lies a whole pattern period behind the others therefore counts as within the
limit, and one that lies L - 20 words behind counts as 20 words early. Positions are
sampled every 100 ns from the clock condition on, and a sample at which any lane is
sending an SKP set is passed over, because the set stalls that lane's content only
while it is sent. The sync headers make the specification's 64 symbol times 15.75
content words, so the limit of 16 words allows one symbol time more. A single targeted
error (a header, an SKP symbol, one bit of an alignment block) is within what the lane
path must absorb and does not move t0.

A group that is late past the skew limit must leave alone, and it must never cause
groups that agree with each other to be refused. When the content skew of the enabled
lanes does not hold at the end, the check therefore judges the groups that agree. A
cluster is a set of groups with enabled lanes whose lanes' content positions fit in an
arc of 16 words modulo L from some instant to the end, by the sampling rules above
(a sample is passed over when a lane of the set sends an SKP set), and which lies in no
larger such set. Clusters may overlap, and each has its own skew condition. The check
proceeds as follows:

#. When the lanes of some group do not fit in the arc by themselves, no cluster is
   formed and the run passes as outside the specification. Such pins are outside it
   whichever group is late, and the skew of one group's own lanes moves t0 to the end
   of the run.
#. A cluster that holds strictly more enabled lanes than every other cluster is the
   majority cluster. Its lanes are judged as above, with the cluster's skew condition
   in place of that of all enabled lanes. The lanes outside it may be out of sync.
#. Without a majority cluster (two groups against two, or overlapping clusters of
   equal size), every cluster whose lanes are all IN_SYNC at the end of the run is
   judged in the same way. When there is none, the run passes as outside the
   specification.

The host, clock and error conditions stay those of every enabled lane, so a late
group's last pause still moves t0.

When a condition does not hold at the end of the run and no cluster is judged, the
check passes with the outcome "outside the specification" and gives the condition and
its last violation in the log. This is a decided outcome, because the requirement makes
no claim for such pins. The causes are RUN cleared or a core reset left in place at the
end, a clock stopped at the end, random errors above 1e-4, and content skew past the
limit at the end with no cluster to judge. When t0 + 100 µs falls after the end of the
simulated run (``simulated_us`` in ``harness.txt``), the check passes only if every lane
judged is IN_SYNC at t0 and stays so to the end, and fails otherwise. With 64 symbols of
skew and SKP lengths changed per lane, the content skew can come back within the limit
shortly before the end while every lane has been in sync for a long time
(``tb_full16`` at seed offset 4000). When a log or time is missing, the check fails.

The clock, error and skew conditions depend only on the traffic, so the generator
computes them and lengthens the run in steps of 5 µs until t0 + 105 µs lies inside it,
and prints the new length in the scenario's log. When the skew holds only for clusters,
the latest cluster's condition sets the length. A longer run keeps the traffic already
sent, so the pins can only meet the specification later or leave it again, and at most
four steps are taken. The generator does not know when the host steps end, so a
scenario whose host steps end late is lengthened in its own file (``resets`` to 460 µs,
``x5_clamp_swing_drop`` to 310 µs and ``trace_reset_race_core`` to 770 µs).

``scripts/run_case.sh`` adds the verdict to the scenario's summary line, and
``scripts/judge_summary.py`` counts the runs judged, outside and failed and fails a
passing run without a verdict (``tests/cases/tb_summary_bad_convergence.txt``). The
checker writes the facts of the verdict to ``convergence.json`` in the case directory.
``make convergence-check`` (in ``make test``) must accept each
``tests/cases/convergence_good*.json`` and reject each
``tests/cases/convergence_bad_*.json`` with its own failure. The following table lists
the cases, each written by the checker for the scenario named.

=================================== =========================== ======================================
Case                                Scenario                    Content
=================================== =========================== ======================================
convergence_good                    r8_three_stops              unchanged, every lane in sync
convergence_good_late_group_out     u1_rejoin_past_late_group   unchanged, group 1 late and out of
                                                                sync, the majority cluster in sync
convergence_bad_lane_out            r8_three_stops              lane 9 left in FILL after its group's
                                                                drop
convergence_bad_late_leave          r8_three_stops              lane 14 leaves IN_SYNC 132 µs after t0
convergence_bad_short               r8_three_stops              run cut before t0 + 100 µs
convergence_good_in_sync_short      full16, offset 4000         unchanged, clusters within the skew
                                                                limit 51 and 9 µs before the end,
                                                                every lane in sync throughout
convergence_bad_short_leave         full16, offset 4000         lane 5 in SEARCH from 745 to 749 µs
convergence_bad_majority_lane_out   u1_rejoin_past_late_group   lane 9 of the majority cluster in
                                                                SEARCH from 260 µs
convergence_bad_majority_refused    v2_rejoin_refused_alone     unchanged, the twelve lanes of the
                                                                majority refused while the late group
                                                                stays aligned
=================================== =========================== ======================================

The following table gives the verdicts at commit 7cbc41f, whose RTL is that of commit
3720c93. The lane scenarios run at offsets 1000 and 2000 in the second line and the
record scenarios at offset 1000. The third line gives the check before clusters were
judged, at commit 3720c93.

=========================================== ====== ======= ======= ====== ===========
Run                                         Runs   Judged  Outside Failed No verdict
=========================================== ====== ======= ======= ====== ===========
``make tb-all``                             85     69      11      4      1
``make tb-seeds``                           145    114     22      7      2
``make tb-all``, commit 3720c93             77     36      40      0      1
=========================================== ====== ======= ======= ====== ===========

``make tb-all`` and ``make tb-seeds`` at commit 1f0b8f1, which merges the shared FIFO
cells, give the same counts and the same verdict for every run of ``make tb-all``.

The runs without a verdict are those of ``v4_alias_swing``, which the generator
refuses. The failed verdicts are those of ``v2_rejoin_refused_alone``,
``x3_two_left_one_late``, ``x7_kept_anchor_late_pair`` (but at offset 2000) and
``x8_late_group_remakes_reference``, in which the lanes of the majority cluster are
refused while the late group stays aligned. These scenarios are listed misses for the
open review findings V2, X3, X5 and X7. In every judged run that passes, every lane is
in sync within 21.4 µs of t0 (``y3_late_group_leaves_period_early``). The generator
lengthened nine runs of ``make tb-all`` and 17 seeded runs.

Of the 85 scenarios at the base seed, 20 are judged on a majority cluster (the late
group's pauses in ``case2``, ``mc4_short_pauses``, ``u*``, ``v1`` to ``v4``, ``w3``,
``w4`` and the ``x*`` of a late group, and ``r7_stop_5us``), and nine on the clusters
that are wholly in sync at the end. Of these nine, ``x1_two_alias_swing`` and
``x4_two_late_one_lost`` set two groups against two, and the check judges the two
groups that stay aligned, so their refused groups fail only the scenarios' other
checks. 11 remain outside the specification. ``clock_loss``, ``full16``,
``mc1_stale_rejoin``, ``r10_relock_errors``, ``r7_stop_4p9us``, ``resets`` and
``trace_raw_every`` spread the skew over 64 symbols and also change SKP lengths per
lane or drift their groups, so the lanes of one group end more than 16 words apart.
``r5_align_L128`` keeps one lane 288 symbols out, and ``mc5_reset_twice``,
``mc7_pll_lock_cut`` and ``trace_run_cleared`` end in a core reset or with RUN clear.
The scenario of finding X2 is judged and passes the check, because its lone group's
leave ends before t0 + 100 µs.

Protocol models
---------------

The deletion pipeline, the lane join protocol and the record ring are checked with
Rumur (``make model``, outside CI). Their contents, sizes, findings and the checks seen
to fail are described in the protocol model document. ``formal/run_models.sh``
translates each model, compiles the verifier with ``gcc -O2 -mcx16`` and runs it under a
limit of 300 s. An error, a counterexample, a time-out or a missing tool fails the run.
With ``MODEL_LIMIT=5`` at commit 21748bf, six of the eight runs stopped at the limit and
``make model`` failed.

The deletion pipeline is checked in six kinds of run, each of which leaves out part of
the inputs so that it completes within the limit. The following table lists what each
kind leaves out beyond the omissions of the whole model.

====== ==================================================================================
Kind   Left out
====== ==================================================================================
0      pauses, a second fault, and starts with two lanes at the skew band or none
1      stops, lane_ready dropping on a running input, and pauses of a second input
2      stops of two inputs, a stop other than in the step in which a pause ends with
       the paused lane 12 to 18 words behind, pauses after the stop, and the stopped
       group's loss detection, reset and lane_ready in an order other than together
3      start skew (every lane starts at lag 0), a single stop, a stop while the paused
       lane is in the mask or after it has rejoined, a return of the second stopped
       input while the first one's lane is not counted (so a run in which that lane is
       refused never has every input running again), pauses after the stop, and the
       order of loss detection, reset and lane_ready
4      every fault and pause, and the late lane's return after the vote's win
5      start skew, stops of two inputs, a stop while the paused lane is in the mask or
       after it has rejoined, pauses after the stop, and the order of loss detection,
       reset and lane_ready
====== ==================================================================================

The requirement that every run in which all inputs run brings every lane into
alignment is checked in every kind as a bounded count of cycles. A Rumur liveness
property of the same content did not complete on kind 0 within the limit (protocol
model document, section on checks). Once faults and pauses have ended and every input
runs with lane_ready high, no lane whose content lies within W less the skew band of
every healthy lane may stay out of alignment for 218 cycles in a row, which is two
rounds of leave, join, search and decision. A lane further out may stay out of sync,
because its skew is past the specification's limit. The check fails on the planted
copies in which an accepted lane is dropped at once (kind 0) and in which no vote wins
(kind 4).

The following table gives the figures of ``MODEL_THREADS=4 make model`` at commit
c84c228 (Rumur 2025.02.02) with the 300 s limit, on a machine shared with other jobs,
against those of the same command at commit 0fd9e92. Commit c84c228 holds the join bars
after a refusal and a win (review row Q5), and commit 0fd9e92 the stand-in at its fill
while a lane of the mask is aligned (review row Z4). Memory is the verifier's peak
resident size.

=================== ============ ============= ======= ======== ===========================
Run                 States       Rules fired   Seconds Memory   Commit 0fd9e92
=================== ============ ============= ======= ======== ===========================
deletion_pipeline_0 10,087,599   19,603,050    180     2.0 GB   10,087,599 states, 174 s
deletion_pipeline_1 448,776      760,696       13      0.09 GB  448,776 states, 12 s
deletion_pipeline_2 7,405,344    10,542,364    171     1.5 GB   7,405,344 states, 169 s
deletion_pipeline_3 1,089,244    1,546,390     23      0.22 GB  1,051,225 states, 22 s
deletion_pipeline_4 32,626       48,115        0       0.01 GB  34,780 states, 0 s
deletion_pipeline_5 3,111,675    4,718,698     62      0.62 GB  3,111,675 states, 61 s
lane_join           3,843,260    40,256,403    78      0.22 GB  3,843,260 states, 74 s
record_ring         641,707      2,502,334     2       0.03 GB  641,707 states, 2 s
=================== ============ ============= ======= ======== ===========================

The join bars change only kinds 3 and 4. The state counts of kinds 0, 1, 2 and 5 are
unchanged, so those kinds reach no win and no refusal that gives a vote. At commit 1ac890d,
with the rule as built at commit fccddc3, kind 3 failed on DP9 after 217,681 states.
With the fix of commit b2e89b4 (agree_count needs place_valid) kind 3 passed with
1,345,509 states in 29 s. With the stand-in at its fill kind 0 has 5 % fewer states and
kind 3 22 % fewer, which was not traced to its cause. Kind 0 takes 60 % of the limit on 4 threads, and a more
heavily loaded machine can push it past the limit, which fails the run.

Place-and-route timing
----------------------

nextpnr-ecp5 0.11 checks setup on every clock against its constraint. After routing,
its final timing analysis also takes the least delays of the speed grade and checks
hold on every path from a register output to a register input of the same clock and
the same edge. The hold times of flip-flop inputs (data, clock enable, set and reset)
and of block RAM inputs come from the Trellis timing database, and the skew of the
clock routing is included. nextpnr prints the hold section only when a path violates
hold, and a violation makes the run fail, because no run of the project allows timing
to fail. The behaviour was read from nextpnr's timing analyser and ECP5 timing model
and confirmed with small designs on the device, in which a pair of clocks with one
common source was flagged and single clocks on global and fabric routing were not.

``scripts/pnr_summary.py`` prints one hold line per seed and fails a seed with any
violation. Because a clean result prints nothing, it is taken only from a log that
contains the end of routing, the final timing report after it and the normal end of
nextpnr. A missing or truncated log and any hold line that does not parse fail the
seed. ``make pnr-summary-check`` runs in ``make test`` and must see each of the logs
``tests/cases/pnr_bad_hold_*.txt`` fail for its own reason.

Every full run also checks the floorplan on the routed design. The floorplan script
writes the sites it bound and the cells it put in the bridge region to
``floorplan.json`` beside the routed netlist, and ``scripts/check_floorplan.py`` fails
the run when a bound RAM is not at its site, a trace block is outside its rows, an
elastic buffer RAM is outside its group's row or side, a bridge adapter cell lies
outside the bridge region, a logic cell of the adapter was not constrained, or any
other logic cell lies inside the region. A routed netlist or record that cannot be
read also fails. The floorplan script itself stops nextpnr when the netlist's trace
blocks or the device's sites do not match it.

``make floorplan-check`` runs in ``make test``. It must see the floorplan refuse
``tests/cases/floorplan_bad_netlist.json`` (no trace buffer), the check pass
``tests/cases/floorplan_good_routed.json`` and refuse each bad case of the following
table for its own reason, and refuse a missing record. The cases are cut from a routed
run and its record by ``scripts/floorplan_cases.py``.

======================================== ================================================
Case                                     Fault
======================================== ================================================
``floorplan_bad_routed.json``            trace block 12 in row Y46
``floorplan_bad_buffer.json``            elastic buffer RAMs of lanes 0 and 1 swapped
``floorplan_bad_bridge.json``            one adapter flip-flop at X80/Y20
``floorplan_bad_fabric.json``            one core LUT at X96/Y1, inside the bridge region
======================================== ================================================

The following table lists the paths that nextpnr does not check for hold, and what
covers them instead.

================================ ================================================ ==============================
Paths                            Reason                                           Covered by
================================ ================================================ ==============================
Pin to register, register to pin Pads are unclocked start and end points in the   I/O budgets (LVDS, SDRAM,
                                 ECP5 timing model                                bridge) from the database's
                                                                                  I/O figures, the routed pin
                                                                                  delays and assumed board
                                                                                  figures, and the I/O
                                                                                  register check
Pad to IDDRX2F                   The pad input of the I/O logic is not timed      LVDS capture budget
IDDRX2F to fabric                Timed, but with fixed figures of the timing      Routed setup and hold on the
                                 model (0.5 ns clock to output) rather than the   divided group clock
                                 database
Between two clocks               Every register clock comes from a PLL output,    Crossing list and the routed
                                 a CLKDIVF or a pin, so no two of them share a    crossing delays
                                 combinational source and every pair is taken
                                 as unrelated
Opposite edges of one clock      Each edge is its own timing domain               Not needed, every register is
                                                                                  clocked on the rising edge
================================ ================================================ ==============================

Where two clocks do share one combinational source, nextpnr adds their clock-to-clock
delay to the hold slack with the sign it uses for setup. A late capture clock then
improves the hold result instead of worsening it, so such a pair must never rely on
nextpnr's hold check. The design has no such pair.

Out of context every port is unclocked, so only paths inside the unit are checked.

I/O registers
-------------

The I/O budgets hold only for pins whose registers sit in their pads' I/O logic.
``scripts/check_io_registers.py`` reads a packed or routed netlist and checks every
SDRAM pin, the bridge data, byte enable, strobe and flag pins and the LVDS data pairs
against its table of registers: an input flop, an output flop, an output enable flop,
the output DDR cell of the SDRAM clock or the IDDRX2F of an LVDS pair. A pin passes
only when each of its registers is in the IOLOGIC beside its pad, the pad's output
and tristate multiplexers select that IOLOGIC, and no fabric cell reads the pad
directly.

The bridge's 17 direct pins (the output side of ``usb_data`` and ``usb_wr_n``) have no
output register. Each must be driven by exactly one LUT whose inputs all come from flops,
one of them the ``usb_txe_n`` input register and the others fabric flops. An output
register, a second LUT or a LUT and mux in the path fail the pin, and so does a LUT
that reads the flag through a fabric copy. The I/O registers of the SDRAM must run on
one clock net, and those of the bridge on one net together with the flops behind the
direct pins.

``make pnr`` and ``make pnr-seeds`` run the check on the routed netlist of the
committed seed. ``make io-registers-check`` runs in ``make test``, where the packed
netlist must pass and each netlist ``tests/cases/io_registers_bad_*.json`` must fail
for its own reason (an input flop in the fabric, a tristate control from the fabric,
``usb_txe_n`` read by fabric logic, four DQM pins from one merged flop, SDRAM registers
on two clocks, no top module, ``usb_wr_n`` two LUTs deep, ``usb_wr_n`` behind an output
register, a data pin whose LUT does not read the ``usb_txe_n`` input register).

``make io-delays`` loads the routed netlist of one seed (the committed seed unless
``SEED`` is given) into nextpnr again,
writes its delays as SDF and lists the routed delays of the pin and clock paths
(``scripts/io_delays.py``). nextpnr gives the global clock network no delay and uses
fixed figures of its own for the I/O logic, so the budgets take the I/O register and
buffer figures from the Trellis timing database and only the routed connections from
this list.

For the direct pins the script also adds up each routed path from a flop to the pad:
clock to output, the connection into the LUT, the LUT and the connection to the pad,
all from the SDF, and the LVCMOS33 output buffer (1.819 to 2.193 ns), which the SDF
does not contain and which is taken from the Trellis database. For the ``usb_txe_n``
input register the SDF holds nextpnr's fixed 0.500 ns, so the earliest path takes the
database's 0.364 ns instead. The latest data at the bridge is the latest host clock at
the register (1.784 ns behind the ``usb_clk`` pin), the slowest path and the PCB flight
(0.5 ns). It must arrive by 9.0 ns, the period less the bridge's input setup. The
earliest data, from the earliest clock (0.625 ns) and the fastest path, must come after
the bridge's hold of 0.0 ns. The script fails on a negative margin, a missing direct
pin, a LUT input that is not a flop and a step without a delay in the SDF. ``make pnr``
runs it on its seed and ``make pnr-seeds`` on every seed side by side, and a seed that
fails it fails the target. ``make io-delays-check`` runs in ``make test``. It passes a netlist of the 17 pins written
for the check (``tests/cases/io_delays_direct.json``) with an SDF within the budget,
and fails it with 6.0 ns from a LUT to its pad and with one LUT delay left out. This
netlist, its three SDF files and the three bad netlists of the direct pins are built
from set values by ``scripts/io_cases.py``, which reads no routed run.

Planted faults
--------------

CI plants faults in copies of the design and fails unless a check catches each one.
``scripts/mutants.py`` draws lines from the lane-path RTL, the record path and the
constraints and picks each fault from a fixed list of operators (``==`` and ``!=``
swapped, ``&`` and ``|`` swapped, a constant incremented, an ``if`` condition negated,
an I/O standard changed). The table of faults (``tests/mutations.tsv``) only grows.

``make mutants`` runs after ``make tb-all`` and takes the clean design's results from
its summary, which must hold every scenario and be newer than the sources. A fault
counts as caught by the testbench only when a scenario that passes on the clean design
fails, so the listed misses are not run on a fault. Every fault is planted in its own
copy, and the faults run side by side in ``TB_JOBS`` slots, taking each fault's
scenarios in the order of their clean run times. Each copy of the harness compiles with
the machine's cores divided by the slots, at least one. The first caught failure decides the
fault, and its remaining scenarios are stopped. A scenario that runs longer than eight
times its clean time, and at least 180 s, is stopped and counts as failed. A faulty
design that does not build fails the run, because such a row must leave the table.

A fault shown to be equivalent stays listed, with the reason in a comment line and
``equivalent`` in its status column, and another is drawn. Such a row is not required to
be caught, but every run proves it again, and a proof that fails counts as a failed
row. The proof reads the original and the faulty module in Yosys and cuts out the
wrapper cells, whose outputs become inputs shared by both designs and whose inputs
become outputs to compare. Every signal is split into bits, so that a widened signal
pairs with the original bit by bit, and every pair is proven equal by induction over
two cycles. ``make mutants-check`` must see the proof fail on a row wrongly marked
equivalent (``tests/cases/mutations_bad_equivalent.tsv``) and the runner refuse an
incomplete summary.

Fault M1, which keeps a stopped lane in the mask until its head has also held no data
for 32 cycles, is caught only by the leave time of the ``gap_leave`` scenarios.
Fault M8, which sets the bridge framing flag only when a bad header and a partial word
arrive in the same cycle, was drawn from the record-path pool with the record scenarios
as its check and survived them at commit 98978cf, because no scenario sent a malformed
packet. ``bridge_framing`` was written for that gap and fails seven ERROR_FLAGS checks
with the fault planted. The bridge adapter's framing logic lies outside the record
path, so the row now runs every scenario.

Faults M5 and M10 failed only the simulator build, which stops on Verilator's width
warning, so no scenario ever ran on them. Both are equivalent in function, and rows
M15 and M16 were drawn in their place.

* M5 widens ``match_sum`` in ``deskew_lane`` from eight to nine bits. The register is
  reset to zero and loaded only from the eight-bit ``match_total``, so its bit 8 is zero
  in every reachable state. The sum that forms ``match_total`` therefore adds the same
  eight bits as before and is truncated to the same eight-bit result.
* M10 changes the bank of a write burst in ``sdram_controller`` from
  ``write_address[10:9]`` to ``write_address[11:9]``. The target ``burst_bank`` is two
  bits wide, so the assignment keeps the two low bits of the select, which are
  ``write_address[10:9]`` again.

The induction proof holds for both modules, in about 10 s for ``deskew_lane`` and 4 s
for ``sdram_controller``. The earlier proof without the cut and the bit split could not
read either module, because both contain wrapper cells.

The following table gives every row's result in ``make test`` in a clean clone at
commit 631c9b4 with ``TB_JOBS=3``, on a machine shared with other runs. The rows took
285 s after ``make mutants-check``. No fault was caught by a scenario in the first
179 s, while the eleven faulty designs were built and the three proofs ran. The scenario that catches a fault first can change from run
to run, because the scenarios of one fault run side by side.

===  ===================  ==========  ================================  =======
Row  Unit                 Operator    Result                            Started
===  ===================  ==========  ================================  =======
M1   deletion_controller  and-or      caught, mc1_stale_rejoin          10
M2   align_controller     const-inc   proven equivalent                 0
M3   lane_receiver        negate-if   caught, bridge_framing            1
M4   manresa.lpf          lpf-iotype  caught, pin check                 0
M5   deskew_lane          const-inc   proven equivalent                 0
M6   deletion_controller  and-or      caught, u2_pauses_initial_window  25
M7   align_controller     eq-ne       caught, clock_loss                11
M8   bridge_adapter       and-or      caught, bridge_framing            1
M9   sdram_controller     const-inc   caught, trace_phase_a             1
M10  sdram_controller     const-inc   proven equivalent                 0
M11  crossing_fifo        and-or      caught, trace_phase_a             1
M12  sdram_controller     negate-if   caught, trace_phase_a             2
M13  trace_packer         const-inc   caught, trace_phase_a             1
M14  trace_packer         eq-ne       caught, trace_phase_a             1
M15  deletion_controller  and-or      caught, mc2_stop_together         12
M16  bridge_adapter       eq-ne       caught, trace_phase_a             1
===  ===================  ==========  ================================  =======

The last column counts the scenarios started on the fault, including those stopped
when it was caught.

Row M11 has since moved with its line into the shared FIFO cell ``gray_fifo``, which the
elastic buffers use as well. ``make mutants`` at commit a709520 with ``TB_JOBS=2``
caught it in ``trace_rearm``, where the join monitor saw lane 14 join against the join
rule, and caught 13 faults in all with M2, M5 and M10 proven equivalent.

Release checks
--------------

Four checks belong to a release and run in ``make release``, not in ``make test``.
The judges of line coverage, of the four-state run and of the unit growth are seen to
fail on bad inputs in ``make test`` (``coverage-check``, ``four-state-check`` and the
model tests). The smoke test on the
netlist is judged by the checker of the pin-level scenarios. The figures of the netlist
smoke test and the four-state run come from runs at commit d1e36ee with ``TB_JOBS=2``,
beside other runs on a shared machine.

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the Verilator harness with ``--coverage-line``, runs every
scenario of ``tb-all`` once, merges the runs with ``verilator_coverage`` and writes an
lcov report, which ``scripts/line_coverage.py`` judges per file of ``rtl/``. A file
fails under 90 % of its lines, and so does a file without coverage data, an excluded
line that was reached and any line of the report that does not parse. The checker
verdicts of the runs are those of ``tb-all``. Every run must leave its coverage data,
except a listed miss whose case the generator refuses (``tb_v4_alias_swing``).

Exclusions are listed with their reasons in ``tests/cases/coverage_exclusions.txt``.
Verilator gives line coverage points to procedural code only, so the package and the
three files of instances and continuous assignments (``capture_core``,
``record_store``, ``cell_clock_out``) carry none. The constant function of
``trace_crc`` runs during elaboration only. The statements of the behavioral PLL that
precede the first event control of its ``initial`` blocks do run, but Verilator 5.046
gives such statements no count.

The figures of this section come from ``make coverage`` at commit b78cd9b with
``TB_JOBS=2``, which took 11 min 23 s with all 106 scenarios (100 passing, the six
others listed misses). The following table gives the files of the RTL with their lines.

====================================  =====  =======  ========
File                                  Lines  Reached  Per cent
====================================  =====  =======  ========
lane/lane_receiver.sv                   260      257      98.8
lane/elastic_buffer.sv                   26       26     100.0
lane/deletion_controller.sv             271      264      97.4
lane/align_controller.sv                306      306     100.0
lane/deskew_lane.sv                     184      179      97.3
lane/lane_path.sv                       106      106     100.0
common, both FIFOs                       90       90     100.0
sdram/sdram_controller.sv               367      363      98.9
sdram, crossings and ring (5 files)     113      113     100.0
core/register_file.sv                   166      164      98.8
core, other 5 files                     222      222     100.0
trace/trace_window.sv                   171      171     100.0
trace/trace_packer.sv                    73       72      98.6
trace, trigger and unit                  50       50     100.0
fpga/bridge_adapter.sv                  317      317     100.0
fpga/manresa_top.sv                       3        3     100.0
cells/behav (8 files)                    77       77     100.0
Total                                  2802     2780      99.2
====================================  =====  =======  ========

Of the 22 lines not reached, 12 are a block lock lost to invalid sync headers, the
senior pair taken when the second pair of the split is the senior one, the SDRAM
controller's discard of words past the reserved slots, reads of LANE_LOCKED and
CYCLES_HI, and the default branch of the packer's unique case. The other ten are the
lines of two functions that run on every cycle, the deskew bit-count function, whose
case Verilator turns into a table, and the deletion controller's ``wrap_step``. Neither
gets a count.

The overflow lines of the elastic buffer (the set and toggle of its overflow flag) are
reached by ``eb_overflow`` alone. ``make coverage-case CASE=eb_overflow
FILES=rtl/lane/elastic_buffer.sv`` at commit b78cd9b reaches all 26 lines of the file.

Smoke test on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` synthesizes the design with the commands of ``make synth`` and
keeps by name the nets that the harness probes (``SYNTH_KEEP`` of ``scripts/synth.sh``),
writes the netlist as Verilog and runs ``tb_smoke`` on it in Verilator against the
model with the same harness and checker as the RTL. The ECP5 cell models are read from
the installed Yosys. That library declares the following primitives as black boxes
only, so behavioral stand-ins in ``tb/netlist/ecp5_standins.sv`` take their place at
the netlist's boundary.

==========  =======================  ==================================================
Primitive   Wrapper cell             Stand-in
==========  =======================  ==================================================
EHXPLLL     ``cell_pll``             the behavioral ``cell_pll`` itself, given the
                                     output ratios of the divider settings
ECLKSYNCB   ``cell_lvds_group_rx``   edge clock gated by STOP, taken while the clock is
                                     low
CLKDIVF     ``cell_lvds_group_rx``   divide by two, cleared by RST
DELAYF      ``cell_lvds_group_rx``   0.025 ns per tap, loaded on LOADN and stepped on
                                     MOVE
IDDRX2F     ``cell_lvds_group_rx``   four samples on both edge-clock edges, handed over
                                     while SCLK is high, as the behavioral front end
ODDRX1F     ``cell_clock_out``       D0 while SCLK is high, D1 while it is low
PDPW16KD    ``cell_ram_sdp``         512 x 36 words, byte enables, the NOREG setting
                                     only
TRELLIS_IO  ``cell_io_bidir`` and    pad driven from I unless T is high, in place of
            the pins                 the library model, whose test of T against z
                                     Verilator refuses on a bidirectional top-level pin
==========  =======================  ==================================================

The netlist runs in the harness of the RTL (``tb/top/tb_top.sv``), built with
``TB_NETLIST`` defined. It then probes the kept nets by their flattened names, has no
join monitor and no record path probes, and stops a scenario that cuts the PLL lock,
because the netlist has no lock net to force. Kept nets change the cell counts of
``make synth`` a little, as the following table shows for the RTL of commit aed0db6.

===============  ==========  =============  ==========
Cells            make synth  netlist-smoke  Difference
===============  ==========  =============  ==========
LUT4                 29,284         29,154        -130
CCU2C                 6,490          6,484          -6
TRELLIS_FF           33,483         33,510         +27
PDPW16KD                 52             52           0
DP16KD                   68             68           0
TRELLIS_DPR16X4          19             19           0
===============  ==========  =============  ==========

At commit aed0db6 ``tb_smoke`` passes on the netlist with all 68 checks of the model's
checker, and its last lane is in sync 9.78 µs after the convergence check's t0, as in
the RTL run. The netlist has 973,576 lines of Verilog. Synthesis took about 3 min 45 s
and the Verilator build 15 min 22 s with two build jobs, and the run itself 10 s for
165 µs. Only the smoke scenario runs on the netlist.

Four-state run
~~~~~~~~~~~~~~

``make four-state`` runs the whole RTL with the behavioral cells in Icarus Verilog 13
(``-g2012``), where every register without a configuration value starts unknown.
``SYNTHESIS`` is defined, which leaves out the concurrent assertions that Icarus cannot
parse. The traffic comes from the model's generator for
``tests/cases/fourstate_traffic.json`` (one lane per group, RUN, a register trigger
streamed to the host), and the testbench drives the lanes, a bridge that holds each
timed host step until its time, and an SDRAM that answers bursts of eight at CAS
latency 3. From the end of the last domain reset (core, host, SDRAM and the four
groups) for 226 µs, every change of the bridge control lines and bus enable, the SDRAM
clock, command, address, bank, DQM and DQ enable lines and the four handshake lines is
written to a value list. ``scripts/check_four_state.py`` fails any x or z in it, a
signal without a value at the end of reset, a run shorter than 226 µs and any line it
cannot parse. It must fail ``tests/cases/fourstate_bad_values.txt``.

At commit d1e36ee the domain resets ended at 3.95 µs, and the run took 1 min 27 s. No
control output was unknown in 46,457 values. The host's 394 words were all taken, the
SDRAM initialised and 106 write bursts of the triggered record left the device. The
record was not read back before the run ended, so the read bursts and the stream to the
host are not part of the check.

Unit growth
~~~~~~~~~~~

The later change of the requirements must grow the lane and trace units by less than a
tenth. The unit table of a routed netlist (``scripts/unit_usage.py``) sorts packed cells
by instance name, and its units move by thousands of LUTs from one run to the next, so
it cannot resolve a tenth. ``make unit-growth`` synthesizes each unit alone at two
commits instead and compares the cell counts of Yosys's ``stat`` report. The base is
release 1.0 (commit 991389e) and the new side the committed ``HEAD``, unless ``BASE``
or ``NEW`` names another commit. The target refuses to run while ``rtl/``,
``mk/fpga.mk`` or ``scripts/synth.sh`` has uncommitted changes, and ``WORKTREE=1``
measures the working tree in place of ``NEW``. Each side is exported with ``git
archive`` into ``build/growth``, its file list is the ``RTL_FILES`` of its own
``mk/fpga.mk``, and both sides run the new side's ``scripts/synth.sh``
(``synth_ecp5 -nowidelut`` through ``read_slang`` with the ECP5 cells), three
synthesis jobs at a time. The table is printed and written to
``build/growth/unit_growth.txt`` and ``unit_growth.json``.

The following table lists the units. A lane unit is one instance of sixteen.

=====================  ===========================================================  ==========
Module                 Content                                                      Limit
=====================  ===========================================================  ==========
lane_receiver          lane receiver and block lock                                 under 10 %
elastic_buffer         elastic buffer with SKP removal                              under 10 %
deskew_lane            deskew FIFO, compare and counters, and the expected-stream   under 10 %
                       generator, whose RAM is instantiated in this module
deletion_controller    deletion part of the deletion and deskew controller          under 10 %
align_controller       deskew part of the deletion and deskew controller            under 10 %
trace_unit             trace, trigger and record builder                            under 10 %
lane_path              whole 16-lane path                                           reference
capture_core           whole subsystem, for the totals                              reference
=====================  ===========================================================  ==========

LUTs are counted as LUT4 plus two per CCU2C, because a carry cell takes both LUT4 of
its slice, plus six per ``TRELLIS_DPR16X4``, because a distributed RAM takes the four
LUT4 of two slices and its write port blocks the two LUT4 of a third. Flip-flops are
``TRELLIS_FF`` plus any ``IFS1P3``/``OFS1P3`` I/O register. The project's I/O registers
are ``TRELLIS_FF`` cells in ``manresa_top``, which no unit contains, and none appears.
Block RAMs are DP16KD plus PDPW16KD. A unit passes when its LUTs and its block RAMs each
grow by less than 10 %, and a count of zero that grows fails. The target exits non-zero
when any limited unit fails. The two reference rows get no verdict.

A failed synthesis, or one still running after an hour, stops the target with the first
error of its log. The jobs not yet started are dropped. The target also stops on a
missing or truncated report, a second module section, an unmapped or uncounted cell
type, any line the parser does not know, and cell types that do not add up to the
section's cell count. The model tests feed the parser the bad reports
``tests/cases/unit_growth_bad_*.txt`` and require each to fail for its own reason. They
also run the script on reports without synthesis and require a trace_unit growth of
10.04 % to fail and one of 9.83 % to pass.

The following table gives the run of ``make unit-growth`` at commit 9b3dc51 against
991389e, whose RTL differs in one line of ``rtl/lane/lane_path.sv``. It took 310 s with
three jobs on a shared machine, most of it in the two ``capture_core`` runs.

====================  =========  =========  ======  =======  ========  ======
Module                LUT base   LUT new    LUT %   FF new   RAM new   Result
====================  =========  =========  ======  =======  ========  ======
lane_receiver         419        419        0.00    271      0         pass
elastic_buffer        183        183        0.00    208      1         pass
deskew_lane           956        956        0.00    898      2         pass
deletion_controller   8,651      8,651      0.00    2,266    0         pass
align_controller      1,699      1,699      0.00    1,200    0         pass
trace_unit            3,329      3,329      0.00    2,123    68        pass
lane_path             36,143     36,184     +0.11   27,175   48        reference
capture_core          42,686     42,615     -0.17   31,824   119       reference
====================  =========  =========  ======  =======  ========  ======

Flip-flops and block RAMs are equal on both sides. The six limited units contain no
changed line, and their counts are equal on both sides of this run. The changed line
moves the two assemblies by 0.11 % and 0.17 %. A unit synthesized alone keeps every
port, so its counts are not its share of the routed device (the deletion controller
alone has 8,651 LUTs). The check compares like with like and says nothing about
placement, routing or timing, so the grown image must still close in
``make pnr-seeds``.

Two further runs measured uncommitted edits of the working tree (``WORKTREE=1``). On
commit 9b3dc51 a 48-bit counter was added to the lane receiver. lane_receiver grew from
419 to 522 LUTs (+24.58 %) and the target failed, while lane_path grew by 3.97 % and
capture_core by 3.36 %. The base counts of that run equalled those of the table above.
On commit 550208b a syntax error was placed in ``align_controller``. The synthesis of
capture_core and lane_path failed, the target named the first error of their logs and
wrote no report, and it ended after 150 s because the two base runs already started
were allowed to finish.

Full-length runs
----------------

``make rates`` and ``make lanes-long`` run two scenarios of about 20 ms outside CI, and
both belong to ``make release``. In ``tb_rates_long`` the trace writes records into the
SDRAM at 141.7 MB/s while the host reads them at 141.8 MB/s (commit 989eba1).
``tb_lanes_long`` runs all 16 lanes at 1.2 Gb/s for 20.56 ms with 40 symbols of skew,
drift up to 100 ppm, SKP lengths chosen per lane, random errors at 1e-5, seven targeted
errors and a 40 µs loss of group 2. Its target passes only when the convergence check
judges the run. At commit ae0ad50 every aligned word and counter equalled the model's,
the lanes of group 2 were in sync 12.5 µs after their clock returned, and the check
judged the run (``runs/2026-12-22-full-length``). The skew stays below the
specification's 64 symbols, because with 64 symbols and per-lane SKP lengths the
content skew exceeds the check's 16 words and the run could not be judged.
