# SKP stamps and the SKP-length trigger, commit e053604

Commit e053604 builds the later change of the requirements: each lane counts the SKP
words it deletes in the mask and flags its next forward, a stamp of the latest set is
kept per lane at the aligned output, a change of set length raises trigger source 6,
and records carry format version 2 with the stamp table in header words 12 to 27.
Commits e78c3b5 and 7ede069 put the SKP tag into the aligned output word and took it
out again, so the RTL of 7ede069 is that of e053604.

The stamps and the table sit in the lane path, on its core-reset leaf, because a table
of sixteen 21-bit stamps read out through a 16:1 select inside the trace unit would
have cost that unit about as much as its whole allowance. Every lane keeps its live
stamp and a copy that follows it until the cycle after the trigger entry. The copies
form a shift chain that the record builder clocks once per header word, so the trace
unit only gains source 6, header words 10 and 11 and a five-bit header count. The lane
path counts its own output-word index one cycle ahead of the trace unit's, and a
Verilator assertion in `capture_core` compares the two on every output word.

## Growth

Each unit was synthesized alone with `scripts/synth.sh` (`synth_ecp5 -nowidelut`) at
commit 7c0eef6 and at commit e053604. The following table gives the cells, with LUT
equivalents counted as LUT4 plus two per CCU2C.

| Unit | LUT4 | CCU2C | LUT equivalents | Growth | FFs | Block RAMs |
|---|---|---|---|---|---|---|
| trace_unit | 2,857 to 2,932 | 236 to 238 | 3,329 to 3,408 | +79 (2.4 %) | 2,123 to 2,175 | 68 DP16KD, unchanged |
| deskew_lane | 620 to 613 | 168 | 956 to 949 | -7 (-0.7 %) | 898 to 897 | 2 PDPW16KD, unchanged |
| lane_path | 23,662 to 24,229 | 6,261 to 6,270 | 36,184 to 36,769 | +585 (1.6 %) | 27,175 to 27,945 | 48 PDPW16KD, unchanged |
| capture_core | 28,815 to 29,599 | 6,900 to 6,908 | 42,615 to 43,415 | +800 (1.9 %) | 31,824 to 32,663 | 51 PDPW16KD and 68 DP16KD, unchanged |
| manresa_top (`make synth`) | 30,056 to 30,869 | 7,324 to 7,352 | 44,704 to 45,573 | +869 (1.9 %) | 33,697 to 34,536 | unchanged |

Every unit grows by less than a tenth in LUTs and none in block RAMs. About 340 of the
lane path's LUTs are the shift chain, one per table bit.

## Timing

`make ooc-trace_unit` and `make ooc-deskew_lane` (67 MHz, seed 1) ran at both commits.

| Unit | 7c0eef6 | e053604 |
|---|---|---|
| trace_unit | 122.4 MHz | 115.3 MHz |
| deskew_lane | 96.5 MHz | 99.3 MHz |

The worst path of the trace unit at e053604 is the refill count compare of the window,
which the change does not touch.

`make pnr` ran on seeds 1 and 2 of the netlist of e053604. Both seeds route and meet
every clock with no hold violation, and the floorplan and I/O register checks pass.
The following table gives the routed clocks in MHz beside the release run.

| Clock (target) | Seed 1 | Seed 2 | Release 1.0, seeds 1 and 2 |
|---|---|---|---|
| core (50) | 56.2 | 54.5 | 59.6, 61.0 |
| group 0 to 3 (150) | 193.3 to 216.6 | 199.6 to 221.1 | 188.3 to 223.7 |
| host (100) | 125.3 | 125.6 | 118.6, 116.3 |
| SDRAM (100) | 127.8 | 135.7 | 114.4 to 126.0 |

```
pnr_summary: hold build/fpga/seed1/nextpnr.log: 0 violations
pnr_summary: hold build/fpga/seed2/nextpnr.log: 0 violations
check_floorplan: PASS every bound RAM at its site and the bridge region kept in build/fpga/seed1/routed.json
Info: 	        TRELLIS_COMB:   50183/  83640    59%
```

On both seeds the worst core path runs from the register-bus address in the bridge
region (`access_addr`) through the register file's write decode to the clock enables
of PAIR_DELAY, 17.80 ns on seed 1 and 18.33 ns on seed 2, of which 4.7 ns is the route
across the die. The decode gained the SKP_LANES address. The release run does not name
its worst core path, so the share of the lost 3 to 6 MHz that this path takes was not
checked.

## Simulation

With the model of release 1.0, `tb_smoke`, `tb_full16`, `tb_r6_skp_header_error`,
`tb_t1_drift_lane0`, `tb_r7_stop_5us`, `tb_clock_loss`, `tb_resets`,
`tb_mc4_short_pauses` and `tb_t2_skew_swing` fail only their VERSION check (00010001
against 00010000), so every aligned word and counter is unchanged. The index assertion
stopped `tb_smoke` when the lane path's count was taken one stage early:

```
%Error: capture_core.sv:662: Assertion failed in TOP.tb_top.dut.u_core: capture_core: stamp index 1, trace index 0
```

With the model of commit 6dfbaec merged in, `make test` with `TB_JOBS=3` passed
lint, the model tests (272 passed), the convergence, arming, coverage, four-state, pin,
place-and-route summary and floorplan checks, synthesis, the memory check, packing and
the I/O register check. Its testbench chain stopped at `tb-all`, where 102 of 110
scenarios passed. Every record of the other record scenarios, stamp table and word 11
included, matched the model byte for byte. The six listed misses failed as listed, and
two scenarios failed that are not listed:

```
FAIL VERSION: 10001, expected 10000
FAIL ERROR_FLAGS after 002f: 0, expected 4
FAIL records received: 417, expected 513
FAIL trace counters read by command 92: RECORDS_READ 177, expected 200; SLOTS_IN_USE 88, expected 0
```

`tb_register_map` still expects the register map of release 1.0. `tb_trace_ring_full`
reads 200 single-entry records back in 420 us, and a record of 47 words instead of 31
no longer fits that time, so the host has read 177 when the counters are checked and
the last four records are still in the ring when the run ends. The remaining steps ran
with `make -k`: the phase pair agreed, 180 of 195 seeded runs passed with the twelve
listed misses and the same two scenarios failing, and the fault runner refused the
bad table and baseline. `make mutants` needs a passing `tb-all`, so
`scripts/mutants.py run --jobs 3` was run on the same results: 13 faults caught and 3
proven equivalent, M5 of the deskew lane among them.

A second `make test` with `TB_JOBS=3`, merged with the model of commit 60f174f (the
register map scenario brought to version 2, three SKP scenarios and fault M17 added),
passed as a whole:

```
tb-all: 107 of 113 scenarios passed
tb-seeds: 186 of 198 seeded runs passed
mutants: 14 caught, 0 failed, 3 proven equivalent
```

Every failing run is a listed miss. `tb_trace_skp_cases`, `tb_trace_skp_clock_loss`
and `tb_trace_skp_fixed_1ms` take records of trigger source 6 in aligned and raw
windows. `tb_trace_ring_full` passes again, since that commit checks the drained ring
at 1,540 us instead of 1,290 us.

## Not run

No scenario drives `resync_in`, so the resynchronization restart of the stamps and of
the index is not run at the pins. Seeds 3 and 4, the routed pin delays and the
rest of `make release` were not run.
