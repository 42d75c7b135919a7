# Out-of-context timing with the shared FIFO cells, commit a709520

The elastic buffer and the record and stream crossings now use one Gray-pointer FIFO
cell (`rtl/common/gray_fifo.sv`), and the bridge adapter's receive, answer and
descriptor queues use one register FIFO (`rtl/common/small_fifo.sv`). The bridge
adapter, the record store and the elastic buffer were timed alone with
`make ooc-bridge_adapter`, `make ooc-record_store` and `make ooc-elastic_buffer`,
nextpnr-ecp5 0.11.1 `--placer static`, one thread per run.
The same targets at commit 3720c93, before the change, give the figures to compare
with. Seed 2 of the bridge adapter was run with `OOC_SEED=2` on both commits.

## Cycle timing

Every function and latency of the three units is unchanged. The new modules were run
in lockstep against the modules of commit 3720c93 in a Verilator testbench that is not
part of the repository: random writes, pops, bridge pin traffic, stream words and
resets at eight seeds, about 1.7 million compared cycles per seed with both FIFOs full in
about a fifth of the write cycles, and no output differed in any cycle. The same
testbench reported differences at once with the full level of the cell moved by one
word and with the answer queue's full flag moved by one word.

## Bridge adapter

The first version of the small FIFO reached 148.0 MHz on seed 1 and 143.1 MHz on
seed 2, against 156.6 and 150.4 MHz before. The worst path ran from the stream
handshake through the descriptor push into the descriptor count.

```
6.76 ns  chunk_room -> stream_ready -> take -> desc_push -> 3 LUTs of count + push - pop -> count
```

The push is decided late in the cycle, so the count now moves by one through a select
of the incremented and the decremented count, and push and pop enter only that select.
The worst path on seed 1 is again in the bus control (the answer queue's push and the
bus phase into `usb_oe_n`, 6.17 ns), and on seed 2 in the record buffer's read
decision (6.02 ns).

## Results

The following table gives the clock figures after routing.

| Unit | Clock | Target (MHz) | 3720c93 | a709520 |
|---|---|---|---|---|
| bridge_adapter, seed 1 | host | 133 | 156.6 | 162.1 |
| bridge_adapter, seed 2 | host | 133 | 150.4 | 166.2 |
| record_store, seed 1 | core | 67 | 139.8 | 144.3 |
| record_store, seed 1 | SDRAM | 133 | 154.6 | 153.8 |
| record_store, seed 1 | host | 133 | 175.7 | 180.7 |
| elastic_buffer, seed 1 | group (write) | 200 | 281.8 | 284.1 |
| elastic_buffer, seed 1 | core (read) | 67 | 181.9 | 184.6 |

The record store's worst paths lie outside the FIFOs, in the controller's commit
decision on the SDRAM clock and in the ring status on the core clock, as before.

The following table gives the synthesis figures of `scripts/synth.sh` for each unit and
for the whole design, which keeps its 68 DP16KD as well.

| Unit | Commit | LUT4 | CCU2C | TRELLIS_FF | PDPW16KD | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| elastic_buffer | 3720c93 | 133 | 25 | 208 | 1 | 0 |
| elastic_buffer | a709520 | 133 | 25 | 208 | 1 | 0 |
| record_store | 3720c93 | 1,350 | 284 | 1,407 | 3 | 0 |
| record_store | a709520 | 1,343 | 294 | 1,449 | 3 | 0 |
| bridge_adapter | 3720c93 | 435 | 77 | 302 | 1 | 19 |
| bridge_adapter | a709520 | 428 | 80 | 302 | 1 | 19 |
| manresa_top (`make synth`) | 3720c93 | 28,211 | 5,579 | 32,598 | 52 | 19 |
| manresa_top (`make synth`) | a709520 | 28,196 | 5,601 | 32,640 | 52 | 19 |

The crossings take the cell's precomputed next two Gray write pointers, which adds 21
flip-flops and five carry cells to each of the two crossing FIFOs. The top bit of the
Gray pointer no longer merges with the binary pointer's top bit.

```
ooc: Max frequency for clock 'host_clk': 162.05 MHz (PASS at 133.00 MHz)
ooc: Max frequency for clock 'host_clk': 166.20 MHz (PASS at 133.00 MHz)
ooc: Max frequency for clock 'sdram_clk': 153.82 MHz (PASS at 133.01 MHz)
```

At commit a709520 `make lint`, `make memories-check` and `make pack` pass, `make tb-all`
with `TB_JOBS=2` passes 69 of 77 scenarios with only the listed misses failing, and
`make mutants` catches 13 faults and proves M2, M5 and M10 equivalent.

Not run: the record store and the elastic buffer on seeds other than 1, the lane path
out of context, and place and route of the whole design.
