# Group-clock paths of the assembled lane path, commits 6e0434b to 9fde025

The assembled lane path missed its 200 MHz out-of-context target on the group clocks
(170.3 to 190.3 MHz in `runs/2026-12-21-out-of-context`). Each run below is
`make ooc-UNIT OOC_SEED=N` from a clean export of the named commit (nextpnr-ecp5 0.11.1,
`--placer static`, one thread, seeds 1 and 2 side by side). Commit 6e0434b only adds the
seed option to `scripts/ooc.sh`, so its RTL is the starting point.

## Cause

Two loops set the limit. In the receiver, the frame position was updated through a step
select, a 9-bit carry chain, a wrap table for negative sums and the SKP-jump select,
all in one cycle, and the step select began at the win, move and return flags. In the
elastic buffer, the full flag compared two 10-bit write pointers with the read pointer
and picked one with the write enable, five LUT levels from the pointer flops. Alone the
units pass, but shared with fifteen other lanes their routing grows by about 1 ns.

```
Info:   clk-to-q  0.40  0.40 Source win_select_..._TRELLIS_FF_Q_2.Q
Info:      logic  0.33  2.96 Source check_LUT4_Z_C_CCU2C_A1_COUT_CCU2C_CIN$CCU2_COMB0.F
Info:      setup  0.00  4.56 Source check_LUT4_Z_C_CCU2C_A1_A0_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 219.20 MHz (PASS at 200.00 MHz)      (receiver alone, 6e0434b)
Info:   clk-to-q  0.40  0.40 Source u_ram.wr_en_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  4.05 Source u_ram.wr_en_LUT4_Z_C_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'wr_clk': 246.85 MHz (PASS at 200.00 MHz)   (buffer alone, 6e0434b)
```

## Fix

The receiver's ports keep their cycle timing, so the reference model and the
specification's decision cycles and restart distances (64 and 15 bits) are unchanged.

- The step and the step plus 130 are registered, and two carry chains side by side give
  the sum and the wrapped sum, so only a select follows them. A win or a move enters the
  step one cycle after its flag, because no check falls in that cycle. A return adds one
  through the carry input. The SKP jump is a flop (commit 888e9d2).
- A candidate one valid header short of a win is registered from the counts of the
  cycle before (a7a6f68). Two assertions check this flag and the late move step in every
  simulation.
- The decode stage registers flags of the symbol index, classifies both symbol
  positions before the header select and writes the SKP decision in its symbol-3 form
  (7f85a8e, 9fde025).
- The elastic buffer compares its three reachable write pointers with the read pointer
  one cycle ahead and the full flag picks the result. Full is taken against the read
  pointer of two cycles before, which can only hold it high one cycle longer than
  before and never lets a write through early (888e9d2).

A lockstep simulation of the original and the new receiver on ten streams of 96,000
to 143,000 cycles each, built by the reference model with SKP-driven hunts, error bursts
at up to 1e-2 and random stretches, gave identical words, lock, hunt state and checks.
It was run outside the repository and is not committed.

One step did not help. Encoding the registered winners in the cycle of the win (7f85a8e)
put the priority encoder in front of the parse-offset adder, and seed 2 fell to 167.5 to
181 MHz on paths of 5.5 to 6.0 ns. Commit 9fde025 encodes them in the evaluation cycle
again.

## Results

The following table gives the routed results in MHz. The first lane-path column is the
run of the earlier record (commit 436069f, nextpnr's default seed and threads), whose
synthesized netlist is that of 6e0434b because the two differ only in simulation code.
On a loaded machine the reruns of 6e0434b were stopped after 140 and 94 minutes of
routing with 603 and 2,515 arcs left, and seed 2 of 9fde025 after 35 minutes with 1,247
arcs left, so those columns have no result.

| Unit | Clock | Target | 436069f | 6e0434b s1 | 6e0434b s2 | a7a6f68 s2 | 9fde025 s1 | 9fde025 s2 |
|---|---|---|---|---|---|---|---|---|
| lane_receiver | group | 200 | | 219.2 | 239.4 | | 250.9 | 251.8 |
| elastic_buffer | write | 200 | | 246.9 | 256.9 | | 281.8 | 305.5 |
| elastic_buffer | read | 67 | | 180.7 | 183.2 | | 181.9 | 183.3 |
| lane_path | group 0 | 200 | 178.2 | stopped | stopped | 213.5 | 218.4 | stopped |
| lane_path | group 1 | 200 | 170.3 | stopped | stopped | 198.6 | 219.5 | stopped |
| lane_path | group 2 | 200 | 190.3 | stopped | stopped | 188.6 | 209.5 | stopped |
| lane_path | group 3 | 200 | 178.1 | stopped | stopped | 206.7 | 201.5 | stopped |
| lane_path | core | 67 | 70.2 | stopped | stopped | 75.4 | 74.3 | stopped |

The elastic-buffer figures after the fix come from commit 888e9d2, whose buffer RTL is
that of 9fde025. Every finished log of the table shows no hold violation
(`scripts/pnr_summary.py --hold`).

At 9fde025 on seed 1 every group clock meets 200 MHz. The worst group path is now the
receiver's VERIFY and LOCKED header accounting, which enables `block_emit` from the
header counters (4.96 ns on group 3), followed by the decode stage (4.55 to 4.77 ns).

```
Info: Critical path report for clock 'group_clk[3]' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_lane[15].u_receiver.block_emit_..._TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.96 Source g_lane[15].u_receiver.block_emit_..._TRELLIS_FF_CE.CE
Info: 1.29 ns logic, 3.67 ns routing
Info: Max frequency for clock 'group_clk[3]': 201.45 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'group_clk[2]': 209.51 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'group_clk[1]': 219.54 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'group_clk[0]': 218.44 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock     'core_clk': 74.26 MHz (PASS at 67.00 MHz)
```

Checks at 9fde025: `make tb-all` passes 18 of 18 scenarios with the receiver's
assertions active, `make model-test` passes 82 tests, and the planted faults give six
caught and M2 proven equivalent. `make tb-seeds` passed 360 of 360 runs during the work;
its first runs used the receiver of a7a6f68 and the rest that of 7f85a8e, whose decode
stage is that of 9fde025.

## Not done or not checked

- Only seed 1 of the assembled lane path has a routed result after the fix. Seed 2 of
  a7a6f68, which has the frame-position, buffer and ready-flag changes but not the
  decode stage, routed to 188.6 to 213.5 MHz with the decode stage as its worst path.
- Group 3 on seed 1 passes by 0.07 ns, so the margin is thin. The header accounting
  that enables `block_emit` is the next path to shorten.
- The full device was not placed and routed with these commits.
- The lockstep comparison of the receivers is not part of the repository.
