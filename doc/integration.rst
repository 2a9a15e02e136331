=============================
Rajang-PCON integration notes
=============================

Rajang-PCON is delivered as one hard block, ``rajang_pcon``, placed between the HDMI receive PHY
wrapper on its west side and the DP transmit PHY wrapper on its east side. Its FRL pins are on the
west edge, its DP pins on the east edge, and the register port, clocks, selects, resets and scan pins
on the north edge. Signals use M1 to M7, and the supply pins are straps on M8. One layout serves full
rate, half rate and scan shift. The outline is fixed at RTL freeze, the floorplan fixes the lane and
clock pins, and the delivered LEF is the reference for every pin's position.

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
mux included. On the delivered layout the latest of them sees the edge about 290 ps after the pin at
the slow corner (see `Clock insertion`_). core_clk and cfg_clk have no such limit, and their
insertion is in the Liberty views. The skew at each domain's registers stays within 80 ps.

Inside the block, the clocks of the seven SRAM macros and of many register groups are gated. Each
macro has its own gate beside it, which passes an edge only in a cycle with a read or write. The
register groups have 52 gates written in the RTL and 239 inferred by synthesis, besides the 24 entry
gates of the two crossing FIFOs. Every gate is a library integrated clock gate (ICG) cell with its
test enable on scan_en. Nothing changes at the ports, because the gates sit in the trees behind the
clock muxes and their delay is part of the insertion figures. In shift, scan_en holds every gate's
test enable high, so every gate is open and the chains shift on every scan_clk edge.


Clock selects and rate switch
=============================

core_clk_sel and dp_clk_sel choose the full-rate tap at 0 and the half-rate tap at 1. They are
asynchronous and may change at any time and in any phase, including back before a switch has
finished. A switch takes about four edges of the old tap and three of the new one, during which the
domain's clock pauses without any short pulse, and STATUS shows its end (core_clk_is_half,
dp_clk_is_half) within 3 cfg_clk cycles. While core_rst_n or dp_rst_n is low, that mux runs on its
full-rate tap whatever its select, and it moves to the selected tap after the release.

The core must run at full rate whenever the FRL or the DP side does, so a rate change follows a fixed
order. The chip's control drives the selects, the resets and the PHYs, and all four taps keep running
throughout. Software waits between the steps by polling STATUS through the register port, or for
the rate-switch interrupt (below).

From full to half rate:

#. Software clears CONTROL.stream_enable if the stream should stop cleanly.
#. The HDMI receive PHY retrains the link to 6 Gbps. If the PHY can put short pulses on frl_clk while
   it relocks, frl_rst_n is held low from the start of the retraining until frl_clk runs steadily at
   166.7 MHz. Software waits for STATUS.frl_locked = 1.
#. dp_clk_sel goes to 1, and the DP transmit PHY moves to UHBR10 and captures on dp_clk_half.
   Software waits for STATUS.dp_clk_is_half = 1.
#. core_clk_sel goes to 1, and software waits for STATUS.core_clk_is_half = 1.
#. Software writes SLOT_RANGE and SLOT_ALLOC for the new link rate, writes ALLOC_TRIGGER, waits for
   STATUS.alloc_applied = 1 and sets CONTROL.stream_enable.

From half to full rate:

#. core_clk_sel goes to 0, and software waits for STATUS.core_clk_is_half = 0.
#. The HDMI link retrains to 12 Gbps, with frl_rst_n held as in step 2 above. dp_clk_sel goes to 0,
   and the DP transmit PHY moves to UHBR20 and captures on dp_clk_full. Software waits for
   STATUS.frl_locked = 1 and STATUS.dp_clk_is_half = 0.
#. Software programs and triggers the allocation as in step 5 above.

This is the sequence of *Rajang-PCON ports and registers*, section Rate switch, with the pins and
PHYs added. A wrong order does the chip no harm, but data are lost until the order is restored, and
FLAGS shows it (frl_overflow when the FRL side runs faster than the core, dp_underflow when the DP
side does).

Waiting on the interrupt
------------------------

The block sets FLAGS bit 11, clk_switched, when either clock level in STATUS changes, and
IRQ_ENABLE bit 11 passes it to reg_irq. Software sets IRQ_ENABLE bit 11 once, before the first
switch. Each step that moves a select (steps 3 and 4 from full to half rate, steps 1 and 2 from
half to full rate) then goes as follows:

