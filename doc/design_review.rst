..
   ============================================================================
   design_review.rst : review findings, fixes and covering tests
   ============================================================================

###########################
Design Review Findings
###########################

.. sectnum::

Findings
========

The architecture was reviewed against the requirements by working concrete cases through
it. A second review of the architecture added the findings S1 to S6, and the project's
own models and tests added the findings marked P. The change of the deletion rules (the
lateness rule, the join hold and the join window) was reviewed by working concrete cases
through the new rules, which added the findings T1 to T3. Its replacement, the lateness
rule on levels (fill plus delay), was reviewed in the same way, which added the findings
U1 to U4, and three further reviews of its corrections added V1 to V5, W1 to W3 and X1
to X9. The vote rule that answers the open ones among them (row Y1) was reviewed the
same way, which added Y2 to Y9, and a reading of its relock budget added Y10. Five
later changes of the rule (the incumbent term of the tie from above, the compare modulo
L, the pair rule's third group, none_counted from counted_q and the arming of an initial
alignment) were reviewed by concrete cases, which added Z1 to Z3. The stand-in of an
unaligned lane and the relock budget of the vote path were reviewed the same way, which
added Z4 to Z7. The input register of
``usb_txe_n`` at its pad and the replay of the words in flight were reviewed in the same
way, which added B1 and B2. The host-domain soft reset was read against a PLL 0 lock
loss during its wait, which added H1, and against a PLL 1 lock loss, which added H2.
The SDRAM race window and the elastic overflow flag of a disabled lane added H3 and E1.
Four weaknesses of the vote rule first found by
reading were driven at the pins, which added Q1 to Q4, and the scenarios that reached
them found Q5 and Q6. The fix of Q5 was reviewed in the same way, which added Q7.
The SKP stamps and the SKP-length trigger were reviewed before their RTL, which added K1 to K7 (section on the review of the SKP stamps). The bridge adapter's words in flight under a periodic ``usb_txe_n``, the resets that
clear a crossing or a buffer read side under running logic, and the routed bound of the
record FIFO read pointer were read against the RTL, which added B4, H4, H5 and C1. The
three patterns that still stopped words after B4 added B5.
The following table gives each
finding with its failing case, its severity, the fix, and the test or run that covers
it. The result column names the run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - A 612-bit entry packed as 18 words lost the cycle data, and packing all 612 bits
       at the largest window overflowed the 128 KiB slot.
     - major
     - Aligned packing fixed at 18 words with three tag bits per lane and 16 bits of
       cycle data. Payload capped at 1,800 output words with a truncation flag.
     - Model record tests (slot bound at the cap). Pin-level case tb_trace_backlog:
       the largest record taken while a backlog drains, then the next record.
     - See section 2.
   * - R2
     - The first trigger after re-arm recorded stale pre-trigger entries of the previous
       window.
     - major
     - Trace busy until the drain and P fresh output words. Source changes only at
       re-arm.
     - Pin-level cases tb_trace_rearm (each trigger within 0.4 µs of the re-arm, no
       output word in two records) and tb_trace_poisson (100 kHz, raw every fourth).
     - See section 2.
   * - R3
     - Raw records could not show which lanes popped a word, so SKP lengths of 6 and 2
       could not be recovered.
     - major
     - One pop bit per lane in the raw cycle data.
     - Pin-level case tb_trace_raw_every: raw capture with SKP lengths 6 and 2, streams
       rebuilt from the record.
     - See section 2.
   * - R4
     - A window defined in core cycles made the record depend on clock phase, so no
       model could predict its CRC.
     - major
     - Window defined in output words. The model takes only the trigger word index of
       an asynchronous trigger and the timestamp from the device.
     - Pin-level pair tb_trace_phase_a and tb_trace_phase_b (group clocks 1 to 10 ns
       apart), compared by ``make tb-phase-pair``.
     - Passes, see section 2.
   * - R5
     - A one-sided alignment window lined up a lane one period late at short L, and a
       start inside the skew spread dropped the leading lane.
     - major
     - Alignment by the best circular arc over one period. L at least 128 and a
       multiple of four. Alignment block unique in the pattern. Short L refused.
     - Pin-level cases tb_r5_align_L128, tb_r5_align_L512, tb_r5_short_L_refused.
     - See section 2.
   * - R6
     - A header error turning an SKP into data, or a 40-block clock gap, slipped a lane
       for good with lock intact.
     - critical
     - SKP recognized within one bit error. Periodic alignment check at generator
       address zero, out of sync after two misses.
     - Pin-level cases tb_r6_skp_header_error, tb_r6_clock_gap_40_blocks.
     - See section 2.
   * - R7
     - A returning lane joined ahead of the running lanes by their backlog and never
       realigned.
     - critical
     - Join only when the running lanes' backlog is drained (refined by S1).
     - Pin-level cases tb_r7_stop_5us, tb_r7_stop_4p9us, time to rejoin against 100 µs.
     - See section 2.
   * - R8
     - Stalls from successive clock losses added up and overflowed the surviving lanes'
       buffers.
     - critical
     - Starvation rule (32 cycles, refined by S2) and the 1,800-word payload cap.
     - Pin-level case tb_r8_three_stops, elastic fill read back.
     - See section 2.
   * - R9
     - A reset of one domain broke the crossing to another and replayed a soft-reset
       write.
     - major
     - Reset controller on the reference clock, crossings reset as units, soft reset
       as a pulse after the acknowledge.
     - Pin-level case tb_resets: each domain reset alone in mid-traffic with back-to-
       back
       reads across the release. Cases tb_mc5_reset_twice, tb_mc6_reset_access,
       tb_mc7_pll_lock_cut and tb_host_reset_stalled for the soft-reset handshake.
       Record path: tb_trace_reset_core, tb_trace_reset_sdram, tb_trace_reset_host and
       tb_trace_reset_group, each reset in mid-record.
     - See section 2.
   * - R10
     - Slipping on every invalid header pushed relock past 100 µs at high error rates.
     - major
     - Retest before slip, budget stated at 1e-4, deskew fill counted.
     - Model relock histogram at the highest injected error rate, pin-level relock
       times.
     - See section 2.
   * - R11
     - The pin budget ignored the 3.3 V bank capacities.
     - major
     - Per-bank plan with the SDRAM address and bank lines on the bottom banks.
     - Pin-plan check against the package database, seen to fail on bad constraints.
     - See section 2.
   * - R12
     - The lane memories were named as DP16KD in a mode it does not have.
     - minor
     - PDPW16KD for every 512 x 36 lane memory.
     - Memory report from synthesis, fails on any other primitive.
     - See section 2.
   * - S1
     - A persistent SKP backlog on one running lane barred a returning lane from joining
       for ever.
     - major
     - Join when the emptiest lane in the mask holds at most four words.
     - Three-lane deletion model. Pin-level case tb_case1_persistent_backlog.
     - See section 2.
   * - S2
     - A whole group pausing left no lane to starve against, so all lanes stalled and
       the healthy lanes' buffers grew with every pause.
     - major
     - A lane empty for 32 cycles leaves while any active lane holds data.
     - Deletion model with two lanes stopping together. Pin-level case
       tb_case2_group_pause_3us.
     - See section 2.
   * - S3
     - Ordinary bit errors in the alignment block took healthy lanes out of sync about
       every 1.3 ms.
     - major
     - A check misses only above 16 differing bits. Pattern rule of 48 bits.
     - Pin-level case tb_full16 with random errors, no sync loss on aligned lanes.
     - See section 2.
   * - S4
     - The largest aligned record spanned more core cycles than the trace buffer holds.
     - major
     - Aligned mode writes an entry only for a valid output word. Raw window in
       entries.
     - Pin-level case tb_trace_truncate: P 1,200 and Q 1,000 cut to 1,800 entries, a
       group clock lost inside the window.
     - See section 2.
   * - S5
     - Block lock took about twice its budget, and relock could pass 100 µs after an SKP
       shift.
     - major
     - Eight offsets tested in parallel, rejected at the second invalid header. Budget
       recomputed with one SKP shift.
     - Model hunt-time histogram. Pin-level relock times.
     - See section 2.
   * - S6
     - The handshake had pins but no states, codes or priority, and the warning level
       had no defined meaning.
     - major
     - State table with codes and priority. Warning level in record slots in use.
     - The state-table check of every record scenario. Pin-level cases
       tb_trace_ring_full (WARNING at its level, BUSY with the ring full) and
       tb_trace_handshake (states meeting, ERROR and its clear).
     - See section 2.
   * - T1
     - Lanes 0, 2, 10 and 15 have 64 symbols of skew and the others 0 to 56, with SKP
       sets of 16 symbols every 128 blocks. Lane 15 sends eight sets of 8 symbols from
       60 µs and ends 16 words fuller than the others. Group 0 is dropped for 5 µs at
       180 µs and joins within four words of lane 15, so its lanes take over that
       surplus and sit 13 words later than their skew. Lane 0 then sends eight sets of
       8 symbols from 220 µs and ends 29 to 34 words above the undisturbed lanes. The
       lateness rule takes out lanes 4 to 14 at 335.2 to 336.2 µs. They join level
       with lane 0 and land 22 to 25 words later than their skew, so lanes 4, 9, 10
       and 12 stay out of sync, and lanes 9 and 10 are not back within 100 µs of the
       return of group 2 (dropped at 345 µs). No two lanes are ever more than 64
       symbols apart, and neither drift exceeds the 16 words of the specification's
       table of the ordinary fill difference. That table does not count the surplus
       that a lane takes over when it joins level with the fullest lane.
     - critical
     - Refer each fill to the reference before it is compared. For a lane with delay d,
       ``fill + d - W`` depends only on the lane's own time skew. The lateness test
       compares it with the largest such value of the receiving lanes, against a limit
       of 16 words of skew plus the SKP set and sampling terms. A returning lane holds
       and joins within four words of that value, which lands it at an offset of 0 to
       16 words. A lane without a delay yet counts with d = W.
     - Pin-level scenario ``tb_t1_drift_rejoin`` with the inputs above, and
       ``tb_t1_drift_lane0`` and ``tb_t1_drift_lane15`` with one drift each.
     - The referral was built (commit 68577e9) and passed all three, but took healthy
       lanes out in ``tb_case2_group_pause_3us`` at 6 of 20 seeds, so both the rule and
       the referral were withdrawn (commit 144d7c8), where the three scenarios pass
       again. ``tb_t1_drift_rejoin`` failed at b151ee5, see section 2. The level rule
       of row P5 passes all three at commit c98e40e.
   * - T2
     - Lane 0 at 0 symbols of skew sends eight SKP sets of 24 symbols from 60 µs while
       lane 15 at 64 symbols sends eight of 8 symbols and every other lane 16. At every
       set boundary no two lanes are more than 64 symbols apart, but lanes 0 and 15
       change places, so their fill difference moves by 32 words where the ordinary
       fill difference counts 16. The lateness rule takes the undisturbed lane 0 out
       at 167.9 µs.
     - major
     - The referred fill of T1 follows the skew itself, which the requirement bounds
       at every instant. With raw fills the term is 32 words, the limit at least
       46 words and the fill bound 129 words.
     - Pin-level scenario ``tb_t2_skew_swing`` with the inputs above.
     - Passed with T1's referral at 68577e9; the rule is withdrawn since 144d7c8.
       Failed at b151ee5. Passes with the level rule at commit c98e40e.
   * - T3
     - Planted fault M1 (arrival starvation that also needs the no-data backstop) lets
       a stopped group leave 33 to 46 cycles after its last word, the last lane by the
       lateness rule, where the design takes 32 cycles. The undisturbed lanes rise by
       30 words instead of 22. Both lie within the specification's 35 words above a
       stopped lane and its fill bound of 115 words, so no scenario check tells them
       apart.
     - minor
     - Specify the stall that the starvation rule gives (the lane leaves 32 cycles
       after its last arrival, at most 24 words on the others), and check every
       stopped lane's leave time against it in the scenario checker.
     - ``make mutants`` with the leave-time check in ``tb_mc1_stale_rejoin`` and
       ``tb_r7_stop_5us``.
     - Fixed in the testbench: a stopped group's lanes must leave within 40 core cycles
       of their last word at the pins (``gap_leave``, 14 scenarios), which catches M1
       (60 of 68 lanes late with it planted, at commit 2e25320).
   * - U1
     - No skew, all lanes near offset 0. Four pauses of 0.271 µs (10 words each) leave
       group 1 40 words late, below the lateness limit of 48, so it stays in sync and
       the other lanes hold 45 words. Group 2 loses its clock from 100 to 120 µs,
       relocks, drains and joins level with group 1, the emptiest lane, so its content
       leads by 40 words and its offset is -40, outside the window of ±32. Lanes 8 to 11
       go from WAIT_JOIN to SEARCH and back every 3.4 µs and are not back 100 µs after
       the clock returns. With group 2 at 64 symbols ahead the same offset results.
     - major
     - A returning lane holds its words until its fill is within four words of the
       join target, the anchor less W, and joins there, so its delay depends only on
       its place against the anchor group. A wider early side of the rejoin window and
       a hold to the smallest fill of a band were tried first, see section 2 and rows
       W1 to W3.
     - ``tb_u1_rejoin_past_late_group`` and ``tb_u1_rejoin_past_late_group_no_skew``
       (40 words late). ``tb_u1_rejoin_lag30`` (30 words late) is the boundary case.
     - Fixed at commit 4867489. See section 2.
   * - U2
     - A 512-word pattern, 16 symbols of skew, and group 1 pausing for 27 core cycles
       in every 35 from RUN. No lane is settled until the initial window closes, and
       the window lasts L forwards, which run at the paused group's rate, so the
       lateness rule never acts. EB_MAX_FILL reached 514 words with ERROR_FLAGS bit 1
       set, and with one pause in every 100 cycles 303, 227 and 362 words at three
       seeds against the bound of 195 words of that commit.
     - major
     - While no lane in the mask is settled, the lanes without a delay count in the
       fullest level with their common term of 2W, so their raw fills are compared.
       At RUN every lane joins on fresh data, so the fills differ only by the change of
       time skew since.
     - ``tb_u2_pauses_initial_window`` and ``tb_u2_pauses_initial_window_light``.
     - Fixed at commit c98e40e. See section 2.
   * - U3
     - Group 1 at 0 symbols, the others at 64. Group 1 pauses with its content kept
       and realigns one period over at offset -31, 47 words above the lowest level, so
       the early test accepts it. A 6-word SKP set in its buffer and the crossing and
       sampling terms then put a healthy group 53 to 61 words below it, which is taken
       out as late, realigns, and repeats.
     - minor
     - The early test is gone. Lateness is judged against the anchor, the second
       highest group level, so a group aligned one period over never sets it. An
       outlier rule (commit 87d104e) came first and was replaced (row V1).
     - ``tb_u3_alias_25_early`` (25 words early, 41 above the lowest level) is the
       nearest case that the generator builds. The scenario generator refuses offsets
       within about 6 words of the window edge, so the case itself was not run.
     - Fixed at commit 4867489 by construction. The mechanism was seen at the pins
       once, see section 2.
   * - U4
     - Lane 14 fails its periodic check twice while four short pauses leave group 1
       40 words late. It rejoins before it has drained and realigns in about 3.4 µs.
     - no fault
     - No change. U1 applies only to a lane that has drained.
     - ``tb_u4_realign_past_late_group``.
     - Passes. See section 2.

   * - V1
     - No skew, L = 128. Groups 0, 2 and 3 lose their clocks from 100 to 120 µs while
       group 1, alone in the mask, pauses five times (about 50 words). They rejoin at
       offset -50 and become outliers against group 1, the lowest level, for good, so
       group 1 is the only counted lane and never late. Thirty more pauses raise
       EB_MAX_FILL to 501 words.
     - major
     - Outliers removed. The anchor is kept while one group is counted, and a
       returning lane joins at the target from it.
     - ``tb_v1_outliers_capture``.
     - Fails at commit 44ffef0, passes at 4867489.
   * - V2
     - Same, with group 1 pausing eight times (about 80 words) while the other groups
       are lost. Group 1 alone falls behind unseen, and the returning groups lie 80
       words early of the reference it holds, so all twelve lanes are refused until
       the end.
     - major
     - None yet. With one group in the mask nothing shows which side is late. A
       refused match early of the window from two or more returning groups could take
       the lone group out.
     - ``tb_v2_rejoin_refused_alone``.
     - Passes at commit df60e97 at its base seed and 20 seed offsets with the vote rule
       of row Y1 (open for review).
   * - V3
     - Group 2 at 0 symbols, the others at 64, realigned at offset -16. It is dropped
       while group 1 falls 50 words behind, and rejoins paired with group 1 at about
       -66 words, outside the window of the time.
     - major
     - The join target of row U1.
     - ``tb_v3_early_group_refused``.
     - Fails at commit 44ffef0, passes at 4867489.
   * - V4
     - Group 1, 64 symbols behind, pauses 5.8 µs and is aligned one period over 26
       words above the lowest level, so it counts. An SKP swing within the skew limit
       then moves it 28 words further, and the other twelve lanes are taken out as
       late, again and again.
     - major
     - The anchor (second highest group level) keeps one group from taking the others
       out.
     - ``tb_v4_alias_swing`` (28 words early; with the window of ±W the generator
       refuses it as too close to the edge) and ``tb_v4_alias_swing_inside`` (6.02 µs,
       about 20 words early).
     - Fixed at commit 4867489. ``tb_v4_alias_swing`` is a listed miss because the
       generator refuses it, ``tb_v4_alias_swing_inside`` passes.
   * - V5
     - The documents and the scenarios' fill limits lagged the rule.
     - minor
     - Updated with each change.
     - This table, the specification and the scenarios.
     - Done at commit d8c6ccf.
   * - W1
     - No skew. Group 1 falls 20 words behind, within the band of commit cb1bfdb.
       Group 2 drops, holds to the band fill of group 1 and aligns with delay 53, then
       falls 20 words behind itself. Group 3 drops and would need delay 73, offset -41,
       and is refused until the end.
     - major
     - The join target of row U1, from the anchor and not from a lane's fill.
     - ``tb_w1_band_ratchet``.
     - Fails at commit cb1bfdb, passes at 4867489.
   * - W2
     - The same ratchet within the skew limit: each group in turn falls 14.8 words
       (59 symbols) behind, and each drop pairs the returning group with the latest
       one, until group 0 would need delay 77 and is refused.
     - critical
     - As W1. The old rule of joining level with the emptiest lane makes the same
       pairing, so the fault predates the lateness rule.
     - ``tb_w2_band_ratchet_in_skew``.
     - Fails at commit cb1bfdb, passes at 4867489.
   * - W3
     - Group 1 falls 40 words behind, then groups 0, 2 and 3 drop together and return
       paired with group 1, the only lane in the mask, at offset -40.
     - major
     - The anchor kept while one group is counted.
     - ``tb_w4_late_group_left_alone``. ``tb_w3_rejoin_lag34`` is a passing boundary
       case.
     - Fails at commit cb1bfdb, passes at 4867489.

   * - X1
     - Groups 1 and 2, 16 words behind, each pause 5.91 µs and are aligned one period
       over about 24 words above the others, so they set the anchor. A swing within the
       skew limit then moves groups 0 and 3 more than 40 words below it, and they leave
       and are refused on return.
     - major
     - A lane that left the mask as late counts in no group level until its group
       restarts, which covers groups that fall behind by short pauses and return one
       period over (the case met ``tb_mc4_short_pauses_two_groups`` at commit
       eb974d7 with the hold registered). Groups that stop past the starvation limit
       leave as starved and are not marked, and a delay threshold cannot tell them from
       an early returning lane within the skew limit.
     - ``tb_x1_two_alias_swing`` (pauses of 5.91 µs).
     - Short pauses fixed at commit fdd6879. Long pauses pass at commit df60e97 at the
       base seed and 20 seed offsets with the senior pair of row Y1 (open for review).
   * - X2
     - A late group is left alone when the three others stop within 0.5 µs. It drains
       its backlog, its level falls 45 words below the kept anchor, and it leaves for
       9.3 µs although its clock never stopped.
     - minor
     - None yet. Keeping the anchor as a difference from the lone group's level would
       follow the drain.
     - ``tb_x2_kept_anchor_drain``.
     - Passes at commit df60e97 at its base seed and 20 seed offsets with the vote rule
       of row Y1 (open for review).
   * - X3
     - Groups 0 and 2 drop while group 1 falls 80 words behind. With groups 1 and 3
       counted, the anchor is group 1's level, so it is never late, and the returning
       groups lie 80 words early and are refused.
     - major
     - None yet. Freezing a lost group's last level in the anchor until it rejoins
       would keep it. The deletion pipeline model finds the same case with the join
       target (protocol model case DP7).
     - ``tb_x3_two_left_one_late``, and run kind 2 of the deletion pipeline model.
     - Passes at commit df60e97 at its base seed and 20 seed offsets with the vote rule
       of row Y1 (open for review).
   * - X4
     - Groups 1 and 2 are 37 words late, within LATE_LIMIT but past W. Group 0 drops,
       the anchor becomes the higher late group, and group 0 returns 37 words early of
       it and is refused.
     - major
     - As X3.
     - ``tb_x4_two_late_one_lost``.
     - Passes at commit df60e97 at its base seed and 20 seed offsets with the vote rule
       of row Y1 (open for review).
   * - X5
     - Groups 0, 2 and 3 stop a few cycles apart, so the last pair counted is the late
       group 1 and one on-time group, and the kept anchor is group 1's level.
     - major
     - The kept anchor is set only after two or more groups have set the anchor for 63
       cycles.
     - ``tb_x7_kept_anchor_late_pair`` (seed offset 10000 of
       ``tb_w4_late_group_left_alone``).
     - Fails at commit eb974d7 at its base seed and 6 of 20 seed offsets. Passes at
       commit df60e97 at its base seed and 20 seed offsets with the vote rule of row Y1
       (open for review).
   * - X6
     - One 0.25 µs pause of the lone group clears the kept anchor, because no lane is
       counted for those cycles.
     - major
     - The kept anchor is dropped only when no lane of the mask is aligned.
     - ``tb_x6_kept_anchor_lost_on_pause``.
     - Fails at commit d8c6ccf, passes at eb974d7.
   * - X7
     - Group 1 crosses the lateness limit just before groups 0, 2 and 3 are lost. No
       lane is aligned, the reference is dropped, and group 1 aligns alone as a new
       reference 40 words late, so the returning groups are refused.
     - major
     - None yet. Keeping the reference while a lost group is within its relock budget
       would hold it.
     - ``tb_x8_late_group_remakes_reference`` (fails at 10 of 20 seed offsets), and
       ``tb_w4_late_group_left_alone`` and ``tb_x6_kept_anchor_lost_on_pause`` at 11 of
       20 (``make tb-seeds`` at commit eb974d7).
     - All three pass at commit df60e97 at their base seed and 20 seed offsets with the
       vote rule of row Y1 (open for review).
   * - X8
     - The specification gave the returning lane's delay with the sign reversed.
     - minor
     - Corrected: the delay is W plus the lane's level less the anchor.
     - Reading.
     - Done at commit eb974d7.
   * - X9
     - The relock budget still counted the drain of the old join rule (3.6 µs), where
       the hold now lasts up to 7.3 µs.
     - minor
     - Budget row replaced, total 70.7 µs.
     - Reading.
     - Done at commit eb974d7.

   * - Y1
     - The open cases V2, X1 to X5 and X7 and protocol model case DP7 come from a
       reference that is stale, a late group chosen while two groups are counted, a lone
       late group, a group that made the reference alone, or a pair that joined above
       the others. Worked through the fix, V2: group 1, alone and 80 words behind (48
       words the other way modulo L = 128), is outvoted at the second refusal of the
       returning groups, leaves, and the twelve returning lanes make the reference
       again. X2: the kept difference follows the lone group's drain, and a lone group
       is never late. X3 and DP7: with two groups counted the higher one is the anchor,
       so group 1 leaves at 40 words and the returning groups join at group 3's target.
       X4: group 0 returns 37 words early of the late pair's anchor and is refused, its
       vote agrees with group 3, two against two above the anchor with a counted group,
       so groups 1 and 2 leave and the anchor moves to group 3. X5: the pair anchor is
       the on-time level, so group 1's kept difference is its lateness and the target
       stays on time. X7: the late group that made the reference alone is outvoted by
       the returning groups, and the reference is made again by them. X1: the pair
       aligned one period over lies above the on-time pair, two counted groups against
       two, and was counted later than both on-time groups, so the on-time pair keeps
       the anchor and the swing takes no group out. A tie of two against two with no
       counted group above keeps the incumbent, so two refused groups that are on time
       stay out there.
     - major
     - With two groups counted the anchor is the higher level. With four counted groups
       split two against two, a lower pair holding a group aligned in the mask longer
       than both of the upper pair keeps the anchor. A lone group's anchor is its level
       plus the difference kept while two or more groups were counted, and its counted
       lanes are never late, while aligned lanes that are not counted are still tested.
       The match offset of a refused returning lane is its group's vote. A cluster of
       agreeing votes and counted groups outside the anchor's cluster that outnumbers
       the anchor's cluster, or ties it from above with a counted group, takes the other
       counted groups out as late, and the reference is dropped when no counted group is
       in it (specification, sections on lateness, vote and convergence). The relock
       budget with one refused search and an initial realignment was 100.38 µs at L =
       512, and is 98.62 µs with the arming of row Y10.
     - The scenarios of V2, W4, X1 to X4 and X6 to X8 at their base seed and 20 seed
       offsets, ``make tb-all`` and ``make tb-seeds``.
     - At commit df60e97 every one of these scenarios passes at its base seed and 20
       seed offsets. The rule was then reviewed by concrete cases at commit 657ff5f
       (scenarios ``tb_ry1`` to ``tb_ry12``), which added rows Y2 to Y8.
   * - Y2
     - Three groups pause together while group 0 runs on. After each pause their lanes
       are not counted for some cycles, so two groups are counted, the pair rule makes
       group 0 the anchor (at 116.30 µs counted levels 84 and 34, anchor 83), and the
       three groups that agree leave as late.
     - major
     - The higher group of a pair is the anchor only while no third group that may be
       counted (aligned in the mask and not marked late) is aligned. The groups are
       taken from a register two cycles after their lanes, so the choice does not
       lengthen the sort path. An earlier form that chose from the aligned groups
       directly missed the core clock out of context (64.5 MHz against 67). This one
       reaches 71.7 MHz (``make ooc-deletion_controller``, seed 1, commit fccddc3).
     - ``tb_ry2_three_groups_pause_together``
     - Fails, listed miss (``make tb-all`` at commit 37fbbca). Passes at commit fccddc3
       at its base seed and 20 seed offsets (``make tb-all`` and ``make tb-seeds``).
   * - Y3
     - After Y2 the three groups rejoin aligned but marked late, so they are not
       counted. While fewer than two groups were counted no aligned lane was tested,
       and further pauses grew group 0's backlog to 514 words against the bound of 243.
     - major
     - Aligned lanes that are not counted are tested for lateness while one group is
       counted, which keeps the fill at 74 words. The three groups, the majority, still
       stay out of sync. With the fix of row Y2 they keep the anchor until their levels
       lie TOP_LIMIT below group 0, leave as late, and are back in sync after the last
       pause.
     - ``tb_ry3_three_groups_behind_overflow``
     - Fails on convergence, listed miss (``make tb-all`` at commit 37fbbca). At commit
       fccddc3 the convergence check passes at its base seed and 20 seed offsets (in
       sync 24.6 to 67.5 µs after the last pause). It stays a listed miss because the
       checker's cross-lane spread and relock checks of the pauses fail.
   * - Y4
     - A vote 35 words above the anchor agrees with group 2 (16 words above) but not with
       group 0, so agreement within AGREE_BAND is not transitive. The vote's cluster
       ties the anchor's from above and takes out group 0, which lies within the skew
       limit of group 2.
     - major
     - A group that agrees with both the anchor and a vote counts for the anchor's
       cluster.
     - ``tb_ry4_early_vote_borrows``
     - Passes at commit 37fbbca.
   * - Y5
     - Votes are match offsets taken in -L/2 to L/2 - 1. Two returning groups 16 words
       apart, about 60 and 76 words early of a lone late group, vote +60 and -52, never
       agree and never win.
     - major
     - A vote is reduced into -L/2 to L/2 - 1 by one period per cycle and counts from
       then on. Votes are compared with each other, and with the places of counted
       groups reduced the same way, modulo L. The controller takes L from the pattern
       length register (commit 80cc3b0).
     - ``tb_ry5_vote_wrap_pair``
     - Fails, listed miss (``make tb-all`` at commit 37fbbca). Passes at commit c308654
       at its base seed and 20 seed offsets (``make tb-all`` and ``make tb-seeds``).
   * - Y6
     - Groups 2 and 3 fall about 36 words behind together, then groups 0 and 1 are lost.
       On return they vote above the late pair, two against two with no counted group
       on their side, so the late pair keeps the reference and they are refused to the
       end. The convergence argument first claimed this case.
     - major
     - None. The specification states the tie as a case in which the rule does not
       converge.
     - ``tb_ry6_pair_behind_pair_lost``
     - Fails, listed miss (``make tb-all`` at commit 37fbbca).
   * - Y7
     - A 0.2 µs pause of the on-time groups 0 and 3 after the pair aligned one period
       over has rejoined restarts their count, so the lower pair is no longer the older
       one and X1 returns.
     - major
     - Seniority is taken from the order in which groups joined the mask. At seed
       offset 2000 of ``tb_ry12`` group 2, aligned one period over like group 1, was
       refused one word outside the window and voted 29 words above the anchor. Its
       vote agreed with group 1 (place 30), and that tie from above with a counted
       group took the on-time groups 0 and 3 out, so seniority was bypassed. A tie from
       above is now refused while a group of the anchor's cluster has been aligned
       longer than every counted group of the vote's cluster (commit d3f781f). At seed
       offset 1000 of ``tb_ry11`` the rule held and every lane stayed in sync, but after
       the SKP swing the pair's words left the device up to 3,306 ns after the model's,
       past the checker's first-word window of 3.3 µs, so the checker could not place
       them. The scenario now allows the 9 µs of the other review scenarios for later
       words. In both runs groups 1 and 2 lie 64 symbols and a 5.91 µs pause behind the
       others, outside the specification's skew limit.
     - ``tb_ry11_alias_pair_after_pause`` and ``tb_ry12_alias_pair_pause_before``
     - Both pass at their base seed (commit 37fbbca). ``tb_ry11`` failed at seed offset
       1000 and ``tb_ry12`` at 2000 (clean-clone ``.ci/run`` at commit 1adff31). Both
       pass at commit c308654 at their base seed and 20 seed offsets (``make tb-all`` and
       ``make tb-seeds``).
   * - Y8
     - The join monitor of the testbench marked refused lanes as left late, which the
       controller does not, so after a win that kept the reference it computed another
       anchor and stopped ``tb_ry4_early_vote_borrows``.
     - minor
     - The monitor takes the win and the senior-pair decision from the controller.
     - ``tb_ry4_early_vote_borrows``
     - Passes at commit 37fbbca.
   * - Y9
     - Protocol model case DP8, on the rule text of commit e0f9708: a late lane leaves,
       both other groups stop and the reference is dropped. In the first cycle in which
       the healthy lane that realigned is counted, the registered stand-in term still
       gives the late lane a level, so two groups set the pair anchor from it; the late
       lane's vote then wins against an empty anchor cluster and takes the healthy lane
       out.
     - major
     - The rule as built takes no vote against the stand-in anchor (a refusal counts only
       while the registered anchor_counted is set, against the next cycle's anchor),
       and a lone counted group is the anchor's cluster. The model at commit 2638000
       follows the RTL and finds no DP8 in about 12.1 million states of kind 3, which
       does not complete in 300 s, so the fix is not proven.
     - ``make model``, deletion pipeline run kinds 3 and 4, and
       ``tb_dp9_stale_place_own_vote``
     - On the rule before the vote reduction of commit 80cc3b0, kind 3, cut to the
       case's stop of both other groups, passes with 1,324,036 states and kind 4
       passes (``make model`` at commit cf1f726). The copy of kind 3 with the vote and
       lone-group rules of the rule text of commit e0f9708 fails with the DP8 sequence
       (``formal/run_models.sh faults`` at commit cf1f726). With the rule as built at
       commit fccddc3, kind 3 fails after 217,681 states on protocol model case DP9,
       the same sequence in which the late group's own stale reduced place joins its
       vote's cluster, and kind 4 passes (``make model`` at commit 1ac890d). With
       agree_count gated by place_valid (commit b2e89b4, model at the merge of that
       fix) every kind passes, kind 3 with 1,345,509 states. Start skew, four groups and
       a second group returning before the first is counted are not checked.
       ``tb_dp9_stale_place_own_vote`` passes at its base seed and seed offsets 1000 to
       6000, and at its base seed it reaches the state of DP9, the late group's own vote
       pending while its reduced place is left from its stand-in count, but the vote
       (54) and the place (0) do not agree, so DP9 itself is not reproduced at the pins
       (``make tb-case`` and ``scripts/run_case.sh`` at commit 12651c4).
   * - Y10
     - The relock budget of the vote path took 4W + 8 = 136 words (3.73 µs) to arm an
       initial alignment and totalled 100.38 µs at L = 512. Arming only needs every
       lane to read, at generator address 0, the block of its recorded match or a later
       one, which 2W + 8 words past the window ensure, once the 71-cycle arc search is
       done.
     - minor
     - An initial alignment arms at 2W + 8 = 72 words past its window, or when its
       reference is applied if that comes later. The budget is 98.62 µs with block
       lock at its 30 µs row (commit c308654).
     - Reading, and every scenario through the word and counter checks of the initial
       alignments and the testbench's arming monitor
     - At commit c308654 ``make tb-all`` passes 93 of 97 scenarios, and ``make
       tb-seeds`` on the 32 scenarios of V2, W4, X1 to X4, X6 to X8, Y1 to Y3, ry1 to
       ry12, mc4, u2 and case2 at seed offsets 1000 to 20000 passes 580 of 640 runs.
       Every failure is a listed miss. At commit 12651c4 the arming monitor finds 138
       initial alignments of the 108 scenarios that ``make tb-all`` simulates armed at
       exactly the specification's point, with 1,955 lane compare starts after it, and
       ``make arming-monitor-check`` stops ``tb_smoke`` at the expected point moved one
       forward either way.
   * - Z1
     - Group 2 is aligned before group 0 rejoins after a loss, and group 3 rejoins after
       group 0. While group 1 is lost, groups 2 and 3 fall about 45 words behind by
       short pauses and keep the anchor, and group 0 stays counted 45 words above it.
       Group 1 returns, is refused and votes with group 0, two against two from above.
       Group 2 alone is older than group 0, so the incumbent term refuses the tie and
       group 1 is refused to the end. The convergence argument claims the win here,
       because group 0 is not younger than every group of the anchor's cluster, and its
       stated exception covers only a counted group that rejoined after both.
     - major
     - None yet. The rule and the convergence argument must be brought to one
       condition. Refusing the tie only while every group of the anchor's cluster is
       older than every counted group of the vote's cluster converges here and still
       covers row Y7, in which the pair aligned one period over joined after both
       on-time groups. A pair that joined between them would then win, so that case
       would have to be stated as open.
     - ``tb_rz1_incumbent_split_seniority``, and ``tb_rz1_incumbent_no_younger`` with
       the same traffic but no loss of group 0
     - The first fails at its base seed and seed offsets 1000 to 3000, group 1 in SEARCH
       at t0 + 100 µs (``scripts/run_case.sh`` at commit 8d24616), and is a listed
       miss. The second passes at the same seeds, with group 1 in sync 17.8 to 20.5 µs
       after t0.
   * - Z2
     - ``tb_ry12`` at seed offset 2000, in which group 2 is refused once and votes from
       above with counted group 1 (row Y7), with a 0.3 µs pause of group 0 at 105 µs
       while that vote is pending. A lane that has received nothing for 8 cycles is not
       counted, so during the pause the anchor's cluster holds group 3 alone, and
       neither its size nor the incumbent term sees group 0. The vote wins two against
       one and takes group 3 out. Group 0 resumes below the new anchor, leaves as late
       and is refused to the end, while groups 1 and 2, aligned one period over, keep
       the reference. The pause leaves group 0 within 11 words of group 3.
     - major
     - None yet. A win could wait while a group that is aligned in the mask and not
       marked late is not counted, as the pair rule already tests, so that a pause
       shorter than the starvation limit cannot change the clusters.
     - ``tb_rz2_incumbent_anchor_pause``
     - Fails as described at its base seed and seed offset 1000 (commit 4807a65), listed
       miss. At offsets 2000 and 3000 group 2 returns after the pause, and the runs fail
       only on the cross-lane spread (2,058 ns against 1,950 ns).
   * - Z3
     - ``tb_rz1_incumbent_no_younger`` with eight pauses, so that groups 2 and 3 fall
       about 72 words behind group 0 at L = 128. Group 1 votes 72 words above the
       anchor, which is reduced to about -56, so the vote is not above the anchor and
       the tie is never taken, although its counted group 0 lies 72 words above.
       Group 1 is refused to the end. The rule takes "above" from the reduced vote,
       while the convergence argument needs the counted group above the anchor, and the
       two differ once the cluster lies more than L/2 above it, which TOP_LIMIT (96
       words) allows at L = 128.
     - major
     - None yet. "Above" can be taken from the places of the counted groups in the
       vote's cluster, which are not reduced, instead of from the sign of the reduced
       vote.
     - ``tb_rz3_tie_above_past_half_period``
     - Fails at its base seed and seed offsets 1000 to 3000 (commit 4807a65), listed
       miss. The same traffic 45 words behind (``tb_rz1_incumbent_no_younger``)
       passes. The late pair's backlog also passes the checker's cross-lane spread
       (1,952 ns against 1,950 ns).
   * - Z4
     - ``tb_dp9_stale_place_own_vote`` with a pause of group 0 of 0.5 µs just before the
       apply of the initial alignment that group 0 makes alone. Group 1, dropped at the
       apply, rejoins and searches without a delay while group 0 is aligned but not yet
       counted, so no lane is counted and group 1 stands in with its fill plus 2W.
       Group 0's own level is its fill plus a delay of 16 to 32 words, and group 1 gained
       about 18 words of backlog in the pause, so group 1's stand-in level lay more than
       LATE_LIMIT above group 0's. Group 0 left as late before its first count, the
       reference was dropped and one more initial alignment followed (about 7 µs at
       L = 128, about 30 µs by estimate at L = 512, past the 100 µs of the relock limit on
       the vote path).
     - major
     - While a lane of the mask is aligned, a lane without a delay stands in with its
       fill alone, the level of the smallest delay it can receive, and with the common
       term of 2W only while no lane of the mask is aligned. An unaligned group then sets
       the anchor over an aligned one only when the aligned one is late whatever delay
       the unaligned lanes receive. The stand-in is kept because it is the only bound on
       the backlog of the searching lanes while every aligned lane pauses (row Z6).
     - ``tb_sa_stand_in_anchor_L128`` and ``tb_sa_stand_in_anchor_L512``, in which groups
       0 and 2 vote group 1 out and realign, group 1 rejoins between the window's close
       and the apply, and groups 0 and 2 pause for 0.5 µs across the apply.
     - Worked through the changed rule: group 1's stand-in level is its fill, about 18
       words above group 0's fill, against group 0's fill plus 16 to 32, so group 0
       stays and is counted when it resumes. With the RTL of commit 72bd0ca both
       scenarios pass at their base seed, but lanes 0 and 8 leave 140 ns after the apply
       and the L = 512 case relocks 73.4 µs after the clock's return. At commit f68a679
       they stay and are in sync 0.5 µs after the apply, and the relock takes 34.5 µs.
       Both pass at seed offsets 0, 1000 and 2000 (``scripts/run_case.sh``).
   * - Z5
     - The same mechanism at a rejoin under a lone aligned group, found while working
       the cases of this review. A returning group holds to the join target, the anchor
       less W, and searches. Its level with the term of 2W is then W above the anchor.
       A pause of the lone group longer than the receive window of 8 cycles leaves no
       lane counted, the searching lanes stand in, and their backlog grows by the words
       of the stall. About 9 words (a pause of about 0.4 µs) put the stand-in more than
       LATE_LIMIT above an on-time lone group, which then leaves as late, drops the
       reference and costs an initial alignment.
     - major
     - The fix of row Z4. The stand-in level is the searching lane's fill, W below the
       anchor at the join target, so the lone group leaves only when its stalls have
       added more than LATE_LIMIT + W = 72 words, which one pause within the starvation
       limit (about 24 words) never reaches.
     - Reasoning on the RTL of commit 72bd0ca. No scenario.
     - Not run. The scenarios of rows X2 and X6 pause their lone group while the other
       groups are lost, before any group returns, and do not reach the case.
   * - Z6
     - Weakness of the fix of row Z4. While every aligned lane of the mask pauses and a
       lane searches, the searching lane takes an aligned lane out only when its fill
       lies more than LATE_LIMIT above that lane's level, 2W later than with the common
       term. Short pauses of a lone aligned group can therefore grow the searching
       lanes' backlog by up to 104 words before the group leaves, against 40 before.
     - minor
     - None. TOP_LIMIT still acts on the highest level, which is then the searching
       lane's fill, so the fill bound of 243 words of the specification holds (delay
       difference 2W, level spread TOP_LIMIT).
     - Reasoning only.
     - Not run.
   * - Z7
     - The relock budget of the vote path left out the detection of the refused match,
       the vote's decision cycles and the rejoin after the win, and its total of
       98.62 µs (about 99.0 µs with them) left about 1 µs against the 100 µs. An
       initial alignment compared from the first generator address 0 after its arming,
       which is one pattern period after the arming in the worst case.
     - major
     - Every step is counted (specification, section on the relock budget). The lanes
       of an initial alignment start comparing at the first block boundary (generator
       address a multiple of 4) after the arming, because from the arming every lane
       reads words after its own recorded match. The worst case is then the win that
       keeps a counted group, 92.58 µs at L = 512, a margin of 7.42 µs.
     - Reading, the testbench's arming monitor, and the word and counter checks of every
       initial alignment
     - See section 2.
   * - B1
     - ``usb_txe_n`` is high for three edges and low for three while a chunk is sent and
       host words wait at the bridge after the chunk's 16 read cycles are used. In each
       stall ``can_send`` is low and the captured ``usb_rxf_n`` is low, so
       ``leave_write`` turns the bus to read. The turn and the turn back fill the three
       low edges, and the oldest word is driven again only at the high edges. The bus
       reads one host word in twelve edges, and no record word is taken until the host
       words are gone.
     - major
     - A turn in a stall is limited to the cycles in which a read is allowed:
       ``leave_write`` takes ``host_ready``, which holds the dwell limit, in place of
       ``!usb_rxf_n_q && rx_room``. The dwell compare is a register of its own
       (``dwell_open``) to keep it off the paths into the pins (commit 8a1d8a1).
     - ``tb_bq1_txe_three_high_host_words``
     - Fails at its base seed and seed offset 1000 with a longest build-to-receipt time
       of 682.1 and 683.2 µs against the trigger spacing of 150 µs
       (``scripts/run_case.sh`` at commit 22caede). With the fix it passes (``make
       tb-all`` at commit 8a1d8a1, 102 of 108 scenarios, every failure a listed miss).
       At seed offset 1000 it fails with 152.0 µs, listed miss (``scripts/run_case.sh``
       at commit 860a416). The first record's last data word is driven alone at the
       first high edge of a stall and the bus turns to read at that edge, because
       nothing else is left to send, so the word comes back at the first high edge of
       every later stall and is refused 1,288 times over 77.2 µs until the next record's
       first chunk is buffered. The other seven records of seed offsets 0 and 1000 take
       72.4 to 75.0 µs, as the bridge budget derives, so the miss is a defect of the
       turn to read and not a lack of margin.
   * - B2
     - The worst case of the bridge budget, two-edge stalls at 10 % of the edges (the
       assumed 180 MB/s) with host words waiting. Once the read dwell is used, every
       stall turns the bus to read and back as in B1, so a stall of two edges stops the
       words for five edges instead of three. The bridge bus rule that a stall of n
       edges stops the words for n + 1 edges holds only while no host word waits. The
       17 stalls of a chunk add 34 cycles to the budget's 330, which gives 140.7 MB/s
       instead of 155.2 MB/s, and a second single-register answer per chunk takes the
       stream to 139.1 MB/s, below the 140 MB/s of the records.
     - major
     - The fix of B1, after which a turn in a stall reads host words within the dwell,
       so the rows of the budget's bus-time table hold.
     - ``tb_bq2_two_edge_stalls_host_words``, records offered at 150.2 MB/s with a rate
       target of 150 MB/s and the bridge model's random stalls off
     - Fails at its base seed and seed offset 1000, the host reading 141.4 MB/s with a
       longest build-to-receipt time of 296.6 and 296.7 µs against 216 µs
       (``scripts/run_case.sh`` at commit 22caede). With the fix of B1 it passes
       (``make tb-all`` at commit 8a1d8a1).
   * - H1
     - PLL 0 loses lock while a host soft reset waits for the bridge adapter, with
       ``usb_txe_n`` high so that the acknowledge of the SOFT_RESET write cannot leave.
       The reset controller cleared the pending level on any lock loss, but the adapter
       had already stopped reading the bridge and keeps ``hold_off`` until its own
       reset. That reset came only with a PLL 1 loss, so no register access was
       answered and no record chunk was started.
     - major
     - The pending level is kept through a PLL 0 loss, and a PLL 1 loss, which resets
       the adapter, still clears it. The pulse starts when ready is seen with both
       PLLs locked (commit 5f3f7e3).
     - ``tb_host_reset_pll0_loss``: ``usb_txe_n`` high for 3 µs from the write and the
       PLL 0 lock low for 0.5 µs from 0.5 µs into the stall. The host reset must begin
       outside the core reset of the loss, the hammered ID reads must be answered,
       and after the configuration is loaded again the handshake must read READY and
       one record must arrive.
     - With the reset controller of commit 860a416 it fails 60 of 129 checks. No host
       reset follows the write, and the first hammered read is never taken and is
       still open when the run ends at 560 µs. With that of commit 5f3f7e3 it passes
       all 199 checks at its base seed and seed offsets 1000 to 3000. The acknowledge
       arrives at 123.05 µs, and the host reset runs from 123.72 µs, the instant the
       core reset of the loss ends, to 126.29 µs. A reset controller that keeps the
       level but starts the pulse at ready fails only the start check (host reset at
       123.20 µs). All runs are ``scripts/run_case.sh`` at commit aeb2930, with
       ``rtl/core/reset_controller.sv`` replaced in the simulator's source list.
   * - B3
     - ``usb_txe_n`` three edges high and three low with host words waiting, at the end
       of a record. The last data word is on the pins at the first high edge of a stall,
       and with nothing else to send the bus turns to read at that edge, before the
       word's flag is seen. The refused word is sent again only after the turn back,
       three edges after the next low edge, which is the first high edge of the next
       stall, so it is refused at every period until another chunk is ready.
     - major
     - An idle turn to read also waits until no word is on the pins, so the flag of the
       last word is seen and a refused word is sent again before the bus turns. This
       costs one cycle per idle turn.
     - ``tb_bq1_txe_three_high_host_words`` at seed offset 1000
     - Fails with a longest build-to-receipt time of 152.0 µs against 150 µs at commit
       860a416, the word refused 1,288 times over 77.2 µs (row B1). With the fix it
       passes at seed offsets 0 and 1000 with 74.9 and 74.8 µs, within the bridge
       budget's 72.7 to 75.1 µs (``scripts/run_case.sh`` at commit d857b10).
   * - Q1
     - A vote's cluster takes a counted group's reduced place, which is two cycles older
       than its place_valid, so a group counted again in the two cycles before a win
       agrees with no vote and, being counted, is taken out as late. In
       ``tb_qa_counted_again_before_win`` group 1, 28 words behind group 0 and agreeing
       with the refused votes of groups 2 and 3, ends a 0.26 µs pause in the cycles of the
       refusals.
     - minor
     - None. The take-out needs a win that does not depend on the group counted again,
       with that group 28 to 40 words below the anchor, and a pause of it stalls every
       forward, so the refusals follow its return. Within the skew limit a counted
       in-spec group lies in the anchor's cluster whenever the anchor is in spec, and
       where it helps a vote, its loss turns the path of the relock budget that keeps a
       counted group into the shorter one that drops the reference, so the 100 µs are
       kept. agree_count could take its valid flag from the same stage as the reduced
       place, so that a group counted again counts for neither side until it is reduced.
     - ``tb_qa_counted_again_before_win``
     - The vote probe logs group 1 counted again with its reduced place not yet valid
       while group 3's vote is pending for 2 cycles at the base seed and 1 at seed offset
       1000. In both the win came only once the place was valid, because it needed group
       1, and only group 0 was taken out. Passes at the base seed and seed offsets 1000
       to 3000, groups 2 and 3 in sync 16.0 to 26.4 µs after their clocks' return
       (``scripts/run_case.sh`` at commit e7e7d36 with the RTL of commit 72bd0ca, and
       the same with the RTL of commit 0fd9e92). A sweep of the pause in 20 ns and
       2.5 ns steps did not reach the take-out.
   * - Q2
     - While a third group is aligned but not counted (no arrival for 8 cycles), the
       anchor of two counted groups is the lower level, and the kept differences are
       taken from it. When the count then falls to one group, that group keeps a
       difference to the lower level. In ``tb_qb_kept_lower_pair_level`` group 2 is
       lost 0.1 µs before group 1, which lies 36 words behind group 0.
     - minor
     - None. The lone anchor cannot fall below zero, and a lone group drains its backlog
       at 13 words per µs, so by the return of a group after a clock loss (at least
       3.1 µs and block lock) the target lies at the drained fill. Within the skew limit
       the lower level lies within 27 words of every in-spec group, so a returning lane
       lands inside W. Outside it (a counted group 17 to 40 words late) a group that
       returns within about 3 µs of the loss, before the backlog is drained, can join up
       to 40 words early and be refused once more (L + W words). That case was not run.
     - ``tb_qb_kept_lower_pair_level``
     - The vote probe logs group 0 counted alone with a kept difference of -41 or -42
       (counted levels 71 and 32 when it was taken) at the base seed and seed offsets
       1000 to 3000, where the other order of the losses keeps -5 (probe run, not
       committed). Group 2 relocks at its first search, 10.4 to 10.5 µs after its
       clock's return, with the RTL of commits 72bd0ca and 0fd9e92 (commit e7e7d36).
   * - Q3
     - A group marked late is not eligible, so two counted groups are under the pair
       rule (the higher level is the anchor) while it is aligned in the mask. If a pair
       aligned one period over and marked late paused together with a third group while
       the fourth ran on, the running group would be the anchor and the third group,
       which agrees with the pair modulo L, would leave as late after 40 words of
       pauses, as in row Y2.
     - minor
     - None. Two counted in-spec groups lie within 27 words of each other, so the pair
       rule takes no in-spec group out, and the majority that leaves in the case above
       rejoins by the vote. The case with the marked pair was not run.
     - ``tb_qc_pair_rule_marked_late``
     - The vote probe logs the pair rule with group 1 aligned and marked late at 185.64
       to 185.72 µs at the base seed and seed offsets 1000 to 3000. No group is taken
       out by it and group 2 relocks 2.8 µs after its 18-block loss (commit e7e7d36, RTL
       of commits 72bd0ca and 0fd9e92).
   * - Q4
     - A vote counts only once it has been reduced into -L/2 to L/2 - 1, one period per
       cycle, and a refusal of the group's next lane starts the reduction again.
     - minor
     - None. The reduction takes at most 2 cycles at L = 512 and 7 at L = 128 from the
       largest vote, and a group's lanes are refused within a few cycles of each other,
       so the delay stays within the decision cycles of the relock budget.
     - ``tb_qd_vote_reduced_L128``
     - Raw votes of 65 and 69 at L = 128 count after 1 reduction cycle, and after 2 where
       the second lane's refusal replaced the vote, at the base seed and seed offsets 1000
       to 3000. Groups 0 and 2 relock 20.4 to 23.9 µs after their clocks' return with
       the RTL of commit 72bd0ca and 19.6 to 23.1 µs with that of commit 0fd9e92
       (commit e7e7d36).
   * - Q5
     - After a win, the anchor and the join target follow the registered group levels,
       which still hold the groups taken out for two to four cycles, and a lane outside
       the mask joins at that target. In ``tb_lp_vote_kept_group_L512`` the refused lanes
       of group 1 rejoin one cycle after the win at the target of the late pair that it
       took out, about 45 words low, and are refused a second time, so the path that
       keeps a counted group has two refused searches where the relock budget has one.
       That adds up to L + W words (14.9 µs at L = 512) to the bound of 92.58 µs, about
       107 µs on paper. In ``tb_qe_evicted_group_stale_target`` group 0, taken out as late,
       rejoins two cycles after the win at a target of 35 words taken from its own level.
     - major
     - No lane joins in the five cycles after a win, which the anchor and the target take
       to follow the groups that remain, and the lanes of a refused group do not join in
       the ten cycles after its latest refusal, the longest time from a refusal to its
       win (commit 619e8f0). A trace of the controller showed that a bar from the win
       alone does not cover ``tb_lp_vote_kept_group_L512``: group 1's lanes join two
       cycles after their refusal at 251.82 µs, one cycle before the win is registered.
       The bars add no row to the relock budget (specification, section on the relock
       budget). The join monitor now accepts an open join while the target was invalid
       in any of its last six cycles, because the controller's target valid trails the
       counts while its open test takes the fills of the join cycle (commit ec59b6a).
     - ``tb_lp_vote_kept_group_L512`` (one refused search required, bound 92.58 µs) and
       ``tb_qe_evicted_group_stale_target``
     - ``tb_lp_vote_kept_group_L512`` fails at the base seed and seed offsets 1000 to 3000
       with three SEARCH entries of group 1 against two, in sync 52.9 µs after the
       clock's return (block lock took about 12 µs). ``tb_qe_evicted_group_stale_target``
       is stopped at its base seed by the join monitor at 197.94 µs and passes at seed
       offsets 1000 to 3000. Both are listed misses, with the RTL of commits 72bd0ca and
       0fd9e92 alike (commit e7e7d36). With the bars both pass at the base seed and seed
       offsets 1000 to 3000 (``scripts/run_case.sh`` at commit ec59b6a). Group 1 enters
       SEARCH twice and is in sync 38.9 µs after its clock's return at every seed. The
       bar after the refusal moved group 3's join at seed offset 1000 of
       ``tb_qe_evicted_group_stale_target`` into the cycle in which group 1 resumed from
       a pause, and the join monitor of commit 619e8f0 stopped that run on the open join
       described in the fix. With the monitor of commit ec59b6a it passes, group 3 in
       sync 19.5 µs after its clock's return against 15.8 µs before. The changed
       monitor still stops the base seed with the controller of commit f266c5a at
       197.94 µs. Out of context the deletion controller reaches 73.68 MHz against its
       67 MHz target with 45 LUT4 and 23 flip-flops more than before (``make
       ooc-deletion_controller``, seed 1, commit 9fc8a0f), against 68.41 MHz at the
       last change. ``make test`` (``TB_JOBS=4``) at commit 312cd00 passed ``tb-all`` (113 of 119
       scenarios, every failure a listed miss) and the design checks, and stopped in
       ``tb-seeds`` on ``tb_ry8_lone_late_vote_swing`` at seed offset 2000, which passes
       with the RTL of commit f266c5a. The join monitor stops it at 141.50 µs on a join
       at the controller's target while the monitor still counts group 1 as left late
       after a win. The cause was not found, and the run is a listed miss.
   * - Q6
     - After a win that leaves no group counted, the refused groups that search in the
       mask stand in with fill + 2W, and a group that is aligned and paused more than 8
       cycles is taken out as late against them, as in row Z4 but outside an initial
       window. In ``tb_sa_stand_in_after_win`` group 1 is taken out 0.10 µs after the win.
     - minor
     - The stand-in at its fill alone while a lane of the mask is aligned (row Z4).
     - ``tb_sa_stand_in_after_win``
     - With the RTL of commit 72bd0ca group 1 leaves at the base seed and is in sync
       10.6 µs after its pause, and the other seeds do not reach the case. With that of
       commit 0fd9e92 group 1 never leaves. Every run passes at the base seed and seed
       offsets 1000 to 3000 (commit e7e7d36).
   * - H2
     - PLL 1 loses lock while a host soft reset waits for the bridge adapter, with
       ``usb_txe_n`` high, a stored record streaming and the next one draining. The loss
       resets the host and core domains and cuts the answer of the SOFT_RESET write. The
       specification states the resets of the loss but not whether the pending host
       pulse still follows the relock.
     - minor
     - None in the RTL. The reset controller clears the pending level on a PLL 1 loss,
       so no host pulse follows, and the host cannot tell from the lost answer whether
       its reset was taken. The specification now states this outcome (clocks, resets
       and crossings), and the scenario does not yet judge the absence of a later pulse.
     - ``tb_host_reset_pll1_loss``: host and core resets of the loss, no SDRAM reset,
       any later host reset only with both PLLs locked, the stored record sent again in
       full and the draining one counted in RECORDS_DROP
     - Passes at its base seed and seed offsets 1000 to 3000, with no host reset after
       the loss's own. With a core reset that ignores PLL 1 it fails the loss check
       (``scripts/run_case.sh`` with the scenario of commit 1204e15).
   * - H3
     - An SDRAM reset 260 to 320 ns after the last word of a record at the pins. The
       checker took the race window of the specification's path without late settling,
       260 ns, so a record that the device counts as dropped there would have failed
       the RECORDS_DROP and RECORDS_READ checks.
     - minor
     - The window now adds one late cycle at each of the four synchronizer passes,
       320 ns, in the specification's table and the checker. The stop lead of row H5
       adds 160 ns, so the window is 480 ns.
     - Unit test ``test_sdram_race_window_takes_the_device_path``. No directed pin-level
       scenario reaches the longest path.
     - The unit test passes with 320 ns and fails with 260 ns. The pin-level figure
       stays at 217 ns (``tb_trace_reset_race_sdram``, 11 seeds).
   * - E1
     - A group runs faster than the core drains its buffers while its lanes are
       disabled. Before commit 72bd0ca the overflow of a disabled lane set ERROR_FLAGS
       bit 1 and the handshake showed ERROR for traffic that the host did not enable.
     - minor
     - Commit 72bd0ca masks the flag with LANE_ENABLE. The generator now predicts the
       bit from enabled lanes only.
     - ``tb_eb_overflow_disabled``, with ``tb_eb_overflow`` for an enabled lane
     - Passes at its base seed and seed offsets 1000 to 3000, the disabled lane 0
       holding 505 words. With the lane path of the parent of 72bd0ca it fails with
       ERROR_FLAGS 2 and ERROR (``scripts/run_case.sh`` at commit c9d1748).
   * - Q7
     - Weakness of the fix of row Q5. The bar after a refusal covers only the vote of
       that refusal. A group that voted earlier without a win has rejoined at the old
       target and searches at the offset that a later win rejects, so it is refused once
       more, votes about zero against the new anchor, and relocks only at its third
       search. The same holds when a win waits past the ten cycles for a helping group's
       reduced place (row Q1). Two groups that return together at L = 512 and win with a
       counted group can therefore take one refused search more than the relock budget,
       up to L + W words (14.9 µs), about 107 µs on paper.
     - major
     - None yet. A win could also take out of the mask, not as late, the lanes without
       a delay of the voting groups in its cluster, so that they join at the new target
       after the bar.
     - Reasoning on the RTL of commit 619e8f0. No scenario.
     - Not run.
   * - B4
     - ``usb_txe_n`` low for one edge and high for three, five or seven. A word alone in
       flight, the last of an answer or of a chunk, was driven again two edges after
       each refusal whatever the early offer held, so its parity never changed and a
       pattern whose low edges all fall on the other parity never took it. A WRITE
       answer stopped at its address word and the host could not reach SOFT_RESET.
     - major
     - A word refused at the edge where ``usb_txe_n`` rose is held at every other rise
       whether or not a word stands behind it, as a word with a follower already was.
       The hold terms are registered, so ``can_send`` stays one LUT. No rule of finite
       state can move every word under every periodic pattern that the bridge figure
       allows (interface specification, section "Bridge bus"), and three patterns of up
       to 9 edges still stop the adapter.
     - ``tb_bridge_txe_lone_2high``, ``_3high``, ``_5high`` and ``_7high``: a lone WRITE
       answer, a lone read answer and a record's last chunk at every phase of the
       pattern. ``make txe-sweep``: the adapter alone under every periodic pattern of up
       to 9 edges. The hold was removed with the fix of row B5.
     - At commit 2f2f6c1 the three, five and seven edge scenarios fail 12 of 114, 18 of
       134 and 24 of 154 checks, each answer about 3 µs late and each last word about
       9.5 µs late, and the sweep stops in 7 patterns. With the fix all four pass and the
       sweep stops only in the 3 listed patterns (``make test`` of the release run,
       ``runs/2026-12-24-release-1.2``).
   * - H4
     - A group soft reset. ``rst_group`` cleared the read side of the group's four
       elastic buffers straight from its reference-clock flop, while ``lane_ready``
       took the lanes out of the mask only at the next core edge. The forward and every
       lane's pop, combinational over the sixteen heads, then changed between core
       edges, at a moment that only routed delay placed, so the other twelve lanes could
       slip by a word against each other.
     - major
     - Every group reset that leaves the core running first raises the group's stop
       flag, which the core synchronizes into ``lane_ready``, and resets the read sides
       4 reference cycles later (specification, section "Stop flags"). A core soft reset
       or a PLL loss resets the core domain with the read sides.
     - Buffer reset monitor of the testbench at every core edge of every scenario, with
       the group soft resets of ``tb_resets`` and ``tb_trace_reset_group``.
     - At commit 2f2f6c1 the monitor stops ``tb_resets`` at 200.58 µs and
       ``tb_trace_reset_group`` at 217.54 µs. With the stop flags both pass, and the
       monitor holds in every scenario (``make test`` of the release run).
   * - H5
     - An SDRAM soft reset cleared the ring status snapshot and its handshake between
       core edges, under the core-domain counts that add the snapshot at every capture,
       so RECORDS_READ and RECORDS_DROP could load a mix of old and new bits. The same
       cause held for the STREAM synchronizer and the stream crossing's host half under
       the bridge adapter, the record crossing's SDRAM half under the SDRAM controller
       at a core reset, and its core half under the trace packer and window.
     - major
     - The record and stream crossings are reset 4 reference cycles after their stop
       flags. Each reader synchronizes the flag in its own clock and treats the
       crossing as down from then on: the ring status captures and acknowledges no
       snapshot, the trace sees the record crossing abandoned, the SDRAM controller
       sees both crossings idle, and the adapter flushes the stream.
     - Crossing reset monitor of the testbench for each of the five crossings, with
       ``tb_trace_reset_sdram_sweep``, ``tb_trace_reset_core_sweep`` and
       ``tb_trace_reset_sdram_packing`` besides the existing reset scenarios.
     - At commit 2f2f6c1 the monitors stop seven scenarios: the three new ones,
       ``tb_trace_reset_sdram``, ``tb_bridge_txe_reset_sdram``,
       ``tb_trace_reset_race_sdram`` and ``tb_host_reset_pll1_loss``. With the stop
       flags every one passes (``make test`` of the release run). No scenario reaches
       the check of the stream crossing's host half.
   * - C1
     - The SDRAM controller pops a record word at every beat of a write burst, so the
       read pointer of the record crossing changes every 10 ns, but the crossing list
       allowed a bit skew of 20 ns and the routed check held the SDRAM-to-core pair to
       20 ns.
     - major
     - Row 17 of the crossing list and the check take 10 ns.
     - ``scripts/check_crossings.py`` on the routed design of every seed, and a bad
       report with a 12 ns SDRAM-to-core path in ``make test``.
     - The bad report fails. The routed figures are in ``runs/2026-12-24-release-1.2``.
   * - B5
     - ``usb_txe_n`` repeating L HH L HHH, L HHH L HHHH or L HH L HHHHH. The word for an
       edge was chosen from the flag captured two edges earlier, so the adapter never
       knew whether the word at the edge before would be taken. After a single low
       edge it could drive the next word at the third edge and had to leave the fourth
       idle, and a bridge that put each single low edge on the idle edge took no word.
       A WRITE answer of OS_MATCH_MASK stopped at its address word, and a streamed
       record at its first chunk, for as long as the pattern lasted. Rows B1, B2 and B4
       mended cases of this loop but could not close it.
     - major
     - The data and ``usb_wr_n`` pins are driven through one LUT behind the
       ``usb_txe_n`` input register: the word of the last edge again if it was
       refused, or else the next word. The early offer, its hold terms and the replay
       queue are gone. The path is timed in the bridge budget and held by the I/O
       register check.
     - ``tb_bridge_txe_lhh_lhhh``, ``tb_bridge_txe_lhhh_lhhhh`` and
       ``tb_bridge_txe_lhh_lhhhhh``: a lone WRITE answer, a lone READ answer and a
       record's last chunk at every phase from either low edge, and two records streamed
       whole from a random edge. ``make txe-sweep`` over every pattern of up to 9 edges
       with a low edge, single high edges included, with an empty list of stopping
       patterns.
     - With the adapter of commit f94fdcf the three scenarios fail 24, 30 and 130
       checks and the sweep stops in the three patterns (420 of 10,650 runs). With the
       one-edge loop all three pass, answers arriving 230 to 390 ns after the request,
       and the sweep passes 30,390 runs with no stop and no wrong word
       (``scripts/run_case.sh`` and ``make txe-sweep`` at commit 9a87e5a). In the
       release run of commit 928406c the three scenarios pass at 20 seed offsets, and
       the 17 direct pins meet the bridge budget on all four seeds with at least
       0.816 ns of setup margin (``runs/2026-12-24-release-1.3``).

