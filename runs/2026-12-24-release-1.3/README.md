# Release 1.3, `make release` at commit 928406c

Release 1.3 drives the bridge's data and `usb_wr_n` pins through one LUT behind the
`usb_txe_n` input register, so that the flag of an edge chooses the word of the next
edge and no periodic `usb_txe_n` pattern stops a word (review row B5). The change has
its own run record (`runs/2026-12-24-flag-loop`). `make release` now budgets the direct
pins on every seed, and the I/O register check takes them as built.

`make release` ran from a clean clone of commit 928406c with an empty HOME on the
15-core machine and passed every step in 182 min 30 s. Commits after 928406c change
documents and run records, and add `scripts/io_cases.py`, the generator of the seven
direct-pin test inputs, with the check in `make io-delays-check` that the committed
inputs are its output. Commit 232cbb4 shares the walk of a direct pin's LUT between
`check_io_registers.py` and `io_delays.py`. Both print the same output as before on
this run's netlists and SDFs.

## Steps

The following table gives each step with its result.

| Step | Result |
|---|---|
| `make test` | pass: 132 of 138 scenarios and 232 of 245 seeded runs, every failure a listed miss; `make txe-sweep` 30,390 runs with no stop and no wrong word; 14 planted faults caught and 3 proven equivalent |
| `make unit-growth` | pass: every lane and trace unit under 10 % against release 1.0, the same figures as release 1.2 (at most 3.15 % of LUTs, trace unit) |
| `make model` | pass, every run within 300 s, the longest 251 s (deletion pipeline, kind 2) |
| `make tb-seeds-full` | pass: 2,125 of 2,247 runs, every failure a listed miss; convergence judged in 1,987; the three pattern scenarios pass at all 20 seed offsets |
| `make pnr-seeds` | pass: all four seeds meet every clock with no hold violation (table below) |
| `make io-delays`, seeds 1 to 4 | pass: every direct pin meets the bridge's setup and hold on every seed |
| `make relock-histogram` | pass: block lock at most 11.4 µs at 1e-4 in 2,000 trials, relock at most 48.4 µs with the other steps at their worst |
| `make rates` | pass: 141.7 MB/s written and read over records 3 to 21, SDRAM busy 0.742 |
| `make lanes-long` | pass: 20.56 ms on 16 lanes, last lane in sync 24.0 µs after t0 |
| `make coverage` | pass: 99.3 % of 2,967 lines, every file at 90 % or more, the bridge adapter at 100 % |
| `make netlist-smoke` | pass: `tb_smoke` on the synthesized netlist, 68 of 68 checks |
| `make four-state` | pass: no unknown value in 46,520 values of 16 control outputs over 226 µs after reset |

The longest model run took 251 s against 209 s in release 1.2 with the same models, on
a machine that the other steps did not load at the time. The cause was not traced.

## Place and route

The four seeds ran side by side with nextpnr-ecp5 0.11.1 (`--placer static`). The
following table gives the maximum frequency per clock in MHz, with release 1.2 beside
it.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.2, seeds 1 to 4 |
|---|---|---|---|---|---|
| core (50) | 62.9 | 62.3 | 60.8 | 62.3 | 57.2 to 59.3 |
| group 0 (150) | 200.3 | 215.4 | 202.9 | 200.4 | 207.9 to 217.2 |
| group 1 (150) | 200.5 | 208.6 | 206.0 | 197.8 | 195.4 to 212.8 |
| group 2 (150) | 206.5 | 215.8 | 215.7 | 202.7 | 206.1 to 218.9 |
| group 3 (150) | 206.6 | 206.8 | 194.0 | 196.0 | 194.1 to 222.5 |
| host (100) | 128.3 | 121.6 | 112.9 | 125.7 | 108.3 to 120.1 |
| SDRAM (100) | 118.0 | 117.4 | 125.9 | 124.6 | 120.0 to 127.9 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The crossing check judged the 27 clock pairs of every seed by nextpnr's worst path
against the tightest bound of the pair's crossings, and no pair failed on any seed. The
SDRAM-to-core pair took 5.77 to 6.34 ns against 10 ns. Seed 1:

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
PASS   ref_clk_25 -> core_clk       3.15 ns < 20.00 ns  (record and group stop flags)
PASS sdram_clk_int -> core_clk       6.24 ns < 10.00 ns  (record FIFO read pointer, Gray bit skew)
check_floorplan: 1175 bridge cells, 0 outside X96-124 Y1-12; 83713 other logic cells, 0 inside
bridge    usb_wr_n          1  direct                      1
bridge    usb_data         16  in direct enable           16
check_io_registers: PASS every pin of the table is built as required in build/fpga/seed1/routed.json
```

The direct pins were budgeted from each seed's routed SDF (bridge budget). The following
table gives the least and greatest setup margin and the least hold margin of the 17 pins
per seed, in ns.

| Seed | Worst pin | Setup margin | Hold margin, least |
|---|---|---|---|
| 1 | `usb_data[1]` | 1.139 to 2.191 | 4.229 |
| 2 | `usb_data[3]` | 1.073 to 1.996 | 4.166 |
| 3 | `usb_data[2]` | 0.834 to 2.228 | 4.059 |
| 4 | `usb_data[1]` | 0.816 to 2.361 | 4.141 |

```
usb_data[1]   txe_n reg    0.364-0.500   1.418-1.698   0.153-0.180   1.085-1.329   1.819-2.193   4.839-5.900
usb_data[1]      8.184   9.000         0.816     4.664        4.664  X107/Y4/SLICED.K0
io_delays: worst direct pin usb_data[1], setup margin 0.816 ns
```

That is seed 4, whose worst path runs 1.698 ns from the `usb_txe_n` register at X98 to
the LUT at X107 and 1.329 ns on to the pad. Seed 1 uses 50,444 LUTs of the estimate of
53,500, 34,425 flip-flops and 120 block RAMs. The picture `placement-seed1.png` shows
its placement. Seed by seed, the host clock gained 1.5 to 17.4 MHz against release 1.2 and the core
clock 3.0 to 5.1 MHz. The critical paths of the two releases were not compared.

## Not checked

The budget takes the host clock figure of the I/O registers (0.625 to 1.784 ns behind
the pin, assumed) also for the fabric word-slot flip-flops, and nothing places the 17
LUTs beyond the adapter's region. The pin-level bridge model keeps `usb_txe_n` high for
two edges or more, so single high edges run only in the adapter-alone sweep.
