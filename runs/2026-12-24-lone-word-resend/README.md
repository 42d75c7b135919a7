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
No pin-level scenario was written for the lone word, and `make tb-seeds` was not run.