With the scenarios of rows Z1 to Z3, ``make tb-all`` at commit e097f9b passes 95 of 101
scenarios, and every failure is a listed miss. ``make lint`` passes at the same commit.
With the scenarios of rows Q1 to Q6, ``make tb-all`` (``TB_JOBS=4``) at commit 7640376
passes 111 of 119 scenarios, and every failure is a listed miss. ``make model-test``
passes at the same commit.

The following table and the next paragraph describe the adapter before row B5, which
chose each word from the flag of two edges earlier. The table gives six edges of case B1
at the pins, in the period at which the early offer is made. The registered flag is the one that the adapter holds before the
edge, and a word is taken at an edge where ``usb_wr_n`` and ``usb_txe_n`` are both low.
In the next period the turn begins at the third high edge and reads one host word.

==== =============== =============== ============ ================ =====
Edge TXE# at the pad Registered flag Bus phase    Word on the pins Taken
==== =============== =============== ============ ================ =====
0    high            low             write        oldest word      no
1    high            high            write        next word        no
2    high            high            write        oldest word      no
3    low             high            turn to read none             none
4    low             low             read         none             none
5    low             low             turn back    none             none
==== =============== =============== ============ ================ =====

The review of the registered ``usb_txe_n`` also worked these cases through the RTL
edge by edge and found no fault: a rise of ``usb_txe_n`` at the edge after a chunk
header, during a flush (a refused header is withdrawn with the words behind it, and a
chunk whose header was taken is completed), at the last word of a record (record done
follows only the taken copy), at a register answer between chunks, and at a turn of the
bus to read, two stalls separated by one low edge, and a host reset or a stream crossing
reset in the middle of a stall. With no host word waiting, a stall of n edges stops the
words for n + 1 edges at both phases of the early offer for n = 2 to 10, and isolated
two-edge stalls lose the most per high edge (1.5 edges), as the bridge budget assumes.
These cases were also run in a simulation of the adapter alone with a bridge that keeps
``usb_txe_n`` high for at least two edges, which is not part of the repository, and
every word was taken once and in order. ``make lint`` passes at commit 22caede, and so
do the model's unit tests (``make model-test``) with the repeat count of
``raw_words``. Neither ``make tb-all`` nor ``make tb-seeds`` was run for rows B1 and B2.

