..
   ============================================================================
   budgets.rst : LVDS, SDRAM and bridge timing budgets
   ============================================================================

Every budget below starts and ends at I/O registers in the pads' I/O logic, except that
the bridge's data and ``usb_wr_n`` outputs leave through one LUT behind the ``usb_txe_n``
input register. The I/O register check finds the registers at every SDRAM pin, every
bridge pin and every LVDS data pair, and the single LUT of each direct bridge pin, in
the routed netlist of seed 1 of the release run of commit 928406c. The following table
counts the I/O registers and direct pins of that routed design.

=========== ===== ====== ============= ===== ======= ====== =========
Interface   Input Output Output enable DDR   IDDRX2F Direct Registers
=========== ===== ====== ============= ===== ======= ====== =========
SDRAM       32    56     32            1     0       0      121
Bridge      20    4      18            0     0       17     42
LVDS        0     0      0             0     32      0      32
=========== ===== ====== ============= ===== ======= ====== =========

Device figures come from the Project Trellis timing database for speed grade 8 (cells
IOLOGIC and PIO). Where the database gives a spread over its corners, the least figure
is used for hold and the greatest for setup. Routed connections come from the SDF of
the same routed design (``make io-delays SEED=4`` at commit 35d79da). nextpnr gives the
global clock network no delay, so the network's delay and its skew between two cells
are assumed figures. Figures marked (A) are assumed: board figures of the replay board,
the PCB, the SDRAM and the bridge, and those two clock figures. They must be confirmed
before the board is released. None of these budgets is checked by nextpnr,
because its ECP5 flow does not time the pins against board figures.

The following table lists the device figures.

======================================== ==================== ==============
Device figure                            Source               ns
======================================== ==================== ==============
Input register setup                     IOLOGIC IREG         0.317
Input register hold                      IOLOGIC IREG         0.258
Output register clock to output          IOLOGIC OREG         1.018
Tristate register clock to output        IOLOGIC TSREG        0.763
Output DDR cell clock to output          IOLOGIC ODDRX1F      0.739 to 0.743
IDDRX2F setup, hold to the edge clock    IOLOGIC IDDRX2F      0.284, 0.098
LVCMOS33 output buffer                   PIO, PADDO to pad    1.819 to 2.193
LVCMOS33 output enable to driven pad     PIO, PADDT to pad    2.113 to 2.542
LVCMOS33 input buffer                    PIO, pad to PADDI    0.921 to 0.970
LVDS input buffer                        PIO, pad to PADDI    0.437
Pad to input register                    routed               0.050
Output register to pad                   routed               0.100
Tristate register to pad                 routed               0.050
Global clock skew between two cells (A)  assumed              0.300
Global network delay to an I/O cell (A)  assumed              0.000 to 1.000
======================================== ==================== ==============

LVDS capture
------------

Each group is source-synchronous with the clock centred in the data eye. The edge
clock runs at 300 MHz and IDDRX2F samples on both edges, so the unit interval is
1,667 ps. The following table takes every loss out of one unit interval.

============================================================ ========
Item                                                         ps
============================================================ ========
Unit interval at 600 Mb/s                                    1,667
IDDRX2F setup plus hold, 284 + 98                            382
Replay board data-to-clock skew within a group, ±150 (A)     300
PCB skew within a group, ±50 (A)                             100
Forwarded clock jitter, peak to peak (A)                     60
Edge clock duty-cycle distortion (A)                         50
Edge clock skew across the bank (A)                          80
Margin                                                       695
============================================================ ========

The margin of 695 ps is ±347 ps about the centre. The database figures hold at the
IDDRX2F's own inputs. The data of a pair reach them through the LVDS buffer, a routed
connection of 0.050 ns, the pair's DELAYF and 0.100 ns more. The clock reaches them
through its buffer, 0.250 ns to the ECLKSYNCB, 0.100 ns to the edge clock buffer and
the edge clock tree, which nextpnr counts as zero. The DELAYF's
own delay and the ECLKSYNCB's are in neither tool's figures. The difference between the
two paths is common to the pairs of a group and moves the sampling point off the centre
of the eye until the per-pair input delays (DELAYF, set through PAIR_DELAY) take it out,
together with each pair's own skew.

