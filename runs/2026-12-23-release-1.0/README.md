# Release 1.0, `make release` at commit ed0bc48

`make release` ran once from a clean clone of commit ed0bc48 with an empty HOME, on the
15-core machine with other work beside it. It took 63 min 28 s (564 min of CPU). Eleven
of its thirteen steps passed. Place and route missed the host clock on the committed
seed, and line coverage failed on two files, so the run as a whole failed. The fixes
that followed are given at the end.

## Steps

The following table gives each step with its result.

| Step | Result |
|---|---|
| `make test` | pass: 99 of 105 scenarios and 173 of 185 seeded runs, every failure a listed miss; 13 planted faults caught and 3 proven equivalent |
| `make model` | pass, every run within 300 s (table below) |
| `make tb-seeds-full` | pass: 1,568 of 1,689 runs (lane scenarios at 20 seed offsets, record scenarios at 3), every failure a listed miss; convergence judged in 1,450 |
| `make pnr-seeds` | **fail**: seed 2 meets every clock; seeds 1, 3 and 4 miss the host clock |
| `make io-delays` | not run by the release, because it follows `pnr-seeds`; run by hand afterwards on seed 1 (below) |
| `make relock-histogram` | pass, block lock at most 22.1 µs at 1e-4, relock budget met |
| `make rates` | pass: 141.6 MB/s written and 141.6 MB/s read over 20.6 ms, SDRAM busy 0.738 |
| `make lanes-long` | pass: 20.56 ms on 16 lanes, 293 checks, group 2 in sync 12.6 to 26.6 µs after its 40 µs loss |
| `make coverage` | **fail**: 99.0 % of 2,804 lines, but `elastic_buffer.sv` at 84.6 % and a stale exclusion in `trace_crc.sv` |
| `make netlist-smoke` | pass: `tb_smoke` on the synthesized netlist, 68 of 68 checks |
| `make four-state` | pass: no unknown value in 46,521 values of 16 control outputs over 226 µs after reset |

## Place and route

The four seeds ran side by side with nextpnr-ecp5 0.11.1 (`--placer static`). The
following table gives the maximum frequency per clock in MHz.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (50) | 58.6 | 63.6 | 61.5 | 61.1 |
| group 0 (150) | 200.4 | 216.0 | 213.3 | 208.9 |
| group 1 (150) | 209.5 | 198.4 | 199.6 | 213.2 |
| group 2 (150) | 210.3 | 206.5 | 209.4 | 201.0 |
| group 3 (150) | 208.8 | 191.3 | 196.3 | 198.1 |
| host (100) | **91.4** | 101.2 | **98.0** | **94.7** |
| SDRAM (100) | 120.7 | 115.3 | 113.6 | 117.2 |
| hold violations | 0 | 0 | 0 | 0 |

```
pnr_summary: FAIL committed seed misses timing, 1 of 3 others meet it
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
check_floorplan: 1266 bridge cells, 0 outside X96-124 Y1-12; 81661 other logic cells, 0 inside
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/seed1/routed.json
```

Seed 1 uses 49,410 logic cells (59 %), 33,498 flip-flops (40 %), 120 block RAMs and 125
of 365 I/O sites. The host clock's critical path on seed 1 is 14 LUT levels (2.65 ns of
logic and 8.29 ns of routing, 10.94 ns): from the receive queue's pop through the bus
phase decision, the transmit queue's pop, the replay's header choice and the queue
memories to the data pin's output register. The registered `usb_txe_n` and its replay
made this path longer than at commit 2cef56c, where all four seeds met the host clock
with the same floorplan (`runs/2026-12-23-bridge-region-pnr`).

`make io-delays` on seed 1 afterwards shows every bridge input, `usb_txe_n` included,
reaching its input register at 0.050 ns from the pad, so the budget's input figures
hold as routed.

## Models

The following table gives `make model` (5 threads, 300 s limit).

| Run | States | Time |
|---|---|---|
| deletion pipeline, kind 0 | 10,646,662 | 156 s |
| kind 1 | 448,776 | 11 s |
| kind 2 | 7,405,344 | 142 s |
| kind 3 | 1,345,509 | 24 s |
| kind 4 | 35,812 | 1 s |
| kind 5 | 3,111,675 | 55 s |
| lane join | 3,843,260 | 78 s |
| record ring | 641,707 | 3 s |

## Coverage

Line coverage was 99.0 % (2,776 of 2,804 lines). The elastic buffer's overflow flag
(lines 100 to 104) was reached only by `tb_ry3_three_groups_behind_overflow`, whose
lanes no longer overflow since the deletion rule keeps every fill below its top limit.
The exclusion of `trace_crc.sv` named lines that had moved.

## Fixes after the run

- Commit fd1c5df (merged as cbe1246) adds `tb_eb_overflow`, in which a group 45 %
  fast overflows its buffers, with the model predicting the overflow and its error
  flag, and corrects the `trace_crc.sv` exclusion. `make coverage` then passes with
  99.2 % (2,780 of 2,802 lines) and at least 97.3 % in every file. This was run at
  commit b78cd9b, not by a release run.
- The host clock path of seeds 1, 3 and 4 is open. The adapter's next word must be
  chosen among registered values, so that the queue pops and the bus phase no longer
  chain into the data pins.

Nothing else was changed between the run and this record.
