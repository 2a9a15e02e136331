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

Release 1.3 is a new base layout (record 10 in runs/). Its RTL is that of release 1.2.1 with the
rate-switch interrupt (FLAGS and IRQ_ENABLE bit 11, clk_switched) synthesized in the base instead of
wired from spare cells, and with these faults mended:

- invalid FRL characters at start positions and while the receiver searched were not counted;
- STATUS.frl_locked and timing_match kept their old value while their domain was reset with its
  clock stopped (or never started);
- the first VSYNC line after a reset or a resync started a frame, and the partial frame was measured,
  sent in the MSA and compared;
- a cfg reset during a stream could send one LINE unit with G = 0;
- crossing resets, which assert at any time and may reach the flops of one end at different edges,
  were taken as data by logic that they do not clear: the FRL slot queue, the event links, the FRL
  and DP overflow events, the configuration links' idle, abort and take, and the counter snapshots'
  freeze.

REVISION reads 0x00001300. All 555 spare cells are unused, and runs/base_sums.txt holds this base for
the next metal-only change. Release 1.3 is commit cc108df, signed off: `make signoff
SIGNOFF_FLAGS="-j 12 --release"` from a clean checkout of cc108df with an empty HOME rebuilt the layout
equal to its committed sums and ended with SIGNOFF PASS under the release bars (30 checks passed, 83
minutes). Of the 28 own steps of that run, 27 passed and mux_sdf failed, the clock mux target below.

The clock mux target is missed. The requirement holds every pulse to half the faster tap's period
(0.500 ns core, 0.800 ns dp), and `make mux_sdf` now checks exactly that and fails. The narrowest
pulses on the release 1.3 layout are core 0.4986 ns at the mux output (high) and 0.4996 ns at the
leaf (low), dp 0.7994 ns at the mux output (high) and 0.7971 ns at the leaf (high), all at SS; at FF
core 0.4999 ns at the output and 0.4992 ns at the leaf, dp 0.7996 ns at the output and 0.7997 ns at
the leaf. These are the narrowest of all pulses in 2,000 random switches a corner. About a third of
all pulses fail, which is every pulse of one polarity at one of the two points, so the miss comes
from the running clock and not from the switches: the cells of the mux and the tree have unequal
rise and fall delays, which leave one phase of a 50% clock 0.1 to 2.9 ps short of half the period,
and since the two phases add up to the period, no clock path with such cells meets the bound at
both.

Release 1.2.1 is commit 7a47531 (record 09), metal revision 1 of base 1.2. Its release run failed
the sign-off's rtl check under load and was not repeated. Its change (eco/clk_switched, its sign-off
configuration signoff/rajang_pcon_clk_switched.toml and its entries in tests/metal_tests.mk) runs at
that commit, outside the build and CI of this checkout. Release 1.2 is commit 20309a5 (record 08),
release 1.1 commit 1b9c29f (record 07) and release 1.0 commit 52d5b94 (record 06), each signed off,
and a checkout of each builds and signs off that release.

The flow builds the routed layout, its GDS and the hand-off views in about 15 minutes, and the own
scripts of `make signoff` take about 30 more before the sign-off command's run. The block is one
flat level, so the sign-off timing is the flat timing.

