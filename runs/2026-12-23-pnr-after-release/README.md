# Place and route after release 1.0, commit 0a5743a

`make release` at commit ed0bc48 missed the host clock on seeds 1, 3 and 4
(`runs/2026-12-23-release-1.0`). Two adapter changes followed: the next word for the
data pins is staged a cycle ahead (`runs/2026-12-23-host-path-stage`), and the bus turns
to read in a `usb_txe_n` stall only while the read dwell is open, with the dwell compare
held in a register of its own (review rows B1 and B2). `make pnr-seeds` then ran on a
clean clone of commit 0a5743a, four seeds side by side with nextpnr-ecp5 0.11.1
(`--placer static`), on a machine shared with a CI run. Commit 8a1d8a1 only removes a
simulation assertion of 0a5743a and rewords a comment, so its synthesized logic is the
same.

## Result

Every seed finishes routing and meets every clock with no hold violation. The following
table gives the maximum frequency per clock in MHz, with the release run beside it.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | ed0bc48, seeds 1 to 4 |
|---|---|---|---|---|---|
| core (50) | 58.9 | 58.3 | 59.5 | 55.5 | 58.6 to 63.6 |
| group 0 (150) | 206.1 | 202.4 | 197.9 | 218.9 | 200.4 to 216.0 |
| group 1 (150) | 196.4 | 215.2 | 190.6 | 206.4 | 198.4 to 213.2 |
| group 2 (150) | 194.8 | 206.3 | 219.3 | 199.4 | 201.0 to 210.3 |
| group 3 (150) | 210.3 | 201.4 | 215.0 | 210.5 | 191.3 to 208.8 |
| host (100) | 112.6 | 118.5 | 106.7 | 112.5 | **91.4**, 101.2, **98.0**, **94.7** |
| SDRAM (100) | 128.8 | 126.1 | 119.6 | 125.4 | 113.6 to 120.7 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
check_floorplan: PASS every bound RAM at its site and the bridge region kept in build/fpga/seed1/routed.json
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/seed1/routed.json
```

The floorplan check passes on all four seeds. Seed 1 uses 49,358 logic cells (59 %),
33,519 flip-flops (40 %) and 120 block RAMs (57 %). The following table gives the unit
split of seed 1 against the estimates. The split follows cell names, which synthesis
moves between the lane path units from run to run (the deletion and deskew controller
came to 5,491 in the release run and 9,621 at commit 8c33e96), so only the total is
firm.

| Unit | LUTs | Estimate | FFs | RAMs | Estimate |
|---|---|---|---|---|---|
| Lane receiver and block lock (16) | 6,686 | 8,000 | 4,320 | 0 | 0 |
| Elastic buffer with SKP removal (16) | 8,689 | 12,800 | 3,839 | 16 | 16 |
| Deletion and deskew controller | 3,621 | 3,000 | 2,448 | 0 | 0 |
| Deskew, compare, counters, generator (16) | 12,496 | 19,200 | 10,606 | 32 | 32 |
| Lane path glue and register read-back | 3,940 | - | 5,716 | 0 | - |
| Trace, trigger and record builder | 3,300 | 4,500 | 2,144 | 68 | 68 |
| SDRAM controller and drain | 1,738 | 2,500 | 1,314 | 3 | 4 |
| Bridge, registers and status | 2,861 | 3,500 | 1,780 | 1 | 4 |
| Front ends, top and cells without a path | 6,027 | - | 1,352 | 0 | - |
| Total | 49,358 | 53,500 | 33,519 | 120 | 124 |

## Not run

`make io-delays` was not run on this result, so the routed pin delays are those of the
release run's seed 1. The rest of `make release` (seed sweep, rates, long lane run,
coverage, netlist smoke and four-state runs) was not run on these commits.
