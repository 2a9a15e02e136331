Release 1.3, a new base with the faults of release 1.2.1 mended
================================================================

Release 1.2.1 (commit 7a47531, record 09) added the rate-switch interrupt on metal alone. Five faults
were then seen at the ports of its RTL, four of them in release 1.2 too, and the last needs a change
to the crossing waiver as well. None of them can be mended on metal, so release 1.3 is a new base
layout. Its RTL is that of release 1.2.1 with the interrupt written into the register block
(FLAG_BITS 12 and half_levels_q, as eco/clk_switched/rtl.patch had it), the base revision 0x13 and
the metal revision 0, so REVISION reads 0x00001300. This record covers the five faults, the same kind
of fault found in the other crossings, the testbench that the sign-off runs, the clock mux check at
the requirement's bound, the layout and its sign-off.

The five faults
---------------

Invalid FRL characters. Cause: the framer added a character error only at the data positions of a
receiver that had found its start column, so an invalid character at a start position or while the
receiver searched was never counted. Fix: the lane decoders' invalid kind is counted in frl_rx
whenever the lanes are taken with frl_enable set, and the framer counts only start characters at
data positions; the count into the register block is 5 bits, since up to 16 can come in one cycle.
tests/frl_rx, on the RTL of release 1.2.1::

   TEST FAIL invalid starts: 0 character errors counted, 3 sent
   TEST FAIL invalid while searching: 15 character errors counted, 223 sent

Levels through a reset with the clock stopped. Cause: frl_locked_q and timing_match_q have only their
domain's synchronous reset, and entered the level synchronizer without the link's crossing reset.
Fix: both are ANDed with their link's destination crossing reset at the synchronizer's input, as every
other level towards the register block is. tests/regs::

   frl reset with frl_clk stopped: STATUS: read 00000023, expected 00000022
   core reset with core_clk stopped: STATUS: read 00000043, expected 00000041
   frl_locked after a power-up without the FRL clock: read 00000001, expected 00000000

The first VSYNC line after a reset. Cause: df_video reset previous_vsync to 0, so the first line after
a reset counted as following a line without VSYNC, and a frame whose first lines were lost was
measured as complete at the next frame start. Fix: the line before a reset or a resync (a block with
resync, a cut, or a parse error) counts as a VSYNC line. tests/deframer, in each of four phases (a
reset in the vertical sync, the same with the first block marked resync, a resync and a parse error
in the vertical sync)::

   frame_start on writes 0 32 of the phase, expected 32
   measured 100 64 8 7 2 2 valid 1 match 0, expected 0 0 0 0 0 0 valid 0 match 0

The deframer bench's own model had the same rule as the RTL and now follows the specification.

A LINE unit with G = 0. Cause: the packer registered stream_enable into running_q, while the sequencer
took H_ACTIVE into the line header straight from the core group, so in the cycle in which a cfg
reset's defaults arrived a line could start on the old stream_enable with the new H_ACTIVE of 0. Fix:
H_ACTIVE is registered beside stream_enable. tests/packer, 60 stops by the default core group::

   stop 6 by the default core group at cycle 0 after a line start reached the head: LINE unit with G = 0

A crossing reset taken as data. Cause: the FRL read side's empty term and the event link's fire term
used the crossing reset, which asserts from the pin through an AND cell and the synchronizer's set at
any time, as data for flops that it does not clear (the slot queue, pending_q). Fix: neither term uses
it. The crossing reset clears the slot count and the beat valid with the pointers, so whatever the
queue loads while the pointers clear at different edges is discarded, and an event stays pending
until the seen copy of its flip has matched on two edges in a row, which a partly reset link cannot
fake.

A zero-delay simulation with one reset net cannot show a reset that reaches the flops of one end at
different edges, so five new benches emulate it: the crossing port stays high through the edge, the
flops that take the reset early are set to their reset values right after it, and the rest take it at
the next edge. On the RTL of release 1.2.1::

   tests/frl_fifo_reset: TEST FAIL pair 8160 from before the reset taken at core_clk edge E+2
   tests/event_sync:     TEST FAIL line 0, toggle 0, event at E+0: 0 pulses after the reset, 0 before it

