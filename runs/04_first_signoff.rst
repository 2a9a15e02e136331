First whole sign-off run
========================

``signoff run signoff/rajang_pcon.toml -j 8`` ran on run 3 of the routed layouts (record 03),
built by the flow of commit f767af8 from the RTL of e7f1286, in all three modes at SS, TT and FF.
It took 62 minutes on a machine shared with other runs. 25 checks passed and four failed:

.. code-block:: text

   FAIL  equiv        fail registers: 14721 of 14817 registers' next states differ from the synthesised netlist
   FAIL  rtl          fail outputs: 8 of 171 outputs differ from the RTL: scan_out[0], scan_out[1], ...
   FAIL  drc          fail rule/V1.S.3: 105 of 'Min. corner-to-corner spacing between two V1 instances' ...
   ERROR record       runs/signoff.csv has no row for rajang_pcon: run once with --record, and commit it
   SIGNOFF FAIL rajang_pcon (not signed off): 25 passed; failed: equiv, rtl, drc, record

equiv and rtl compared the scan netlist with scan_en free, because the configuration did not yet say
that the flow inserts the scan flops and chains. With an ``[[inserted]]`` entry that holds scan_en
and test_mode at 0 and takes the scan ports out of the comparison, a second run of equiv, rtl and
gatesim on the same layout passed all three (equiv 60 s, rtl 392 s, where 18 of 45,423 points rest on
20,000 random cycles in the deframer's packet walk and line tracking).

The DRC fault is real: 105 pairs of V1 cuts stand closer than 30 nm corner to corner without an M2
end cap, in the 72 of 360 windows that the deck sampled. The router's own checker and sign-off's
routing check find no violation, so the rule is one that only the kit's deck holds. It stays in
signoff/pending until the flow fixes it. The record check needs a first whole run with ``--record``.

=====================================  ==============================
figure (sign-off)                      value
=====================================  ==============================
setup slack, worst (full, SS)          +115.2 ps
setup slack, half and shift (SS)       +415.4 ps
hold slack, worst (all modes, FF)      +6.9 ps
clock latency, worst domain            314 ps
clock skew, worst domain               21 ps
power, workload at full rate           68.4 mW (45.3 mW macros)
static IR drop                         16.2 mV, 2.32% (limit 3%)
placed cells                           64,681
cell area, macros                      10,358 um2, 6,691 um2
core                                   225.72 x 141.48 um, 53.8%
router violations                      0
DRC markers judged                     105 (V1.S.3)
=====================================  ==============================

Power and IR drop are estimates, because the macros' power is the specification's figure and their
Liberty is typical only. The IR drop is fed over the block's seven M8 pin shapes of each supply,
which is the block's own share of the budget. The 33,379 markers in 16 rules that stock blocks of the
kit also break were not judged. Every other check passed: lock, design, bench, coverage (98.8% of
lines, 98.2% of branches), mutants (27 of 30, 17 of 20 in control logic), gatesim, size, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals.
