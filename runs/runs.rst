Runs
====

One row for each run that decided something. WNS and TNS are core_clk setup at SS in full mode, the
worst group in every run; hold is the worst group at FF (shift included once sign-off timed it).
"flow" figures come from the flow's own reports on extracted wires, "sign-off" figures from
``signoff run`` with its own extraction. Overflow is global-routing overflow, DRC the router's
violations after detailed routing. The record of each run is the file named in the first column.

=====================================  ================  ===========  ==================  ======  ==================  ========  ====  ====================
record, run                            commit            stage        WNS (ps)            TNS     hold (ps)           overflow  DRC   cells, utilization
=====================================  ================  ===========  ==================  ======  ==================  ========  ====  ====================
01_first_placement, LVT/RVT/SLVT       before 7ccdee0    placement    +97.2 flow          0       not timed           n/a       n/a   59,123, 54.3%
01_first_placement, RVT barred         7ccdee0           placement    +97.9 flow          0       not timed           n/a       n/a   58,020, 53.9%
02_rs_parallel, P = 6, 8, 12           93f30c4           synthesis    not timed           n/a     n/a                 n/a       n/a   54,828 to 55,217
03_clock_tree_route, run 1             before f767af8    GDS          +132.6 / +142.7     0       +11.4 / -20.7       0         0     67,451, 56.2%
03_clock_tree_route, run 2             before f767af8    GDS          +166.9 / +172.9     0       +7.3 / -9.1         0         0     64,518, 53.8%
03_clock_tree_route, run 3             f767af8           GDS          +110.4 / +116.8     0       +7.3 / +6.8         0         0     64,613, 53.8%
04_first_signoff                       f767af8           sign-off     +115.2 sign-off     0       +6.9 sign-off       0         0     64,681, 53.8%
03_clock_tree_route, run 4             before 3ea140b    GDS          +108.5 / +115.9     0       +7.5 / +7.4         0         0     64,600, 53.9%
05_via_rule_signoff, rule and caps     3ea140b           GDS          +107.9 flow         0       +7.4 flow           0         8     64,651, 53.8%
05_via_rule_signoff, whole sign-off    8620750           sign-off     +115.3 sign-off     0       +7.4 sign-off       0         0     64,651, 53.8%
05_via_rule_signoff, SIGNOFF PASS      ef138b4           sign-off     +115.3 sign-off     0       +7.4 sign-off       0         0     64,651, 53.8%
06_closure_release, every mode         4a91b85           GDS          +95.9 flow          0       +6.9 flow           0         -     64,517, 53.8%
06_closure_release, release 1.0        fb5b480           GDS          +87.9 flow          0       +7.5 flow           0         3     63,502, 53.7%
06_closure_release, record run         fb5b480           sign-off     +95.1 sign-off      0       +6.6 sign-off       0         0     63,502, 53.7%
06_closure_release, SIGNOFF PASS       52d5b94           sign-off     +95.1 sign-off      0       +6.6 sign-off       0         0     63,502, 53.7%
07_power_release, first gated layout   before 1d22bf4    sign-off     +127.8 sign-off     0       +7.2 sign-off       0         18    53,051, 54.2%
07_power_release, record run           a196f04           sign-off     +91.4 sign-off      0       +10.2 sign-off      0         20    53,418, 54.2%
07_power_release, SIGNOFF PASS         1b9c29f           sign-off     +91.4 sign-off      0       +10.2 sign-off      0         0     53,418, 54.2%
08_metal_base_release, record run      f27fdcd           sign-off     +57.6 sign-off      0       +8.1 sign-off       0         13    53,350, 54.4%
08_metal_base_release, rehearsal       f27fdcd           sign-off     +57.6 sign-off      0       +8.1 sign-off       0         13    53,350, 54.4%
08_metal_base_release, SIGNOFF PASS    20309a5           sign-off     +57.6 sign-off      0       +8.1 sign-off       0         13    53,350, 54.4%
09_clk_switched_release, record run    7df1840           sign-off     +57.5 sign-off      0       +8.1 sign-off       0         13    53,350, 54.4%
09_clk_switched_release, release run   7a47531           sign-off     +57.5 sign-off      0       +8.1 sign-off       0         13    53,350, 54.4%
10_release_1_3, record run             94d30e3           sign-off     +102.2 sign-off     0       +11.1 sign-off      0         14    54,519, 54.7%
10_release_1_3, SIGNOFF PASS           cc108df           sign-off     +102.2 sign-off     0       +11.1 sign-off      0         14    54,519, 54.7%
=====================================  ================  ===========  ==================  ======  ==================  ========  ====  ====================