#. Software writes 0x00000800 to FLAGS, which clears bit 11 and leaves the other flags alone.
#. The chip's control moves the select.
#. Software waits for reg_irq, reads FLAGS to see that bit 11 raised it, and reads STATUS for the
   level that the mux reached.

The flag must be cleared before the select moves. A clear written after the switch has ended removes
the switch's own event, and reg_irq then never rises. A clear that meets the event in the same cycle
is harmless, because the set wins. reg_irq rises within 5 cfg_clk cycles of the end of the
switch (3 for STATUS, one for the flag and one for reg_irq). It is the OR of every enabled flag, so a
flag that is already set and enabled, such as frl_overflow after a wrong order, keeps it high, and
software clears that flag first. Waits for STATUS.frl_locked still poll, since no flag marks a lock,
and the wait for STATUS.alloc_applied in step 5 can use FLAGS bit 10 in the same way.

The flag tells only that a level changed, so STATUS is read after each interrupt. Both levels can
change within one step (both selects moved together, or both muxes leaving reset at half rate), and
the one flag covers both. A reset also shows as a change: a core_rst_n or dp_rst_n pulse while that mux
runs at half rate drops its level to 0 and raises it again after the release, and after a cfg reset
at half rate the first levels that STATUS shows set the flag, even though no select moved. A select
that reverses before its switch has ended may leave STATUS unchanged, and then no interrupt comes,
so the wait needs a time-out, after which software reads STATUS.

Dies of release 1.3 and 1.2.1 have the interrupt, and dies of release 1.2 do not. REVISION tells
them apart (*Rajang-PCON ports and registers*, section 0x014 REVISION). A release 1.2 die reads 0 in
bit 11 of both registers and ignores writes to it, so software that reads REVISION = 0x00001200
polls STATUS as above.


Resets
======

frl_rst_n, core_rst_n, dp_rst_n and cfg_rst_n are active low and asynchronous. Each may be asserted at
any time, for any width and in any order. A pin resets its own domain and both ends of the crossings
and register links that the domain shares with others (see the end of this section). A domain leaves
reset two of its own clock edges after its pin rises. The register port takes its first request at
the third rising cfg_clk edge after cfg_rst_n rises.

At power-up:

#. Hold all four resets low, and test_mode and scan_en at 0. The selects may have any value, because
   both muxes run on their full-rate taps while core_rst_n and dp_rst_n are low.
#. Start core_clk_full, core_clk_half, dp_clk_full, dp_clk_half and cfg_clk, and wait until they are
   stable. frl_clk may still be stopped.
#. Release cfg_rst_n, core_rst_n and dp_rst_n in any order. Release frl_rst_n with them unless the
   HDMI PHY may still put short pulses on frl_clk, and otherwise once frl_clk is steady. With frl_clk
   stopped, the frl domain leaves reset on its first edges.
#. From the third rising cfg_clk edge after cfg_rst_n rises, software may access the registers. It
   waits for STATUS.core_xfer_busy and dp_xfer_busy to read 0, and for frl_xfer_busy too if frl_clk
   runs, since a domain whose clock is stopped keeps its busy bit at 1.
#. Software programs the expected timing (H_ACTIVE to V_SYNC), the slot allocation (SLOT_RANGE,
   SLOT_ALLOC, then ALLOC_TRIGGER) and CONTROL (frl_enable, scramble_enable, stream_enable).

To start at half rate, set both selects to 1 before core_rst_n and dp_rst_n rise, and wait for
STATUS.core_clk_is_half and dp_clk_is_half before step 5. Nothing flows before step 5, so the two
switches may end in either order.

A cfg reset returns every register to its default and stops the stream, so software must program the
block again after it (steps 4 and 5). A reset of the frl, core or dp domain alone is recovered by the
block itself, and the stream resumes at a line start. Hold frl_rst_n low while the HDMI PHY may put
short pulses on frl_clk, for example while it relocks at a new rate. In test_mode the reset pins reach
the logic directly.

