--- a/tests/regs/tb_regs.sv
+++ b/tests/regs/tb_regs.sv
@@ -2,8 +2,8 @@
 `timescale 1ns/1ps
 
 module tb_regs #(
-  parameter logic [7:0] METAL_REVISION = 8'd0,
-  parameter logic [7:0] EXPECTED_METAL_REVISION = 8'd0
+  parameter logic [7:0] METAL_REVISION = 8'd1,
+  parameter logic [7:0] EXPECTED_METAL_REVISION = 8'd1
 );
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -49,7 +49,7 @@
     '{ADDR_CONTROL, 32'h4, 32'h7, 1'b0},
     '{ADDR_STATUS, 32'h0, 32'h0, 1'b1},
     '{ADDR_FLAGS, 32'h0, 32'h0, 1'b0},
-    '{ADDR_IRQ_ENABLE, 32'h0, 32'h7FF, 1'b0},
+    '{ADDR_IRQ_ENABLE, 32'h0, 32'hFFF, 1'b0},
     '{ADDR_REVISION, {16'h0, 8'h12, EXPECTED_METAL_REVISION}, 32'h0, 1'b1},
     '{ADDR_SLOT_RANGE, 32'h0, 32'h3F3F, 1'b0},
     '{ADDR_SLOT_ALLOC, 32'h0, 32'h3FFF, 1'b0},
@@ -672,7 +672,79 @@
     // FLAGS bit 10 may also be set by a trigger retried after a core reset
     read_reg(ADDR_FLAGS, value);
     expect_equal(value & 32'h3FF, expected, "event in the first cycle after a domain reset");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
+  endtask
+
+  // clk_switched is set no earlier than STATUS shows the new clock levels, and is set by the time it does
+  task automatic clk_switched_follows_status(string what);
+    logic [31:0] flags;
+    logic [31:0] status;
+    logic [1:0]  levels;
+    int          reads;
+    levels = {dp_clk_is_half, core_clk_is_half};
+    flags = '0;
+    status = '0;
+    reads = 0;
+    do begin
+      read_reg(ADDR_FLAGS, flags);
+      read_reg(ADDR_STATUS, status);
+      reads++;
+    end while (!flags[11] && status[4:3] != levels && reads < 10);
+    expect_equal({30'd0, status[4:3]}, {30'd0, levels}, {what, ": STATUS read after FLAGS"});
+    check_reg(ADDR_FLAGS, 32'h800, {what, ": FLAGS once STATUS shows the clock levels"});
+  endtask
+
+  // cfg edges from a change of core_clk_is_half, made after a falling edge, to the rise of reg_irq with
+  // clk_switched enabled alone; the flag is set one edge earlier
+  task automatic irq_edges(output int edges);
+    @(negedge cfg_clk);
+    core_clk_is_half = ~core_clk_is_half;
+    edges = 0;
+    while (reg_irq !== 1'b1 && edges < 20) begin
+      @(negedge cfg_clk);
+      edges++;
+    end
+  endtask
+
+  // a change of core_clk_is_half, made after a falling edge, and a read sampled at edge `sample_edge`
+  // after it
+  task automatic read_at_edge(logic [15:0] addr, int sample_edge, output logic [31:0] rdata);
+    @(negedge cfg_clk);
+    core_clk_is_half = ~core_clk_is_half;
+    repeat (sample_edge - 1) @(negedge cfg_clk);
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = addr;
+    @(negedge cfg_clk);
+    checks++;
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no acknowledge for the read of %04h timed against a clock level change", addr));
+    end
+    rdata = reg_rdata;
+    reg_req = 1'b0;
+    reg_addr = '0;
+    wait_cfg(8);
+  endtask
+
+  // the same change with a W1C of clk_switched sampled at edge `sample_edge` after it
+  task automatic change_with_clear(int sample_edge);
+    @(negedge cfg_clk);
+    core_clk_is_half = ~core_clk_is_half;
+    repeat (sample_edge - 1) @(negedge cfg_clk);
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = ADDR_FLAGS;
+    reg_wdata = 32'h800;
+    @(negedge cfg_clk);
+    checks++;
+    if (reg_ack !== 1'b1) begin
+      fail("no acknowledge for the W1C timed against clk_switched");
+    end
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    wait_cfg(6);
   endtask
 
 
@@ -787,6 +859,55 @@
     dp_clk_is_half = 1'b0;
     wait_cfg(4);
 
+    // clk_switched: set by every change of either clock level, left alone by a 0, cleared by a 1
+    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after the clock levels changed");
+    write_reg(ADDR_FLAGS, 32'h7FF);
+    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after writing zero to clk_switched");
+    write_reg(ADDR_FLAGS, 32'h800);
+    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after W1C of clk_switched");
+    for (int change = 0; change < 6; change++) begin
+      case (change)
+        0: core_clk_is_half = 1'b1;
+        1: core_clk_is_half = 1'b0;
+        2: dp_clk_is_half = 1'b1;
+        3: dp_clk_is_half = 1'b0;
+        4: {core_clk_is_half, dp_clk_is_half} = 2'b11;
+        default: {core_clk_is_half, dp_clk_is_half} = 2'b00;
+      endcase
+      clk_switched_follows_status($sformatf("clock level change %0d", change));
+      write_reg(ADDR_FLAGS, 32'h800);
+      check_reg(ADDR_FLAGS, 32'h0, $sformatf("FLAGS cleared after clock level change %0d", change));
+    end
+    frl_locked = 1'b1;
+    timing_match = 1'b1;
+    wait_cfg(6);
+    frl_locked = 1'b0;
+    timing_match = 1'b0;
+    wait_cfg(6);
+    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after changes of the other levels");
+
+    // clk_switched is set in the cycle in which STATUS changes, so a read shows it one edge after the
+    // first read that shows the new level
+    begin
+      int status_edge;
+      int flag_edge;
+      status_edge = 0;
+      flag_edge = 0;
+      for (int sample_edge = 1; sample_edge <= 8; sample_edge++) begin
+        read_at_edge(ADDR_STATUS, sample_edge, value);
+        if (status_edge == 0 && value[3] == core_clk_is_half) status_edge = sample_edge;
+        write_reg(ADDR_FLAGS, 32'h800);
+        read_at_edge(ADDR_FLAGS, sample_edge, value);
+        if (flag_edge == 0 && value[11]) flag_edge = sample_edge;
+        write_reg(ADDR_FLAGS, 32'h800);
+      end
+      checks++;
+      if (status_edge == 0 || flag_edge != status_edge + 1) begin
+        fail($sformatf("clk_switched first read at edge %0d after a clock level change, STATUS at edge %0d",
+                       flag_edge, status_edge));
+      end
+    end
+
     // Every event sets its own flag, W1C clears only the bits written with 1
     for (int flag = 0; flag < 10; flag++) begin
       fire_flag(flag, 1);
@@ -804,11 +925,11 @@
     end
     wait_cfg(12);
     check_reg(ADDR_FLAGS, 32'h3FF, "FLAGS after bursts");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
     check_reg(ADDR_FLAGS, 32'h0, "FLAGS cleared after bursts");
 
     // Set wins: time the W1C so it is sampled on the edge that sets the flag
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
     fork
       dp_event(1);
       begin
@@ -850,14 +971,67 @@
     if (reg_irq !== 1'b0) begin
       fail("irq stays after its flag is cleared");
     end
-    write_reg(ADDR_IRQ_ENABLE, 32'h7FF);
+    write_reg(ADDR_IRQ_ENABLE, 32'hFFF);
     wait_cfg(2);
     checks++;
     if (reg_irq !== 1'b1) begin
       fail("no irq when enabling a flag that is already set");
     end
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+
+    // clk_switched onto reg_irq only while enabled
+    write_reg(ADDR_IRQ_ENABLE, 32'h7FF);
+    dp_clk_is_half = 1'b1;
+    wait_cfg(8);
+    check_reg(ADDR_FLAGS, 32'h800, "clk_switched set for the irq");
+    checks++;
+    if (reg_irq !== 1'b0) begin
+      fail("irq for clk_switched, which is not enabled");
+    end
+    write_reg(ADDR_IRQ_ENABLE, 32'h800);
+    wait_cfg(2);
+    checks++;
+    if (reg_irq !== 1'b1) begin
+      fail("no irq for clk_switched when enabled");
+    end
+    write_reg(ADDR_FLAGS, 32'h800);
+    wait_cfg(2);
+    checks++;
+    if (reg_irq !== 1'b0) begin
+      fail("irq stays after clk_switched is cleared");
+    end
+    dp_clk_is_half = 1'b0;
+    wait_cfg(8);
+    checks++;
+    if (reg_irq !== 1'b1) begin
+      fail("no irq for clk_switched set while enabled");
+    end
+    write_reg(ADDR_FLAGS, 32'h800);
+
+    // Set wins for clk_switched: reg_irq gives the edge of the set, then a change at the same phase meets
+    // a W1C at that edge, which leaves the flag set, and one at the edge after, which clears it
+    begin
+      int edges;
+      irq_edges(edges);
+      checks++;
+      if (edges < 3 || edges >= 20) begin
+        fail($sformatf("reg_irq %0d cfg edges after a clock level change", edges));
+      end else begin
+        write_reg(ADDR_FLAGS, 32'h800);
+        change_with_clear(edges - 1);
+        check_reg(ADDR_FLAGS, 32'h800, "clk_switched set in the same cycle as its W1C");
+        write_reg(ADDR_FLAGS, 32'h800);
+        change_with_clear(edges);
+        check_reg(ADDR_FLAGS, 32'h0, "clk_switched cleared by a W1C one cycle after its set");
+      end
+    end
     write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    if (core_clk_is_half) begin
+      core_clk_is_half = 1'b0;
+      wait_cfg(8);
+    end
+    write_reg(ADDR_FLAGS, 32'hFFF);
 
     // Counters and measured values
     mtp_running = 1'b1;
@@ -888,7 +1062,7 @@
     meas_v_active = 16'd2160;
     meas_v_sync = 16'd10;
     check_counters("counters");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
 
     // Allocation trigger and applied copy
     packer_delay = 40;
@@ -963,7 +1137,7 @@
       endcase
       check_destinations($sformatf("after clock %0d restarted", domain));
     end
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
 
     // Each destination reset alone after an even and an odd number of writes
     for (int domain = 0; domain < 3; domain++) begin
@@ -1009,7 +1183,7 @@
     check_reg(ADDR_ALLOC_APPLIED, 32'h1000_3001, "trigger applied after the core reset");
     check_reg(ADDR_STATUS, 32'h0000_0004, "STATUS applied after the retried trigger");
     check_destinations("trigger retried after a core reset");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
 
     // Register reset alone after an even and an odd number of writes
     repeat (50) begin
@@ -1023,7 +1197,7 @@
       program_group(FRL, 1 + parity);
       program_group(CORE, 3);
       program_group(DP, 1);
-      write_reg(ADDR_IRQ_ENABLE, 32'h7FF);
+      write_reg(ADDR_IRQ_ENABLE, 32'hFFF);
       fire_flag(4, 1);
       wait_idle("before a register reset");
       @(negedge cfg_clk);
@@ -1052,7 +1226,7 @@
       check_reg(ADDR_RS_BLOCKS, 32'h0, "counter copy right after the register reset");
       wait_cfg(60);
       check_reg(ADDR_FLAGS, 32'h020, "FLAGS after the register reset and one event");
-      write_reg(ADDR_FLAGS, 32'h7FF);
+      write_reg(ADDR_FLAGS, 32'hFFF);
       check_reg(ADDR_RS_BLOCKS, 32'(expect_blocks), "counter copy refreshed after the register reset");
       checks++;
       if (reg_irq !== 1'b0) begin
@@ -1126,7 +1300,7 @@
     write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
     wait_idle("gated registers programmed");
     check_reg(ADDR_ALLOC_APPLIED, 32'h2B3C_2A15, "ALLOC_APPLIED before the gated-register resets");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
     repeat (30) begin
       @(negedge core_clk);
       rs_block_done = next_random() % 2 == 0;
@@ -1158,7 +1332,7 @@
     repeat (4) @(negedge frl_clk);
     frl_rst_n = 1'b1;
     check_counters("FRL counter after an frl reset");
-    write_reg(ADDR_FLAGS, 32'h7FF);
+    write_reg(ADDR_FLAGS, 32'hFFF);
 
     // cfg reset: the first read comes before the copies' first refresh
     @(negedge cfg_clk);
@@ -1178,6 +1352,35 @@
     check_reg(ADDR_MEAS_V, {meas_v_total, meas_v_active}, "MEAS_V copy refreshed after the register reset");
     check_destinations("defaults after the gated-register resets");
 
+    // cfg reset at half rate: the enable returns to 0 and the first arrival of the half-rate level sets
+    // clk_switched; at full rate a set flag returns to 0 and stays there
+    core_clk_is_half = 1'b1;
+    wait_cfg(8);
+    write_reg(ADDR_FLAGS, 32'hFFF);
+    write_reg(ADDR_IRQ_ENABLE, 32'h800);
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    wait_cfg(4);
+    cfg_rst_n = 1'b1;
+    control_shadow = 32'h4;
+    wait_cfg(8);
+    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register reset at half rate");
+    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after a register reset at half rate");
+    checks++;
+    if (reg_irq !== 1'b0) begin
+      fail("irq after a register reset at half rate");
+    end
+    core_clk_is_half = 1'b0;
+    wait_cfg(8);
+    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after the return to full rate");
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    wait_cfg(4);
+    cfg_rst_n = 1'b1;
+    wait_cfg(20);
+    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after a register reset at full rate with clk_switched set");
+    check_destinations("defaults after the clk_switched resets");
+
     $display("%0d checks", checks);
     if (errors == 0) begin
       $display("TEST PASS");
