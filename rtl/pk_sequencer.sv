// Builds the stream's units (LINE, MSA, SDP and pixel words) from the prefetch queue and the SDP
// registers, and pushes them into the pacer's queue. A line takes exactly G groups: missing ones are
// fed as zero groups, and entries after them are dropped up to the next line start. While the stream is
// stopped, the line in progress is finished with zero groups and every other entry is dropped, so the
// line buffer never waits, and the next line is taken only from its start. Pixel words reach the pacer
// through the repacker's output register a cycle after their group, so room is judged with that
// word counted.
module pk_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,
  input  logic         blocked,
  input  logic         room,
  input  logic         room_for_two,
  input  logic [119:0] pq_data,
  input  logic [2:0]   pq_flags,
  input  logic         pq_valid,
  output logic         pq_pop,
  input  logic [15:0]  cfg_h_active,
  input  logic [15:0]  meas_h_total,
  input  logic [15:0]  meas_h_active,
  input  logic [15:0]  meas_h_sync,
  input  logic [15:0]  meas_v_total,
  input  logic [15:0]  meas_v_active,
  input  logic [15:0]  meas_v_sync,
  output logic         repacking,
  output logic         feed,
  output logic [119:0] group,
  output logic         flush,
  input  logic [127:0] packed_word,
  input  logic         packed_valid,
  input  logic         closes_word,
  input  logic         sdp_ready,
  input  logic [255:0] sdp_words,
  output logic         sdp_busy,
  output logic         sdp_take,
  output logic         push,
  output logic [127:0] push_word,
  output logic         line_discarded
);

  typedef enum logic [2:0] {
    BETWEEN,
    MSA,
    LINE,
    PIXELS,
    FLUSH,
    SDP_HEAD,
    SDP_LOW,
    SDP_HIGH
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        cut_q;
  logic        first_taken_q;
  logic        line_frame_q;
  logic [15:0] line_index_q;
  logic [15:0] next_index_q;
  logic [13:0] group_total_q;
  logic [13:0] group_last_q;
  logic [13:0] group_count_q;
  logic        fed_q;
  logic        seen_q;
  logic        seen_frame_q;
  logic [2:0]  sdp_run_q;

  logic        head_abort;
  logic        head_line_start;
  logic        head_frame_start;
  logic        in_line;
  logic        pixel_state;
  logic        line_cut;
  logic        no_groups;
  logic        own_pop;
  logic        free_head;
  logic        discard_pop;
  logic        take_pop;
  logic        abort_pop;
  logic        feed_zero;
  logic        last_group;
  logic        unit_push;
  logic        start_sdp;
  logic        start_line;
  logic        line_start_seen;
  logic [15:0] this_index;
  logic [15:0] index_now;
  logic [15:0] next_index_plus;
  logic        space;
  logic [13:0] group_count_plus;
  logic [127:0] msa_word;
  logic [127:0] line_word;
  logic [127:0] sdp_head_word;

  // head of the prefetch queue (flags: abort, frame start, line start)
  assign head_abort = pq_valid && pq_flags[2];
  assign head_line_start = pq_valid && pq_flags[0] && !pq_flags[2];
  assign head_frame_start = pq_flags[1];

  assign space = packed_valid ? room_for_two : room;

  assign in_line = (state_q == MSA) || (state_q == LINE) || (state_q == PIXELS);
  assign pixel_state = (state_q == PIXELS);
  assign line_cut = cut_q || !running;
  assign no_groups = (group_total_q == 14'd0);

  // entry pops
  assign own_pop = in_line && !first_taken_q && pq_valid && (line_cut || no_groups);
  assign free_head = !in_line || (line_cut && first_taken_q);
  assign discard_pop = free_head && pq_valid && (!head_line_start || !running);
  assign take_pop = pixel_state && !line_cut && pq_valid && !head_abort && space
                    && (!first_taken_q || !head_line_start);
  assign abort_pop = pixel_state && !line_cut && head_abort;
  assign pq_pop = rst_n && (own_pop || discard_pop || take_pop || abort_pop);

  // groups into the repacker
  assign feed_zero = pixel_state && line_cut && space && !blocked;
  assign feed = take_pop || feed_zero;
  assign group = take_pop ? pq_data : 120'd0;
  assign flush = (state_q == FLUSH) && space && !blocked;
  assign repacking = pixel_state || (state_q == FLUSH);

  // The group count and the line count take in their events a cycle late, so that no carry chain
  // waits for the late feed or line start. The comparison and the index allow for the event not
  // yet counted.
  assign group_count_plus = group_count_q + 14'd1;
  assign last_group = fed_q ? (group_count_plus == group_last_q) : (group_count_q == group_last_q);

  // unit starts between lines
  assign start_sdp = (state_q == BETWEEN) && running && sdp_ready
                     && (!head_line_start || sdp_run_q != 3'd4);
  assign start_line = (state_q == BETWEEN) && running && head_line_start && !start_sdp;
  assign line_start_seen = start_line || (discard_pop && head_line_start);

  // line index: 0 at a frame start, lines dropped whole counted too
  assign next_index_plus = next_index_q + 16'd1;
  assign index_now = !seen_q ? next_index_q : (seen_frame_q ? 16'd1 : next_index_plus);
  assign this_index = head_frame_start ? 16'd0 : index_now;

  // words
  assign msa_word = {16'd0, meas_v_sync, meas_v_active, meas_v_total,
                     meas_h_sync, meas_h_active, meas_h_total, 8'd0, 8'h4D};
  assign line_word = {80'd0, line_index_q, 2'b00, group_total_q, 7'd0, line_frame_q, 8'h4C};
  assign sdp_head_word = {112'd0, 8'd2, 8'h53};

  // A repacked word is never due in a cycle that pushes a header or packet word, because those
  // states follow a BETWEEN cycle or a LINE push, and neither makes a repacked word.
  assign unit_push = space && !blocked
                     && (state_q == MSA || state_q == LINE
                         || state_q == SDP_HEAD || state_q == SDP_LOW || state_q == SDP_HIGH);
  assign push = unit_push || (packed_valid && !blocked);

  always_comb begin
    if (packed_valid) begin
      push_word = packed_word;
    end else begin
      case (state_q)
        MSA: push_word = msa_word;
        LINE: push_word = line_word;
        SDP_HEAD: push_word = sdp_head_word;
        SDP_LOW: push_word = sdp_words[127:0];
        default: push_word = sdp_words[255:128];
      endcase
    end
  end

  assign sdp_busy = (state_q == SDP_HEAD) || (state_q == SDP_LOW) || (state_q == SDP_HIGH);
  assign sdp_take = (state_q == SDP_HIGH) && space && !blocked;

  // unit state
  always_comb begin
    state_next = state_q;
    case (state_q)
      BETWEEN: begin
        if (start_sdp) begin
          state_next = SDP_HEAD;
        end else if (start_line) begin
          state_next = head_frame_start ? MSA : LINE;
        end
      end
      MSA: begin
        if (space) begin
          state_next = LINE;
        end
      end
      LINE: begin
        if (space) begin
          state_next = no_groups ? BETWEEN : PIXELS;
        end
      end
      PIXELS: begin
        if (feed && last_group) begin
          state_next = closes_word ? BETWEEN : FLUSH;
        end
      end
      FLUSH: begin
        if (space) begin
          state_next = BETWEEN;
        end
      end
      SDP_HEAD: begin
        if (space) begin
          state_next = SDP_LOW;
        end
      end
      SDP_LOW: begin
        if (space) begin
          state_next = SDP_HIGH;
        end
      end
      SDP_HIGH: begin
        if (space) begin
          state_next = BETWEEN;
        end
      end
      default: state_next = BETWEEN;
    endcase
    if (blocked) begin
      state_next = BETWEEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BETWEEN;
    end else begin
      state_q <= state_next;
    end
  end

  // Line header, held for the whole line. A line starts only from BETWEEN, and the reset term keeps
  // a one-cycle core reset from being lost while the state is elsewhere.
  logic header_clk;

  clk_gate u_header_gate (
    .clk        (clk),
    .enable     (!rst_n || state_q == BETWEEN),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!rst_n) begin
      line_frame_q <= 1'b0;
      line_index_q <= 16'd0;
      group_total_q <= 14'd0;
      group_last_q <= 14'd0;
    end else if (start_line) begin
      line_frame_q <= head_frame_start;
      line_index_q <= this_index;
      group_total_q <= cfg_h_active[15:2];
      group_last_q <= cfg_h_active[15:2] - 14'd1;
    end
  end

  // line in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
      first_taken_q <= 1'b0;
      group_count_q <= 14'd0;
      fed_q <= 1'b0;
    end else if (start_line) begin
      cut_q <= 1'b0;
      first_taken_q <= 1'b0;
      group_count_q <= 14'd0;
      fed_q <= 1'b0;
    end else begin
      if (in_line && !cut_q
          && (!running || abort_pop || (pixel_state && first_taken_q && head_line_start))) begin
        cut_q <= 1'b1;
      end
      if (in_line && pq_pop) begin
        first_taken_q <= 1'b1;
      end
      if (fed_q) begin
        group_count_q <= group_count_plus;
      end
      fed_q <= feed;
    end
  end

  // line count within the frame, lines dropped whole included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_q <= 16'd0;
      seen_q <= 1'b0;
      seen_frame_q <= 1'b0;
    end else begin
      next_index_q <= index_now;
      seen_q <= line_start_seen;
      seen_frame_q <= head_frame_start;
    end
  end

  // secondary-data packets sent while a line start waits
  always_ff @(posedge clk) begin
    if (!rst_n || start_line) begin
      sdp_run_q <= 3'd0;
    end else if (start_sdp && head_line_start) begin
      sdp_run_q <= sdp_run_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_discarded <= 1'b0;
    end else begin
      line_discarded <= discard_pop && head_line_start;
    end
  end

endmodule
