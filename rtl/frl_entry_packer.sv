// Packs delivered columns of four characters into FIFO entries of eight.
// A superblock's 510 data columns make exactly 255 entries, the first marked sb_first.
// Character blocks (255 pairs of characters each) end inside entries 63, 127, 191 and
// 254, which the block_end bits mark by pair.
module frl_entry_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_sb_start,
  input  logic [63:0]  in_column0,
  input  logic [63:0]  in_column1,
  input  logic         in_abort,
  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic         wr_sb_first,
  output logic         wr_resync,
  output logic [3:0]   wr_block_end
);

  logic carry_valid;
  logic carry_sb_start;
  logic [63:0] carry_column;
  logic [7:0] entry_index;
  logic resync_pending;

  logic first_valid;
  logic both_valid;
  logic [63:0] first_column;
  logic first_sb_start;
  logic keep_carry;
  logic emit;
  logic [127:0] entry_data;
  logic entry_sb_first;
  logic [7:0] emit_index;
  logic [3:0] block_end;

  // Columns of this cycle, packed to the front
  assign first_valid = |in_valid;
  assign both_valid = &in_valid;
  assign first_column = in_valid[0] ? in_column0 : in_column1;
  assign first_sb_start = in_valid[0] ? in_sb_start[0] : in_sb_start[1];

  assign keep_carry = carry_valid;
  assign emit = keep_carry ? first_valid : both_valid;
  assign entry_data = keep_carry ? {first_column, carry_column} : {in_column1, first_column};
  assign entry_sb_first = keep_carry ? carry_sb_start : first_sb_start;
  assign emit_index = entry_sb_first ? 8'd0 : entry_index;

  always_comb begin
    case (emit_index)
      8'd63: block_end = 4'b0100;
      8'd127: block_end = 4'b0010;
      8'd191: block_end = 4'b0001;
      8'd254: block_end = 4'b1000;
      default: block_end = 4'b0000;
    endcase
  end

  // Half entry and entry count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_sb_start <= 1'b0;
      entry_index <= 8'd0;
    end else begin
      if (in_abort) begin
        carry_valid <= 1'b0;
      end else if (keep_carry) begin
        carry_valid <= first_valid ? both_valid : 1'b1;
        carry_sb_start <= first_valid ? 1'b0 : carry_sb_start;
      end else begin
        carry_valid <= first_valid && !both_valid;
        carry_sb_start <= first_sb_start;
      end
      if (emit) begin
        entry_index <= emit_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_carry ? both_valid : (first_valid && !both_valid)) begin
      carry_column <= keep_carry ? in_column1 : first_column;
    end
  end

  // Data lost before the next superblock is marked on its first entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_pending <= 1'b1;
    end else if (in_abort) begin
      resync_pending <= 1'b1;
    end else if (emit && entry_sb_first) begin
      resync_pending <= 1'b0;
    end
  end

  // Entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_sb_first <= 1'b0;
      wr_resync <= 1'b0;
      wr_block_end <= 4'b0000;
    end else begin
      wr_valid <= emit;
      wr_sb_first <= emit && entry_sb_first;
      wr_resync <= emit && entry_sb_first && resync_pending;
      wr_block_end <= emit ? block_end : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      wr_data <= entry_data;
    end
  end

endmodule
