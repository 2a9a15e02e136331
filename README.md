# Rajang-PCON

Rajang-PCON is the HDMI 2.1 FRL to DisplayPort 2.1 converter core of a standalone converter chip.
It takes four Fixed Rate Link lanes from the HDMI receive PHY, corrects them with the Reed-Solomon
code, rebuilds the source's video timing, and sends video, audio and InfoFrames as a 128b/132b
multi-stream transport stream on four DisplayPort lanes. It is one flat ASAP7 block,
`rajang_pcon`, with seven SRAM macros, and one layout runs two rates: 12 Gbps FRL into UHBR20
with a 1.0 GHz core, and 6 Gbps FRL into UHBR10 with every functional clock halved. Scan shift is
the third mode.

![floorplan of the routed layout: cells coloured by unit, macros named](runs/rajang_pcon_floorplan.png)

*Floorplan of the routed layout, drawn by `make floorplan_picture` (scripts/floorplan_picture.py).
The routed picture is in [runs/](runs/runs.rst).*

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/runs.rst).

## Status

Release 1.2.1 is metal revision 1 of base 1.2: a rate-switch interrupt, FLAGS and IRQ_ENABLE bit 11
(clk_switched), wired from 4 spare flops and 19 spare gates on metal alone, with the base layers of
release 1.2 unchanged and REVISION reading 0x00001201 (record 09 in runs/). Its candidate is commit
7a47531. Its record runs passed every check of its sign-off configuration. `make change_signoff
CHANGE=clk_switched SIGNOFF_FLAGS="-j 12 --release"` from a clean checkout of 7a47531 with an empty
HOME rebuilt the base from 20309a5 equal to its committed sums, passed all 29 own steps and 30 checks
of the sign-off command, and failed its rtl check (174 minutes): under load the check read the RTL a
second time by another path and left 628 registers without a partner. The rtl check run again alone
on the same checkout passed (7 of 7 items), so release 1.2.1 is not yet signed off under the release
bars, and its release run is to be repeated on an otherwise idle machine. Its net
edits are eco/clk_switched/patch.tcl, its RTL and test edits are patches in the same folder that make
applies to copies, and its sign-off configuration is signoff/rajang_pcon_clk_switched.toml with its
own views in eco/clk_switched/views/ and its own rows in runs/signoff.csv. `make change_signoff
CHANGE=clk_switched` builds the base from the release commit in eco/clk_switched/base_commit, holds it
to that commit's sums, makes the change, runs the change's own scripts and then its sign-off. The
change needs the masks of M1 to M3 and their vias, and of V3 and M4 for one net whose old wiring it
removes; every layer from V4 up keeps the base's wiring (the frozen check).

Release 1.2 is commit 20309a5, signed off (record 08), the base for metal-only changes: 37 clusters of
spare cells, 555 cells in all, and a REVISION register (0x014) whose 8-bit metal revision is wired to
pairs of tie cells. The metal-only change stage rebuilds the base from its release commit, holds it to
the sums of its database, DEF and GDS that the release commits (runs/base_sums.txt), and routes only
the edited nets while every other net and the clock trees stay as they are. From release 1.2.1 on, a
net that only gains pins keeps its wires and gets a branch to the new pins; a net that loses a pin is
routed again whole and named in the change's record. `make signoff SIGNOFF_FLAGS="-j 12 --release"`
from a clean checkout of 20309a5, with an empty HOME, rebuilt the layout equal to the committed sums
and ended with SIGNOFF PASS under the release bars (155 minutes). Release 1.2 still builds and signs
off from this checkout with `make signoff`, since its RTL, testbench, scripts, views/ and record rows
are unchanged.

Release 1.1 is commit 1b9c29f (record 07) and release 1.0 is commit 52d5b94 (record 06). A
checkout of either still builds and signs off that release with its own outline and flow, since
every figure and script it needs is in it.

The flow builds the routed layout, its GDS and the hand-off views in about 20 minutes, and the own
scripts of `make signoff` take about 30 more before the sign-off command's run. The block is one
flat level, so the sign-off timing is the flat timing. The figures below are release 1.2.1's, on the
changed layout; where release 1.2's differ, they follow in parentheses.