The review of the five later changes also worked these cases and found no fault. An
initial alignment at L = 128 and L = 512 with 16 words of skew, an arc that wraps past
the end of the window and a lane that joins after the window opens cannot arm early.
At the arming point every lane reads a word at least L words past the first match,
which is after its own recorded match and its join, so the first periodic check reads
its own alignment block. The forward distance reaches at most L + 2W + 8 = 584 words,
inside its 10 bits, and the arc search ends within 73 cycles of the window close, no
later than the arming point at the rates of the relock budget. At L = 128 two in-spec
votes that straddle -L/2 differ by at most 27 words modulo L and agree, and the
reduction of the places by 8L, 4L, 2L and L covers every place that a fill of 512
words and a delay of 2W give. A third group that is refused or searching is not aligned
in the mask, so the higher level of the pair stays the anchor, as the specification
states, and a third group that pauses only lowers the anchor to the lower level of the
pair for the length of its pause. Taking none_counted from counted_q gives the value of
the register that it replaces.

The join bars of row Q5 act only where a lane of a refused group would join within ten
cycles of the group's latest refusal, or any lane would join within five cycles of a
win. The cases of this table that involve a vote were sorted by where the two bars act,
and the scenario of each was run at seed offsets 0 and 1000 with the bars (commit
ec59b6a) and with the RTL of commit f266c5a. The following table gives the outcome.

