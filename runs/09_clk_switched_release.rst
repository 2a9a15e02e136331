Release 1.2.1, the first functional metal-only change
=====================================================

Release 1.2 (commit 20309a5, record 08) is the base for metal-only changes, but until now the stage
had moved one tie net in its rehearsal, and no change had used a spare gate or a spare flop. Release
1.2.1 is metal revision 1 of base 1.2: a rate-switch interrupt, so that software can wait for each step
of the rate switch instead of polling STATUS. FLAGS bit 11, clk_switched, is set when either half-rate
level in STATUS changes, IRQ_ENABLE bit 11 passes it to reg_irq, and REVISION reads 0x00001201. The
base layers are those of 20309a5, unchanged. This record covers the net edits, the change to the stage
that routes them, the change's tests, views and spares, its sign-off, and an analysis of the full-rate
setup margin that release 1.2 lost.

The change
----------

Cause. The rate switch of the integration notes has software poll STATUS between its steps, and the
register block has no flag for a change of clock rate.

Fix. ``eco/clk_switched/patch.tcl`` wires 4 spare flops and 19 spare gates of the four clusters nearest
the register block (spare_5_4 at 12 um, spare_4_4 at 20 um, spare_5_3 and spare_6_4 at 40 um), listed in
``eco/clk_switched/spares_used.txt``. The register block resets synchronously, so the flag and the
enable are plain spare flops (DFFHQNx1 and SDFHx1 with SE and SI left on their ties), and each reset is a
term in front of D built from spare gates (MC1). The write strobes, read selects, reset terms and write
data come from nets that the netlist already has:

======================  ===================================================  =====================================
cell                    function                                             existing nets used
======================  ===================================================  =====================================
spare_4_4_inv1, inv4    true levels of core_clk_is_half and dp_clk_is_half   u_regs/_0716_, _0717_ (synchronizer)
spare_4_4_flop          half_levels_q[0], loads every cycle                  cfg_clk leaf clknet_leaf_14__0036_
spare_4_4_scan_flop     half_levels_q[1], loads every cycle                  cfg_clk leaf clknet_leaf_14__0036_
spare_4_4_xnor2, xor2   each level against its value one cycle earlier
spare_4_4_nand2         clk_switched, the set term
spare_5_4_aoi21         flag AND NOT clear                                   u_regs/_1356_ (FLAGS write), net2858 (wdata[11])
spare_5_4_nor2          set OR held flag, inverted
spare_4_4_nor2          reset term, D of the flag                            net1794 (cfg reset, active high)
spare_5_4_flop          flags_q[11]                                          cfg_clk leaf clknet_leaf_11__0036_
spare_5_3_nor2          hold term of the enable                              u_regs/_1441_ (IRQ_ENABLE load or reset)
spare_5_3_inv1          hold term inverted
spare_5_4_oai21         D of the enable: load of wdata[11] or hold           u_regs/_1442_, _1527_ (wdata[11] inverted)
spare_5_4_scan_flop     irq_enable_q[11]                                     cfg_clk leaf clknet_leaf_11__0036_
spare_6_4_nor2          flag AND enable
spare_4_4_aoi21         with the reset term, joined to the old irq term      u_regs/_2862_ (not in reset), _3366_
spare_5_4_inv4          D of irq_q
spare_5_3_oai21 (NOR)   flag at the FLAGS address                            u_regs/_1349_ (FLAGS read select)
spare_5_3_aoi21 (NOR)   enable at the IRQ_ENABLE address                     u_regs/_1343_ (IRQ_ENABLE read select)
spare_4_4_oai21         read qualification, which holds the reset            u_regs/_2202_
spare_5_4_inv1          old read data of bit 11, inverted                    u_regs/_2339_
spare_5_4_nand2         D of rdata_q[11]
======================  ===================================================  =====================================

The new terms join the existing interrupt and read-data logic after the read qualification and the
reset term: ``insert_after`` moves irq_q's and rdata_q[11]'s D pins to the last spare gate and gives
the gate's input the old driver's net. The enable hangs on an ungated leaf, so its D carries the
configuration bank's load and hold terms instead of using the bank's clock gate. Metal revision bit 0
moves from its low tie to its high tie. ``eco/clk_switched/rtl.patch`` makes the same change in regs.sv:
FLAG_BITS goes from 11 to 12, so bit 11 is written in the same always blocks as bits 0 to 10, the edge
detect half_levels_q loads the two synchronized levels every cycle, and METAL_REVISION is 1.

