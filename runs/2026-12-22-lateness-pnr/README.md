# Full place and route with the lateness rule, commit fdd6879

This run placed and routed the whole design after the deletion controller gained the
lateness rule: levels, group levels and the anchor in a registered pipeline, the late
test, and the registered hold of a returning lane. The run was `make pnr-seeds` in a
working tree at commit fdd6879 (nextpnr-ecp5 0.11.1, `--placer static`, one thread per
seed, four seeds side by side while the seeded scenarios, a clean-clone CI run and the
protocol models shared the machine). Later commits change only tests, documents, the
protocol model and the committed seed.

## Timing

Seed 1 met every clock with no hold violation. Seeds 2 and 4 missed group clock 3, by
1 % and 4.4 %, and met every other clock. Seed 3 was stopped after 61 minutes of
routing (3,661 s of router time) with 44,176 wires still overused. The following table gives the figures.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 | Seed 3 |
|---|---|---|---|---|---|
| core | 50 | 64.0 | 61.7 | 61.2 | - |
| group 0 | 150 | 192.6 | 203.0 | 194.9 | - |
| group 1 | 150 | 187.8 | 162.5 | 208.3 | - |
| group 2 | 150 | 185.6 | 175.9 | 172.3 | - |
| group 3 | 150 | 180.5 | 148.5 | 143.4 | - |
| host | 100 | 118.4 | 103.5 | 118.0 | - |
| SDRAM | 100 | 113.3 | 109.0 | 117.1 | - |
| ref | 25 | 114.4 | 149.9 | 107.3 | - |
| hold violations | 0 | 0 | 0 | 0 | not routed |

```
ERROR: Max frequency for clock             '$glbnet$group_clk[3]': 148.54 MHz (FAIL at 150.01 MHz)   (seed 2)
ERROR: Max frequency for clock             '$glbnet$group_clk[3]': 143.39 MHz (FAIL at 150.01 MHz)   (seed 4)
pnr_summary: hold seed1: 0 violations
pnr_summary: hold seed2: 0 violations
pnr_summary: hold seed4: 0 violations
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
```

The group 3 misses are placement, not the lateness logic, which runs on the core clock.
On seed 2 the limit is the receiver's SKP decision into its block-emit flop in lane 11
(6.73 ns, 4.9 ns of it routing across the right bank). On seed 4 it is the group 3 reset
synchronizer's output into the reset pins of the elastic-buffer flops of lane 14
(6.97 ns, 6.11 ns routing), the path that already led group 3 in the previous full run.
Replicating the group reset per lane would shorten the second. Neither was changed in
this run.

The core clock fell from 71.3 to 71.8 MHz (`runs/2026-12-21-final-pnr`) to 56.3 and
57.0 MHz on seeds 1 and 4 of a run at commit eb974d7. There the hold's fill compare sat
on the elastic buffer's read-issue path (write-pointer synchronizer, fill, compare,
pop, RAM clock enable, 17.3 ns). Commit fdd6879 registers the hold, and the core clock
is now 61.2 to 64.0 MHz. The worst core path of seed 1 runs from a write-pointer
synchronizer through the fill and the join compare into the mask (15.6 ns). That run at
eb974d7 was stopped when the RTL changed, and its seeds 2 and 3 did not finish.

## Crossings

All 27 cross-domain pairs of seed 1 meet their bounds (`scripts/check_crossings.py`),
the ring snapshot at 5.81 ns against 20 ns.

## Resources

The following table counts the packed cells of seed 1 per unit beside the
specification's estimates (`scripts/unit_usage.py`).

| Unit | COMB | Estimate | FF | RAM | Estimate |
|---|---|---|---|---|---|
| Lane receiver and block lock (16) | 6,707 | 8,000 | 4,320 | 0 | 0 |
| Elastic buffer with SKP removal (16) | 4,927 | 12,800 | 3,485 | 16 | 16 |
| Deletion and deskew controller | 2,552 | 3,000 | 2,373 | 0 | 0 |
| Deskew, compare, counters, generator (16) | 12,744 | 19,200 | 10,307 | 32 | 32 |
| Lane path glue and register read-back | 3,877 | - | 5,113 | 0 | - |
| Trace, trigger and record builder | 2,059 | 4,500 | 1,895 | 68 | 68 |
| SDRAM controller and drain | 1,727 | 2,500 | 1,273 | 3 | 4 |
| Bridge, registers and status | 3,144 | 3,500 | 2,342 | 1 | 4 |
| Front ends, top and cells without a path | 4,965 | - | 1,385 | 0 | - |
| Total | 42,702 | 53,500 | 32,493 | 120 | 124 |

Device: 42,702 of 83,640 logic cells (51 %), 32,493 flip-flops (38 %), 120 of 208
block RAMs (57 %), 2 of 4 PLLs, 8 of 56 global clock buffers. The previous full run had
39,484 cells; part of the growth is packing, which moves logic between units from run
to run.

## Placement

`placement-seed1.png` shows the placed cells of seed 1 by unit (`scripts/placement_png.py`).

## Not checked

The release requirement of one more seed meeting every clock beside the committed seed
is not met by this run. Seed 1 is now the committed seed because it is the seed of this
run that meets every clock. The I/O budgets remain untimed, as before.
