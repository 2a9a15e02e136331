Power recovery and release 1.1
==============================

Release 1.0 (commit 52d5b94, record 06) drew 68.4 mW on the sign-off workload at full rate and the
typical corner. This record covers the clock gating of release 1.1, the new outline, and the
sign-off of release 1.1 from a clean checkout.

Where the power went
--------------------

``python3 scripts/power_by_kind.py build/signoff/rajang_pcon/power/instances.tsv
signoff/rajang_pcon.limits.toml`` splits the sign-off command's power report by kind of cell. Each
macro's row holds its Liberty power and the specification's macro power that the limits add to each
instance (macro_mw: 5.0 mW for a 256x128, 2.0 mW for a 128x64 and 1.5 mW for the 256x32, 25.5 mW in
all), since power_mw holds both.

====================================  ==========  ==============  ==========  ==============
kind                                  cells 1.0   mW 1.0          cells 1.1   mW 1.1
====================================  ==========  ==============  ==========  ==============
macro u_deframer/u_ring/u_sdp_buf     1           4.32 (2.82)     1           1.69 (0.19)
macro u_line_buf/u_bank0              1           7.83 (2.83)     1           5.51 (0.51)
macro u_line_buf/u_bank1              1           7.83 (2.83)     1           5.51 (0.51)
macro u_line_buf/u_bank2              1           7.82 (2.82)     1           5.50 (0.50)
macro u_line_buf/u_bank3              1           7.83 (2.83)     1           5.50 (0.50)
macro u_rs_dec/u_cw_buf0              1           4.84 (2.84)     1           3.79 (1.79)
macro u_rs_dec/u_cw_buf1              1           4.83 (2.83)     1           3.77 (1.77)
flops                                 14,780      13.05           14,780      6.86
clock tree buffers                    608         5.08            998         2.98
clock gates                           28          0.02            342         0.21
hold delay cells                      4,908       0.18            3,068       0.20
repair buffers                        2,450       1.06            2,006       0.73
port buffers                          359         0.09            360         0.09
tie cells                             85          0.00            90          0.00
other top-level cells                 26          0.00            28          0.00
logic, u_frl_rx                       7,221       0.53            5,563       0.58
logic, u_frl_fifo                     1,638       0.25            1,534       0.21
logic, u_rs_dec                       5,742       0.47            4,728       0.39
logic, u_deframer                     8,798       0.74            6,378       0.83
logic, u_line_buf                     2,876       0.27            2,665       0.28
logic, u_packer                       4,613       0.47            3,481       0.41
logic, u_dp_fifo                      1,678       0.11            1,649       0.11
logic, u_encoder                      4,065       0.75            3,187       0.72
logic, u_regs                         3,280       0.01            2,177       0.01
logic, u_clk_rst                      77          0.01            76          0.01
logic, (top)                          270         0.01            308         0.02
total                                 63,509      68.41           53,425      45.91
====================================  ==========  ==============  ==========  ==============

A macro's row gives its Liberty power in parentheses, and the rest of it is the added macro_mw.
Release 1.0 is the release run of record 06 (commit 52d5b94), release 1.1 the record run of this
record (commit a196f04). The clock tree row holds the tree's buffers; the clock gates have a row of
their own.

In release 1.0 about 38 of the 68.4 mW followed the clock. Each macro drew 2.7 mW of Liberty power,
all of it on its clock pin, whether accessed or not, while the workload accesses a line buffer bank in
14% of the core cycles, a codeword buffer in 61% and the SDP ring in 2%. The flops drew 13.1 mW, 12.5
mW of it on their clock pins, and only the 24 crossing FIFO entries had clock gates. The 25.5 mW that
the limits add for the macros cannot move.

Clock gating
------------

The fix is a gate on every clock that idles for many cycles:

* Each SRAM wrapper gates its macro's clock by the macro's chip enable through the clock gate
  wrapper. The macro's model already holds its read data between reads, so nothing else changes.
* 52 gates in the RTL cover register groups that hold their value for many cycles in the deframer,
  line buffer, register block, RS decoder, packer and encoder (specification, Clock gating). Each
  gate's enable is its group's whole load condition, with the domain reset, the crossing reset and
  the synchronous clears, so a reset passes the gate (PR1). Unit tests reset each gated group while
  its enable is idle, and each such check failed once with the reset term dropped from its enable.
