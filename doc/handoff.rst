..
   ============================================================================
   handoff.rst : pin, bank, clock and reset plans of the prototype
   ============================================================================

#################################
Capture Subsystem Hand-off Plans
#################################

.. sectnum::

Pin and bank plan
=================

The pin plan is generated from the Trellis package database of the LFE5U-85F in the
CABGA554 package and written as the constraints file. ``make pins-check`` generates it
again, fails if the committed constraints differ, checks the rules below against the
database, and prints the bank table. The pin-by-pin table is in the interface
specification, section "Pins and banks".

Placement rules
---------------

The generator applies these rules in order:

* Each LVDS group and its forwarded clock sit on one side of the device, groups 0 and 1
  on the left (banks 7 and 6) and groups 2 and 3 on the right (banks 2 and 3). The
  left and right banks run at 2.5 V for the LVDS inputs, each with its 100 ohm on-chip
  termination.
* A group clock is placed on a PCLKT true pin that starts an A/B pair of the group's
  own bank. The data pairs take the free A/B pairs of that bank nearest the clock.
* Banks 7 and 2 bond only eight A/B pairs in the package database, and the clock takes
  one of them. The eighth data pair of groups 0 and 2 therefore goes to the other bank
  of the same side, nearest the clock (pair 7 in bank 6, pair 23 in bank 3), as
  ``make pins-check`` reports when it generates the plan.
* Every 3.3 V signal sits in a top or bottom bank (0, 1, 4 and 8). The reference clock
  and the bridge clock are placed on PLL input pads, and the complement pad of each is
  left empty.
* The SDRAM clock, command and mask lines and data bits 19:0 fill bank 0 from the
  reference clock corner. Data bits 31:20 continue in bank 1, and the bridge takes the
  rest of bank 1 from its clock.
* The SDRAM, the bridge and the reference clock need 83 pins against the 72 of the top
  banks, so the SDRAM bank lines and address bits 11:0 go to bank 4 and address bit 12
  to bank 8.
* Bank 8 keeps the five pins of a quad SPI configuration flash free, and its DOUT/CSON
  pin is left empty because it drives during configuration. The handshake lines, the
  trigger and resync inputs and address bit 12 take the rest.

Banks
-----

The following table gives each bank with its VCCIO, its interfaces and its pin counts.
The bonded, reserved, used and free counts are those of the bank table printed by
``make pins-check`` at commit 860a416. The split of the used pins by interface is
counted from the generated pin table, with an LVDS port counted as two pins.

==== ====== ===== ====== ======== ==== ==== ===================================================
Bank Side   VCCIO Bonded Reserved Used Free Interfaces (pins)
==== ====== ===== ====== ======== ==== ==== ===================================================
0    top    3.3 V 32     0        31   1    ``ref_clk_25`` (1), SDRAM clock and command (6),
                                            ``sdram_dqm`` (4), ``sdram_dq[19:0]`` (20)
1    top    3.3 V 40     0        37   3    ``usb_clk`` (1), bridge data, byte enables and
                                            strobes (24), ``sdram_dq[31:20]`` (12)
2    right  2.5 V 32     0        16   16   group 2 clock (2), pairs 16 to 22 (14)
3    right  2.5 V 48     0        20   28   group 3 clock (2), pairs 24 to 31 (16),
                                            group 2 pair 23 (2)
4    bottom 3.3 V 14     0        14   0    ``sdram_ba`` (2), ``sdram_a[11:0]`` (12)
6    left   2.5 V 48     0        20   28   group 1 clock (2), pairs 8 to 15 (16),
                                            group 0 pair 7 (2)
7    left   2.5 V 32     0        16   16   group 0 clock (2), pairs 0 to 6 (14)
8    bottom 3.3 V 13     5        7    1    ``tts`` (4), ``trig_in`` (1), ``resync_in`` (1),
                                            ``sdram_a[12]`` (1)
==== ====== ===== ====== ======== ==== ==== ===================================================

The plan uses 161 of the 259 bonded pins for 125 ports: 72 LVDS pins in 36 pairs (32
data pairs and four clock pairs) and 89 pins at 3.3 V. The 3.3 V banks bond 99 pins,
of which five are reserved for the configuration flash, so five 3.3 V pins remain
free: the two clock complement pads, two pins in bank 1 and DOUT/CSON in bank 8. The
constraints have not changed since they were first generated, so every routed design in
runs/ uses this plan, the latest that of the run record 2026-12-23-pnr-after-release
(commit 0a5743a).

Clock plan
==========

Every pair of clock domains is treated as asynchronous, the two outputs of PLL 0
included. The crossings between them are listed, with their methods and routed-delay
bounds, in the specification, section "Clock crossings". The following table gives
each clock with its source, its frequency, the logic it clocks and the numbers of its
crossings in that list.

