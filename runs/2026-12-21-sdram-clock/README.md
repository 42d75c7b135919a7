# SDRAM clock timing, commit aa41f0a

The first full place and route with the record store (sources of commit 0fbdb87) missed
the 100 MHz SDRAM clock on three of four seeds. This run record gives the cause, the
changes to the record path and the figures before and after. All runs used
nextpnr-ecp5 0.11.1 with `--placer static`, one thread per run.

## Cause

Seeds 2 and 3 finished routing, and their worst SDRAM-clock paths are the same loop. The
controller's write-burst state (`pop_word`, `burst_write`, the `write_offset == 0` test
of the record pop) decided the pop of the record crossing combinationally. The pop went
through the FIFO's look-ahead queue (`pop_head`), the empty test against the Gray write
pointer and the read issue into the block RAM's clock enable. The controller is placed
next to the SDRAM pins in the top bank (x 96 to 109) and the FIFO RAM at x 46 to 65, so
the path carried two routes of 1.0 to 1.7 ns besides its nine or ten LUTs.

```
seed 2  9.68 ns  write_offset -> write_two_slots CE logic -> (107,19)->(77,15) 1.70 ns -> pop_head -> issue -> u_ram CEB
seed 3 10.20 ns  command/burst state -> pop_word -> (96,16)->(68,17) 1.72 ns -> pop_head -> issue -> u_ram CEB
                 2.27 ns logic, 7.93 ns routing
```

Seeds 1 and 4 did not finish routing (their logs stop in the router after about
1,030 s, with 85,000 and 28,000 wires still overused), so they have no critical-path
report. Their figures in the table are the estimates after placement, and their worst
paths were not identified. The host clock of seed 2 had the same structure on the
stream crossing (bridge `take` into the FIFO's `pop_head`, `issue` and the RAM clock
enable, 8.34 ns).

Out of context the record store reached 141.6 to 148.0 MHz. There the worst paths run
inside the controller, from the arbitration (`start_read`) and the commit decision
(`state == S_IDLE`) into the adders of the ring counts.

## Fix

The crossing FIFO, which both the record and the stream crossing use, gained a
three-word output queue of registers. The reader pops only this queue. The take from
the look-ahead queue at the RAM is a register, decided one cycle ahead without the pop,
so no combinational path runs from the reader back to the RAM side. The queue sustains
one word per cycle once it holds one word and one arrives. The available-word count is
the registered RAM-side count, taken against the take of the cycle, plus the queue
count. It lags the write pointer by one cycle and can only understate.

Three changes inside the controller shorten the paths that this exposed.

- A flag `write_at_start` replaces the 17-bit `write_offset == 0` test in the record pop
  and in the write readiness.
- The readable count is decremented one cycle after the read that ends a record
  (`read_end_taken`), and the next slot-table lookup waits for it, so the arbitration is
  no longer an adder operand.
- The commit is a register (`commit_due`), set with the end of the burst or discard
  that took the record's last word, so the ring counters no longer wait for the state
  decode.

Two simulation checks in the controller guard the changes. A write-burst beat without
a record word and a `commit_due` that differs from a completed record in S_IDLE stop
the simulation with `$error`. Each was seen to fail once on a deliberately broken copy
of the tree (a take threshold of two words, and a `commit_due` without its
`write_complete` term), both with `scripts/run_case.sh trace_external`.

The SDRAM and bridge pins see the same bursts, data and order as before, and only the
cycles at which they occur can move. The record words reach the controller, and the
stream words the bridge, one or two cycles later. The available count and the
slot-table lookup of the next record to read each follow one cycle later. No rule of
the specification's SDRAM ring or record-path reset changes, because the output queue
belongs to the read half of its crossing and is reset with it.

## Results

The following table gives the routed SDRAM-clock figures out of context
(`OOC_SEED=N make ooc-record_store`, target 133 MHz) for the commits of this work.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 0fbdb87 | before | 141.6 | 145.4 | 148.0 |
| 2dd8c27 | output queue | 153.6 | 150.5 | 123.9 |
| 0ce12c0 | readable count, `write_at_start` | 138.0 | 135.2 | 153.7 |
| 98ffa73 | registered commit | 153.7 | 157.7 | 152.6 |
| aa41f0a | available count from the take | 154.6 | 150.3 | 140.9 |

The host clock of the record store stays at 158.9 to 187.3 MHz and its core clock at
131.6 to 152.5 MHz over these runs. At aa41f0a the worst paths are inside the controller:
the read-beat token into the capture delay line (seed 3, 7.10 ns, six LUTs) and the
freeing test `stored_records != 0` into the stored-record adder (seed 2, 6.65 ns).

