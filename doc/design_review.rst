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
alignment) were reviewed by concrete cases, which added Z1 to Z3. The input register of
``usb_txe_n`` at its pad and the replay of the words in flight were reviewed in the same
way, which added B1 and B2. The host-domain soft reset was read against a PLL 0 lock
loss during its wait, which added H1, and against a PLL 1 lock loss, which added H2.
The SDRAM race window and the elastic overflow flag of a disabled lane added H3 and E1.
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
   * - H2
     - PLL 1 loses lock while a host soft reset waits for the bridge adapter, with
       ``usb_txe_n`` high, a stored record streaming and the next one draining. The loss
       resets the host and core domains and cuts the answer of the SOFT_RESET write. The
       specification states the resets of the loss but not whether the pending host
       pulse still follows the relock.
     - minor
     - None in the RTL. The reset controller clears the pending level on a PLL 1 loss,
       so no host pulse follows, and the host cannot tell from the lost answer whether
       its reset was taken. The outcome is left open and reported.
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
       320 ns, in the specification's table and the checker.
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

With the scenarios of rows Z1 to Z3, ``make tb-all`` at commit e097f9b passes 95 of 101
scenarios, and every failure is a listed miss. ``make lint`` passes at the same commit.

The following table gives six edges of case B1 at the pins, in the period at which the
early offer is made. The registered flag is the one that the adapter holds before the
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
