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

It lints the RTL, runs the reference model's unit tests, plays the SDRAM model's good
and bad command sequences (`tests/cases/sdram_*.txt`), runs every pin-level scenario
in `tests/cases/tb_*.json` under Verilator against the reference model (once, then the
lane scenarios at two other seeds and the record scenarios at one), compares the
records of the phase pair, checks the pin plan and pin table against the Trellis
package database, checks that the place-and-route summary fails on bad logs,
synthesizes the whole design with `synth_ecp5`, checks the memory primitives, packs
the design for the device, and plants the faults of `tests/mutations.tsv`, each of
which a check must catch or a proof must show equivalent. The model tests, pin checks,
synthesis and packing run beside the testbench chain, and each step's output is
printed whole when the step ends. `TB_JOBS` sets how many scenarios run at once (12
unless set, and the number of cores less three in `.ci/run`). The planted faults take
the clean design's results from `make tb-all`, run side by side, and each stops at its
first caught failure. The full seed sweep (20 seeds of the lane scenarios, three of the
record scenarios) runs in `make release`.

`make test` took 13 min 47 s in a clean clone with an empty HOME at commit 631c9b4,
with `TB_JOBS=3` on a machine shared with other runs. The following table gives the
steps of its two chains.

| Chain | Steps | Ends after | Own time |
|---|---|---|---|
| design | model tests | 76 s | 76 s |
| design | pins, synthesis, memory check, packing | 251 s | 175 s |
| testbench | lint, SDRAM model, `tb-all` (75 scenarios), phase pair | 231 s | 231 s |
| testbench | `tb-seeds` (129 runs) | 533 s | 302 s |
| testbench | `mutants-check` | 542 s | 9 s |
| testbench | `mutants` (16 rows) | 827 s | 285 s |

The whole `.ci/run`, with its package installation and `TB_JOBS=12`, took 6 min 24 s
in a clean clone with an empty HOME at commit cb168f5, while place and route ran beside
it.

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

The figures below name their run. The pin-level figures come from `make tb-all` and
`make tb-seeds` at commit fdd6879 and from a clean-clone run of `.ci/run` at commit
b086c5f (planted faults), and a clean-clone run at commit c0f9484 gave the same counts
(67 of 75 scenarios, 996 of 1,157 seeded runs, 13 faults caught and M2 equivalent);
the place-and-route figures from
`runs/2026-12-22-lateness-pnr`; the rates from `runs/2026-12-21-record-rates`; the
out-of-context figures from the runs/ records of each unit.

### Met

- All 16 lanes align and match the model word for word at the pins, with SKP lengths
  changed independently on every lane, 64 symbols of skew, ±100 ppm drift and random
  bit errors (`tb_full16`). Counters read over the bridge equal the model's.
- A group clock lost mid-block leaves the other twelve lanes aligned, and its lanes
  relock and rejoin within 100 µs (10.2 to 20.8 µs after the clock returns in the
  clock-loss scenarios, at error rates up to 1e-4, and at most 72.6 µs where a late
  group holds the others back, `tb_v1_outliers_capture`).
- Every record read at the bridge pins equals the model's prediction word for word,
  CRC included, in aligned and raw mode: every trigger source, triggers rejected
  during the drain, raw records on every N-th trigger, the 1,800-entry record with its
  truncation flag and a lost clock in the window, the ring full with BUSY and then
  freed, WARNING-OVERFLOW at its level, the state table's priority, resets of the core,
  SDRAM, host and a group domain alone in mid-record with an access at the first cycle
  after each, and review cases R1 to R4, R9 and S4 (`tb_trace_*`, `tb_bridge_framing`).
- An aligned window whose output words stop (RUN cleared, or all four group clocks
  lost) closes 256 core cycles after its last entry and drains with the closed flag,
  so every accepted trigger gives its record. Four closed records, one of them with no
  payload, equal the model's byte for byte at the base seed and three seed offsets
  (`tb_trace_run_cleared`, `tb_trace_clocks_lost`, `make tb-all` and the record seeds
  of `make tb-seeds` at commit 4d25b53).
