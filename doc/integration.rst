=============================
Rajang-PCON integration notes
=============================

Rajang-PCON is delivered as one hard block, ``rajang_pcon``, placed between the HDMI receive PHY
wrapper on its west side and the DP transmit PHY wrapper on its east side. Its FRL pins are on the
west edge, its DP pins on the east edge, and the register port, clocks, selects, resets and scan pins
on the north edge. Signals use M1 to M7, and the supply pins are straps on M8. One layout serves full
rate, half rate and scan shift. The outline and pin positions are fixed at RTL freeze, and the
delivered LEF is the reference for both.

The ports, their budgets, the register port protocol and the registers are specified in
*Rajang-PCON ports and registers*. These notes say what the chip around the block must provide.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14 22

   * - pin
     - source
     - full
     - half
     - note
   * - core_clk_full
     - chip PLL tap
     - 1.0 GHz
     - 1.0 GHz
     - runs in every mode
   * - core_clk_half
     - chip PLL tap
     - 500 MHz
     - 500 MHz
     - runs in every mode
   * - dp_clk_full
     - DP PHY PLL tap
     - 625 MHz
     - 625 MHz
     - runs in every mode
   * - dp_clk_half
     - DP PHY PLL tap
     - 312.5 MHz
     - 312.5 MHz
     - runs in every mode
   * - frl_clk
     - HDMI PHY recovered clock
     - 333.3 MHz
     - 166.7 MHz
     - may stop
   * - cfg_clk
     - chip control fabric
     - 200 MHz
     - 200 MHz
     -
   * - scan_clk
     - test pin
     - unused
     - unused
     - 100 MHz in shift

All clocks are asynchronous to one another, and the block needs no phase relation between any two,
including the two taps of one mux. Both taps of a mux must keep running whenever its select may
change, and in shift too, because they clock the glitch-free muxes' own flops. frl_clk may stop at any
time (no source, link training). The block then only holds the FRL side, and the register port and
the DP side go on.

frl_clk and dp_clk reach their registers within 350 ps of the clock pin in both functional modes,
mux included. core_clk and cfg_clk have no such limit, and their insertion is in the Liberty views.
The skew at each domain's registers stays within 80 ps.


Clock selects and rate switch
=============================

core_clk_sel and dp_clk_sel choose the full-rate tap at 0 and the half-rate tap at 1. They are
asynchronous and may change at any time and in any phase, including back before a switch has
finished. A switch takes about two cycles of the old tap and three of the new one, during which the
domain's clock pauses without any short pulse, and STATUS shows its end (core_clk_is_half,
dp_clk_is_half). While core_rst_n or dp_rst_n is low, that mux runs on its full-rate tap whatever its
select, and it moves to the selected tap after the release.

The core must run at full rate whenever the FRL or the DP side does. The order of a rate change is
therefore fixed:

* full to half: the HDMI link drops to 6 Gbps and dp_clk_sel goes to 1 first, and core_clk_sel goes to
  1 last,
* half to full: core_clk_sel goes to 0 first, then the HDMI link and dp_clk_sel.

Software waits for each STATUS bit before the next step and programs a new slot allocation for the
new link rate. The full sequence is in *Rajang-PCON ports and registers*, section Rate switch. A wrong
order is not harmful to the chip but loses data until the order is restored, and shows in FLAGS.


Resets
======

frl_rst_n, core_rst_n, dp_rst_n and cfg_rst_n are active low and asynchronous. Each may be asserted at
any time, for any width and in any order, and each resets its own domain alone. A domain leaves reset
two of its own clock edges after its pin rises. The register port takes its first request at the third
rising cfg_clk edge after cfg_rst_n rises.

At power-up, hold all four low until the clocks that are running are stable. frl_rst_n may be released
while frl_clk is still stopped, since the frl domain then leaves reset on its first edges. Hold
frl_rst_n low while the HDMI PHY may put short pulses on frl_clk, for example while it relocks at a new
rate. A cfg reset returns every register to its default and stops the stream, so software must program
the block again after it. A reset of the frl, core or dp domain alone is recovered by the block itself,
and the stream resumes at a line start. In test_mode the reset pins reach the logic directly.


Register port
=============

The register port runs on cfg_clk at 200 MHz. Inputs may arrive up to 2.5 ns after the cfg_clk edge as
seen at the block's port registers, and must not change before that edge (minimum input delay 0).
Outputs settle within 2.5 ns of that edge, which leaves the fabric 2.5 ns before the next one. The
clock's arrival at the port registers is in the Liberty views, and the fabric's cfg_clk must be
balanced to it.

