--- a/tb/tb_rajang_pcon.sv
+++ b/tb/tb_rajang_pcon.sv
@@ -9,6 +9,7 @@
   localparam logic [15:0] REG_STATUS = 16'h008;
   localparam logic [15:0] REG_FLAGS = 16'h00C;
   localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
+  localparam logic [15:0] REG_REVISION = 16'h014;
   localparam logic [15:0] REG_SLOT_RANGE = 16'h020;
   localparam logic [15:0] REG_SLOT_ALLOC = 16'h024;
   localparam logic [15:0] REG_ALLOC_TRIGGER = 16'h028;
@@ -30,6 +31,7 @@
   localparam logic [15:0] REG_DP_MTPS = 16'h070;
 
   localparam logic [31:0] ID_VALUE = 32'h50434F4E;
+  localparam logic [31:0] REVISION_VALUE = 32'h00001201;
   localparam logic [31:0] FRL_ENABLE = 32'h1;
   localparam logic [31:0] STREAM_ENABLE = 32'h2;
   localparam logic [31:0] SCRAMBLE_ENABLE = 32'h4;
@@ -54,7 +56,9 @@
   localparam int FLAG_LOCK_LOST = 8;
   localparam int FLAG_CHAR_ERROR = 9;
   localparam int FLAG_ALLOC = 10;
-  localparam logic [31:0] ALL_FLAGS = 32'h7FF;
+  localparam int FLAG_CLK_SWITCHED = 11;
+  localparam logic [31:0] ALL_FLAGS = 32'hFFF;
+  localparam logic [31:0] CLK_SWITCHED = 32'h1 << FLAG_CLK_SWITCHED;
 
   localparam real SUPERBLOCK_NS = 766.5;
   localparam int FRL_WORDS = 8192;
@@ -442,6 +446,32 @@
     write_register(REG_FLAGS, ALL_FLAGS);
   endtask
 
