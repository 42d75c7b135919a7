# A word alone in flight under a periodic usb_txe_n, commits 4e604c8 and 83045c8

Under a `usb_txe_n` of one low edge and three high edges, the address word of a WRITE
answer, and the last data word of a record's last chunk, were driven at every other edge
for ever, always at a high edge. A refused word with no word behind it on the pins was
driven again two edges after each refusal, because the alternating early offer acted
only through a second word on the pins. Its parity never changed, so every single low
edge followed by an odd number of high edges stopped it.

## Fix

A word refused at the edge where `usb_txe_n` rose now holds the next send at every other
rise whether or not a word stands behind it, so a lone word follows the schedule that a
word with a follower already had. The two terms of the hold are registered a cycle
ahead, so `can_send` stays one LUT deep. The commit message of 4e604c8 shows why every
pattern of one low run and one high run per period now moves, for every high run of two
edges or more.

## Result

`make txe-sweep` (commit 83045c8) drives the adapter alone with every periodic pattern of
up to 9 edges, six start offsets and five traffic mixes, 10,650 runs. The six
back-pressure scenarios ran at seed offsets 0, 1000 and 2000 with the simulator built
before and after the change, and the sweep of commit 83045c8 was also run on the RTL of
commit 2f2f6c1. The following table compares the runs.

| Run                                        | Before (commit 2f2f6c1)          | After (commit 4e604c8)           |
|--------------------------------------------|----------------------------------|----------------------------------|
| `make txe-sweep`                           | 1,080 runs stop, in 7 patterns   | 420 runs stop, in 3 listed       |
| back-pressure scenarios, 3 offsets         | 18 of 18 pass                    | 18 of 18 pass                    |
| words taken and rates, 18 runs             | 4,946 to 98,116 words            | the same in every run            |
| refused words, 18 runs                     | 2,992 to 27,926                  | the same in 12, -7 to +20 in 6   |
| idle edges inside chunks, 18 runs          | 39 to 5,997                      | the same in 17, +1 in 1          |
| `make ooc-bridge_adapter`, seed 1          | 154.32 MHz at 133 MHz            | 164.10 MHz at 133 MHz            |
| `make pnr SEED=1`, host clock              | 120.4 MHz (release 1.1 record)   | 116.67 MHz, full run passed      |
| `make tb-all TB_JOBS=2`                    | not run                          | 122 of 128, listed misses only   |

The refused counts move where a lone word refused at a rise now waits one more edge, and
`tb_bridge_txe_pulses` at offset 2000 has one more idle edge at a first low edge (5,976
against 5,975). The out-of-context path of both runs is the receive side's packet count.
The whole-design figure before the change is that of the release 1.1 record, whose RTL
is that of commit 2f2f6c1, and its seed 1 was not run again here, so the 0.26 ns between
the two is not split between the change and placement. The whole-design host path after
the change starts at the `usb_txe_n` input register and runs through the replay
selection and the staging into the transmit queue's count.

```
Info: Max frequency for clock                 '$glbnet$host_clk': 116.67 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.50  0.50 Source usb_txe_n$tr_io$IOL.INFF
Info:      setup  0.00  8.57 Source u_bridge.u_tx_queue.pop_LUT4_D_Z_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q.DI
```

## Not covered

The sweep still stops in L HH L HHH, L HH L HHHHH and L HHH L HHHH, where the early
offer can alternate in step with high runs of alternating parity. A stream stops there
too, before and after the change. A run of the sweep to 12 edges (59,040 runs) stopped
only in patterns of that kind (two high runs of opposite parity after single low edges).
`make tb-seeds` was not run for this record.

## Pin-level scenarios

The `bridge_txe_lone` scenarios meet a lone OS_MATCH_MASK write, a lone read of it and
the last data word of a record's last chunk at every phase of a `usb_txe_n` held low
for one edge and high for two, three, five or seven, with the bounds and the phase rules
of the pin-level testbench document, section "Record scenarios". Under three, five and
seven edges high, the bridge adapter of commit 2f2f6c1 lets the bridge take every word
but the last of an answer or of the record's last chunk, and then drives the last word
at every other edge, always at a high edge. That word leaves only in the 1 µs of
`usb_txe_n` low after the window. Every answer still equals the model and every record
arrives with its CRC and matches the model, so only the time checks fail. The following
table gives the runs of `scripts/run_case.sh` at commit 305cc31. The wall times were
taken on a shared machine.

| Scenario | Phases | Result | Simulated, wall time |
|---|---|---|---|
| bridge_txe_lone_2high | 3 | passes, answers 220 to 370 ns after the request, last words 20 to 170 ns after the pattern's first edge (104 checks) | 370 µs, 15 to 39 s |
| bridge_txe_lone_3high | 4 | 8 answers 2,970 to 3,020 ns after the request (bounds 820 and 980 ns), 4 last words 9.4 to 9.6 µs after the pattern's first edge (bounds 240 to 480 ns), 12 of 114 checks fail | 415 µs, 13 to 34 s |
| bridge_txe_lone_5high | 6 | 12 answers 2,970 to 3,040 ns (bounds 980 and 1,220 ns), 6 last words 9.4 to 9.6 µs (bounds 360 to 960 ns), 18 of 134 checks fail | 505 µs, 17 to 51 s |
| bridge_txe_lone_7high | 8 | 16 answers 2,970 to 3,060 ns (bounds 1,140 and 1,460 ns), 8 last words 9.4 to 9.6 µs (bounds 480 to 1,600 ns), 24 of 154 checks fail | 595 µs, 18 to 43 s |

The `PATTERN` lines that these scenarios need are the only change to the logs of
`bq1_txe_three_high_host_words`, `bq2_two_edge_stalls_host_words`,
`bridge_txe_pulses`, `bridge_txe_starve`, `bridge_txe_reset_host` and
`bridge_txe_reset_sdram`. Their `host.log`, `bridge.log` and
`records.log` at the base seed are byte for byte those of commit 2f2f6c1, with the same
stall counts, and `make bridge-monitor-check` still rejects its case with 699 high runs
of one edge.

With the fix merged, all four scenarios pass in `make tb-all` at commit 7c3bf00 (129 of
135 scenarios, every failure a listed miss).

