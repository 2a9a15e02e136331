// Single-port SRAM wrapper over the kit's macros
module sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata
);

  // The macro's clock pin draws power on every edge, so it sees an edge only in a cycle with an
  // access. The read data holds between reads either way.
  logic macro_clk;

  clk_gate u_clk_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk    (macro_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk    (macro_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk    (macro_clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wdata),
      .rd_out (rdata)
    );
  end

endmodule
