The base for metal-only changes and release 1.2
===============================================

Release 1.1 (commit 1b9c29f, record 07) signs off every target at 45.9 mW, but its base layers hold
no spare cell, and software cannot tell two metal revisions apart, since ID is a constant. Release
1.2 is the base that a later metal-only change starts from. This record covers the spare cells, the
revision register, the crossing reset test and its two fixes, the metal-only change stage with its
rehearsal, and the sign-off of release 1.2.

Spare cells
-----------

Cause. A logic fix found after the masks are made needs cells to wire, and with none in the base it
needs new base layers.

Fix. Placement puts 37 clusters of 15 cells on an 8 x 5 grid right after the timing-driven global
placement (flow/spares.tcl): NAND2x1, NOR2x1, INVx1, INVx4, BUFx2, BUFx4, AOI21x1, OAI21x1, XOR2x1,
XNOR2x1, the design's three flop kinds (SDFHx1, DFFHQNx1, DFFASRHQNx1) and the cluster's two ties.
Every input is tied and every output is open. Gates and ties are dont_touch. The flops are left free
with their clock tied low, because a fixed flop stops the clock tree builder (ER1), and they stay off
the chains. Every later stage counts the spares and stops if one is lost or rewired
(flow/spare_check.tcl, seen to stop in make spare_check_case). The three tiles under banks 1 and 2
are left to their neighbours. The specification derives the mix, count, pitch and both reach bounds
(section Spare cells).

The first bound on the leaf reach, a fixed share of release 1.1's clock margins, failed on the
candidate layout at spare_3_0 in the channel between banks 0 and 1, whose registers are all gated,
so that the nearest ungated core leaf is 38 um away. The bound now follows from what a change can
do: three spare flops of one cluster hung on the same leaf must keep the domain within its skew and
insertion limits, with the margins that the clock targets measure on the same layout. spare_3_0
then needs 34.7 of the 44.8 ps that core_clk has under its skew limit.

Revision register
-----------------

Cause. ID is a constant, so software cannot tell a die of a metal-only change from the base.

Fix. REVISION at 0x014, which the register map left free, reads the base revision 0x12, a constant
of the RTL, and an 8-bit metal revision. Each metal bit is the output of rev_tie, a high and a low
tie side by side, and the parameter METAL_REVISION of regs selects which one drives the bit's net.
A plain parameter would fold into the read multiplexer and the tie repair would delete the unloaded
tie (ER2), so synthesis keeps rev_tie as a module with both cells dont_touch, the floorplan's tie
repair skips the 16 cells, and placement puts each pair on free sites side by side and holds them
through legalization. The register test reads 0x00001200 (tests/regs), and ``make revision_case``
sees it fail on a block at metal revision 1 (``reset value of 0014: read 00001201, expected
00001200``). On the routed netlist ``make gate_revision`` reads 0x00001200 through the register
port and ``make gate_revision_case`` sees the same read fail when it expects revision 1.

Crossing reset test
-------------------

Cause. Release 1.1 listed, from reading the RTL, that a crossing reset asserting while logic on its
own domain's reset still runs may let that logic take a pointer or flag for one cycle (ER3).

Test. tests/xreset pulses each domain's reset pin alone, 0.3 ns to 300 ns wide, at the phases that
matter: the FRL pin at slot queue levels 0 to 5 and once with frl_clk stopped, the core and dp pins
at random core phases, and the cfg pin from 8.9 ns before to 1.2 ns after the frl edge at which an
event arrives. It checks that the slot queue takes no entry at a core edge inside the crossing
reset, that both ends see the crossing empty, that no end sees more than 8 entries, that FLAGS
holds only what each reset may set, that the other domains' counters keep their pace, and that an
event in flight is counted once and flagged once. ``make xreset_case`` sees it fail on a copy whose
FRL write pointer ignores its crossing reset (310 errors).

Faults found, both fixed in the RTL of release 1.2:

- frl_rst_n alone, FRL crossing. At the first core edge after the pin falls, the crossing reset
  cleared the read pointers while the FIFO still read as not empty, and the slot queue, on the core
  reset only, took the head entry: in 4 of 7 pulses the queue went from 0 to 4 pairs, and one entry
  from before the reset went to the RS decoder. The read side now reads empty from the moment its
  crossing reset asserts (rtl/frl_fifo.sv).
- cfg_rst_n alone, event lines. A pin falling in the last frl_clk period before an event's edge
  (leads of 0.05 to 2.95 ns failed) let the event fire and clear its pending bit while the link reset
  cleared the toggle, so the flag was lost while the counter counted the character. No toggle flips
  now while the link reset is asserted, so the event stays pending (rtl/reg_event_sync.sv).

With the fixes the test passes on the RTL (``make xreset``, also a unit test of ``make unit``) and
on the routed netlist of release 1.2 (``make xreset_gate``, 671 s in the record run). Not tested,
and judged harmless from the RTL: a configuration link can take the snapshot in flight at the first
edge of its reset, a status snapshot can copy one completed round, and the FRL overflow flag at the
first frl edge of a core reset follows the old fill level.

Metal-only change stage
-----------------------