Each FIFO crossing (frl to core, core to dp) and each register link (cfg to frl, core and dp) is held
in reset while either of its two domains' pins is low. This crossing reset is asserted on both ends at
once and released on each end by a two-flop synchronizer in that end's clock, two of its edges after
the later of the two pins rises. A second pulse during the restart only delays it, and an end whose
clock is stopped delays its own release alone. For example, a frl_rst_n pulse also clears the core
end of the FRL crossing, which reads empty until the frl end has left reset and written again.
core_rst_n and cfg_rst_n therefore reach synchronizers in three other clocks, and frl_rst_n and
dp_rst_n in two. These paths are covered by the bound that the constraints give the reset pins (2 ns,
hold unchecked), and need nothing further from the chip.


Register port
=============

The register port runs on cfg_clk at 200 MHz. Inputs may arrive up to 2.5 ns after the cfg_clk edge as
seen at the block's port registers, and must not change before that edge (minimum input delay 0).
Outputs settle within 2.5 ns of that edge, which leaves the fabric 2.5 ns before the next one. The
clock's arrival at the port registers is in the Liberty views, and the fabric's cfg_clk must be
balanced to it.

An access is a request held until the acknowledge, which is high for exactly the cycle after the
edge that samples the request, whatever the other clocks do. Read data and the error bit are valid in
the acknowledge cycle only. The port serves one access every two cycles at most. reg_irq is a level, the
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
shifting. The glitch-free muxes' flops, the reset synchronizers (those of the crossing resets
included) and the first stage of every other synchronizer are not scanned. The block's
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
insertion of the delivered layout is under `Clock insertion`_, and that of each delivered database is
in its Liberty views.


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


Pins and supplies
=================

.. image:: ../runs/rajang_pcon_floorplan.png
   :alt: floorplan of the routed layout, cells coloured by unit, macros named

The die is 225.072 x 140.67 um with its origin at the south-west corner, and the core is inset by
2.16 um on every side. Signal pins are 84 x 24 nm shapes on M4 on the west and east edges and 24 x 84
nm shapes on M5 on the north edge, and the south edge has none. The positions below are the pin
centres of the routed layout of release 1.3 (record 10), which the delivered LEF repeats. The
clock pins follow their domains' registers and the north pins their regions, so a release with a new
placement can move them along the north edge, as release 1.3 did by up to 15 um (test_mode).

The floorplan places the lane pins itself. They run up the west and east edges in lane order from the
south end, lane n in bit order from its lowest bit, and are spread evenly over the core's height (y
2.16 to 138.51 um), each pin at the centre of its share and on the nearest M4 track. On the west edge
the 148 FRL pins share 136.35 um, a pitch of 0.921 um on average (0.912 or 0.960 um between
neighbours), and each lane's frl_rx_valid bit follows its last data bit. On the east edge the 128 DP
pins have a pitch of 1.065 um on average (1.056 or 1.104 um). The PHY wrappers can therefore bring
each lane in at the height of its own pins.

.. list-table::
   :header-rows: 1
   :widths: 12 8 50 30

   * - edge
     - lane
     - pins, from south to north
     - y (um)
   * - west
     - 0
     - frl_rx_data[0] to [35], frl_rx_valid[0]
     - 2.604 to 35.772
   * - west
     - 1
     - frl_rx_data[36] to [71], frl_rx_valid[1]
     - 36.732 to 69.852
   * - west
     - 2
     - frl_rx_data[72] to [107], frl_rx_valid[2]
     - 70.812 to 103.980
   * - west
     - 3
     - frl_rx_data[108] to [143], frl_rx_valid[3]
     - 104.892 to 138.060
   * - east
     - 0
     - dp_tx_data[0] to [31]
     - 2.700 to 35.724
   * - east
     - 1
     - dp_tx_data[32] to [63]
     - 36.780 to 69.804
   * - east
     - 2
     - dp_tx_data[64] to [95]
     - 70.860 to 103.884
   * - east
     - 3
     - dp_tx_data[96] to [127]
     - 104.940 to 137.964

