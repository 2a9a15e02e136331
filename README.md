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

Release 1.0 is commit 52d5b94, signed off: `make signoff SIGNOFF_FLAGS="-j 12 --release"` from a
clean checkout of it, with an empty HOME, rebuilt the layout to GDS and the views, passed every own
script, and ended with SIGNOFF PASS under the release bars (30 checks passed in full, half and shift
at SS, TT and FF, the die area goal, the committed views and the record among them; 98 minutes;
record 06 in runs/). runs/signoff.csv comes from a record run of the sign-off command on a
clean-checkout build of commit fb5b480, whose RTL, constraints, flow and views 52d5b94 keeps.
The outline is frozen at the figures of RTL freeze, and the RTL changed after freeze only for the
crossing resets and the clock mux (record 06 gives the reasons). The flow builds the routed layout, its GDS and the hand-off views in
about 20 minutes, and the own scripts of `make signoff` take about 20 more before the sign-off
command's run. The block is one flat level, so the sign-off timing is the flat timing.

| target (specification) | measured | source | state |
|---|---|---|---|
| FRL throughput at full rate, at least 48.0 Gbps | 48.0 Gbps | testbench workload run, sign-off bench | met |
| setup and hold, full, half and shift, SS/TT/FF with 5% OCV | setup +95.1 ps (full, SS), +364.9 ps (half), +364.9 ps (shift); hold +6.6 ps (worst, FF) | sign-off slack, record 06 | met |
| insertion delay of frl_clk and dp_clk at most 350 ps, mux included | frl 220.8 ps, dp 273.2 ps (full, SS); dp 260.7 ps (half) | scripts/clock_targets.tcl, record 06 layout | met |
| skew at most 80 ps per domain, and per scan domain in shift | at most 24.0 ps (core_clk, scan_core_clk), frl_clk 15.9 ps | scripts/clock_targets.tcl, record 06 layout | met |
| outline 1.6:1, long side east-west, die at most 33,600 um2 | die 231.61 x 144.72 um (1.600:1, 33,518 um2), core 227.29 x 140.40 um | scripts/layout_targets.py, sign-off goals | met |
| utilization 54% | 53.7% of 31,911 um2 | scripts/layout_targets.py, sign-off | met |
| SLVT at most 32% of cells | 0.2% (148 of 63,417) | scripts/layout_targets.py | met |
| signals on M1 to M7 | M2 to M7 used, nothing above M7 | sign-off routing | met |
| pin sides and order | frl_rx west and dp_tx east in lane order, the rest north | scripts/layout_targets.py, doc/integration.rst | met |
| static IR drop at most 3% per rail | 2.29% (16.0 mV), an estimate with the specification's macro power | sign-off ir, record 06 | met |
| DRC with the kit's deck | 0 markers beyond the 32,497 of rules that stock blocks break, in 72 of 360 windows | sign-off drc, record 06 | met |
| testbench coverage 90% of lines and branches | 98.8% lines, 98.3% branches | sign-off coverage, record 06 | met |
| mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off mutants, record 06 | met, two survivors |
| timing models of each mode and corner within 5 ps of flat timing at every port | worst 2.94 ps (shift, SS, scan_in[6]) | make abstract_check, record 06 | met |
| clock mux pulses at least half the faster tap's period (less 10 ps) | core 0.4987 ns, dp 0.7987 ns (narrowest over SS and FF) | make mux_sdf, record 06 | met |

Power at full rate with the workload is 68.4 mW, of which 45.3 mW are the macros' (an estimate, because
the macros' Liberty is typical only). Closed at this commit: the locked outline, the crossing resets
and reset_bounce run, the token clock mux and its check with the layout's delays, every mode in the
flow, the worst paths on record, the views of every mode and corner with their check, and the
integration notes. Open: what the list below gives.

## Known weaknesses

