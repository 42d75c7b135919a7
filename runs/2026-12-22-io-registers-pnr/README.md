# Place and route with the SDRAM and bridge pins in I/O registers, commit 35d79da

This run placed and routed the whole design after every SDRAM pin and the bridge data,
byte enable and strobe pins were given registers in their pads' I/O logic (commit
68528bd). The runs were `make synth pack` and `make pnr SEED=N` in a working tree
(nextpnr-ecp5 0.11.1, `--placer static`, one thread per seed, up to two seeds side by
side while other place-and-route and testbench runs shared the machine), followed by
`make io-delays SEED=4`. Seed 1 ran first at commit ce2def0, whose RTL is that of
68528bd; seeds 1, 2, 3 and 4 then ran at commit 35d79da. Later commits change only
reporting scripts and documents.

## I/O registers

The DQ tristate control and the DQM lines used to leave one merged fabric flop each,
with an inverter LUT in front of every DQ pad's tristate input, and the bridge pins
left the adapter's fabric flops. `cell_io_bidir` now places the pad buffer by hand, so
the tristate flop drives the pad's T input directly, and keeps one output, tristate
and input flop per pin from merging. The bridge adapter hands out the next pin values
and keeps its own copies of the pin registers for its logic. The following table gives
the pins whose registers sit in the I/O logic, from `scripts/check_io_registers.py` on
the packed netlist of commit 3720c93 and on the routed netlist of this run.

| Interface | Register | Pins | Commit 3720c93 | This run |
|---|---|---|---|---|
| SDRAM | output (command, address, bank, DQM, data) | 56 | 52 | 56 |
| SDRAM | output enable (data) | 32 | 0 | 32 |
| SDRAM | input (data) | 32 | 32 | 32 |
| SDRAM | output DDR (clock) | 1 | 1 | 1 |
| bridge | output (data, byte enables, strobes) | 21 | 0 | 21 |
| bridge | output enable (data, byte enables) | 18 | 0 | 18 |
| bridge | input (data, byte enables) | 18 | 0 | 18 |
| LVDS | IDDRX2F | 32 | 32 | 32 |

```
interface        in      out   enable      ddr  gearing    total  clock
SDRAM            32       56       32        1        0      121  sdram_clk_int
bridge           18       21       18        0        0       57  host_clk
LVDS              0        0        0        0       32       32  -
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/seed4/routed.json
```

The same check passes on the routed netlists of seed 1 at commit ce2def0 and of seeds 2
and 3,
and on the packed netlist in `make io-registers-check`.

At commit 3720c93 the 32 read-data input flops were already in the I/O cells when
packed, so the known issue that reads them as fabric flops, taken from the run at
commit 144d7c8, no longer held there.

## Timing

The first seed 1 run met every clock but the host clock, 86.93 MHz against 100. Its
worst path ran from a data input register at the bridge pins through the parser's
packet count, `take_ok`, `host_waiting`, `chunk_go` and the load of the next word into a
data output register at the pins (11.50 ns, 8.92 ns of it routing). The same path had
ended at fabric flops placed beside the logic before, and both ends now sit at the pads.

```
ERROR: Max frequency for clock                 '$glbnet$host_clk': 86.93 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.50  0.50 Source u_usb_data.g_pin[12].u_pad$IOL.INFF
Info:    routing  1.45  11.40 Net usb_data_next[0] (103,4) -> (119,0)
```

`take_ok` can be low only while a host reset is pending, and `chunk_ready` is then low
as well, so `chunk_go` and `leave_write` need only the host-word condition without
`take_ok`. Commit 35d79da makes that change. A yosys equivalence run (`equiv_make`,
`equiv_simple -seq 2`, `equiv_induct`) of the adapter before and after the change, with
the behavioral cells, proved all 723 compared signals equal, and `make tb-all` passed
69 of 77 scenarios with only the listed misses failing, as before.