SDRAM
-----

The SDRAM is a 64 MB, 32-bit SDR part at 100 MHz (10 ns) with CAS latency 3. Commands,
addresses, DQM, write data and the data output enables leave output and tristate
registers on the rising edge of sdram_clk_int, and read data enter input registers on
the same edge. The SDRAM clock leaves through an output DDR cell in the same bank,
inverted, so its rising edge at the pin follows the internal falling edge and lies half
a period after the data launch. The following table gives the write direction, with
times from a rising edge of sdram_clk_int at the I/O cells.

============================================ ================================ ========
Write (device to SDRAM)                      Terms                            ns
============================================ ================================ ========
Data at the pad, latest                      1.018 + 0.100 + 2.193            3.311
Data driven in a first write cycle, latest   0.763 + 0.050 + 2.542            3.355
SDRAM clock at the pad, earliest             5.0 + 0.739 + 0.100 + 1.819      7.658
Clock skew between the I/O cells (A)                                          0.3
PCB skew, clock against data (A)                                              0.3
Clock duty-cycle distortion at the pin (A)                                    0.3
SDRAM input setup tIS (A)                                                     1.5
Setup margin                                                                  1.903
Next data at the pad, earliest               10.0 + 1.018 + 0.100 + 1.819     12.937
SDRAM clock at the pad, latest               5.0 + 0.743 + 0.100 + 2.193      8.036
SDRAM input hold tIH (A)                                                      0.8
Hold margin, less the same three skews                                        3.201
============================================ ================================ ========

Commands, addresses and DQM leave output registers like the write data and share their
margins. The data output enables turn the drivers on by the first write cycle, which
the table counts.

Read data are captured by the input registers on the rising edge of sdram_clk_int, one
and a half periods after the internal falling edge that makes the SDRAM edge at which
the word is output (CAS latency less one). The following table gives the read
direction, with times from that falling edge at the output DDR cell.

============================================ ================================ ========
Read (SDRAM to device)                       Terms                            ns
============================================ ================================ ========
SDRAM clock at its pin, latest               0.743 + 0.100 + 2.193 + 0.5      3.536
PCB flight of the clock (A), in the above                                     0.5
SDRAM access time tAC at CL 3 (A)                                             5.4
PCB flight of the data (A)                                                    0.5
Input buffer and connection                  0.970 + 0.050                    1.020
Input register setup                                                          0.317
Latest capture edge needed                                                    10.773
Capture edge less clock skew 0.3 (A)         15.0 - 0.3                       14.700
Setup margin                                                                  3.927
Data held at the register                    3.158 + 10 + 2.5 + 0.5 + 0.971   17.129
SDRAM output hold tOH (A), in the above                                       2.5
Capture edge, clock skew and register hold   15.0 + 0.3 + 0.258               15.558
Hold margin                                                                   1.571
============================================ ================================ ========

The clock output delay of the SDRAM clock (DDR cell, connection and buffer) is
2.658 to 3.036 ns as built. Setup holds while it stays below 7.0 ns and hold while
it stays above 1.1 ns, so the capture edge does not depend on the exact pad delay. A
READ that leaves the controller's command register in cycle c gives its first word at
the input register's output in cycle c + 5.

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
clock, which reaches PLL 1 through its input buffer and a routed connection of 0.250 ns.
The PLL aligns its feedback input with that reference input. The feedback is routed
from the PLL's output directly (0.586 to 0.696 ns), while the host clock reaches the I/O
registers through a DCC (0.150 ns) and the global network, so the network's delay is
not removed. nextpnr counts it as zero. The following table gives the host clock at the
I/O registers behind the rising edge at the ``usb_clk`` pin.

============================================ ========== ==========
Host clock at the I/O registers              Earliest   Latest
============================================ ========== ==========
Input buffer                                 0.921      0.970
Pad to PLL reference input, routed           0.250      0.250
Feedback connection, routed, removed         -0.696     -0.586
PLL output to DCC, routed                    0.150      0.150
Global network, DCC to I/O cell (A)          0.000      1.000
Clock behind the pin                         0.625      1.784
============================================ ========== ==========

