# Host clock path of the bridge adapter, commit ea7519b

The whole-design place and route of commit ed0bc48 (`make pnr-seeds`) missed the host
clock on seeds 1, 3 and 4 (91.4, 98.0 and 94.7 MHz, seed 2 101.2 MHz). The critical path
of seed 1 ran from the receive queue through the read strobe's bus-phase logic, the
transmit queue's pop, the replay selection and the descriptor and transmit queue reads
into the output register of a data pin.

```
Info:   clk-to-q  0.40  0.40 Source u_bridge.u_rx_queue.pop_LUT4_D_Z_TRELLIS_FF_CE.Q
Info:    routing  1.50  10.84 Net usb_data_next[1] (108,4) -> (119,0)
Info:      setup  0.10  10.94 Source u_usb_data.g_pin[1].u_pad$IOL.TXDATA0
Info: 2.65 ns logic, 8.29 ns routing
```

## Cause and fix

The word for the data pins was chosen in the cycle in which it was sent, so the choice
between answer, chunk header and chunk data, the chunk start (host words waiting, room in
the receive queue, answers open) and the send decision all fed the data multiplexer. The
adapter now stages the next word in a register one cycle ahead. Answer and data words
leave their queues when they are staged. A chunk header is staged as an offer that is
chosen again at every cycle, and its descriptor is taken only when the header is loaded,
so an answer, a flush or a pending host reset still displaces it. The data pins take the
first word to send again or else the staged word at every cycle, selected by
`usb_txe_n` and registered flight state only, and `usb_wr_n` marks the words sent. The
packet format, the word order, the replay rule and the stall figures of the bridge
interface are unchanged.

## Result

The following table compares the runs before and after the change.

| Run                                          | Before (commit ed0bc48)        | After (commit ea7519b)        |
|----------------------------------------------|--------------------------------|-------------------------------|
| `make pnr SEED=1`, host clock                | 91.4 MHz, 14 LUT levels to pin | 114.6 MHz, 0 hold violations  |
| `make pnr SEED=2`, host clock                | 101.2 MHz                      | 112.7 MHz, 0 hold violations  |
| `make ooc-bridge_adapter`, seed 1            | 155.4 MHz at 133 MHz           | 140.1 MHz at 133 MHz          |
| `make ooc-bridge_adapter`, seed 2            | not run                        | 140.4 MHz at 133 MHz          |
| bridge and record scenarios, offsets 0, 1000 | not run                        | 58 of 58 pass                 |
| `make tb-all TB_JOBS=4`                      | not run                        | 99 of 105, listed misses only |
| `make synth pack io-registers-check`         | not run                        | pass                          |

Seed 1 now meets every clock (core 60.5 MHz, group clocks 213.0 to 222.4, SDRAM 122.0),
and its host clock path lies in the record buffer's write side, from the stream
crossing's count through `take` into the record count's carry chain.

```
Info:   clk-to-q  0.40  0.40 Source u_bridge.record_read_LUT4_Z_B_LUT4_D_Z_CCU2C_A1_CIN_CCU2C_COUT_B1_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.73 Source u_bridge.record_read_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 2.69 ns logic, 6.04 ns routing
```

Out of context, the adapter's critical path on both seeds is the receive side's packet
count (`packet_left`, six LUT levels and a 14-bit carry chain, 7.1 ns), whose logic the
change did not touch. The data pins' output enables and the strobes `usb_rd_n`,
`usb_wr_n` and `usb_oe_n` are still decided in their own cycle through the bus-phase
logic. Seed 2 also meets every clock. Seeds 3 and 4 of the whole design were not run, and neither were `make tb-seeds`
or the four-state, coverage and netlist runs.