On the north edge the clock pins are fixed by the flow. scan_clk stays at the middle of the edge,
and after the first spread of the cells each other clock pin moves right above the middle of its
domain's registers, where the frl, core and dp clock muxes are placed. The floorplan gives the other
pins a stretch of the edge each (frl_rst_n west of the middle, dp_clk_sel and dp_rst_n east of the
banks, and the register port, core_clk_sel, core_rst_n, cfg_rst_n, test_mode, scan_en and the scan
pins the 120 um around the middle). Within a stretch the pin placer chooses the order, which follows
no bit order and may change with the next layout.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - north edge (M5), from west to east
     - x (um)
   * - frl_clk
     - 27.2
   * - reg_wdata[31:16]
     - 52.6 to 54.1
   * - scan_en
     - 86.5
   * - frl_rst_n
     - 92.5
   * - core_clk_sel
     - 106.0
   * - core_rst_n
     - 111.2
   * - scan_clk
     - 112.5
   * - scan_out (8) and scan_in (8), mixed
     - 126.9 to 129.3
   * - test_mode
     - 132.2
   * - reg_wdata[15:0], reg_addr (16), reg_rdata (32), reg_irq, reg_req, reg_write, reg_ack and
       reg_err, mixed, with cfg_rst_n at x 135.9, core_clk_full and core_clk_half at 136.9 and 137.9,
       and cfg_clk at 145.0
     - 135.7 to 156.8
   * - dp_clk_sel, dp_rst_n
     - 174.3 and 174.4
   * - dp_clk_full, dp_clk_half
     - 211.8 and 212.8

The block has one supply pair. VDD and VSS are each brought out as seven M8 straps, 1.6 um wide, that
run east to west over the whole core (x 2.16 to 222.912 um, the VDD straps to 222.976 um). A VSS strap
lies 3.6 um south of each VDD strap, and the pairs repeat every 21.6 um. The chip's grid should
connect to them along their length.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - pin
     - layer
     - strap centres, y (um)
   * - VDD
     - M8
     - 8.76, 30.36, 51.96, 73.56, 95.16, 116.76, 138.36
   * - VSS
     - M8
     - 5.16, 26.76, 48.36, 69.96, 91.56, 113.16, 134.76


Power
=====

The block's own static drop stays within 3% per rail (21 mV at 0.70 V), measured from its supply
pins, and the chip's drop down to the pins is the chip's own share, which adds to it. The drop is
computed at the workload's power, with these macro powers from the specification:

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
block's full power at full rate comes from its workload run and is stated with each delivery (see
`Power and IR drop`_). Use that figure for the chip's grid, since the macros are only part of it.


Metal-only changes
==================

From release 1.2 the base layers hold 37 clusters of spare cells on a grid over the standard cells,
and REVISION (0x014) carries a metal revision of 8 bits wired to tie pairs, so that a logic fix
found after the masks are made can be made on metal alone and software can tell the two dies apart.
The spare cells, their reach and the revision ties are described in the specification, sections
Spare cells and Configuration and status. The base of the next change is release 1.3, and none of
its 555 spare cells is used yet.

A change starts from the released base and never from a later checkout's layout:

1. Build the base from its release commit and check it against the sums that the release commits
   (``runs/base_sums.txt``, the database, DEF and GDS). ``make metal_change CHANGE=NAME
   BASE_COMMIT=SHA`` exports the commit into the change's folder, builds it there and stops if a sum
   differs. For the checkout of the release itself, ``make base_check`` does the same on its build.
2. Write the change as net edits in ``eco/NAME/patch.tcl`` with the commands that ``eco/README.rst``
   lists: move a net's driver, connect a spare's input to a net, tie a pin, take a spare's output
   net, hang a spare flop on the nearest ungated leaf of a clock domain, and bound the layers of the
   new wiring. Use the cluster nearest the logic to be changed. A spare flop is never hung behind a
   clock gate.
3. Write the same change into the RTL as ``eco/NAME/rtl.patch``. Make applies it to a copy of the
   RTL in the change's folder and synthesizes that copy, so the released RTL and scripts stay as
   they are. Where the change sets the metal revision, the patch sets ``METAL_REVISION`` of regs to
   the new value, and ``patch.tcl`` moves the same bits with ``set_revision_bit``.
4. ``make metal_change CHANGE=NAME`` applies the edits, routes only the edited nets while every
   other net and the clock trees are held as they are, and writes the GDS, netlists, parasitics and
   views into ``build/metal_NAME``. An edited net that only gains pins keeps its wiring and gets a
   branch from it to the new pins, a hung flop's clock included, while a net that loses a pin is
   routed again whole. ``splice/change.txt`` there lists the nets routed and the layers they use,
   and so the masks that the change costs.
