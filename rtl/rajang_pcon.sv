// Rajang-PCON converter core: HDMI 2.1 FRL in, DisplayPort 2.1 128b/132b MST out
module rajang_pcon (
  input  logic [143:0] frl_rx_data,
  input  logic [3:0]   frl_rx_valid,
  output logic [127:0] dp_tx_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic         reg_irq,
  output logic [31:0]  reg_rdata,

  input  logic         core_clk_full,
  input  logic         core_clk_half,
  input  logic         dp_clk_full,
  input  logic         dp_clk_half,
  input  logic         frl_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_clk_sel,
  input  logic         dp_clk_sel,
  input  logic         frl_rst_n,
  input  logic         core_rst_n,
  input  logic         dp_rst_n,
  input  logic         cfg_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic frl_root_clk;
  logic core_root_clk;
  logic dp_root_clk;
  logic cfg_root_clk;
  logic frl_rst_sync_n;
  logic core_rst_sync_n;
  logic dp_rst_sync_n;
  logic cfg_rst_sync_n;
  logic frl_fifo_wr_rst_n;
  logic frl_fifo_rd_rst_n;
  logic dp_fifo_wr_rst_n;
  logic dp_fifo_rd_rst_n;
  logic frl_link_cfg_rst_n;
  logic frl_link_dest_rst_n;
  logic core_link_cfg_rst_n;
  logic core_link_dest_rst_n;
  logic dp_link_cfg_rst_n;
  logic dp_link_dest_rst_n;
  logic core_clk_is_half;
  logic dp_clk_is_half;

  // FRL receive to FRL crossing
  logic         frl_wr_valid;
  logic [127:0] frl_wr_data;
  logic         frl_wr_sb_first;
  logic         frl_wr_resync;
  logic [3:0]   frl_wr_block_end;
  logic         frl_locked;
  logic         lock_lost;
  logic         frl_superblock;
  logic [4:0]   char_error_count;
  logic         frl_overflow;

  // FRL crossing to RS decoder
  logic [63:0] rs_in_data;
  logic        rs_in_valid;
  logic        rs_in_first;
  logic        rs_in_last;
  logic        rs_in_sb_first;
  logic        rs_in_resync;
  logic        rs_in_ready;

  // RS decoder to deframer
  logic [63:0] df_in_data;
  logic [1:0]  df_in_valid;
  logic        df_in_first;
  logic        df_in_last;
  logic        df_in_resync;
  logic        df_in_ready;
  logic        rs_block_done;
  logic [3:0]  rs_block_corrected;
  logic        rs_bad_block;
  logic        rs_cut_block;
  logic        rs_superblock_done;

  // Deframer to line buffer and packer
  logic [119:0] lb_wr_data;
  logic [2:0]   lb_wr_flags;
  logic         lb_wr_valid;
  logic         lb_wr_ready;
  logic [5:0]   sdp_count;
  logic         sdp_rd_req;
  logic         sdp_rd_grant;
  logic [31:0]  sdp_rd_data;
  logic         sdp_rd_valid;
  logic         sdp_flush;
  logic [15:0]  meas_h_total;
  logic [15:0]  meas_h_active;
  logic [15:0]  meas_h_sync;
  logic [15:0]  meas_v_total;
  logic [15:0]  meas_v_active;
  logic [15:0]  meas_v_sync;
  logic         meas_valid;
  logic         df_parse_error;
  logic         timing_mismatch;
  logic         sdp_overflow;
  logic         timing_match;

  // Line buffer to packer
  logic [119:0] pq_data;
  logic [2:0]   pq_flags;
  logic         pq_valid;
  logic         pq_pop;

  // Packer to DP crossing
  logic         dp_wr_valid;
  logic [127:0] dp_wr_data;
  logic [5:0]   dp_wr_tag;
  logic         dp_wr_payload;
  logic [4:0]   dp_free;
  logic         dp_blocked;
  logic         dp_overflow;
  logic         alloc_applied;
  logic         line_discarded;

  // DP crossing to encoder
  logic [127:0] dp_rd_data;
  logic [5:0]   dp_rd_tag;
  logic         dp_rd_payload;
  logic         dp_rd_empty;
  logic         dp_rd_pop;
  logic         dp_underflow;
  logic [31:0]  mtp_count;

  // Configuration
  logic        frl_enable;
  logic        stream_enable;
  logic        scramble_enable;
  logic [15:0] exp_h_active;
  logic [15:0] exp_h_total;
  logic [15:0] exp_h_sync;
  logic [15:0] exp_v_active;
  logic [15:0] exp_v_total;
  logic [15:0] exp_v_sync;
  logic [5:0]  alloc_start;
  logic [5:0]  alloc_end;
  logic [5:0]  alloc_x;
  logic [7:0]  alloc_y;
  logic        alloc_now;
  logic        alloc_load;

  // Scan ends, reconnected by the scan insertion
  logic [7:0] scan_in_gated;
  logic [7:0] scan_chain_end;

  clk_rst u_clk_rst (
    .core_clk_full       (core_clk_full),
    .core_clk_half       (core_clk_half),
    .core_clk_sel        (core_clk_sel),
    .dp_clk_full         (dp_clk_full),
    .dp_clk_half         (dp_clk_half),
    .dp_clk_sel          (dp_clk_sel),
    .frl_clk             (frl_clk),
    .cfg_clk             (cfg_clk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .frl_rst_n           (frl_rst_n),
    .core_rst_n          (core_rst_n),
    .dp_rst_n            (dp_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .core_clk_out        (core_root_clk),
    .dp_clk_out          (dp_root_clk),
    .frl_clk_out         (frl_root_clk),
    .cfg_clk_out         (cfg_root_clk),
    .frl_rst_sync_n      (frl_rst_sync_n),
    .core_rst_sync_n     (core_rst_sync_n),
    .dp_rst_sync_n       (dp_rst_sync_n),
    .cfg_rst_sync_n      (cfg_rst_sync_n),
    .frl_fifo_wr_rst_n   (frl_fifo_wr_rst_n),
    .frl_fifo_rd_rst_n   (frl_fifo_rd_rst_n),
    .dp_fifo_wr_rst_n    (dp_fifo_wr_rst_n),
    .dp_fifo_rd_rst_n    (dp_fifo_rd_rst_n),
    .frl_link_cfg_rst_n  (frl_link_cfg_rst_n),
    .frl_link_dest_rst_n (frl_link_dest_rst_n),
    .core_link_cfg_rst_n (core_link_cfg_rst_n),
    .core_link_dest_rst_n(core_link_dest_rst_n),
    .dp_link_cfg_rst_n   (dp_link_cfg_rst_n),
    .dp_link_dest_rst_n  (dp_link_dest_rst_n),
    .core_clk_is_half    (core_clk_is_half),
    .dp_clk_is_half      (dp_clk_is_half)
  );

  // FRL side
  frl_rx u_frl_rx (
    .clk             (frl_root_clk),
    .rst_n           (frl_rst_sync_n),
    .cfg_frl_enable  (frl_enable),
    .frl_rx_data     (frl_rx_data),
    .frl_rx_valid    (frl_rx_valid),
    .wr_valid        (frl_wr_valid),
    .wr_data         (frl_wr_data),
    .wr_sb_first     (frl_wr_sb_first),
    .wr_resync       (frl_wr_resync),
    .wr_block_end    (frl_wr_block_end),
    .frl_locked      (frl_locked),
    .lock_lost       (lock_lost),
    .superblock      (frl_superblock),
    .char_error_count(char_error_count)
  );

  frl_fifo u_frl_fifo (
    .wr_clk           (frl_root_clk),
    .wr_rst_n         (frl_rst_sync_n),
    .wr_crossing_rst_n(frl_fifo_wr_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (frl_wr_valid),
    .wr_data          (frl_wr_data),
    .wr_sb_first      (frl_wr_sb_first),
    .wr_resync        (frl_wr_resync),
    .wr_block_end     (frl_wr_block_end),
    .frl_overflow     (frl_overflow),
    .rd_clk           (core_root_clk),
    .rd_rst_n         (core_rst_sync_n),
    .rd_crossing_rst_n(frl_fifo_rd_rst_n),
    .rs_in_data       (rs_in_data),
    .rs_in_valid      (rs_in_valid),
    .rs_in_first      (rs_in_first),
    .rs_in_last       (rs_in_last),
    .rs_in_sb_first   (rs_in_sb_first),
    .rs_in_resync     (rs_in_resync),
    .rs_in_ready      (rs_in_ready)
  );

  // Core
  rs_dec u_rs_dec (
    .clk               (core_root_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en(scan_en),
    .rs_in_data        (rs_in_data),
    .rs_in_valid       (rs_in_valid),
    .rs_in_first       (rs_in_first),
    .rs_in_last        (rs_in_last),
    .rs_in_sb_first    (rs_in_sb_first),
    .rs_in_resync      (rs_in_resync),
    .rs_in_ready       (rs_in_ready),
    .df_in_data        (df_in_data),
    .df_in_valid       (df_in_valid),
    .df_in_first       (df_in_first),
    .df_in_last        (df_in_last),
    .df_in_resync      (df_in_resync),
    .df_in_ready       (df_in_ready),
    .rs_block_done     (rs_block_done),
    .rs_block_corrected(rs_block_corrected),
    .rs_bad_block      (rs_bad_block),
    .rs_cut_block      (rs_cut_block),
    .rs_superblock_done(rs_superblock_done)
  );

  deframer u_deframer (
    .clk            (core_root_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en(scan_en),
    .df_in_data     (df_in_data),
    .df_in_valid    (df_in_valid),
    .df_in_first    (df_in_first),
    .df_in_last     (df_in_last),
    .df_in_resync   (df_in_resync),
    .df_in_ready    (df_in_ready),
    .cfg_h_active   (exp_h_active),
    .cfg_h_total    (exp_h_total),
    .cfg_h_sync     (exp_h_sync),
    .cfg_v_active   (exp_v_active),
    .cfg_v_total    (exp_v_total),
    .cfg_v_sync     (exp_v_sync),
    .lb_wr_data     (lb_wr_data),
    .lb_wr_flags    (lb_wr_flags),
    .lb_wr_valid    (lb_wr_valid),
    .lb_wr_ready    (lb_wr_ready),
    .sdp_count      (sdp_count),
    .sdp_rd_req     (sdp_rd_req),
    .sdp_rd_grant   (sdp_rd_grant),
    .sdp_rd_data    (sdp_rd_data),
    .sdp_rd_valid   (sdp_rd_valid),
    .sdp_flush      (sdp_flush),
    .meas_h_total   (meas_h_total),
    .meas_h_active  (meas_h_active),
    .meas_h_sync    (meas_h_sync),
    .meas_v_total   (meas_v_total),
    .meas_v_active  (meas_v_active),
    .meas_v_sync    (meas_v_sync),
    .meas_valid     (meas_valid),
    .df_parse_error (df_parse_error),
    .timing_mismatch(timing_mismatch),
    .sdp_overflow   (sdp_overflow),
    .timing_match   (timing_match)
  );

  line_buf u_line_buf (
    .clk        (core_root_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en(scan_en),
    .lb_wr_data (lb_wr_data),
    .lb_wr_flags(lb_wr_flags),
    .lb_wr_valid(lb_wr_valid),
    .lb_wr_ready(lb_wr_ready),
    .pq_data    (pq_data),
    .pq_flags   (pq_flags),
    .pq_valid   (pq_valid),
    .pq_pop     (pq_pop)
  );

  packer u_packer (
    .clk              (core_root_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en(scan_en),
    .pq_data          (pq_data),
    .pq_flags         (pq_flags),
    .pq_valid         (pq_valid),
    .pq_pop           (pq_pop),
    .sdp_count        (sdp_count),
    .sdp_rd_req       (sdp_rd_req),
    .sdp_rd_grant     (sdp_rd_grant),
    .sdp_rd_data      (sdp_rd_data),
    .sdp_rd_valid     (sdp_rd_valid),
    .sdp_flush        (sdp_flush),
    .cfg_stream_enable(stream_enable),
    .cfg_h_active     (exp_h_active),
    .meas_h_total     (meas_h_total),
    .meas_h_active    (meas_h_active),
    .meas_h_sync      (meas_h_sync),
    .meas_v_total     (meas_v_total),
    .meas_v_active    (meas_v_active),
    .meas_v_sync      (meas_v_sync),
    .alloc_load       (alloc_load),
    .alloc_start      (alloc_start),
    .alloc_end        (alloc_end),
    .alloc_x          (alloc_x),
    .alloc_y          (alloc_y),
    .alloc_now        (alloc_now),
    .dp_wr_valid      (dp_wr_valid),
    .dp_wr_data       (dp_wr_data),
    .dp_wr_tag        (dp_wr_tag),
    .dp_wr_payload    (dp_wr_payload),
    .dp_free          (dp_free),
    .dp_blocked       (dp_blocked),
    .alloc_applied    (alloc_applied),
    .line_discarded   (line_discarded)
  );

  // DP side
  dp_fifo u_dp_fifo (
    .wr_clk           (core_root_clk),
    .wr_rst_n         (core_rst_sync_n),
    .wr_crossing_rst_n(dp_fifo_wr_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (dp_wr_valid),
    .wr_data          (dp_wr_data),
    .wr_tag           (dp_wr_tag),
    .wr_payload       (dp_wr_payload),
    .dp_free          (dp_free),
    .dp_blocked       (dp_blocked),
    .dp_overflow      (dp_overflow),
    .rd_clk           (dp_root_clk),
    .rd_crossing_rst_n(dp_fifo_rd_rst_n),
    .rd_data          (dp_rd_data),
    .rd_tag           (dp_rd_tag),
    .rd_payload       (dp_rd_payload),
    .rd_empty         (dp_rd_empty),
    .rd_pop           (dp_rd_pop)
  );

  encoder u_encoder (
    .clk                (dp_root_clk),
    .rst_n              (dp_rst_sync_n),
    .scan_en(scan_en),
    .cfg_scramble_enable(scramble_enable),
    .rd_data            (dp_rd_data),
    .rd_tag             (dp_rd_tag),
    .rd_payload         (dp_rd_payload),
    .rd_empty           (dp_rd_empty),
    .rd_pop             (dp_rd_pop),
    .dp_tx_data         (dp_tx_data),
    .dp_underflow       (dp_underflow),
    .mtp_count          (mtp_count)
  );

  // Register port
  regs u_regs (
    .cfg_clk             (cfg_root_clk),
    .cfg_rst_n           (cfg_rst_sync_n),
    .frl_clk             (frl_root_clk),
    .frl_rst_n           (frl_rst_sync_n),
    .core_clk            (core_root_clk),
    .core_rst_n          (core_rst_sync_n),
    .dp_clk              (dp_root_clk),
    .dp_rst_n            (dp_rst_sync_n),
    .frl_link_cfg_rst_n  (frl_link_cfg_rst_n),
    .frl_link_dest_rst_n (frl_link_dest_rst_n),
    .core_link_cfg_rst_n (core_link_cfg_rst_n),
    .core_link_dest_rst_n(core_link_dest_rst_n),
    .dp_link_cfg_rst_n   (dp_link_cfg_rst_n),
    .dp_link_dest_rst_n  (dp_link_dest_rst_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_err             (reg_err),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .core_clk_is_half    (core_clk_is_half),
    .dp_clk_is_half      (dp_clk_is_half),
    .frl_enable          (frl_enable),
    .frl_locked          (frl_locked),
    .lock_lost           (lock_lost),
    .frl_overflow        (frl_overflow),
    .char_errors         (char_error_count),
    .stream_enable       (stream_enable),
    .exp_h_active        (exp_h_active),
    .exp_h_total         (exp_h_total),
    .exp_h_sync          (exp_h_sync),
    .exp_v_active        (exp_v_active),
    .exp_v_total         (exp_v_total),
    .exp_v_sync          (exp_v_sync),
    .alloc_start         (alloc_start),
    .alloc_end           (alloc_end),
    .alloc_x             (alloc_x),
    .alloc_y             (alloc_y),
    .alloc_now           (alloc_now),
    .alloc_load          (alloc_load),
    .alloc_applied       (alloc_applied),
    .timing_match        (timing_match),
    .timing_mismatch     (timing_mismatch),
    .df_parse_error      (df_parse_error),
    .sdp_overflow        (sdp_overflow),
    .meas_h_total        (meas_h_total),
    .meas_h_active       (meas_h_active),
    .meas_h_sync         (meas_h_sync),
    .meas_v_total        (meas_v_total),
    .meas_v_active       (meas_v_active),
    .meas_v_sync         (meas_v_sync),
    .rs_block_done       (rs_block_done),
    .rs_block_corrected  (rs_block_corrected),
    .rs_bad_block        (rs_bad_block),
    .rs_cut_block        (rs_cut_block),
    .rs_superblock_done  (rs_superblock_done),
    .dp_overflow         (dp_overflow),
    .scramble_enable     (scramble_enable),
    .dp_underflow        (dp_underflow),
    .mtp_count           (mtp_count)
  );

  // Scan ports held at zero outside test mode. The chain ends are tied here and
  // connected to the stitched chains by the scan insertion.
  assign scan_chain_end = '0;

  AND2x2_ASAP7_75t_L u_scan_in_and_0 (
    .A(scan_in[0]),
    .B(test_mode),
    .Y(scan_in_gated[0])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_1 (
    .A(scan_in[1]),
    .B(test_mode),
    .Y(scan_in_gated[1])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_2 (
    .A(scan_in[2]),
    .B(test_mode),
    .Y(scan_in_gated[2])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_3 (
    .A(scan_in[3]),
    .B(test_mode),
    .Y(scan_in_gated[3])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_4 (
    .A(scan_in[4]),
    .B(test_mode),
    .Y(scan_in_gated[4])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_5 (
    .A(scan_in[5]),
    .B(test_mode),
    .Y(scan_in_gated[5])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_6 (
    .A(scan_in[6]),
    .B(test_mode),
    .Y(scan_in_gated[6])
  );

  AND2x2_ASAP7_75t_L u_scan_in_and_7 (
    .A(scan_in[7]),
    .B(test_mode),
    .Y(scan_in_gated[7])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_0 (
    .A(test_mode),
    .B(scan_chain_end[0]),
    .Y(scan_out[0])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_1 (
    .A(test_mode),
    .B(scan_chain_end[1]),
    .Y(scan_out[1])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_2 (
    .A(test_mode),
    .B(scan_chain_end[2]),
    .Y(scan_out[2])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_3 (
    .A(test_mode),
    .B(scan_chain_end[3]),
    .Y(scan_out[3])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_4 (
    .A(test_mode),
    .B(scan_chain_end[4]),
    .Y(scan_out[4])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_5 (
    .A(test_mode),
    .B(scan_chain_end[5]),
    .Y(scan_out[5])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_6 (
    .A(test_mode),
    .B(scan_chain_end[6]),
    .Y(scan_out[6])
  );

  AND2x2_ASAP7_75t_L u_scan_out_and_7 (
    .A(test_mode),
    .B(scan_chain_end[7]),
    .Y(scan_out[7])
  );

endmodule