Each spare flop hangs on the nearest ungated cfg_clk leaf (hang_clock): spare_4_4_flop 2.4 um from a
sink of clknet_leaf_14__0036_, spare_5_4_flop 8.4 um from rdata_q[18] on clknet_leaf_11__0036_. The
four flops stay off the scan chains, so the four registers of bit 11 have no scan test.

Routing only the new connections
--------------------------------

Cause. The stage of release 1.2 stripped every edited net and routed it again. Hanging a flop on a
cfg_clk leaf would then rebuild the whole leaf and move the clock arrival of every register on it,
where hold at FF is +8.1 ps and no cell may be added (MC2).

Fix. The patch stage now records the pins that each edit adds and removes. A net that only gains pins
keeps its wires. In the routing session it keeps only its new pins and the old pin nearest to them,
the wires on that pin stay its own special wiring, and all its other wires are held on a separate
special net, so that the router adds a branch that meets the old wiring at that pin and nowhere else.
The splice then appends the branch to the net's base wiring, which is kept statement for statement,
and drops a via that the branch would draw twice. A first trial that left the kept nets their own
wiring everywhere made branches that touched the old wiring a second time, a ring that check_wiring
reported as a fault, and overlapping cuts at the anchor pins. A net that loses a pin is routed again
whole. From splice/change.txt of the record build:

.. code-block:: text

   net clknet_leaf_11__0036_: wires kept, branch on M1 V1 M2 V2 M3
   net clknet_leaf_14__0036_: wires kept, branch on M1 V1 M2 V2 M3
   net u_regs\/_2339_: routed again, before M1 V1 M2 V2 M3 V3 M4, after M1 V1 M2 V2 M3
   net u_regs\/_3366_: routed again, before M1 V1 M2 V2 M3, after M1 V1 M2 V2 M3
   nets routed: 45 (15 with their wires kept and a branch added)
   layers needed: M1 V1 M2 V2 M3 V3 M4

Fifteen existing nets kept their wires and gained a branch: both clock leaves (2.8 and 9.6 um of new
wire), the level synchronizer's two outputs, write data bit 11 (net2858), the reset terms net1794 and
u_regs/_2862_, and the select, strobe and qualification nets of the table above, and spare_5_3_high.
Seven nets lost a pin and were routed again whole: the low ties of the four clusters, the net of
metal revision bit 0 (u_regs/_2186_), and the two old drivers' nets u_regs/_2339_ and u_regs/_3366_,
whose only load moved to a spare gate, so no wire of theirs could serve. u_regs/_2339_ had run on M4
in the base, so removing it needs the V3 and M4 masks, the only layers above M3 that the change
touches. Twenty-three nets are new. The new wiring is 779 um, on M2 (469 um) and M3 (310 um), with
V1 cuts and M1 landings at the pins.

The paths through every edited net were timed again at SS and FF in each mode (``make metal_paths
CHANGE=clk_switched``, build/metal_clk_switched/targets/paths_*.tsv). Through the two nets routed again
whole, full mode:

==================  ======================  ===========  ==========  ==========  ==========
net                 end                     setup SS     hold SS     setup FF    hold FF
==================  ======================  ===========  ==========  ==========  ==========
u_regs/_2339_       rdata_q[11]/D           +1618.5 ps   +154.0 ps   +1966.2 ps  +72.2 ps
u_regs/_3366_       irq_q/D                 +4313.4 ps   +168.7 ps   +4563.5 ps  +80.8 ps
==================  ======================  ===========  ==========  ==========  ==========

The least hold slack of any path through an edited net is +21.4 ps, into spare_4_4_flop at FF. The
final stage checked the spliced layout with the router's own checker: 13 markers, the base's 13, and
no wiring fault. ``make rehearsal`` passed again with the changed stage (frozen, equiv, rtl, routing,
slack and clocks).

Tests
-----

Cause. A change's design description that rewrites only the RTL paths runs the locked testbench,
whose steady-state checks fail on bit 11 (MC3).

