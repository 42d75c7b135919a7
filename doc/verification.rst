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

Pin-level scenarios
-------------------

The self-checking testbench drives the real pins of ``manresa_top`` in Verilator: every
LVDS pair and forwarded clock, the reference and bridge clocks, and a host model on the
bridge pins that throttles both FIFO directions at random. The behavioral wrapper cells
stand in for the ECP5 primitives. The checker compares every aligned word of every
in-sync lane with the model, checks that all in-sync lanes of one output word come from
the same pattern address, compares every counter read over the bridge with the model,
checks relock times against 100 µs, checks that lanes of undisturbed groups never leave
IN_SYNC, and checks the scenario's own expectations. A join monitor recomputes the join
rule of the specification from the deletion controller's inputs, the anchor and join
target included, and stops the run on a join that the rule did not allow in any of the
last six cycles, within four words. It takes only a vote's win from the controller,
because a win drops the kept differences. Where a scenario asks for it
(``rejoin_searches``), every lane of a group whose clock stopped must rejoin with that
number of SEARCH entries, because a clean rejoin finds its match within L forwards. A missing or malformed log fails.

The first word of every in-sync stretch must leave the device within 0 to 3.3 µs of the
model's word, which is shorter than one period of the shortest pattern and so fixes the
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
mc5_reset_twice                    core, host and core soft resets 20 µs apart, each answered by
                                   exactly its own reset, cycle counter read across each
mc6_reset_access                   pattern writes and a read issued 0 to 400 ns behind a core
                                   soft-reset write, all taken after the reset
mc7_pll_lock_cut                   PLL lock forced low at five instants across a write's handshake
                                   in WARNING_LEVEL bursts, every access answered once
host_reset_stalled                 host soft reset written while the bridge holds ``usb_txe_n``
                                   high for 2 µs, acknowledge delivered once, read taken at the
                                   release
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
                                   compared outside the trigger index and timestamp by
                                   ``make tb-phase-pair``
rates_short                        140 MB/s of records in and out of the SDRAM
================================== ==================================================================

Every record scenario compares each record with the model word for word, and checks the
handshake pins against the state table (ERROR, OUT-OF-SYNC, BUSY, WARNING-OVERFLOW,
READY) outside 200 ns after each change of its inputs.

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

At commit 657ff5f ``make tb-all`` passes 76 of 77 scenarios and ``make tb-seeds`` 129
of 131 runs. The runs that fail are listed misses in ``tests/cases/tb_known_misses.txt``
with their reason: ``v4_alias_swing``, which the generator refuses. So are three seeds
of ``mc6_reset_access`` whose generator refuses the case. The scenarios of findings V2
and X1 to X7 and ``w4_late_group_left_alone`` pass at their base seed and 20 seed
offsets with the vote rule and the senior pair of the specification, which are open for
review.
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

When a condition does not hold at the end of the run, the check passes with the outcome
"outside the specification" and gives the condition and its last violation in the log.
This is a decided outcome, because the requirement makes no claim for such pins. The
causes are RUN cleared or a core reset left in place at the end, a clock stopped at the
end, random errors above 1e-4, and content skew past the limit at the end. When
t0 + 100 µs falls after the end of the simulated run (``simulated_us`` in
``harness.txt``) or a log or time is missing, the check fails.

The clock, error and skew conditions depend only on the traffic, so the generator
computes them and lengthens the run in steps of 5 µs until t0 + 105 µs lies inside it,
and prints the new length in the scenario's log. A longer run keeps the traffic already
sent, so the pins can only meet the specification later or leave it again, and at most
four steps are taken. The generator does not know when the host steps end, so a
scenario whose host steps end late is lengthened in its own file (``resets`` to 460 µs
and ``x5_clamp_swing_drop`` to 310 µs).

``scripts/run_case.sh`` adds the verdict to the scenario's summary line, and
``scripts/judge_summary.py`` counts the runs judged, outside and failed and fails a
passing run without a verdict (``tests/cases/tb_summary_bad_convergence.txt``). The
checker writes the facts of the verdict to ``convergence.json`` in the case directory.
``make convergence-check`` (in ``make test``) must accept
``tests/cases/convergence_good.json``, taken unchanged from ``r8_three_stops``, and
reject each ``tests/cases/convergence_bad_*.json`` with its own failure: a lane left in
FILL after its group's drop, a lane that leaves IN_SYNC 132 µs after t0, and a run cut
before t0 + 100 µs.

The following table gives the verdicts at commit 864af58, whose RTL is that of commit
c0f9484. The record scenarios run at offsets 1000 to 3000 in the second line and not in
the third.

=========================================== ====== ======= ======= ====== ===========
Run                                         Runs   Judged  Outside Failed No verdict
=========================================== ====== ======= ======= ====== ===========
``make tb-all``                             75     35      39      0      1
``make tb-seeds``, offsets 1000 and 2000    167    86      79      0      2
``make tb-seeds``, offsets 3000 and 4000    110    35      73      0      2
=========================================== ====== ======= ======= ====== ===========

The runs without a verdict are those of ``v4_alias_swing``, which the generator
refuses. In every judged run every lane is in sync within 29.0 µs of t0
(``r5_align_L512`` at offset 4000). The generator lengthened nine seeded runs, and
seven of them then ended outside the specification.

Most scenarios lie outside the specification at the end, so the check does not judge
them. At the base seed 12 of the 39 spread the skew over 64 symbols and also change SKP
lengths per lane or drift their groups, which the generator reports as 71 to 92 symbols
(``clock_loss``, ``case1_persistent_backlog``, ``full16``, ``mc1_stale_rejoin``,
``r5_align_L512``, ``r5_short_L_refused``, ``r6_skp_header_error``, ``r7_*``,
``r10_relock_errors``, ``resets`` and ``trace_raw_every``). These are judged only at the
seeds at which the skew ends within the limit. ``r5_align_L128`` keeps one lane 288
symbols out. 24 leave a group late by its pauses for good (``case2_group_pause_3us``,
``mc3_stopped_alone``, ``mc4_*``, ``u*``, ``v1`` to ``v3``, ``v4_alias_swing_inside``,
``w1``, ``w3``, ``w4`` and every ``x*`` but ``x2`` and ``x5``), and ``mc5_reset_twice``
and ``mc7_pll_lock_cut`` end in a core reset. The scenarios of the open findings V2, X1,
X3, X4, X5 and X7 are all outside, so the check does not catch those failures. The
scenario of finding X2 is judged and passes, because its lone group's leave ends
before t0 + 100 µs.

Protocol models
---------------

The deletion pipeline and the lane join protocol are checked with Rumur before and
alongside the RTL (``make model``). Their contents, sizes, omissions and findings are
described in the protocol model document.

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

The following table lists the paths that nextpnr does not check for hold, and what
covers them instead.

================================ ================================================ ==============================
Paths                            Reason                                           Covered by
================================ ================================================ ==============================
Pin to register, register to pin Pads are unclocked start and end points in the   I/O budgets (LVDS, SDRAM,
                                 ECP5 timing model                                bridge), assumed figures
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
scenarios in the order of their clean run times. The first caught failure decides the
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

Not yet run
-----------

The following checks belong to a release and are not run yet: full-length Verilator
runs at the stated rates, line coverage of the testbench, the smoke test on the
synthesized netlist, and a four-state run in Icarus of the whole design.