An access is a request held until the acknowledge, which comes exactly one cycle after the block
samples the request, whatever the other clocks do. Read data and the error bit are valid in the
acknowledge cycle only. The port serves one access every two cycles at most. reg_irq is a level, the
OR of the enabled FLAGS bits, and stays high until software clears the flags.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - pin
     - full and half
     - shift
     - use
   * - test_mode
     - 0
     - 1
     - scan_clk into every domain, reset pins straight through, scan ports opened
   * - scan_en
     - 0
     - 1
     - scan flops shift, clock gates forced open
   * - scan_in[7:0]
     - ignored
     - chain i input
     - gated by test_mode at the block edge
   * - scan_out[7:0]
     - 0
     - chain i output
     - gated by test_mode at the block edge
   * - scan_clk
     - unused
     - 100 MHz
     - shift clock of every chain

There are eight chains, chain i from scan_in[i] to scan_out[i], and none crosses a clock domain.
Chain 0 is in the cfg domain, chains 1 to 4 in the core domain, 5 in the dp domain and 6 and 7 in the
frl domain. The delivered netlist holds the chains' order and lengths. Hold the four reset pins high while
shifting. The glitch-free muxes' flops and the reset synchronizers are not scanned. The block's
constraints and sign-off cover scan shift only, so capture cycles are not timed by them.


Port budgets
============

The block's budgets count from the mean clock arrival at its port registers, with every input taken as
driven by BUFx4_ASAP7_75t_R and every output as loaded by 5 fF. For the blocks around it they mean:

* FRL inputs, west edge: frl_rx_data and frl_rx_valid may arrive up to 40% of the frl_clk period after
  the clock edge at the block's registers (1.2 ns at full rate, 2.4 ns at half rate) and must hold for
  at least 50 ps after it.
* DP outputs, east edge: dp_tx_data settles within 55% of the dp_clk period after the clock edge at the
  block's registers (0.88 ns at full rate, 1.76 ns at half rate), leaving the PHY wrapper the other
  45%.
* North edge: the register port as above, 2.5 ns in and out against cfg_clk.
* Shift: every port 2.5 ns against scan_clk.

Since the clock reaches the frl and dp port registers at most 350 ps after the clock pin, the PHY
wrappers can place their own launch and capture against the clock pin with that figure. The measured
insertion of each delivered database is in its Liberty views.


What the PHY wrappers must provide
==================================

HDMI receive PHY wrapper:

* frl_clk, the recovered clock, at 333.3 MHz (12 Gbps) or 166.7 MHz (6 Gbps), built to the block's
  350 ps insertion delay,
* character-aligned lanes, two 18-bit characters per lane and cycle, lane n on frl_rx_data bits
  [36n+35:36n] with the earlier character in the lane's bits [17:0],
* frl_rx_valid[n] low in any cycle in which lane n carries no characters,
* lane skew of at most 6 characters, which the block removes,
* frl_rst_n held low while frl_clk may carry short pulses.

DP transmit PHY wrapper:

* dp_clk_full and dp_clk_half from its PLL, both running whenever dp_clk_sel may change, and its
  capture built to the block's 350 ps insertion delay,
* a capture of dp_tx_data on the tap that dp_clk_sel selects, 32 bits per lane every cycle, lane n on
  bits [32n+31:32n] with bit 32n sent first and no gaps,
* acceptance of dp_tx_data = 0 while dp_rst_n holds the dp domain in reset.

The line coding on both sides (character map, scramblers, packet formats, MTP header and sync headers)
is partly this design's own, and its conformance to the HDMI 2.1 and DisplayPort 2.1 standards is
unchecked. The PHY wrappers and any other block of the chip that meets these streams must follow
*Rajang-PCON specification*, section Own choices and conformance.


Power
=====

The block has one supply pair, VDD and VSS, brought out as M8 straps across its whole width. The chip's
grid should connect to them along their length. The block's own static drop stays within 3% per rail
(21 mV at 0.70 V), measured from these pins, and the chip's drop down to the pins is the chip's own
share, which adds to it. The drop is computed with these macro powers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - count
     - power each
     - total
   * - fakeram_256x128 (line buffer)
     - 4
     - 5 mW
     - 20 mW
   * - fakeram7_128x64 (RS codeword buffers)
     - 2
     - 2 mW
     - 4 mW
   * - fakeram7_256x32 (secondary-data buffer)
     - 1
     - 1.5 mW
     - 1.5 mW

Most of this current is drawn along the middle of the south edge, under the line-buffer banks. The
block's full power at full rate comes from its workload run and is stated with each delivery. Use that
figure for the chip's grid, since the macros are only part of it.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - corners and modes
     - content
   * - GDS
     - one
     - the merged layout of the block
   * - LEF
     - one
     - outline, pins (M4 west and east, M5 north, M8 supplies) and obstructions
   * - Liberty
     - SS, TT and FF, each for full and half
     - the timing abstract, one corner per file, with port timing and clock insertion
   * - netlist
     - one
     - the final Verilog netlist with the scan chains
   * - SPEF
     - one
     - extracted parasitics of the final layout
   * - SDC
     - full, half and shift
     - the block's constraints for each mode, sharing a common part

All views are built by make from a clean checkout, as the README describes. Timing inside the block
rests on the SRAM macros' typical-only Liberty, derated by 10% at sign-off, so the figures of the
macro paths are estimates.
