# Stop flags ahead of the group read-side and crossing resets, commit 6e74229

A soft reset of a group cleared the read sides of its four elastic buffers while the
lanes were still in the mask, and an SDRAM reset cleared the ring snapshot and its
handshake under the running core counts. Both clears come from a reference-clock flop
through asynchronous resets, so they land between the reader's clock edges, and the
reader took a mix of old and cleared values. The same held for the stream crossing and
the STREAM synchronizer under the bridge adapter, and for both halves of the record
crossing under the SDRAM controller and the trace.

The reset controller now raises a stop flag 4 reference cycles (160 ns) before each of
these resets. Each reader synchronizes the flag in its own clock and treats the
crossing as down from then on. A group passes through a LEAVE phase with its front end
still running, soft pulses start after the lead, and a PLL loss resets the crossings
after the lead while its own domains are reset at once. The checker's SDRAM race window
grew from 320 ns to 480 ns and the core reservation race from 60 ns to 220 ns, because
captures and reservations now stop at the flag.

The testbench's reset monitors, written apart from the change, judge the partial update
itself: one requires that no lane of the mask has its buffer's read side in reset at a
core edge, and one per crossing requires that no crossing reset falls in a cycle that
began or ended with an update of its reader pending. On the RTL of commit 2f2f6c1 they
stop nine scenarios (table below). With the stop flags merged, every one passes, and the
20 reset scenarios pass at their base seed (merge commit 81b4e46). The lead itself is
held by a simulation check in the reset controller, which stopped `tb_resets` with the
soft pulse one cycle early:

```
%Error: reset_controller.sv:421: ... record crossing reset 3 cycles after its stop
```

and `tb_trace_reset_group` with the LEAVE phase one cycle short:

```
%Error: reset_controller.sv:430: ... group 1 halted 2 cycles after its stop
```

## Result

| Run                                          | Before (commit 2f2f6c1) | After (commit 6e74229)          |
|----------------------------------------------|-------------------------|---------------------------------|
| make synth, LUT4                             | 31,218                  | 31,179                          |
| make synth, TRELLIS_FF                       | 34,591                  | 34,622                          |
| make synth, CCU2C                            | 7,346                   | 7,341                           |
| make tb-all TB_JOBS=5                        | not run                 | 122 of 128, every miss listed   |
| 12 reset scenarios at offsets 1000 and 2000  | not run                 | 24 of 24 pass                   |
| make model-test                              | not run                 | 322 passed                      |
| make lint                                    | not run                 | clean                           |

Place and route, the routed crossing check, coverage, the four-state and netlist runs,
the mutants and the full seed sweep were not run. The Murphi models were not changed
or run.

## Reset monitors on the RTL of commit 2f2f6c1

| Monitor | Scenario and stop |
|---|---|
| buffer read side in the mask | `tb_resets` at 200.58 µs (lanes 0 to 3), `tb_trace_reset_group` at 217.54 µs (lanes 4 to 7) |
| ring status, capture pending | `tb_trace_reset_race_sdram` at 229.30 µs, `tb_trace_reset_sdram_sweep` at 360.50 µs, `tb_bridge_txe_reset_sdram` at 465.54 µs |
| STREAM synchronizer under the adapter | `tb_trace_reset_sdram` at 465.56 µs, `tb_bridge_txe_reset_sdram` at 465.52 µs |
| record crossing, SDRAM half | `tb_trace_reset_core_sweep` at 220.45 µs, `tb_host_reset_pll1_loss` at 340.65 µs |
| record crossing, core half | `tb_trace_reset_sdram_packing` at 240.46 µs |
| stream crossing, host half | no scenario reaches it |

In simulation every reference edge falls on a core edge, so the monitors judge a reset
in the same time step as an edge against the cycles on both sides of it.
