Clock tree, routing and the first layouts to GDS
================================================

The flow now runs from placement through the clock tree (``make cts``), routing (``make route``), a
scripted ECO on the routed database (``make eco``) and fill to the final database, DEF and GDS
(``make final``). The stages from the tree on time SS and FF as two corners and repair setup and
hold at both. ``make views`` writes the hand-off views, ``make targets`` measures what sign-off does
not, and each stage takes 10 to 40 s on 8 threads (2 to 3 minutes from synthesis to GDS). Every
change was judged on the tree or the global route, and timing was checked with ``signoff run --only
slack,electrical,clocks`` after each routed layout.

Clock tree
----------

Four faults showed on the first trees, all with placement estimates.

The tap clocks stopped at the glitch-free mux output, where core_clk and dp_clk are generated. The
timer then found no path from the masters to the generated clocks (STA-1062) and dropped the mux
from their latency, about 110 ps on dp_clk. The stop now sits at the scan clock mux output behind
it, and the taps still reach only the mux's own flops.

The tree builder copied the scan clock muxes to build behind the generated clocks. In shift the
scan clocks are generated at the original mux alone, so 141 of 1,133 dp registers had scan_dp_clk
and the rest scan_clk. With the muxes held it built no core or dp tree at all. The stage now puts
core_clk and dp_clk at the scan mux outputs while the trees are built and reads the constraints
again afterwards.

The frl scan mux had been placed beside the scan_clk pin at x = 113 um, while the frl registers span
2 to 158 um, and frl_clk reached 339 to 350 ps of insertion. Every clock mux is now fixed at the mean
of its domain's registers before timing-driven placement, with the tap pins above it.

The SRAM clock pins, hung on the nearest leaf driver of the core tree, got stubs of up to 74 um and
arrived 120 ps late (setup -119 ps at bank 3). Each is now joined to the leaf whose nearest pin is 2
to 4 um from it.

================================  ===================  =================
placement estimates, SS           first tree           fixed
================================  ===================  =================
frl_clk insertion delay           339 ps               259 ps
dp_clk insertion delay            (mux left out)       318 ps
core_clk skew                     157 ps               39 ps
================================  ===================  =================

Routed layouts
--------------

The first routed layout passed clocks and setup but failed hold in shift by 20 ps on 149 frl_rx
inputs, whose least input delay is 0 ps in shift and 50 ps in full, and the port buffer check on
the eight scan outputs, which buffer_ports leaves out because case analysis holds them. The flow now
repairs hold against the 0 ps of shift and buffers the scan outputs. The second layout then missed
hold in shift by 9 ps from scan_in to the first flop of two chains, a path that only shift times;
each chain head now has a delay cell. A hold margin of 15 ps at the tree had doubled the hold cells
(8,500, of which 7,700 on scan links) against 8 ps, since flow and sign-off agree to 1 ps on hold
at FF, and the outline grows with the tree and hold cells (PLACE_AREA_GROWTH 1.09) so that the
routed design stays at 54%.

Figures of the flow are on extracted wires after the ECO; sign-off's are its own extraction. WNS is
core_clk setup at SS in full, the worst of all groups; hold is the worst of all groups at FF.

===  ====================================  ========  ========  ========  ========  ======  =====  ===
run  change                                WNS (ps)  sign-off  hold      sign-off  cells   util   DRC
===  ====================================  ========  ========  ========  ========  ======  =====  ===
1    first route, hold margin 15 ps        +132.6    +142.7    +11.4     -20.7     67,451  56.2%  0
2    shift hold budget, scan_out buffers,  +166.9    +172.9    +7.3      -9.1      64,518  53.8%  0
     hold margin 8 ps, growth 1.09
3    delay cell at each chain head         +110.4    +115.2    +7.3      +6.9      64,613  53.8%  0
4    die, not core, at 1.6:1               +108.5    +115.9    +7.5      +7.4      64,600  53.9%  0
===  ====================================  ========  ========  ========  ========  ======  =====  ===

The outline had been sized as a core of 1.6:1, which the 2.16 um margins made a die of 1.578:1; run 4
sizes the die instead (231.61 x 144.72 um, core 227.29 x 140.40 um). TNS is 0 in every group and run.
Global routing leaves 13 to 17 gcell edges (47 in run 4, at the mouths of the bank channels) one
track over the capacity that it keeps in hand, all with free tracks, and detailed routing ends with
no violation. Runs 3 and 4 pass slack, electrical and clocks. On run 4 with its extracted
parasitics, frl_clk reaches its registers in at most 218 ps and dp_clk in 247 ps at SS in full, 242
ps in half (limit 350), and the skew is at most 31 ps in any domain or scan domain.

Not run here: the rest of sign-off (routing, antenna, grid, IR drop, DRC, LVS and the others) and
the equivalence of the routed netlist.
