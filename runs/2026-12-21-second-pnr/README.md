# Second full place and route, commit 436069f

The design was placed and routed again after the deletion controller's join and
starvation rules, the register-map checks and the receiver's registered SKP scan had
changed. The run was `make synth pnr-seeds` from a clean export of commit 436069f
(nextpnr-ecp5 0.11, `--placer static`, one thread per seed, four seeds side by side).
Synthesis took about 5 minutes and routing 290 to 332 seconds per seed. Every seed met
every clock and packed a bitstream. Later commits change only simulation-only checks,
documents and scenarios, so these figures hold for the synthesized logic of the
current tree.

## Timing

The following table compares the achieved frequencies (MHz) of seed 1 with the first
run and gives the range over the four seeds.

| Clock | Target | First run, seed 1 | This run, seed 1 | This run, seeds 1 to 4 |
|---|---|---|---|---|
| core | 50 | 73.0 | 70.3 | 69.8 to 72.5 |
| group 0 | 150 | 170.4 | 169.8 | 169.8 to 180.5 |
| group 1 | 150 | 171.5 | 167.2 | 160.9 to 173.0 |
| group 2 | 150 | 163.7 | 170.9 | 163.2 to 183.0 |
| group 3 | 150 | 161.0 | 183.9 | 168.1 to 183.9 |
| host | 100 | 152.3 | 171.1 | 160.9 to 171.1 |
| ref | 25 | 179.2 | 149.5 | 133.5 to 149.8 |

```
pnr_summary: PASS committed seed meets timing, 3 of 3 others meet it
check_crossings: 22 pairs, 0 failed in build/fpga/seed1/report.json
```

The receiver's SKP-signature scan is no longer on any worst path. The group clocks are
now limited by the receiver's window check (`win_select` to `check`, 5.4 to 6.0 ns).
The worst core path (seed 1, 14.23 ns) runs in the alignment controller, from the
registered alignment decision (`apply_align`) through the delay arithmetic into
`a_valid`. The host clock is limited by the bridge's read strobe into the data output
enable (5.85 ns).

## Crossings

All 22 cross-domain pairs of seed 1 are within their bounds. The bounded delays are
0.91 to 1.55 ns; the tightest bound is 6.67 ns (core read pointers into the group
clocks, 1.11 to 1.33 ns). The reset pairs, which need no bound, reach 6.79 ns (the
front-end gearing reset of group 3).

## Resources

The following table counts the packed cells of seed 1 per unit.

| Unit | COMB | FF | Block RAM |
|---|---|---|---|
| Lane receiver and block lock (16) | 6,270 | 4,064 | 0 |
| Elastic buffer (16) | 3,069 | 3,061 | 16 |
| Deletion controller | 636 | 909 | 0 |
| Alignment controller | 1,185 | 768 | 0 |
| Deskew, compare, counters, generator (16) | 12,410 | 9,065 | 32 |
| Lane path glue and register read-back | 3,778 | 4,952 | 0 |
| Bridge adapter | 130 | 169 | 0 (8 LUT RAM) |
| Registers, crossings, resets, status | 1,186 | 1,107 | 0 |
| Front ends, top and cells without a path | 3,981 | 1,400 | 0 |
| Total | 32,645 (39 %) | 25,495 (30 %) | 48 (23 %) |

## Placement

`placement-seed1.png` uses the colours of the first run's picture. The receivers sit
beside their banks on both edges, and the buffer read sides, the deletion controller
and the alignment controller are together in the middle.

## Not checked

Hold timing (not reported by nextpnr-ecp5 0.11), the I/O timing of the LVDS, SDRAM and
bridge interfaces, and the bitstream on a board.