The first gated layout of record 07 was built before commit 1d22bf4, at an ECO hold margin of 5 ps.
The rehearsal of record 08 is metal revision 1 on a scratch copy of the record layout; its figures
are the change's own sign-off.
The record run of record 09 is release 1.2.1, metal revision 1 of base 1.2, judged by its own
configuration; its 23 used spares are counted in the cells. Its release run passed 30 checks and
failed the rtl check, which passed when run again alone on the same checkout (record 09).
The record run of record 10 is release 1.3, a new base; its sign-off figures come from two runs with
--record on one build (record 10).
The first run of record 06 is the RTL of record 05 with the flow timing every mode; the router's
count of that run was not kept. From record 06 on, the flow times every mode, and its worst setup
at SS and hold at SS and FF are given for each mode. The hold figures at FF include the scan inputs, which the sign-off times in
every mode.

===================================  ========  ==========  ==========  ==========  ==========  ==========  ==========
record, run                          commit    full setup  half setup  shift       hold SS     hold FF     hold FF
                                               SS (ps)     SS (ps)     setup SS    worst       full, half  shift
===================================  ========  ==========  ==========  ==========  ==========  ==========  ==========
06_closure_release, every mode       4a91b85   +95.9       +392.0      +392.0      +24.9       +6.9        +6.9
06_closure_release, release 1.0      fb5b480   +87.9       +341.5      +341.5      +25.0       +7.5        +7.5
06_closure_release, record run       fb5b480   +95.1       +364.9      +364.9      +24.3       +7.0        +6.6
07_power_release, first gated        -         +127.8      +402.5      +402.5      +21.5       +7.2        +7.2
07_power_release, record run         a196f04   +91.4       +378.0      +378.0      +33.0       +10.2       +10.2
07_power_release, SIGNOFF PASS       1b9c29f   +91.4       +378.0      +378.0      +33.0       +10.2       +10.2
08_metal_base_release, record run    f27fdcd   +57.6       +372.2      +372.2      +26.7       +8.1        +8.1
08_metal_base_release, SIGNOFF PASS  20309a5   +57.6       +372.2      +372.2      +26.7       +8.1        +8.1
10_release_1_3, record run           94d30e3   +102.2      +388.2      +388.2      +30.3       +11.1       +11.1
10_release_1_3, SIGNOFF PASS         cc108df   +102.2      +388.2      +388.2      +30.3       +11.1       +11.1
===================================  ========  ==========  ==========  ==========  ==========  ==========  ==========

In the GDS rows the WNS and hold figures are "flow / sign-off". Global routing left 13 to 17 gcell
edges one track over the adjusted capacity, all with free tracks beside them, which the router
resolved (overflow 0 after detailed routing). The router's 8 in record 05 are pairs of V1 cuts that
its stricter V1 rule counts beside three reset synchronizer cells, and sign-off's routing check
counts 0; the router's 3 in record 06, 18 and 20 in record 07 and 13 in record 08 are of the same kind,
and sign-off's routing check passed.

The routed layout of record 08, with the routing layers M2 to M7 in their own colours, is drawn from
the GDS by ``make picture`` (scripts/picture.py). The floorplan picture at the top of the README comes
from the same layout's DEF through ``make floorplan_picture`` (scripts/floorplan_picture.py).

.. image:: rajang_pcon.png
   :alt: routed layout of record 08