============ ====================================================== ========================
Case         Joins that the bars move                               Outcome
============ ====================================================== ========================
V2, X7, Q6   the win drops the reference, and the refused lanes     same verdicts
             join up to 8 cycles later by the open join and enter
             the initial window
Y8, Z2       the win keeps a counted group, and the refused lanes   same verdicts, Z2 stays
             of the last vote join at the target of the groups      a listed miss
             that remain
Y6, Z1, Z3   no win, so the refused lanes rejoin at the same        same verdicts, all
             target up to 8 cycles later                            three listed misses
Q1           the win waits for the helper's reduced place, which    weakness, row Q7
             can come after the bar
Q4           a vote reduced in up to 7 cycles at L = 128 wins       same verdicts
             within the bar
Q5           the refused lanes of ``tb_lp_vote_kept_group_L512``    fixed, both pass
             and the group taken out in
             ``tb_qe_evicted_group_stale_target``
============ ====================================================== ========================

Runs whose relock time changed by more than 0.2 µs at those offsets are given in the
following table, in µs after the group clock's return.

======================================== ============ ============ ============
Scenario, seed offset                    Group        Commit       Commit
                                                      f266c5a      ec59b6a
======================================== ============ ============ ============
lp_vote_kept_group_L512, 0 and 1000      1            52.9         38.9
qa_counted_again_before_win, 0           2            23.0         19.5
qa_counted_again_before_win, 1000        3            19.5         16.0
qe_evicted_group_stale_target, 1000      3            15.8         19.5
rz1_incumbent_no_younger, 0 and 1000     1            20.5, 20.4   17.0, 16.9
sa_stand_in_after_win, 1000              3            19.5         15.7
x4_two_late_one_lost, 0                  0            23.8         19.4
======================================== ============ ============ ============