- Two mutants of the "all" draw survive the testbench. One leaves out the reset of a dp lane
  scrambler, seen only in the logic of u_encoder.dp_underflow: the encoder sends zeros while
  unlocked after a dp reset, and the event logic that would carry the flag to FLAGS is held in
  reset by the same reset, so no run shows it at the ports. The other stops a deframer staging
  entry taking a second word: islands are stored eight words at a time from a multiple of eight, so
  a second word never lands on that entry. Both were tried and no test sees them; they stay listed.
  Four runs (lane_lead, overload, underflow, mtp_counter) were added for the other four survivors
  of record 05, and catch them.
- Each crossing and register link is reset from both of its domains' pins. A bounded model check
  of the FIFO crossings (scratch harness, not part of the repository) passed 54 to 55 steps for
  safety and 50 to 51 for liveness with free clocks and pins; it is not a proof, and the links were
  not modelled. The directed run reset_bounce passes, but it passed on the earlier handshake too,
  whose double-reset fault only that model check showed, so the run alone would not catch a
  regression of this kind.
- A crossing reset asserts at once, while the logic that only its domain's own reset clears (the FRL
  slot queue, the register block's flags) may still run, so for one cycle that logic can take a
  pointer or flag on its way to the reset value. This was found by reading the RTL and is neither
  modelled nor tested.
- The clock mux check with the layout's delays allows 10 ps below half the faster tap's period,
  because the buffers' rise and fall delays already give about 2.5 ps of duty-cycle distortion on a
  steady clock. Pulses narrower than a cell's delay are filtered by the simulator.
- In shift, the flow's timer leaves registers behind clock gates whose scan enable is held at 1
  untimed; sign-off times them, and the model check and clock targets free scan_en for that reason.
- The placed cell count is about 64,700, above the plan's 50,000, mostly in the deframer and the
  crossings.
- The DRC runs on a fifth of the die's 10 um windows. Two draws of windows (the default and seed 7)
  found nothing beyond the stock rules.

## Building and testing

The required tools are the sign-off command `signoff` (installed on the machine), and the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Python 3 and GNU make are needed as well.

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, every unit test, the sign-off command's lock, design,
testbench, coverage and mutant checks, the flow through placement, the floorplan check and its failing
case, the equivalence check of the placed netlist and its failing case, and the sign-off
command's early check of the placed design in all three modes. Single steps:

| command | what it does |
|---|---|
| `make unit` | unit tests under tests/ |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stage by stage, into build/STAGE/ |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make scan_shift`, `make scan_case` | scan shift through every chain; the same on a copy with one chain broken, which must fail |
| `make xprop`, `make xprop_case` | four-state reset simulation of the RTL and netlist; the same on a netlist copy whose dp reset input is cut, which must fail |
| `make early` | sign-off's early check of the placed design |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | the rest of the flow, to GDS and the hand-off views |
| `make abstract_check`, `make abstract_check_case` | each mode's timing model at each corner held to the flat timing of the routed block, port by port; the full-rate model under the half-rate budgets, which must fail |
| `make targets`, `make targets_cases` | the targets sign-off does not measure, and their failing cases |
| `make gate_bench`, `make gate_case` | the top-level testbench (reset_bounce, rate_switch) on the routed netlist; the same on a copy whose dp reset is cut, which must fail |
| `make mux_sdf`, `make mux_sdf_case` | both clock muxes of the routed netlist with the layout's delays at SS and FF, selects switched and reversed at random phase; the same without the token interlock and without delays, which must fail |
| `make worst_paths` | the five worst setup paths at SS in full and half and the five worst hold paths at FF, for the run records |
| `make floorplan_picture`, `make clock_insertion` | the README's floorplan picture; the clock insertion of frl_clk and dp_clk per mode and corner |
| `make signoff` | the layout to GDS and the views, every own script in four lanes side by side, then the whole sign-off run |

build/ holds every result; it may be a link to a cache folder outside the checkout.
