# Out-of-context timing of the units, commit 7f9857d

Every unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed
out of context on the LFE5U-85F-8BG554, speed 8, with `make ooc-UNIT` (nextpnr-ecp5
0.11, `--placer static`, seed 1). The target of each clock is a third above its clock
in the device, so that a full device can take the margin back. Group-clock logic is
timed at 200 MHz, core-clock logic at 67 MHz and the bridge at 133 MHz.

The following table gives the routed result of each unit.

| Unit | Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|---|
| lane_receiver | group | 200 | 215.4 | pass |
| elastic_buffer | write (group) | 200 | 247.8 | pass |
| elastic_buffer | read (core) | 67 | 182.3 | pass |
| deletion_controller | core | 67 | 122.7 | pass |
| align_controller | core | 67 | 87.2 | pass |
| deskew_lane | core | 67 | 101.6 | pass |
| register_file | core | 67 | 197.4 | pass |
| bridge_adapter | host | 133 | 197.0 | pass |
| lane_path (all 16 lanes) | core | 67 | 75.0 | pass |
| lane_path (all 16 lanes) | group 0 to 3 | 200 | 160.8 to 190.7 | miss |

```
ooc: Max frequency for clock 'clk': 215.38 MHz (PASS at 200.00 MHz)
ooc: Max frequency for clock 'clk': 122.74 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock 'group_clk[1]': 160.75 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock     'core_clk': 74.96 MHz (PASS at 67.00 MHz)
```

The deletion controller was also timed with the read sides of 16 elastic buffers
around it, which closes the single-cycle loop from the head registers through the
decision to the pops: 88.1 and 91.4 MHz on seeds 1 and 2 against 67 MHz.

## The lane_path miss

The whole lane path is an assembly of the units above, timed here to see what the
units lose when they share the die. Its group clocks reach 160.8 to 190.7 MHz against
the 200 MHz target, 7 to 27 % above their 150 MHz clock. The worst path is in the
receiver's SKP-signature scan (lane 5, 6.22 ns): the 34-bit compare at eight bit
positions, the encoding of the hit position and the hit flag take seven LUT levels,
and out of context the 16 receivers are not held beside their banks. In the full
device (first place and route) the same path takes 5.8 to 6.1 ns and every group clock
closes at 161 to 190 MHz. The fix is a register after the eight compare results, which
moves the scan decision one cycle later. The model's receiver must move with it, so the
change is left open.

## Second lane_path run, commit 436069f

After the receiver's SKP compares were registered, `make ooc-lane_path` was run again
from a clean export of commit 436069f. Routing took 35 minutes because the unplaced
assembly is packed tightly without its pins. The scan is off every worst path, but the
group clocks still miss 200 MHz.

| Clock | Target (MHz) | Commit 7f9857d | Commit 436069f |
|---|---|---|---|
| core | 67 | 75.0 | 70.2 |
| group 0 | 200 | 183.0 | 178.2 |
| group 1 | 200 | 160.8 | 170.3 |
| group 2 | 200 | 190.7 | 190.3 |
| group 3 | 200 | 171.3 | 178.1 |

```
ERROR: Max frequency for clock 'group_clk[1]': 170.30 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock     'core_clk': 70.16 MHz (PASS at 67.00 MHz)
```

The worst group paths are now the receiver's window check (`win_select` to `check`,
5.3 to 5.6 ns on groups 0, 2 and 3) and an elastic buffer's write enable on group 1
(5.87 ns). The receiver alone reaches 235.6 MHz, so the loss comes from sharing the
die. The group clocks remain 14 to 27 % above their 150 MHz clock, short of the third
that the full device may take back, and the second full place and route closes them
at 160.9 to 183.9 MHz. Pipelining the window check is the next step.
