--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -6,7 +6,7 @@
 // side. Status comes back as event toggles, synchronized levels and snapshot copies of
 // counters.
 module regs #(
-  parameter logic [7:0] METAL_REVISION = 8'd0
+  parameter logic [7:0] METAL_REVISION = 8'd1
 ) (
   input  logic        cfg_clk,
   input  logic        cfg_rst_n,
@@ -107,7 +107,7 @@
   localparam logic [31:0] ID_VALUE = 32'h50434F4E;
   localparam logic [7:0] BASE_REVISION = 8'h12;
   localparam logic [2:0] CONTROL_RESET = 3'b100;
-  localparam int FLAG_BITS = 11;
+  localparam int FLAG_BITS = 12;
   localparam int CORE_GROUP_BITS = 97;
   localparam int ALLOC_BITS = 27;
   localparam int CORE_STATUS_BITS = 192;
@@ -202,6 +202,8 @@
   logic       frl_locked_q;
   logic       timing_match_q;
   logic [3:0] levels_sync;
+  logic [1:0] half_levels_q;
+  logic       clk_switched;
   logic       frl_busy;
   logic       core_busy;
   logic       dp_busy;
@@ -378,7 +380,7 @@
   end
 
   // An event and a clear in the same cycle leave the flag set
-  assign flag_set = {alloc_boundary_done, frl_events[2], frl_events[1], dp_events,
+  assign flag_set = {clk_switched, alloc_boundary_done, frl_events[2], frl_events[1], dp_events,
                      core_events[5], core_events[4], core_events[3], core_events[2],
                      core_events[1], core_events[0], frl_events[0]};
   assign flags_next = (flags_q & ~flag_clear) | flag_set;
@@ -813,4 +815,11 @@
   assign status = {dp_busy, core_busy, frl_busy, levels_sync[3], levels_sync[2], status_applied_q,
                    levels_sync[1], levels_sync[0]};
 
+  // Rate switch: either half-rate level of STATUS changed in this cycle
+  always_ff @(posedge cfg_clk) begin
+    half_levels_q <= levels_sync[3:2];
+  end
+
+  assign clk_switched = half_levels_q != levels_sync[3:2];
+
 endmodule