``make metal_change CHANGE=NAME`` starts from the base held to the committed sums of its database,
DEF and GDS (runs/base_sums.txt, written by ``make base_sums``), applies the net edits of
eco/NAME/patch.tcl (flow/metal_change.tcl), routes only the edited nets in a session from the DEF in
which every other net is special wiring (flow/metal_route.tcl), splices their wiring into the base
(scripts/metal_splice.py), and writes the final database, GDS, netlist, parasitics and views as the
flow does. The router moves neighbouring wires and clock trunks otherwise (ER5). A spare flop is hung
on the nearest ungated leaf of its domain (hang_clock, ER4). Two builds of one commit in two folders
gave the same database, DEF, netlist and parasitics byte for byte, and the GDS once the writer's time
stamps were turned off (scripts/def2gds.py). Release 1.1's GDS has time stamps, so a change on
release 1.1 cannot be held to sums; the stage serves from release 1.2 on.

Rehearsal
---------

``make rehearsal`` on the record build (commit f27fdcd) set metal revision 1: ``set_revision_bit 0
1`` moved bit 0's net from the low tie to the high tie beside it, and ``route_on_layers M2 M3`` kept
its new wiring low. From splice/change.txt:

.. code-block:: text

   net u_regs\/_2186_: before M1 V1 M2 V2 M3, after M1 V1 M2 V2 M3
   nets routed: 1
   layers needed: M1 V1 M2 V2 M3

No cell was added, moved or resized, one net was routed again, and the low tie of bit 0 is left
unconnected (the frozen check's cells_removed reads 1 for it, while its base layers are unchanged).
The change's own sign-off (signoff/rajang_pcon_rev1.toml, equiv against the RTL with the patch of
eco/rev1 resynthesized) passed every check it ran:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  routing      5 of 5 items passed, 874 s
   PASS  slack        63 of 63 items passed, 1244 s
   PASS  rtl          7 of 7 items passed, 1456 s
           note: not a full proof: 18 of 45331 compare points rest on 20000 random cycles
   PASS  clocks       36 of 36 items passed, 3364 s
   figures: wire_length_um=3.2953e+05 period_ns=1 setup_slack_ns=0.057566 hold_slack_ns=0.008112

Its frozen check keeps the base layers, the clock tree, the pins, their order, the outline, and the
wiring and vias of V3 to M9 and Pad. On the stage's development layout, a run that listed M2 and
M3 as frozen too failed on M2, V2 and M3, as it must. The clock targets measured again on the
changed layout equal the base's in every run (frl_clk 257.6 ps and dp_clk 296.9 ps of insertion at full rate and SS, core_clk skew 35.2
ps). ``make gate_revision`` reads 0x00001201 on the changed netlist, and its case fails when it
expects revision 0. The rehearsal's layout is not released.

The path from a release commit was run too: ``make metal_change CHANGE=rev1 BASE_COMMIT=9c6b375`` in a
clean clone exported that commit, built it to GDS and views in the change's folder, found the
database, DEF and GDS equal to the sums that the commit holds, and made the same change. Its final
DEF, GDS and netlist were byte-equal to the rehearsal's on the record build.

A scratch trial on an earlier spare build wired spare_0_0_nand2 into the D input of spare_0_0_flop
and hung the flop on the nearest ungated frl_clk leaf, 18.5 um away (hang_clock). The final check
passed with the base's router markers, timing was unchanged, frl_clk counted 3,099 sinks, and its
skew went from 14.0 to 14.8 ps with insertion unchanged at 246.6 ps. That trial is not part of the
repository.

Record run
----------

``make signoff SIGNOFF_FLAGS="--record --only size,placement,routing,power,ir,slack,clocks,exceptions,constrained,goals"``
on a clean-clone build of commit f27fdcd (with the rehearsal target of b4b8809 beside it) wrote
runs/signoff.csv. Its sign-off run:

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  placement    4 of 4 items passed, 428 s
   PASS  routing      5 of 5 items passed, 824 s
   PASS  slack        63 of 63 items passed, 949 s
   PASS  constrained  26 of 26 items passed, 2041 s
   PASS  clocks       36 of 36 items passed, 2042 s
   PASS  exceptions   3 of 3 items passed, 2042 s
   PASS  power        8 of 8 items passed, 2904 s
   PASS  ir           2 of 2 items passed, 3053 s
   ERROR goals        1 of 2 items passed, 0 s
           error bench_frl_gbps: this run measured no figure bench_frl_gbps
   figures: synth_cells=47035 die_area_um2=31661 core_area_um2=30100 cell_area_um2=9535.9
            wire_length_um=3.2953e+05 power_mw=45.883 period_ns=1 setup_slack_ns=0.057566
            hold_slack_ns=0.008112

