# Place and route of the merged design with the bridge region, commit 8201ef4

This run placed and routed the design after the vote rule, the shared FIFO cells, the
I/O registers and the registered `usb_rxf_n` were merged. The run was `make pnr-seeds`
with the netlist and floorplan of commit 8201ef4 (nextpnr-ecp5 0.11.1, `--placer
static`, one thread per seed, seeds 1 and 4 side by side and then seeds 2 and 3, on a
machine shared with other runs). The netlist is that of commit 1adff31, whose RTL
commit 8201ef4 keeps; 8201ef4 adds only the bridge region to `scripts/floorplan.py`.

## Result

Every seed finishes routing and meets every clock with no hold violation, and all 27
crossings of seed 1 meet their bounds. The table gives the maximum frequency per
clock in MHz.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core (50) | 57.2 | 60.9 | 60.2 | 61.2 |
| group 0 (150) | 211.0 | 214.7 | 207.5 | 204.8 |
| group 1 (150) | 209.6 | 209.0 | 215.5 | 203.9 |
| group 2 (150) | 213.5 | 212.8 | 200.6 | 208.7 |
| group 3 (150) | 201.5 | 197.8 | 212.5 | 206.4 |
| host (100) | 112.5 | 106.5 | 101.0 | 111.2 |
| SDRAM (100) | 128.9 | 130.1 | 122.8 | 131.5 |
| hold violations | 0 | 0 | 0 | 0 |

```
pnr_summary: PASS committed seed meets timing, 1 of 1 others meet it   (seeds 1, 4)
pnr_summary: PASS committed seed meets timing, 1 of 1 others meet it   (seeds 2, 3)
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/seed1/routed.json
Info:         TRELLIS_COMB:   46336/  83640    55%
Info:           TRELLIS_FF:   33305/  83640    39%
Info:               DP16KD:     120/    208    57%
```

The summary script judges the seeds it is given, so it ran twice; the committed seed
is in the first pair. The unit table of seed 1 (`scripts/unit_usage.py`) gives 7,173
LUTs for the deletion and deskew controller against its estimate of 3,000, because the
vote adds per-lane refusal adders and the pair and cluster logic.

## Cause and fix

Three floorplans were run on the same RTL before this one. The table gives the host
and the group-clock range over the seeds run.

| Run | Commit | Floorplan | Host | Group clocks | Seeds meeting every clock |
|---|---|---|---|---|---|
| A | 4c0bed7 | trace RAMs only | 101.0 to 105.7 | 144.5 to 205.2 | 1, 3, 4 |
| B | 4c0bed7 | trace and elastic buffer RAMs | 87.0 to 99.5 | 194.3 to 220.3 | none |
| C | 1adff31 | trace and elastic buffer RAMs | 91.2 to 99.3 | 193.2 to 218.6 | none |
| D | 1adff31 | trace RAMs only | 104.9 and 107.8 | 163.3 to 217.0 | 4 (seed 1 SDRAM 99.8) |
| E | 1adff31 | C and a bridge region X84-X122, Y1-Y20 | 94.9 to 104.2 | 200.6 to 222.3 | 1, 2, 3 |
| this | 8201ef4 | C and a bridge region X96-X124, Y1-Y12 | 101.0 to 112.5 | 197.8 to 215.5 | 1, 2, 3, 4 |

Left free, the group 3 elastic buffer RAMs went to the left half of the die (X19 to X33
on seed 1 of run A), and group 3 had 2 % of margin there. Binding each buffer RAM
beside its group's pins lifted every group clock above 190 MHz, but the host clock then
missed on every seed. Its critical path runs from the bridge adapter's transmit queue
through the `usb_txe_n` logic and the next word's selection into the data pins' output
registers, 13 LUT levels, of which 8.6 ns were routing on seed 1 of run C, because the
adapter's cells spread over X71 to X110 and Y2 to Y39 while its pins are at Y0. The
region under the pins shortens that path to 8.9 ns on seed 1.

## Not checked

The bridge region and the buffer sites are not checked on the routed design, only the
trace sites. The host path keeps its 13 levels, and seed 3 has 1 % of margin on the
host clock. Hold is nextpnr's own analysis of same-clock register paths only. No seed
other than these four was run, and runs A to E are not kept beyond this table.