The following tables give both directions, with times from the rising edge at the
``usb_clk`` pin.

============================================ ================================ ========
Bridge to device                             Terms                            ns
============================================ ================================ ========
Bridge clock-to-output, maximum (A)                                           7.0
PCB flight (A)                                                                0.5
Input buffer, connection and setup           0.970 + 0.050 + 0.317            1.337
Latest capture edge needed                                                    8.837
Capture edge, earliest                       10.0 + 0.625                     10.625
Setup margin                                                                  1.788
Bridge clock-to-output, minimum (A)                                           1.0
Data held at the register                    1.0 + 0.5 + 0.921 + 0.050        2.471
Capture edge, latest, and register hold      1.784 + 0.258                    2.042
Hold margin                                                                   0.429
============================================ ================================ ========

The registered outputs (``usb_be``, ``usb_rd_n`` and ``usb_oe_n``) and the data pins'
output enable reach the bridge as the following table gives.

======================================== ======================================== ========
Device to bridge, registered             Terms                                    ns
======================================== ======================================== ========
Output at the bridge, latest             1.784 + 1.018 + 0.100 + 2.193 + 0.5      5.595
Data driven in a first write cycle       1.784 + 0.763 + 0.050 + 2.542 + 0.5      5.639
Bridge input setup (A)                                                            1.0
Setup margin, from the later figure                                               3.361
Output at the bridge, earliest           0.625 + 1.018 + 0.100 + 1.819 + 0.5      4.062
Bridge input hold (A)                                                             0.0
Hold margin                                                                       4.062
======================================== ======================================== ========

The data and ``usb_wr_n`` pins are driven by one LUT each, whose inputs are the
``usb_txe_n`` input register and the adapter's word-slot flip-flops. ``make io-delays``
adds up each such path from the routed SDF, with the input register's clock to output
and the output buffer from the Trellis figures, and fails a pin that misses the
bridge's setup or hold. nextpnr reports the worst of these paths up to the pad (``posedge
host_clk -> <async>``) but takes no constraint on it, so this budget is the check. The
following table gives the slowest direct pin of seed 1 of the release run
(``usb_data[1]``, from the ``usb_txe_n`` register, its LUT at X105/Y4).

======================================== ======================================== ========
Direct pin to bridge                     Terms                                    ns
======================================== ======================================== ========
Host clock at the register, latest (A)                                            1.784
Input register clock to output           nextpnr figure                           0.500
Connection, LUT, connection              1.279 + 0.180 + 1.425                    2.884
LVCMOS33 output buffer                                                            2.193
PCB flight (A)                                                                    0.5
Data at the bridge, latest                                                        7.861
Needed by, period less bridge setup (A)  10.0 - 1.0                               9.000
Setup margin                                                                      1.139
======================================== ======================================== ========

On seeds 1 to 4 of the release run the 17 direct pins keep 0.816 to 2.361 ns of setup
margin (the least on seed 4, ``usb_data[1]``) and at least 4.059 ns of hold margin
against the bridge's hold of 0.0 ns (A). On seed 1 the 17 LUTs lie at X102 to X106 and
Y2 to Y5, between the ``usb_txe_n`` register at X98 and data pads that reach X119, and
nothing but the adapter's region places them.

``usb_rxf_n`` and ``usb_txe_n`` are captured in input registers at their pads, as the
data are, with the same input buffer, connection and register, so their setup and hold
margins are those of the bridge-to-device table. The following table gives the
``usb_txe_n`` input before and after its register. The earlier figure is the routed
path from the pad through the adapter's logic into a data output register (``make pnr
SEED=4`` at commit 35d79da).

============================================ ================== ================
``usb_txe_n``                                Setup margin, ns   Hold margin, ns
============================================ ================== ================
Into the fabric, 0.970 + 9.170 after the pad -7.015             -
Input register at the pad                    1.788              0.429
============================================ ================== ================

Both registers are found in the I/O logic of the packed netlist by ``make
io-registers-check`` and of the routed netlist of every full run. The 0.050 ns
connection from the pad is nextpnr's fixed figure, which its SDF also gives.

