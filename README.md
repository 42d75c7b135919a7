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
| runs/ | records of the full-size implementation runs |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL, runs the reference model's unit tests, plays the SDRAM model's good
and bad command sequences (`tests/cases/sdram_*.txt`), runs every pin-level scenario
in `tests/cases/tb_*.json` under Verilator against the reference model (once, then the
lane scenarios at 20 other seeds and the record scenarios at three), compares the
records of the phase pair, checks the pin plan and pin table against the Trellis
package database, checks that the place-and-route summary fails on bad logs,
synthesizes the whole design with `synth_ecp5`, checks the memory primitives, packs
the design for the device, and plants the faults of `tests/mutations.tsv`, each of
which a check must catch.

Other targets:

| Target | Action |
|---|---|
| `make model` | runs the Rumur protocol models (outside CI) |
| `make tb-case CASE=tb_smoke` | one pin-level scenario |
| `make synth` | synthesis of the whole design |
| `make pnr SEED=1` | full place and route on the device |
| `make pnr-seeds` | place and route with seeds 1 to 4 side by side, clocks and hold per seed |
| `make pnr-summary-check` | the seed summary must fail each bad log in `tests/cases` (in `make test`) |
| `make bitstream` | packs the routed design into a bitstream |
| `make ooc-UNIT`, `make ooc-all` | out-of-context timing of one unit, or of every unit |
| `make tb-all`, `make tb-seeds` | every scenario, and every scenario at other seeds |
| `make tb-phase-pair` | the records of one traffic at two sets of clock phases must agree |
| `make sdram-model-test` | the SDRAM model against its good and bad command sequences |
| `make rates` | the 20 ms record rate scenario, 140 MB/s in and out of the SDRAM (outside CI) |
| `make mutants` | plants each fault of `tests/mutations.tsv` and runs its check |
| `make relock-histogram` | block-lock and relock time distribution from the model |
| `make release` | every result from a clean checkout: `test`, four seeds, the models, the histogram, the rates |

Tools: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database,
Verilator 5, Python 3 with pytest. `.ci/run` installs the Debian packages it needs and
fails if a tool of the machine image is missing.

## Status

The figures below come from `make test` at commit 6f3313c (scenarios, seeded runs,
model tests, checks and planted faults; 9.5 minutes in a clean clone), from the place
and route of commit 436069f recorded in `runs/2026-12-21-second-pnr` (the first run,
at 198b8de, is in `runs/2026-12-21-first-pnr`), and from the out-of-context runs in
`runs/2026-12-21-out-of-context`.

### Met

- All 16 lanes align and match the model word for word at the pins, with SKP lengths
  changed independently on every lane, 64 symbols of skew, ±100 ppm drift and random
  bit errors (`tb_full16`). Counters read over the bridge equal the model's.
- A group clock lost mid-block leaves the other twelve lanes aligned, and its lanes
  relock and rejoin within 100 µs: 10.2 to 20.8 µs after the clock returns in every
  pin-level scenario, at error rates up to 1e-4 (`tb_clock_loss`, `tb_r7_*`,
  `tb_r8_three_stops`, `tb_r10_relock_errors`). The relock budget totals 67.0 µs.
- 18 of 18 pin-level scenarios pass, and so do all 360 runs of them at 20 other seeds.
  82 model unit tests pass. The lint, pin-plan, pin-table, memory-primitive and
  crossing checks pass, and each is seen to fail on a bad input.
- Planted faults: 7 rows. Six are caught, and M2 is proven equivalent at the ports of
  its module on every run, so it stays listed and M7 was drawn (`tests/mutations.tsv`).
- Place and route on the LFE5U-85F-8BG554: every clock met on all four seeds (core
  69.8 to 72.5 MHz against 50, groups 160.9 to 183.9 against 150, host 160.9 to 171.1
  against 100). Every routed crossing meets its bound. 32,645 logic cells (39 %),
  25,495 flip-flops (30 %), 48 block RAMs (23 %).
- Out of context every unit is at least a third faster than its clock.
- Both protocol models pass under `make model`: the deletion pipeline (13,383,540
  states, 41 s) and the lane join protocol (3,843,260 states, 61 s), on 15 threads.

### Open (known issues)

- Trace, trigger and record builder, SDRAM controller and record streaming are not
  built. Their formats, rules and tests are specified; the review findings R1 to R4 and
  S4 wait for them, and BUSY and WARNING-OVERFLOW cannot assert yet.
- Hold is checked on every seed by `scripts/pnr_summary.py` from nextpnr's own hold
  analysis of same-clock paths, but no full place and route has run with the check
  yet, so no hold result is recorded. Pin paths and crossings are outside that
  analysis (doc/verification.rst, place-and-route timing).
- The LVDS, SDRAM and bridge I/O budgets rest on assumed figures and are not timed by
  the tools.
- Every SKP word deleted by a lane holding a backlog costs one forwarding cycle on all
  lanes, so the design sustains SKP sets no more often than every 128 blocks per lane.
  A data-only look-ahead in the buffer read side would remove this limit.
- Pauses of a group shorter than the 32-cycle starvation limit are bounded by the
  lateness rule (protocol model counterexample DP4), but no pin-level pause scenario
  (MC4) runs yet.
- A returning lane joins within four words of the fullest receiving lane. If its own
  content trails that lane's by more than 20 words of fill, and it sits at the late
  edge of the 64-symbol skew, it lands outside the 32-word alignment window and stays
  out of sync. The ordinary fill difference budget allows 24 words of such trailing;
  the pin-level scenarios reach 16 words between receiving lanes.
- Planted fault M1 (the arrival starvation test made to need the no-data backstop as
  well) survives `tb-all` since the lateness rule, so `make mutants` fails on it. A
  stopped lane then leaves by the lateness rule instead, up to about 13 cycles later
  (32 words at 0.74 words per cycle is 44 cycles against the 32-cycle limit), and no
  pin-level check bounds the stall that closely. The deletion pipeline model checks
  that bound ("stopped lane leaves in time"), but planted faults are judged by `tb-all`
  alone. A scenario check on MC1's leave time would catch it.
- The protocol models allow one fault per run; two-fault runs did not finish within
  five minutes, so cases such as a core reset during a group's restart are unchecked.
- Counterexamples MC3, MC4, MC5, MC7, MC8 and MC9 of the models are not yet pin-level
  scenarios, and MC6 is one only for reads.
- A host-domain soft reset can lose its own write acknowledge when the bridge cannot
  send it within about 150 ns.
- Release checks not yet run: full-length Verilator runs at the stated rates, line
  coverage, the smoke test on the synthesized netlist, and a four-state Icarus run of
  the whole design.
- The assembled lane path out of context meets its 200 MHz group-clock target on seed 1
  after the receiver's frame position and decode stage and the buffer's full flag were
  pipelined (201.5 to 219.5 MHz at commit 9fde025, `runs/2026-12-21-group-clock-pipelining`),
  with 0.07 ns to spare on group 3. Seed 2 did not finish routing. The full device has
  not been placed and routed with these commits; before them it met 150 MHz on all seeds.
