# Full-length Verilator runs at the stated rates, commits 989eba1 and ae0ad50

Two runs of the whole design at the pins, each about 20 ms long, were made in Verilator
5.046 with the behavioral cells, one core per run, on a machine shared with other runs.
`make rates` ran `tb_rates_long` on the tree of commit 989eba1, which holds the shared
FIFO cells. `make lanes-long` ran `tb_lanes_long` at commit ae0ad50, which adds that
scenario and its target to 989eba1 and changes no RTL, harness or model source, so
both runs used the same simulator build. Both passed, and the convergence check judged
both. An earlier `make lanes-long` at commit 510ff3c, before the scenario was held to
64 symbols of skew, drove the same stimulus and printed the same lines and counters.

## Lane run

`tb_lanes_long` drives all 16 lanes at the full lane rate (1.2 Gb/s per lane, 600 Mb/s
per pair) for 20.56 ms, of which 20.48 ms follow the RUN write at 81.0 us. The
following table gives its traffic.

| Item | Setting |
|---|---|
| Pattern | 256 words, four ordered-set blocks per pattern |
| Group clocks | +100, -100, +50 and -50 ppm |
| SKP sets | every 128 blocks, each lane's length chosen at every set within 8 symbols of its group's |
| Skew | 40 symbols between the extreme lanes, 60.90 symbols largest in send time (lanes 2 and 7 at 5,868.9 us), which the generator holds to 64 |
| Random errors | 1e-5 per bit, 3,874 in all lanes |
| Targeted errors | one bit in an SKP header (lane 1), an SKP symbol (lane 6), an SKP_END symbol (lane 13) and a data header (lane 4), three bits in each of two data blocks (lane 15), 20 bits in one alignment block (lane 11) and in two in a row (lane 2), 70 bits in all, at 400 to 708 us |
| Clock loss | group 2 (lanes 8 to 11) dropped mid-block from 10,300.0 to 10,340.0 us |
| Host | counters cleared after RUN, snapshots at 10.2, 15.0 and 20.48 ms, status read during the loss |

The target printed the following lines.

```
PASS tb_lanes_long: 20560 us in 236 s, convergence judged: last lane in sync 9.98 us after t0 10342.52 us (group clocks running)
harness: 20560.0 us simulated in 236.4 s (86.99 us/s), 106863779 evals, 1027985 core edges, 750272 aligned words, 1014 words to device, 1388 from device
PASS lane 8 relock after drop gap of group 2: in sync 12.5 us after the end
PASS lane 9 relock after drop gap of group 2: in sync 12.5 us after the end
PASS lane 10 relock after drop gap of group 2: in sync 12.5 us after the end
PASS lane 11 relock after drop gap of group 2: in sync 12.5 us after the end
PASS lane 2 relock after alignment block corrupted twice: in sync 8.4 us after the end
PASS every lane in sync 100 us after the pins meet the specification: convergence judged, t0 10342.52 us (group clocks running, group 2 drop ends at 10339.96 us), 16 lanes in sync, last lane 8 9.98 us after t0
293 passed, 0 failed
```

Every aligned word of every in-sync lane equals the model's (749,516 output words per
lane, 747,600 on the lanes of group 2). The lanes of group 2 left the mask 37.4 to 38.2
core cycles after their last word, against the bound of 40, and rejoined with one
search each, 12.5 us after their clock returned, against 100 us. The content skew
stayed within 14.94 words modulo 256 against the convergence check's 16, so the check
took the clock's return as t0 and judged the run. LANE_IN_SYNC read f0ff during the loss
and ffff at the three snapshots, and HANDSHAKE read OUT-OF-SYNC and then READY.

The following table gives the counters read over the bridge at the last snapshot, 20.40
ms after the clear. Words compared and the bit, word and block errors, alignment misses
and sync losses each equal the model's count over the same span. Header errors and SKP
sets deleted are judged against the model's range of blocks that can fall in the span,
and that range held a single value at all 96 of these reads (two per lane at each of
the three snapshots). Every read of the earlier snapshots passed in the same way.

| Lane | Words compared | Bit errors | Word errors | Block errors | Header errors | SKP deleted | Align misses | Sync losses | EB max fill |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 746,596 | 255 | 279 | 261 | 6 | 1,460 | 0 | 0 | 46 |
| 1 | 746,596 | 242 | 262 | 247 | 6 | 1,460 | 0 | 0 | 44 |
| 2 | 746,344 | 271 | 254 | 236 | 4 | 1,460 | 2 | 1 | 41 |
| 3 | 746,596 | 215 | 227 | 218 | 3 | 1,460 | 0 | 0 | 43 |
| 4 | 746,596 | 238 | 266 | 244 | 7 | 1,460 | 0 | 0 | 44 |
| 5 | 746,596 | 243 | 259 | 247 | 4 | 1,460 | 0 | 0 | 42 |
| 6 | 746,596 | 231 | 255 | 237 | 6 | 1,460 | 0 | 0 | 43 |
| 7 | 746,596 | 233 | 241 | 235 | 2 | 1,460 | 0 | 0 | 43 |
| 8 | 744,680 | 246 | 258 | 249 | 3 | 1,457 | 0 | 1 | 41 |
| 9 | 744,680 | 211 | 219 | 213 | 2 | 1,457 | 0 | 1 | 40 |
| 10 | 744,680 | 236 | 264 | 243 | 7 | 1,457 | 0 | 1 | 40 |
| 11 | 744,680 | 231 | 227 | 215 | 3 | 1,457 | 1 | 1 | 41 |
| 12 | 746,596 | 248 | 268 | 253 | 5 | 1,460 | 0 | 0 | 43 |
| 13 | 746,596 | 232 | 248 | 236 | 4 | 1,460 | 0 | 0 | 39 |
| 14 | 746,596 | 226 | 234 | 228 | 2 | 1,460 | 0 | 0 | 42 |
| 15 | 746,596 | 240 | 263 | 242 | 6 | 1,460 | 0 | 0 | 43 |

