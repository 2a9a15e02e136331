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