================= ========================== ==== ====================================== =================
Clock (net)       Source                     MHz  Logic                                  Crossings
================= ========================== ==== ====================================== =================
``ref_clk_25``    pin A2, PLL input pad of   25   power-on counter, reset controller,    1 to 6, 14, 15,
                  bank 0                          clock-monitor verdicts, front-end stop 26 to 28
                                                  and reset, input delay taps
``core_clk``      PLL 0, first output        50   lane path read side, deletion and      3, 5 to 13, 15 to
                                                  deskew, compare, register file, trace, 19, 23 to 25
                                                  handshake, core halves of the
                                                  register-bus and record crossings
``sdram_clk_int`` PLL 0, second output       100  SDRAM controller and I/O registers,    3, 16 to 23
                                                  SDRAM halves of the record and stream
                                                  crossings, ``sdram_clk`` pin (inverted
                                                  in an output DDR cell)
``host_clk``      ``usb_clk`` on pin A24,    100  bridge adapter, host halves of the     3, 7 to 9, 20 to
                  PLL input pad of bank 1,        register-bus and stream crossings,     23, 25 to 28
                  through PLL 1                   STREAM synchronizer
eclk (per group)  ``grp_clk_p[g]`` on a      300  IDDRX2F cells of the group             14
                  PCLKT pin, ECLKSYNCB
``group_clk[g]``  CLKDIVF of eclk, divided   150  lane receivers, elastic buffer write   3, 4, 10 to 13
                  by 2                            sides, clock-monitor divider
================= ========================== ==== ====================================== =================

Every clock in the table has a FREQUENCY constraint at its frequency. PLL 1 runs at a
ratio of one. The clock monitor of each group divides its group clock by 16 and judges
the toggle on the reference clock, and its divider is reset only at power-on, so it
keeps running while the group domain is in reset. The edge clock of a group is stopped
for 8 reference cycles after the group is declared lost and again at the start of its
restart, and runs in between, so that the monitor can see the clock return.

Reset plan
==========

Reset sources and domains
-------------------------

The device has no reset pin. A power-on counter holds the reference domain in reset for
eight reference cycles after configuration, and the reference domain is never reset
again. Every other reset is requested by the reset controller on the reference clock,
from one flop per request, and enters its domain through a reset synchronizer on that
domain's clock, which asserts at once and releases after two clock edges. A PLL lock
counts only after 64 steady reference cycles.

The following table gives every reset request, the conditions that raise it and the
logic behind it.

=============== ============================================== ========================================
Request         Raised by                                      Logic reset
=============== ============================================== ========================================
core            either PLL unlocked, SOFT_RESET bit 0          register file, deletion controller,
                                                               deskew, compare and generators, trace,
                                                               handshake, slot counts, trigger and
                                                               resync synchronizers
sdram           PLL 0 unlocked, SOFT_RESET bit 1               SDRAM controller, host half of the
                                                               record-done event crossing
host            PLL 1 unlocked, SOFT_RESET bit 2 once the      bridge adapter
                bridge adapter is ready
register bus    either PLL unlocked, SOFT_RESET bit 0 or bit 2 both halves of the register-bus crossing
record          either PLL unlocked, SOFT_RESET bit 0 or bit 1 both halves of the record crossing
stream          either PLL unlocked, SOFT_RESET bit 1 or bit 2 both halves of the stream crossing,
                                                               STREAM synchronizer
group ``g``     either PLL unlocked, SOFT_RESET bit 0 or bit   receivers and elastic buffer write sides
                ``4 + g``, group clock ``g`` lost or its front of group ``g`` (group clock), the
                end restarting                                 buffers' read sides (core clock)
front end ``g`` SOFT_RESET bit ``4 + g``, group clock ``g``    ECLKSYNCB stop, CLKDIVF and IDDRX2F
                lost                                           reset of group ``g``
=============== ============================================== ========================================

Each crossing is reset as a unit by its own request, which reaches both halves through
a synchronizer on each half's clock. The record and stream crossings also pass each
half's out-of-reset level to the other half (crossing 23), so no word passes until
both halves are out of reset.

Release order
-------------

No fixed order between domains is needed, because every crossing waits for both of
its halves. The following table gives the events that release each request. Times are
counted in reference cycles (40 ns).

=============== ===========================================================================
Request         Released
=============== ===========================================================================
sdram           once PLL 0 has been locked for 64 cycles and a soft pulse of the SDRAM has
                ended
host            once PLL 1 has been locked for 64 cycles and a soft pulse of the host has
                ended
core, register  once both PLLs have been locked for 64 cycles and the soft pulses of their
bus, record,    sources have ended
stream
group ``g``     once the front end of group ``g`` has restarted (below), and never before
                the core request
=============== ===========================================================================

A soft pulse lasts 64 reference cycles (2.56 µs) and starts 4 cycles after the stop
flags of its crossings rise (specification, section "Stop flags"). A SOFT_RESET write
that arrives during a pulse adds its domains to it and restarts the 64 cycles. The host
pulse starts only when the bridge adapter reports that it is idle, as described in the
interface specification, section "Register rules".