| target (specification) | measured, release 1.3 | source | state |
|---|---|---|---|
| power on the workload at full rate, at most 58 mW | 45.6 mW, of which 31.3 mW macros (25.5 mW of them the specification's macro power) | sign-off power, record run | met |
| FRL throughput at full rate, at least 48.0 Gbps | 48.0 Gbps, the bench's twelve runs with the interrupt's checks | sign-off bench, record run and release run of cc108df | met |
| setup and hold, full, half and shift, SS/TT/FF with 5% OCV | setup +102.2 ps (full, SS), +388.2 ps (half and shift); hold +11.1 ps (worst, FF), +30.3 ps (SS) | sign-off slack, record run | met |
| insertion delay of frl_clk and dp_clk at most 350 ps, mux included | frl 244.6 ps, dp 316.3 ps (full, SS); dp 304.3 ps (half) | scripts/clock_targets.tcl, own scripts on the record layout | met |
| skew at most 80 ps per domain, and per scan domain in shift | core_clk 38.3 ps (SS), frl_clk 14.7 ps, dp_clk 7.4 ps, cfg_clk 6.2 ps (SS) and 5.5 ps (FF) with 685 sinks, the same in shift | scripts/clock_targets.tcl, own scripts on the record layout | met |
| outline 1.6:1, long side east-west, die at most 33,600 um2 | die 225.07 x 140.67 um (1.600:1, 31,661 um2), core 220.75 x 136.35 um | scripts/layout_targets.py | met |
| utilization 54%, spares counted | 54.7% of 30,100 um2 | scripts/layout_targets.py | met |
| SLVT at most 32% of cells | 0.1% | scripts/layout_targets.py | met |
| signals on M1 to M7 | nothing above M7 | sign-off routing | met |
| pin sides and order | frl_rx west and dp_tx east in lane order, the rest north | scripts/layout_targets.py, doc/integration.rst | met |
| static IR drop at most 3% per rail | 1.49% (10.4 mV, VSS), an estimate with the specification's macro power | sign-off ir, record run | met |
| DRC with the kit's deck | 0 markers beyond the 31,544 of 16 rules that stock blocks break, in 69 of 345 windows | sign-off drc, record run | met |
| testbench coverage 90% of lines and branches | 98.7% lines, 97.1% branches | sign-off coverage, record run | met |
| mutants, 26 of 30 and 14 of 20 in control logic | 29 of 30 (one more proved equivalent), 20 of 20 | sign-off mutants, record run | met, one survivor |
| timing models of each mode and corner within 5 ps of flat timing at every port | worst 3.02 ps (shift, SS, scan_in[0]) | make abstract_check | met |
| clock mux pulses at least half the faster tap's period | narrowest core 0.4986 ns, dp 0.7971 ns (SS); 0.4992 and 0.7996 ns (FF), see above | make mux_sdf | missed |
| spare cells, about 1% of the placed cells, a cluster of each kind within about 20 um of every register | 555 (1.02% of 54,519 placed cells), every register within 19.8 um of a spare of each kind, each dp, core, frl and cfg cluster within its leaf reach | scripts/layout_targets.py, make spare_reach | met |
| REVISION reads the base and metal revision | 0x00001300 on the RTL and the routed netlist | tests/regs, make gate_revision | met |

The record run is record 10's: two sign-off runs with --record on the build of commit 94d30e3, one for
the layout, timing, power and decks and one for the bench, coverage and mutants, and the own scripts
of `make signoff` on the same build, which all passed but the clock mux check. The release run of
cc108df measured the same figures. The placed layout has
54,519 cells with the spares and 53,964 without them (scripts/layout_targets.py).

power_mw is the sign-off command's figure for the final netlist with its parasitics on the
workload run at full rate and the typical corner. It holds the cells' Liberty power, the macros'
Liberty power (all of it on their clock pins) and the specification's macro power, which the limits
add to each macro instance (5.0 mW a line buffer bank, 2.0 mW a codeword buffer, 1.5 mW the SDP
ring, 25.5 mW in all). That added share does not follow the clock and cannot be gated. Power and IR
drop are estimates, because the macros' Liberty is typical only.

Closed at release 1.3: its release run (SIGNOFF PASS), the five faults and their tests, the same kind of fault in the other crossings
and links with window tests for each, the crossing waiver's to-lists, the clock mux check at the
requirement's bound, and the documents' eight open behaviours. Open: the clock mux target (above)
and what the list below gives.

## Known weaknesses

- The clock mux target is missed, as given under Status.
- One mutant of the "all" draw survives the testbench, the same kind as in every release since 1.0:
  it leaves out the reset of a dp lane scrambler, seen only in the logic of u_encoder.dp_underflow.
  The encoder sends zeros while unlocked after a dp reset, and the event logic that would carry the
  flag to FLAGS is held in reset by the same reset, so no run shows it at the ports. The testbench is
  held as released, so it stays listed.
- The sign-off's bench is the released testbench with the interrupt's checks applied from
  tests/interrupt/tb.patch (make bench_design), since the released testbench alone takes FLAGS bit
  11 for an unexpected flag.
- eqcheck gives no answer on the synthesized netlist against the RTL since synthesis infers clock
  gates (make equiv_rtl, "no relation between the registers was found"), although small designs
  with the same kinds of gates pass. make equiv therefore proves the placed netlist against the
  synthesized one, and the RTL against the final netlist rests on the sign-off command's rtl and
  equiv checks. The rtl check leaves a few compare points to 20,000 random cycles, and their count
  varies between runs of one layout.
- Synthesis cannot keep its inferred gates apart from the gates of the RTL, so most of its gates stand
  behind an RTL gate, and those registers see two gate delays in their clock path. The encoder's
  assembly entries get no inferred gate, since theirs was the deepest dp_clk branch.
- Several RTL gates open on a condition wider than their group's exact load, where the exact one is
  too deep for a gate's enable: the RS decoder's beat, hold bank and read-out queue, the packer's
  repacker (open for the whole of each line) and line header, and the encoder's assembly entries.
  The registers' own enables still decide, so they save less than they could. The prefetch queue's
  head word loads on the packer's pop, which is too late for a gate, and is left to synthesis.
- The router counts V1 cut spacing markers, pairs of supply cuts beside the flops with an
  asynchronous set or reset, by the stricter V1 rule that the flow adds. The sign-off routing check
  counts none, and the DRC deck's V1.S.4 is among the rules that stock blocks break.
- The window tests of the crossing resets (tests/frl_fifo_reset, dp_fifo_reset, event_sync,
  cfg_xfer_reset, snapshot_reset) emulate a reset that reaches the flops of one end at two edges by
  setting some flops to their reset values after the first edge. They split one end at a time over
  two edges, model no metastable capture and no delay of the data paths, and run at unit level only.
  A bounded model check of the FIFO crossings from release 1.0 (not part of the repository) was not
  repeated on this RTL.
- An event that arrives while the flip of an earlier event of its line is on its way now shares that
  flip, so events of one kind closer together than the round trip may set the flag only once, as the
  interface allows. A flip that a crossing reset clears is sent again, so a flag may also be set
  once more after the reset for an event that the register side had already seen.
- A configuration link can still take the snapshot in flight at the first edge of its reset, and the
  FRL slot queue can hand the RS decoder one beat from before the reset at the first core edge of it
  (both allowed by the specification).
- The placed cell count is 53,964 without the spares (54,519 with them), above the plan's 50,000,
  mostly because the deframer, the FRL receive and the crossings came out of synthesis above their
  estimates.
- Release 1.1's GDS carries the writer's time stamps, so a base rebuilt from it cannot be held to
  sums. Metal-only changes start from release 1.2 or 1.3.
- The metal-only change stage reads the changed layout back from DEF, so properties of the database
  are not carried into it, and with BASE_COMMIT its own scripts and constraints come from the current
  checkout, not from the release.
- Shifting the rate_switch run's wrong-order switch by 0 to 400 ns made the released bench fail at 6
  of 16 offsets on the RTL of releases 1.2 and 1.2.1: the DP receiver model reports lines that differ
  from the ones sent. Either the design or the monitor mishandles the abort after an FRL overflow at
  those phases. It is not fixed and was not repeated on this RTL.
- The DRC runs on a fifth of the die's 10 um windows.

## Building and testing

The required tools are the sign-off command `signoff` (installed on the machine), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Python 3 and GNU make are needed as well.

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, every unit test, the testbench with the interrupt's checks
on the RTL and its failing case on the RTL of release 1.2, the sign-off command's lock, design,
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
| `make change_signoff CHANGE=NAME` | a metal-only change from the base of its release commit: the base rebuilt and held to its sums, the change, its own scripts on the changed layout in four lanes, then its sign-off run (scripts/change_signoff.sh); for clk_switched, at commit 7a47531 |
| `make bench_design`, `make interrupt_bench`, `make interrupt_bench_case` | the testbench with the interrupt's checks (tests/interrupt/tb.patch on a copy) and the design description that names it for the sign-off; all its runs on the RTL; the same on the RTL of release 1.2, which must fail at each interrupt and REVISION check |
| `make metal_bench`, `make metal_unit`, `make metal_bench_case`, `make metal_unit_case` (with CHANGE=NAME) | a change's patched bench and register test on its RTL; the same on the base RTL, where every new check must fail |
| `make metal_paths CHANGE=NAME`, `make metal_release_views CHANGE=NAME` | the worst setup and hold path through every edited net in each mode at SS and FF; the change's LEF and timing models copied to eco/NAME/views |
| `make spare_use_case` | each spare script on a copy with one spare put to use that no list names, which must fail, and with the list |

build/ holds every result; it may be a link to a cache folder outside the checkout.
