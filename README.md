# manresa-proto

The capture subsystem of a PCIe tester pin ASIC: sixteen 128b/130b lanes over 36 LVDS
pairs in four clock groups are block-locked, stripped of SKP ordered sets, deskewed and
compared against per-lane expected streams, and triggered windows of the aligned lanes
are captured into records in a 64 MB SDRAM that the host reads through a USB FIFO
bridge. The RTL is written for tape-out and is closed as a prototype on an
LFE5U-85F-8BG554. Every SRAM, synchronizer, divider and PLL
sits behind a wrapper cell with a behavioral and an ECP5 implementation.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | functional specification, sizes, budgets, crossings, verification plan |
| doc/interface.rst | ports, host packets, register map, outcomes where requests meet, pin table |
| doc/design_review.rst | review findings with their fixes, tests and results |
| doc/protocol_models.rst | the Rumur models of the deletion pipeline, the lane join protocol and the record ring |
| doc/handoff.rst | pin and bank plan, clock plan, reset plan |
| runs/ | records of the full-size implementation runs |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL, runs the reference model's unit tests and the convergence check's
good and bad cases, plays the SDRAM model's good and bad command sequences
(`tests/cases/sdram_*.txt`), runs every pin-level scenario in `tests/cases/tb_*.json`
under Verilator against the reference model (once, then the lane scenarios at two
other seeds and the record scenarios at one), compares the records of the phase pair,
checks the pin plan and pin table against the Trellis package database, requires the
place-and-route summary, floorplan, coverage and four-state judges and the arming
monitor to fail their bad inputs, synthesizes the whole design with `synth_ecp5`, checks the memory primitives,
packs the design for the device and checks its I/O registers (and requires six bad
netlists to fail), and plants the faults of `tests/mutations.tsv`, each of which a
check must catch or a proof must show equivalent. The model tests, pin checks,
synthesis and packing run beside the testbench chain, and each step's output is
printed whole when the step ends. `TB_JOBS` sets how many scenarios run at once (12
unless set, and the number of cores less one in `.ci/run`), and they start longest
simulated time first. The planted faults take the clean design's results from `make
tb-all`, run side by side, and each stops at its first caught failure. The full seed
sweep (20 seeds of the lane scenarios, three of the record scenarios) runs in `make
release`.

The whole `.ci/run` took 21 min 18 s in a clean clone with an empty HOME at commit
1c4b1a1, and 22 min 53 s at commit 451dee9 (both the RTL of release 1.3 with comments
changed), with `TB_JOBS` at the number of cores less one on an otherwise idle machine
of 15 cores. That is above the aim of about twenty minutes (known issues).

Other targets:

| Target | Action |
|---|---|
| `make model` | runs the Rumur protocol models (outside CI) |
| `make tb-case CASE=tb_smoke` | one pin-level scenario |
| `make synth` | synthesis of the whole design |
| `make pnr SEED=1` | full place and route on the device (seed 1 is the committed seed), with the I/O register check and the budget of the direct bridge pins |
| `make pnr-seeds` | place and route with seeds 1 to 4 side by side, clocks and hold per seed, the committed seed's crossings and the budget of the direct bridge pins on every seed |
| `make pnr-summary-check` | the seed summary must fail each bad log in `tests/cases` (in `make test`) |
| `make bitstream` | packs the routed design into a bitstream |
| `make ooc-UNIT`, `make ooc-all` | out-of-context timing of one unit, or of every unit |
| `make unit-growth` | LUTs, flip-flops and block RAMs of each lane and trace unit synthesized alone at release 1.0 and at `HEAD`, failing at 10 % growth (`BASE`, `NEW`, `WORKTREE=1`; outside CI, in `make release`) |
| `make tb-all`, `make tb-seeds` | every scenario, and every scenario at two other seeds (one for the record scenarios) |
| `make tb-seeds-full` | every scenario at 20 other seeds, the record scenarios at three (in `make release`) |
| `make tb-phase-pair` | the records of one traffic at two sets of clock phases must agree |
| `make sdram-model-test` | the SDRAM model against its good and bad command sequences |
| `make rates` | the 20 ms record rate scenario, 140 MB/s in and out of the SDRAM (outside CI) |
| `make lanes-long` | all 16 lanes at the full rate for 20 ms with drift, errors and a 40 µs group loss, judged by the convergence check (outside CI) |
| `make coverage` | line coverage of every RTL file over every scenario, at least 90 % per file (outside CI) |
| `make netlist-smoke` | `tb_smoke` on the synthesized netlist with the ECP5 simulation cells (outside CI) |
| `make four-state` | the whole RTL in Icarus with unknown registers, every control output checked after reset (outside CI) |
| `make coverage-case CASE=name FILES=...` | line coverage of chosen RTL files by one scenario |
| `make bridge-monitor-check` | the bridge model's TXE# monitor must refuse single-edge stalls (in `make tb-all`) |
| `make txe-sweep` | the bridge adapter alone under every periodic `usb_txe_n` pattern of up to 9 edges (`TXE_SWEEP_PERIOD`) with a low edge, single high edges included, where no word may stop or be wrong, since `tests/cases/txe_sweep_misses.txt` lists no pattern (in `make test`) |
| `make arming-monitor-check` | the testbench's arming monitor must stop `tb_smoke` when the expected arming point is one forward early or late (in `make test`) |
| `make coverage-check`, `make four-state-check` | the coverage and four-state judges must fail their bad inputs (in `make test`) |
| `make floorplan-check` | the trace RAM placement check must fail its bad inputs (in `make test`) |
| `make mutants` | plants each fault of `tests/mutations.tsv` and runs its check after `tb-all` |
| `make mutants-check` | the fault runner must fail a wrong equivalence and an incomplete baseline (in `make test`) |
| `make relock-histogram` | block-lock and relock time distribution from the model |
| `make release` | every result from a clean checkout: `test`, then the unit growth, then the models alone, then side by side the full seed sweep, four place-and-route seeds with the routed pin delays, the histogram, the rates, the long lane run, coverage, the netlist smoke test and the four-state run (`RELEASE_JOBS` scenarios at once, 8 unless set) |

Tools: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database,
Verilator 5, Python 3 with pytest, and Rumur (Debian package `rumur`) for `make model`
and so for `make release`. `.ci/run` installs the Debian packages it needs and fails if
a tool of the machine image is missing.

## Status

Release 1.3 is commit 928406c. It drives the bridge's data and `usb_wr_n` pins through
one LUT behind the `usb_txe_n` input register, so the flag of an edge chooses the word of
the next edge and no periodic `usb_txe_n` pattern with a low edge can stop a word (review row B5, run
record `runs/2026-12-24-flag-loop`). `make release` ran whole from a clean checkout of
commit 928406c with an empty HOME and passed every step in 182 min 30 s
(`runs/2026-12-24-release-1.3`). The figures below come from that run unless a line
names another. Commits after 928406c change documents, comments of the bridge adapter
and run records, add the generator of seven test inputs of `make test` with a check that
the committed inputs are its output, and share the walk of a direct pin's LUT between the
I/O register check and the bridge budget script, whose outputs on the release's netlists
stay byte for byte the same. They also change the flow: the harness build no longer
shares make's job slots, the scenarios start longest first, and `make pnr` and `make
pnr-seeds` budget the direct pins. `make pnr-seeds` at commit d89322d gave every figure
of the release's P&R again (`runs/2026-12-24-pnr-seeds-direct-pins`). Release 1.2 is commit 603fca7
(`runs/2026-12-24-release-1.2`).

### Targets

The following table gives each target of the requirements beside its figure and the run
that gave it.

| Target | Figure | Run |
|---|---|---|
| 16 lanes block-lock, delete SKP sets of independently changed lengths and stay aligned, compared against per-lane expected streams | every aligned word and counter equals the model's (`tb_full16`, 16 lanes, 64 symbols of skew, ±100 ppm, errors at 1e-5) | `make test` in the release run |
| At least 64 symbol times of skew between any two lanes | `tb_full16` passes at 64 symbols at its base seed and 20 seed offsets (2,125 of 2,247 seeded runs pass, every failure a listed miss) | `make tb-seeds-full` in the release run |
| Core clock 50 MHz | 62.9, 62.3, 60.8 and 62.3 MHz on seeds 1 to 4 | `runs/2026-12-24-release-1.3` |
| Group clocks 150 MHz after gearing | 194.0 to 215.8 MHz on every seed | `runs/2026-12-24-release-1.3` |
| SDRAM clock 100 MHz | 117.4 to 125.9 MHz on every seed | `runs/2026-12-24-release-1.3` |
| Bridge clock 100 MHz | 128.3, 121.6, 112.9 and 125.7 MHz on seeds 1 to 4; the direct data and `usb_wr_n` pins meet the bridge's setup with 0.816 to 2.361 ns and its hold with at least 4.059 ns on every seed | `runs/2026-12-24-release-1.3` |
| Every clock and hold on the committed seed and one other of four | all four seeds meet every clock with no hold violation | `runs/2026-12-24-release-1.3` |
| Every clock crossing listed, synchronized and bounded in the routed delays | the 27 clock pairs of every seed within the tightest bound of their crossings (31 listed), each pair judged by nextpnr's worst path; SDRAM to core 6.24 ns against 10 ns, the stop flags at most 3.15 ns against 20 ns on seed 1 | `runs/2026-12-24-release-1.3` |
| Trace buffer of 2K core cycles | 2,048 entries of 612 bits in 68 DP16KD | `make synth` |
| 512 records in 64 MB of SDR SDRAM | ring of 512 slots of 128 KiB, ring full and freed at the pins (`tb_trace_ring_full`) | `make test` in the release run |
| Writes and reads at 140 MB/s each within 70 % of 400 MB/s | 141.7 MB/s read by the host over records 3 to 21, SDRAM busy 74.2 %, no record lost | `make rates` in the release run |
| Host reads while capture continues, control over the bridge with no CPU | records read during capture in every record scenario | `make test` in the release run |
| Board pins: LVDS left and right at 2.5 V with each group and its clock on one side, SDRAM, bridge and handshake at 3.3 V top and bottom, about 170 of 259 pins | 166 pins, every port with its pin and I/O standard, checked against the package database | `make pins-check` |
| A lost group clock leaves the other twelve lanes aligned | clock-loss scenarios and the review scenarios | `make test` in the release run |
| A returning group relocks and rejoins within 100 µs without a global reset | every relock after a group clock gap took 1.5 to 49.8 µs (8,285 lane relocks in the scenarios and the seed sweep of the release run of commit ed0bc48, the longest on the vote path at L = 512); group 2 of the 20 ms run was in sync 12.6 to 26.6 µs after its loss; the budget is 70.7 µs, and 92.58 µs on the vote path with every step counted (margin 7.42 µs), which does not cover review row Q7 (known issues); `tb_lp_vote_kept_group_L512` drives the longest path and relocks 38.9 µs after the clock's return | `make test` in the release run, `make lanes-long`, `make relock-histogram` |
| WARNING-OVERFLOW at a programmable fill level | `tb_trace_handshake` | `make test` in the release run |
| About 53,500 LUTs and 124 block RAMs | 50,444 LUTs, 34,425 flip-flops, 120 block RAMs on seed 1; the deletion and deskew controller is over its estimate | `runs/2026-12-24-release-1.3` |
| No multipliers | 0 MULT18X18D | `make synth` |
| Later change: per-lane ordered-set timestamp and SKP-length trigger within a tenth of growth, on the same pins and clocks, image closed | built: SKP stamps in header words 12 to 27 of record format version 2 and trigger source 6; every record equals the model's with its CRC and the trigger fires on the model's changes in the `tb_trace_skp_*` and `tb_skp_stamp_*` scenarios, never in the 1.15 ms run of fixed lengths; growth of each unit alone against release 1.0 at most 3.15 % of LUTs (trace unit) and no block RAM; no new pin, clock or crossing; all four seeds meet every clock | `make unit-growth`, `make test` and `make pnr-seeds` in the release run |
| Mismatch counts and record CRCs equal the model's | every record word for word, CRC included, and every counter | `make test` in the release run |
| Budgets for LVDS capture, SDRAM and the bridge with their assumed board figures marked | LVDS, SDRAM and bridge budgets with every assumed figure marked; every bridge input reaches its input register 0.050 ns from the pad, and each direct bridge output is budgeted from the routed SDF on every seed | `make io-delays` in the release run, doc/budgets.rst |
| Each domain's reset alone in mid-traffic, with an access at the first cycle after it | `tb_resets`, `tb_trace_reset_*`, `tb_bridge_txe_reset_*` | `make test` in the release run |
| Line coverage of the RTL of at least 90 % | 99.3 % of 2,967 lines, every file at 90 % or more | `make coverage` in the release run |
| Smoke scenario on the synthesized netlist | 68 of 68 checks | `make netlist-smoke` |
| No unknown control output after reset in a four-state run | no unknown value in 46,520 values of 16 control outputs over 226 µs | `make four-state` |
| Bitstream packs | the bitstream of every seed packs | `runs/2026-12-24-release-1.3` |
| Protocol models within five minutes each | every run passes within 300 s, the longest 251 s (deletion pipeline, kind 2) | `make model` in the release run |
| At least three planted faults, one in the constraints, each caught | 17 rows, 14 caught (M17 in the SKP-length trigger) and 3 proven equivalent | `make mutants` in the release run |
| CI within about twenty minutes | 21 min 18 s at commit 1c4b1a1 and 22 min 53 s at commit 451dee9 (the RTL of release 1.3 with comments changed) in a clean clone with an empty HOME, on an otherwise idle machine, above the aim (known issues) | `.ci/run` |

### Known issues

- SKP stamps: the record check takes from the device the output-word numbering and,
  for each first word of an SKP set, whether it was popped in the mask (`SKPFIRST`
  lines of the trace probe), because a join inside a set depends on the clock phases.
  A netlist run has no such lines. Whether `tb_skp_stamp_join_mid_set` reaches a set
  cut at a join depends on the lane's hunt time (reached at its base seed and seed
  offset 1000, not at 2000), so the scenario reports the count without requiring it.
  The kept set length is one register per lane, so it is right only while a lane's SKP
  sets are more than 72 forwards apart (the specification's 128-block minimum keeps
  them 508 forwards apart). Two SKP sets with no forward between them are measured as
  the second one alone, which the specification does not state. No scenario compares
  raw records with stamps at two sets of clock phases, and `tb_skp_stamp_wrap` reaches
  a table after the 16-bit wrap (word 11 of 65,584) whose stamp lies before it, not a
  stamp whose own index has wrapped.
- The rule that chooses the deletion reference does not converge in five review cases
  whose pins lie outside the specification's skew limit, each a listed miss in
  `tests/cases/tb_known_misses.txt`. Three groups that fall 700 words behind group 0 in
  70 pauses keep the anchor and stay in sync, but break the checker's cross-lane spread
  limit (`tb_ry3_*`, review row Y3). A tie of two groups against two with no counted
  group on the returning side keeps the late pair's reference (`tb_ry6_*`, Y6). A tie
  from above is refused while an anchor group aligned before the vote's counted group,
  so a returning group is refused to the end when the late pair holds a group older
  than the on-time one (`tb_rz1_*`, Z1, stated in the specification). A 0.3 µs pause of
  an anchor group hides it from the incumbent test (`tb_rz2_*`, Z2), and at L = 128 a
  pair 72 words behind makes the returning vote look below the anchor (`tb_rz3_*`, Z3).
  `tb_v4_alias_swing` is refused by the generator, because its paused group lands
  within 6 words of the rejoin window's edge.
- The four weaknesses of the vote rule first found by reasoning are reached at the
  pins (review rows Q1 to Q4, `tb_qa_*` to `tb_qd_*`), and none broke the 100 µs. A
  group counted again in the two cycles before a win was reached, but its take-out was
  not, because every win waited for that group's place (Q1). The harmful variants of
  Q2 and Q3 lie outside the skew limit and were not run.
- The lane path counts its own copy of the output-word index, with its own RUN and
  resync edges, one cycle ahead of the trace unit's count, and only a simulation
  assertion in `capture_core` holds the two equal. Loading the stamps one cycle later
  from the trace unit's index would remove the copy; that RTL change was left for after
  release 1.1.
- `tb_ry8_lone_late_vote_swing` at seed offset 2000 fails since the join bars of row
  Q5: the testbench's join monitor still treats group 1 as left late after a win and
  rejects a join that the controller makes, and whether the monitor or the controller
  is wrong was not traced. `tb_ry12_alias_pair_pause_before` at seed offset 10000 fails
  the first-compared-word check of lanes 4 to 7 since the block-boundary compare start
  of an initial alignment; the cause was not traced either. Both are listed misses.
- The relock bound of the vote path is 92.58 µs at L = 512, a margin of 7.42 µs, with
  every step counted and block lock at its 30 µs row (specification, relock budget). The
  block-lock row of 30 µs is a share, not a bound: at an error rate of 1e-4 block lock
  took at most 22.1 µs in 12,000 trials. `tb_lp_vote_kept_group_L512` drives the
  longest path, a win that keeps a counted group at L = 512, and relocks 38.9 µs after
  the clock's return with the join bars after a refusal and a win (review row Q5).
  A group that voted earlier without a win still searches at the old target when a
  later vote wins, and is refused once more (row Q7, open, reasoning only). The
  testbench's arming monitor checks the arming point of every initial alignment and that its lanes enter IN_SYNC
  only after it, and the checker requires a lane's first compared word at generator
  address 0, or at a block boundary when the lane entered FILL with no other lane in
  FILL or IN_SYNC (an initial alignment).
- A lane without a delay stands in with its fill alone while a lane of the mask is
  aligned (review row Z4). With the common term of 2W it took group 0 out as late
  before its first count after a 0.5 µs pause across an initial alignment's apply,
  which cost one more initial alignment (`tb_sa_stand_in_anchor_L512` at its base seed
  relocks 73.4 µs after the clock's return with the RTL of commit 72bd0ca and 34.5 µs
  at commit f68a679). While every aligned lane pauses, a searching lane now takes an
  aligned lane out only when it lies LATE_LIMIT above its level, 2W later than before,
  so its backlog can grow by up to 104 words first (row Z6, found by reasoning). The
  deletion pipeline model follows the rule but does not reach the case, because it has
  no search for the alignment block and no check that a paused lane leaves only once
  late.
- `tb_r10_relock_errors` at seed offset 4000 is refused by the generator: two random bit
  errors 8 bits apart fall in one SKP ordered set of lane 8, past the receiver's
  tolerance of one error, so the model cannot place the words after it.
- The protocol model of the deletion pipeline is cut to finish within five minutes:
  run kind 3 starts every lane at lag 0, stops both other inputs together and returns
  the second only while the first one's lane is counted, and kind 5 takes single stops
  without start skew. The incumbent term of the tie from above is checked by an
  assertion that no tie with a counted group is reached, not by a fault copy; the
  pattern length, the far band and the arming have no effect in the model.
  `tb_dp9_stale_place_own_vote` reaches the state of DP9 only at its base seed, and
  there the vote and the stale place do not agree, so the fix of DP9 is shown by the
  model alone (doc/protocol_models.rst). That scenario's group leaves the mask 762 ns
  after its last word against the checker's limit of 800 ns.
- The convergence check cannot see an on-time pair refused in a tie of two against
  two, takes t0 after the late group's own pauses, and counts a run as outside the
  specification when one group's own lanes spread past 16 words or a clock is stopped at
  the end. With 64 symbols of skew and SKP lengths changed per lane the content skew
  crosses the check's 16 words from time to time, so `tb_full16` is judged only when a
  cluster comes within it, and a run that ends before t0 + 100 µs is judged only when
  every lane is in sync from t0 to the end. `make lanes-long` uses 40 symbols.
- The join monitor of the testbench accepts a join when the rule held in any of the
  last six cycles within four words, and it takes the vote's win and the senior pair
  from the controller, so those two decisions are checked by the scenario outcomes only.
- The device takes the bridge to ignore a word driven while `usb_txe_n` is high, which
  must be confirmed for the bridge part. Every other figure of `usb_txe_n` is free: the
  adapter alone moves every word under every periodic pattern of up to 9 edges with a
  low edge, single high edges included (`make txe-sweep`), but the pin-level bridge
  model still keeps `usb_txe_n` high for two edges or more, so no pin-level scenario
  runs a single high edge. Idle edges with `usb_txe_n` low inside a chunk are counted
  and printed, not checked (4 and 1 in `tb_bq1_txe_three_high_host_words`, 180 in
  `tb_bq2_two_edge_stalls_host_words`, 9 in `tb_bridge_txe_pulses` at their base
  seeds). They are the cost of a stall while host words wait within the read dwell
  (interface, section "Bridge bus"): in a run of the three scenarios at their base seeds
  with a temporary display of the adapter's turn plan, not kept in the repository, each
  of them fell at the second edge after an edge that planned a turn to read. A stall of
  one edge costs that idle edge besides its own, which the bridge budget's worst case
  counts (stalls of one edge while a host request waits through every chunk, 351 cycles
  per chunk, 5.9 MB/s above the stream's 140 MB/s). That case is derived only: no
  pin-level scenario gives single high edges.
- The direct data and `usb_wr_n` pins are timed only by `make io-delays`, which `make
  pnr` runs on its seed and `make pnr-seeds` (and so `make release`) on every seed.
  nextpnr reports the path (`host_clk -> <async>`) and takes no constraint on it, and
  nothing but the adapter's region places the 17 LUTs, so the least setup margin
  (0.816 ns on seed 4 of release 1.3) is left to the placer. The budget applies the host clock figure of the I/O
  registers (assumed) also to the adapter's fabric flip-flops.
- The output enable and the strobes `usb_rd_n` and `usb_oe_n` are decided in their own
  cycle, 7 to 10 LUT levels deep in the synthesized design (counted at commit f6cafb5 by
  a script that is not in the repository). The data pins show the next word while no
  word is sent, with `usb_wr_n` high, which the bridge ignores and no check looks at. A
  chunk header that enters the next-word slot one cycle before host words appear still
  goes out, so the bus turns to read one chunk later. A withdrawn chunk header assumes
  that the stage holds no answer word then, which follows from chunks of two or more
  data words and has no assertion.
- A PLL 1 lock loss while a host soft reset is pending resets the host and core
  domains, clears the pending reset and may cut the answer of the SOFT_RESET write, as
  the specification now states. `tb_host_reset_pll1_loss` sees no host reset after the
  loss's own but does not judge that count (review row H2). The check that a pending host reset starts after the relock allows 80 ns,
  and the reset starts in the same nanosecond as the core reset ends.
- The SDRAM reset race window of the record counts is 480 ns: a late settle at each of
  its four synchronizer passes and the stop lead, during which the core takes no
  snapshot (specification, reset of the record path). The testbench's synchronizers
  never settle late, and no directed scenario reaches the longest path. A record already
  freed in the SDRAM domain is still counted as dropped when the core has not taken the
  report.
- The deletion and deskew controller takes 3,621 to 9,621 LUTs by the unit tables of the
  last three runs against its estimate of 3,000, because the split follows cell names
  that synthesis moves between the lane path units. The design as a whole stays within
  the estimate of 53,500.
- nextpnr gives the global clock network no delay, so the budgets take 0 to 1.0 ns for
  it (assumed), and the bridge's minimum clock-to-output (1.0 ns) and input hold (0 ns)
  are assumed. The PLL feedback is routed from the PLL output, not after the global
  clock network, so the clock tree delay is not removed as `cell_pll` states.
- Hold is checked on every seed from nextpnr's own analysis of same-clock register
  paths. Pin paths, the IDDRX2F inputs and every crossing between clocks are outside
  that analysis (doc/verification.rst).
- The floorplan check of the routed design runs only on a seed that meets timing, and
  it compares the bound sites with the record that the same run wrote. Each LUT is
  grouped with the flip-flop it feeds, which may put a few extra cells in the bridge
  region, the region was not tuned, and the group 3 elastic buffers sit at X78 to X84
  of row Y70, not at the die edge, because the trace blocks hold that row from X87 on.
- The design sustains SKP sets no more often than every 128 blocks per lane; PCIe and
  the replay board send them every 370 to 375 blocks.
- A core reset, and so a PLL 1 lock loss, clears the lanes' copies of the alignment
  block, STREAM and every PAIR_DELAY, so the host must write pattern words 0 to 3 and
  those registers again. A PLL 0 lock loss drops the stored records without counting
  them, because RECORDS_DROP and ERROR_FLAGS are core registers and the loss also
  resets the core, whereas an SDRAM soft reset counts them. The SDRAM pins keep their
  last values while PLL 0's output is stopped. A TRACE_CONTROL write that sets ARM from
  clear together with TRIGGER never accepts the trigger. PRE_TRIGGER, POST_TRIGGER and
  RAW_EVERY pass a four-stage pipeline, so a write less than five cycles before a
  re-arm at the end of a drain gives a window with old and new bounds mixed (the record
  gives the bounds used), so the host clears ARM to change them together. The parameter STOP_CYCLES of the
  reset controller has no effect in either front-end cell. These outcomes are read from
  the RTL and have no scenario.
- A host-domain soft reset waits for the host to read its acknowledge, without a time
  limit. A trace in REFILL waits for P output words without a time limit, so while RUN
  is clear it rejects every trigger and shows BUSY.
- The record checks take the trigger entry index and timestamp from the device, as
  review case R4's fix states; a CRC over the whole record is not phase independent.
- Release checks: the netlist smoke test runs only `tb_smoke`, on a netlist that keeps
  the probed nets by name, with stand-ins for ECP5 primitives that copy the behavioral
  cells and a pad stand-in that Verilator prefers to the library model; the four-state
  run enables four lanes with the assertions compiled out and ends before the record is
  read back; coverage is line coverage only.
- CI took 21 min 18 s at commit 1c4b1a1 and 22 min 53 s at commit 451dee9, above the
  aim of about twenty minutes (27 min 55 s at commit d2b936c). At 451dee9, timed from
  the arrival of each step's output in that run: the testbench chain decides the time,
  with the packages, lint, SDRAM model test and harness build 1 min 22 s, `make
  tb-all` 4 min 52 s, `make tb-seeds` 8 min 16 s and the planted faults 7 min 37 s
  after their 39 s check, while the model tests (7 min 28 s on one core), synthesis
  and packing end after 17 min 14 s. The processes used 12.6 of the 15 cores on
  average (289 min of user time), so by this count running the planted faults beside
  the seed runs could save at most the idle share, under 4 min. In the planted faults
  the 13 copies of the harness build side by side on one core each for 184 to 255 s,
  and the last three faults are caught after 25, 41 and 59 scenarios, at 376, 386 and
  455 s.
- CI runs the lane scenarios at two extra seeds and the record scenarios at one; the
  sweep of 20 and three seeds runs in `make release`.
- Every crossing reset and group read-side reset follows a stop flag by 4 reference
  cycles, so the reader has stopped taking the crossing's outputs first (specification,
  section "Stop flags"). A simulation check in the reset controller holds the 4 cycles,
  the testbench's reset monitors hold the order at the readers, and the crossing check
  bounds the flags' routed delay. In simulation every reference edge falls on a core
  edge, so the monitors judge a reset in the same step as an edge against the cycles on
  both sides of it, and no scenario reaches the monitor of the stream crossing's host
  half. The register-bus crossing has no stop flag: a PLL 0 lock loss resets its host
  half at once under the running bridge adapter, which is safe only because the answer
  to an access in flight at that loss is undefined anyway. The controller's reservation
  event, the crossings' out-of-reset levels and the overflow pulse remain single-bit
  races whose only effect is whether one event is seen. The protocol models still take
  a group reset and the record crossing reset as single steps.
