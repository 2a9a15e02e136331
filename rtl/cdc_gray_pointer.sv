// FIFO pointer kept in binary and in registered Gray code for the far side
module cdc_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  output logic [WIDTH-1:0] bin,
  output logic [WIDTH-1:0] bin_next,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] gray_q;

  assign bin_next = bin + WIDTH'(advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin <= '0;
      gray_q <= '0;
    end else begin
      bin <= bin_next;
      gray_q <= bin_next ^ (bin_next >> 1);
    end
  end

  // The far side reads 0 from the moment the crossing reset asserts. The flops clear only on
  // this side's next edges, which a stopped clock may hold off until after the far side has left
  // reset, and the far side must never see the old pointer then.
  assign gray = gray_q & {WIDTH{rst_n}};

endmodule
