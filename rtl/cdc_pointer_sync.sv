// Far side's Gray pointer, synchronized and registered once more in binary, so that the
// full and empty compares start from a flop
module cdc_pointer_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] bin
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] bin_sync;

  sync2 #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (gray_in),
    .q    (gray_sync)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bin_sync[i] = ^(gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin <= '0;
    end else begin
      bin <= bin_sync;
    end
  end

endmodule
