===============================
Rajang-PCON ports and registers
===============================

Rajang-PCON is seen through three interfaces: four FRL lanes coming in on the west edge, four DP
lanes going out on the east edge, and a request and acknowledge register port on the north edge.
Clocks, clock selects, resets and scan enter on the north edge too. This document gives every port,
the register port protocol and the register map, and states the outcome wherever two requests meet
on one address or resource, what a reset of one domain alone does and how the rate is switched. The
character, packet, block and stream formats on the lanes are given in *Rajang-PCON specification*,
sections FRL receive, Deframer, Packer and pacer, and Encoder.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 16 38

   * - name
     - dir
     - width
     - edge
     - clock
     - budget (full / half)
   * - frl_rx_data
     - in
     - 144
     - west
     - frl_clk
     - input 1.2 / 2.4 ns max, 0.05 ns min
   * - frl_rx_valid
     - in
     - 4
     - west
     - frl_clk
     - as frl_rx_data
   * - dp_tx_data
     - out
     - 128
     - east
     - dp_clk
     - output 0.72 / 1.44 ns max
   * - reg_req, reg_write
     - in
     - 1 each
     - north
     - cfg_clk
     - input 2.5 ns
   * - reg_addr
     - in
     - 16
     - north
     - cfg_clk
     - input 2.5 ns
   * - reg_wdata
     - in
     - 32
     - north
     - cfg_clk
     - input 2.5 ns
   * - reg_ack, reg_err, reg_irq
     - out
     - 1 each
     - north
     - cfg_clk
     - output 2.5 ns
   * - reg_rdata
     - out
     - 32
     - north
     - cfg_clk
     - output 2.5 ns
   * - core_clk_full, core_clk_half
     - in
     - 1 each
     - north
     - clock
     - 1.0 ns and 2.0 ns taps
   * - dp_clk_full, dp_clk_half
     - in
     - 1 each
     - north
     - clock
     - 1.6 ns and 3.2 ns taps, 350 ps to the dp registers
   * - frl_clk
     - in
     - 1
     - north
     - clock
     - 3.0 / 6.0 ns, 350 ps to the frl registers
   * - cfg_clk
     - in
     - 1
     - north
     - clock
     - 5.0 ns
   * - scan_clk
     - in
     - 1
     - north
     - clock
     - 10.0 ns, shift only
   * - core_clk_sel, dp_clk_sel
     - in
     - 1 each
     - north
     - asynchronous
     - synchronized inside
   * - frl_rst_n, core_rst_n, dp_rst_n, cfg_rst_n
     - in
     - 1 each
     - north
     - asynchronous
     - synchronized inside
   * - test_mode, scan_en
     - in
     - 1 each
     - north
     - scan_clk
     - 0 in full and half, 1 and input 2.5 ns in shift
   * - scan_in
     - in
     - 8
     - north
     - scan_clk
     - input 2.5 ns in shift
   * - scan_out
     - out
     - 8
     - north
     - scan_clk
     - output 2.5 ns in shift, 0 in full and half

In ``shift`` every port is budgeted 2.5 ns against scan_clk. Every input is taken as driven by
BUFx4_ASAP7_75t_R and every output as loaded by 5 fF. Budgets count from the mean clock arrival at
the port registers. A select of 0 chooses the full-rate tap and 1 the half-rate tap.

FRL lanes
---------

frl_rx_data carries lane n in bits [36n+35:36n], two characters per lane and cycle, the earlier in
the lane's bits [17:0]. frl_rx_valid[n] = 0 means that lane n carries no characters in that cycle.
The lanes may be skewed by up to 6 characters. The block takes the lanes whenever frl_clk runs, and
ignores them while the frl domain is in reset or frl_enable is 0. The FRL side has no back-pressure:
data that cannot be taken is dropped as described under `Where requests meet`_.

DP lanes
--------

dp_tx_data carries lane n in bits [32n+31:32n], bit 32n sent first. An MTP takes 66 dp_clk cycles.
dp_tx_data is 0 from the second rising edge of dp_clk_full after dp_rst_n falls, and while the dp
domain is in reset, and a fixed number of cycles after its release it
carries the first word of MTP 0. Whenever the dp domain is out of reset the encoder sends the MTP
frame, with or without a stream.


Register port
=============

Protocol
--------