- 140 MB/s of record writes and 140 MB/s of host reads at once: 141.7 and 141.8 MB/s
  over 20.6 ms, SDRAM busy 74.1 %, 2,571 refreshes, no lost or rejected record and no
  SDRAM model violation (`make rates` at commit 0206372). `tb_rates_short` checks the
  same in CI.
- Repeated group pauses shorter than the starvation limit no longer let the other
  lanes' backlog grow: a lane whose level (fill plus deskew delay) falls more than 40
  words below the anchor, the second highest group level, leaves the mask, and a
  returning lane joins at the anchor less W, so its offset does not inherit a late
  group's lateness. Thirty pauses of 10 to 28 core cycles on one group and on two
  groups at once keep the healthy lanes at 89 and 87 words against the bound of 243,
  with the other lanes in sync and every counter equal to the model's
  (`tb_mc4_short_pauses*`), and the same in the initial window (87 and 89 words,
  `tb_u2_*`). The rule was reviewed by concrete cases in four rounds (review rows T,
  U, V, W and X), and every review case within the specification's skew passes,
  including a ratchet of rejoins (`tb_w2_band_ratchet_in_skew`).
- 69 of 77 pin-level scenarios pass at commit 4d25b53 (67 of 75 at commit fdd6879);
  the eight others are listed misses (below). The review cases T1 and T2 of the withdrawn deletion rule pass. The
  SDRAM model fails each of its 27 bad command sequences with its own violation. The
  lint, pin-plan, pin-table, memory-primitive, crossing, hold-summary and
  scenario-summary checks pass, and each is seen to fail on a bad input.
- The protocol models under `make model` at commit e23ca00 (5 verifier threads): the
  deletion pipeline with the level rule passes its fault run (8,416,586 states, 114 s)
  and its run of repeated pauses (534,149 states, 11 s, healthy fill within its bound,
  the paused lane out as late), the lane join protocol passes (3,843,260 states, 90 s)
  and the record ring passes (641,707 states, 3 s). The pause run with a later stop of
  another input fails (below).
- Out of context the assembled lane path meets 200 MHz on every group clock and 67 MHz
  on the core clock on seed 1 after the receiver and buffer write side were pipelined
  (201.5 to 219.5 MHz, `runs/2026-12-21-group-clock-pipelining`). The trace unit
  reaches 119.2 to 127.8 MHz against 67 (`make ooc-trace_unit`, seeds 1 to 3, commit
  83e9163; no run record), the record store 140.9 to 154.6 MHz on its SDRAM clock
  against 133 (`runs/2026-12-21-sdram-clock`), and the bridge adapter 159.0 to
  167.5 MHz against 133 (`runs/2026-12-21-bridge-stream-ooc`), 150.4 and 156.6 MHz
  after the stream flush (commit 27c78fb, no run record).
- Planted faults: 16 rows in `tests/mutations.tsv`. M2, M5 and M10 are proven
  equivalent on every run, and the other 13 are caught (clean-clone run of `make test`
  at commit 631c9b4).
- Place and route of the whole design on the LFE5U-85F-8BG554 at commit fdd6879
  (`runs/2026-12-22-lateness-pnr`): seed 1, now the committed seed, meets every clock
  with no hold violation (core 64.0 MHz against 50, groups 180.5 to 192.6 against 150,
  SDRAM 113.3 and host 118.4 against 100), and every routed crossing meets its bound.
  42,702 logic cells (51 %), 32,493 flip-flops (38 %) and 120 block RAMs (57 %),
  against the estimates of 53,500 LUTs and 124 RAMs. The previous RTL met every clock
  on seeds 2, 3 and 4 at commit 144d7c8 (`runs/2026-12-21-final-pnr`).

### Open (known issues)

- The convergence check (every enabled lane in sync 100 µs after the pins return within
  the specification) judged 36 of 77 scenarios and 51 of 131 seeded runs in the
  clean-clone CI run at commit 082b84d, all passing. The other runs end with the pins
  outside the specification (skew spread past 64 symbols with per-lane SKP changes or
  drift, a group left late by pauses, a core reset at the end), which the check reports
  as such. The scenarios of the open findings below are all in that set, so the check
  does not yet guard the deletion rule; scenarios of those findings within the
  specification are still to be written.
