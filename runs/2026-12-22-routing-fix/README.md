# Routing on every seed after the reset tree and the trace floorplan, commit e09bcbb

This run placed and routed the whole design after the changes that follow from the
congestion diagnosis (`runs/2026-12-22-congestion-diagnosis`). The run was
`make pnr-seeds` at commit e09bcbb (nextpnr-ecp5 0.11.1, `--placer static`, the
default router, one thread per seed, four seeds side by side on a machine shared with
other runs, load average about 20 on 15 cores). The same four seeds, run earlier from
a working tree with the same netlist and floorplan, gave the same figures to the last
digit, in 430 to 923 s of router time. Later commits change only documents and a
report script.

## Cause

The diagnosis found the overuse where the lane hub is crossed, on general routing. The
largest nets of the synthesized netlist, counted with `scripts/net_fanout.py` on the
`make synth` netlist of commit 3720c93, were the core reset (15,881 reset pins), the
snapshot strobe (4,512 clock enables) and the four group resets (1,360 each). Two more
were made by synthesis: the reset-pending flops of the 16 deskew lanes and their read
and difference valid flops had identical inputs, so they were merged into single nets
of 1,513 and 1,163 loads that spanned every lane. The trace buffer's RAMs sat in the
middle rows under the hub (34 blocks in row Y46 and 31 in row Y70 on seed 1).

## Fix

Every reset synchronizer now drives a reset tree of kept leaf flops (`reset_tree.sv`),
one per unit, per deskew lane and per lane of each elastic-buffer side, each released
one clock after its synchronizer. The units of one domain therefore leave reset in the
same cycle relative to each other as before, and the per-lane leaves also keep the
deskew lanes' identical flops apart. A lane's receiver and buffer write side share one
group-clock leaf. The counter clear and snapshot strobes leave one kept flop per lane
in the register file, in the same cycle as the single flop before. The trace entry and
the forward-stage and raw words lost their reset and the forward enable, because every
reader qualifies them. The floorplan (`scripts/floorplan.py`, run by `make pnr` before
placement) binds the 68 trace blocks in slice order to row Y82 and to row Y70 from X87,
and `scripts/check_floorplan.py` fails a run whose routed blocks are elsewhere. No
logic region is constrained, so the heap placer was not needed. `make lint` passes
and `make tb-all` passes 69 of 77 scenarios, the eight others being the listed
misses, at commit 5a0fc96.

The following table compares the nets and the trace placement.

| Item | Commit 3720c93 | Commit e09bcbb |
|---|---|---|
| Core reset | 1 net, 15,881 loads | 24 leaves, at most 1,529 loads |
| Snapshot strobe | 1 net, 4,512 loads | 16 nets, 282 loads |
| Deskew reset-pending and valid nets | merged, 1,513 and 1,163 loads | one per lane |
| Group resets | 4 nets, 1,360 loads | 16 leaves, 340 loads |
| Buffer read-side resets | 4 nets, 556 loads | 16 leaves, about 139 loads |
| Trace blocks | rows Y46 and Y70, under the hub | row Y82 (52) and Y70 from X87 (16) |
| Logic cells, flip-flops | 42,702, 32,493 (commit fdd6879) | 43,035, 32,952 |

## Timing

Every seed finished routing, and every seed meets every clock with no hold
violation. The following table gives the figures of this run beside those of
`runs/2026-12-22-lateness-pnr` (commit fdd6879), in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | fdd6879 seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|---|---|
| core | 50 | 61.9 | 61.7 | 61.8 | 63.1 | 64.0 / 61.7 / - / 61.2 |
| group 0 | 150 | 204.4 | 197.6 | 198.1 | 215.7 | 192.6 / 203.0 / - / 194.9 |
| group 1 | 150 | 197.5 | 185.2 | 176.0 | 197.0 | 187.8 / 162.5 / - / 208.3 |
| group 2 | 150 | 205.4 | 173.1 | 187.6 | 190.2 | 185.6 / 175.9 / - / 172.3 |
| group 3 | 150 | 174.4 | 171.7 | 153.4 | 165.8 | 180.5 / 148.5 / - / 143.4 |
| host | 100 | 110.2 | 111.2 | 116.8 | 110.0 | 118.4 / 103.5 / - / 118.0 |
| SDRAM | 100 | 110.1 | 109.5 | 124.3 | 100.5 | 113.3 / 109.0 / - / 117.1 |
| ref | 25 | 131.0 | 130.5 | 126.5 | 131.1 | 114.4 / 149.9 / - / 107.3 |
| hold violations | 0 | 0 | 0 | 0 | 0 | 0 / 0 / not routed / 0 |
| router time (s) | | 1,019 | 1,220 | 1,119 | 700 | seed 3 stopped at 3,661 |

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
check_crossings: 27 pairs, 0 failed in build/fpga/seed1/report.json
check_floorplan: 68 trace buffer blocks, 0 outside the floorplan
Info:     379261 |    94535     277461 |   69   158 |         0|       2.45    1118.88|   (seed 3)
```

The group 3 misses of seeds 2 and 4 are gone. The group 3 limit on seeds 1, 2 and 4 is
now a lane's group-reset leaf into the reset pins of its receiver or buffer write side
(5.7 to 6.0 ns), and on seed 3 the receiver's SKP decision of lane 13 into its word
register (6.52 ns, 5.59 ns of it routing, one net from X109 to X17). In both cases the
group-clock logic of a group 3 lane was pulled towards the left half, where the placer
put the lane's elastic-buffer RAM (lanes 12 to 14 at X10 to X24 on seed 1). Lane 11,
named for the group 3 miss of seed 2 in the earlier record, is in group 2 (group g
holds lanes 4g to 4g+3), so that path was not in lane 11 as written. The log of that
run was not kept, so it could not be checked.

The SDRAM clock of seed 4 passes by 0.5 %. Its worst path runs from the SDRAM
controller's commit logic at Y20 to the reservation counter of the record crossing at
Y86 (9.95 ns, 8.20 ns routing), because the crossing's SDRAM half is placed by its core
half next to the trace at the bottom. The core clock's worst path on seed 1 runs from a
buffer read side through the fill compare into the alignment controller (16.2 ns).

## Resources

The following lines are the packed cells of seed 1 per unit (`scripts/unit_usage.py`).

```
unit                                             COMB  LUT est       FF    RAM RAM est
Deletion and deskew controller                   4469     3000     2588      0      0
Deskew, compare, counters, generator (16)       12666    19200    10617     32     32
Trace, trigger and record builder                3024     4500     2128     68     68
total                                           43035    53500    32952    120    124
```

## Placement

`placement-seed1.png` shows the placed cells of seed 1 by unit, the trace in black along
the bottom RAM row and the right end of row Y70.

## Not checked

The router's heat maps were not produced (the default router has none), so the overuse
in the hub after the change is not measured, only the finished routing. The margins of
group 3 on seed 3 (2.2 %) and of the SDRAM clock on seed 4 (0.5 %) are small, and both
come from placement as described above. Binding each lane's elastic-buffer RAM to its
group's side of the die and registering the commit into the record crossing are the
changes that the reports point to, and neither was tried. The out-of-context runs of
the lane path and the trace unit were not repeated after the reset change. The I/O
budgets remain untimed, as before.
