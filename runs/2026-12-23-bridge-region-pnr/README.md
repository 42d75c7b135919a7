# Place and route with the bridge region kept for the adapter, commits e9aaf72 and 2cef56c

The routed result of commit 197dacc missed the host clock on all four seeds, although
its floorplan had the bridge region that had closed the host clock at commit 8201ef4.
This record gives the cause, the fix of commit e9aaf72 and its run, and the run of the
name rule of commit 2cef56c. All runs used nextpnr-ecp5 0.11.1 (`--placer static`,
one thread per seed, two seeds side by side on a machine shared with other runs) and the
netlist of `make synth` for the RTL of commit 197dacc, which the later commits keep.

## Result

The runs of commit e9aaf72 were `make pnr-seeds` for seeds 1 and 2, whose seeds 3 and
4 were stopped to keep to two seeds at a time, and `make build/fpga/seedN/manresa_top.bit`
for seeds 3 and 4 afterwards. Every seed finishes routing
and passes the routed floorplan check. The table gives the maximum frequency per clock
in MHz, with the result of commit 197dacc beside it.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 197dacc, seeds 1 to 4 |
|---|---|---|---|---|---|
| core (50) | 61.1 | 57.9 | 60.0 | 57.6 | 55.8 to 61.4 |
| group 0 (150) | 193.1 | 202.3 | 214.1 | 204.8 | 193.2 to 218.6 |
| group 1 (150) | 195.7 | 209.6 | 208.9 | 203.2 | 209.4 to 218.1 |
| group 2 (150) | 217.1 | 206.7 | 211.6 | 202.7 | 199.0 to 210.1 |
| group 3 (150) | 219.2 | 197.4 | 201.5 | 212.0 | 197.4 to 206.7 |
| host (100) | 101.0 | 108.1 | 108.6 | **92.3** | **91.2 to 99.3** |
| SDRAM (100) | 118.6 | 125.3 | 116.8 | 126.3 | 114.1 to 129.3 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seeds 1, 2 and 3 meet every clock, and seed 4 misses the host clock. All 27 crossings
of seed 1 meet their bounds and every bridge and SDRAM pin of seed 1 uses its I/O
registers. Seed 3 was checked after routing with the check of commit 2cef56c, which refused it
for the name rule below, so its floorplan verdict was taken again with the check of
commit e9aaf72, as was that of seed 4.

```
check_floorplan: 68 trace buffer blocks and 16 elastic buffer RAMs, 84 bound sites
check_floorplan: 963 bridge cells, 0 outside X96-124 Y1-12; 78697 other logic cells, 0 inside
check_floorplan: PASS every bound RAM at its site and the bridge region kept in build/fpga/seed1/routed.json
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
```

## Cause

The bridge region's type filter was not at fault. nextpnr 0.11's packer leaves
`TRELLIS_COMB`, `TRELLIS_FF` and `TRELLIS_RAMW` cells, and the filter constrained all
886 logic cells named `u_bridge.` (601, 266 and 19). Its `TRELLIS_SLICE` and `CCU2C`
entries matched nothing. Yet the routed design of commit 197dacc had few of them in
the region, as the following table shows.

| Seed | Adapter cells in the region | Other logic cells in the region | Host clock (MHz) |
|---|---|---|---|
| 1 | 222 of 886 | 85 | 91.5 |
| 2 | 61 of 886 | 76 | 91.2 |
| 3 | 174 of 886 | 35 | 91.9 |
| 4 | 10 of 886 | 29 | 99.3 |

The static placer's legaliser tests each cell's region. The annealing refinement that
follows it picks a new bel for a moved cell inside that cell's region, but the cell it
displaces takes the old bel without a test of its own region, as read in nextpnr's
placer source. Other logic moving into the region can therefore push adapter cells
out, and once some are out the wirelength draws the others after them. The placements
were not traced move by move, so this is the cause found in the source, and the fix
below is its test. On seed 1 the host path ran from (77,25) to (98,9) with 8.6 ns of
routing in 10.9 ns.

## Fix

Commit e9aaf72 gives every other logic cell a region of its own that leaves out the
bridge area, so no swap can move an adapter cell out. Cells tied to an adapter cell by
a slice-internal path (carry, wide multiplexer, LUT to flip-flop, distributed RAM write
port) go with the adapter, because nextpnr may pack them as one cluster. That adds 77
cells, mostly carry chain ends, to the 886. On seed 1 the host path now stays within
X95 to X106 and Y5 to Y13, with 7.6 ns of routing in 9.9 ns.

The routed check then showed that synthesis names some adapter logic after the bridge
pins' nets (`usb_txe_n`, `usb_rxf_n` and the input registers of `u_usb_data`). These
106 cells were left in the fabric region and sat against the region's border (X95,
Y13 and Y14), some of them on the host critical paths of seeds 1 and 4. Commit 2cef56c adds
their names to the adapter's, which with their cluster partners gives 1,054 cells, and
the check fails a run in which a logic cell of these names is outside the region's
list.

Seeds 1 and 4 of commit 2cef56c were run first with
`make build/fpga/seedN/manresa_top.bit`, seed 4 because it had missed the host clock,
and seeds 2 and 3 then at commit ecaae17, which changes only the script's reporting.
All four seeds meet every clock with no hold violation and pass the routed floorplan
check. The host path of seed 1 stays within X100 to X110 and Y0 to Y13, with 6.9 ns of
routing in 9.2 ns. The following table compares the host clock in MHz.

| Seed | 197dacc | e9aaf72 | 2cef56c |
|---|---|---|---|
| 1 | 91.5 | 101.0 | 109.3 |
| 2 | 91.2 | 108.1 | 104.1 |
| 3 | 91.9 | 108.6 | 106.6 |
| 4 | 99.3 | 92.3 | 105.7 |

The other clocks of commit 2cef56c over the four seeds are core 56.7 to 60.7, groups
192.2 to 214.4 and SDRAM 118.0 to 132.3 MHz. Seed 1 again has 27 of 27 crossings within
their bounds and every listed pin in its I/O registers.

```
check_floorplan: 1054 bridge cells, 0 outside X96-124 Y1-12; 78606 other logic cells, 0 inside
check_floorplan: PASS every bound RAM at its site and the bridge region kept in build/fpga/seed1/routed.json
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
```

## Not checked

Whether nextpnr 0.11 packs a LUT and the flip-flop it feeds as one cluster was not
established, so the floorplan joins every such pair, which may put a few more cells
in the bridge region than needed. The group 3 elastic buffer RAMs sit at X78 to X84 of
row Y70, in the middle of the right half rather than at the die's right edge, because
the trace blocks hold row Y70 from X87 on. No run tried other sites for them. The
bridge region keeps its size of commit 8201ef4 (348 tiles for 1,054 cells) and was not
tuned. Seed 3 of commit e9aaf72 ended without a status file, because pnr.sh stopped
under `set -e` when the check refused it, before it wrote the status, and
`pnr_summary.py` then listed it as missing. Commit ecaae17 fixes that. pnr.sh checks
the floorplan only on a seed that meets timing, so the check of seed 4 of commit
e9aaf72 was run by hand on its routed netlist. Hold is nextpnr's own analysis of
same-clock register paths only.
