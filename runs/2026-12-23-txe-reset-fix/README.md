# Host reset and hammer timing under a registered usb_txe_n, commit 7670bcf

With `usb_txe_n` taken from its input register, three scenarios failed:
`tb_bridge_txe_reset_host`, `tb_bridge_txe_reset_sdram` and `tb_trace_register`.
They were run with `scripts/run_case.sh` and then with the bridge and record scenarios
at the base seed and offsets 1000, 2000 and 3000 at commit 7670bcf.

## Middle chunk after the host reset

After the host soft reset the first chunk sent was a middle chunk, so record 0 never
arrived whole.

```
FAIL record stream framing: 19 faults, first chunk 50ff without a first chunk
```

The adapter took 64 stream words without the first-word flag after the release and only
then the record's first word, so the open chunk already held 64 words and its descriptor
lost the first-chunk flag. The 64 words are the rest of an SDRAM read burst that the
stream crossing reset stopped halfway, which resumes once the crossing is up again and
ahead of the record that the controller sends again from its first word. The adapter now
discards every stream word that arrives ahead of a record's first word after a reset or
flush. The burst itself is not changed.

## Hammer window and read time-out

Both reset scenarios then failed only on their ID hammer. The reset write's answer waits
behind the chunk in progress, and under two edges high and one low the documented stall
rule passes one word per six edges, so a 257-word chunk takes 15.4 µs. The default
hammer of 8 µs had ended before the answer came, and a hammered read queued behind a
chunk timed out after the default 8 µs and broke the host's framing. The scenarios now
hammer for 20 µs with a 20 µs read time-out. The throughput is the one that the bridge
interface specifies, so the adapter was not changed for it.

## Register trigger

The checker looked for a register trigger within 2.5 µs before the TRIGGER write's
answer, which waited 2.81 µs behind a chunk. It now requires the trigger within 400 ns
after the write's last word was taken at the pins (157 and 167 ns in
`tb_trace_register`). `tests/model/test_trace_check.py` sees the check fail on a trigger
timed from the answer and on one 401 ns after the take.

## Result

| Run                                  | Before (commit e258927)       | After (commit 7670bcf) |
|--------------------------------------|-------------------------------|------------------------|
| tb_bridge_txe_reset_host             | fail, 13 checks               | pass                   |
| tb_bridge_txe_reset_sdram            | fail, hammer reads never sent | pass                   |
| tb_trace_register                    | fail, checker bound           | pass                   |
| bridge and record scenarios, 4 seeds | not run                       | 111 of 113 pass        |
| make tb-all TB_JOBS=4                | not run                       | 96 of 101, listed only |
| ooc-bridge_adapter, seed 1           | not run                       | 155.4 MHz at 133 MHz   |

The two seeded misses are `tb_trace_reset_race_sdram` at offsets 2000 and 3000, where a
record taken at the pins just before an SDRAM reset is counted as dropped. The adapter of
commit e258927 fails the same way at offset 2000, and the cause was not analysed.
`tb_rates_short` was run at the base seed only, because its rates do not depend on the
seed. `make ooc-bridge_adapter` (seed 1) and `make synth pack io-registers-check` ran at
commit 094c4dc, whose RTL is that of commit 7670bcf.

```
ooc: Max frequency for clock 'host_clk': 155.40 MHz (PASS at 133.00 MHz)
synth: LUT4 29385, CCU2C 6487, TRELLIS_FF 33543, PDPW16KD 52, DP16KD 68, TRELLIS_DPR16X4 19
check_io_registers: PASS every pin of the table uses its I/O registers in build/fpga/pack/packed.json
```