The requester raises reg_req with reg_write, reg_addr and reg_wdata, and holds them stable until it
sees reg_ack. The block samples the request at a rising cfg_clk edge t and raises reg_ack for exactly
the cycle from edge t to edge t + 1. reg_rdata and reg_err are valid in that cycle and are 0 in every
other cycle, and reg_rdata is 0 on a write. The block ignores reg_req at edge t + 1, the end of the
acknowledge cycle. The requester may then drop reg_req, or keep it high with a new command, which the
block samples at edge t + 2. An access thus takes one cycle after it is sampled, and the port serves
one access every two cycles at most.

For example, two reads of addresses A and B in a row:

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 30 30

   * - edge
     - reg_req
     - command
     - block
     - cycle after the edge
   * - t
     - 1
     - A
     - samples A
     - reg_ack = 1, reg_rdata = data of A
   * - t + 1
     - 1
     - A, then B
     - ignores the request
     - reg_ack = 0, reg_rdata = 0
   * - t + 2
     - 1
     - B
     - samples B
     - reg_ack = 1, reg_rdata = data of B
   * - t + 3
     - 0
     -
     - nothing to sample
     - reg_ack = 0

Every access completes with this latency whatever the frl, core and dp clocks do, stopped or in reset
included. An acknowledge that has begun when cfg_rst_n falls completes its cycle, and no other is
given while the cfg domain is in reset.

Addresses are byte addresses of 32-bit registers, and reg_addr[1:0] must be 0. The outcome of each
kind of access is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - access
     - reg_err
     - effect
   * - read or write of a mapped register as its access allows
     - 0
     - as the register map says
   * - unmapped or misaligned address
     - 1
     - a write is ignored, reg_rdata is 0
   * - write to a read-only register
     - 1
     - ignored
   * - read of ALLOC_TRIGGER (write-only)
     - 0
     - reads 0
   * - write to bits outside a register's fields
     - 0
     - those bits are ignored and read 0

reg_irq is the OR of FLAGS and IRQ_ENABLE bit by bit, registered, so it follows a change of either
one cycle later.

Status timing
-------------

A register write takes effect in the register at the edge that samples it, so a read sampled at the
next opportunity returns the new value. Values from the other domains reach the registers as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kind
     - when it is seen
   * - FLAGS bit
     - set within 6 cfg_clk cycles of the event in its domain. Events of one kind closer together
       than the toggle's round trip (about 20 cfg_clk cycles) may set the flag only once, which the
       sticky flag makes harmless.
   * - FLAGS.clk_switched (bit 11)
     - set one cfg_clk cycle after STATUS shows the new level. A read of FLAGS sampled at the first
       edge at which a read of STATUS would return the new level still returns the old value of bit
       11, and a read sampled one edge later returns it set.
   * - STATUS level (frl_locked, timing_match, clock selects)
     - within 3 cfg_clk cycles of the change
   * - counter and measured-value copies
     - at most 64 cfg_clk cycles (320 ns) old while the domain's clock runs, and always a whole,
       consistent copy
   * - STATUS busy bits
     - 1 from the edge of a write that changes the group's value, or while the group's link is in
       its crossing reset, until the domain has taken the newest values and the transfer is idle


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 18 36

   * - address
     - name
     - access
     - reset
     - use
   * - 0x000
     - ID
     - RO
     - 0x50434F4E
     - block identifier ("PCON")
   * - 0x004
     - CONTROL
     - RW
     - 0x00000004
     - enables
   * - 0x008
     - STATUS
     - RO
     - see fields
     - levels and busy bits
   * - 0x00C
     - FLAGS
     - RW1C
     - 0
     - sticky event flags
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables
   * - 0x014
     - REVISION
     - RO
     - 0x00001300
     - base-layer and metal revision
   * - 0x020
     - SLOT_RANGE
     - RW
     - 0
     - pending slot range
   * - 0x024
     - SLOT_ALLOC
     - RW
     - 0
     - pending X.Y
   * - 0x028
     - ALLOC_TRIGGER
     - WO
     -
     - sends the pending allocation
   * - 0x02C
     - ALLOC_APPLIED
     - RO
     - 0
     - last applied allocation
   * - 0x030 to 0x044
     - H_ACTIVE, H_TOTAL, H_SYNC, V_ACTIVE, V_TOTAL, V_SYNC
     - RW
     - 0
     - expected timing
   * - 0x050 to 0x05C
     - MEAS_H, MEAS_HSYNC, MEAS_V, MEAS_VSYNC
     - RO
     - 0
     - measured timing
   * - 0x060 to 0x070
     - RS_BLOCKS, RS_CORRECTED, RS_SUPERBLOCKS, FRL_CHAR_ERRORS, DP_MTPS
     - RO
     - 0
     - counters

