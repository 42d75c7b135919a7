# Full place and route of the whole design, commit 144d7c8

This run placed and routed the whole design as it lands: the lane path with the
pipelined receiver and buffer write side and the deletion rules of commit c3c44ea, the
trace unit, the record store with its registered FIFO output queues, and the bridge
adapter with the record stream and its flush. The run was `make synth pnr-seeds` in a
working tree at commit 144d7c8 (nextpnr-ecp5 0.11.1, `--placer static`, one thread per
seed, four seeds side by side while a clean-clone CI run shared the machine). Later
commits change only tests, scripts and documents.

## Timing

Seeds 2 (committed), 3 and 4 met every clock and packed a bitstream. Seed 1 was
stopped after 44 minutes of routing with about 11,600 wires still overused; its
placement estimate had the group clocks at 111 to 139 MHz. The same seed also failed to
finish in the first record-path run.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 | Seed 1 |
|---|---|---|---|---|---|
| core | 50 | 71.8 | 71.8 | 71.3 | - |
| group 0 | 150 | 215.3 | 171.6 | 206.5 | - |
| group 1 | 150 | 203.1 | 183.8 | 200.2 | - |
| group 2 | 150 | 178.1 | 156.0 | 158.6 | - |
| group 3 | 150 | 177.2 | 164.1 | 207.1 | - |
| host | 100 | 124.5 | 124.0 | 114.5 | - |
| SDRAM | 100 | 122.8 | 124.1 | 124.6 | - |
| ref | 25 | 140.0 | 134.3 | 153.5 | - |
| hold violations | 0 | 0 | 0 | 0 | not routed |

```
pnr_summary: hold seed2: 0 violations
pnr_summary: hold seed3: 0 violations
pnr_summary: hold seed4: 0 violations
pnr_summary: hold seed1: unknown, no finished routing in the log
pnr_summary: PASS committed seed meets timing, 2 of 3 others meet it
check_crossings: 27 pairs, 0 failed in build/fpga/seed2/report.json
```

Hold was analysed by nextpnr on every same-clock register path after routing and
`scripts/pnr_summary.py` found no violation on any finished seed. Pin paths, the
IDDRX2F inputs and the crossings between clocks are outside that analysis.

The worst paths of seed 2 are local to their units: the SDRAM controller's command
and address next-state logic (8.14 ns, 2.19 ns of logic), the lane path's compare and
tag logic on the core clock (13.94 ns, 11.56 ns of it routing), the reset synchronizer
of group 3 into its receiver (5.64 ns) and the bridge adapter's input word into its
record-chunk control (8.04 ns). The SDRAM controller to record FIFO path that limited
the first record-path run (`runs/2026-12-21-record-path-pnr`) no longer appears.

## Crossings

All 27 cross-domain pairs of seed 2 meet their bounds (`scripts/check_crossings.py`).
The record and stream crossings reach at most 1.1 ns against 10 ns and the ring
snapshot 6.06 ns against 20 ns.

## Resources

The following table counts the packed cells of seed 2 per unit beside the
specification's estimates. A COMB cell is one LUT4 or half a carry cell.

| Unit | COMB | Estimate | FF | RAM | Estimate |
|---|---|---|---|---|---|
| Lane receiver and block lock (16) | 6,701 | 8,000 | 4,320 | 0 | 0 |
| Elastic buffer with SKP removal (16) | 2,976 | 12,800 | 3,249 | 16 | 16 |
| Deletion and deskew controller | 2,171 | 3,000 | 1,700 | 0 | 0 |
| Deskew, compare, counters, generator (16) | 12,256 | 19,200 | 9,966 | 32 | 32 |
| Lane path glue and register read-back | 4,074 | - | 5,409 | 0 | - |
| Trace, trigger and record builder | 2,802 | 4,500 | 2,625 | 68 | 68 |
| SDRAM controller and drain | 1,723 | 2,500 | 1,273 | 3 | 4 |
| Bridge, registers and status | 2,419 | 3,500 | 1,570 | 1 | 4 |
| Front ends, top and cells without a path | 4,362 | - | 1,386 | 0 | - |
| Total | 39,484 | 53,500 | 31,498 | 120 | 124 |

Device: 39,484 of 83,640 logic cells (47 %), 31,498 flip-flops (37 %), 120 of 208
block RAMs (57 %), 2 of 4 PLLs, 8 of 56 global clock buffers.

## I/O cells

nextpnr placed the SDRAM clock's output DDR cell, the command, bank and address flops
and the 32 write-data flops in the I/O cells. It did not place the 32 read-data input
flops there, so read data are captured by fabric flops and the read budget's input
register figure does not hold as built. The DQM lines and the data output enable leave
fabric flops by design.

## Not checked

Seed 1 has no routed result. The I/O budgets are not timed by nextpnr, and the read
data capture in fabric flops is untimed against the board. The committed seed was
changed from 1 to 2 with this run, because seed 1 did not finish routing.

![placement, seed 2](placement-seed2.png)
