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
place-and-route summary, floorplan, coverage and four-state judges to fail their bad
inputs, synthesizes the whole design with `synth_ecp5`, checks the memory primitives,
packs the design for the device and checks its I/O registers (and requires five bad
netlists to fail), and plants the faults of `tests/mutations.tsv`, each of which a
check must catch or a proof must show equivalent. The model tests, pin checks,
synthesis and packing run beside the testbench chain, and each step's output is
printed whole when the step ends. `TB_JOBS` sets how many scenarios run at once (12
unless set, and the number of cores less three in `.ci/run`). The planted faults take
the clean design's results from `make tb-all`, run side by side, and each stops at its
first caught failure. The full seed sweep (20 seeds of the lane scenarios, three of the
record scenarios) runs in `make release`.

The whole `.ci/run` took 8 min 16 s in a clean clone with an empty HOME at commit
7581bf3, with `TB_JOBS=12` on an otherwise idle machine (11 min 29 s at commit 150f7b0
while four place-and-route runs ran beside it).

Other targets:

| Target | Action |
|---|---|
| `make model` | runs the Rumur protocol models (outside CI) |
| `make tb-case CASE=tb_smoke` | one pin-level scenario |
| `make synth` | synthesis of the whole design |
| `make pnr SEED=1` | full place and route on the device (seed 1 is the committed seed) |
| `make pnr-seeds` | place and route with seeds 1 to 4 side by side, clocks and hold per seed |
| `make pnr-summary-check` | the seed summary must fail each bad log in `tests/cases` (in `make test`) |
| `make bitstream` | packs the routed design into a bitstream |
| `make ooc-UNIT`, `make ooc-all` | out-of-context timing of one unit, or of every unit |
| `make tb-all`, `make tb-seeds` | every scenario, and every scenario at two other seeds (one for the record scenarios) |
| `make tb-seeds-full` | every scenario at 20 other seeds, the record scenarios at three (in `make release`) |
| `make tb-phase-pair` | the records of one traffic at two sets of clock phases must agree |
| `make sdram-model-test` | the SDRAM model against its good and bad command sequences |
| `make rates` | the 20 ms record rate scenario, 140 MB/s in and out of the SDRAM (outside CI) |
| `make lanes-long` | all 16 lanes at the full rate for 20 ms with drift, errors and a 40 µs group loss, judged by the convergence check (outside CI) |
| `make coverage` | line coverage of every RTL file over every scenario, at least 90 % per file (outside CI) |
| `make netlist-smoke` | `tb_smoke` on the synthesized netlist with the ECP5 simulation cells (outside CI) |
| `make four-state` | the whole RTL in Icarus with unknown registers, every control output checked after reset (outside CI) |
| `make coverage-check`, `make four-state-check` | the coverage and four-state judges must fail their bad inputs (in `make test`) |
| `make floorplan-check` | the trace RAM placement check must fail its bad inputs (in `make test`) |
| `make mutants` | plants each fault of `tests/mutations.tsv` and runs its check after `tb-all` |
| `make mutants-check` | the fault runner must fail a wrong equivalence and an incomplete baseline (in `make test`) |
| `make relock-histogram` | block-lock and relock time distribution from the model |
| `make release` | every result from a clean checkout: `test`, the full seed sweep, four place-and-route seeds, the models, the histogram, the rates, the long lane run, coverage, the netlist smoke test and the four-state run |

Tools: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database,
Verilator 5, Python 3 with pytest. `.ci/run` installs the Debian packages it needs and
fails if a tool of the machine image is missing.

## Status

The figures below name their run. The pin-level figures come from `make tb-all` at
commit 37fbbca and from the clean-clone run of `.ci/run` at commit 7581bf3, the
place-and-route figures from `runs/2026-12-23-final-pnr` (commit 8201ef4), the record rates and the long
lane run from `runs/2026-12-22-full-length`, the release checks from `make coverage`, `make
netlist-smoke` and `make four-state` at commit d1e36ee, and the out-of-context figures
from the runs/ records of each unit. Release 1.0 is not made yet: `make release` has not
been run from a clean checkout.

### Met

- All 16 lanes align and match the model word for word at the pins, with SKP lengths
  changed independently on every lane, 64 symbols of skew, ±100 ppm drift and random
  bit errors (`tb_full16`). Counters read over the bridge equal the model's.
