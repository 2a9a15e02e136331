=========================
Rajang-PCON design review
=========================

Before design work the plan was given, with the requirements, to reviewers who had no part in it.
They worked concrete cases through it and recomputed its budgets, and reported only faults they could
show with a failing case. Findings DR1 to DR14 came from that review. A second review of the plan
later worked four more cases, R2-1 to R2-4, all of which held for the plan as it then stood. The plan
for power recovery in release 1.1 was reviewed the same way, and its four findings are PR1 to PR4.
The plan for the base of metal-only changes in release 1.2 gave ER1 to ER5, and the plan for the
first functional metal-only change, release 1.2.1, gave MC1 to MC5.
Every fix below except that of MC1 is in the specification, and each row names the test or run
that covers it. MC1 concerns only the net edits of release 1.2.1, and its record (record 09)
describes the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The packer made one word every core cycle while the encoder takes 0.606 words per ns. The
       8-entry DP crossing overflowed about 20 core cycles after start, and fill blocks from the
       encoder broke the MTP frame.
     - serious
     - Slot decisions only with a credit from the synchronized read pointer. DP crossing of 16
       entries. The encoder owns the MTP frame and sends a stuff word and a sticky underflow flag
       when the crossing is empty, never an extra block.
     - test=workload, test=half
   * - DR2
     - A data island of up to 10 packets arrives at two words per cycle, and one 32-bit port must
       also feed the secondary-data slots. 35 to 45 words were left unwritten.
     - serious
     - A 32-word staging FIFO in flops ahead of the 256x32, ECC bytes dropped, deframer writes
       first, whole packets read into registers before their first slot, islands limited to 8
       packets.
     - test=islands
   * - DR3
     - The core switched to half rate while FRL still ran at 12 Gbps filled the FRL crossing in about
       90 ns, and nothing realigned the stream. A long dp reset backed the pacer up into the FRL
       crossing.
     - serious
     - A fixed rate-switch order, sticky crossing flags, resync at the next superblock after an
       overflow, and whole lines discarded while the DP side is blocked.
     - test=rate_switch, test=resets
   * - DR4
     - At half rate a core reset cleared the FRL crossing's read side 15 ns before the frl side
       cleared its write pointer, so the core read 15 entries of an 8-entry FIFO. A pulse shorter
       than a frl_clk period was never seen by the frl side.
     - serious
     - A reset handshake on each crossing. Each side stays blocked until it has seen the other side
       clear its pointer.
     - test=resets
   * - DR5
     - The configuration toggle and the destination's copy both reset to 0, so whether a core reset
       reloaded the configuration depended on whether the write count was odd.
     - serious
     - Each group is sent again whenever either end of its link leaves reset, and a cfg reset sends
       the defaults. Waiting for a transfer in flight was later replaced (R2-1).
     - test=resets, tests/regs
   * - DR6
     - In shift the taps were undefined, so the muxes' flops had no clock. In full and half the scan
       ports had no delay and the scan inputs reached flops unconstrained.
     - serious
     - The four taps are defined in every mode and the mux flops are not scanned. A generated clock
       at each scan clock mux, and scan_in and scan_out gated by test_mode.
     - sign-off early and full runs in all three modes, scan shift simulation
   * - DR7
     - RVT muxes (156 ps) and a tree to 1,100 dp registers reached 347.5 ps of the 350 ps insertion
       budget, and 1,500 registers 359 ps.
     - serious
     - LVT muxes and frl and dp trees (266 ps in the same case). The dp mux sits at the middle of the
       dp registers with the dp tap pins above it.
     - ``make targets`` (scripts/clock_targets.tcl) on the routed database in full and half: frl_clk
       213 ps, dp_clk 255 ps at SS (record 03)
   * - DR8
     - After uncertainty, OCV and the scan flop, a 1.0 ns stage keeps 710 to 780 ps at SS, which is
       about 16 RVT levels and not the plan's 25.
     - serious
     - LVT as base threshold voltage, SLVT only where needed within 32%. Stages within 18 NAND-class
       or 12 XOR levels, the pacer loop with parallel candidates, the RS evaluation cone pipelined.
     - placed timing at SS within 5% of the period, SLVT count at each synthesis
   * - DR9
     - Clock trees, hold at the 740 macro inputs and scan hold add 5,000 to 7,000 cells, so an
       outline sized from synthesis lands near 60%. The south macro row needs 196 um.
     - moderate
     - The logic aims at about 44,000 cells, the outline is sized from the placed area after the
       clock tree and hold repair, and the floorplan checks the macro row's width.
     - ``make targets`` (scripts/layout_targets.py) on the routed database, 53.8%, and the cell count
       by unit at each synthesis and placement (records 01, 02)
   * - DR10
     - At RS_PARALLEL = 6 the codeword buffer deadline leaves 21 cycles for four key-equation
       solutions of about 5 cycles each, and a read-out at a fixed lag overtakes the search.
     - moderate
     - The read-out is paced by the search position, the solver takes one codeword per cycle, and
       the bound L + ceil(1020 / P) <= 191 is shown for P = 6 to 12.
     - tests/rs_dec at P = 6, 8 and 12
   * - DR11
     - Counting only the characters of character blocks, a correct design reads 47.9 Gbps.
     - moderate
     - The figure counts all 2,044 characters of each superblock delivered in full.
     - test=workload, against the goal of 48.0
   * - DR12
     - At a line start, reads issued two cycles ahead of need returned the previous line's pixels.
     - moderate
     - The prefetcher reads only written words, the pacer decides on words already in the prefetch
       queue, and the write-to-read latency is stated.
     - test=workload, test=half (first words of every line)
   * - DR13
     - A select rising at 0.05 ns and falling at 2.7 ns gave a 0.1 ns low pulse at the clock mux
       output.
     - moderate
     - The two sides pass a token through two-flop synchronizers, and only its holder may open its
       gate; the mux is also simulated on the routed netlist with the layout's delays (make mux_sdf).
     - tests/clk_mux
   * - DR14
     - A new slot range taken over in the middle of an MTP made the sink drop the words in the new
       slots.
     - moderate
     - Range and X.Y are double-buffered and applied at an MTP boundary after a trigger, with an
       applied status.
     - test=alloc
   * - R2-1
     - With no HDMI source frl_clk is stopped, so the defaults' transfer to the frl domain never
       completes. A later write that waits for it never gets its acknowledge, and the port hangs.
     - serious
     - Writes are acknowledged at once. Transfers go from a snapshot, a changed group is sent again
       with its newest values, counter reads return cfg-side copies, and STATUS shows what is
       outstanding.
     - tests/regs, test=cases
   * - R2-2
     - With the stream stopped after power-up, the line buffer fills and backs FRL data up into the
       crossing, which overflows again and again. No whole frame is seen, so the timing needed to
       start the stream is never measured.
     - serious
     - Whole lines and whole secondary-data packets are discarded whenever the stream is stopped or
       the DP side is blocked, resuming at a line start.
     - test=cases
   * - R2-3
     - A codeword with three errors, whose locator has no roots, shows as bad only at the end of the
       search, after most of the block has been delivered. A wrong packet length then misparses the
       following data.
     - serious
     - The key-equation solver tests correctability before the read-out, a bad block is never
       delivered, and the next block carries resync.
     - test=rs_errors
   * - R2-4
     - A DP reset while a new range is written but not triggered either applies the untriggered
       range at the encoder or waits for a trigger nobody sends.
     - moderate
     - Only the packer holds the allocation, and a DP reset does not touch it. A core reset reloads
       the last applied copy in mode "now", and untriggered values stay pending.
     - test=cases
   * - PR1
     - Every register resets synchronously. A clock gate driven by the functional enable alone stays
       shut through a reset, so the register block's slot range and X.Y keep their values through a
       cfg reset, and a prefetch entry keeps an old line's word through a core reset.
     - serious
     - A gate's enable is its group's whole load condition, with the domain reset, the crossing
       reset and the synchronous clears. Synthesis takes the same condition from the logic for the
       gates it infers.
     - tests/regs, tests/deframer, tests/line_buf, tests/rs_dec, tests/packer and tests/encoder
       (a reset while the enable is idle), test=resets and test=reset_bounce on the RTL and on the
       routed netlist (make gate_bench), sign-off gatesim
   * - PR2
     - A gate that synthesis infers has its test enable tied low, so a group whose functional
       enable reads 0 stops shifting. With scan_en held at 1 at the gates, the flow's timer passes
       no edge, and the gated registers go untimed in shift.
     - serious
     - The scan insertion moves every gate's test enable to scan_en and stops if one is left off
       it. The flow's shift scenes hold the flops' scan enables and leave the gates' free.
     - make scan_shift on the routed netlist, make scan_gate_case, shift hold at FF in sign-off
   * - PR3
     - Gating removes the hold multiplexers of the gated bits and most scan-path delay cells, which
       leaves the frozen core of release 1.0 near 52% full.
     - moderate
     - The outline is derived again at 54% from the area after the clock tree and hold repair, at
       1.6:1 with the south macro row checked, and frozen. The die only shrinks.
     - scripts/derive_outline.py, make targets (utilization and outline), sign-off die-area goal
   * - PR4
     - The clock tree script hangs each macro's clock pin on the nearest register leaf. Behind a gate
       that net has no register leaf, and a macro hung on a leaf directly bypasses its gate.
     - serious
     - Each macro's gate stands beside the macro and the gate is hung on the register tree. Its
       delay is budgeted in the hold and read paths at the macro.
     - power per macro and macro clock latency in record 07, sign-off slack and clock_tree
   * - ER1
     - Spares kept out of repair by a fixed attribute include the spare flops, and a fixed flop stops
       the clock tree builder. A spare scan flop left off the chains fails the floorplan check, which
       wants every scan flop on one of the eight chains.
     - serious
     - Only spare gates and ties are fixed. Spare flops are left free with their clock tied low, and
       the scan, chain-length and cell-count scripts count spare_* apart by name.
     - the clock tree stage of the release build (every stage counts the spares, make
       spare_check_case), make check_floorplan and check_floorplan_spare_case, make scan_shift
   * - ER2
     - A plain parameter is a constant that synthesis folds into the read multiplexer, so no tie cell
       per bit exists, and the tie repair deletes the unloaded tie of each pair.
     - serious
     - Each metal revision bit is a pair of ties in rev_tie, kept as a module with both cells fixed in
       synthesis and left alone by the tie repair. The parameter selects the tie on the bit's net.
     - tests/regs and make revision_case, make gate_revision and gate_revision_case on the routed
       netlist, the rehearsal's metal change (revision 1) through the frozen and equiv checks
   * - ER3
     - If the directed test confirms that a crossing reset lets the FRL slot queue or the register
       flags take a pointer or flag for one cycle, the plan kept it as a listed miss in new base
       layers.
     - serious
     - A confirmed fault is fixed in the RTL of release 1.2 and its test stays. The test found two,
       both fixed (see the specification, section Resets).
     - tests/xreset on the RTL (make xreset, part of make unit) and on the routed netlist (make
       xreset_gate), make xreset_case
   * - ER4
     - About 60% of the flops hang on gated leaves, so the leaf nearest a cluster is usually gated,
       and a fix register there would be clocked only when an unrelated group's enable opens. Its
       load cannot be rebalanced on metal, and dp_clk had 21.9 ps left under its insertion limit.
     - serious
     - A spare flop is hung on the nearest ungated leaf of its domain, and the reach script bounds
       each cluster's delay to an ungated leaf of each domain it serves.
     - make spare_reach and spare_reach_case, the clock targets measured again after the rehearsal
   * - ER5
     - Base layers cover cells, places and fill only. The router moves neighbouring wires and clock
       trunks while it routes the edited nets, so a rehearsal held to base layers, pins and outline
       could pass with rerouted trunks.
     - serious
     - The change stage holds every other net as fixed wiring and the clock tree whole. The frozen
       check keeps the clock tree and the wiring of every layer the patch does not need, and the
       rehearsal runs the clocks check and the clock targets.
     - the rehearsal's frozen, clocks and clock target results (record 08)
   * - MC1
     - The one spare flop with a reset (DFFASRHQNx1) resets asynchronously, while flags_q and
       irq_enable_q reset synchronously. The equivalence check compares each register with its
       reset, so bit 11 on that flop fails against the resynthesized RTL. Terms ORed in after the
       existing drivers of rdata_q and irq_q also bypass the reset and the read qualification.
     - serious
     - Bit 11 uses plain spare flops, with the synchronous reset built from spare gates as a term in
       front of D, and joins the existing read-data and interrupt logic after the read qualification
       and the reset term. The RTL patch writes bit 11 in the same always blocks as bits 0 to 10.
     - equiv and rtl checks of signoff/rajang_pcon_clk_switched.toml, the gate-level bench of the
       changed netlist
   * - MC2
     - The stage stripped every edited net and routed it again on the patch's layers. Hanging a flop
       on a cfg_clk leaf then rebuilt the whole leaf on M2 and M3 and moved the clock arrival of
       every register already on it, where hold at FF is +8.1 ps and no cell may be added, and the
       leaf's old layers joined the masks. A long net that gains a load fares the same.
     - serious
     - The stage keeps the wiring of an edited net and routes only its new connections, so a spare
       flop's clock is a short branch from its leaf's wire. A net whose wiring cannot be kept is
       named in the record and its paths are timed again at SS and FF.
     - the change's frozen check (clock tree kept, every layer the change does not need frozen), its
       slack and clocks checks, make metal_targets CHANGE=clk_switched
   * - MC3
     - The change's design description rewrote only the RTL paths, and the patch went to a copy that
       held rtl/ alone, so sign-off ran the locked testbench. After a switch to half rate its
       steady-state check finds FLAGS bit 11 unexpected and its clear writes 0x7FF, so rate_switch and
       half fail. The bench already has twelve runs, and runs added as separate benches do not count
       for coverage or mutants at a release.
     - serious
     - Make patches a copy of the testbench too, and the change's design description points at it.
       The interrupt's checks go into the existing rate_switch, half and resets runs within 40 s, and
       the testbench in the repository stays equal to the locked one.
     - at commit 7a47531, the change's bench, coverage and mutants checks with
       eco/clk_switched/tb.patch, and make metal_bench and metal_unit with their _case targets in its
       CI; from release 1.3, the sign-off's bench, coverage and mutants through make bench_design
       (tests/interrupt/tb.patch), and make interrupt_bench and interrupt_bench_case in CI
   * - MC4
     - The base's configuration holds views/ to release 1.2's build, while the new write-data and
       decode loads move the cfg input tables of release 1.2.1's Liberty beyond the rebuilt
       tolerance. Whichever set views/ holds, one of the two configurations fails, and the record has
       no rows for the change.
     - moderate
     - The change's views are committed in eco/clk_switched/views/ and held by its own rebuilt
       entries, and its figures are recorded under its own name.
     - the rebuilt and record checks of both configurations (eco/clk_switched/views/, the rows of
       rajang_pcon_clk_switched in runs/signoff.csv)
   * - MC5
     - The reach and layout-target scripts take every spare_* instance as free. After the change
       uses the clusters around the register block they still report every register within 20.9 um
       of every kind, and count working cells as spares.
     - moderate
     - A change lists the cells it used, and the scripts count as spares only cells whose inputs are
       on their cluster's ties and whose outputs are open. The record gives the reach that remains.
     - make spare_reach on the changed layout with eco/clk_switched/spares_used.txt, and its failing
       cases
