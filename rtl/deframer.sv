// Deframer: splits the corrected FRL word stream into video groups for the line buffer, data
// islands for the SDP ring, and line and frame timing. Beats of two words pass an input register,
// a header decode stage and a packet walk stage, which advance together; everything after the walk
// stage never stalls. Instead the input is held (df_in_ready low) a cycle ahead, whenever the beat
// in the walk stage might not fit in the line-buffer queue or the staging FIFO.
module deframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  df_in_data,
  input  logic [1:0]   df_in_valid,
  input  logic         df_in_first,
  input  logic         df_in_last,
  input  logic         df_in_resync,
  output logic         df_in_ready,
  input  logic [15:0]  cfg_h_active,
  input  logic [15:0]  cfg_h_total,
  input  logic [15:0]  cfg_h_sync,
  input  logic [15:0]  cfg_v_active,
  input  logic [15:0]  cfg_v_total,
  input  logic [15:0]  cfg_v_sync,
  output logic [119:0] lb_wr_data,
  output logic [2:0]   lb_wr_flags,
  output logic         lb_wr_valid,
  input  logic         lb_wr_ready,
  output logic [5:0]   sdp_count,
  input  logic         sdp_rd_req,
  output logic         sdp_rd_grant,
  output logic [31:0]  sdp_rd_data,
  output logic         sdp_rd_valid,
  input  logic         sdp_flush,
  output logic [15:0]  meas_h_total,
  output logic [15:0]  meas_h_active,
  output logic [15:0]  meas_h_sync,
  output logic [15:0]  meas_v_total,
  output logic [15:0]  meas_v_active,
  output logic [15:0]  meas_v_sync,
  output logic         meas_valid,
  output logic         df_parse_error,
  output logic         timing_mismatch,
  output logic         sdp_overflow,
  output logic         timing_match
);

  logic hold;
  logic advance;

  assign advance = !hold;
  assign df_in_ready = !hold;

  // input register
  logic        a_valid;
  logic [1:0]  a_word_valid;
  logic [63:0] a_data;
  logic        a_first;
  logic        a_last;
  logic        a_resync;
  logic [7:0]  a_position;
  logic [7:0]  next_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      next_position <= 8'd0;
    end else if (advance) begin
      a_valid <= df_in_valid != 2'b00;
      if (df_in_valid != 2'b00) begin
        next_position <= df_in_first ? 8'd2 : next_position + 8'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_word_valid <= df_in_valid;
      a_data <= df_in_data;
      a_first <= df_in_first;
      a_last <= df_in_last;
      a_resync <= df_in_resync;
      a_position <= df_in_first ? 8'd0 : next_position;
    end
  end

  // decode and walk
  logic            c_valid;
  logic [63:0]     c_data;
  logic            c_resync;
  logic            c_cut;
  logic [1:0]      c_video_header;
  logic [1:0]      c_blank_header;
  logic [1:0]      c_island_header;
  logic [1:0]      c_bad_header;
  logic [1:0]      c_video_word;
  logic [1:0]      c_island_word;
  logic [1:0][3:0] c_island_index;

  df_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .a_valid        (a_valid),
    .a_word_valid   (a_word_valid),
    .a_data         (a_data),
    .a_first        (a_first),
    .a_last         (a_last),
    .a_resync       (a_resync),
    .a_position     (a_position),
    .c_valid        (c_valid),
    .c_data         (c_data),
    .c_resync       (c_resync),
    .c_cut          (c_cut),
    .c_video_header (c_video_header),
    .c_blank_header (c_blank_header),
    .c_island_header(c_island_header),
    .c_bad_header   (c_bad_header),
    .c_video_word   (c_video_word),
    .c_island_word  (c_island_word),
    .c_island_index (c_island_index)
  );

  // walk stage beat and its aborts
  logic fire;
  logic abort_first;
  logic abort_last;

  assign fire = c_valid && advance;
  assign abort_first = c_resync || c_cut;
  assign abort_last = c_bad_header != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      df_parse_error <= 1'b0;
    end else begin
      df_parse_error <= fire && (abort_last || c_cut);
    end
  end

  // video
  logic       line_open_first;
  logic [1:0] frame_start_word;
  logic       video_busy;

  df_video u_video (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .c_valid         (c_valid),
    .fire            (fire),
    .c_data          (c_data),
    .c_video_header  (c_video_header),
    .c_blank_header  (c_blank_header),
    .c_video_word    (c_video_word),
    .abort_first     (abort_first),
    .abort_last      (abort_last),
    .line_open_first (line_open_first),
    .frame_start_word(frame_start_word),
    .busy            (video_busy),
    .lb_wr_data      (lb_wr_data),
    .lb_wr_flags     (lb_wr_flags),
    .lb_wr_valid     (lb_wr_valid),
    .lb_wr_ready     (lb_wr_ready)
  );

  // timing
  df_timing u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fire            (fire),
    .c_data          (c_data),
    .c_video_header  (c_video_header),
    .c_blank_header  (c_blank_header),
    .line_open_first (line_open_first),
    .frame_start_word(frame_start_word),
    .abort_first     (abort_first),
    .abort_last      (abort_last),
    .cfg_h_active    (cfg_h_active),
    .cfg_h_total     (cfg_h_total),
    .cfg_h_sync      (cfg_h_sync),
    .cfg_v_active    (cfg_v_active),
    .cfg_v_total     (cfg_v_total),
    .cfg_v_sync      (cfg_v_sync),
    .meas_h_total    (meas_h_total),
    .meas_h_active   (meas_h_active),
    .meas_h_sync     (meas_h_sync),
    .meas_v_total    (meas_v_total),
    .meas_v_active   (meas_v_active),
    .meas_v_sync     (meas_v_sync),
    .meas_valid      (meas_valid),
    .timing_mismatch (timing_mismatch),
    .timing_match    (timing_match)
  );

  // islands
  logic [1:0]  push_count;
  logic [1:0]  push_bound;
  logic [31:0] push_data0;
  logic [31:0] push_data1;
  logic        commit;
  logic        rollback;
  logic        slot_take;
  logic        slot_return;
  logic        ring_free;

  df_island u_island (
    .clk            (clk),
    .rst_n          (rst_n),
    .c_valid        (c_valid),
    .fire           (fire),
    .c_data         (c_data),
    .c_cut          (c_cut),
    .c_island_header(c_island_header),
    .c_island_word  (c_island_word),
    .c_island_index (c_island_index),
    .sdp_flush      (sdp_flush),
    .ring_free      (ring_free),
    .push_count     (push_count),
    .push_bound     (push_bound),
    .push_data0     (push_data0),
    .push_data1     (push_data1),
    .commit         (commit),
    .rollback       (rollback),
    .slot_take      (slot_take),
    .slot_return    (slot_return),
    .sdp_overflow   (sdp_overflow)
  );

  // staging FIFO
  logic        push_possible;
  logic [31:0] head_data;
  logic        head_ready;
  logic        pop;
  logic        staging_full;

  assign push_possible = fire && c_island_word != 2'b00;

  df_staging_fifo u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_possible(push_possible),
    .push_count   (push_count),
    .push_bound   (push_bound),
    .push_data0   (push_data0),
    .push_data1   (push_data1),
    .commit       (commit),
    .rollback     (rollback),
    .pop          (pop),
    .head_data    (head_data),
    .head_ready   (head_ready),
    .nearly_full  (staging_full)
  );

  // SDP ring
  df_sdp_ring u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en    (scan_en),
    .head_ready  (head_ready),
    .head_data   (head_data),
    .pop         (pop),
    .slot_take   (slot_take),
    .slot_return (slot_return),
    .ring_free   (ring_free),
    .sdp_count   (sdp_count),
    .sdp_rd_req  (sdp_rd_req),
    .sdp_rd_grant(sdp_rd_grant),
    .sdp_rd_data (sdp_rd_data),
    .sdp_rd_valid(sdp_rd_valid),
    .sdp_flush   (sdp_flush)
  );

  // input hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= video_busy || staging_full;
    end
  end

endmodule
