# Out-of-context timing of the streaming bridge adapter, commit f3dca82

The bridge adapter gained the record buffer, the chunk sender and the packet tracker
that stops the bridge pins at a packet boundary before a host soft reset. It was timed
alone with `make ooc-bridge_adapter` (seed 1) and with
`OOC_SEED=2 scripts/ooc.sh bridge_adapter 133 ...` on the same file list (seed 2),
nextpnr-ecp5 `--placer static`, against 133 MHz, a third above the 100 MHz host clock.
The register file, which gained the trace registers, was timed with
`scripts/ooc.sh register_file 67 ...` at commit e84ccd9.

## First run: miss at 111.5 MHz

The first version of the adapter reached 111.5 MHz (seed 1) and 106.3 MHz (seed 2).
The worst path started at the packet counter, went through its 14-bit subtraction and
the compare against one and two words, and then through the read-strobe decision into
the bus-phase and data-enable flops.

```
ERROR: Max frequency for clock 'host_clk': 111.54 MHz (FAIL at 133.00 MHz)
ERROR: Max frequency for clock 'host_clk': 106.26 MHz (FAIL at 133.00 MHz)
```

The fix registers the compares of the next count (at least one, two and three words
left) and derives the strobe's words-left test from these flags, the word in the input
register and its operation. The subtraction is now only on the path into the counter.

## Result

| Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|---|
| bridge_adapter, first version | host | 133 | 111.5 | 106.3 | miss |
| bridge_adapter, commit f3dca82 | host | 133 | 167.5 | 159.0 | pass |
| register_file, commit e84ccd9 | core | 67 | 178.4 | not run | pass |

```
ooc: Max frequency for clock 'host_clk': 167.53 MHz (PASS at 133.00 MHz)
ooc: Max frequency for clock 'host_clk': 159.01 MHz (PASS at 133.00 MHz)
synth: LUT4 399, CCU2C 81, TRELLIS_FF 298, PDPW16KD 1, DP16KD 0, TRELLIS_DPR16X4 19
```

The worst path is now the input byte enables through the word-accept test and the
read decision into the data-enable flop (5.97 ns on seed 1). The record buffer is one
PDPW16KD, the answer, receive and descriptor queues are in LUT RAM. The adapter was
197.0 MHz before the stream was added (out-of-context record of commit 7f9857d).

The runs used the working tree of commit f3dca82, in which capture_core and manresa_top
carried the new ports' wiring that is not yet committed. Neither module is part of the
bridge_adapter netlist. The adapter was not timed inside the full device.
