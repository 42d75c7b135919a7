..
   ============================================================================
   budgets.rst : LVDS, SDRAM and bridge timing budgets
   ============================================================================

Figures marked (A) are assumed: board figures from the replay board and the PCB, and
device or part figures that must be confirmed against the data sheets before the
board is released. None of these budgets is checked by nextpnr, because its ECP5 flow
does not time the pins against board figures.

LVDS capture
------------

Each group is source-synchronous with the clock centred in the data eye. The edge
clock runs at 300 MHz and IDDRX2F samples on both edges, so the unit interval is
1,667 ps. The following table takes every loss out of one unit interval.

============================================================ ========
Item                                                         ps
============================================================ ========
Unit interval at 600 Mb/s                                    1,667
IDDRX2F centred setup plus hold, 320 + 320 (A)               640
Replay board data-to-clock skew within a group, ±150 (A)     300
PCB skew within a group, ±50 (A)                             100
Forwarded clock jitter, peak to peak (A)                     60
Edge clock duty-cycle distortion (A)                         50
Edge clock skew across the bank (A)                          80
Margin                                                       437
============================================================ ========

The margin of 437 ps is ±218 ps about the centre. Per-pair input delays (DELAYF, set
through PAIR_DELAY) trim a pair's own skew. The device figures come from the ECP5
high-speed I/O technical note's example for the centred receive interface at 400 MHz
and are used here at 300 MHz without derating.

SDRAM
-----

The SDRAM is a 64 MB, 32-bit SDR part at 100 MHz (10 ns) with CAS latency 3. Commands,
addresses and write data leave I/O registers on the rising edge of sdram_clk. The DQM
lines and the data output enable leave fabric flops, so their output delay is longer
and not covered by this table. A late DQM can only let a masked write land in the
unused rest of a slot, and reads are never masked.
The SDRAM clock leaves through an output DDR cell in the same bank, inverted, so its
rising edge at the pin follows the internal falling edge and lies half a period after
the data launch. The following table gives the write direction.

============================================================ ========
Write (device to SDRAM)                                      ns
============================================================ ========
Half period between launch and SDRAM clock edge              5.0
Clock-to-data output skew, same bank (A)                     0.8
PCB skew, clock against data (A)                             0.3
Clock duty-cycle distortion at the pin (A)                   0.3
SDRAM input setup tIS (A)                                    1.5
Setup margin                                                 2.1
SDRAM input hold tIH (A)                                     0.8
Hold margin                                                  2.8
============================================================ ========

Read data are captured by the input registers on the rising edge of sdram_clk, one and
a half periods after the internal falling edge that makes the SDRAM edge at which the
word is output (CAS latency less one). The following table gives the read direction,
with times from that falling edge.

============================================================ ========
Read (SDRAM to device)                                       ns
============================================================ ========
Clock output delay, pad (A)                                  4.5
PCB flight, clock out and data back, 0.5 + 0.5 (A)           1.0
SDRAM access time tAC at CL 3 (A)                            5.4
Device input setup with the input register (A)               1.0
Latest capture edge needed                                   11.9
Capture edge, sdram_clk rising                               15.0
Setup margin                                                 3.1
Data held to next SDRAM edge 15.0 + tOH 2.5 (A) + 0.5        18.0
Hold margin, device input hold 0.0 (A)                       3.0
============================================================ ========

Setup holds while the clock output delay is below 7.6 ns and hold while it is above
1.5 ns, so the capture edge does not depend on the exact pad delay. A READ that leaves
the controller's command register in cycle c gives its first word at the input
register's output in cycle c + 5.

Bandwidth
~~~~~~~~~

A write burst or a read burst moves 64 words in eight commands of eight words. The
controller spends three cycles on arbitration and row check after each burst. The
following table gives the cycles from the start of one burst to the start of the next,
where a row change costs a precharge and an activate (tRP and tRCD, 2 cycles each).

============================================ =========== ===========
Transition                                   Row open    Row change
============================================ =========== ===========
Write burst to read burst                    67          71
Read burst to write burst (DQ turnaround)    69          71
Pair of bursts, 128 words                    136         142
============================================ =========== ===========

A refresh every 700 cycles costs about 14 cycles (precharge of all banks, tRP, tRFC and
the activates it forces), 2.0 %. With a row change on every burst the controller thus
moves 128 words in 142 cycles less 2.0 %, which is 88 % of the 400 MB/s peak, or
353 MB/s, 176 MB/s in each direction when both wait. The 140 MB/s of record writes plus
140 MB/s of host reads (70 % of the peak) fit with 73 MB/s to spare.

Host bridge
-----------

The bridge's 16-bit synchronous FIFO interface runs at 100 MHz from the bridge's own
clock, which PLL 1 deskews so that the internal clock edge lines up with the pin. The
following table gives both directions.

============================================================ ========
Bridge to device                                             ns
============================================================ ========
Period                                                       10.0
Bridge clock-to-output, maximum (A)                          7.0
PCB flight (A)                                               0.5
Device input setup with the input register (A)               1.0
Setup margin                                                 1.5
============================================================ ========

============================================================ ========
Device to bridge                                             ns
============================================================ ========
Period                                                       10.0
Device clock-to-output with the output register (A)          5.0
PCB flight (A)                                               0.5
Bridge input setup (A)                                       1.0
Setup margin                                                 3.5
============================================================ ========

The record stream needs 140 MB/s of the bridge's 200 MB/s peak (70 %). The bridge's
sustained host rate is an assumed figure (A) of 180 MB/s.

The bus carries one word per cycle in either direction and turns around in one idle
cycle each way. A chunk of 128 record words takes 257 cycles (a header and 256 data
words), which alone gives 199.2 MB/s. Between chunks the adapter reads the host words
waiting in the bridge for at most 16 cycles. The following table gives the bus time of
one chunk in the worst case that the stream must carry while the host reads
continuously and polls one register per chunk.

============================================================ ========
Bus time of one chunk                                        Cycles
============================================================ ========
Chunk header                                                 1
Data words, 128 record words                                 256
Turn to read, host words read (16 at most), turn back        19
Answer to a single-register read                             4
Bridge not ready at its sustained 180 MB/s (A), 10 %         31
Total                                                        311
============================================================ ========

The 512 bytes of a chunk in 311 cycles of 10 ns give 164.6 MB/s, which leaves 24.6 MB/s
above the 140 MB/s of the stream. Register traffic beyond one short packet per chunk
comes out of this margin, because answers go before the next chunk. The adapter takes
one record word per cycle from the stream crossing into a 512-word buffer (one block
RAM, four chunks), so the SDRAM's alternating bursts never stall a chunk that has
started. These figures are derived from the adapter's cycle behaviour and are not yet
measured at the pins.
