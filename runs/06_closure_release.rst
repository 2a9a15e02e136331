Closure at head and release 1.0
===============================

Record 05 signed off commit ef138b4. This record covers the changes after it and the sign-off of
release 1.0 from a clean checkout of commit fb5b480.

Locked outline
--------------

The die and core are now fixed in flow/config/floorplan.mk as DIE_AREA (231.606 x 144.72 um) and
CORE_AREA (4,209 sites by 520 rows from 2.16 um), the figures of record 05, instead of being derived
from the cell area at every build. The floorplan script still checks that the south macro row fits
and logs the utilization the outline gives, and the utilization target script still measures the
real figure. The locked limits hold the die area to at most 33,600 um2, and the die is 33,518 um2.
The FRL and DP lane pins are now placed in lane order from the south end, spread over the core's
height, as the plan's pin table gives; the pin placer had scattered them over part of each edge.

Reset bounce
------------

The directed run reset_bounce pulses each of frl_rst_n, core_rst_n, dp_rst_n and cfg_rst_n twice in
mid-traffic, with the second pulse at the early, middle and late part of the crossing's reset window
and just after it, plus one pair of 0.4 ns pulses per domain (29 points). On the RTL of record 05 it
first failed at every dp point, with the first payload word after the reset in the middle of a line.
The cause was the monitor: after a dp reset the encoder's first MTP runs on the scrambling reset value
until the configuration reload arrives, and the monitor kept the scrambling of the MTP it locked on.
Once it took the scrambling from each MTP's header, as the specification switches it for whole MTPs,
every point passed on that RTL too. The double-reset fault of the handshake therefore did not show in
simulation, where a synchronizer never resolves late.

A bounded model check of one FIFO crossing (free clocks of any ratio, stopped clocks, free pins,
synchronizers that may resolve a cycle late) did show it: on the handshake of record 05 a writer
wrote in the gap between two requests and was cleared late, and the reader read past it (step 30).
A handshake with a hold level and its echo failed later (steps 40 and 46), because a side keeps no
memory across its reset and cannot tell an old acknowledge from a new one. The handshakes were
therefore replaced by crossing resets: each FIFO crossing and each register link is held in reset
while either of its two domains' pins is low, asserted at once on both ends and released by a
two-flop synchronizer in each end's own clock, and each flop that crosses to the far end is gated by
its own end's crossing reset. The same model check then passed 0 to 54 and 0 to 55 steps for safety
(FRL and DP crossing) and 0 to 50 and 0 to 51 for liveness, in about 70 minutes. This is a bounded
result, not a proof, and the register links were not modelled. The harness was a scratch file and
is not in the repository.

reset_bounce passes on the new RTL (2.4 s) and on the routed netlist (make gate_bench, with
rate_switch). make gate_case runs it on a netlist copy whose dp reset is cut and fails, as it must.

Clock mux on the routed netlist
-------------------------------

