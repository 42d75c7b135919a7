# First full place and route, commit 198b8de

The whole design (lane path at 16 lanes, registers, bridge adapter, front ends and
PLLs; no trace or SDRAM controller yet) was synthesized with `synth_ecp5 -nowidelut` and
placed and routed on the LFE5U-85F-8BG554 with `make synth pnr-seeds` from a clean
export of commit 198b8de (nextpnr-ecp5 0.11, `--placer static`, one thread per seed, four
seeds side by side). Synthesis took 5 minutes, and each seed 12 to 18 minutes. Every
seed met every clock and packed a bitstream.

## Timing

The following table gives the achieved frequency of each clock (MHz, nextpnr's report).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 50 | 73.0 | 73.4 | 74.6 | 73.3 |
| group 0 | 150 | 170.4 | 180.6 | 163.5 | 190.1 |
| group 1 | 150 | 171.5 | 168.2 | 167.2 | 168.7 |
| group 2 | 150 | 163.7 | 185.5 | 170.9 | 189.4 |
| group 3 | 150 | 161.0 | 176.7 | 163.2 | 180.9 |
| host | 100 | 152.3 | 171.2 | 174.1 | 178.9 |
| ref | 25 | 179.2 | 155.8 | 151.6 | 155.4 |

The worst core-clock path (seed 1, 13.70 ns) runs from the periodic alignment check's
bit-count register of deskew lane 14 through its sum and threshold compare to the
lane's in-sync flag. The group clocks are limited by the receiver's SKP-signature
scan (window register to `scan_hit`, 5.8 to 6.1 ns) and, on group 3, by an elastic
buffer's overflow toggle (6.21 ns). The host clock is limited by the bridge strobe logic
(6.57 ns). The deletion loop (head registers, decision, pop) is not the worst core
path on any seed.

```
Info: Max frequency for clock                 '$glbnet$core_clk': 73.00 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock             '$glbnet$group_clk[3]': 160.95 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                 '$glbnet$host_clk': 152.32 MHz (PASS at 100.00 MHz)
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
```

## Crossings

Every cross-domain pair of seed 1 was checked against the tightest bound in the
crossing list with `scripts/check_crossings.py` (22 pairs, none failed). The largest
bounded delay is 1.27 ns (group 1 write pointer into the core clock, bound 20 ns) and
the tightest bound is 6.67 ns (core read pointers into the group clocks, 1.13 to
1.26 ns). The unbounded pairs are reset synchronizers and the front-end gearing reset
(ref to group, up to 6.71 ns).

## Resources

The following table counts the packed cells of seed 1 per unit
(`scripts/unit_usage.py`). COMB is one LUT4 or half a carry cell.

| Unit | COMB | FF | Block RAM | Estimate (LUT, RAM) |
|---|---|---|---|---|
| Lane receiver and block lock (16) | 6,227 | 3,904 | 0 | 8,000, 0 |
| Elastic buffer (16) | 2,999 | 3,040 | 16 | 12,800, 16 |
| Deletion controller | 864 | 927 | 0 | 3,000 with alignment |
| Alignment controller | 916 | 655 | 0 | (above) |
| Deskew, compare, counters, generator (16) | 12,686 | 9,132 | 32 | 19,200, 32 |
| Lane path glue and register read-back | 3,879 | 5,174 | 0 | |
| Bridge adapter | 125 | 168 | 0 (8 LUT RAM) | 3,500, 4 with registers |
| Registers, crossings, resets, status | 1,013 | 930 | 0 | (above) |
| Front ends, top and cells without a path | 3,961 | 1,404 | 0 | |
| Total | 32,670 (39 %) | 25,334 (30 %) | 48 (23 %) | 53,500, 124 |

The trace, trigger and record builder (4,500 LUTs, 68 RAMs) and the SDRAM controller
(2,500 LUTs, 4 RAMs) are not built, so the totals are not comparable with the estimate.

## Placement

`placement-seed1.png` shows every placed tile, coloured by unit: receivers orange,
elastic buffers blue, deletion controller red, alignment controller purple, deskew
lanes green, registers and bridge yellow, the rest grey. The receivers sit beside
their banks on the left and right edges, and the buffers' read sides, the deletion
controller and the alignment controller are placed together in the middle.

## Not checked

- Hold timing: nextpnr-ecp5 0.11 reports no hold analysis, so hold is unchecked.
- I/O timing: the LVDS capture window and the SDRAM and bridge budgets are not timed
  by nextpnr.
- The bitstream was packed but not loaded on a board.
