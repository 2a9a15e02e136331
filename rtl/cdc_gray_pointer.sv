// FIFO pointer kept in binary and in registered Gray code for the far side
module cdc_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             advance,
  output logic [WIDTH-1:0] bin,
  output logic [WIDTH-1:0] bin_next,
  output logic [WIDTH-1:0] gray
);

  always_comb begin
    if (clear) begin
      bin_next = '0;
    end else begin
      bin_next = bin + WIDTH'(advance);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin <= '0;
      gray <= '0;
    end else begin
      bin <= bin_next;
      gray <= bin_next ^ (bin_next >> 1);
    end
  end

endmodule
