// Packer and pacer. The sequencer turns lines from the prefetch queue and packets from the SDP buffer
// into stream words (with the repacker for pixels) and queues them. The pacer sends one word for every
// slot 1 to 63 of every MTP while it holds a credit of the DP crossing, with stream words only in the
// eligible slots that the allocation gives for that MTP, and stuff or idle words everywhere else.
module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // prefetch queue of the line buffer
  input  logic [119:0] pq_data,
  input  logic [2:0]   pq_flags,
  input  logic         pq_valid,
  output logic         pq_pop,

  // SDP buffer
  input  logic [5:0]   sdp_count,
  output logic         sdp_rd_req,
  input  logic         sdp_rd_grant,
  input  logic [31:0]  sdp_rd_data,
  input  logic         sdp_rd_valid,
  output logic         sdp_flush,

  // configuration and measured timing
  input  logic         cfg_stream_enable,
  input  logic [15:0]  cfg_h_active,
  input  logic [15:0]  meas_h_total,
  input  logic [15:0]  meas_h_active,
  input  logic [15:0]  meas_h_sync,
  input  logic [15:0]  meas_v_total,
  input  logic [15:0]  meas_v_active,
  input  logic [15:0]  meas_v_sync,

  // allocation channel
  input  logic         alloc_load,
  input  logic [5:0]   alloc_start,
  input  logic [5:0]   alloc_end,
  input  logic [5:0]   alloc_x,
  input  logic [7:0]   alloc_y,
  input  logic         alloc_now,

  // DP crossing, write side
  output logic         dp_wr_valid,
  output logic [127:0] dp_wr_data,
  output logic [5:0]   dp_wr_tag,
  output logic         dp_wr_payload,
  input  logic [4:0]   dp_free,
  input  logic         dp_blocked,

  // events
  output logic         alloc_applied,
  output logic         line_discarded
);

  logic         running_q;
  logic [13:0]  h_active_q;
  logic         blocked_q;
  logic         has_slots;
  logic [5:0]   eligible_first;
  logic [5:0]   eligible_last;
  logic         first_slot_eligible;
  logic         mtp_start;
  logic         push;
  logic [127:0] push_word;
  logic         room;
  logic         room_for_two;
  logic         feed;
  logic [119:0] group;
  logic         flush;
  logic [127:0] packed_word;
  logic         packed_valid;
  logic         closes_word;
  logic         sdp_ready;
  logic [255:0] sdp_words;
  logic         sdp_busy;
  logic         sdp_take;
  logic         repacking;

  // Stream state. Only the pacer sees dp_blocked at once; the unit builders follow a cycle later,
  // and the pacer's queue drops whatever they push in that cycle.
  // H_ACTIVE is registered beside stream_enable, so a line header never mixes two snapshots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      blocked_q <= 1'b0;
      h_active_q <= 14'd0;
    end else begin
      running_q <= cfg_stream_enable && has_slots && !dp_blocked;
      blocked_q <= dp_blocked;
      h_active_q <= cfg_h_active[15:2];
    end
  end

  assign sdp_flush = !running_q;

  pk_alloc u_alloc (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .alloc_load         (alloc_load),
    .alloc_start        (alloc_start),
    .alloc_end          (alloc_end),
    .alloc_x            (alloc_x),
    .alloc_y            (alloc_y),
    .alloc_now          (alloc_now),
    .mtp_start          (mtp_start),
    .has_slots          (has_slots),
    .eligible_first     (eligible_first),
    .eligible_last      (eligible_last),
    .first_slot_eligible(first_slot_eligible),
    .alloc_applied      (alloc_applied)
  );

  pk_pacer u_pacer (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_free            (dp_free),
    .dp_blocked         (dp_blocked),
    .eligible_first     (eligible_first),
    .eligible_last      (eligible_last),
    .first_slot_eligible(first_slot_eligible),
    .mtp_start          (mtp_start),
    .push               (push),
    .push_word          (push_word),
    .room               (room),
    .room_for_two       (room_for_two),
    .dp_wr_valid        (dp_wr_valid),
    .dp_wr_data         (dp_wr_data),
    .dp_wr_tag          (dp_wr_tag),
    .dp_wr_payload      (dp_wr_payload)
  );

  pk_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .running       (running_q),
    .blocked       (blocked_q),
    .room          (room),
    .room_for_two  (room_for_two),
    .pq_data       (pq_data),
    .pq_flags      (pq_flags),
    .pq_valid      (pq_valid),
    .pq_pop        (pq_pop),
    .cfg_h_active  ({h_active_q, 2'b00}),
    .meas_h_total  (meas_h_total),
    .meas_h_active (meas_h_active),
    .meas_h_sync   (meas_h_sync),
    .meas_v_total  (meas_v_total),
    .meas_v_active (meas_v_active),
    .meas_v_sync   (meas_v_sync),
    .repacking     (repacking),
    .feed          (feed),
    .group         (group),
    .flush         (flush),
    .packed_word   (packed_word),
    .packed_valid  (packed_valid),
    .closes_word   (closes_word),
    .sdp_ready     (sdp_ready),
    .sdp_words     (sdp_words),
    .sdp_busy      (sdp_busy),
    .sdp_take      (sdp_take),
    .push          (push),
    .push_word     (push_word),
    .line_discarded(line_discarded)
  );

  pk_repacker u_repacker (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (blocked_q),
    .active     (repacking),
    .feed       (feed),
    .group      (group),
    .flush      (flush),
    .word       (packed_word),
    .word_valid (packed_valid),
    .closes_word(closes_word)
  );

  pk_sdp_reader u_sdp_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .running     (running_q),
    .blocked     (blocked_q),
    .busy        (sdp_busy),
    .take        (sdp_take),
    .sdp_count   (sdp_count),
    .sdp_rd_req  (sdp_rd_req),
    .sdp_rd_grant(sdp_rd_grant),
    .sdp_rd_data (sdp_rd_data),
    .sdp_rd_valid(sdp_rd_valid),
    .ready       (sdp_ready),
    .words       (sdp_words)
  );

endmodule