* Synthesis infers 255 more gates for groups of 8 to 32 registers that share a load enable, except
  the clock and reset unit, the pacer loop and the crossings' synchronizers and Gray pointers. A gate
  costs about one register's clock-pin energy a cycle (ICGx1 against SDFHx1 in the TT Liberty), so a
  group of N bits enabled a share d of the cycles saves power while N (1 - d) > 1, and 8 bits pay back
  up to d = 0.875. The cells fell from 55,336 to 47,192 in synthesis, because the gated bits need no
  hold multiplexer.

Synthesis cannot keep its gates apart from those of the RTL: its option for that counts the
glitch-free muxes' gates too, which stand in front of every register, and then gates nothing. So
registers that keep an enable of their own behind an RTL gate got an inferred gate behind it, 168 of
the 255.

Scan and timing in shift
------------------------

Synthesis ties the test enable of its gates low. The scan swap now moves every gate's test enable to
scan_en and stops the floorplan if one is left off it (PR2):

.. code-block:: text

   Scan swap: 14672 flops swapped, 56 synchronizer first stages left plain
   Scan swap: 338 clock gates with their test enable on scan_en, 255 of them moved from a tie

The glitch-free muxes' four gates are part of the muxes and stay shut in shift, where the scan clock
mux bypasses them. make scan_shift passes on the routed netlist, and make scan_gate_case, which ties
one inferred gate's test enable low in a copy of it, fails on that gate's chain alone (chain 2, 78
of 138 bits wrong), as it must.

A gate whose test enable is held at 1 passes no edge in the timer, so the flow's shift scenes now
hold the flops' scan enables at 1 and leave the gates' test enables free, and the gated registers are
timed in shift at SS and FF like the others.

The chains now take the flops of one clock gate together and then go by placement. A first stitch
gave each chain whole groups, which left the core chains 2,445 to 2,472 flops long, and the floorplan
check failed ("longest chain 2472 flops where 2461 would do"). The strips are now cut at the flop
counts of an even split, so a group is parted only where a strip ends. In release 1.0 a
chain went from one crossing FIFO entry's gate to the next at nearly every flop, and every such hop
needed hold delay cells in front of the next scan input, because the two gates' clocks arrive apart.
Now each chain hops between gate groups 14 to 90 times (scan_chains.rpt of the place stage):

=============================================  ===============  ===============
hold delay cells (scripts/cell_kinds.py)       release 1.0      release 1.1
=============================================  ===============  ===============
in front of scan inputs                        3,764            888
of them in the two crossing FIFOs              2,969            211
at macro inputs                                719              293
on functional paths                            425              1,887
all                                            4,908            3,068
=============================================  ===============  ===============

The functional paths gained hold cells. The ECO's hold margin rose from 5 to 8 ps (below), and the
first layout of the gated RTL at 5 ps had 2,570 hold cells in all, so about 500 of them come from the
margin.

Macro clock gates
-----------------

The clock tree script hung each macro's clock pin on the register leaf nearest to it. Behind a gate
that net has no register leaf (PR4). Each macro's gate now stands beside the macro, just outside its
halo, and the gate is hung on the tree. Four clock tree runs on the old outline placed it, judged by
the core_clk arrivals at the clock tree stage (full, SS, wires estimated, mean of early and late):

=====================================  ===================  ==================  ========
macro gate                             registers (ps)       macros (ps)         skew
=====================================  ===================  ==================  ========
RTL's ICGx1, nearest leaf              386.9 to 411.5       541.8 to 550.8      164 ps
ICGx4, nearest leaf                    421.2 to 446.7       494.7 to 504.6      83 ps
ICGx4, one level above that leaf       421.2 to 452.6       468.9 to 483.6      62 ps
ICGx4, two levels above that leaf      421.8 to 456.2       439.2 to 456.8      35 ps
=====================================  ===================  ==================  ========

The one-drive gate of the RTL wrapper is slow into the macro's 25 fF clock pin, so the flow swaps the
macros' gates for ICGx4 and hangs them two levels above the nearest register leaf. On the final
parasitics each gate takes 56 to 61 ps from CLK to GCLK at SS, about two tree buffers:

=======================================  ==============  ==============  ==============
macro (full, SS, final parasitics)       gate CLK (ps)   gate out (ps)   macro clock
=======================================  ==============  ==============  ==============
u_line_buf/u_bank0 to u_bank3            331.6 to 335.4  387.6 to 392.6  364.6 to 368.7
u_rs_dec/u_cw_buf0, u_cw_buf1            342.7, 341.6    403.8, 402.4    378.7, 377.3
u_deframer/u_ring/u_sdp_buf              338.6           399.1           374.4
=======================================  ==============  ==============  ==============

