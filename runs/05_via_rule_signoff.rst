V1 corner spacing and the whole sign-off from a clean checkout
===============================================================

Record 04 left one rule of the kit's deck open: V1.S.3, 30 nm corner to corner between two V1 cuts
that have no 5 nm M2 end cap. On the layout of run 4 (record 03) the deck found 98 such pairs in
the 72 windows it sampled. Sorted by the cells that hold the two cuts in the GDS, they are of two
kinds, and both have one cut in the power grid:

==============================================  =======  =============  ==============
pair                                            run 4    rule file      and end caps
==============================================  =======  =============  ==============
signal via beside a rail's via stack            47       0              0
a scan flop's own V1 beside a rail's via stack  51       51             0
==============================================  =======  =============  ==============

The grid joins the M1 rails to the M5 straps with stacks whose generated M1-M2 via encloses its
outer cuts by 2 nm of M2, and the deck counts an end cap only beyond 5 nm. The router's vias have no
end cap either, and the technology LEF asks only 18 nm between V1 cuts, so neither the router nor
its checker saw the rule. Two changes fix it:

* Every layout stage reads ``flow/rules/v1_spacing.lef`` beside the technology LEF. It keeps V1 cuts
  of different nets 30 nm apart in every direction (18 nm within a net). This is stricter than the
  deck for cuts in line, and the router met it with no new violation.
* After the grid is built, the M1-M2 vias of the grid get M2 7 nm past their outer cuts
  (``PDN_V1_M2_END_CAP``), so that their cuts count as end-capped. SDFHx1's own cuts sit 27 nm
  from the rail's, which passes the 27 nm of V1.S.4 against a capped cut.

The rule file alone took the markers from 98 to 51 (the flop pairs remained); with the end caps the
deck found none, in the default windows and in the 72 windows of ``--seed 7``. The router's checker,
holding the stricter rule, reports eight V1 pairs beside the three DFFASRHQNx1 reset synchronizer
cells of the core and dp resets: a cell's own cut and a grid cut, 27.0 to 29.5 nm apart. With the
grid cut capped, the deck's rule for such a pair is V1.S.4 (27 nm), which they meet; whether the
sampled windows held them was not looked up. Timing did
not move (core_clk +107.9 ps and hold +7.4 ps at the final stage, against +108.5 and +7.5 ps).

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean checkout of commit 8620750 with an
empty HOME. It rebuilt the layout to GDS and the views (212 s), passed every own script (targets
and their failing cases, the scan shift through all eight chains and its broken-chain case, the
four-state simulation of the RTL and the routed netlist and its cut-reset case), and ran
``signoff run signoff/rajang_pcon.toml -j 8 --record`` in 57 minutes (76 minutes in all):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 3279 s
           note: 33464 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3427 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rajang_pcon:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rajang_pcon (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every check ran and passed, in all three modes at SS, TT and FF. The record check failed only because
the pending row that waited for the first record was still there. The figures it wrote are
committed as runs/signoff.csv, and the row is gone.

====================================  ==========================  ==========================
figure (sign-off)                     record 04 (run 3)           this run (run 4 layout)
====================================  ==========================  ==========================
setup slack, full (SS)                +115.2 ps                   +115.3 ps
setup slack, half and shift (SS)      +415.4 ps                   +409.1 ps
hold slack, worst (FF)                +6.9 ps                     +7.4 ps
clock latency, worst domain           314 ps                      304 ps (core_clk, SS)
clock skew, worst domain              21 ps                       29 ps
power, workload at full rate          68.4 mW                     68.3 mW (45.3 mW macros)
static IR drop                        2.32%                       2.33% (16.3 mV)
placed cells, cell area               64,681, 10,358 um2          64,651, 10,348 um2
die                                   230.04 x 145.80 um          231.61 x 144.72 um (1.600:1)
core, utilization                     225.72 x 141.48 um, 53.8%   227.29 x 140.40 um, 53.8%
DRC markers judged                    105 (V1.S.3)                0
coverage, lines and branches          98.8%, 98.2%                98.8%, 98.3%
mutants, all and control              27 of 30, 17 of 20          27 of 30, 17 of 20
====================================  ==========================  ==========================

Power and IR drop stay estimates, because the macros' Liberty is typical only and their power is the
specification's figure. The DRC ran on a fifth of the die's 10 um windows, as it does for every die
of this size. The mutant bars pass, but six mutants survive (three of each draw). They are listed in
the README and want better tests.

Sign-off pass
-------------

With the pending row removed, ``make signoff`` ran again from a clean checkout of commit ef138b4
with an empty HOME, in 75 minutes. Every own script passed, and the sign-off command passed every
check, the record among them (the figures are those of runs/signoff.csv, unchanged):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1918 s
   PASS  clocks       36 of 36 items passed, 3344 s
   PASS  drc          3 of 3 items passed, 3221 s
   PASS  mutants      2 of 2 items passed, 3385 s
   PASS  rtl          7 of 7 items passed, 3424 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rajang_pcon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The testbench of commit 24cf78f adds four runs after that pass, and its design, bench, coverage and
mutant checks were run on their own (28 of 30 and 20 of 20 mutants caught, bench 7.2 s). The
layout and every other check are unchanged by it.