The same benches found the kind of fault in six more places, each on registered state of link flops
that a reset clears at different edges: the FRL and DP overflow events (``frl_overflow set from wr_bin
0, rd_bin_at_wr 8``), the register-side event pulse (``line 0, toggle 1, no event: 1 pulses``), a
configuration link's take (``dest_load took transfer 6 a second time``), its done and abort in one
cycle, its idle inside the link reset (``transfer 13 started while transfer 12 had neither cfg_done nor
cfg_abort``), and a counter snapshot's freeze under a copy (``cfg_copy took 00000160, which the hold
register could freeze only 0.740 ns before the copy edge``). Each is mended: the overflow events clear
with the crossing reset, the event pulse is registered and cleared with the link, a snapshot is taken
and frozen on the request's rising edge only, an abort is never given with a done, and a link is idle
only when it was idle on two edges. tests/dp_fifo_reset, tests/cfg_xfer_reset and
tests/snapshot_reset hold them; every window bench fails on the RTL of release 1.2.1 in at least one
split and passes on release 1.3 (make unit: 121 runs).

The crossing waiver listed every fan-out of the ten crossing-reset synchronizers with the reason that
they reach only the far ends' first stages, which was untrue for the FRL read side and the three
destination link resets. The two entries now have to-lists, the far ends' pointer, request,
acknowledge, toggle, seen and level synchronizer first stages, and reasons that hold for this RTL.
The sign-off's crossings check passed 19 of 19 items with them.

The testbench of the sign-off
-----------------------------

The released testbench takes FLAGS bit 11 for an unexpected flag: on the first layout of release 1.3
the netlist bench failed rate_switch with ``FLAGS 00000800 has unexpected bits 00000800``. Release
1.2.1's bench patch adds the interrupt's checks, so tests/interrupt/tb.patch (that patch, expecting
REVISION 0x00001300) is applied to a copy by ``make bench_design``, which also writes the design
description that the sign-off configuration names. ``make interrupt_bench`` passes all twelve runs on
the RTL, and ``make interrupt_bench_case`` sees the copy fail the RTL of release 1.2 at each of its 32
interrupt and REVISION checks and nowhere else. The locked testbench itself is unchanged.

The clock mux check
-------------------

tests/mux_sdf held each pulse to half the faster tap's period less 10 ps. It now holds it to the
requirement's bound, 0.500 ns core and 0.800 ns dp, and fails on release 1.3 (see below): about a
third of all pulses fail at each corner, every pulse of one polarity at the mux output or the leaf,
because the cells' rise and fall delays differ. ``make mux_sdf_case`` still fails the netlist without
the interlock and the run without delays.

The layout
----------

The first layout of release 1.3 measured dp_clk at 348.9 ps of insertion at SS against the limit of
350, and ``make spare_reach`` failed its dp leaf reach (margin 1.1 ps for three hung flops). The
deepest dp branch ran through an assembly entry's RTL gate and then a gate that synthesis had inferred
behind it, with two tree buffers under each, and the tree builder held every dp register to it (1,073
of 1,128 dp registers between 340 and 349 ps). Synthesis now infers no gate in the encoder's assembly
entries (239 inferred gates instead of 255), and the dp insertion is 316.3 ps (304.3 ps at half rate).

=====================================  =================  =================
figure                                 first layout       release 1.3
=====================================  =================  =================
dp_clk insertion, full, SS             348.9 ps           316.3 ps
dp leaf reach margin, 3 flops          1.1 ps (fail)      33.7 ps
setup, full, SS (flow)                 +107.7 ps          +95.4 ps
placed cells with spares               54,613             54,519
=====================================  =================  =================

Record run
----------

