# Rajang-PCON

Rajang-PCON is the HDMI 2.1 FRL to DisplayPort 2.1 converter core of a standalone converter chip.
It takes four Fixed Rate Link lanes from the HDMI receive PHY, corrects them with the Reed-Solomon
code, rebuilds the source's video timing, and sends video, audio and InfoFrames as a 128b/132b
multi-stream transport stream on four DisplayPort lanes. It is one flat ASAP7 block,
`rajang_pcon`, with seven SRAM macros, and one layout runs two rates: 12 Gbps FRL into UHBR20
with a 1.0 GHz core, and 6 Gbps FRL into UHBR10 with every functional clock halved. Scan shift is
the third mode.

![routed layout](runs/rajang_pcon.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL is complete at full size and frozen at commit e7f1286, the
testbench passes on it, and the flow builds the routed layout, its GDS and the hand-off views in
about two minutes. The first whole sign-off run (record 04 in runs/) passed 25 checks, among them
timing in all three modes at SS, TT and FF, routing, LVS, crossings, IR drop and every function
check. It failed the kit's DRC deck on one via spacing rule (105 markers) and had no recorded figures
yet; both stand in [signoff/pending](signoff/pending). Its equiv and rtl failures were the missing
scan entry of the configuration, and passed on the same layout once it was added. Figures below are
from the layout of commit f767af8 (run 3 of record 03, sign-off in record 04).

| target (specification) | measured | source | state |
|---|---|---|---|
| FRL throughput at full rate, at least 48.0 Gbps | 48.0 Gbps | testbench workload run, sign-off bench | met |
| setup and hold, full, half and shift, SS/TT/FF with 5% OCV | setup +115 ps (core_clk, SS), hold +6.9 ps (FF) | sign-off slack, record 04 | met |
| insertion delay of frl_clk and dp_clk at most 350 ps, mux included | frl 213 ps, dp 255 ps (full, SS); dp 249 ps (half) | scripts/clock_targets.tcl | met |
| skew at most 80 ps per domain | at most 25 ps (core_clk), 17 ps (frl_clk) | scripts/clock_targets.tcl | met |
| outline 1.6:1, long side east-west | core 225.72 x 141.48 um (1.595:1), die 230.04 x 145.80 um | scripts/layout_targets.py | met |
| utilization 54% | 53.8% of 31,935 um2 | scripts/layout_targets.py | met |
| SLVT at most 32% of cells | 0.3% (203 of 64,518) | scripts/layout_targets.py | met |
| signals on M1 to M7 | M7 top layer | sign-off routing | met |
| pin sides | frl_rx west, dp_tx east, the rest north | scripts/layout_targets.py | met |
| static IR drop at most 3% per rail | 2.32% (16.2 mV), an estimate with the specification's macro power | sign-off ir, record 04 | met |
| DRC with the kit's deck | 105 markers of V1.S.3 | sign-off drc, record 04 | open |
| testbench coverage 90% of lines and branches | 98.8% lines, 98.2% branches | sign-off coverage | met |
| mutants 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | sign-off mutants | met |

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
| `make targets`, `make targets_cases` | the targets sign-off does not measure, and their failing cases |
| `make signoff` | the layout to GDS, every own script, then the whole sign-off run |

build/ holds every result; it may be a link to a cache folder outside the checkout.