The change of the stand-in (row Z4) acts only in a cycle in which no lane is counted,
a lane of the mask is aligned and an unaligned lane of the mask receives. The rejoin
cases of this table were worked through the changed rule step by step, and the
following table gives where each case meets such a cycle and its outcome.

============ ====================================================== ========================
Case         Cycles with no lane counted and a lane aligned          Outcome
============ ====================================================== ========================
V2           group 1's pauses come while the other groups are lost, unchanged, group 1 is
             so no unaligned lane is in the mask; during the         outvoted at the second
             returning groups' searches group 1 receives and is      refusal and the twelve
             counted                                                 lanes remake the
                                                                     reference
X1           none, groups 0 and 3 stay counted                       unchanged, the senior
                                                                     pair keeps the anchor
X2, X5       none, the lone group is counted while it receives and   unchanged, the kept
             the stopped groups are out of the mask                  difference follows it
X3, X4       none, two or three groups stay counted                  unchanged
X6           the lone group's 0.25 µs pause, but the other groups    unchanged, the kept
             are lost and no unaligned lane receives                 anchor is kept
X7           the three settling cycles after group 1 aligns alone,   unchanged, the vote
             before any returning lane is in the mask; the window    wins and the twelve
             after the win has no aligned lane                       lanes remake the
                                                                     reference