The record runs are two sign-off runs with ``--record`` on the build of commit 94d30e3: the layout,
timing, power and decks in one (24 checks passed; goals failed only because that run measured no
bench figure), and the bench, coverage and mutants in the other. They wrote the rajang_pcon rows of
runs/signoff.csv. The own scripts of ``make signoff`` on the same build passed 22 of 23 steps; the one
that failed is mux_sdf, at the bound given above.

::

   PASS  slack        63 of 63 items passed
         setup/full/SS : 0.10215 ns, u_deframer/u_timing/t_line_start[1] to meas_h_total[14]
         hold/full/FF : 0.011059 ns, u_deframer/u_staging/entry[722] to entry[707]/SI
   PASS  power        total : 45.62 mW on the run test=workload, mode full, corner TT
   PASS  ir           drop/VSS : 1.4907 % (at most 3), 10.4 mV
   PASS  rtl          registers : 14927 of 14945 registers' next states proved equal to the RTL
                      random : 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  crossings    19 of 19 items passed
   PASS  coverage     lines 98.656 %, branches 97.096 %
   PASS  mutants      all 29 of 30 caught (1 others proved equivalent), control 20 of 20

   mux_sdf, slow: core narrowest 0.4986 ns (output high 0.4986 low 0.5014, leaf high 0.5003 low 0.4996)
                  dp   narrowest 0.7971 ns (output high 0.7994 low 0.8006, leaf high 0.7971 low 0.8029)
   mux_sdf, fast: core narrowest 0.4992 ns, dp narrowest 0.7996 ns

The full-rate setup margin at SS is +102.2 ps, against +57.5 ps in release 1.2.1. The line buffer's
write-word select, which record 09 found behind release 1.2's loss, is the worst path at TT and FF
(+357 ps at TT) but not at SS, and the fix that record 09 proposed was not needed and not built.

Before and after
----------------

=========================================  =====================  =====================
figure                                     release 1.2.1          release 1.3
=========================================  =====================  =====================
setup, full, SS (sign-off)                 +57.5 ps               +102.2 ps
setup, half and shift, SS                  +372.2 ps              +388.2 ps
hold, worst (FF)                           +8.1 ps                +11.1 ps
power, workload at full rate               45.9 mW                45.6 mW
IR drop, worst rail                        1.83%                  1.49%
wire length                                330,311 um             328,615 um
synthesized cells                          46,552                 47,535
placed cells with spares                   53,350                 54,519
insertion, dp_clk, full, SS                296.9 ps               316.3 ps
insertion, frl_clk, full, SS               257.6 ps               244.6 ps
coverage, lines and branches               98.8%, 97.4%           98.7%, 97.1%
mutants, all and control                   28 of 30, 20 of 20     29 of 30, 20 of 20
spares in use                              23 of 555              0 of 555
clock mux core, narrowest, SS and FF       0.4971 ns (0.490)      0.4986 ns (0.500)
REVISION                                   0x00001201             0x00001300
=========================================  =====================  =====================

Release run
-----------

``make signoff SIGNOFF_FLAGS="-j 12 --release"`` from a clean checkout of commit cc108df, which holds
this record, with an empty HOME and nothing else running, took 83 minutes. The layout was rebuilt equal
to runs/base_sums.txt (base_check), 27 of the 28 own steps passed, mux_sdf failed with the figures
above, and the sign-off command ended::

   figures: bench_frl_gbps=48 synth_cells=47535 power_mw=45.621 setup_slack_ns=0.10215 hold_slack_ns=0.011059
   SIGNOFF PASS rajang_pcon: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 is commit cc108df.

Not checked
-----------

The window benches split one end at a time over two edges, model no metastable capture and no delay
of the data paths, and run at unit level only; the bounded model check of the FIFO crossings was not
repeated. The wrong-order switch at shifted phases, which failed the released bench at 6 of 16
offsets on releases 1.2 and 1.2.1, was not run again on this RTL.