The front end of a group restarts in this order. The group's stop flag is raised for 3
cycles with the front end running. The group is then halted for the soft pulse and 8
more cycles, or for 8 cycles after its clock is declared lost. The controller
then waits until the clock monitor reports the clock present, which it does at once
after a soft reset, because the verdict is held through the halt, and after 32 toggle
edges without a 64-cycle gap after a loss. From that cycle, the CLKDIVF and IDDRX2F
resets are released after 16 cycles and the group domain after 32 cycles. The ECP5
front end starts the edge clock 4 cycles after its resets fall, so the divider and the
gearing leave reset while the edge clock is stopped. The behavioral front end starts it
at the next falling edge of the pad clock. A soft reset of a group whose clock is
present therefore holds the group domain for about 105 cycles (4.2 µs), and its
receivers then hunt for block lock again.

Reset of one domain alone
-------------------------

The specification, section "Resets", states what a reset of each domain alone does to
the logic. The following table gives, for each reset, the ports that refuse transfers
while the logic behind them is in reset and what the host sees.

================ ============================================ ====================================================
Reset            Ports refusing transfers                     Seen by the host
================ ============================================ ====================================================
core (bit 0)     Register bus: a request is held by the       The SOFT_RESET write is answered first. Later
                 bridge adapter and taken after the release.  accesses are answered after the release, on the
                 ``tts`` reads 0000, ``trig_in`` and          reset state (RUN, LANE_ENABLE, ARM and STREAM clear,
                 ``resync_in`` are ignored, and no lane is in PAIR_DELAY 0, counters 0, alignment-block copies 0).
                 the mask, because every group domain is      The stream stops at the next chunk boundary, and the
                 reset with the core.                         stored records are kept and sent once STREAM is set
                                                              again. RECORDS_DROP counts a record in progress.
sdram (bit 1)    Record stream: the stream crossing passes no The chunk on the pins is completed as its header
                 word and the bridge adapter drops the words  announced. Stored records are dropped and counted,
                 it holds. SDRAM pins: CKE low, device        ERROR_FLAGS bit 4 is set and ``tts`` shows ERROR
                 deselected. The trace rejects every trigger  until the bit is cleared. No trigger is accepted for
                 while the record crossing is in reset and    about 200 µs, until the SDRAM is initialized.
                 until the SDRAM is initialized.
host (bit 2)     Bridge pins: ``usb_rd_n``, ``usb_wr_n`` and  Every packet taken before the request, the
                 ``usb_oe_n`` high, data and byte enables     SOFT_RESET write included, is answered before the
                 released.                                    pulse. Words sent after it wait in the bridge until
                                                              the release. The record being sent is sent again
                                                              from its first chunk.
group ``g`` (bit LVDS pairs of group ``g``: its lanes leave   GROUP_STATUS bit ``4 + g`` is set, the enabled lanes
``4 + g``, or    the mask, and their words are discarded      of the group read NO_CLOCK and leave IN_SYNC, and
clock lost)      until they rejoin.                           ``tts`` shows OUT-OF-SYNC while RUN is set. The
                                                              other twelve lanes are not disturbed.
PLL 0 lock lost  Register bus, record stream, LVDS pairs,     The bridge pins keep working. An access whose
                 ``tts``, ``trig_in``, ``resync_in`` and      acknowledge is cut runs again after the release, on
                 SDRAM pins, as for a core, an SDRAM and      the reset state. Stored records are dropped, and
                 every group reset.                           RECORDS_DROP and ERROR_FLAGS, cleared with the core,
                                                              do not count them.
PLL 1 lock lost  Bridge pins, register bus, record stream,    A packet in progress is lost and must be sent again.
                 LVDS pairs, ``tts``, ``trig_in`` and         The core registers return to their reset state, and
                 ``resync_in``, as for a host, a core and     a record in progress is dropped and counted, as for
                 every group reset.                           a core reset. Stored records are kept and sent
                                                              again, from the oldest unfreed record, once STREAM
                                                              is set again.
================ ============================================ ====================================================

The value of every port while its domain is in reset is listed in the interface
specification, section "Device ports", together with the behaviour of the SDRAM pins
while PLL 0 is unlocked.

Floorplan
=========

The floorplan is applied by ``scripts/floorplan.py`` before placement. It binds the
trace buffer's RAMs to the bottom rows, each lane's elastic buffer RAM beside its
group's pins and the bridge adapter's logic to a region under its pins that no other
logic may use, and leaves everything else to the placer. Every full run checks the
routed design against it. Its regions and their reasons are in the specification,
section "Floorplan". The placement of the committed seed (seed 1) at commit 0a5743a,
whose synthesized logic is that of commit 8a1d8a1, is the picture
``runs/2026-12-23-pnr-after-release/placement-seed1.png``. The floorplan check passed
on all four seeds of that run.