Y1           as V2, X1 to X5 and X7                                  unchanged
Y2, Y3       none, group 0 stays counted and the three groups are    unchanged, Y3 stays a
             aligned (no stand-in)                                   listed miss on the
                                                                     checker's spread
Y4 to Y7     none, counted groups remain in every search and pause   unchanged, Y6 stays a
                                                                     listed miss
Y8           none, the join monitor computes no stand-in             unchanged
Y9, DP8      the cycle in which H is first counted; P's stand-in     the pair anchor is H's
             level is its fill (1 in the model) where it was fill    level from the start;
             + 2W (33)                                               the vote's guards are
                                                                     unchanged
DP9          as DP8; P's stale reduced place is 32 lower             held by the place_valid
                                                                     gate, as before
DP1 to DP4,  none, the join rule and the lateness of a paused lane   unchanged
DP7          among counted lanes
Y10          the budget is replaced by that of row Z7                see Z7
Z1 to Z3     none, groups 1 and 3 (Z2) or the late pair (Z1, Z3)    unchanged, all three
             stay counted                                            stay listed misses
Z4, Z5       the pause of the aligned group while an unaligned       fixed, the aligned
             group searches                                          group stays
============ ====================================================== ========================

In the initial window no lane is aligned, so the stand-ins keep the common term there
and the cases of rows U2 (pauses in the initial window) are unchanged.

The relock budget of the vote path was recomputed at 36.49 words per µs (the lane rate
less SKP sets of 6 words every 128 blocks). Its rows give 98.62 µs as stated. They
leave out the detection of the refused match (three words after the block start and
three cycles) and the vote's decision, the eviction and the drop of the reference
(about ten cycles), about 0.35 µs in all, which gives about 99.0 µs with block lock at
its 30 µs row.

The third review also worked these cases and found no fault: the anchor group itself
pausing, two groups pausing alternately or together with two on time, a lone group
pausing under a kept anchor, and the join target clamped at zero after a swing
(``tb_x5_clamp_swing_drop``, passing at eleven seeds). The largest fill in its runs was
87 words.

The review of the level rule also worked the following cases through it and found no
fault: the 3 µs group pause (``tb_case2_group_pause_3us``, which the withdrawn referral
failed at 6 of 20 seeds), both short-pause scenarios, T1 and T2 at seven seeds, lanes
in SEARCH pacing the mask (their term of 2W overstates their level, so they are never
taken out wrongly), the compare start after the early test (rejoin FILL waits of 0.84
to 1.82 µs, with no extra pattern period), and the fill bound of that commit (195
words at a limit of 48) wherever a settled receiving lane exists.

Results
=======

The results below come from ``make test`` at commit 6f3313c unless a line names
another run. Each pin-level scenario ends with its checker's count of checks.

The record-path results come from ``scripts/run_case.sh`` on each scenario at commit
9c23dca.

R1
   ``tb_trace_backlog`` passes. Group 1 is lost 0.9 µs before the trigger, the other
   lanes stall for 32 cycles and drain their backlog, and the 50 core cycles after the
   trigger entry carry 50 output words (37 in a run without a backlog). The record is
   the largest aligned one (1,800 entries, 32,413 words, truncated) and matches the
   model byte for byte, and the next record (2,335 words) in the next slot has its CRC
   intact.
R2
   ``tb_trace_rearm`` passes: of 150 pulses 0.4 µs apart, 3 are accepted, each after
   the first within one pulse of the re-arm, every window starts after its refill and
   no output word is in two records. ``tb_trace_poisson`` passes: 28 Poisson triggers
   at 100 kHz over 208 µs, 11 accepted, 2 of them raw, every record equal to the
   model's.
R3
   ``tb_trace_raw_every`` passes: the raw record holds SKP sets of 6 words on lane 1
   and 2 words on lane 2, rebuilt from the pop bits and equal to the model's stream.
R4
   Both runs pass their own record checks, so each record's CRC equals the model's
   prediction from the trigger entry index and timestamp that the testbench passes.
   ``make tb-phase-pair`` passes: the two runs' records are equal word for word except
   header words 3 to 5, which differ in both records. The trigger entry index counts
   output words from RUN, and the words that leave before any lane is in sync come at a
   rate set by the lanes' arrival phase, so the index moves by one word; the timestamp
   moves by up to two cycles. The window itself does not move. A CRC over the whole
   record is therefore not phase independent, and the model needs those two values,
   as the fix states.
R5
   ``tb_r5_align_L128`` (four start phases, one lane 288 symbols out, which stays out of
   sync as predicted), ``tb_r5_align_L512`` (two start phases) and
   ``tb_r5_short_L_refused`` (124 and other bad lengths refused, ERROR_FLAGS bit 0 set,
   old value kept) pass.