- 20.56 ms of traffic on all 16 lanes at the full lane rate (1.2 Gb/s), with ±100 ppm
  drift, SKP lengths chosen per lane, errors at 1e-5 and seven targeted errors, and a
  40 µs loss of group 2: every aligned word and counter equals the model's, group 2 is
  in sync 12.5 µs after its clock returns, and the convergence check judges the run
  (`make lanes-long` at commit ae0ad50).
- A group clock lost mid-block leaves the other twelve lanes aligned, and its lanes
  relock and rejoin within 100 µs (10.2 to 20.8 µs after the clock returns in the
  clock-loss scenarios at error rates up to 1e-4, and at most 29.4 µs in the scenarios
  of the review findings at 20 seed offsets).
- The lateness rule converges on the cases of review findings V2, X1 to X5 and X7: with
  two groups counted the higher level is the anchor, a lone group's anchor follows its
  drain through a kept difference, a refused returning lane's match offset votes for
  where its group lies, a cluster of agreeing groups that outnumbers the anchor's takes
  the other groups out, and a senior lower pair keeps the anchor in a split of four.
  Their scenarios (`tb_v2_*`, `tb_w4_*`, `tb_x1_*` to `tb_x4_*`, `tb_x6_*` to
  `tb_x8_*`) pass at their base seed and 20 seed offsets, and the variants with the
  late group a pattern period over (`tb_y1_*` to `tb_y3_*`) pass (commit df60e97 and
  `make tb-all` at 37fbbca). The short-pause bound holds: the healthy lanes reach 89
  and 91 words against 243 (`tb_mc4_*`) and 87 and 89 in the initial window
  (`tb_u2_*`). Every scenario runs the convergence check, which requires the lanes of
  the largest cluster of groups within the skew limit to be in sync 100 µs after the
  pins return within the specification, and which fails each of its bad cases.
- Every record read at the bridge pins equals the model's prediction word for word,
  CRC included, in aligned and raw mode, with every trigger source, the drain, the ring
  full and freed, WARNING-OVERFLOW, the state table's priority, resets of each domain
  alone in mid-record with an access at the first cycle after each, review cases R1 to
  R4, R9 and S4, and aligned windows closed by RUN cleared or all clocks lost
  (`tb_trace_*`, `tb_bridge_framing`). Both record-path reset races are swept at the
  pins, and RECORDS_DROP and RECORDS_READ follow the specified rules at every point
  reached (`tb_trace_reset_race_core`, `tb_trace_reset_race_sdram`, base seed and seed
  offsets 1000 and 2000).
- 140 MB/s of record writes and 140 MB/s of host reads at once: 141.7 and 141.8 MB/s
  over 20.6 ms, SDRAM busy 74.1 %, 2,571 refreshes, no lost or rejected record and no
  SDRAM model violation (`make rates` at commit 989eba1). `tb_rates_short` checks the
  same in CI.
- 92 of 97 pin-level scenarios and 157 of 169 seeded runs pass, and every failure is a
  listed miss (below) (clean-clone `.ci/run` at commit 7581bf3). The SDRAM model fails
  each of its bad command sequences with its own violation. The lint, pin-plan,
  pin-table, memory-primitive, crossing, hold-summary,
  floorplan, I/O-register, coverage, four-state, convergence and scenario-summary checks
  pass, and each is seen to fail on a bad input.
- Line coverage of the RTL by the testbench is 99.2 % (2,588 of 2,610 lines) and at
  least 95.2 % in every file, with named exclusions (`make coverage` at commit d1e36ee).
  `tb_smoke` passes on the synthesized netlist with the ECP5 simulation cells (68 of 68
  checks, `make netlist-smoke`), and the four-state Icarus run shows no unknown value
  in 46,457 values of the control outputs over 226 µs after reset (`make four-state`).
- Every SDRAM pin and the bridge data, byte-enable, strobe and enable pins use their
  I/O registers (121 SDRAM and 58 bridge I/O flops, 32 IDDRX2F, on seed 1 at commit
  1adff31), and the check of the
  routed design fails five bad netlists (`make io-registers-check`,
  `runs/2026-12-22-io-registers-pnr`). The budgets from the routed connections give
  695 ps of LVDS margin, 1.9 / 3.2 ns SDRAM write setup and hold, 3.9 / 1.6 ns read, and
  1.8 / 0.4 ns bridge input and 3.4 ns bridge output setup, with the assumed board
  figures marked (doc/budgets.rst).
