# Routing congestion of the whole design, commit c0f9484

This run looked for the cause of the routes that do not finish (seed 3 of
`runs/2026-12-22-lateness-pnr` stopped after 61 minutes with 44,176 overused wires,
and seed 1 did not finish in either earlier full run). The RTL of commit c0f9484 was
synthesized as in `make synth` and seeds 1 and 3 were routed with nextpnr-ecp5 0.11.1,
`--placer static`, `--router router2 --router2-heatmap`, one thread each, under a
50-minute limit. No fix came out of it, and nothing here is applied by `make pnr`.

## Result

Neither seed finished. The overuse rose and fell instead of falling, as the last
router lines show.

```
Info:     iter=254 wires=932237 overused=7983 overuse=8068 archfail=NA   (seed 1)
Info:     iter=87 wires=944970 overused=10617 overuse=10772 archfail=NA  (seed 3)
```

Summed over the last 20 iterations of the heat maps, the overuse lies left of the
centre and in the middle rows: 80,958 in the centre ninth of the die on seed 1, 23,960
in the left-middle ninth and 74 on the whole right side. The worst tiles were X41-72,
Y48-58 on seed 1 and X39-49, Y34-50 on seed 3, on general routing wires (H02, V06,
V02), not on global or dedicated resources.

## Cause

The hot window is only 8 to 9 of 16 cell slots full, so it is not a full area. It is
where the lane hub is crossed: it holds the read sides of the elastic buffers (1,749
of 8,412 buffer cells), part of the deskew lanes and about a third of the deletion
controller. The placer put the 612-bit trace buffer's block RAMs in the two middle RAM
rows (34 blocks at Y46 and 31 at Y70), under the hub, so the trace write and read paths
cross it too. High-fanout control nets use general routing, because nextpnr 0.11.1
promotes only clocks to the global network. The following table gives the largest.

| Net | Loads |
|---|---|
| core reset, after the core reset synchronizer | 15,860 |
| `u_core.snapshot` | 4,512 |
| each group reset | 1,360 |
| `output_valid_pipe` | 1,163 |
| trace buffer read enable | 609 |
| forward strobe | 593 |
| each register read-back select | 512 |

The core reset was the most overused net on both seeds.

## What failed or went unchecked

A floorplan of ten regions (each group's receivers and elastic buffers beside its bank,
the decision logic in the centre, the deskew lanes by their group's side, the trace in
the lower RAM rows, the record path and bridge under the top pins) caught 884 to 11,764
cells per region, but `--placer static` did not finish its strict legalisation on any
of four seeds within 80 minutes, with 13 to 14 % of the logic cells still overlapping
when it began. The heap placer, which supports regions, was not tried. The lower RAM
row holds only 52 of the 68 blocks that the trace buffer needs.

Replicating each group reset per receiver and per elastic buffer stopped 36 of 75
scenarios at time 0 on the receiver's stale-ready check, and was not kept. Its cause
was not found.

Next steps that follow from the reports: keep the trace buffer out of the middle RAM
rows, pipeline or split the core reset and the snapshot strobe per unit, and place the
floorplan with the heap placer or with loose regions only for the trace RAMs and the
group blocks.