Every other address is unmapped. Counters are 32 bits wide, wrap, and count from their own domain's
reset.

0x000 ID
--------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [31:0]
     - id
     - RO
     - 0x50434F4E
     - constant

0x004 CONTROL
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [0]
     - frl_enable
     - RW
     - 0
     - 1 lets the FRL receiver lock, 0 holds it unlocked (frl group)
   * - [1]
     - stream_enable
     - RW
     - 0
     - 1 lets the packer send the stream, 0 stops it and discards lines and secondary-data
       packets (core group)
   * - [2]
     - scramble_enable
     - RW
     - 1
     - 0 sends the DP lanes unscrambled (dp group)

0x008 STATUS
------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [0]
     - frl_locked
     - RO
     - 0
     - the FRL receiver is locked
   * - [1]
     - timing_match
     - RO
     - 0
     - the last measured frame matched the expected timing
   * - [2]
     - alloc_applied
     - RO
     - 0
     - set when the packer has applied the last triggered allocation and no newer trigger is
       waiting, cleared by a write to ALLOC_TRIGGER
   * - [3]
     - core_clk_is_half
     - RO
     - 0
     - core_clk runs on its half-rate tap
   * - [4]
     - dp_clk_is_half
     - RO
     - 0
     - dp_clk runs on its half-rate tap
   * - [5]
     - frl_xfer_busy
     - RO
     - 1
     - a transfer to the frl domain is outstanding
   * - [6]
     - core_xfer_busy
     - RO
     - 1
     - a transfer to the core domain (core group or allocation channel) is outstanding
   * - [7]
     - dp_xfer_busy
     - RO
     - 1
     - a transfer to the dp domain is outstanding

The busy bits read 1 after any reset until the defaults or the reload have been delivered. A domain
whose clock is stopped keeps its busy bit at 1.

0x00C FLAGS
-----------

