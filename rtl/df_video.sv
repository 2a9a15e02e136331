// Video path of the deframer. Video payload words are stored by their phase (word index modulo
// 15) in a unit register of 15 words, so each 120-bit group is a fixed slice of that register and
// is read out through a registered 4:1 mux one cycle after its last word arrives. The module also
// keeps the line and frame state that sets the group flags and decides abort markers, and it
// queues groups and markers for the line buffer.
module df_video (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         c_valid,
  input  logic         fire,
  input  logic [63:0]  c_data,
  input  logic [1:0]   c_video_header,
  input  logic [1:0]   c_blank_header,
  input  logic [1:0]   c_video_word,
  input  logic         abort_first,
  input  logic         abort_last,
  output logic         line_open_first,
  output logic [1:0]   frame_start_word,
  output logic         busy,
  output logic [119:0] lb_wr_data,
  output logic [2:0]   lb_wr_flags,
  output logic         lb_wr_valid,
  input  logic         lb_wr_ready
);

  localparam int OUT_DEPTH = 4;

  function automatic logic [3:0] step_phase(input logic [3:0] phase);
    step_phase = (phase == 4'd14) ? 4'd0 : phase + 4'd1;
  endfunction

  // Groups end at unit words 3, 7, 11 and 14, and bits [3:2] of those phases are the group index.
  function automatic logic ends_group(input logic [3:0] phase);
    ends_group = (phase == 4'd3) || (phase == 4'd7) || (phase == 4'd11) || (phase == 4'd14);
  endfunction

  // word phases
  logic [3:0] phase;
  logic [3:0] phase0;
  logic [3:0] phase1;
  logic [3:0] phase_next;

  always_comb begin
    phase0 = phase;
    if (c_video_header[0]) begin
      phase1 = 4'd0;
    end else if (c_video_word[0]) begin
      phase1 = step_phase(phase0);
    end else begin
      phase1 = phase0;
    end
    if (c_video_header[1]) begin
      phase_next = 4'd0;
    end else if (c_video_word[1]) begin
      phase_next = step_phase(phase1);
    end else begin
      phase_next = phase1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else if (fire) begin
      phase <= phase_next;
    end
  end

  // Unit register, one clock gate per four words (word p on gate p / 4). A beat writes word 0 at
  // phase0 and word 1 at most one phase later, or at phase 0 after a header, so it only touches
  // the gate of phase0, the gate after it and gate 0. The enables open on that wider set because
  // the exact phases are too deep for a gate's enable.
  logic [3:0]  near_group;
  logic [3:0]  unit_enable;
  logic [3:0]  unit_clk;
  logic [31:0] unit [15];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      near_group[g] = phase[3:2] == 2'(g) || phase[3:2] == 2'(g + 3);
    end
    unit_enable = {4{fire && c_video_word != 2'b00}} & (near_group | {3'b000, c_video_header[0]});
  end

  for (genvar g = 0; g < 4; g++) begin : g_unit_gate
    clk_gate u_unit_gate (
      .clk        (clk),
      .enable     (unit_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (unit_clk[g])
    );
  end

  for (genvar p = 0; p < 15; p++) begin : g_unit
    logic [31:0] word;

    always_ff @(posedge unit_clk[p / 4]) begin
      if (fire && c_video_word[1] && phase1 == 4'(p)) begin
        word <= c_data[63:32];
      end else if (fire && c_video_word[0] && phase0 == 4'(p)) begin
        word <= c_data[31:0];
      end
    end

    assign unit[p] = word;
  end

  // group completion
  logic       done0;
  logic       done1;
  logic       group_done;
  logic [1:0] group_index;

  assign done0 = c_video_word[0] && ends_group(phase0);
  assign done1 = c_video_word[1] && ends_group(phase1);
  assign group_done = done0 || done1;
  assign group_index = done0 ? phase0[3:2] : phase1[3:2];

  // line and frame state
  logic line_open;
  logic line_written;
  logic frame_pending;
  logic previous_vsync;
  logic vsync_before;

  logic [1:0] line_start;
  logic [1:0] vsync;
  logic       written_first;
  logic       marker_first;
  logic       emit_group;
  logic       flag_line_start;
  logic       flag_frame_start;
  logic       written_mid;
  logic       marker_last;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_start[k] = c_blank_header[k] && c_data[32*k+10];
      vsync[k] = c_data[32*k+9];
    end

    line_open_first = line_open && !abort_first;
    written_first = line_written && !abort_first;
    marker_first = abort_first && line_written;

    emit_group = group_done && line_open_first;
    flag_line_start = !written_first;
    flag_frame_start = frame_pending;

    vsync_before = previous_vsync || abort_first;
    frame_start_word[0] = line_start[0] && vsync[0] && !vsync_before;
    frame_start_word[1] = line_start[1] && vsync[1] && !(line_start[0] ? vsync[0] : vsync_before);

    written_mid = !line_start[0] && (written_first || emit_group);
    marker_last = abort_last && written_mid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      line_written <= 1'b0;
      frame_pending <= 1'b0;
      previous_vsync <= 1'b1;
    end else if (fire) begin
      line_open <= !abort_last && (line_open_first || line_start[0] || line_start[1]);
      line_written <= !abort_last && !line_start[1] && written_mid;
      if (frame_start_word[0] || frame_start_word[1]) begin
        frame_pending <= 1'b1;
      end else if (emit_group && flag_frame_start) begin
        frame_pending <= 1'b0;
      end
      // After a reset or a resync the line before is unknown, and it counts as a VSYNC line, so
      // no frame starts until a line without VSYNC has been seen.
      if (abort_last) begin
        previous_vsync <= 1'b1;
      end else if (line_start[1]) begin
        previous_vsync <= vsync[1];
      end else if (line_start[0]) begin
        previous_vsync <= vsync[0];
      end else if (abort_first) begin
        previous_vsync <= 1'b1;
      end
    end
  end

  // Event register. A group and a parse error later in the same beat give two events; the
  // abort marker then follows one cycle later, which is safe because the rest of that block is
  // skipped and no group can complete in the next beat.
  logic       event_valid;
  logic       event_abort;
  logic [1:0] event_group;
  logic [1:0] event_flags;
  logic       pending_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      pending_abort <= 1'b0;
    end else begin
      event_valid <= pending_abort || (fire && (marker_first || emit_group || marker_last));
      pending_abort <= fire && emit_group && marker_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_abort || !emit_group) begin
      event_abort <= 1'b1;
      event_flags <= 2'b00;
    end else begin
      event_abort <= 1'b0;
      event_flags <= {flag_frame_start, flag_line_start};
    end
    event_group <= group_index;
  end

  // output queue
  logic [119:0]                out_data [OUT_DEPTH];
  logic [2:0]                  out_flags [OUT_DEPTH];
  logic [1:0]                  out_write;
  logic [1:0]                  out_read;
  logic [2:0]                  out_count;
  logic                        out_pop;
  logic [119:0]                group_data;

  logic [479:0]                unit_bits;

  always_comb begin
    for (int p = 0; p < 15; p++) begin
      unit_bits[32*p +: 32] = unit[p];
    end
  end

  always_comb begin
    case (event_group)
      2'd0: group_data = unit_bits[119:0];
      2'd1: group_data = unit_bits[239:120];
      2'd2: group_data = unit_bits[359:240];
      default: group_data = unit_bits[479:360];
    endcase
  end

  assign out_pop = lb_wr_valid && lb_wr_ready;

  // Queue entries, one clock gate each
  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
    logic         entry_enable;
    logic         entry_clk;
    logic [119:0] data;
    logic [2:0]   flags;

    assign entry_enable = event_valid && out_write == 2'(e);

    clk_gate u_out_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_enable) begin
        flags <= {event_abort, event_flags};
        if (event_abort) begin
          data <= 120'd0;
        end else begin
          data <= group_data;
        end
      end
    end

    assign out_data[e] = data;
    assign out_flags[e] = flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 2'd0;
      out_read <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (event_valid) begin
        out_write <= out_write + 2'd1;
      end
      if (out_pop) begin
        out_read <= out_read + 2'd1;
      end
      out_count <= out_count + {2'd0, event_valid} - {2'd0, out_pop};
    end
  end

  assign lb_wr_valid = out_count != 3'd0;
  assign lb_wr_data = out_data[out_read];
  assign lb_wr_flags = out_flags[out_read];

  // Hold request: events still to leave, plus those this beat can add, must stay within two so
  // that the beat after it still fits in the four-entry queue.
  logic [1:0] events_bound;
  logic [3:0] backlog_next;

  assign events_bound = {1'b0, c_valid && (c_video_word != 2'b00 || abort_first)}
                      + {1'b0, c_valid && abort_last};
  assign backlog_next = {1'b0, out_count} + {3'd0, event_valid} + {3'd0, pending_abort}
                      + {2'd0, events_bound} - {3'd0, out_pop};
  assign busy = backlog_next > 4'd2;

endmodule