5. Sign the change off with its own configuration, a copy of ``signoff/rajang_pcon_rev1.toml``
   with the change's folder and, under ``[frozen]``, every layer that ``change.txt`` does not name.
   Its frozen check holds the base layers, the clock tree, the pins, their order and the outline.
   Measure the clock targets again (``make metal_targets CHANGE=NAME``), since a hung flop loads a
   leaf that a metal change cannot rebalance, and read REVISION on the changed netlist (``make
   gate_revision`` with ``DFT_STAGE`` and ``METAL_REVISION`` of the change).

``make rehearsal`` runs these steps with the change ``rev1`` (metal revision 1) on a scratch copy of
the checkout's own layout. Record 08 gives its results. Its layout is not released.

Release 1.2.1 was made this way, as metal revision 1 of base 1.2 that wired the rate-switch
interrupt from spare cells (the change ``clk_switched``, record 09). Its patches and scripts stay
in ``eco/clk_switched`` outside the build and CI, and they run at commit 7a47531.

Hand-off views
==============

``make views`` builds the views from a clean checkout into build/views/. Release copies of the LEF
and the Liberty files are committed in views/ at the root of the repository (``make release_views``),
and sign-off holds them equal to a fresh build. A corner is slow
(SS, 0.63 V, 100 C), typical (TT, 0.70 V, 0 C) or fast (FF, 0.77 V, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - file
     - views
     - content
   * - rajang_pcon.lef (build/views/ and views/)
     - one
     - outline, pins (M4 west and east, M5 north, M8 supplies) and obstructions
   * - rajang_pcon_<mode>_<corner>.lib (build/views/ and views/)
     - nine, mode full, half or shift at corner slow, typical or fast
     - the timing model of the block in one mode at one corner, with port timing and clock insertion
   * - rajang_pcon_<mode>.sdc (build/views/)
     - three, full, half and shift
     - the block's constraints of each mode, as the layout was signed off with them
   * - rajang_pcon.v (build/views/)
     - one
     - the final Verilog netlist with the scan chains
   * - rajang_pcon.spef (build/views/)
     - one
     - extracted parasitics of the final layout
   * - rajang_pcon.gds (build/views/)
     - one
     - the merged layout of the block

Timing inside the block rests on the SRAM macros' typical-only Liberty, derated by 10% either way at
sign-off. The macro arcs in the slow and fast views therefore come from the typical data, and the
figures of the macro paths are estimates.

Using the timing views
----------------------

Each Liberty file was written from the routed netlist and parasitics with one mode's SDC and one
corner's libraries alone. That SDC is constraints/<mode>.sdc without its set_driving_cell lines,
because a timing model counts the driver of each port, the clock ports included, into its arcs. The
arcs therefore start at the block's pins, and the cells of the chip that drive those pins add their
own delay in the chip's timing run.

* rajang_pcon_full_<corner>.lib goes with the chip's full-rate constraints, rajang_pcon_half_<corner>.lib
  with its half-rate constraints and rajang_pcon_shift_<corner>.lib with its shift constraints. The
  modes differ in the tap that each glitch-free mux passes and in the case analysis on test_mode and
  scan_en, so the arcs and the clock insertion of one mode do not hold in another.
* One timing session loads one corner, with the chip's libraries of the same corner (in a tool that
  runs several corners at once, one scene per corner, each with its own block view).
* rajang_pcon_<mode>.sdc serves a timing run of the block from its netlist and SPEF, and lets the chip
  team read the budgets. It keeps the drivers and loads that the block assumes at its ports, so it is
  not merged into the chip's constraints as it is.

The chip provides the rest:

* Port budgets. Inputs arrive and outputs are taken within the budgets of *Rajang-PCON ports and
  registers*, section Ports (see `Port budgets`_). With the chip's clocks propagated to the block's
  clock pins, the chip's timing run checks them against the Liberty arcs.
* Driving cells. Every input is driven by a cell no weaker than BUFx4_ASAP7_75t_R, and every output
  sees at most 5 fF. The block's paths from and to its pins were signed off with these.
