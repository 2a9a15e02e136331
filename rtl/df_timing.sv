// Line and frame timing measurement for the deframer. A first stage registers what each BLANK
// and VIDEO header adds to the line (total, active and sync pixel clocks) and their sum over the
// beat. The second stage folds the beat into the running line sums, so a beat with a line start
// needs a single adder: a line that ends in the beat ends either at the running sum or at the
// sum plus word 0. At each frame start the last active line and the frame's line counts are
// latched, and they are compared with the expected values one cycle later.
module df_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fire,
  input  logic [63:0] c_data,
  input  logic [1:0]  c_video_header,
  input  logic [1:0]  c_blank_header,
  input  logic        line_open_first,
  input  logic [1:0]  frame_start_word,
  input  logic        abort_first,
  input  logic        abort_last,
  input  logic [15:0] cfg_h_active,
  input  logic [15:0] cfg_h_total,
  input  logic [15:0] cfg_h_sync,
  input  logic [15:0] cfg_v_active,
  input  logic [15:0] cfg_v_total,
  input  logic [15:0] cfg_v_sync,
  output logic [15:0] meas_h_total,
  output logic [15:0] meas_h_active,
  output logic [15:0] meas_h_sync,
  output logic [15:0] meas_v_total,
  output logic [15:0] meas_v_active,
  output logic [15:0] meas_v_sync,
  output logic        meas_valid,
  output logic        timing_mismatch,
  output logic        timing_match
);

  // header contributions
  logic [1:0][15:0] add_total;
  logic [1:0][15:0] add_active;
  logic [1:0][15:0] add_sync;
  logic [1:0]       line_start;
  logic [1:0]       vsync;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_start[k] = c_blank_header[k] && c_data[32*k+10];
      vsync[k] = c_data[32*k+9];
      add_total[k] = 16'd0;
      add_active[k] = 16'd0;
      add_sync[k] = 16'd0;
      if (c_blank_header[k]) begin
        add_total[k] = c_data[32*k+16 +: 16];
        if (c_data[32*k+8]) begin
          add_sync[k] = c_data[32*k+16 +: 16];
        end
      end
      if (c_video_header[k]) begin
        add_total[k] = {7'd0, c_data[32*k+16 +: 5], 4'b0000};
        add_active[k] = {7'd0, c_data[32*k+16 +: 5], 4'b0000};
      end
    end
  end

  // header stage registers
  logic             t_valid;
  logic [1:0]       t_line_start;
  logic [1:0]       t_vsync;
  logic [1:0]       t_video;
  logic [1:0]       t_frame_start;
  logic             t_line_open;
  logic             t_abort_first;
  logic             t_abort_last;
  logic [1:0][15:0] t_total;
  logic [1:0][15:0] t_active;
  logic [1:0][15:0] t_sync;
  logic [15:0]      t_total_both;
  logic [15:0]      t_active_both;
  logic [15:0]      t_sync_both;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    t_line_start <= line_start;
    t_vsync <= vsync;
    t_video <= c_video_header;
    t_frame_start <= frame_start_word;
    t_line_open <= line_open_first;
    t_abort_first <= abort_first;
    t_abort_last <= abort_last;
    t_total <= add_total;
    t_active <= add_active;
    t_sync <= add_sync;
    t_total_both <= add_total[0] + add_total[1];
    t_active_both <= add_active[0] + add_active[1];
    t_sync_both <= add_sync[0] + add_sync[1];
  end

  // running line sums
  logic [15:0] line_total;
  logic [15:0] line_active;
  logic [15:0] line_sync;
  logic        line_video;

  // last active line
  logic [15:0] last_total;
  logic [15:0] last_active;
  logic [15:0] last_sync;

  // frame line counts
  logic [15:0] frame_total;
  logic [15:0] frame_active;
  logic [15:0] frame_sync;
  logic        frame_seen;
  logic        frame_broken;
  logic        compare_pending;

  // line ends
  logic        only_second;
  logic [15:0] sum_total;
  logic [15:0] sum_active;
  logic [15:0] sum_sync;
  logic [15:0] ended_total;
  logic [15:0] ended_active;
  logic [15:0] ended_sync;
  logic        ended_video;
  logic        ended_counts;
  logic        frame_start;
  logic        frame_complete;

  // frame counts
  logic [1:0]  count_line;
  logic [1:0]  count_sync;
  logic [1:0]  count_active;
  logic [1:0]  lines_added;
  logic [1:0]  active_added;
  logic [1:0]  sync_added;
  logic [15:0] closing_total;
  logic [15:0] closing_active;
  logic [15:0] closing_sync;

  always_comb begin
    only_second = t_line_start[1] && !t_line_start[0];
    sum_total = line_total + (only_second ? t_total[0] : t_total_both);
    sum_active = line_active + (only_second ? t_active[0] : t_active_both);
    sum_sync = line_sync + (only_second ? t_sync[0] : t_sync_both);

    ended_total = t_line_start[0] ? line_total : sum_total;
    ended_active = t_line_start[0] ? line_active : sum_active;
    ended_sync = t_line_start[0] ? line_sync : sum_sync;
    ended_video = line_video || (!t_line_start[0] && t_video[0]);
    ended_counts = t_line_open && (t_line_start != 2'b00) && ended_video;

    count_line[0] = t_line_start[0];
    count_line[1] = t_line_start[1];
    count_sync[0] = t_line_start[0] && t_vsync[0];
    count_sync[1] = t_line_start[1] && t_vsync[1];
    count_active[0] = t_video[0] && t_line_open && !line_video;
    count_active[1] = t_video[1] && (t_line_start[0] || (t_line_open && !line_video && !t_video[0]));

    lines_added = {1'b0, count_line[0]} + {1'b0, count_line[1]};
    active_added = {1'b0, count_active[0]} + {1'b0, count_active[1]};
    sync_added = {1'b0, count_sync[0]} + {1'b0, count_sync[1]};

    frame_start = t_frame_start != 2'b00;
    frame_complete = frame_seen && !frame_broken && !t_abort_first;

    closing_total = frame_total;
    closing_active = frame_active;
    closing_sync = frame_sync;
    if (t_frame_start[1]) begin
      closing_total = frame_total + {15'd0, count_line[0]};
      closing_active = frame_active + {15'd0, count_active[0]};
      closing_sync = frame_sync + {15'd0, count_sync[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      if (t_line_start[1]) begin
        line_total <= t_total[1];
        line_active <= t_active[1];
        line_sync <= t_sync[1];
      end else if (t_line_start[0]) begin
        line_total <= t_total_both;
        line_active <= t_active_both;
        line_sync <= t_sync_both;
      end else begin
        line_total <= sum_total;
        line_active <= sum_active;
        line_sync <= sum_sync;
      end
    end
  end

  // Clock gates for the capture registers. Both enables include the core reset, because the
  // registers clear on it and must not keep an old line or frame through a reset.
  logic last_enable;
  logic last_clk;
  logic meas_enable;
  logic meas_clk;

  assign last_enable = !rst_n || (t_valid && t_line_start != 2'b00);
  assign meas_enable = !rst_n || (t_valid && t_frame_start != 2'b00);

  clk_gate u_last_gate (
    .clk        (clk),
    .enable     (last_enable),
    .test_enable(scan_en),
    .gated_clk  (last_clk)
  );

  clk_gate u_meas_gate (
    .clk        (clk),
    .enable     (meas_enable),
    .test_enable(scan_en),
    .gated_clk  (meas_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_video <= 1'b0;
    end else if (t_valid) begin
      if (t_line_start[1]) begin
        line_video <= 1'b0;
      end else if (t_line_start[0]) begin
        line_video <= t_video[1];
      end else begin
        line_video <= line_video || t_video[0] || t_video[1];
      end
    end
  end

  // last active line
  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_total <= 16'd0;
      last_active <= 16'd0;
      last_sync <= 16'd0;
    end else if (t_valid) begin
      if (ended_counts) begin
        last_total <= ended_total;
        last_active <= ended_active;
        last_sync <= ended_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_total <= 16'd0;
      frame_active <= 16'd0;
      frame_sync <= 16'd0;
      frame_seen <= 1'b0;
      frame_broken <= 1'b0;
    end else if (t_valid) begin
      if (t_frame_start[0]) begin
        frame_total <= {14'd0, lines_added};
        frame_active <= {14'd0, active_added};
        frame_sync <= {14'd0, sync_added};
      end else if (t_frame_start[1]) begin
        frame_total <= 16'd1;
        frame_active <= 16'd0;
        frame_sync <= 16'd1;
      end else begin
        frame_total <= frame_total + {14'd0, lines_added};
        frame_active <= frame_active + {14'd0, active_added};
        frame_sync <= frame_sync + {14'd0, sync_added};
      end
      if (frame_start) begin
        frame_seen <= 1'b1;
        frame_broken <= t_abort_last;
      end else begin
        frame_broken <= frame_broken || t_abort_first || t_abort_last;
      end
    end
  end

  // measurement latch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
    end else begin
      compare_pending <= t_valid && frame_start && frame_complete;
    end
  end

  always_ff @(posedge meas_clk) begin
    if (!rst_n) begin
      meas_h_total <= 16'd0;
      meas_h_active <= 16'd0;
      meas_h_sync <= 16'd0;
      meas_v_total <= 16'd0;
      meas_v_active <= 16'd0;
      meas_v_sync <= 16'd0;
      meas_valid <= 1'b0;
    end else begin
      if (t_valid && frame_start && frame_complete) begin
        meas_valid <= 1'b1;
        meas_v_total <= closing_total;
        meas_v_active <= closing_active;
        meas_v_sync <= closing_sync;
        if (ended_counts) begin
          meas_h_total <= ended_total;
          meas_h_active <= ended_active;
          meas_h_sync <= ended_sync;
        end else begin
          meas_h_total <= last_total;
          meas_h_active <= last_active;
          meas_h_sync <= last_sync;
        end
      end
    end
  end

  // comparison with the expected timing
  logic differs;

  assign differs = (meas_h_total != cfg_h_total)
                || (meas_h_active != cfg_h_active)
                || (meas_h_sync != cfg_h_sync)
                || (meas_v_total != cfg_v_total)
                || (meas_v_active != cfg_v_active)
                || (meas_v_sync != cfg_v_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_mismatch <= 1'b0;
      timing_match <= 1'b0;
    end else begin
      timing_mismatch <= compare_pending && differs;
      if (compare_pending) begin
        timing_match <= !differs;
      end
    end
  end

endmodule