The macro clock column is the mean of the early and late arrival, as the skew target counts it; the
core_clk registers lie between 355.6 and 382.6 ps. The gate's delay moves the macros' read data 60 ps
later, which the read paths absorb: the worst full-rate setup path is not a macro path (below).

Outline
-------

Gating took the area after the clock tree and hold repair from 17,080 to 16,238 um2 (cells, taps and
macros), which would have left the release 1.0 core 51% full (PR3). scripts/derive_outline.py derived
the outline again from the clock tree stage's DEF at 54% and 1.6:1, with 2.16 um between die and core:

.. code-block:: text

   # 56986 cells, taps and macros: 16238 um2; core 220.752 x 136.35 um (4088 sites x 505 rows) =
   #   30100 um2, 53.9%; die 225.072 x 140.67 um = 31661 um2, 1.6000:1
   export DIE_AREA := 0 0 225.072 140.67
   export CORE_AREA := 2.16 2.16 222.912 138.51

The south macro row needs 198.4 um of the core's 220.75 um. The pins keep their edges and lane order.
The die shrinks from 33,518 to 31,661 um2, under the locked goal of 33,600 um2.

Hold margin
-----------

At release 1.0 the flow's timer read the thinnest hold, a shift port path, 1.5 to 2.5 ps above the
sign-off's. The ECO's hold margin is now 8 ps instead of 5 ps. On the first layout of the gated RTL at
5 ps, the flow read +7.5 ps and the sign-off +7.2 ps at FF. With 8 ps the flow reads +11.1 ps.

Flow
----

=========  ============  ============  ============  ============  ============
stage      full setup    half setup    shift setup   hold SS       hold FF
           SS (ps)       SS (ps)       SS (ps)       worst mode    every mode
=========  ============  ============  ============  ============  ============
cts        +56.2         +372.1        +372.1        +14.1         +8.0
route      +86.7         +371.2        +371.2        +26.9         +7.8
eco        +86.7         +371.2        +371.2        +33.5         +11.1
final      +86.7         +371.2        +371.2        +33.5         +11.1
=========  ============  ============  ============  ============  ============

