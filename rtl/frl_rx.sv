// FRL receive: decode, deskew, framing and descrambling of four 36-bit lanes.
// Characters are classified as they enter, buffered per lane until the four lanes line
// up on their start characters, then counted into superblocks, checked for lock and
// descrambled. Delivered superblocks leave as entries of eight character payloads for
// the FRL crossing, 255 entries per superblock.
module frl_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_frl_enable,
  input  logic [143:0] frl_rx_data,
  input  logic [3:0]   frl_rx_valid,
  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic         wr_sb_first,
  output logic         wr_resync,
  output logic [3:0]   wr_block_end,
  output logic         frl_locked,
  output logic         lock_lost,
  output logic         superblock,
  output logic [4:0]   char_error_count
);

  localparam logic [1:0] KIND_INVALID = 2'b01;

  logic [3:0] char_valid;
  logic [71:0] char0;
  logic [71:0] char1;

  logic restart;
  logic [1:0] aligned_columns;
  logic aligned_start;
  logic [71:0] aligned_column0;
  logic [71:0] aligned_column1;
  logic overrun;

  logic [1:0] packer_valid;
  logic [1:0] packer_sb_start;
  logic [63:0] packer_column0;
  logic [63:0] packer_column1;
  logic packer_abort;
  logic [3:0] start_errors;
  logic [3:0] invalid_count;
  logic [3:0] invalid_q;

  // Lane decode
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    frl_lane_decode u_decode (
      .clk       (clk),
      .rst_n     (rst_n),
      .lane_data (frl_rx_data[36*lane +: 36]),
      .lane_valid(frl_rx_valid[lane]),
      .char_valid(char_valid[lane]),
      .char0     (char0[18*lane +: 18]),
      .char1     (char1[18*lane +: 18])
    );
  end

  frl_deskew u_deskew (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .in_valid   (char_valid),
    .in_char0   (char0),
    .in_char1   (char1),
    .out_columns(aligned_columns),
    .out_align  (aligned_start),
    .out_column0(aligned_column0),
    .out_column1(aligned_column1),
    .out_overrun(overrun)
  );

  frl_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (cfg_frl_enable),
    .in_columns      (aligned_columns),
    .in_align        (aligned_start),
    .in_column0      (aligned_column0),
    .in_column1      (aligned_column1),
    .in_overrun      (overrun),
    .restart         (restart),
    .out_valid       (packer_valid),
    .out_sb_start    (packer_sb_start),
    .out_column0     (packer_column0),
    .out_column1     (packer_column1),
    .out_abort       (packer_abort),
    .locked          (frl_locked),
    .lock_lost       (lock_lost),
    .superblock      (superblock),
    .start_errors    (start_errors)
  );

  // Character errors. Invalid characters count wherever the lanes are taken, also at start
  // positions and while the receiver searches. Start characters at data positions come from
  // the framer.
  always_comb begin
    invalid_count = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (char_valid[lane] && char0[18*lane+16 +: 2] == KIND_INVALID) begin
        invalid_count = invalid_count + 4'd1;
      end
      if (char_valid[lane] && char1[18*lane+16 +: 2] == KIND_INVALID) begin
        invalid_count = invalid_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalid_q <= 4'd0;
      char_error_count <= 5'd0;
    end else begin
      invalid_q <= cfg_frl_enable ? invalid_count : 4'd0;
      char_error_count <= {1'b0, invalid_q} + {1'b0, start_errors};
    end
  end

  frl_entry_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (packer_valid),
    .in_sb_start (packer_sb_start),
    .in_column0  (packer_column0),
    .in_column1  (packer_column1),
    .in_abort    (packer_abort),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_sb_first (wr_sb_first),
    .wr_resync   (wr_resync),
    .wr_block_end(wr_block_end)
  );

endmodule