The following table gives the full device (`make synth`, then `make pnr SEED=N`, seeds 2
and 3 side by side) in MHz. Figures in brackets are estimates after placement of runs
that did not finish routing.

| Clock | Target | 0fbdb87 s1 | 0fbdb87 s2 | 0fbdb87 s3 | 0fbdb87 s4 | 0ce12c0 s2 | 0ce12c0 s3 | aa41f0a s2 | aa41f0a s3 |
|---|---|---|---|---|---|---|---|---|---|
| sdram | 100 | (74.0) | 103.3 | 98.0 | (86.0) | 120.5 | 118.9 | 125.9 | 118.4 |
| host | 100 | (130.3) | 120.0 | 119.8 | (136.9) | 133.1 | 133.2 | 116.2 | 122.0 |
| core | 50 | (54.8) | 70.2 | 71.7 | (57.9) | 75.2 | 70.9 | 66.9 | 73.9 |
| group 0 | 150 | (102.2) | 161.0 | 170.7 | (124.2) | 164.6 | 155.9 | 166.9 | 163.3 |
| group 1 | 150 | (109.1) | 169.8 | 170.4 | (139.2) | 172.8 | 175.9 | 169.4 | 171.9 |
| group 2 | 150 | (116.1) | 170.0 | 165.4 | (115.3) | 168.5 | 171.6 | 167.9 | 159.6 |
| group 3 | 150 | (112.1) | 161.7 | 157.4 | (125.1) | 134.6 | 169.9 | 167.0 | 159.0 |
| ref | 25 | (87.2) | 142.0 | 145.4 | (105.5) | 154.5 | 154.5 | 137.3 | 133.2 |

At aa41f0a both seeds meet every clock and pack a bitstream. Seed 2 of 0ce12c0 missed
group clock 3 (134.6 MHz) in the lane path, which this work does not touch. The SDRAM
clock has 18 to 26 % of margin. Its worst path on both seeds now stays inside the
controller next to the pins, from the burst state through `command_next` into the
read-beat token of the capture delay line (eight or nine LUTs, x 92 to 101). The host clock is
limited by the bridge's descriptor push (8.20 and 8.61 ns), and no path of either
crossing FIFO is on a worst path.

```
0ce12c0 seed 3  8.41 ns  pop_word -> record_pop (95,12)->(61,12) 1.83 ns -> leave -> rd_count CE
aa41f0a seed 2  7.94 ns  burst state -> command_next -> read beat token, (97,11) to (101,14)
aa41f0a seed 3  8.45 ns  burst state -> command_next -> capture_pipe[0], (92,15) to (99,15)
pnr: Max frequency for clock '$glbnet$sdram_clk_int': 125.93 MHz (PASS at 100.00 MHz)
pnr: Max frequency for clock '$glbnet$sdram_clk_int': 118.37 MHz (PASS at 100.00 MHz)
```

The intermediate commit 0ce12c0 still had the pop crossing the die to the FIFO's
available-word counter (seed 3, above), which commit aa41f0a removes.

## Regression

`scripts/lint.sh` is clean. `make sdram-model-test` passes 32 of 32 cases and rejects
its three wrong expectations. The seven record scenarios (`trace_external`,
`trace_raw_every`, `trace_reset_core`, `trace_reset_host`, `trace_ring_full`,
`rates_short`, `trace_handshake`) pass at commits 2dd8c27, 0ce12c0, 98ffa73 and aa41f0a.

`make tb-all` passed 42 of 45 scenarios at commits 0ce12c0 (`TB_JOBS=2`) and aa41f0a
(`TB_JOBS=1`). The three misses fail in the same way on the sources of 0fbdb87:
`tb_mc4_short_pauses` and `tb_mc4_short_pauses_two_groups` in their aligned-word checks,
and `tb_trace_reset_sdram` with four "chunk 50ff without a first chunk" bridge faults.

## Not checked

`make tb-all` was not run at commit 98ffa73, and `make tb-seeds` was not run. `make
pnr-seeds` was not run, so seeds 1 and 4 are unknown after the change.
`scripts/check_crossings.py` on the reports of seeds 2 and 3 fails 5 of 27 pairs, every
pair to or from the SDRAM clock, because its crossing list has no SDRAM-clock pairs. It
fails in the same way on the report of seed 2 before the change, so the routed delays of
these crossings are not checked. Hold timing and
the SDRAM I/O timing are not reported by nextpnr-ecp5 0.11.