R6
   ``tb_r6_skp_header_error`` (single errors in SKP headers, SKP symbols, SKP_END, a data
   header and alignment blocks) and ``tb_r6_clock_gap_40_blocks`` pass. No lane slips.
R7
   ``tb_r7_stop_5us`` and ``tb_r7_stop_4p9us`` pass. The stopped group's lanes are in
   sync again 11.7 to 20.8 µs after the clock returns.
R8
   ``tb_r8_three_stops`` passes. The largest elastic fill read back is 31 words, against
   the derived bound of 124. The largest in any scenario is 56 words
   (``tb_r6_clock_gap_40_blocks``).
R9
   ``tb_resets`` passes: each domain reset alone in mid-traffic, reads hammered across
   every release, the first answered read 40 ns after the host reset ends and 183 ns
   after the core reset ends, no write replayed, registers at their defaults. A replay
   of an access cut by a core soft reset was found while the register file was built
   and fixed before this run. At commit 095415e ``tb_mc5_reset_twice`` passes (one
   reset per soft-reset write, the cycle counter unbroken between snapshots) and
   ``tb_mc6_reset_access`` passes (writes and a read issued 0 to 400 ns behind a core
   soft-reset write all run after the reset, once). ``tb_mc7_pll_lock_cut`` and
   ``tb_host_reset_stalled`` fail, as rows P6 and P7 state.
   Record path at commit 9c23dca: ``tb_trace_reset_core`` passes (the draining record
   dropped, RECORDS_DROP 1, the stored record read out after the reset, trigger pulses
   in the reset not taken), ``tb_trace_reset_host`` passes (a record cut after 1,024
   words is sent again whole, none duplicated) and ``tb_trace_reset_group`` passes.
   ``tb_trace_reset_sdram`` failed there on ``record stream framing: 4 faults, first
   chunk 50ff without a first chunk``, because the bridge adapter kept the dropped
   record's buffered chunks until a host-domain reset. From commit 27c78fb the adapter
   is flushed with the stream crossing, and the case passes at seed offsets 0, 1000 and
   2000. The chunk on the pins at the reset is completed, the buffered chunks and the
   open chunk are not sent, the host discards the cut record after 768 words, and the
   next chunk is the first chunk of the next record. The drop count (2, the record already read not counted), ERROR_FLAGS bit 4,
   ERROR on the pins until the write that clears it, triggers rejected until the SDRAM
   is ready and the later records all pass. Hammered reads across the reset are
   answered, two per chunk.
R10
   The model's relock histogram at 1e-4 gives a 99.9 % block lock of 10.4 to 20.7 µs
   for SKP intervals of 32 to 370 blocks (2,000 trials each). ``tb_r10_relock_errors``
   loses one group four times at 1e-4, and its lanes rejoin 10.2 to 20.5 µs after each
   return.
R11
   ``make pins-check`` passes, and each of the ten bad constraint files fails on its own
   rule (over-full bank, wrong voltage, LVDS bank, LVDS pin, clock pin, reserved
   configuration pin, missing standard, missing pin, duplicate pin, wrong standard).
R12
   ``make memories-check`` lists all 48 lane memories as PDPW16KD and fails on a
   netlist with a DP16KD lane memory.
S1
   The deletion pipeline model passes with three lanes, and
   ``tb_case1_persistent_backlog`` passes: the returning group rejoins while lane 9
   keeps its backlog.
S2
   The deletion pipeline model passes with two lanes stopping together, and
   ``tb_case2_group_pause_3us`` passes: the paused group leaves after 32 cycles and
   rejoins.
S3
   ``tb_full16`` (random errors at 1e-5) and ``tb_r10_relock_errors`` (1e-4) keep every
   aligned lane in sync, with ALIGN_MISSES and SYNC_LOSSES equal to the model's.
S4
   ``tb_trace_truncate`` passes at commit 9c23dca: P 1,200 and Q 1,000 give P 1,200 and
   Q' 599 with the truncation flag, a record of 1,800 entries and 32,413 words in one
   slot, equal to the model's. Group 3's clock stops inside the window and forwarding
   stalls for 620 ns before its lanes leave the mask.
S5
   Covered by the R10 results. The worst block lock with one SKP set during the hunt is
   13.5 µs against the 30 µs budget line.
S6
   The handshake reads OUT-OF-SYNC while a group is lost and READY once every enabled
   lane is in sync (``tb_clock_loss``, ``tb_full16``).
   At commit 9c23dca every record scenario checks the pins against the whole state
   table outside 200 ns after each input change. ``tb_trace_ring_full`` shows READY at
   7 slots in use, WARNING at 8 (WARNING_LEVEL 8), BUSY with all 512 slots in use and
   8 triggers rejected, and READY once the host has read the 512 records.
   ``tb_trace_handshake`` shows WARNING, BUSY over it during a drain, OUT-OF-SYNC over
   BUSY while group 2 is lost, ERROR after an SDRAM reset with 3 records stored, and
   BUSY after the RW1C write while the SDRAM initialises. Both pass.
