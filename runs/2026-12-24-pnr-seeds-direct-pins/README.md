# make pnr-seeds with the direct-pin budget, commit d89322d

`make pnr-seeds` now budgets the 17 direct data and `usb_wr_n` bridge pins on every seed
(`make io-delays`, four seeds side by side), and `make pnr` on its seed, so that every
full run times them and not only `make release`. The loop that reports the other seeds'
crossings no longer checks the committed seed a second time. The RTL of commit d89322d
differs from release 1.3 (commit 928406c) in comments of the bridge adapter only.

## Run

`make pnr-seeds` ran once from an empty FPGA build folder on a worktree of commit d89322d,
synthesis included, in 47 min 20 s, on an otherwise idle machine (nextpnr-ecp5
0.11.1, `--placer static`, one core per seed; the four `io-delays` steps side by side
after the seeds). Every step passed.

The synthesized netlist differs from release 1.3's only in the line numbers of the
bridge adapter in the `src` attributes (236 lines of the netlist), and the cell counts
are equal. Every figure below equals release 1.3's (`runs/2026-12-24-release-1.3`): the
clock table, the crossing report of seed 1, the unit usage, the placement picture (the
same file byte for byte) and the direct-pin reports of all four seeds, which differ only
in the name of the SDF path.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (50 MHz) | 62.9 | 62.3 | 60.8 | 62.3 |
| group_clk 0 to 3 (150 MHz) | 200.3 to 206.6 | 206.8 to 215.8 | 194.0 to 215.7 | 196.0 to 202.7 |
| host_clk (100 MHz) | 128.3 | 121.6 | 112.9 | 125.7 |
| sdram_clk_int (100 MHz) | 118.0 | 117.4 | 125.9 | 124.6 |
| Hold violations | 0 | 0 | 0 | 0 |
| Direct pins, least setup margin, ns | 1.139 | 1.073 | 0.834 | 0.816 |

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
PASS sdram_clk_int -> core_clk       6.24 ns < 10.00 ns  (record FIFO read pointer, Gray bit skew)
check_crossings: 27 clock pairs judged by their worst path, 0 failed in build/fpga/seed1/report.json
io_delays: worst direct pin usb_data[1], setup margin 1.139 ns
io_delays: PASS every direct pin meets the bridge's setup and hold
check_io_registers: PASS every pin of the table is built as required in build/fpga/seed1/routed.json
```

Seed 1 uses 50,444 LUTs, 34,425 flip-flops and 120 block RAMs. The picture
`placement-seed1.png` shows its placement.

## Not checked

A seed that misses its direct-pin budget was not routed here. The failure path of the
new steps was seen only without P&R: `io-delays-seedN` for a seed without a routed
netlist stops make with an error, and the budget's own bad cases run in `make test`
(`make io-delays-check`). The other seeds' crossings are reported and do not decide the
result, as before.
