First full-size synthesis and placement
=======================================

The first run took the whole RTL through synthesis, floorplan with the scan swap, power grid and
timing-driven placement with the eight chains stitched (``make place``). Synthesis read the LVT,
RVT and SLVT libraries in that order, LVT first as the base threshold voltage.

It placed 59,123 cells at 54.3% of a 222.43 x 139.32 um core, and every clock group met setup
at SS with 5% OCV and the locked uncertainties on ideal clocks (core_clk +97 ps). But synthesis
had taken RVT for about 96% of the cells wherever slack allowed, which is not what the plan means
by an LVT base for the core logic (review finding DR8). RVT was therefore barred from synthesis and repair (it is still read,
because the port drivers of the constraints are RVT buffers) for the second run.

==========================  ===================  ===================
placement at SS, ideal      LVT, RVT and SLVT    LVT and SLVT
clocks                      (RVT 96% of cells)   (RVT barred)
==========================  ===================  ===================
synthesized cells           55,003               55,307
placed cells                59,123               58,020
core_clk WNS                +97.2 ps             +97.9 ps
dp_clk WNS                  +635.8 ps            +612.4 ps
frl_clk WNS                 +840.5 ps            +1,087.0 ps
SLVT share                  0.6%                 0.2%
utilization                 54.3%                53.9%
==========================  ===================  ===================

TNS was 0 in every group in both runs. The worst core_clk path was the packer's allocation
(``u_packer/u_alloc``, 22 levels with two adder chains), limited by logic rather than wires, so
the RTL was left alone. The placed count of 58,000 is above the plan's 50,000 (see the RS_PARALLEL
record). The first run used the working tree before commit 7ccdee0, and the second the flow of
7ccdee0 with the deframer's RTL as it then stood in the working tree. The placed figures of the
current design come from every CI run (``make place``).