Fix. ``eco/clk_switched/tb.patch`` and ``eco/clk_switched/regs_test.patch`` are applied by make to copies
of the testbench and of the register unit test (tests/metal_tests.mk), and the change's design
description (build/metal_clk_switched/design.json) points at the patched copies of the RTL and the
testbench. The bench keeps its twelve runs. The interrupt's
checks are in the half run (the enable reads back at bit 11, each clock to half rate and back sets the
flag, a write of 0 leaves it and a write of 1 clears it, reg_irq follows FLAGS one cycle later and only
while enabled, and a clear that meets the set in one cycle leaves the flag set; since every clock of
the bench repeats its phases every 80 ns, a second switch at the same phase sets the flag at a known
cfg_clk edge, which the clear is aimed at), in the rate_switch run (the flag and reg_irq at each switch
in mid-stream, with the accesses inside the stretch so that the stream keeps its timing), and in the
resets run (each domain's reset at half rate sets the flag twice, at the reset and at the return to
half rate, and a cfg reset clears flag and enable, after which the half-rate levels that STATUS shows
again set the flag). The register test gains the same cases at the register port.

Each new check was seen to fail on the base RTL at metal revision 0: ``make metal_bench_case
CHANGE=clk_switched`` runs half, rate_switch and resets on it and holds every failure to a list
(12, 7 and 13 testbench check failures, no other), and ``make metal_unit_case`` does the same for the
register test; CI runs both and the patched tests on the changed RTL (``make metal_bench``,
``make metal_unit``), so that a later edit of the locked files that breaks a patch fails CI. A run of
the change's configuration on the committed patches gave coverage of 98.8% of lines and 97.4% of
branches, and 28 of 30 and 20 of 20 mutants, with the survivors 16 and 30 of release 1.2.

Views
-----

The change's LEF and its nine timing models are in ``eco/clk_switched/views/`` (``make
metal_release_views CHANGE=clk_switched``), held by the rebuilt entries of
signoff/rajang_pcon_clk_switched.toml, and its figures are recorded under rajang_pcon_clk_switched in
runs/signoff.csv (MC4). views/ stays release 1.2's.

Spares
------

The reach, stage check, floorplan check, layout targets, cell count and power split count as spares
only cells whose inputs are on their cluster's ties and whose outputs are open, and hold the change's
list against the layout (MC5). On the changed layout 532 of the 555 cells are spares and the 23 used
match the list. The reach around the register block's 1,237 registers that is left
(``make spare_reach CHANGE=clk_switched``):

======================================  ===========  =================================
kinds                                   worst (um)   registers beyond 20.9 um
======================================  ===========  =================================
NAND2, INVx4, both plain flops          36.4-37.4    473 to 509
NOR2, INVx1, AOI21, OAI21               38.4-49.3    802 to 986
XOR2, XNOR2                             26.7-27.0    75, 80
BUFx2, BUFx4, DFFASRHQNx1, ties         19.0         none
======================================  ===========  =================================

spare_4_3, spare_5_3 and spare_6_4 now serve the register block for most kinds. Every domain keeps a cluster with
a spare flop within its leaf reach.

Record run
----------

A clean clone of commit 7df1840 built the base from 20309a5 (its build taken from the cache of the
release run of record 08, which ``make base_check`` held to runs/base_sums.txt) and made the change;
its changed DEF and GDS were byte-equal to those of the development build. ``signoff run
signoff/rajang_pcon_clk_switched.toml -j 10 --record --only`` with every check but the function group
wrote the change's rows of runs/signoff.csv:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  frozen       18 of 18 items passed, 397 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  crossings    18 of 18 items passed, 618 s
   PASS  slack        63 of 63 items passed, 906 s
   PASS  routing      5 of 5 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1536 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 31825 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1637 s
           note: not a full proof: 18 of 45343 compare points rest on 20000 random cycles
   PASS  clocks       36 of 36 items passed, 1834 s
   PASS  power        8 of 8 items passed, 2694 s
   PASS  ir           2 of 2 items passed, 2796 s
   ERROR goals        1 of 2 items passed, 0 s
           error bench_frl_gbps: this run measured no figure bench_frl_gbps
   figures: synth_cells=46552 cell_area_um2=9535.9 wire_length_um=3.3031e+05 power_mw=45.884
            setup_slack_ns=0.057532 hold_slack_ns=0.008112 timed_endpoints=92069

