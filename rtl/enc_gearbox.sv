// Gearbox from 132-bit lane blocks to 32-bit PHY words, four lanes in step.
// A block is its four sync bits and four 32-bit slot chunks. The leftover grows by 4 bits a block, and
// when it reaches 32 the leftover is sent alone and no chunk is drawn: 8 blocks in 33 cycles.
module enc_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         started,
  input  logic [1:0]   chunk_index,
  input  logic [511:0] block,
  input  logic [3:0]   sync,
  output logic         draw,
  output logic [127:0] dp_tx_data
);

  logic [5:0]  fill_q;
  logic [31:0] leftover_q [4];
  logic        block_start;
  logic [31:0] chunk [4];
  logic [35:0] incoming [4];
  logic [63:0] combined [4];

  assign draw = (fill_q != 6'd32);
  assign block_start = (chunk_index == 2'd0);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign chunk[lane] = block[128*chunk_index + 32*lane +: 32];
    assign incoming[lane] = block_start ? {chunk[lane], sync} : {4'd0, chunk[lane]};
    assign combined[lane] = {32'd0, leftover_q[lane]} | ({28'd0, incoming[lane]} << fill_q);

    always_ff @(posedge clk) begin
      if (!rst_n || !started) begin
        leftover_q[lane] <= 32'd0;
        dp_tx_data[32*lane+31:32*lane] <= 32'd0;
      end else if (!draw) begin
        leftover_q[lane] <= 32'd0;
        dp_tx_data[32*lane+31:32*lane] <= leftover_q[lane];
      end else begin
        leftover_q[lane] <= combined[lane][63:32];
        dp_tx_data[32*lane+31:32*lane] <= combined[lane][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !started) begin
      fill_q <= 6'd0;
    end else if (!draw) begin
      fill_q <= 6'd0;
    end else if (block_start) begin
      fill_q <= fill_q + 6'd4;
    end
  end

endmodule
