# Record rates at the pins, commit 0206372

`make rates` ran `tb_rates_long` in Verilator on the tree of commit 0206372: the whole
design at the pins, 16 lanes of traffic, the SDRAM model and the bridge model with its
default random stalls (30 per mille, up to 8 cycles). The trace takes aligned records
of 1,800 entries (P 1,024, Q' 775, 129,652 bytes each) on external trigger pulses every
916 us, and STREAM is set, so the host reads while the trace writes. The run
simulated 20.6 ms in 366 s of wall time. Later commits before this record changed the
deletion controller and documents, not the record path.

## Result

The checker's rate lines, over records 3 to 21 (the steady part):

```
PASS rates: every trigger pulse taken: 21 pulses, 21 triggers, 21 accepted, 0 rejected
PASS rates: every record received whole: 21 records, 21 built, 0 discarded, 0 stream faults
PASS rates: record write rate: 141.7 MB/s over records 3 to 21, target 140 MB/s
PASS rates: host read rate: 141.8 MB/s over records 3 to 21, target 140 MB/s
PASS rates: host takes each record before the next trigger: longest build-to-receipt time 745.2 us, trigger spacing 916.0 us
PASS rates: SDRAM figures over the steady part: busy 0.741, write 136.9 MB/s, read 142.9 MB/s, 2571 refreshes (142.8 per ms), max refresh debt 0.90, 0 lost, 0 rejected, 180 windows
226 passed, 0 failed
```

| Figure | Value |
|---|---|
| Record writes into the SDRAM | 141.7 MB/s |
| Host reads at the bridge pins | 141.8 MB/s |
| Writes plus reads against the 400 MB/s peak | 283.5 MB/s, 71 % |
| SDRAM busy fraction (data beats, commands and their waits) | 0.741 |
| Refreshes | 2,571 (142.8 per ms, one per 7.0 us) |
| Largest refresh debt | 0.90 intervals |
| Records lost, rejected, discarded | 0, 0, 0 |
| SDRAM model timing or protocol violations | 0 |

Every record read at the bridge pins equals the model's prediction word for word, CRC
included. The rate is set by the trigger spacing, so 141.7 MB/s is the offered load,
not a ceiling. The SDRAM figures are averaged over the model's 100 us windows of the
steady part, a different span from the record rate's, and the reason for the lower
write figure (136.9 MB/s) was not looked into.

## Not covered

The run uses the SDRAM and bridge figures of the budgets, which are assumed. It was
run once, at one seed. `tb_rates_short` (2.0 ms, six records of 32,452 bytes at
141.7 MB/s) is the CI version of this check.