The goals error comes from ``--only``, which left out the bench. The same clone, brought to commit
93c9904 (the change's test patches), then ran ``--record --only lock,design,bench,goals``: lock, design
and bench passed (21 of 21 runs, 48.0 Gbps), and bench_frl_gbps was written to the same file; its goals
error is the other half of the split (no die_area_um2 in that run). The frozen check's
figures: 0 cells added, 0 moved, 0 resized, 1 removed (the low tie of revision bit 0, left unconnected
as in the rehearsal), 45 nets rerouted. A first frozen run without the exception failed on the clock
tree, as it must, naming the four flops (``spare_4_4_flop (was on spare_4_4_tie_low.L, is on
clkbuf_leaf_14__0036_.Y)`` and three more). Of the sign-off's 69 DRC windows, 8 hold new wiring
(``scripts/change_windows.py`` on the record build's DEF and drc folder): window 7 (146.4 to 156.6, 121.3
to 130.1 um) holds spare_5_4 and 23 of the edited nets, and windows 4, 6, 15, 20, 33, 47 and 48 hold
stretches of 1 to 7 nets. A second draw (``signoff run signoff/rajang_pcon_clk_switched.toml --only drc
--seed 2`` on the development build) passed too, with 6 of its 69 windows on new wiring, among them
window 63 (147.6 to 156.6, 132.6 to 138.3 um) with the new D nets of irq_q and rdata_q[11] and the
rerouted u_regs/_2339_. The script fails on a change without new wiring (the base against itself).

The own scripts on the changed layout (development build, byte-equal to the record build): the layout
targets (54.4%, SLVT 0.5%, 532 spares, the spare use check), the clock targets in every run, the worst
paths, the timing models within 1.84 ps of flat timing, both clock muxes (0.4971 and 0.7973 ns), scan
shift through all eight chains, the four-state reset run, REVISION 0x00001201 on the changed netlist
and every failing case passed.

Where the full-rate setup margin of release 1.2 went
----------------------------------------------------

Both layouts were rebuilt from their commits (1b9c29f, whose rebuild gave record 07's five worst
paths, and 20309a5, equal to runs/base_sums.txt) and timed like the flow's final stage (full mode, SS,
final SPEF; the flow's timer reads about 5 ps below sign-off). In release 1.1 the worst path was the
deframer's timing measurement at +87.1 ps and the allocator's pending_valid_q to
upcoming_first_eligible_q had +131.4 ps. In release 1.2 the allocator fell by 78.9 ps to +52.5 ps and
became the worst, while the deframer rose to +103.0 ps.

Placement is not the cause. The path is as compact in both (6.6 x 2.7 against 7.0 x 3.3 um, 3.9 and
3.8 ps of wire), and no spare cell, revision tie or hold cell lies within 5 um of it, so record 08's
guess about the spare clusters does not hold. The logic is not the cause either: with every path cell
made SLVT, the two come out at +166.5 and +155.0 ps, and that gap is the clock's. The launch and capture
leaves now part 266.5 ps down the tree instead of 351.6 ps, so the OCV derate costs 12.7 ps more, at
the same skew (-53.8 ps). The rest is threshold voltage. 16 of 27 path cells are SLVT in 1.1, 9 of 26 in
1.2. With the path cells put back to the masters of the clock tree stage, the paths read +127.9 and
+91.0 ps, so 25.3 ps went before routing and 38.5 ps in 1.2's route stage, where nine path cells went
from SLVT to LVT.

The route stage did that because it found a failing end. Hold repair at the clock tree stage had put
hold4419 (HB1xp67, 48.9 ps at SS) on first_address[0] of the line buffer, which selects the write word
of all four banks, about 500 mux selects. The bank inputs read +0.25 ps after the clock tree stage and
-3.4 ps on the global routes, so the route stage's setup repair sized the whole design (266 cells, 143
Vt swaps, against 84 in 1.1), which cleared the banks and gave the allocator's SLVT away. A trial from
1.2's clock tree database with that repair limited to failing paths brought the allocator back to
+90.3 ps but left the bank inputs at +24.4 ps, so it is no fix. Each of release 1.2's three RTL edits,
all outside the packer, moves the allocator's synthesized delay on its own, which is why a layout of
unchanged units can draw a different tree and a different pad.