- The lateness rule leaves open cases in which a group lies beyond the skew limit while
  other groups are lost (review findings V2, X1, X2, X3, X4, X5 and X7 in
  doc/design_review.rst): a late group left alone or with one other group can hold the
  reference so that the returning groups are refused, a late group that leaves just
  before the others are lost can make a new reference alone, two groups aligned one
  pattern period over can set the anchor, and a lone group draining its backlog can
  leave for a few microseconds. Their scenarios (`tb_v2_*`, `tb_x1_*` to `tb_x4_*`,
  `tb_x7_*`, `tb_x8_*`, and `tb_w4_late_group_left_alone` and `tb_x6_*` at 11 of 20
  seeds) are listed misses in `tests/cases/tb_known_misses.txt`, and so is
  `tb_v4_alias_swing`, whose case the generator refuses as too close to the window
  edge. Three groups that fall
  behind together are bounded only by the 96-word limit below the highest level.
  Three seeds of `tb_mc6_reset_access` are listed because the generator refuses their
  pattern writes.
- `make model` fails on the deletion pipeline's run kind 2 (3,005,409 states, 44 s):
  with two groups counted a late lane is its own anchor, and a returning lane joins at
  its target outside the window (protocol model case DP7, review finding X3). The
  model leaves out SKP sets longer than two words, pauses after the stop, and lanes
  sharing a group (doc/protocol_models.rst).
- The join monitor of the testbench accepts a join when the rule held in any of the
  last six cycles within four words, because the controller decides on levels three
  cycles old.
- The seed-2 out-of-context run of the lane path after the pipelining did not finish
  routing, so the 200 MHz group-clock figure stands on one seed, with 0.07 ns to spare
  on group 3.
- Place and route at commit fdd6879 meets every clock on the committed seed only, so
  the release requirement of one more seed is not met: seeds 2 and 4 miss group clock
  3 (148.5 and 143.4 MHz against 150; the receiver's SKP decision in lane 11 and the
  group 3 reset synchronizer's fanout into lane 14, both placement), and seed 3 did
  not finish routing in 61 minutes. Seed 1 did not finish in either earlier full run
  with the record path, and seed 2 was the committed seed until this run. The core
  clock fell from about 71 MHz to 61.2 to 64.0 MHz with the lateness logic
  (`runs/2026-12-22-lateness-pnr`). The router's heat maps at commit c0f9484 put the
  congestion at the lane hub left of the centre, crossed by the trace buffer's paths
  (its RAMs were placed in the middle rows) and by the core reset (15,860 loads) on
  general routing; a first floorplan did not legalise and is not applied
  (`runs/2026-12-22-congestion-diagnosis`).
- Hold is checked on every seed from nextpnr's own analysis of same-clock register
  paths. Pin paths, the IDDRX2F inputs and every crossing between clocks are outside
  that analysis (doc/verification.rst).
- The LVDS, SDRAM and bridge I/O budgets rest on assumed figures and are not timed by
  the tools. The SDRAM DQM lines and the data output enable leave fabric flops, not I/O
  registers, because synthesis merges their identical flops. The SDRAM read data are
  captured by fabric flops too: nextpnr packed the command, address and write-data
  flops and the clock's output DDR cell into the I/O cells, but not the input flops of
  the bidirectional data pads (`runs/2026-12-21-final-pnr`), so the read budget's input
  register figure does not hold on the board as built.
- The design sustains SKP sets no more often than every 128 blocks per lane; PCIe and
  the replay board send them every 370 to 375 blocks.
- Record-path races, specified and not covered by a scenario: a reservation within
  about three core cycles of a core reset may not be counted, and a record whose last
  word left the pins within about 100 ns of an SDRAM reset may be counted as dropped.
  A host-domain soft reset waits for the host to read its acknowledge, without a time
  limit. A trace in REFILL waits for P output words without a time limit, so while RUN
  is clear it rejects every trigger and shows BUSY.
- The record checks take the trigger entry index and timestamp from the device, as
  review case R4's fix states; a CRC over the whole record is not phase independent.
- CI runs the lane scenarios at two extra seeds and the record scenarios at one. The
  sweep of 20 and three seeds runs only in `make release`. The protocol models allow
  one fault per run.
- Release checks not yet run: line coverage, the smoke test on the synthesized netlist,
  and a four-state Icarus run of the whole design.