- Place and route of the whole design at commit 8201ef4 (`runs/2026-12-23-final-pnr`):
  all four seeds finish routing and meet every clock with no hold violation, so the
  committed seed 1 and three others meet timing. The core clock reaches 57.2 to 61.2 MHz
  against 50, the group clocks 197.8 to 215.5 against 150, the host clock 101.0 to
  112.5 and the SDRAM clock 122.8 to 131.5 against 100, and all 27 crossings of seed 1
  meet their bounds. The floorplan binds the trace RAMs to the bottom rows, each elastic
  buffer RAM beside its group's pins and the bridge adapter's logic under its pins
  (specification, section on the floorplan). Seed 1 uses 46,336 LUTs (55 %), 33,305
  flip-flops (39 %) and 120 block RAMs (57 %) against the estimates of 53,500 LUTs and
  124 RAMs; the deletion and deskew controller takes 7,173 LUTs against its estimate of
  3,000.
- The protocol models under `make model` at commit 2638000 (3 threads): the deletion
  pipeline, which follows the deletion controller's RTL register by register, passes run
  kinds 0, 1, 2 and 4 (10,537,488 states in 240 s, 500,268 in 19 s, 8,025,969 in 238 s,
  which closes case DP7, and 35,812 in 1 s, in which only a vote's win lets the lanes
  in), the lane join protocol passes (3,843,260 states, 83 s) and the record ring passes
  (641,707 states, 3 s). Every planted fault copy of `run_models.sh faults` fails as
  planted, the no-vote copy among them.
- Planted faults: 16 rows in `tests/mutations.tsv`. M2, M5 and M10 are proven
  equivalent, and the other 13 are caught (`.ci/run` at commit 7581bf3).
- Out of context at commit a709520: the bridge adapter reaches 162.1 and 166.2 MHz on
  seeds 1 and 2 against 133, the record store 144.3 MHz core, 153.8 SDRAM and 180.7
  host, and the elastic buffer 284.1 and 184.6 MHz (`runs/2026-12-22-shared-fifo-ooc`).
  The deletion controller with the vote reaches 74.3 MHz against 67 (`make
  ooc-deletion_controller` at commit df60e97, seed 1, no run record).

### Open (known issues)

- The vote rule leaves four review cases open, each a listed miss in
  `tests/cases/tb_known_misses.txt` (review rows Y2, Y3, Y5 and Y6). Three groups that
  pause together are counted as only two for a few cycles, so the pair rule makes the
  fourth group the anchor and the three leave as late (`tb_ry2_*`), and they then stay
  out of sync because they rejoin marked late and are not counted (`tb_ry3_*`). Votes
  are compared after wrapping at half a pattern period, so two returning groups 16
  words apart can vote +60 and -52 and never agree (`tb_ry5_*`). A tie of two groups
  against two with no counted group on the returning side keeps the late pair's
  reference, and the on-time pair stays out (`tb_ry6_*`), as the specification states.
  The pins in each of these cases lie outside the specification's skew limit.
- The senior-pair fix of review row Y7 holds at the base seeds of its scenarios only:
  `tb_ry11_alias_pair_after_pause` fails at seed offset 1000 (the pair aligned one
  period over leaves words the checker cannot place) and `tb_ry12_alias_pair_pause_before`
  at 2000 (the on-time groups stay out, as in finding X1). Both are listed misses whose
  cause is not analysed.
- The relock budget of the vote path is 100.38 µs on paper at L = 512 against the
  requirement's 100 µs (specification, section on the relock budget). It closes only
  with block lock within its measured 22.1 µs instead of its 30 µs budget row; the
  worst relock measured in the scenarios is 29.4 µs.
- `make model` fails, because the deletion pipeline's run kind 3 (a late lane out, then
  one or both other groups stop) reaches about 12.1 million states in its 300 s limit
  without an error and without completing. Case DP8 (review row Y9) is not seen with the
  rule as built, and an argument from the RTL's pipeline says it cannot occur, but it
  is not proven. The model takes one of two tied highest groups where the RTL takes the
  lowest-numbered, cannot show the one-cycle lone anchor of group 0 after a cycle
  without group levels, and shares one refusal offset between lanes as the RTL does
  without modelling two refusals in one cycle. The specification's vote text differs
  from the RTL in five details that the model follows from the RTL (the vote is taken
  against the next cycle's anchor, a win blocks the next for 3 cycles, a vote is
  cleared while its group is counted, the lone anchor uses last cycle's highest group,
  and stand-in levels count as groups) (doc/protocol_models.rst).