The goals error comes from ``--only``, which left out the bench that measures bench_frl_gbps. The
bench, coverage and mutant checks ran on the same RTL in a run of their own (lock, design, bench,
coverage, mutants all passed: 21 of 21 bench runs, 98.6% of lines and 97.3% of branches, 28 of 30
and 20 of 20 mutants, with the survivors 16 and 30 of release 1.1). Of the own steps, make xprop
failed to compile the RTL, whose file list lacked the tie models of rev_tie (fixed at commit
9c6b375; make xprop then passed on the RTL and on this routed netlist), and make gate_bench stopped
reset_bounce at its 900 s limit after 26 of 29 points had passed, while rate_switch passed. The
other 21 own steps passed, among them base_check, spare_reach and its cases, gate_revision and its
case, xreset_gate (671 s) and the clock mux runs.

Before and after
----------------

Release 1.1 is the record run of record 07 (commit a196f04), release 1.2 this record run (commit
f27fdcd), both on the same outline.

==================================  ===============================  ===============================
figure                              release 1.1                      release 1.2
==================================  ===============================  ===============================
placed cells                        53,418                           53,350 with spares, 52,795 without
spare cells                         none                             555 in 37 clusters, 80.9 um2, 0.79 uW at TT
cell area (sign-off)                9,480 um2                        9,536 um2
utilization                         54.2%                            54.4%, spares counted
power on the workload               45.91 mW                         45.88 mW
power, macros                       31.27 mW                         31.27 mW
power, flops                        6.86 mW                          6.87 mW
power, clock tree buffers, gates    2.98, 0.21 mW                    2.97, 0.22 mW
power, hold delay cells             0.20 mW                          0.20 mW
power, repair buffers               0.73 mW                          0.66 mW
power, logic in the units           3.57 mW                          3.61 mW
power, spare cells                  none                             0.00 mW
setup, full SS                      +91.4 ps                         +57.6 ps
setup, half and shift SS            +378.0 ps                        +372.2 ps
hold, FF (every mode)               +10.2 ps                         +8.1 ps
hold, SS                            +33.0 ps                         +26.7 ps
insertion frl, dp (full, SS)        247.7, 328.1 ps                  257.6, 296.9 ps
insertion dp (half, SS)             313.7 ps                         281.7 ps
skew, worst domain                  27.0 ps (core_clk)               35.2 ps (core_clk)
hold delay cells                    3,068                            2,596
static IR drop                      1.82%                            1.83%
router V1 cut markers               20                               13
==================================  ===============================  ===============================

The power split comes from ``python3 scripts/power_by_kind.py
build/signoff/rajang_pcon/power/instances.tsv signoff/rajang_pcon.limits.toml`` on each run. The
spares draw only leakage, since their inputs are tied and their clocks held low, and the tie pairs
of the metal revision none.

Worst paths
-----------

make worst_paths on the record layout, one mode and corner a session:

======  ==========================================  ============================================  ======  ======  =====
slack   start                                       end                                           levels  data    skew
======  ==========================================  ============================================  ======  ======  =====
+52.5   u_packer/u_alloc/pending_valid_q            u_packer/u_alloc/upcoming_first_eligible_q    26      817.0   -53.8
+62.8   u_packer/u_alloc/pending_valid_q            u_packer/u_alloc/upcoming_eligible_last_q[4]  26      800.1   -53.9
+69.1   u_packer/u_alloc/pending_valid_q            u_packer/u_alloc/upcoming_eligible_last_q[5]  26      801.5   -53.9
+93.8   u_packer/u_alloc/pending_valid_q            u_packer/u_alloc/upcoming_eligible_last_q[3]  24      766.7   -54.3
+103.0  u_deframer/u_timing/t_sync[0]               u_deframer/u_timing/last_sync[14]             19      731.1   -77.0
======  ==========================================  ============================================  ======  ======  =====

The flow's script reads +52.5 ps where the sign-off reads +57.6 ps. The allocator's paths were not
among release 1.1's five worst. Neither unit changed, so the placement around the spare clusters and
tie pairs is the likely cause. The worst hold paths at FF (+8.1 to +8.6 ps) are scan paths between
neighbouring flops of one gated group, as in release 1.1.

Release run
-----------

``make signoff SIGNOFF_FLAGS="-j 12 --release"`` from a clean checkout of commit 20309a5, which holds
this record, the base sums and the release views, with an empty HOME, took 155 minutes. The layout
it built had the database, DEF and GDS of runs/base_sums.txt (``make base_check``), and every own
step passed, gate_bench in 1,273 s. The sign-off run:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 415 s
   PASS  slack        63 of 63 items passed, 2644 s
   PASS  coverage     3 of 3 items passed, 4406 s
   PASS  power        8 of 8 items passed, 4744 s
   PASS  ir           2 of 2 items passed, 4927 s
   PASS  bench        21 of 21 items passed, 4934 s
   PASS  drc          3 of 3 items passed, 4945 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 31824 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4950 s
   PASS  mutants      2 of 2 items passed, 5130 s
   PASS  rtl          7 of 7 items passed, 5308 s
           note: not a full proof: 18 of 45331 compare points rest on 20000 random cycles
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rajang_pcon: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal the record run's. Coverage is 98.6% of lines and 97.3% of branches, and the
mutants are 28 of 30 and 20 of 20, with survivors 16 and 30 as in release 1.1. CI (``make ci``)
was not run as a whole for this commit: its steps other than the sign-off function checks were run
one by one in a clean clone and passed, and the release run ran those checks.
