# Release 1.1, `make release` at commit fe03be6

Release 1.1 adds the SKP stamps and the SKP-length trigger of the requirements' later
change (record format version 2), the stand-in rule and the join bars of the vote path
(review rows Z4 and Q5), and the reset and overflow scenarios of rows H2, H3 and E1.

`make release` ran from a clean clone of commit fe03be6 with an empty HOME on the
15-core machine, with nothing else running until its long steps began. It took 73 min 34 s (646 min of CPU). Every step
passed except the judge of `make coverage`. The coverage data reached 99.3 % of the
lines, but the exclusion list still excluded `capture_core.sv` whole, and that file now
holds a simulation check of the stamp index whose lines were reached. Commit 095d7cd
drops that exclusion and changes nothing else (tests/cases/coverage_exclusions.txt, one
line). `make coverage` then ran alone from a clean clone of commit 095d7cd and passed.
The release is commit 095d7cd with the results of both runs. `make release` was not run
whole at 095d7cd, because a second run would not have ended in the time left.

## Steps

The following table gives each step with its result.

| Step | Result |
|---|---|
| `make test` | pass: 122 of 128 scenarios and 215 of 228 seeded runs, every failure a listed miss; 14 planted faults caught and 3 proven equivalent |
| `make unit-growth` | pass: every lane and trace unit under 10 % (table below) |
| `make model` | pass, every run within 300 s, the longest 140 s (deletion pipeline, kind 0) |
| `make tb-seeds-full` | pass: 1,976 of 2,098 runs (lane scenarios at 20 seed offsets, record scenarios at 3), every failure a listed miss; convergence judged in 1,838 |
| `make pnr-seeds` | pass: all four seeds meet every clock with no hold violation (table below) |
| `make io-delays` | pass |
| `make relock-histogram` | pass: block lock at most 11.4 µs at 1e-4 in 2,000 trials, relock at most 48.4 µs with the other steps at their worst |
| `make rates` | pass: 141.7 MB/s read by the host over records 3 to 21, SDRAM busy 0.739, no record lost |
| `make lanes-long` | pass: 20.56 ms on 16 lanes, group 2 in sync 12.6 to 26.6 µs after its 40 µs loss |
| `make coverage` | judge failed at fe03be6 on the exclusion of `capture_core.sv`; pass at 095d7cd: 99.3 % of 2,913 lines, every file at 90 % or more (5 min 20 s) |
| `make netlist-smoke` | pass: `tb_smoke` on the synthesized netlist, 68 of 68 checks |
| `make four-state` | pass: no unknown value in 46,520 values of 16 control outputs over 226 µs after reset |

## Growth of the units

`make unit-growth` synthesized each unit alone at release 1.0 (commit 991389e) and at
commit fe03be6 with the same `scripts/synth.sh`. LUTs are LUT4 plus two per CCU2C.
`deskew_lane` holds the expected-stream generator and its RAM, and each lane unit is one
of sixteen instances. The stamps and the table's shift chain sit in the lane path
itself, so they appear in its reference row.

```
unit                  LUT base   LUT new    LUT %   LUT   FF base    FF new     FF % RAM base  RAM new   RAM %   RAM
lane_receiver              419       419    +0.00  pass       271       271    +0.00        0        0   +0.00  pass
elastic_buffer             183       183    +0.00  pass       208       208    +0.00        1        1   +0.00  pass
deskew_lane                956       958    +0.21  pass       898       897    -0.11        2        2   +0.00  pass
deletion_controller       8651      8890    +2.76  pass      2266      2289    +1.02        0        0   +0.00  pass
align_controller          1699      1699    +0.00  pass      1200      1200    +0.00        0        0   +0.00  pass
trace_unit                3329      3434    +3.15  pass      2123      2175    +2.45       68       68   +0.00  pass
lane_path                36143     36961    +2.26   ref     27175     28000    +3.04       48       48   +0.00   ref
capture_core             42686     43650    +2.26   ref     31824     32718    +2.81      119      119   +0.00   ref
```

The deletion controller grows by the stand-in rule and the join bars, not by the
stamps.

## Place and route

The four seeds ran side by side with nextpnr-ecp5 0.11.1 (`--placer static`). The
following table gives the maximum frequency per clock in MHz, with release 1.0 beside
it.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|
| core (50) | 61.5 | 60.3 | 62.7 | 60.8 | 58.1 to 61.0 |
| group 0 (150) | 213.6 | 204.1 | 214.7 | 216.0 | 197.5 to 223.7 |
| group 1 (150) | 208.7 | 191.6 | 218.2 | 219.9 | 200.7 to 215.0 |
| group 2 (150) | 221.8 | 210.3 | 206.7 | 212.2 | 197.8 to 215.8 |
| group 3 (150) | 203.5 | 196.0 | 201.2 | 195.6 | 188.3 to 205.9 |
| host (100) | 120.4 | 112.6 | 120.3 | 118.4 | 116.3 to 123.4 |
| SDRAM (100) | 132.7 | 111.9 | 124.5 | 135.0 | 114.4 to 126.0 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
check_floorplan: 1213 bridge cells, 0 outside X96-124 Y1-12; 83736 other logic cells, 0 inside
check_io_registers: PASS every pin of the table uses its I/O registers
Info:           TRELLIS_COMB:   50518/  83640    60%
Info:             TRELLIS_FF:   34412/  83640    41%
Info:                 DP16KD:     120/    208    57%
```

No new crossing was added: the stamps run in the core clock. The picture
`placement-seed1.png` shows the placement of seed 1. A place and route of the stamp RTL
with the first join rule (main at commit f266c5a merged with commit 1b58b22, not a
commit of main) met every clock on all four seeds at 59.4 to 62.4 MHz core, before the
join bars were added.

## Not checked

`make release` did not run whole at the release commit (above). The stamp scenarios at
20 seed offsets ran only as part of this sweep. The relock bound of the vote path does
not cover row Q7, and the bridge's TXE# rule remains an assumed figure.
