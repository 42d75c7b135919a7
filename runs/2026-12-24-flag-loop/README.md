# One-edge flag loop of the bridge adapter, commits 78e65df and dc86f9f

Under a `usb_txe_n` that repeats L HH L HHH, L HHH L HHHH or L HH L HHHHH, a lone
answer word or a record chunk was driven only at high edges for as long as the pattern
lasted. The adapter chose the word for an edge from the flag captured two edges
earlier, so it never knew whether the word at the edge before would be taken, and had
to leave an edge idle after each early offer. A bridge that put its single low edges on
those idle edges took no word.

## Fix

The data and `usb_wr_n` pins are now driven through one LUT behind the `usb_txe_n` input
register and two word slots: the word of the last edge again if the bridge refused it,
or else the next word (commit 78e65df). The pins lose their output registers, and the
early offer, its hold terms and the replay queue are gone. A third slot keeps the order
when the bus turns to read in a stall, which is planned one edge ahead. The first routed
run met the host clock at 105.65 MHz, 10 MHz below release 1.2, with its worst path from
the parser's 12-bit first-read compare into the output enables. That compare is now a
flag of its own, held equal to the compare by a simulation check (commit dc86f9f,
whose whole-design figures are those of the release run that follows this record).

## Pin-level and adapter-alone runs

The three scenarios of the patterns (`tb_bridge_txe_lhh_lhhh`, `tb_bridge_txe_lhhh_lhhhh`,
`tb_bridge_txe_lhh_lhhhhh`) meet a lone WRITE answer, a lone READ answer and a record's
last chunk at every phase from either low edge, and stream two records from a random
edge. The following table compares the runs of `scripts/run_case.sh` and `make
txe-sweep` on the adapter of commit f94fdcf and of commit 9a87e5a. The old adapter ran
with the new testbench, which leaves the logs of every earlier scenario unchanged.

| Run | Adapter of f94fdcf | Adapter of 9a87e5a |
|---|---|---|
| tb_bridge_txe_lhh_lhhh | 24 checks fail | passes, 236 checks |
| tb_bridge_txe_lhhh_lhhhh | 30 checks fail | passes, 276 checks |
| tb_bridge_txe_lhh_lhhhhh | 130 checks fail | passes, 276 checks |
| make txe-sweep | 420 of 10,650 runs stop, in the 3 patterns | 30,390 runs, single high edges included, none stops |
| make tb-all | - | 132 of 138, listed misses only |

```
FAIL WRITE answer under LHHLHHH, pattern start 0, phase 5: answered 3040 ns after the request was taken, bound 640 ns
FAIL streamed record 0 under LHHLHHHHH, from edge 0, 3 edges late: no record's first chunk taken from the pattern's first edge (246043 ns) to the window's end (354000 ns)
```

The back-pressure scenarios pass on both adapters at their base seeds. The following
table gives their bridge counts and the records' build-to-receipt times.

| Scenario | Refused words, old and new | Idle low edges in chunks, old and new | Longest build to receipt, old and new |
|---|---|---|---|
| tb_bq1_txe_three_high_host_words | 11,918 and 9,578 | 4,725 and 5 | 75.7 and 52.2 µs |
| tb_bq2_two_edge_stalls_host_words | 11,598 and 10,884 | 5,733 and 180 | 206.7 and 196.5 µs |
| tb_bridge_txe_starve | 9,203 and 12,044 | 2,275 and 0 | receipt 449.8 and 428.9 µs |
| tb_bridge_txe_pulses | 27,825 and 30,334 | 7,282 and 9 | receipt 1,109.2 and 1,048.7 µs |

## Seed 1 of commit 78e65df

`make pnr SEED=1` on a copy of commit 78e65df routed in 46 minutes. Every clock met its
target. Its I/O register check was that of the parent commit, which still wanted output
registers at the 17 direct pins and failed them; the check of the direct pins and
`make io-delays` of commit f2e4323 pass on the same routed netlist. The following table
gives the clocks beside release 1.2's seed 1.

| Clock (target) | Release 1.2, seed 1 | Commit 78e65df, seed 1 |
|---|---|---|
| core (50) | 58.8 | 61.4 |
| groups (150) | 195.4 to 218.9 | 197.2 to 212.4 |
| host (100) | 115.2 | 105.7 |
| SDRAM (100) | 127.9 | 122.8 |

```
Info: Max frequency for clock                 '$glbnet$host_clk': 105.65 MHz (PASS at 100.00 MHz)
Info: Max delay posedge $glbnet$host_clk                 -> <async>                                 : 3.61 ns
```

The host path of 9.47 ns runs from the parser's `remaining` register through the
first-read compare, `answer_open`, `chunk_ready` and the bus turn to the output enable
register of `usb_be[1]`. The `<async>` line is the worst direct pin up to its pad, which
nextpnr reports and never checks. `make io-delays` budgets every direct pin from the
SDF. The worst is `usb_data[0]`, whose LUT sits 14 columns from its pad:

| Step of `usb_data[0]` from the `usb_txe_n` register | ns |
|---|---|
| input register clock to output | 0.500 |
| connection to the LUT | 1.440 |
| LUT | 0.180 |
| connection to the pad | 1.494 |
| LVCMOS33 output buffer (Trellis speed 8) | 2.193 |
| host clock at the register, latest (assumed), and PCB (assumed) | 1.784 + 0.5 |
| data at the bridge, latest, against 9.0 | 8.091, margin 0.909 |

The other 16 pins have 1.232 to 2.201 ns of setup margin and 4.166 to 4.953 ns of hold
margin. The picture `placement-seed1.png` shows the placement of this run.

## Not checked

The floorplan bounds the adapter's region but places no LUT near its pad. The host
clock figure at the fabric slot flip-flops is the budget's figure for the I/O
registers. The pin-level bridge model keeps `usb_txe_n` high for two edges or more, so
single high edges run only in the adapter-alone sweep. Seeds 2 to 4 were not run for
commit 78e65df.