Fix for the next base (not built): register the write-word select once per bank, so that a hold pad
for one macro delays one bank, and hold every bank input to the route stage's 10 ps margin at the clock
tree stage, so that the route stage's repair finds nothing failing and leaves met paths alone. The
allocator itself needs no change for this loss, but its 26 levels are above the specification's stage
budget of about 18, and selecting between its pending and applied copies after the sums would take
about three levels off its head.

================================  ================================  ================================
worst full-rate path, flow timer  release 1.1 (1b9c29f)             release 1.2 (20309a5)
================================  ================================  ================================
worst end                         meas_h_total[14], +87.1 ps        upcoming_first_eligible_q, +52.5 ps
allocator path                    +131.4 ps                         +52.5 ps
levels, SLVT cells                27, 16                            26, 9
launch, capture clock             385.4, 331.5 ps                   399.1, 345.3 ps
last shared clock buffer          clkbuf_5_12__f at 351.6 ps        clkbuf_leaf_6 at 266.5 ps
with clock tree stage cells       +127.9 ps                         +91.0 ps
with every cell SLVT              +166.5 ps                         +155.0 ps
================================  ================================  ================================

The sessions ran the project's worst_paths.tcl on both final layouts and scratch scripts that swap the
path's cells and expand its reports; the scratch scripts and the trial layout are not part of the
repository, and the trial layout was not checked for DRC, hold in every mode or clock targets.

Before and after
----------------

Release 1.2 is the record run of record 08 (commit f27fdcd), release 1.2.1 this record run, on the
same base layers.

==================================  ===============================  ===============================
figure                              release 1.2                      release 1.2.1
==================================  ===============================  ===============================
spare cells                         555 in 37 clusters               532 left, 23 used (4 flops, 19 gates)
nets edited                         none                             45: 15 kept with a branch, 7 routed again, 23 new
masks changed                       none                             M1, V1, M2, V2, M3, V3, M4
wire length (sign-off)              329,532 um                       330,311 um (+779 um on M2 and M3)
cfg_clk sinks                       667                              671
cfg_clk skew, SS (full, half)       5.8 ps                           5.8 ps
cfg_clk skew, FF (full)             5.1 ps                           6.2 ps
scan_cfg_clk skew (shift, SS)       5.8 ps                           5.8 ps
cfg_clk latest sink, SS             191.2 ps                         191.2 ps
setup, full SS                      +57.6 ps                         +57.5 ps
setup, half and shift SS            +372.2 ps                        +372.2 ps
hold, FF (every mode)               +8.1 ps                          +8.1 ps
hold, SS (every mode)               +26.7 ps                         +26.7 ps
power on the workload               45.88 mW                         45.88 mW
placed cells                        53,350                           53,350
cell area (sign-off)                9,536 um2                        9,536 um2
router markers                      13                               13
DRC stock markers                   31,824                           31,825
==================================  ===============================  ===============================