- The convergence check cannot see an on-time pair refused in a tie of two against
  two, counts a run as outside the specification when one group's own lanes spread
  past 16 words or a clock is stopped at the end, and takes t0 after the late group's
  own pauses. With 64 symbols of skew and SKP lengths changed per lane the content
  skew passes the check's 16 words, so `tb_full16` and the long lane run at 64 symbols
  are not judged; `make lanes-long` uses 40 symbols.
- The join monitor of the testbench accepts a join when the rule held in any of the
  last six cycles within four words, and it takes the vote's win and the senior pair
  from the controller, so those two decisions are checked by the scenario outcomes
  only.
- The host clock's critical path from the bridge adapter's transmit queue through the
  `usb_txe_n` logic into the data pins' output registers is 13 LUT levels, and it meets
  100 MHz only with the adapter's logic held under its pins; seed 3 has 1 % of margin
  there (`runs/2026-12-23-final-pnr`). The bridge region and the elastic buffer sites
  are not checked on the routed design, only the trace sites.
- The bridge flags `usb_txe_n` and `usb_rxf_n` miss their input budgets at 100 MHz
  (-7.0 ns and about -0.24 ns, `runs/2026-12-22-io-registers-pnr`) because the adapter
  acts on `usb_txe_n` in the cycle in which it samples it and gates `usb_rxf_n` before
  registering it. `usb_rxf_n` is now captured at its pad, which closes its budget (setup
  1.79 ns and hold 0.43 ns from the timing database, not from a routed run). Registering
  `usb_txe_n` as well keeps the word order only if the bridge holds TXE# high for two
  edges or more once it raises it, or at half rate (100 MB/s against 140), and the
  testbench's bridge model raises it for single edges.
- nextpnr gives the global clock network no delay, so the budgets take 0 to 1.0 ns for
  it (assumed), and the bridge's minimum clock-to-output (1.0 ns) and input hold (0 ns)
  are assumed. The PLL feedback is routed from the PLL output, not after the global
  clock network, so the clock tree delay is not removed as `cell_pll` states.
- Hold is checked on every seed from nextpnr's own analysis of same-clock register
  paths. Pin paths, the IDDRX2F inputs and every crossing between clocks are outside
  that analysis (doc/verification.rst).
- The design sustains SKP sets no more often than every 128 blocks per lane; PCIe and
  the replay board send them every 370 to 375 blocks.
- A core reset, and so a PLL 1 lock loss, clears the lanes' copies of the alignment
  block, STREAM and every PAIR_DELAY, so the host must write pattern words 0 to 3 and
  those registers again. A PLL 0 lock loss drops the stored records without counting
  them, because RECORDS_DROP and ERROR_FLAGS are reset with the SDRAM domain. The
  SDRAM pins keep their last values while PLL 0's output is stopped. ARM and TRIGGER
  in one register write never accept the trigger. The parameter STOP_CYCLES of the
  reset controller has no effect in either front-end cell. A lane taken out of the
  mask by its group's reset leaves one cycle after its buffer's read side is reset,
  which stalls the other lanes for that cycle (doc/handoff.rst, doc/interface.rst).
  These outcomes are read from the RTL and have no scenario.
- A host-domain soft reset waits for the host to read its acknowledge, without a time
  limit. A trace in REFILL waits for P output words without a time limit, so while RUN
  is clear it rejects every trigger and shows BUSY. The SDRAM reset race between 67 and
  187 ns after a record's last word could not be reached at the pins.
- The record checks take the trigger entry index and timestamp from the device, as
  review case R4's fix states; a CRC over the whole record is not phase independent.
- Release checks: the netlist smoke test runs only `tb_smoke`, on a netlist that keeps
  the probed nets by name (74 LUTs more than `make synth`), with stand-ins for seven
  ECP5 primitives that copy the behavioral cells; the four-state run enables four lanes
  with the assertions compiled out and ends before the record is read back; coverage is
  line coverage only, and 17 reachable lines are not reached.
- CI runs the lane scenarios at two extra seeds and the record scenarios at one. The
  sweep of 20 and three seeds runs only in `make release`, and it was last run at
  commit 657ff5f (1,140 of 1,163 runs, every failure listed).