The router leaves 20 V1 cut spacing markers, each a pair of supply cuts beside one of the flops with
an asynchronous set or reset (reset synchronizers and glitch-free mux flops), which its stricter V1
rule counts. The sign-off routing check counts none, and the DRC deck's V1.S.4 is among the rules
that stock blocks break too (37 markers of it in release 1.0's run).

Worst paths
-----------

make worst_paths on the record run's layout (commit a196f04), one mode and corner a session:

======  =================================  ===================================  ======  ======  =====
slack   start                              end                                  levels  data    skew
======  =================================  ===================================  ======  ======  =====
+87.1   u_deframer/u_timing/t_line_start   u_deframer/u_timing/meas_h_total     19      769.3   -58.4
+88.8   u_deframer/u_timing/t_line_start   u_deframer/u_timing/meas_h_total     20      768.4   -58.7
+91.9   u_deframer/u_timing/t_line_start   u_deframer/u_timing/line_total       19      762.2   -54.4
+95.4   u_rs_dec/rs_block_corrected        u_regs/rs_corrected_q                24      774.8   -57.4
+100.9  u_regs/rs_blocks_q                 u_regs/rs_blocks_q                   24      770.3   -59.1
======  =================================  ===================================  ======  ======  =====

These are setup at SS in full mode, in ps. The worst three end in the deframer's timing
measurement, the other two are register block counters as in release 1.0, and on all five the
capture clock arrives 54 to 59 ps before the launch clock (about 50 ps in release 1.0). None touches
a macro: the macros' read paths kept their slack with the gate's delay. At half rate the worst paths are the FRL crossing's words
(+371.7 ps against their 1,000 ps bound), and the worst hold at FF is +11.1 ps, on scan inputs
between neighbouring flops of one gated group (31 to 35 ps of skew). Next to try on the setup paths:
useful skew on the timing capture's gate, or a register stage in the line total's compare.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,slack,exceptions,constrained"``
ran from a clean checkout of commit a196f04 with an empty HOME. It rebuilt the layout (1,083 s to GDS
and views), and every own script passed in its four lanes:

.. code-block:: text

   PASS layout (1083 s)            PASS gate_bench (37 s)        PASS targets (459 s)
   PASS scan_shift (59 s)          PASS mux_sdf (255 s)          PASS abstract_check (564 s)
   PASS scan_case (35 s)           PASS gate_case (19 s)         PASS targets_cases (72 s)
   PASS scan_gate_case (35 s)      PASS mux_sdf_case (51 s)      PASS abstract_check_case (141 s)
   PASS xprop (6 s)                PASS xprop_case (17 s)        PASS worst_paths (426 s)

The sign-off command then renewed the figures of those checks in runs/signoff.csv:

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  routing      5 of 5 items passed, 455 s
   PASS  slack        63 of 63 items passed, 584 s
   PASS  exceptions   3 of 3 items passed, 1219 s
   PASS  constrained  26 of 26 items passed, 1219 s
   PASS  power        8 of 8 items passed, 1845 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=47192 die_area_um2=31661 core_area_um2=30100 cell_area_um2=9480
   wire_length_um=3.2811e+05 power_mw=45.906 period_ns=1 setup_slack_ns=0.091448 hold_slack_ns=0.01022

The function checks ran on the same RTL in the working tree (``signoff run ... --only
lock,design,bench,coverage,mutants``): all passed, with 98.8% of lines and 97.4% of branches covered
and 28 of 30 and 20 of 20 mutants caught. The two survivors are of the same two kinds as in release
1.0 (a dp lane scrambler's reset, seen only through dp_underflow, and a deframer staging entry's
second word). The testbench is held as released.

==================================  ===============================  ===============================
figure                              release 1.0 (record 06)          release 1.1 (record 07)
==================================  ===============================  ===============================
power, workload at full rate        68.4 mW (45.3 mW macros)         45.9 mW (31.3 mW macros)
sequential, clock, combinational    13.1, 5.1, 5.0 mW                6.9, 3.2, 4.6 mW
setup slack, full (SS)              +95.1 ps                         +91.4 ps
setup slack, half, shift (SS)       +364.9 ps                        +378.0 ps
hold slack, worst (FF)              +6.6 ps (shift)                  +10.2 ps (every mode)
hold slack, worst (SS)              +24.3 ps                         +33.0 ps
synthesized, placed cells           55,336, 63,502                   47,192, 53,418
hold delay cells, at scan inputs    4,908, 3,764                     3,068, 888
cell area                           10,293 um2                       9,480 um2
die, core, utilization              33,518 um2, 31,911, 53.7%        31,661 um2, 30,100, 54.2%
wire length                         357,486 um                       328,111 um
insertion frl, dp (full, SS)        220.8, 273.2 ps                  247.7, 328.1 ps
insertion dp (half, SS)             260.7 ps                         313.7 ps
skew, worst domain                  24.0 ps                          27.0 ps (core_clk, macros in)
==================================  ===============================  ===============================

Insertion grew by a gate's delay in the gated branches, which the tree builder balances the rest
against, and dp_clk now has 22 ps left under its 350 ps limit. Power and IR drop stay estimates,
because the macros' Liberty is typical only. The IR drop and the DRC are measured by the release run.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS="-j 12 --release"`` then ran from a clean checkout of commit 1b9c29f
(a196f04 with this record, runs/signoff.csv, the views and the documents) with an empty HOME, in 100
minutes. The layout came out byte-equal to the record run's, every own script passed, and the
sign-off command passed every check under the release bars, the committed views and the record among
them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1597 s
   PASS  crossings    18 of 18 items passed, 1779 s
   PASS  slack        63 of 63 items passed, 1792 s
   PASS  power        8 of 8 items passed, 2018 s
   PASS  ir           2 of 2 items passed, 3425 s
   PASS  bench        21 of 21 items passed, 3470 s
   PASS  drc          3 of 3 items passed, 3486 s
           note: 31477 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 3600 s
   PASS  mutants      2 of 2 items passed, 3646 s
   PASS  rtl          7 of 7 items passed, 3706 s
   PASS  clocks       36 of 36 items passed, 3944 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rajang_pcon: 30 passed; not applicable: frozen, antenna, levels, faults

The static IR drop is 1.82% (12.8 mV) at the workload's 45.9 mW, against 2.29% at release 1.0. The
DRC ran on 69 of the die's 345 windows. The rtl check rests 18 of 45,331 compare points on 20,000
random cycles instead of a proof, as in release 1.0. Coverage is 98.8% of lines and 97.4% of
branches, and the mutants are 28 of 30 and 20 of 20 with the same two survivors as the function run
above. CI (``make ci``) was not run for this commit before it landed.