* Clock latency. The chip's clock trees end at the block's clock pins, and the block's own insertion
  is in each Liberty file. The chip sets no ideal latency for the block's registers on top of it. The
  PHY wrappers place their launch and capture against the clock pins with the figures under `Clock
  insertion`_, and the register fabric balances its cfg_clk to the block's cfg_clk insertion in the
  Liberty file.

Note that the clock-tree arcs of a tap pin (core_clk_full, core_clk_half, dp_clk_full, dp_clk_half)
take their minimum from the glitch-free mux's own flops, which the tap clocks directly, and their
maximum from the registers behind the mux. In the full-mode view at the slow corner of the layout of
commit a196f04 (record 07), for example, dp_clk_full reads about 21 ps minimum and 286 ps maximum
at the fastest input transition, and the tap that the mode does not select reaches the mux's flops
alone (dp_clk_half 20 to 22 ps). The spread of the dp registers is therefore taken from
`Clock insertion`_, not from those arcs.


Figures of the delivered layout
===============================

The figures below belong to one layout and are refreshed together with each delivery. They are
those of the routed layout of release 1.3 (record 10), whose spare cells and revision ties load no
clock tree.

Clock insertion
---------------

The insertion delay runs from the clock pin to the clock pins of the domain's registers, the
glitch-free mux, the scan clock mux and the clock gates included. It is measured with each mode's SDC
without driving cells, as the Liberty views are written, so no external driver is counted, and the
early figure carries the constraints' early derate (0.95) and the late one their late derate (1.05).
The frl domain has 3,115 registers, of which 148 take frl_rx_data and frl_rx_valid, and the dp domain
1,128, of which 128 drive dp_tx_data. The spare flops are on no tree.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - mode
     - from the pin to
     - slow, min to max (ps)
     - fast, min to max (ps)
   * - full
     - frl_clk, every frl register
     - 184.1 to 233.5
     - 109.3 to 137.8
   * - full
     - frl_clk, FRL port registers
     - 188.5 to 233.5
     - 111.5 to 137.6
   * - full
     - dp_clk_full, every dp register
     - 239.7 to 290.2
     - 137.4 to 165.4
   * - full
     - dp_clk_full, DP port registers
     - 240.4 to 287.7
     - 138.1 to 163.4
   * - half
     - frl_clk, every frl register
     - 184.1 to 233.5
     - 109.3 to 137.8
   * - half
     - frl_clk, FRL port registers
     - 188.5 to 233.5
     - 111.5 to 137.6
   * - half
     - dp_clk_half, every dp register
     - 229.3 to 279.4
     - 131.9 to 159.8
   * - half
     - dp_clk_half, DP port registers
     - 229.9 to 276.9
     - 132.7 to 157.8
   * - shift
     - scan_clk, every frl register
     - 142.8 to 185.0
     - 84.0 to 108.2
   * - shift
     - scan_clk, every dp register
     - 139.0 to 173.1
     - 80.2 to 99.2

frl_clk passes only the scan clock mux, so its figures are the same in full and half. The sign-off
target script (scripts/clock_targets.tcl) measures with the constraints' BUFx4 driver on the clock
pin, and reads 244.6 ps (frl_clk) and 316.3 ps (dp_clk) at the slow corner in full, against the limit
of 350 ps. The table comes from

.. code-block:: text

   make clock_insertion

which runs scripts/clock_insertion.tcl in OpenSTA on build/final/rajang_pcon.v and its SPEF for every
mode at the slow and fast corners, and writes build/targets/insertion_<mode>_<corner>.log.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - value
     - source
   * - power, workload at full rate
     - 45.6 mW
     - runs/signoff.csv (power_mw), record 10
   * - of which the macros
     - 31.3 mW, 25.5 mW of it the specification's figures
     - record 10
   * - of which the spare cells
     - leakage only, 0.79 uW at TT
     - record 10
   * - static IR drop, worst rail
     - 1.49% (10.4 mV, VSS), limit 3%
     - record 10

Both are estimates. The SRAM macros have a typical-only Liberty, so their power and timing at every
corner come from the typical view, and the IR drop takes the macros at the specification's figures
above. The power is that of the workload run at full rate, and the drop is judged at the typical
corner (0.70 V).