| target (specification) | measured, release 1.2.1 (release 1.2) | source | state |
|---|---|---|---|
| power on the workload at full rate, at most 58 mW | 45.9 mW, of which 31.3 mW macros (25.5 mW of them the specification's macro power); 45.88 mW in 1.2 | sign-off power, record run of 1.2.1 (clean clone of 7df1840) | met |
| FRL throughput at full rate, at least 48.0 Gbps | 48.0 Gbps, the bench's twelve runs with the change's checks in 16.9 s of the 40 s | sign-off bench on the changed RTL with the change's testbench, record run of 1.2.1 and release run of 7a47531 | met |
| setup and hold, full, half and shift, SS/TT/FF with 5% OCV | setup +57.5 ps (full, SS; +57.6), +372.2 ps (half and shift); hold +8.1 ps (worst, FF), +26.7 ps (SS) | sign-off slack, record run of 1.2.1 | met |
| insertion delay of frl_clk and dp_clk at most 350 ps, mux included | frl 257.6 ps, dp 296.9 ps (full, SS); dp 281.7 ps (half), as in 1.2 | scripts/clock_targets.tcl on the changed layout | met |
| skew at most 80 ps per domain, and per scan domain in shift | at most 35.2 ps (core_clk and scan_core_clk), frl_clk 10.1 ps (10.4), dp_clk 10.7 ps; cfg_clk 5.8 ps at SS in full and half and as scan_cfg_clk in shift, 6.2 ps at FF (5.1), 671 sinks (667) | scripts/clock_targets.tcl on the changed layout | met |
| outline 1.6:1, long side east-west, die at most 33,600 um2 | die 225.07 x 140.67 um (1.600:1, 31,661 um2), core 220.75 x 136.35 um, as in release 1.1 | scripts/layout_targets.py, sign-off goals | met |
| utilization 54%, spares counted | 54.4% of 30,100 um2 | scripts/layout_targets.py | met |
| SLVT at most 32% of cells | 0.5% | scripts/layout_targets.py | met |
| signals on M1 to M7 | nothing above M7 | sign-off routing | met |
| pin sides and order | frl_rx west and dp_tx east in lane order, the rest north | scripts/layout_targets.py, doc/integration.rst | met |
| static IR drop at most 3% per rail | 1.83% (12.8 mV), an estimate with the specification's macro power | sign-off ir, record run of 1.2.1 | met |
| DRC with the kit's deck | 0 markers beyond the 31,825 (31,824) of rules that stock blocks break, in 69 of 345 windows, 8 of which hold new wiring; a second draw (seed 2) also 0, 6 windows on new wiring | sign-off drc, record run of 1.2.1 and a seed-2 run; scripts/change_windows.py | met |
| testbench coverage 90% of lines and branches | 98.8% lines, 97.4% branches (98.6%, 97.3% in 1.2) | sign-off coverage on the changed RTL with the change's testbench | met |
| mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30, 20 of 20, the same two survivors as release 1.2 | sign-off mutants on the changed RTL with the change's testbench | met, two survivors |
| timing models of each mode and corner within 5 ps of flat timing at every port | worst 1.84 ps (shift, SS, scan_in[5]); 1.83 ps in 1.2 | make abstract_check on the changed layout and its views | met |
| clock mux pulses at least half the faster tap's period (less 10 ps) | core 0.4971 ns, dp 0.7973 ns (narrowest over SS and FF), as in 1.2 | make mux_sdf on the changed layout | met |
| spare cells, about 1% of the placed cells, a cluster of each kind within about 20 um of every register | 532 of 555 still spares (1.00% of placed cells), 23 used by release 1.2.1; in 1.2 every register within 19.9 um of each kind, after 1.2.1 473 to 986 of the register block's 1,237 registers are beyond 20.9 um of a NAND2, NOR2, inverter, AOI21, OAI21 or flop (record 09) | scripts/layout_targets.py, make spare_reach CHANGE=clk_switched | met for 1.2; reach reduced by the change, as expected |
| REVISION reads the base and metal revision | 0x00001201 on the changed RTL and routed netlist (0x00001200 in 1.2) | tests/regs with regs_test.patch, make gate_revision METAL_REVISION=1 | met |
| metal-only change: cells added, removed, moved, resized; nets rerouted; masks | 0 added, 0 moved, 0 resized, 1 removed (the revision bit's low tie, left unconnected); 45 nets routed, 15 of them keeping their wires; masks M1, V1, M2, V2, M3, V3, M4 | sign-off frozen, splice/change.txt | met |

The placed layout has 53,350 cells with the spares and 52,795 without them (scripts/cell_kinds.py),
against 53,418 in release 1.1.

power_mw is the sign-off command's figure for the final netlist with its parasitics on the
workload run at full rate and the typical corner. It holds the cells' Liberty power, the macros'
Liberty power (all of it on their clock pins) and the specification's macro power, which the limits
add to each macro instance (5.0 mW a line buffer bank, 2.0 mW a codeword buffer, 1.5 mW the SDP
ring, 25.5 mW in all). That added share does not follow the clock and cannot be gated. Records 07
and 08 split the figure by kind of cell (scripts/power_by_kind.py). Power and IR drop
are estimates, because the macros' Liberty is typical only.

Closed at release 1.2.1: the interrupt on metal alone with its RTL, test and specification, the
stage that keeps the wiring of nets that only gain pins (make rehearsal passed again with it), the
change's own views and record rows, spares that count only while unused, every target of release 1.2
measured again on the changed layout, and the analysis of release 1.2's setup margin. Open: the
release run of release 1.2.1 under the release bars (its rtl check, above), and what the list below
gives. Closed at release 1.2: the spare cells and their reach, the REVISION register, the crossing
reset test and its two fixes, the metal-only change stage with the base sums, and its release run.

## Known weaknesses

- Two mutants of the "all" draw survive the testbench, the same two kinds as in release 1.0. One
  leaves out the reset of a dp lane scrambler, seen only in the logic of u_encoder.dp_underflow: the
  encoder sends zeros while unlocked after a dp reset, and the event logic that would carry the flag
  to FLAGS is held in reset by the same reset, so no run shows it at the ports. The other stops a
  deframer staging entry taking a second word: islands are stored eight words at a time from a
  multiple of eight, so a second word never lands on that entry. The testbench is held as released,
  so both stay listed.
- eqcheck gives no answer on the synthesized netlist against the RTL since synthesis infers clock
  gates (make equiv_rtl, "no relation between the registers was found"), although small designs
  with the same kinds of gates pass. make equiv therefore proves the placed netlist against the
  synthesized one, and the RTL against the final netlist rests on the sign-off command's rtl and
  equiv checks. The rtl check leaves a few compare points to 20,000 random cycles, and their count
  varies between runs of one layout: 18 of 45,331 in the release run of release 1.1 and 8 of 45,259
  in a repeat of that run from a clean checkout of commit 5faadf7. The rehearsal's rtl check on the
  layout of release 1.2 and the release run of release 1.2 gave 18 of 45,331 each.
- Synthesis cannot keep its inferred gates apart from the gates of the RTL, so 168 of its 255 gates
  stand behind an RTL gate, and those registers see two gate delays in their clock path.
- Several RTL gates open on a condition wider than their group's exact load, where the exact one is
  too deep for a gate's enable: the RS decoder's beat, hold bank and read-out queue, the packer's
  repacker (open for the whole of each line) and line header, and the encoder's assembly entries.
  The registers' own enables still decide, so they save less than they could. The prefetch queue's
  head word loads on the packer's pop, which is too late for a gate, and is left to synthesis.
- The solver stages, the search results and the read-out's words in flight of the RS decoder loaded
  every cycle in release 1.0 and are now clocked only in their stage's valid cycles, so their
  contents differ from release 1.0 in cycles where nothing reads them.
- The router counts 20 V1 cut spacing markers, pairs of supply cuts beside the flops with an
  asynchronous set or reset, by the stricter V1 rule that the flow adds. The sign-off routing check
  counts none, and the DRC deck's V1.S.4 is among the rules that stock blocks break.
- Each crossing and register link is reset from both of its domains' pins. A bounded model check
  of the FIFO crossings (scratch harness, not part of the repository) passed 54 to 55 steps for
  safety and 50 to 51 for liveness with free clocks and pins; it is not a proof, and the links were
  not modelled. The directed run reset_bounce passes, but it passed on the earlier handshake too,
  whose double-reset fault only that model check showed, so the run alone would not catch a
  regression of this kind.
- A crossing reset asserts at once, while the logic that only its domain's own reset clears keeps
  running. Release 1.1 listed this from reading the RTL. The directed test of release 1.2
  (tests/xreset, `make xreset` on the RTL and `make xreset_gate` on the routed netlist) pulses each
  domain's reset pin alone at the phases that matter and showed two faults, both fixed in the RTL
  of release 1.2: the FRL slot queue took the head entry at the core edge where the crossing reset
  cleared the pointers, and a cfg reset falling in the last frl_clk period before an event lost
  that event's flag. Three cases remain untested and were judged harmless from the RTL: a
  configuration link can still take the snapshot in flight at the first edge of its reset, a status
  snapshot can copy one completed round, and the FRL overflow flag at the first frl edge of a core
  reset is computed from the old fill level, which matters only while the crossing already
  overflows. The test reached slot queue levels 0 to 5 at the reset, not the highest level, 6.
- The clock mux check with the layout's delays allows 10 ps below half the faster tap's period,
  because the buffers' rise and fall delays already give about 2.5 ps of duty-cycle distortion on a
  steady clock. Pulses narrower than a cell's delay are filtered by the simulator.
- The placed cell count is 52,795 without the spares (53,350 with them), above the plan's 50,000,
  mostly because the deframer, the FRL receive and the crossings came out of synthesis above their
  estimates.
- Full-rate setup at SS is +57.5 ps in release 1.2.1 (+57.6 ps in 1.2), against +91.4 ps in release
  1.1. Record 09 traces the loss: a hold pad that the clock tree stage put on the line buffer's
  write-word select (first_address[0], about 500 mux selects) left every bank input at +0.25 ps, so
  the route stage's repair resized the whole design and gave the allocator's SLVT cells away, and the
  allocator's two registers now part higher in the clock tree. The fix for the next base (a write-word
  select register for each bank, and every bank input held to the route margin at the clock tree
  stage) was not built, because a metal-only change cannot take it.
- The metal-only change stage keeps the wiring of a net that only gains pins, but routes a net that
  loses a pin again whole. In release 1.2.1 that is seven nets: the four clusters' low ties, the net of
  metal revision bit 0, and u_regs/_2339_ and u_regs/_3366_, whose only loads moved to spare gates.
  u_regs/_2339_ ran on M4 in the base, so the change needs the V3 and M4 masks for its removal. The
  paths through all seven were timed again at SS and FF in every mode (make metal_paths, record 09).
  The stage reads the changed layout back from DEF, so properties of the database, such as the spare
  count that the flow's stages check, are not carried into it (the spare check takes the count from
  the base's DEF), and with BASE_COMMIT the stage's own scripts and constraints come from the current
  checkout, not from the release.
- The four spare flops that release 1.2.1 uses (flags_q[11], irq_enable_q[11] and half_levels_q) are
  off the scan chains, as every spare flop is, so their registers have no scan test.
- After release 1.2.1, 473 to 986 of the register block's 1,237 registers lie beyond 20.9 um of a
  spare NAND2, NOR2, inverter, AOI21, OAI21 or plain flop, since the change used the nearest clusters;
  the next cluster out (spare_4_3, spare_5_3, spare_6_4) is 27 to 49 um away. make spare_reach prints
  the reach that is left for a change's layout instead of holding it to the base's bound.
- Release 1.1's GDS carries the writer's time stamps, so a base rebuilt from it cannot be held to
  sums. Metal-only changes start from release 1.2.
- The leaf reach of spare_3_0, in the channel between banks 0 and 1 where every register is gated,
  takes 34.7 of the 44.8 ps that core_clk has under its skew limit, so a change that hangs all three
  of its flops on one leaf leaves about 10 ps of skew margin.
- In the record run, reset_bounce on the routed netlist (make gate_bench) was stopped by its 900 s
  limit after 26 of its 29 points had passed, with the other lanes of make signoff beside it. The
  limit is now 1,800 s, and gate_bench passed in 1,273 s in the release run.
- Shifting the rate_switch run's wrong-order switch by 0 to 400 ns makes the released bench fail at 6
  of 16 offsets, on the RTL of release 1.2 too: the DP receiver model reports lines that differ from
  the ones sent. Either the design or the monitor mishandles the abort after an FRL overflow at those
  phases. It is not fixed, and the run keeps its released timing (record 09).
- No mutant of the sign-off's draw lands on release 1.2.1's new RTL lines; 21 hand-made mutants of
  those lines, run in the simulator and not kept in the repository, were all caught by the patched
  bench (record 09).
- The release run of release 1.2.1 failed the sign-off's rtl check, which under load read the RTL a
  second time by another path and found 628 registers without a partner; run again alone on the same
  checkout the check passed. The whole release run has not been repeated.
- The DRC runs on a fifth of the die's 10 um windows.

## Building and testing

The required tools are the sign-off command `signoff` (installed on the machine), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Python 3 and GNU make are needed as well.

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, every unit test, release 1.2.1's patched bench and register
test on its RTL and their failing cases on the base RTL, the sign-off command's lock, design,
testbench, coverage and mutant checks, the flow through placement, the floorplan check and its failing
case, the equivalence check of the placed netlist against the synthesized one and its failing case, and the sign-off
command's early check of the placed design in all three modes. Single steps:

| command | what it does |
|---|---|
| `make unit` | unit tests under tests/ |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage, into build/STAGE/ |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv`, `make equiv_case` | placed netlist against the synthesized netlist; the same on a copy with one gate changed, which must fail |
| `make equiv_rtl` | synthesized netlist against the RTL (no answer since synthesis infers clock gates, see Known weaknesses) |
| `make scan_shift`, `make scan_case`, `make scan_gate_case` | scan shift through every chain; the same on a copy with one chain broken, and on a copy with one clock gate's test enable tied low, each of which must fail |
| `make xprop`, `make xprop_case` | four-state reset simulation of the RTL and netlist; the same on a netlist copy whose dp reset input is cut, which must fail |
| `make early` | sign-off's early check of the placed design |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | the rest of the flow, to GDS and the hand-off views |
| `make abstract_check`, `make abstract_check_case` | each mode's timing model at each corner held to the flat timing of the routed block, port by port; the full-rate model under the half-rate budgets, which must fail |
| `make targets`, `make targets_cases` | the targets sign-off does not measure, and their failing cases |
| `make gate_bench`, `make gate_case` | the top-level testbench (reset_bounce, rate_switch) on the routed netlist; the same on a copy whose dp reset is cut, which must fail |
| `make mux_sdf`, `make mux_sdf_case` | both clock muxes of the routed netlist with the layout's delays at SS and FF, selects switched and reversed at random phase; the same without the token interlock and without delays, which must fail |
| `make worst_paths` | the five worst setup paths at SS in full and half and the five worst hold paths at FF, for the run records |
| `make floorplan_picture`, `make clock_insertion` | the README's floorplan picture; the clock insertion of frl_clk and dp_clk per mode and corner |
| `make revision_case`, `make gate_revision`, `make gate_revision_case` | the register test on a block at metal revision 1, which must fail; REVISION read through the port of the routed netlist, and the same read held to the other revision, which must fail |
| `make xreset`, `make xreset_gate`, `make xreset_case` | each domain's reset pin pulsed alone against the running far ends, on the RTL and on the routed netlist; the same on a copy whose write pointer ignores its crossing reset, which must fail |
| `make spare_reach`, `make spare_reach_case` | every register's distance to a spare of each kind and every cluster's reach to an ungated clock leaf; the same on a copy without one cluster, which must fail (also `check_floorplan_spare_case`, `spare_check_case`) |
| `make base_sums`, `make base_check`, `make base_check_case` | the sums of the release's base layout; the build held to the committed sums; the same against wrong sums, which must fail |
| `make metal_change CHANGE=NAME [BASE_COMMIT=SHA]`, `make metal_targets CHANGE=NAME` | a metal-only change of eco/NAME on the released base, to GDS and views in build/metal_NAME; its clock targets |
| `make rehearsal` | metal revision 1 on a scratch copy of the layout, with its clock targets, its REVISION read and its sign-off (frozen, equiv, rtl, routing, slack, clocks) |
| `make signoff` | the layout to GDS and the views, the base sums, every own script in four lanes side by side, then the whole sign-off run |
| `make change_signoff CHANGE=clk_switched` | release 1.2.1 from the base of its release commit: the base rebuilt and held to its sums, the change, its own scripts on the changed layout in four lanes, then its sign-off run (scripts/change_signoff.sh) |
| `make metal_bench`, `make metal_unit`, `make metal_bench_case`, `make metal_unit_case` (with CHANGE=NAME) | a change's patched bench and register test on its RTL; the same on the base RTL, where every new check must fail |
| `make metal_paths CHANGE=NAME`, `make metal_release_views CHANGE=NAME` | the worst setup and hold path through every edited net in each mode at SS and FF; the change's LEF and timing models copied to eco/NAME/views |
| `make spare_use_case` | each spare script on a copy with one spare put to use that no list names, which must fail, and with the list |

build/ holds every result; it may be a link to a cache folder outside the checkout.
