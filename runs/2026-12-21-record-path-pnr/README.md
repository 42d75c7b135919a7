# First full place and route with the record path, commit 0fbdb87

This was the first place and route of the whole design with the trace unit, the SDRAM
controller and ring, and the record stream in the bridge adapter. The run was `make
synth pnr-seeds` in a working tree at commit 0fbdb87 (nextpnr-ecp5 0.11, `--placer
static`, one thread per seed, four seeds side by side on a loaded machine). The first
attempt stopped at packing: the four identical SDRAM DQM flops had been merged by
synthesis and one flop cannot sit in four I/O cells, so DQM now leaves a fabric flop
(commit 48cd561). The run below is the second attempt.

## Timing

Seed 2 met every clock. Seeds 3 and 4 missed only the SDRAM clock. Seed 1 was stopped
after 40 minutes of routing with the congestion still falling slowly; its placement
estimate was 74.0 MHz on the SDRAM clock and 102 to 116 MHz on the group clocks.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core | 50 | 70.2 | 71.7 | 72.5 |
| group 0 | 150 | 161.0 | 170.6 | 171.5 |
| group 1 | 150 | 169.8 | 170.4 | 171.7 |
| group 2 | 150 | 170.0 | 165.4 | 155.5 |
| group 3 | 150 | 161.7 | 157.4 | 157.2 |
| host | 100 | 119.9 | 119.8 | 132.6 |
| SDRAM | 100 | 103.3 | **98.0** | **95.8** |
| ref | 25 | 142.0 | 145.4 | 156.4 |

```
pnr_summary: FAIL committed seed meets timing, 0 of 2 others meet it
check_crossings: 27 pairs, 0 failed in build/fpga/seed2/report.json
```

## Cause

Every SDRAM-clock worst path starts in the SDRAM controller (`write_offset` or the
command state) and runs through the burst and pop decision into the record crossing
FIFO's read side (`pop_head` and the Gray pointer logic), 14 levels with 7.2 to 8.0 ns
of routing against 2.3 to 2.5 ns of logic. The controller sits by the SDRAM pins in
the top banks, and the FIFO's block RAM about 40 columns away. Out of context the record
store reached 134.9 to 149.8 MHz, so the full device took back about a third, as
expected, but the path has no register where the distance is. The fix is a registered
stage between the FIFO and the controller, so that the controller pops only local
registers.

The group clocks are limited by the receiver's window check (`check`) and the elastic
buffer's write enable, as in the earlier runs and out of context. The host clock is
limited by the bridge adapter's record-chunk control.

## Crossings

All 27 cross-domain pairs of seed 2 are within their bounds once the crossing check
knew the SDRAM clock's net name (`sdram_clk_int`); the first check of this run named
five pairs as unlisted, and the script was corrected. The record and stream crossings
reach 0.96 to 1.02 ns against 10 ns, and the ring snapshot 5.86 ns against 20 ns.

## Resources

The following table counts the packed cells of seed 2 per unit
(`scripts/unit_usage.py`) beside the specification's estimates. A COMB cell is one
LUT4 or half a carry cell. The lane path glue and the front ends have no estimate of
their own.

| Unit | COMB | Estimate | FF | RAM | Estimate |
|---|---|---|---|---|---|
| Lane receiver and block lock (16) | 6,343 | 8,000 | 4,064 | 0 | 0 |
| Elastic buffer with SKP removal (16) | 2,956 | 12,800 | 3,055 | 16 | 16 |
| Deletion and deskew controller | 1,983 | 3,000 | 1,674 | 0 | 0 |
| Deskew, compare, counters, generator (16) | 12,223 | 19,200 | 9,980 | 32 | 32 |
| Lane path glue and register read-back | 4,169 | - | 5,394 | 0 | - |
| Trace, trigger and record builder | 2,959 | 4,500 | 2,654 | 68 | 68 |
| SDRAM controller and drain | 1,402 | 2,500 | 1,045 | 3 | 4 |
| Bridge, registers and status | 2,158 | 3,500 | 1,549 | 1 | 4 |
| Front ends, top and cells without a path | 4,298 | - | 1,370 | 0 | - |
| Total | 38,491 | 53,500 | 30,785 | 120 | 124 |

Device: 38,491 of 83,640 logic cells (46 %), 30,785 flip-flops (36 %), 120 of 208
block RAMs (57 %), 2 of 4 PLLs.

## Not checked

Hold timing was not reported (the summary's hold column came later). Seed 1 has no
routed result. The I/O budgets are not timed by nextpnr.

![placement, seed 2](placement-seed2.png)
