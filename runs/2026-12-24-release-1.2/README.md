# Release 1.2, `make release` at commit 603fca7

Release 1.2 mends the bridge adapter's resend of a word alone in flight under a periodic
`usb_txe_n` (review row B4), raises stop flags ahead of the group read-side and crossing
resets so that no reset clears logic under a running reader between its clock edges
(rows H4 and H5), bounds the SDRAM-to-core crossing pair at 10 ns and the stop flags at
20 ns (row C1), and corrects six statements of the documents. The mends have their own
run records (`runs/2026-12-24-lone-word-resend`, `runs/2026-12-24-reset-stops`).

`make release` ran from a clean clone of commit 603fca7 with an empty HOME on the
15-core machine and passed every step in 147 min 55 s (1,328 min of CPU). A first
attempt at the same RTL (commit 90fed26) passed `make test` and `make unit-growth` and
stopped at `make model`, because Rumur was not installed on the new machine
(`run_models: rumur not found`). Rumur was installed from Debian's packages and the
release was started again from a new clone. Commits after 603fca7 change only
documents and this record.

## Steps

The following table gives each step with its result.

| Step | Result |
|---|---|
| `make test` | pass: 129 of 135 scenarios and 226 of 239 seeded runs, every failure a listed miss; `make txe-sweep` stops only in the 3 listed patterns of 10,650 runs; 14 planted faults caught and 3 proven equivalent |
| `make unit-growth` | pass: every lane and trace unit under 10 % against release 1.0 (table below) |
| `make model` | pass, every run within 300 s, the longest 209 s (deletion pipeline, kind 0) |
| `make tb-seeds-full` | pass: 2,065 of 2,187 runs, every failure a listed miss; convergence judged in 1,927 |
| `make pnr-seeds` | pass: all four seeds meet every clock with no hold violation (table below) |
| `make io-delays` | pass |
| `make relock-histogram` | pass: block lock at most 11.4 µs at 1e-4 in 2,000 trials, relock at most 48.4 µs with the other steps at their worst |
| `make rates` | pass: 141.7 MB/s written and read over records 3 to 21, SDRAM busy 0.739 |
| `make lanes-long` | pass: 20.56 ms on 16 lanes, last lane in sync 24.0 µs after t0 |
| `make coverage` | pass: 99.3 % of 2,982 lines, every file at 90 % or more |
| `make netlist-smoke` | pass: `tb_smoke` on the synthesized netlist, 68 of 68 checks |
| `make four-state` | pass: no unknown value in 46,520 values of 16 control outputs over 226 µs after reset |

## Growth of the units

```
unit                  LUT base   LUT new    LUT %   LUT   FF base    FF new     FF % RAM base  RAM new   RAM %   RAM
lane_receiver              419       419    +0.00  pass       271       271    +0.00        0        0   +0.00  pass
elastic_buffer             183       183    +0.00  pass       208       208    +0.00        1        1   +0.00  pass
deskew_lane                956       958    +0.21  pass       898       897    -0.11        2        2   +0.00  pass
deletion_controller       8651      8890    +2.76  pass      2266      2289    +1.02        0        0   +0.00  pass
align_controller          1699      1699    +0.00  pass      1200      1200    +0.00        0        0   +0.00  pass
trace_unit                3329      3434    +3.15  pass      2123      2175    +2.45       68       68   +0.00  pass
lane_path                36143     36979    +2.31   ref     27175     28000    +3.04       48       48   +0.00   ref
capture_core             42686     43745    +2.48   ref     31824     32749    +2.91      119      119   +0.00   ref
```

## Place and route

The four seeds ran side by side with nextpnr-ecp5 0.11.1 (`--placer static`). The
following table gives the maximum frequency per clock in MHz, with release 1.1 beside
it.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.1, seeds 1 to 4 |
|---|---|---|---|---|---|
| core (50) | 58.8 | 59.3 | 57.8 | 57.2 | 60.3 to 62.7 |
| group 0 (150) | 217.2 | 209.6 | 214.5 | 207.9 | 204.1 to 216.0 |
| group 1 (150) | 195.4 | 209.0 | 202.4 | 212.8 | 191.6 to 219.9 |
| group 2 (150) | 218.9 | 206.1 | 208.6 | 210.4 | 206.7 to 221.8 |
| group 3 (150) | 214.1 | 198.3 | 222.5 | 194.1 | 195.6 to 203.5 |
| host (100) | 115.2 | 120.1 | 108.3 | 108.3 | 112.6 to 120.4 |
| SDRAM (100) | 127.9 | 121.3 | 120.0 | 126.6 | 111.9 to 135.0 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The crossing check judged the 27 clock pairs of every seed by nextpnr's worst path
against the tightest bound of the pair's crossings (31 crossings in the list), and no
pair failed on any seed. Seed 1:

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
PASS   ref_clk_25 -> core_clk       2.93 ns < 20.00 ns  (record and group stop flags)
PASS   ref_clk_25 -> host_clk       1.34 ns < 20.00 ns  (stream stop flag)
PASS   ref_clk_25 -> sdram_clk_int   1.62 ns < 20.00 ns  (record and stream stop flags)
PASS sdram_clk_int -> core_clk       6.15 ns < 10.00 ns  (record FIFO read pointer, Gray bit skew)
check_crossings: 27 clock pairs judged by their worst path, 0 failed in build/fpga/seed1/report.json
check_floorplan: 1186 bridge cells, 0 outside X96-124 Y1-12; 83774 other logic cells, 0 inside
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/seed1/routed.json
```

Seed 1 uses 50,496 LUTs of the estimate of 53,500, 34,445 flip-flops and 120 block
RAMs. The picture `placement-seed1.png` shows its placement. The core clock lost 2 to
5 MHz against release 1.1 and keeps 7.2 to 9.3 MHz of margin; its critical path was not
traced here.

## Not checked

The SDRAM-to-core worst path is the ring snapshot, so the record FIFO read pointer is
held to 10 ns only through that pair's worst path. No scenario reaches the monitor of
the stream crossing's host half. The bridge's TXE# rule remains an assumed figure, and
three periodic patterns of up to 9 edges still stop the adapter (interface
specification, section "Bridge bus").