Each bit is set by its event and cleared by writing 1 to it. Writing 0 leaves a bit alone.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - event
   * - [0]
     - frl_overflow
     - RW1C
     - 0
     - an entry arrived at a full FRL crossing
   * - [1]
     - rs_cut_block
     - RW1C
     - 0
     - a character block was cut short (the FRL crossing's underflow)
   * - [2]
     - rs_bad_block
     - RW1C
     - 0
     - an uncorrectable block was dropped
   * - [3]
     - df_parse_error
     - RW1C
     - 0
     - a packet type or length the deframer cannot parse
   * - [4]
     - timing_mismatch
     - RW1C
     - 0
     - a measured frame differed from the expected timing
   * - [5]
     - sdp_overflow
     - RW1C
     - 0
     - an island was dropped because the ring was full
   * - [6]
     - dp_overflow
     - RW1C
     - 0
     - a write to a full DP crossing (never in normal operation)
   * - [7]
     - dp_underflow
     - RW1C
     - 0
     - the encoder found the DP crossing empty or out of step while in step
   * - [8]
     - lock_lost
     - RW1C
     - 0
     - the FRL receiver dropped lock (not set when frl_enable is cleared)
   * - [9]
     - char_error
     - RW1C
     - 0
     - an invalid FRL character
   * - [10]
     - alloc_applied
     - RW1C
     - 0
     - the packer applied a triggered allocation
   * - [11]
     - clk_switched
     - RW1C
     - 0
     - STATUS.core_clk_is_half or STATUS.dp_clk_is_half changed value

Bit 11 is set at the end of the cfg_clk cycle in which STATUS.core_clk_is_half or
STATUS.dp_clk_is_half, as the register block's synchronizers give them to STATUS, changes value.
The register block finds the change by comparing each synchronized level with its value one cycle
earlier, which gives the latency under `Status timing`_. Every change counts, whatever caused it:

* a switch of either glitch-free mux,
* a core or dp reset while that mux runs on its half-rate tap (the mux goes to its full-rate tap
  while its domain's reset pin is low, so the level falls and later rises again),
* the first half-rate level after a cfg reset, which STATUS shows as a change from its reset value
  of 0.

When both levels change in the same cycle the bit is set once. A set and a clear in the same cycle
leave it set, as for bits 0 to 10 (see `Where requests meet`_). A die of release 1.2, which
software may still meet, reads 0 in bit 11 of FLAGS and IRQ_ENABLE and ignores writes to it without
an error (see `0x014 REVISION`_).

0x010 IRQ_ENABLE
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [11:0]
     - enable
     - RW
     - 0
     - bit i enables FLAGS bit i onto reg_irq

0x014 REVISION
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [31:16]
     - reserved
     - RO
     - 0
     - reads 0
   * - [15:8]
     - base
     - RO
     - 0x13
     - base-layer release, major and minor digit (0x13 is release 1.3)
   * - [7:0]
     - metal
     - RO
     - 0
     - metal revision of that base, 0 as the base layers are released

REVISION tells software which masks the die was made from. The base field is set in the RTL for
each base-layer release. Each bit of the metal field is wired to one of a pair of tie cells in the
base layers, so that a metal-only change can set it without new base layers (see the integration
notes, section Metal-only changes). A write to REVISION is refused, as for every read-only
register. The dies known so far read as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - REVISION
     - release
     - difference
   * - 0x00001200
     - 1.2
     - no bit 11 in FLAGS and IRQ_ENABLE
   * - 0x00001201
     - 1.2.1
     - metal revision 1 of base 1.2, which adds bit 11 (clk_switched) on metal alone
   * - 0x00001300
     - 1.3
     - this design, with bit 11 in the base layers and the crossing-reset, framing and
       configuration faults of 1.2 and 1.2.1 fixed

0x020 SLOT_RANGE
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [5:0]
     - start
     - RW
     - 0
     - first slot of the range, 0 for no slots
   * - [13:8]
     - end
     - RW
     - 0
     - last slot of the range (a range with start > end has no slots)

0x024 SLOT_ALLOC
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [7:0]
     - y
     - RW
     - 0
     - fractional slots per MTP, in 256ths
   * - [13:8]
     - x
     - RW
     - 0
     - whole slots per MTP

SLOT_RANGE and SLOT_ALLOC are pending copies. Writing them sends nothing.

0x028 ALLOC_TRIGGER
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [0]
     - trigger
     - WO
     -
     - Writing 1 sends the pending range and X.Y to the packer, which applies them at its next MTP
       start. Writing 0 does nothing.

0x02C ALLOC_APPLIED
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - bits
     - field
     - access
     - reset
     - description
   * - [5:0]
     - start
     - RO
     - 0
     - range start of the last allocation the packer applied
   * - [13:8]
     - end
     - RO
     - 0
     - range end
   * - [23:16]
     - y
     - RO
     - 0
     - Y
   * - [29:24]
     - x
     - RO
     - 0
     - X

The register block keeps this copy and sends it in mode "now" after a core reset, so the packer
goes on with the allocation it had.

0x030 to 0x044 expected timing
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - address
     - register, bits [15:0]
     - access
     - reset
     - description
   * - 0x030
     - H_ACTIVE
     - RW
     - 0
     - Pixels per active line, a multiple of 16. The packer sends H_ACTIVE[15:2] groups per line.
   * - 0x034
     - H_TOTAL
     - RW
     - 0
     - pixel clocks per line
   * - 0x038
     - H_SYNC
     - RW
     - 0
     - horizontal sync width
   * - 0x03C
     - V_ACTIVE
     - RW
     - 0
     - lines with video per frame
   * - 0x040
     - V_TOTAL
     - RW
     - 0
     - lines per frame
   * - 0x044
     - V_SYNC
     - RW
     - 0
     - lines with vertical sync

These six registers and CONTROL.stream_enable form the core group. Bits [31:16] read 0.

0x050 to 0x05C measured timing
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x050
     - MEAS_H
     - RO
     - 0
     - [15:0] h_active, [31:16] h_total
   * - 0x054
     - MEAS_HSYNC
     - RO
     - 0
     - [15:0] h_sync
   * - 0x058
     - MEAS_V
     - RO
     - 0
     - [15:0] v_active, [31:16] v_total
   * - 0x05C
     - MEAS_VSYNC
     - RO
     - 0
     - [15:0] v_sync

The deframer latches the values at each frame start from the frame that just ended, and they read 0
until its first complete frame after a core reset.

0x060 to 0x070 counters
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 18 40

   * - address
     - register
     - access
     - reset
     - counts
   * - 0x060
     - RS_BLOCKS
     - RO
     - 0
     - character blocks delivered
   * - 0x064
     - RS_CORRECTED
     - RO
     - 0
     - symbols corrected in delivered blocks
   * - 0x068
     - RS_SUPERBLOCKS
     - RO
     - 0
     - superblocks whose four blocks were all delivered
   * - 0x06C
     - FRL_CHAR_ERRORS
     - RO
     - 0
     - invalid FRL characters
   * - 0x070
     - DP_MTPS
     - RO
     - 0
     - MTPs sent


Configuration transfers
=======================

The configuration reaches its domains in groups: frl = {frl_enable}, core = {stream_enable,
H_ACTIVE to V_SYNC}, dp = {scramble_enable}, and the allocation channel to the core. A write that
changes a group's value starts a transfer of the group, or, if one is in flight, marks the group so
that its newest values go once the transfer in flight completes. A write that leaves a group's value
unchanged starts nothing. Writing ALLOC_TRIGGER with bit 0 set sends the pending range and X.Y in
mode "at boundary", and the transfer completes when the packer has applied them at its next MTP
start (within one MTP, 105.6 ns at full rate, plus the handshake).

A domain that leaves reset runs on its configuration's reset values until the reload arrives:
frl_enable = 0, stream_enable = 0 with the expected timing 0, scramble_enable = 1, and no slots. The
reload starts a few cfg_clk cycles after the link's crossing reset releases the register side, and
its busy bit in STATUS returns to 0 once the domain has taken it.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - resource
     - requests
     - outcome
   * - a FLAGS bit
     - a write of 1 and a new event in the same cycle
     - The set wins and the bit reads 1. The write's other bits clear normally.
   * - a configuration group
     - a write while the group's transfer is in flight
     - Acknowledged at once, and a read returns the new value at once. When the transfer in flight
       completes, one transfer of the newest values follows, so intermediate values may never reach
       the domain. The busy bit stays 1 until the newest values are taken.
   * - a configuration group
     - a write and a domain's reset
     - The link's crossing reset cuts short any transfer in flight. When it releases the register
       side, one transfer of the newest values follows.
   * - the allocation channel
     - a trigger while a triggered transfer is in flight
     - Acknowledged at once. STATUS.alloc_applied clears. After the first is applied (FLAGS and
       ALLOC_APPLIED show it) a second transfer sends the pending copy as it is at that time, and
       STATUS.alloc_applied sets only after that one.
   * - the allocation channel
     - a reload after a core reset and a trigger
     - The reload (the applied copy, mode "now") goes first and the trigger follows. A trigger whose
       transfer the reset cut short is sent again.
   * - SLOT_RANGE, SLOT_ALLOC
     - a write while a triggered transfer is in flight
     - The transfer keeps the values of its start. The new values wait for the next trigger.
   * - a counter copy
     - a read while the copy is being refreshed
     - The read returns the old copy or the new one, whole.
   * - the register port
     - a new request in the acknowledge cycle
     - The request is ignored, and sampled at the next edge if still held.
   * - the register port
     - cfg_rst_n asserted during an access
     - An acknowledge that has begun when cfg_rst_n falls completes its cycle, and no other is given
       while the cfg domain is in reset. A request still held is sampled at the third
       rising cfg_clk edge after the pin rises (the fourth if the pin rises within a flop's setup
       window) and completes on the default registers.
   * - the register port
     - frl_rst_n, core_rst_n or dp_rst_n during an access
     - No effect. The access is acknowledged with its fixed latency.
   * - a line-buffer bank
     - a prefetch read and a deframer write in the same cycle
     - The read wins and the write waits in the two-entry skid buffer. At most a cycle of delay is
       seen at the ports, and order and content are kept.
   * - the 256x32 buffer
     - a deframer write and a packer read in the same cycle
     - The write wins and the read is retried. A secondary-data packet may go out later, and none is
       lost.
   * - the FRL crossing
     - a write while it is full
     - The entry is dropped and FLAGS.frl_overflow sets. The receive path drops up to the next
       superblock, and the line in progress is aborted.
   * - the DP crossing
     - a write while it is full
     - Never happens, because the packer writes only with a credit. FLAGS.dp_overflow stays 0.
   * - a glitch-free clock mux
     - the select reversed during a switch
     - The side that started finishes enabling and then hands back. Every output pulse is a whole
       pulse of its tap.

Two orders are free. A write of CONTROL that changes bits of several groups reaches the frl, core
and dp domains in any order, each by its own transfer. Events of different domains set their FLAGS
bits in any order, even when they happened in a known order, because each crosses on its own.
On the data path, pixels and lines leave in the order in which they arrived, and so do
secondary-data packets among themselves. A secondary-data packet goes out between lines, at most 4
in a row while a line waits, so it may leave one or more lines later than it arrived.


Resets of one domain alone
==========================

A reset pin may be asserted at any time for any width. The domain enters reset at once and leaves it
two of its own clock edges after the pin rises. The pin also resets both ends of every crossing and
register link of the domain, the far domain's end included, and each end restarts two of its own
clock edges after the later of the two pins rises. A second pulse during that restart only delays
it. No port accepts a transfer while the logic behind it
is in reset: the FRL lanes are ignored, dp_tx_data is 0 (from the second rising edge of dp_clk_full
after dp_rst_n falls) and the register port starts no acknowledge (one already begun completes).

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - reset
     - FRL lanes
     - DP lanes
     - registers
   * - frl_rst_n
     - Ignored until frl_enable is reloaded and the receiver has locked again. The first superblock
       delivered is the one that begins with the second start character it sees.
     - MTPs go on. The line in progress ends with zero groups (G groups in all), then stuff until
       lines arrive again, resuming at a line start.
     - STATUS.frl_locked reads 0 and frl_xfer_busy 1 until the reload. FLAGS.rs_cut_block sets when the
       next block starts if a block was in progress. FRL_CHAR_ERRORS holds, then counts from 0.
       The reset does not set FLAGS.lock_lost.
   * - core_rst_n
     - Taken, but dropped until the next superblock after the crossing reset, without
       FLAGS.frl_overflow.
     - MTP headers go on with zero words in slots 1 to 63. FLAGS.dp_underflow sets. After the reset
       the encoder relocks and the stream resumes at a line start in the same slots.
     - STATUS.core_clk_is_half reads 0 while the pin is low, core_xfer_busy 1 until the reload and
       timing_match 0. RS counters and MEAS registers hold, then restart from 0. ALLOC_APPLIED and
       STATUS.alloc_applied keep their values.
   * - dp_rst_n
     - Taken as usual. The packer discards lines and secondary-data packets, so nothing backs up.
     - 0 from the second rising edge of dp_clk_full after the pin falls and while in reset, then
       MTP 0 with the MTP count from 0. Zero words until the encoder locks,
       without dp_underflow. The stream resumes at a line start in the same slots.
     - STATUS.dp_clk_is_half reads 0 while the pin is low and dp_xfer_busy 1 until the reload.
       DP_MTPS holds, then counts from 0.
   * - cfg_rst_n
     - Taken as before until the defaults arrive, then ignored (frl_enable = 0).
     - As before until the defaults arrive, then idle words in every slot (no slots).
     - An acknowledge already begun completes, and no other is given while in reset. Every register
       returns to its reset value and reg_irq to 0.
       The busy bits read 1 until the defaults are delivered. Counter and MEAS copies read 0 until
       their next refresh, then the domains' running values.

An event in a domain whose link to the register block is in its crossing reset is held in that
domain and sets its flag once both ends of the link are out of it, unless the domain is reset
first.

A test of each reset alone asserts it in mid-traffic, then makes a register access in the first
cycle after the reset ends and checks the result against the table.


Rate switch
===========

The core must run at full rate whenever the FRL or the DP side does, so the selects change in a
fixed order. Both taps of a mux must run while its select changes.

From full to half rate:

1. Clear CONTROL.stream_enable if the stream should stop cleanly.
2. Retrain the HDMI link to 6 Gbps, so that frl_clk becomes 166.7 MHz and the receiver relocks.
3. Set dp_clk_sel to 1 and wait for STATUS.dp_clk_is_half = 1.
4. Set core_clk_sel to 1 and wait for STATUS.core_clk_is_half = 1.
5. Write SLOT_RANGE and SLOT_ALLOC for the new link rate, write ALLOC_TRIGGER, wait for
   STATUS.alloc_applied = 1, and set CONTROL.stream_enable.

From half to full rate:

1. Set core_clk_sel to 0 and wait for STATUS.core_clk_is_half = 0.
2. Retrain the HDMI link to 12 Gbps, set dp_clk_sel to 0 and wait for STATUS.dp_clk_is_half = 0.
3. Program and trigger the new allocation as in step 5 above.

Software can also wait for FLAGS.clk_switched through reg_irq instead of polling STATUS in the
steps that move a select (see *Rajang-PCON integration notes*, section Waiting on the interrupt).

A wrong order sets FLAGS.frl_overflow (FRL faster than the core) or FLAGS.dp_underflow (DP faster
than the core). The stream recovers once the order is restored: the receive path resynchronizes at
the next superblock and aborts one line, and the encoder relocks. Words that the relock discards
leave the unit they belonged to shorter than its header says, with no mark, so a sink finds the
next unit by its header.