The cfg_clk figures come from scripts/clock_targets.tcl (make targets) on each layout; the latest sink
at FF is now spare_4_4_flop. The worst paths are those of release 1.2 (the allocator at +52.5 ps on the
flow's timer, hold +8.1 ps on scan paths at FF).

Release run
-----------

``make change_signoff CHANGE=clk_switched SIGNOFF_FLAGS="-j 12 --release"`` ran from a clean checkout
of commit 7a47531, which holds this record, the change's views and its rows of runs/signoff.csv, with
an empty HOME, in 174 minutes. The checkout was cloned at commit 93c9904 and brought to 7a47531 with no
local change before the change stage; the base's build from 20309a5 ran in it from an empty build
folder (19 minutes) and matched runs/base_sums.txt. The changed DEF and GDS were byte-equal to the
record build's. All 29 own steps passed, among them base_check and its case, the clock and layout
targets, metal_paths, the spare scripts and their cases, the timing models, both clock muxes, scan
shift, the four-state reset run, the gate-level bench (reset_bounce and rate_switch, 1,244 s), REVISION
0x00001201, and the change's bench and register tests with their cases on the base RTL. The sign-off
command ended with SIGNOFF FAIL on one check:

.. code-block:: text

   PASS  bench        21 of 21 items passed, 5638 s
   PASS  equiv        6 of 6 items passed, 5711 s
   PASS  gatesim      24 of 24 items passed, 5727 s
   PASS  coverage     3 of 3 items passed, 5776 s
   PASS  drc          3 of 3 items passed, 5841 s
   PASS  mutants      2 of 2 items passed, 6018 s
   FAIL  rtl          5 of 6 items passed, 6213 s
           fail registers: 458 of 14175 registers' next states differ from the RTL: u_frl_fifo.rs_in_data[0], ...
           note: 628 registers of the RTL have no partner: u_regs.half_levels_q[0], u_rs_dec.u_syndrome.sum_q[126], ...
   PASS  clocks       36 of 36 items passed, 6926 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rajang_pcon_clk_switched (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

In this run the rtl check read the RTL a second time, about 90 minutes in, by a different path (its
folder holds read_slang-optimised beside the reads of the record run), which counted 14,175 registers
instead of 14,881 and left 628 of them without a partner in the netlist, the four spare flops' RTL
registers among them. The machine was loaded at the time: the sign-off's three Verilator builds, and a
CI run that was started beside it. ``signoff run signoff/rajang_pcon_clk_switched.toml --only rtl -j 2``
on the same checkout and build, with nothing else running, passed in 573 s (7 of 7 items, 18 of 45,343
compare points on random cycles), as the record run and the development run did. So the inputs prove
equal, but release 1.2.1 is not signed off under the release bars: the release run has to be repeated
on an otherwise idle machine.

Not checked
-----------

- The DRC deck's V1.S.4, a rule that stock blocks break and that the sign-off does not judge, counts one
  marker more than the base (31,825 stock markers against 31,824): the V1 cut that the branch of
  clknet_leaf_11__0036_ puts on its anchor pin, u_regs/rdata_q[18]/CLK, beside the leaf's old cut. The
  router's checker, with the flow's stricter V1 rule, counts the base's 13.
- Seven nets could not keep their wiring (above); the four tie nets and the revision bit's net carry
  no timed path, and the paths through u_regs/_2339_ and u_regs/_3366_ were timed again.
- The four flops of bit 11 are off the scan chains, so scan test does not reach them.
- The reach of spare cells around the register block is reduced (above); the base's bound is no longer
  held there.
- The function checks of the record (coverage and mutants) came from a run of the change's
  configuration on the committed patches in a scratch build, not from the record clone; the release
  run repeats them.
- No mutant of the sign-off's draw landed on the new RTL lines. 21 hand-made mutants of the changed
  regs.sv (the compare inverted or one level ignored, a clear that wins, the clear of bit 11 lost, the
  interrupt ignoring the flag or the enable, the resets of flag or enable lost, the reads of bit 11
  lost, the level register stuck, the flag a cycle early or late, a sticky interrupt, an acknowledge
  lost at the set, REVISION at 0) were run in the simulator against the patched half, rate_switch and
  resets runs and the patched register test: the bench caught all 21, the register test 20 (it sets
  METAL_REVISION itself, so REVISION at 0 passes it). These mutants and their runs are not part of the
  repository.
- Shifting the rate_switch run's wrong-order switch by 0 to 400 ns in steps makes the locked bench fail
  at 6 of 16 offsets on the RTL of release 1.2 as well (the receiver reports lines that differ from
  what was sent), in both simulators. Either the design or the DP monitor mishandles the abort after
  an FRL overflow at those phases. It was found by this probe, is not fixed, and the change's patch
  keeps the run's timing as released.
- The release run failed on the rtl check alone (above); the rtl check was run again alone, not the
  whole release run.
- The rtl check leaves 18 of 45,343 compare points to random cycles, as for release 1.2.
- The analysis of the setup margin built no fix; its trial layout was not signed off.
- The two DRC draws cover 14 windows with new wiring; the cells of spare_4_4, spare_5_3 and spare_6_4
  lie outside both.