+  // clk_switched after a change of a clock level in STATUS, and reg_irq one cycle behind FLAGS
+  task automatic expect_irq(input bit level, input string what);
+    @(negedge cfg_clk);
+    if (reg_irq != level) fail($sformatf("%s: reg_irq %0d, expected %0d", what, reg_irq, level));
+  endtask
+
+  task automatic expect_switched(input string what);
+    logic [31:0] value;
+    read_register(REG_FLAGS, value);
+    if (!value[FLAG_CLK_SWITCHED]) fail($sformatf("%s: FLAGS %h without clk_switched", what, value));
+  endtask
+
+  task automatic clear_switched(input string what);
+    logic [31:0] value;
+    write_register(REG_FLAGS, CLK_SWITCHED);
+    read_register(REG_FLAGS, value);
+    if (value[FLAG_CLK_SWITCHED]) fail($sformatf("%s: clk_switched still set after writing 1 to it", what));
+  endtask
+
+  task automatic switched(input string what, input bit irq_enabled);
+    expect_switched(what);
+    expect_irq(irq_enabled, what);
+    clear_switched(what);
+    if (irq_enabled) expect_irq(1'b0, {what, ", cleared"});
+  endtask
+
   // two reads with reg_req held through the acknowledge cycle: the second is sampled two edges later
   task automatic back_to_back_reads(input logic [15:0] first, input logic [15:0] second,
                                     output logic [31:0] first_data, output logic [31:0] second_data);
@@ -535,6 +565,15 @@
     u_monitor.restart_stream(1'b0);
   endtask
 
+  // Sampling by change from the word after the one that the full-rate tap took last. A change of
+  // sample_mode between a dp_clk edge and the next fixed-tap sample would lose that word.
+  task automatic sample_by_change();
+    @(negedge dp_clk_full);
+    #0.1;
+    u_monitor.last_sample = dp_tx_data;
+    sample_mode = 2'd2;
+  endtask
+
   task automatic program_timing();
     write_register(REG_H_ACTIVE, meta[5]);
     write_register(REG_H_TOTAL, meta[6]);
@@ -910,6 +949,73 @@
     check_steady("workload");
   endtask
 
+  // Every clock of the bench repeats its phases every 80 ns, so a select that changes at the same phase
+  // twice sets clk_switched at the same cfg_clk edge after it. The first switch to half rate finds that
+  // edge from reg_irq, and the second meets it with a clear.
+  realtime irq_rise_time = 0.0;
+
+  always @(posedge reg_irq) irq_rise_time = $realtime;
+
+  function automatic realtime next_phase(input realtime after);
+    return 80.0 * $ceil(after / 80.0) + 0.037;
+  endfunction
+
+  task automatic dp_switch_set_wins();
+    realtime switch_time;
+    realtime set_edge;
+    real set_delay;
+    bit timed;
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
+    expect_irq(1'b0, "clk_switched enabled while clear");
+
+    // to half: the edge that sets the flag
+    switch_time = next_phase($realtime + 20.0);
+    #(switch_time - $realtime);
+    dp_clk_sel = 1'b1;
+    wait_status(STATUS_DP_HALF, 1'b1, 2000.0, "dp_clk_is_half");
+    expect_switched("dp_clk to half");
+    expect_irq(1'b1, "dp_clk to half");
+    set_edge = irq_rise_time - 5.0;
+    set_delay = set_edge - switch_time;
+    timed = reg_irq && set_delay > 5.0;
+
+    // writing 0 leaves the flag alone, writing 1 clears it
+    write_register(REG_FLAGS, ALL_FLAGS & ~CLK_SWITCHED);
+    expect_switched("dp_clk to half, after writing 0 to clk_switched");
+    clear_switched("dp_clk to half");
+    expect_irq(1'b0, "dp_clk to half, cleared");
+
+    #(random_ns(5.0));
+    dp_clk_sel = 1'b0;
+    wait_status(STATUS_DP_HALF, 1'b0, 2000.0, "dp_clk back to full");
+    switched("dp_clk back to full", 1'b1);
+
+    // to half again, with a clear sampled at the edge of the set
+    if (!timed) begin
+      fail("dp_clk to half: no rise of reg_irq to time a clear of clk_switched against");
+    end else begin
+      switch_time = next_phase($realtime + 200.0);
+      set_edge = switch_time + set_delay;
+      #(switch_time - $realtime);
+      dp_clk_sel = 1'b1;
+      #(set_edge - 1.0 - $realtime);
+      access_open = 1'b1;
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = REG_FLAGS;
+      reg_wdata = CLK_SWITCHED;
+      #(2.0);
+      if (!reg_ack) fail("a clear of clk_switched was not sampled at the edge of its set");
+      reg_req = 1'b0;
+      #(5.0);
+      access_open = 1'b0;
+      if (!reg_irq || irq_rise_time < set_edge + 4.9) fail("a clear in the cycle of the set left clk_switched clear");
+      wait_status(STATUS_DP_HALF, 1'b1, 2000.0, "dp_clk_is_half again");
+      switched("a clear in the cycle of the set", 1'b1);
+    end
+    write_register(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
   task automatic run_half();
     logic [31:0] value;
     logic [31:0] blocks [0:1];
@@ -923,15 +1029,33 @@
     load_scenario("workload");
     power_up();
 
-    // every clock to half rate before any traffic
-    sample_mode = 2'd2;
+    // clk_switched: the enable reads back at bit 11, and the dp mux goes to half, back and to half again
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(REG_IRQ_ENABLE, ALL_FLAGS, '1, "IRQ_ENABLE with every bit written");
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    clear_flags();
+    sample_by_change();
+    dp_switch_set_wins();
+    dp_clk_sel = 1'b0;
+    wait_status(STATUS_DP_HALF, 1'b0, 2000.0, "dp_clk back to full");
+    switched("dp_clk back to full before the half-rate run", 1'b0);
+
+    // every clock to half rate before any traffic, the flag enabled only once it is set
     frl_period = 6.0;
     #(random_ns(3.0));
     dp_clk_sel = 1'b1;
     wait_status(STATUS_DP_HALF, 1'b1, 2000.0, "dp_clk_is_half");
+    switched("dp_clk to half, not enabled", 1'b0);
     #(random_ns(2.0));
     core_clk_sel = 1'b1;
     wait_status(STATUS_CORE_HALF, 1'b1, 2000.0, "core_clk_is_half");
+    expect_switched("core_clk to half");
+    expect_irq(1'b0, "core_clk to half, not enabled");
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
+    expect_irq(1'b1, "clk_switched enabled while set");
+    clear_switched("core_clk to half");
+    expect_irq(1'b0, "core_clk to half, cleared");
+    write_register(REG_IRQ_ENABLE, 32'h0);
     sample_mode = 2'd1;
     u_monitor.restart_stream(1'b0);
     program_timing();
@@ -958,6 +1082,7 @@
     check_steady("half rate");
     read_register(REG_STATUS, value);
     if (!value[STATUS_CORE_HALF] || !value[STATUS_DP_HALF]) fail("STATUS does not show half rate");
+    reg_expect(REG_REVISION, REVISION_VALUE, '1, "REVISION");
   endtask
 
   task automatic run_rs_errors();
@@ -1111,11 +1236,86 @@
     if (u_monitor.lines_skipped + u_monitor.lines_truncated == lost) fail($sformatf("%s: no line lost", what));
   endtask
 
+  // A mux runs on its full-rate tap while its domain's reset is low, so at half rate the reset changes
+  // STATUS twice: clk_switched is set at the reset and again at the return to half rate.
+  task automatic switched_by_reset(input string domain);
+    int status_bit;
+    status_bit = domain == "core" ? STATUS_CORE_HALF : STATUS_DP_HALF;
+    #(random_ns(5.0));
+    set_reset_pin(domain, 1'b0);
+    wait_status(status_bit, 1'b0, 1000.0, {domain, " reset at half rate"});
+    switched({domain, " reset at half rate"}, 1'b1);
+    #(100.0);
+    reg_expect(REG_FLAGS, 32'h0, CLK_SWITCHED, {domain, " reset held"});
+    set_reset_pin(domain, 1'b1);
+    wait_status(status_bit, 1'b1, 2000.0, {domain, " back at half rate after its reset"});
+    switched({domain, " back at half rate after its reset"}, 1'b1);
+    reg_expect(REG_STATUS, (32'h1 << STATUS_CORE_HALF) | (32'h1 << STATUS_DP_HALF),
+               (32'h1 << STATUS_CORE_HALF) | (32'h1 << STATUS_DP_HALF), {domain, " reset at half rate"});
+  endtask
+
+  // a cfg reset returns clk_switched and its enable to 0, and the half-rate levels that STATUS then
+  // shows again set the flag
+  task automatic switched_by_cfg_reset(input bit half, input string what);
+    logic [31:0] value;
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
+    #(random_ns(5.0));
+    cfg_rst_n = 1'b0;
+    #(40.0);
+    cfg_rst_n = 1'b1;
+    read_register(REG_ID, value, 4);
+    reg_expect(REG_IRQ_ENABLE, 32'h0, '1, {what, ": IRQ_ENABLE default"});
+    if (half) begin
+      wait_status(STATUS_CORE_HALF, 1'b1, 200.0, {what, ": core_clk_is_half"});
+      wait_status(STATUS_DP_HALF, 1'b1, 200.0, {what, ": dp_clk_is_half"});
+      expect_switched(what);
+    end else begin
+      #(200.0);
+      reg_expect(REG_FLAGS, 32'h0, CLK_SWITCHED, what);
+    end
+    expect_irq(1'b0, what);
+    clear_flags();
+  endtask
+
   task automatic run_resets();
     logic [31:0] blocks_before;
     logic [31:0] value;
     load_scenario("small");
     power_up();
+
+    // clk_switched: each domain reset at half rate, and cfg resets at half and at full rate, before traffic
+    sample_by_change();
+    open_window();
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
+    #(random_ns(3.0));
+    dp_clk_sel = 1'b1;
+    wait_status(STATUS_DP_HALF, 1'b1, 2000.0, "dp_clk_is_half before the resets");
+    #(random_ns(2.0));
+    core_clk_sel = 1'b1;
+    wait_status(STATUS_CORE_HALF, 1'b1, 2000.0, "core_clk_is_half before the resets");
+    clear_flags();
+    expect_irq(1'b0, "at half rate before the resets");
+    switched_by_reset("core");
+    switched_by_reset("dp");
+    pulse_reset("frl", 60.0, 1);
+    #(200.0);
+    reg_expect(REG_FLAGS, 32'h0, CLK_SWITCHED, "frl reset at half rate");
+    switched_by_cfg_reset(1'b1, "cfg reset at half rate");
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
+    #(random_ns(5.0));
+    core_clk_sel = 1'b0;
+    wait_status(STATUS_CORE_HALF, 1'b0, 2000.0, "core_clk back to full before the resets run");
+    switched("core_clk back to full before the resets run", 1'b1);
+    #(random_ns(5.0));
+    dp_clk_sel = 1'b0;
+    wait_status(STATUS_DP_HALF, 1'b0, 2000.0, "dp_clk back to full before the resets run");
+    expect_switched("dp_clk back to full before the resets run");
+    expect_irq(1'b1, "dp_clk back to full before the resets run");
+    switched_by_cfg_reset(1'b0, "cfg reset with clk_switched set at full rate");
+    sample_mode = 2'd0;
+    u_monitor.restart_stream(1'b0);
+    open_windows--;
+
     expect_scramble = 1'b0;
     scramble_any = 1'b1;
     open_window();
@@ -1270,6 +1470,15 @@
     recover_stream(what, 32'h0, CFG_RESET_FLAGS);
   endtask
 
+  // The checks of clk_switched in mid-stream make their accesses inside the stretch, so that the
+  // stream and the later switches keep the timing that they had without them.
+  task automatic stretch_clearing_switched(input real loops, input string what);
+    realtime stretch_end;
+    stretch_end = $realtime + loops * loop_ns();
+    switched(what, 1'b1);
+    #(stretch_end - $realtime);
+  endtask
+
   task automatic run_rate_switch();
     logic [31:0] value;
     longint lines_before;
@@ -1281,7 +1490,9 @@
     change_allocation(1, 63, 40, 0);
     start_traffic(FRL_ENABLE | STREAM_ENABLE | SCRAMBLE_ENABLE);
     clear_flags();
+    write_register(REG_IRQ_ENABLE, CLK_SWITCHED);
     wait_loops(1);
+    if (reg_irq) fail("reg_irq high before any switch");
 
     // full to half in the stated order, FRL and DP first and core last, at random phases; nothing is lost
     phase("full to half, stated order");
@@ -1292,10 +1503,11 @@
     #(100.0 + random_ns(5.0));
     dp_clk_sel = 1'b1;
     wait_status(STATUS_DP_HALF, 1'b1, 2000.0, "dp_clk_is_half");
+    if (!reg_irq) fail("dp_clk to half in mid-stream: reg_irq low");
     #(random_ns(5.0));
     core_clk_sel = 1'b1;
     wait_status(STATUS_CORE_HALF, 1'b1, 2000.0, "core_clk_is_half");
-    stretch(1.5);
+    stretch_clearing_switched(1.5, "full to half in mid-stream");
     expect_progress(lines_before, sdps_before, 1, "at half rate");
     check_steady("after switching to half rate");
 
@@ -1306,12 +1518,13 @@
     #(random_ns(5.0));
     core_clk_sel = 1'b0;
     wait_status(STATUS_CORE_HALF, 1'b0, 2000.0, "core_clk back to full");
+    if (!reg_irq) fail("core_clk back to full in mid-stream: reg_irq low");
     @(negedge frl_clk);
     frl_period = 3.0;
     #(random_ns(5.0));
     dp_clk_sel = 1'b0;
     wait_status(STATUS_DP_HALF, 1'b0, 2000.0, "dp_clk back to full");
-    stretch(1.5);
+    stretch_clearing_switched(1.5, "half to full in mid-stream");
     expect_progress(lines_before, sdps_before, 1, "back at full rate");
     check_steady("after switching back to full rate");
 
@@ -1321,7 +1534,7 @@
     #(random_ns(5.0));
     core_clk_sel = 1'b1;
     #(3000.0);
-    check_flags((32'h1 << FLAG_FRL_OVERFLOW) | (32'h1 << FLAG_DP_UNDERFLOW), '1, "core switched first");
+    check_flags((32'h1 << FLAG_FRL_OVERFLOW) | (32'h1 << FLAG_DP_UNDERFLOW) | CLK_SWITCHED, '1, "core switched first");
     @(negedge frl_clk);
     frl_period = 6.0;
     dp_clk_sel = 1'b1;
@@ -1336,6 +1549,7 @@
     stretch(1.5);
     expect_progress(lines_before, sdps_before, 1, "recovered at half rate");
     check_steady("recovered at half rate");
+    expect_irq(1'b0, "recovered at half rate");
   endtask
 
   task automatic run_islands();