The captured flag of an edge chooses, through one LUT, the word that the data and
``usb_wr_n`` pins show at the next edge, so a refused word is driven again at once, and
while no host word waits a stall of n edges costs the words exactly n edges (see the
interface's section on the bridge bus).

The record stream needs 140 MB/s of the bridge's 200 MB/s peak (70 %). The bridge's
sustained host rate is an assumed figure (A) of 180 MB/s, so it is not ready at a tenth
of the edges.

The bus carries one word per cycle in either direction and turns around in one idle
cycle each way. A chunk of 128 record words takes 257 cycles (a header and 256 data
words), which alone gives 199.2 MB/s. Between chunks the adapter reads the host words
waiting in the bridge for at most 16 cycles, the read dwell.

While host words wait within the read dwell, a stall of two edges or more turns the bus
to read, and a stall of one edge reads nothing and costs one idle edge besides its own
(see the interface's section on the bridge bus). A host request that waits through a
chunk of stalls of one edge thus doubles the time that the stalls cost. Once the read
dwell is used, a stall costs its own edges only.

The following table gives the bus time of one chunk in the worst case that the stream
must carry: the host reads continuously and polls one register per chunk, its request
waits through the chunk, and every edge at which the bridge is not ready is a stall of
one edge inside the chunk. The chunk's T cycles then hold T/10 stalls and as many idle
edges, so T = 281 + 2 T/10 = 351.25, which the table gives in whole cycles.

============================================================ ========
Bus time of one chunk, stalls of one edge, a request waiting Cycles
============================================================ ========
Chunk header                                                 1
Data words, 128 record words                                 256
Idle edge, turn to read, host words (16), turn back          20
Answer to a single-register read                             4
Bridge not ready at its sustained 180 MB/s (A), a tenth      35
Idle edge after each stall of one edge                       35
Total                                                        351
============================================================ ========

The 512 bytes of a chunk in 351 cycles of 10 ns give 145.9 MB/s, which leaves 5.9 MB/s
above the 140 MB/s of the stream. With stalls of two edges or more, or with no host word
waiting, the row of idle edges falls away (a turn to read in a stall is the row of the
turn), and T = 281 + T/10 gives 312 cycles and 164.1 MB/s. Register traffic beyond one
short packet per chunk comes out of the margin, because answers go before the next
chunk. The adapter takes one record word per cycle from the stream crossing into a
512-word buffer (one block RAM, four chunks), so the SDRAM's alternating bursts never
stall a chunk that has started. These figures are derived from the adapter's cycle
behaviour and are not yet measured at the pins.

Under a periodic ``usb_txe_n`` of three edges high and three low, as in
``tb_bq1_txe_three_high_host_words``, each stall of three edges stops the words for three,
so three words are taken in every period of six edges (60 ns). Every chunk header opens
the read dwell, and in a later stall the bus reads the waiting host words for 16 cycles
and turns back at a low flag. With the planned idle edge, a turn each way and at most
one period to meet the pattern again, this costs up to 25 edges per chunk. The following
table derives the time of one record of that scenario (P = 32 and Q' = 31, so 64
entries) beside the figures of its first record at seed offset 0 (``scripts/run_case.sh``
at commit 9a87e5a, with the build time from the trace probe and the word times from
the bridge log). The derived build-to-receipt time takes the measured 2.3 µs to the
first chunk header.

=================================================== ============== ==========
Record of ``tb_bq1_txe_three_high_host_words``      Derived        Measured
=================================================== ============== ==========
Record words, 28 + 64 x 18 + 1                      1,181          1,181
Bus words, 9 chunks of 257 and one of 59            2,372          2,372
Bus words at three per six edges, µs                47.4           -
Read dwell of 10 chunks, µs                         2.5 at most    -
First chunk header to last word, µs                 47.4 to 49.9   49.9
Build to first chunk header, µs                     -              2.3
Build to receipt, µs                                49.7 to 52.2   52.2
=================================================== ============== ==========

The other three records at seed offset 0 and the four at seed offset 1000 take 49.5 to
52.2 µs from build to receipt, a third of the scenario's trigger spacing of 150 µs.