At commit 35d79da seed 1 did not finish routing. It was stopped after about 13 minutes
of routing with 92,758 wires still overused and no progress over the last 5 minutes.
Seed 4 met every clock with no hold violation, and `make pnr SEED=4` ran the I/O register
check on its routed netlist. Seeds 2 and 3 routed but each missed one clock. The
following table gives the figures in MHz.

| Clock | Target | Seed 1 at ce2def0 | Seed 4 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| core | 50 | 62.1 | 60.3 | 64.2 | 61.1 |
| group 0 | 150 | 203.6 | 211.5 | 137.5 | 185.0 |
| group 1 | 150 | 181.9 | 157.3 | 172.0 | 157.8 |
| group 2 | 150 | 165.0 | 169.1 | 200.5 | 180.4 |
| group 3 | 150 | 161.2 | 195.6 | 178.2 | 186.4 |
| host | 100 | 86.9 | 103.2 | 102.7 | 98.0 |
| SDRAM | 100 | 121.3 | 115.7 | 128.6 | 113.5 |
| ref | 25 | 139.2 | 135.7 | 142.6 | 141.6 |
| hold violations | 0 | log not kept | 0 | 0 | 0 |

```
ERROR: Max frequency for clock             '$glbnet$group_clk[0]': 137.53 MHz (FAIL at 150.01 MHz)   (seed 2)
ERROR: Max frequency for clock                 '$glbnet$host_clk': 97.98 MHz (FAIL at 100.00 MHz)   (seed 3)
pnr_summary: hold seed4: 0 violations
pnr_summary: hold seed2: 0 violations
pnr_summary: hold seed3: 0 violations
check_crossings: 27 pairs, 0 failed in build/fpga/seed4/report.json
```

The group 0 miss of seed 2 is the group reset synchronizer's fanout into a receiver in
lane 0 (7.27 ns, 6.41 ns of it routing), the placement case already known from group 3.
The host clock is now close to its target on every seed. On seeds 4 and 2 its worst
path ends at an output enable register at the pins (9.69 and 9.74 ns), and on seed 3 it runs from the
adapter's copy of `usb_rd_n` through the receive space check's adder and the bus phase
logic into the same register (10.21 ns). Before this change the host clock reached 103.5
to 118.4 MHz (`runs/2026-12-22-lateness-pnr`). Computing the space check from compares
of the count instead of a sum would shorten the seed 3 path, but it sits beside the
receive queue, which is being replaced, and was not changed.

Seed 4 used 42,975 logic cells (51 %), 32,494 flip-flops (38 %), 120 block RAMs, 78 of
the 141 top and bottom I/O logic cells and 32 of the 224 side ones. Its crossings all
meet their bounds.


## Routed pin delays

`make io-delays SEED=4` lists the routed connections at the pads and clock cells. The
connections between a pad and its I/O logic are nextpnr's fixed figures (0.050 ns in,
0.100 ns out, 0.050 ns tristate), and every global and edge clock connection after its
buffer is zero. Two of its lines change the bridge budget.

```
bridge    TRELLIS_IO.O          EHXPLLL.CLKI               1    0.250    0.250
clocks    EHXPLLL.CLKOP         EHXPLLL.CLKFB              2    0.586    0.696
```

The PLL feedback is taken at the PLL output, not after the global network, so the host
clock at the I/O registers lags the `usb_clk` pin by the input buffer and the global
network's delay. The I/O budgets give the resulting margins. The `usb_txe_n` path into
the output registers (9.17 ns from the pad on seed 4) misses its budget by 7.0 ns,
because the adapter uses that flag in the cycle in which it is sampled.

## Not checked

The I/O budgets are not timed by nextpnr, which gives the global clock network no delay
and uses fixed figures of its own for the I/O logic. The budgets take the I/O register
and buffer figures from the Trellis timing database and the routed connections from
`make io-delays`, with assumed board figures. Hold was analysed by nextpnr on
same-clock register paths only. Seed 1, the committed seed, has no routed result at
commit 35d79da, so the release requirement of the committed seed and one more meeting
timing is not met. The bitstream of seed 4 was not tried on a board.