T1
   The scenario (seed 201, L = 128, skews of 64, 44, 64, 0, 56, 28, 4, 20, 12, 44,
   64, 28, 48, 12, 28 and 64 symbols on lanes 0 to 15, no bit errors, every lane
   following its group's SKP length except where forced) was run with
   ``scripts/run_case.sh`` at commit b151ee5 from a scenario file outside the
   repository. The checker reports eleven lanes leaving outside any disturbance at
   335.2 to 336.2 µs, LANE_IN_SYNC reads e9ef at 470 µs, and lanes 4, 9, 10 and 12
   still alternate between WAIT_JOIN and SEARCH at the end of the run (560 µs). The
   same scenario passes at commit c3c44ea, before the change, with group 2 back in
   sync 16.9 to 20.3 µs after its gap, and it passes at b151ee5 with either drift
   alone. A cycle model of the controller rules, run on the same sequence of drifts
   and drops, gives the same eleven exits and lands the lanes that rejoin lane 0 at
   offsets of 28 to 43 words.
T2
   Run in the same way at commit b151ee5 with the skews of T1 except lane 0 at 0
   symbols and no group gaps. Lane 0 leaves at 167.92 µs and is in sync again at
   174.46 µs, after one exit from IN_SYNC. The scenario passes at commit c3c44ea.
T3
   From the cycle model of the controller rules, a stop of group 1 at twelve phases
   leaves after 32 cycles by starvation in every case, the undisturbed lanes going
   from 5 to 27 words. With M1 three lanes leave after 33 or 34 cycles and the fourth
   after 45 or 46 by lateness, and the undisturbed lanes reach 35 words. The leave-time
   check written since catches it at the pins.
U1
   ``tb_u1_rejoin_past_late_group`` and ``tb_u1_rejoin_past_late_group_no_skew`` fail
   at commits c105d5f and c98e40e: lanes 8 to 11 are not back in sync 100 µs after the
   drop of group 2 and LANE_IN_SYNC reads f0ff at the end. ``tb_u1_rejoin_lag30``
   passes. A rejoin window widened to 56 words on the early side (not committed) let
   both pass, but with the early test of c98e40e a lane of
   ``tb_mc4_short_pauses_two_groups`` left IN_SYNC outside any disturbance, which is
   the mechanism of U3. A window of 64 words with outliers (commit 87d104e) passed
   both, but moved the far lane of ``tb_r5_align_L128`` (288 symbols) to 58.6 words
   early, inside the wider window, and the generator refused the case. The join hold
   of commit cb1bfdb kept the window at W: both U1 scenarios passed with lanes 8 to 11
   back in sync 13.3 to 13.8 µs after the clock returns, and ``tb_r5_align_L128``
   passed, but its target, the smallest fill of a band, let rejoins ratchet (W1 to
   W3). With the join target from the anchor (commit 4867489) all three U1 scenarios
   and ``tb_r5_align_L128`` pass.
U2
   At commit c105d5f EB_MAX_FILL reached 514 words with ERROR_FLAGS bit 1 set in
   ``tb_u2_pauses_initial_window``, and 303, 227 and 362 words at three seeds in the
   light case. At commit c98e40e both pass with 83 words and ERROR_FLAGS 0, and at
   commit fdd6879 with 87 and 89 words, and the paused group is left out of the
   initial alignment.
U4
   ``tb_u4_realign_past_late_group`` passes at commits c105d5f, c98e40e, cb1bfdb and
   4867489.
Z7
   The 73 lane scenarios of the rejoin and vote rows (``tb_r*`` without
   ``tb_rates_long``, ``tb_v*``, ``tb_x*``, ``tb_y*``, ``tb_dp*``, ``tb_u*``, ``tb_w*``,
   ``tb_t1*``, ``tb_t2*``, ``tb_case*``, ``tb_mc1`` to ``tb_mc4``, ``tb_clock_loss`` and
   ``tb_full16``) were run at seed offsets 0, 1000 and 2000 with ``scripts/run_case.sh``
   on the RTL of commit 72bd0ca and at commit 0fd9e92. Both give 201 passes of 219 runs,
   and the 18 failures are the same listed misses (``tb_ry3``, ``tb_ry6``, ``tb_rz1`` to
   ``tb_rz3`` and ``tb_v4_alias_swing``). The following table gives the runs whose
   convergence time changed, in µs after t0 at the base seed.

   ====================================== ========= =========
   Scenario                               72bd0ca   0fd9e92
   ====================================== ========= =========
   ``tb_ry1_lone_late_vote_L512``         44.19     33.29
   ``tb_r5_short_L_refused``              10.10     7.50
   ``tb_rates_short``                     16.18     10.10
   ``tb_t2_skew_swing``                   8.28      5.68
   ``tb_x8_late_group_remakes_reference`` 13.45     11.93
   ``tb_mc3_stopped_alone``               3.22      0.48
   ====================================== ========= =========

   In all 37 runs whose convergence time changed it came earlier, and no lane's relock
   after a gap took longer. ``tb_ry3`` fails fewer checks at commit 0fd9e92 (306, 174 and
   330 against 722, 714 and 718) because of the checker's relock window of commit
   0b344a3, and the RTL of commit 72bd0ca gives the same counts with that checker.
   ``make ooc-deletion_controller`` (seed 1) gives 69.36 MHz at commit 72bd0ca and
   68.41 MHz at commit 28dc760 against the target of 67 MHz, with 3,383 and 3,569 LUT4.

Findings of the project's own checks
====================================

The following table lists what the protocol models, the pin-level scenarios and the
planted faults found in the design, with the fix and the test that now covers each
case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Test
   * - P1
     - Starvation counted on the head serialized the stalls of lanes that stop
       together, so two stopped lanes cost two full stall periods.
     - Starvation counted on arrivals at the read side, with the head-based count kept
       as a backstop.
     - Deletion pipeline model. ``tb_case2_group_pause_3us``.
   * - P2
     - A lane that starved out while its input was still stopped rejoined at once on its
       stale words, because the stopped lanes of its group still passed the
       emptiest-lane test, and stalled the mask again.
     - A lane joins, and opens the join for others, only while its words arrive.
     - Pin-level scenarios ``tb_r7_*``, ``tb_r8_three_stops``,
       ``tb_r6_clock_gap_40_blocks``, and the testbench's join monitor.
   * - P3
     - With P2's fix, a lane stopped inside the mask, with no other lane in it
       receiving, barred every returning lane until its loss was seen.
     - The join is open when no lane in the mask receives.
     - Deletion pipeline model (its counterexample). ``tb_mc3_stopped_alone`` passes
       at commit 095415e: the enabled lanes join 560 ns into the pause, before the
       stopped lanes' loss at 2.7 µs.
   * - P4
     - A planted fault that opened the join whatever the backlog passed every scenario,
       because the alignment stage absorbs the offset of a lane that joins early.
     - A testbench monitor recomputes the join rule from the controller's inputs.
     - Planted fault M6.
   * - P5
     - Pauses shorter than the starvation limit leave the lanes that do not pause a
       backlog that never drains, so repeated pauses add up (protocol model DP4).
     - A lane whose level (fill plus delay) lies more than 40 words below the anchor,
       the second highest group level, or 96 below the highest level leaves the mask,
       and a returning lane joins at the anchor less W (specification, section on
       lateness). Two earlier
       fixes were built and withdrawn (rows T1 to T3 and the protocol-model record): a
       lateness rule on raw fills, and a rule on referred fills with a limit of 32
       words and a join hold. The reviews of the level rule gave rows U1
       to U4, V1 to V5, W1 to W3 and X1 to X9.
     - ``tb_mc4_short_pauses`` and ``tb_mc4_short_pauses_two_groups`` were listed
       misses at commit 144d7c8 (EB_MAX_FILL past 124 words). They pass at commit
       fdd6879 with the largest healthy fill at 89 and 87 words against the bound of
       243, the other lanes in sync throughout and every counter equal to the
       model's.
   * - P6
     - A host soft-reset write whose acknowledge the bridge cannot take before the
       reset pulse arrives (``usb_txe_n`` high for 2 µs) loses the acknowledge.
     - A host-domain soft reset waits until the bridge adapter has answered every
       packet it took and has stopped reading the bridge.
     - ``tb_host_reset_stalled`` passes at commit b151ee5: the acknowledge arrives once,
       and the read waiting at the release is taken 40 ns after it.
   * - P7
     - A PLL lock loss resets the host domain with the core, so the access in flight
       is lost instead of held through the reset and run again on the reset state.
     - The two PLL locks are qualified apart. A PLL 0 loss leaves the host domain
       running, so the bridge holds its request through the core reset.
     - ``tb_mc7_pll_lock_cut`` passes at commit b151ee5 at all five instants.
   * - P8
     - In aligned mode a window waits for output words, so with RUN cleared or every
       lane out of the mask it stayed in POST without end. In
       ``tb_trace_run_cleared`` the accepted trigger gave no record and every later
       trigger was rejected, and in ``tb_trace_clocks_lost`` the window stayed open
       through a 10 µs loss of all four group clocks, so the trigger after the relock
       was rejected.
     - A window in POST closes after 256 core cycles without an entry, twice the
       clock monitor's loss time, and drains its entries with header word 2 bit 9
       set. A window closed before its trigger entry reports the output-word index and
       CYCLES value of the acceptance (specification, section on window and states).
     - Both scenarios pass at commit 4d25b53 at their base seed and at seed offsets
       1000, 2000 and 3000: four closed records (one with no payload) and one whole
       record, each equal to the model's byte for byte, DRAIN 5.10 to 5.14 µs after
       the last entry or the acceptance, and one trigger rejected in REFILL.

Review of the SKP stamps
========================

The SKP stamps, the SKP-length trigger (source 6, SKP_LANES) and record format version 2
were reviewed at commit 7c0eef6, before their RTL, by working concrete cases through the
specification (sections on the SKP flag, triggers, SKP stamps, record format and drain
rate) and the interface specification. The growth budget was checked by synthesis of
two sketches of the change, which are not part of the repository. The following table
gives each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - K1
     - L = 128, and lane 9 carries a 6-word SKP set directly before every alignment
       block. Group 2 returns, and lane 9 joins in a cycle whose head is word 2 of such
       a set. Rule 6 drains that word outside the mask, where the count restarts, and
       words 3 to 6 are deleted in the mask, so the alignment block's first word is
       forwarded with the SKP tag and a kept length of 4. The lane matches that block,
       takes delay 32 and enters IN_SYNC at it (table below), so its reference stamp
       holds length 4. The next set, 6 words again, loads the stamp with changed set
       and fires source 6 although the lane's SKP length never changed. The length
       depends on the cycle of the join, which the traffic does not decide, so the
       model cannot reproduce the stamp or the record CRC. The specification's "a set
       is measured only when the lane deletes it whole in the mask" does not hold.
     - major
     - Start the count only at an SKP word with BLOCK_START that is popped in the mask.
       SKP words deleted while no count is started leave no flag, so a set whose first
       word was drained outside the mask is never stamped.
     - ``tb_skp_stamp_join_mid_set``: SKP sets of 6 words before every fourth
       alignment block, group 2 dropped nine times with its return stepped by one
       block, an external record after each return and source 6 armed.
     - Fixed in the RTL of commit 1b58b22. The scenario passes at commit 7ac951a at
       the base seed and offsets 1000 and 2000, every record equal to the model's.
       A set was cut at a join and its lane in sync at the next word at the base
       seed (lane 10, 324.1 µs) and offset 1000 (lane 11, 366.3 µs), with no stamp
       and no source-6 trigger. Offset 2000 did not reach the case.
   * - K2
     - An in-sync lane deletes a 4-word set, and its next word carries the SKP tag
       into the compare. The SKP flag section says that the compare ignores the tag,
       but WORD_ERRORS counts "words in which any of the 36 bits differs", and the
       compare of ``deskew_lane`` takes all 36 bits. Built as the counter table reads,
       every set that an in-sync lane deletes adds one word error and one block error
       and sets the lane's mismatch bit, so source 3 fires at every SKP set of every
       selected lane.
     - minor
     - State in the counter table that bit 34 is left out of the compare, so that
       WORD_ERRORS and the mismatch bit take the other 35 bits. HDR_ERR stays in,
       because the compare must count it.
     - The counter checks of ``tb_full16`` and ``tb_r6_skp_header_error``, and
       ``tb_skp_stamp_mismatch_trigger`` with TRIGGER_ENABLE bits 2 and 5 set on
       every lane and no bit errors.
     - Fixed in the specification (commit c65e2f7) and the RTL of commit 1b58b22.
       All three pass at commit fb4dbe2 at the base seed and offsets 1000 and 2000.
       The mismatch scenario gives its two source-6 records and no mismatch trigger.
   * - K3
     - Lane 5 is in sync with sets of 4 words about every 1,500 output words. A rising
       edge of ``resync_in`` clears every stamp. The next set has 5 words and is loaded
       as a reference without the changed flag, and the set after it has 5 words and
       no change. The change from 4 to 5 words is never triggered and never flagged in
       a record, although the lane stayed IN_SYNC throughout and a trigger is required
       on any change of a lane's SKP length. A RUN restart loses nothing, because
       every lane has left IN_SYNC when RUN was cleared.
     - major
     - Keep each lane's last set length and its valid bit apart from the stamp. Only
       an exit from IN_SYNC clears them, and a restart of the output-word index
       clears only the stamp, so the first set after a resynchronization is compared.
       This costs four flip-flops per lane.
     - ``tb_skp_stamp_resync``: a resync between two sets of different lengths on
       one lane, one source-6 trigger at the second set.
     - Fixed in the RTL of commit 1b58b22. The scenario passes at commit fb4dbe2 at
       the base seed and offsets 1000 and 2000. The first set after the resync gives
       a source-6 record whose stamp of lane 5 is changed, 5 words, age 0.
   * - K4
     - ``tb_trace_phase_a`` and ``tb_trace_phase_b`` as they stand, once the records
       carry the stamp table. The result of row R4 shows that header word 3 moves by one output word between the
       two runs, because the words that leave before any lane is in sync come at a
       rate set by the arrival phase. Word 11 and bits 15:0 of every valid stamp count
       in the same numbering and move with it, so ``make tb-phase-pair``, which
       compares the records outside words 3 to 5, fails on words 11 to 27. The
       specification states that the stamp does not depend on clock phases. In a raw
       record word 11 is the output-word count at a core cycle, which neither the
       traffic nor the entry index and timestamp given to the model decide.
     - minor
     - Give in bits 15:0 of a stamp the distance in output words from the set's
       flagged word to the table (word 11 less one less the index, held at FFFF),
       formed in the drain by one shared 16-bit subtraction. The distance depends only
       on the traffic, because a valid stamp's lane stayed in sync up to the table.
       Word 11 is then the only phase-dependent stamp word. The model takes it as
       word 3 plus one (word 3 for a window closed before its trigger entry) and from
       the device for a raw record, and ``make tb-phase-pair`` leaves out word 11.
     - ``make tb-phase-pair`` with source-6 triggers and a raw record, and
       ``tb_skp_stamp_raw`` (not written).
     - Fixed in the specification (commit c65e2f7) and the RTL of commit 1b58b22.
       ``make tb-phase-pair`` passes at commit fb4dbe2 with the stamp words of
       aligned records compared exactly, but its two records are of source 3 and
       aligned. The pair with source 6 and a raw record is not written.
   * - K5
     - The output-word index is 32 bits wide and wraps after about 117 s at 36.5
       million output words per second. A stamp taken at index FFFFFFF0 (low bits
       FFF0) and a trigger 32 words later give word 11 = 00000011. No value below 17
       has the low bits FFF0, so the rule "the largest value below word 11" has no
       answer, and a host that computes it in wider integers gets -16.
     - minor
     - State the rule modulo 2^32: the full index is word 11 less one less ((word 11
       less one less the stamp) modulo 65,536), taken modulo 2^32, and words 3 and 11
       wrap at 2^32. The distance of row K4 removes the rule altogether.
     - ``tb_skp_stamp_wrap`` across the 16-bit wrap (65,536 output words, about
       1.8 ms), and model unit tests of the age at and across the wrap.
     - Fixed by the ages of row K4. The scenario passes at commit fb4dbe2 at the base
       seed and offsets 1000 and 2000. At the base seed its second record has word
       11 = 65,584 and every stamp of age 470 (index 65,113).
   * - K6
     - The table of 16 stamps must be held from the trigger entry until the header
       leaves at the start of the drain, up to 1,799 output words later, so a copy of
       336 bits is forced, and its 16 words must reach the record word path. Built in
       the trace unit, where the aligned output and the header are, the stamps, the
       copy, the 28-word header, source 6 and word 11 take 481 LUT-equivalents
       (14.4 %) against a limit of 332, even with every clear and load on the
       flip-flops' own inputs (table below).
     - major
     - Specify the partition. Each deskew lane holds its kept length, its stamp and its
       copy of the table, and the copies are read out through a 21-bit chain that
       shifts once per header word 12 to 27. The trace unit keeps word 11, source 6
       and the SKP_LANES latch. The sketch of this partition grows ``deskew_lane`` by
       35 and ``trace_unit`` by 103 LUT-equivalents.
     - ``make ooc-trace_unit`` and ``make ooc-deskew_lane`` with the unit usage
       against the limits of the table below, and the full place and route closing
       again.
     - Open. Sketch synthesis only, no place and route or timing.
   * - K7
     - The record length of the protocol models' scaling table is still 13 to 40,973
       words, where version 2 gives 29 to 40,989 words, and the README's known issues
       still say that words 10 and 11 are kept as an extension area.
     - minor
     - Update both with the change.
     - Reading.
     - The scaling table was corrected in commit c65e2f7. The README's known issues
       still describe the extension area.

The following table gives case K1 in forwards of the mask, from the join cycle on. The
lane's delay is 32, so a word leaves its delay line 40 forwards after it was written.

======== =============================== ====== =========== ==============================
Step     Head of lane 9                  Count  Kept length Effect
======== =============================== ====== =========== ==============================
join     SKP word 2 of 6                 0      previous    drained outside the mask
+1 to +4 SKP words 3 to 6                1 to 4 previous    deleted in the mask
forward  alignment block, word 0         0      4           written with the SKP tag
+3       alignment block, word 3                            match, delay 32 set
+40      word 0 at the aligned output                       IN_SYNC, reference of length 4
+508     word after the next 6-word set  0      6           written with the SKP tag
+548     that word at the aligned output                    changed, source 6 fires
======== =============================== ====== =========== ==============================

The sizes come from ``scripts/synth.sh`` (``synth_ecp5 -nowidelut``) on copies of the
trace and deskew RTL of commit 7c0eef6 with the sketches added. A LUT-equivalent is one
LUT4 or half a CCU2C, which gives the baselines of 2,857 + 2 x 236 = 3,329 for
``trace_unit`` and 620 + 2 x 168 = 956 for ``deskew_lane``. The following table gives
the results against the limits of under a tenth.

=============== ======== ============================ ============================ ======
Unit            Baseline Stamps in the trace unit     Stamps in the deskew lanes   Limit
=============== ======== ============================ ============================ ======
``trace_unit``  3,329    3,810 (+481, 14.4 %)         3,432 (+103, 3.1 %)          3,661
``deskew_lane`` 956      not synthesized              991 (+35, 3.7 %)             1,051
=============== ======== ============================ ============================ ======

A first sketch in the trace unit, whose stamps had an asynchronous reset and cleared
through LUTs, reached 4,454. The deskew sketch holds the SKP count that the deletion
side would own, and the wiring of the 21-bit chain through the lane path is not counted.
Neither sketch was simulated, placed or timed.

The review also worked these cases and found them sound: a set with one bit error
(E1 lies four bits from AA, so one error leaves SKP_END in place), a set that the
receiver does not take as SKP (a boundary shift loses lock within 8 invalid headers,
and a 16-symbol set is compared with the last stamped one until the periodic check
takes the lane out), a disabled, out-of-sync or lost lane and the first set after its
clock returns, changes on several lanes at one output word, a change while ARM is
clear, in REFILL, POST or DRAIN, or at the word of another source, both record types, a
stamp across the 16-bit wrap (index 65,530 read back from word 11 = 65,541), a window
closed before its trigger entry (29 words with P = 0, every stamp zero), a group clock
lost and returned within a window, a resynchronization inside a triggered window, the
largest aligned record (28 + 1,800 x 18 + 1 = 32,429 words, 339 spare) and its drain of
649 µs, the raw threshold (1,636 entries take 32,749 words, 1,637 take 32,769 and two
slots, 2,048 take 40,989), and the kept length against the delay line, which is read at
most 2W + 8 = 72 forwards after its flag, while the next flag follows at least 127 data
blocks (508 forwards) later. Apart from rows K1 and K4 the model can derive every stamp
from the traffic and word 3, because a valid stamp's lane stayed in sync from the set
to the table.