The elastic buffers stayed at 46 words or below against the limit of 124.

## Rate run

`tb_rates_long` is unchanged from `runs/2026-12-21-record-rates`: aligned records of
1,800 entries (129,652 bytes) on external triggers every 916 us while the host streams
them out. The target printed the following rate lines.

```
PASS rates: every trigger pulse taken: 21 pulses, 21 triggers, 21 accepted, 0 rejected
PASS rates: every record received whole: 21 records, 21 built, 0 discarded, 0 stream faults
PASS rates: record write rate: 141.7 MB/s over records 3 to 21, target 140 MB/s
PASS rates: host read rate: 141.8 MB/s over records 3 to 21, target 140 MB/s
PASS rates: host takes each record before the next trigger: longest build-to-receipt time 745.2 us, trigger spacing 916.0 us
PASS rates: SDRAM figures over the steady part: busy 0.741, write 136.9 MB/s, read 142.9 MB/s, 2571 refreshes (142.8 per ms), max refresh debt 0.90, 0 lost, 0 rejected, 180 windows
227 passed, 0 failed
```

The following table compares the run with the one at commit 0206372, before the shared
FIFO cells.

| Figure | Commit 0206372 | Commit 989eba1 |
|---|---|---|
| Record writes into the SDRAM | 141.7 MB/s | 141.7 MB/s |
| Host reads at the bridge pins | 141.8 MB/s | 141.8 MB/s |
| SDRAM busy fraction | 0.741 | 0.741 |
| Refreshes, largest refresh debt | 2,571, 0.90 | 2,571, 0.90 |
| Longest build-to-receipt time | 745.2 us | 745.2 us |
| Records lost, rejected, discarded | 0, 0, 0 | 0, 0, 0 |
| SDRAM model violations | 0 | 0 |
| Checks passed | 226 | 227 |

Every record read at the bridge pins equals the model's prediction word for word, CRC
included. The extra check is the convergence verdict, added to every scenario after
commit 0206372, which judged the run with its last lane in sync 16.44 us after RUN.

## Run times

The runs shared the machine with place-and-route and testbench runs of other
branches, at a load of 9 to 21 on 15 cores, so their wall times are upper figures. The
following table gives them.

| Run | Simulated | Simulator | Per simulated ms | Whole target |
|---|---|---|---|---|
| `make lanes-long`, commit ae0ad50 | 20.56 ms | 236 s | 11.5 s | 369 s |
| `make lanes-long`, commit 510ff3c | 20.56 ms | 268 s | 13.0 s | 423 s |
| `make rates` | 20.62 ms | 312 s | 15.1 s | 452 s |

The rest of each target is the model's generator and checker. The checker of
`tb_lanes_long` needs about 4 GB of memory (3.97 GB peak resident in a run of the same
scenario under `/usr/bin/time`). At these speeds the lane run was made as long as the
rate run. A 2.56 ms version of the same traffic took 48 s for the whole scenario. Because
`make model-test` builds the case of every scenario, `tb_lanes_long` adds 27 s to it.

## Other seeds

`tb_lanes_long` was also run with `scripts/run_case.sh` at seed offsets 1000 to 5000 on
commit 510ff3c, two at a time, which moves the skew, phases, SKP choices and errors.
Every run passed its 293 checks and was judged. At offset 3000 two lanes lie 64.15
symbols apart in send time, so the generator of commit ae0ad50 refuses that seed. The
following table gives the relock of the four lanes of group 2 after their clock
returned and the largest content skew after t0.

| Seed offset | Relock of lanes 8 to 11 | Content skew | Largest skew in send time |
|---|---|---|---|
| 0 (the target's run) | 12.5 us | 14.94 words | 60.90 symbols |
| 1000 | 19.8 to 26.7 us | 15.69 words | 63.84 symbols |
| 2000 | 16.9 to 23.5 us | 14.44 words | 58.75 symbols |
| 3000 | 18.8 us | 14.94 words | 64.15 symbols |
| 4000 | 17.2 us | 15.25 words | 62.07 symbols |
| 5000 | 13.1 to 20.2 us | 14.69 words | 59.50 symbols |

At offset 1000 the content skew came within 0.31 words of the check's limit. The
target runs the base seed only, but another seed or a change to the generator can leave
the run outside the specification, and the target then fails for want of a judged
verdict rather than for a fault of the design.

## Not covered

Within its target each scenario ran at its base seed only, and the lane run at five
more seeds outside it. The rate run was not repeated at other seeds. The lane run starts
with 40 symbols of skew, not the specification's 64, because with 64 symbols and
per-lane SKP lengths the content skew exceeds the convergence check's 16 words and the
check could not judge the run, as in `tb_full16`. The lane run loses one group once, at
one error rate, and its relock time stands on that one loss. The SDRAM and bridge
figures of the rate run are the budgets' assumed ones. Both runs use the behavioral
cells, not the synthesized netlist.