make mux_sdf simulates both glitch-free muxes of the routed netlist with an SDF written by the timer
from the final parasitics at SS and at FF, with selects switched at random phase and reversed, 2,000
trials a corner. On the mux of record 05, which passed the zero-delay unit test, it failed: a
reversal close to a tap edge let both gates open, down to 0.418 ns at the core mux (SS) and 0.732 ns
at the dp mux (SS) against limits of 0.490 and 0.790 ns (half the faster tap less 10 ps for the
buffers' duty-cycle distortion). The mux now passes a token between its sides through two-flop
synchronizers, and only the token's holder opens its gate. On the layout of this record:

=========  ======  ================  ==========  =======
mux        corner  narrowest (ns)    limit (ns)  pulses
=========  ======  ================  ==========  =======
core       SS      0.4991            0.490       480,301
dp         SS      0.7987            0.790       478,656
core       FF      0.4987            0.490       480,893
dp         FF      0.7996            0.790       480,049
=========  ======  ================  ==========  =======

make mux_sdf_case fails, as it must, on a netlist copy whose gates follow the select straight and on
an SDF without cells. The setup and hold checks of the synchronizers' first flops are left out of the
SDF, since they sample asynchronous inputs by design and a violation would turn them to X, where a
real flop settles to either value.

Every mode in the flow
----------------------

From the clock tree on, each stage loads full, half and shift at SS and FF as six scenes and repairs
and reports against all of them (timing_modes.rpt of each stage). The trees are still built under the
full-rate constraints alone. The stand-in for the shift input budget and the chain head delay cells
went, since shift is now timed itself. Each stage takes about four minutes instead of half a minute,
most of it in reading the three modes' constraints, and the flow takes 16 minutes to GDS.

=========  ============  ============  ============  ============  ============  ============
stage      full setup    half setup    shift setup   hold SS       hold FF       hold FF
           SS (ps)       SS (ps)       SS (ps)       worst mode    full, half    shift
=========  ============  ============  ============  ============  ============  ============
cts        +29.8         +349.0        +349.0        +19.0         +8.0          +8.0
route      +87.9         +341.5        +341.5        +25.0         +7.5          +7.5
eco        +87.9         +341.5        +341.5        +25.0         +7.5          +7.5
final      +87.9         +341.5        +341.5        +25.0         +7.5          +7.5
=========  ============  ============  ============  ============  ============  ============

The routed ECO found nothing left to repair in any mode.

Worst paths
-----------

make worst_paths times the final layout with its parasitics, one mode and corner a session, and
lists one path per endpoint. Levels are the cells between start and end, data is the path's delay
from its start point, wire the part of it spent in wires, and skew the capture clock's latency less
the launch clock's (none for a bounded crossing, whose bound ignores the clock latency).

Setup at SS, full rate (core_clk, 1,000 ps):

======  ================================  ================================================  ======  =======  =====  =======
slack   start                             end                                               levels  data     wire   skew
======  ================================  ================================================  ======  =======  =====  =======
+88.0   u_regs/rs_superblocks_q[3]        u_regs/rs_superblocks_q[31]                       23      785.4    2.7    -50.4
+91.2   u_regs/rs_blocks_q[0]             u_regs/rs_blocks_q[31]                            24      769.8    2.9    -50.6
+100.0  u_regs/rs_blocks_q[0]             u_regs/rs_blocks_q[30]                            25      754.3    2.9    -50.6
+105.1  u_packer/u_alloc/pending_valid_q  u_packer/u_alloc/upcoming_first_eligible_q        26      769.7    4.8    -50.8
+105.7  u_regs/rs_blocks_q[0]             u_regs/rs_blocks_q[29]                            24      756.2    2.9    -50.5
======  ================================  ================================================  ======  =======  =====  =======

Four of the five are the 32-bit event counters of the register block (RS_SUPERBLOCKS, RS_BLOCKS),
whose increment is a ripple of 23 to 25 levels within one core_clk cycle; the fifth is the packer's
look-ahead of the next eligible slot. Logic levels limit them all. Wires cost 3 to 5 ps, and the
capture registers see the clock 50 ps before the launch ones, which costs as much again. Next to try:
count in two 16-bit halves with a registered carry (the counters are read through a snapshot, so one
cycle of carry delay is invisible), and for the packer path, register the eligibility compare one
slot ahead. Useful skew would also give back most of the 50 ps.

Setup at SS, half rate: the five worst paths are FRL crossing words from frl_clk registers to
core_clk slot registers of u_frl_fifo (g_entry[3].word[128] to slot_data[1][16] to [31]), +358.0 to
+363.3 ps against their 1,000 ps bound with 10 levels, 545 to 550 ps of data and 24 to 26 ps of wire.
The crossing bound keeps the full-rate figure at half rate, so these paths have no reason to be
faster; the core_clk paths themselves have 2,000 ps at half rate. Nothing would be tried on them.

Hold at FF, over all modes (the worst in each mode, each path once):

======  =====  =================  ============================================================  ======  =====  ====
slack   mode   start              end                                                           levels  wire   skew
======  =====  =================  ============================================================  ======  =====  ====
+5.1    shift  scan_in[7]         u_frl_rx/u_deskew/g_lane[2].u_buffer/payload[11][9] SI        2       8.2    16.3
+5.6    shift  frl_rx_data[127]   u_frl_rx/g_lane[3].u_decode/data_q[19] D                      2       0.7    14.9
+5.9    shift  frl_rx_data[141]   u_frl_rx/g_lane[3].u_decode/data_q[33] D                      2       0.8    15.4
+6.1    shift  frl_rx_data[137]   u_frl_rx/g_lane[3].u_decode/data_q[29] D                      2       0.7    15.0
+6.5    shift  frl_rx_data[142]   u_frl_rx/g_lane[3].u_decode/data_q[34] D                      2       0.9    15.4
======  =====  =================  ============================================================  ======  =====  ====

The thinnest hold margin of the block is now a port budget in shift: scan_in and the FRL lane inputs
have a minimum input delay of 0 ps against their scan clock in shift (the FRL inputs 50 ps in full
and half). Their registers see the clock about 15 ps after the register that the budget counts from
(89.3 against 73.0 ps for the worst), and the port buffer with the scan input gate (scan_in) or one
HB3 delay cell (frl_rx_data) is all the data path has. The flow's own timer put shift hold at FF at
+7.5 ps and this timer at +5.1 ps on the same layout, so the flow's hold margin of 5 ps at the ECO
left about 2.5 ps less than it aimed for on these port paths. Next to try: a hold margin of 8 ps at
the ECO, which costs one more delay cell on some of the 150 such inputs, or a minimum input delay in
shift that the tester's skew allows.

Sign-off
--------

``make signoff`` ran from a clean checkout of commit fb5b480 with an empty HOME. It rebuilt the
layout (1,126 s to GDS and views; the final DEF is byte-equal to the one built in the working tree),
and every own script passed, in four lanes side by side:

.. code-block:: text

   PASS layout (1126 s)            PASS gate_bench (47 s)        PASS targets (576 s)
   PASS scan_shift (29 s)          PASS mux_sdf (202 s)          PASS abstract_check (666 s)
   PASS scan_case (93 s)           PASS gate_case (11 s)         PASS targets_cases (103 s)
   PASS xprop (10 s)               PASS mux_sdf_case (21 s)      PASS abstract_check_case (174 s)
   PASS xprop_case (15 s)                                        PASS worst_paths (597 s)

It asked the sign-off command for ``--release --record``, which the command refuses
("CI and releases compare figures with the record; write it in a run of your own"). The record was
therefore written on that build by ``signoff run ... --record --only
size,placement,routing,power,slack,exceptions,constrained``, which renews the figures those checks
give (the bench figure, 48.0 Gbps, is unchanged), and committed as runs/signoff.csv:

.. code-block:: text

   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  routing      5 of 5 items passed, 512 s
   PASS  slack        63 of 63 items passed, 647 s
   PASS  exceptions   3 of 3 items passed, 1264 s
   PASS  constrained  26 of 26 items passed, 1265 s
   PASS  power        8 of 8 items passed, 1646 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL rajang_pcon (not signed off): 7 passed; not applicable: record; not run: ...


Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="-j 12 --release"`` then ran from a clean checkout of commit 52d5b94
(fb5b480 with this record and runs/signoff.csv) with an empty HOME, in 98 minutes. The layout came
out byte-equal again, every own script passed, and the sign-off command passed every check under the
release bars, the committed views and the record among them:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1778 s
   PASS  bench        21 of 21 items passed, 2974 s
   PASS  drc          3 of 3 items passed, 3232 s
           note: 32497 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3425 s
   PASS  rtl          7 of 7 items passed, 3486 s
   PASS  ir           2 of 2 items passed, 3507 s
   PASS  clocks       36 of 36 items passed, 3680 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rajang_pcon: 30 passed; not applicable: frozen, antenna, levels, faults

The static IR drop is 2.29% (16.0 mV) at the workload's 68.4 mW, the DRC ran on 72 of the die's 360
windows, and the rtl check rests 18 of 45,324 compare points on 20,000 random cycles instead of a
proof. Coverage is 98.8% of lines and 98.3% of branches.

=============================  ==========================  ==========================
figure (sign-off)              record 05 (ef138b4)         record 06 (fb5b480)
=============================  ==========================  ==========================
setup slack, full (SS)         +115.3 ps                   +95.1 ps
setup slack, half, shift (SS)  +409.1 ps                   +364.9 ps
hold slack, worst (FF)         +7.4 ps                     +6.6 ps (shift), +7.0 ps (full, half)
power, workload at full rate   68.3 mW                     68.4 mW (45.3 mW macros)
placed cells, cell area        64,651, 10,348 um2          63,502, 10,293 um2
synthesized cells              55,872                      55,336
wire length                    375,312 um                  357,486 um
die, core, utilization         33,518 um2, 31,911, 53.8%   33,518 um2, 31,911, 53.7%
=============================  ==========================  ==========================

Power and IR drop stay estimates, because the macros' Liberty is typical only. CI (``make ci``) ran
in a clean clone of commit ad4b411, which differs from fb5b480 only in views/ and the README, with an
empty HOME: 9 of 9 steps passed in 1,820 s, while a layout run and this sign-off shared the machine.
The function lane sets that time: the sign-off command's bench check, which builds the bench in
Verilator, took 1,628 s of it, and the flow lane ended after about 920 s. Unloaded it should take about
20 minutes, which was not measured. The mutants of that run: 28 of 30 and 20 of 20 caught, with
survivors 17 (a dp scrambler's reset, seen only through dp_underflow) and 30 (a deframer staging
entry's second word), the same two kinds as record 05.
