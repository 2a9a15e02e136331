// Unit test of the deframer
`timescale 1ns/1ps

module tb_deframer;

  logic         clk;
  logic         rst_n;
  logic [63:0]  df_in_data;
  logic [1:0]   df_in_valid;
  logic         df_in_first;
  logic         df_in_last;
  logic         df_in_resync;
  logic         df_in_ready;
  logic [15:0]  cfg_h_active;
  logic [15:0]  cfg_h_total;
  logic [15:0]  cfg_h_sync;
  logic [15:0]  cfg_v_active;
  logic [15:0]  cfg_v_total;
  logic [15:0]  cfg_v_sync;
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

  deframer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .df_in_data     (df_in_data),
    .df_in_valid    (df_in_valid),
    .df_in_first    (df_in_first),
    .df_in_last     (df_in_last),
    .df_in_resync   (df_in_resync),
    .df_in_ready    (df_in_ready),
    .cfg_h_active   (cfg_h_active),
    .cfg_h_total    (cfg_h_total),
    .cfg_h_sync     (cfg_h_sync),
    .cfg_v_active   (cfg_v_active),
    .cfg_v_total    (cfg_v_total),
    .cfg_v_sync     (cfg_v_sync),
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

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  localparam int BLOCK_WORDS = 251;

  // small format, also the expected timing
  localparam int S_H_ACTIVE = 64;
  localparam int S_H_SYNC = 8;
  localparam int S_H_BACK = 12;
  localparam int S_H_FRONT = 16;
  localparam int S_V_SYNC = 2;
  localparam int S_V_BACK = 2;
  localparam int S_V_ACTIVE = 5;
  localparam int S_V_FRONT = 2;
  localparam int S_H_TOTAL = S_H_SYNC + S_H_BACK + S_H_ACTIVE + S_H_FRONT;
  localparam int S_V_TOTAL = S_V_SYNC + S_V_BACK + S_V_ACTIVE + S_V_FRONT;

  // eight-line frames with three VSYNC lines, the small format's lines
  localparam int E_V_SYNC = 3;
  localparam int E_V_BACK = 1;
  localparam int E_V_ACTIVE = 2;
  localparam int E_V_FRONT = 2;
  localparam int E_V_TOTAL = E_V_SYNC + E_V_BACK + E_V_ACTIVE + E_V_FRONT;

  // failure report
  int errors;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, reason);
    end
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Stream generator. Packets go into the block being built; a packet that does not fit closes the
  // block with a GAP packet and random filler, as a source would.

  logic [31:0] stream_words [$];
  bit          stream_resync [$];
  logic [31:0] block_buffer [$];
  logic [31:0] packet [$];
  bit          next_resync;
  int          close_chance;

  task automatic close_block();
    if (block_buffer.size() != 0) begin
      if (block_buffer.size() < BLOCK_WORDS) begin
        block_buffer.push_back({24'($urandom()), 8'h00});
      end
      while (block_buffer.size() < BLOCK_WORDS) begin
        block_buffer.push_back($urandom());
      end
      foreach (block_buffer[i]) begin
        stream_words.push_back(block_buffer[i]);
      end
      stream_resync.push_back(next_resync);
      next_resync = 1'b0;
      block_buffer.delete();
    end
  endtask

  // The partial block is lost on the way; the next block carries resync.
  task automatic lose_block();
    block_buffer.delete();
    next_resync = 1'b1;
  endtask

  task automatic emit_packet();
    if (block_buffer.size() + packet.size() > BLOCK_WORDS
        || (block_buffer.size() != 0 && $urandom_range(999) < close_chance)) begin
      close_block();
    end
    foreach (packet[i]) begin
      block_buffer.push_back(packet[i]);
    end
    packet.delete();
  endtask

  task automatic emit_blank(input bit line_start, input bit vsync, input bit hsync, input int duration);
    packet.push_back({16'(duration), 5'($urandom()), line_start, vsync, hsync, 8'h02});
    emit_packet();
  endtask

  task automatic emit_island();
    packet.push_back({16'h0000, 8'($urandom()), 8'h03});
    repeat (9) begin
      packet.push_back($urandom());
    end
    emit_packet();
  endtask

  task automatic emit_video(input int units);
    packet.push_back({16'(units), 8'h00, 8'h01});
    repeat (15 * units) begin
      packet.push_back($urandom());
    end
    emit_packet();
  endtask

  // Pixels of a line in packets of random size, sometimes cut to fill the block exactly.
  task automatic emit_pixels(input int units);
    int n;
    int room;
    while (units > 0) begin
      n = $urandom_range(1, 16);
      if (n > units) begin
        n = units;
      end
      room = BLOCK_WORDS - block_buffer.size() - 1;
      if (15 * n > room && room >= 15 && $urandom_range(1) == 1) begin
        n = room / 15;
      end
      emit_video(n);
      units -= n;
    end
  endtask

  task automatic emit_bad_type();
    packet.push_back({24'($urandom()), 8'($urandom_range(4, 255))});
    emit_packet();
  endtask

  // Pads the block with one-clock BLANKs so that the next header sits at position.
  task automatic pad_to(input int position);
    if (block_buffer.size() > position) begin
      close_block();
    end
    while (block_buffer.size() < position) begin
      block_buffer.push_back({16'd1, 8'h00, 8'h02});
    end
  endtask

  // Video header at position with the given units, written straight into the block.
  task automatic place_video(input int position, input int units);
    pad_to(position);
    block_buffer.push_back({16'(units), 8'h00, 8'h01});
    for (int i = 0; i < 15 * units && block_buffer.size() < BLOCK_WORDS; i++) begin
      block_buffer.push_back($urandom());
    end
  endtask

  task automatic place_island(input int position);
    pad_to(position);
    block_buffer.push_back({16'h0000, 8'($urandom()), 8'h03});
    for (int i = 0; i < 9 && block_buffer.size() < BLOCK_WORDS; i++) begin
      block_buffer.push_back($urandom());
    end
  endtask

  // line kinds inside emit_frame
  localparam int LINE_PLAIN = 0;
  localparam int LINE_BAD_AFTER_VIDEO = 1;
  localparam int LINE_BAD_AT_START = 2;
  localparam int LINE_ZERO_UNITS = 3;
  localparam int LINE_OVERRUN = 4;
  localparam int LINE_RESYNC_MID = 5;
  localparam int LINE_RESYNC_START = 6;
  localparam int LINE_BURST = 7;
  localparam int LINE_SKIPPED = 8;

  int islands_per_line;
  int burst_length;

  task automatic emit_frame(input int h_active, input int h_sync, input int h_back, input int h_front,
                            input int v_sync, input int v_back, input int v_active, input int v_front,
                            input int special_line, input int special_kind);
    emit_frame_from(0, h_active, h_sync, h_back, h_front, v_sync, v_back, v_active, v_front, special_line,
                    special_kind);
  endtask

  // The frame's lines from first_line on. LINE_SKIPPED puts a parse error at the start of a block,
  // so that the whole line is skipped with the rest of that block.
  task automatic emit_frame_from(input int first_line, input int h_active, input int h_sync, input int h_back,
                                 input int h_front, input int v_sync, input int v_back, input int v_active,
                                 input int v_front, input int special_line, input int special_kind);
    int h_total;
    int v_total;
    bit vsync;
    bit active;
    bit porch_after;
    int first_units;
    h_total = h_sync + h_back + h_active + h_front;
    v_total = v_sync + v_back + v_active + v_front;
    for (int line = first_line; line < v_total; line++) begin
      vsync = line < v_sync;
      active = line >= v_sync + v_back && line < v_sync + v_back + v_active;
      if (line == special_line && special_kind == LINE_RESYNC_START) begin
        lose_block();
      end
      if (line == special_line && special_kind == LINE_SKIPPED) begin
        close_block();
        emit_bad_type();
      end
      if (line == special_line && special_kind == LINE_BURST) begin
        emit_blank(1'b1, vsync, 1'b1, h_sync);
        close_block();
        repeat (burst_length) begin
          emit_island();
        end
        emit_blank(1'b0, vsync, 1'b0, h_total - h_sync);
      end else if (active) begin
        emit_blank(1'b1, vsync, 1'b1, h_sync);
        if (line == special_line && special_kind == LINE_BAD_AT_START) begin
          emit_bad_type();
        end
        // Now and then the back porch goes out with the front porch, so that video follows
        // the line start directly.
        porch_after = $urandom_range(3) == 0;
        if (!porch_after && $urandom_range(1) == 1) begin
          emit_blank(1'b0, vsync, 1'b0, h_back / 2);
          emit_blank(1'b0, vsync, 1'b0, h_back - h_back / 2);
        end else if (!porch_after) begin
          emit_blank(1'b0, vsync, 1'b0, h_back);
        end
        repeat ($urandom_range(0, islands_per_line)) begin
          emit_island();
        end
        first_units = h_active / 32;
        emit_pixels(first_units);
        case (line == special_line ? special_kind : LINE_PLAIN)
          LINE_BAD_AFTER_VIDEO: emit_bad_type();
          LINE_ZERO_UNITS: begin
            packet.push_back({16'd0, 8'h00, 8'h01});
            emit_packet();
          end
          LINE_OVERRUN: place_video(BLOCK_WORDS - 15 * 2, 2);
          LINE_RESYNC_MID: begin
            close_block();
            emit_pixels(1);
            lose_block();
          end
          default: ;
        endcase
        emit_pixels(h_active / 16 - first_units);
        emit_blank(1'b0, vsync, 1'b0, porch_after ? h_back + h_front : h_front);
      end else if ($urandom_range(2) == 0) begin
        emit_blank(1'b1, vsync, 1'b1, h_total);
      end else begin
        emit_blank(1'b1, vsync, 1'b1, h_sync);
        emit_blank(1'b0, vsync, 1'b0, h_total - h_sync);
      end
      if (line == special_line && special_kind == LINE_SKIPPED) begin
        close_block();
      end
    end
  endtask

  task automatic emit_small_frame(input int special_line, input int special_kind);
    emit_frame(S_H_ACTIVE, S_H_SYNC, S_H_BACK, S_H_FRONT, S_V_SYNC, S_V_BACK, S_V_ACTIVE, S_V_FRONT,
               special_line, special_kind);
  endtask

  task automatic emit_eight_line_frame(input int first_line, input int special_line, input int special_kind);
    emit_frame_from(first_line, S_H_ACTIVE, S_H_SYNC, S_H_BACK, S_H_FRONT, E_V_SYNC, E_V_BACK, E_V_ACTIVE,
                    E_V_FRONT, special_line, special_kind);
  endtask

  // Reference model, one word at a time, written from the packet and line rules.

  logic [122:0] expect_lb [$];
  logic [31:0]  expect_sdp [$];
  int           expect_parse_errors;
  int           expect_overflows;
  int           expect_mismatches;
  logic [15:0]  expect_meas [6];
  bit           expect_meas_valid;
  bit           expect_match;

  bit           phase_flush;
  bit           phase_ring_limited;
  int           model_ring_used;

  bit           m_skip;
  int           m_remaining;
  bit           m_in_video;
  logic [7:0]   m_video_bytes [$];
  logic [31:0]  m_island_words [9];
  int           m_island_count;
  logic [7:0]   m_island_kind;
  bit           m_island_drop;
  bit           m_line_open;
  bit           m_line_written;
  bit           m_frame_pending;
  bit           m_previous_vsync;
  logic [15:0]  m_line_total;
  logic [15:0]  m_line_active;
  logic [15:0]  m_line_sync;
  bit           m_line_video;
  logic [15:0]  m_last_total;
  logic [15:0]  m_last_active;
  logic [15:0]  m_last_sync;
  logic [15:0]  m_frame_total;
  logic [15:0]  m_frame_active;
  logic [15:0]  m_frame_sync;
  bit           m_frame_seen;
  bit           m_frame_broken;

  // The line before a resync is lost, and it counts as a VSYNC line, so no frame starts until a line
  // without VSYNC has been seen.
  task automatic model_abort();
    if (m_line_written) begin
      expect_lb.push_back({3'b100, 120'd0});
    end
    m_line_open = 1'b0;
    m_line_written = 1'b0;
    m_frame_broken = 1'b1;
    m_previous_vsync = 1'b1;
  endtask

  // core reset: the line before is unknown as after a resync, and no frame has been seen
  task automatic model_reset();
    m_skip = 1'b1;
    m_remaining = 0;
    m_in_video = 1'b0;
    m_line_open = 1'b0;
    m_line_written = 1'b0;
    m_frame_pending = 1'b0;
    m_previous_vsync = 1'b1;
    m_frame_seen = 1'b0;
    m_frame_broken = 1'b0;
    foreach (expect_meas[i]) begin
      expect_meas[i] = 16'd0;
    end
    expect_meas_valid = 1'b0;
    expect_match = 1'b0;
  endtask

  task automatic model_parse_error();
    expect_parse_errors++;
    model_abort();
    m_skip = 1'b1;
  endtask

  task automatic model_group();
    logic [119:0] group;
    bit line_start_flag;
    bit frame_start_flag;
    for (int b = 0; b < 15; b++) begin
      group[8*b +: 8] = m_video_bytes.pop_front();
    end
    if (m_line_open) begin
      line_start_flag = !m_line_written;
      frame_start_flag = m_frame_pending && !m_line_written;
      if (frame_start_flag) begin
        m_frame_pending = 1'b0;
      end
      m_line_written = 1'b1;
      expect_lb.push_back({1'b0, frame_start_flag, line_start_flag, group});
    end
  endtask

  task automatic model_island_done();
    logic [7:0] in_bytes [36];
    logic [7:0] stored [32];
    int s;
    int k;
    for (int i = 0; i < 36; i++) begin
      in_bytes[i] = m_island_words[i / 4][8 * (i % 4) +: 8];
    end
    for (int j = 0; j < 32; j++) begin
      if (j < 3) begin
        stored[j] = in_bytes[j];
      end else if (j == 3) begin
        stored[j] = m_island_kind;
      end else begin
        s = (j - 4) / 7;
        k = (j - 4) % 7;
        stored[j] = in_bytes[4 + 8 * s + k];
      end
    end
    for (int w = 0; w < 8; w++) begin
      expect_sdp.push_back({stored[4 * w + 3], stored[4 * w + 2], stored[4 * w + 1], stored[4 * w]});
    end
  endtask

  task automatic model_blank(input logic [31:0] word);
    bit hsync;
    bit vsync;
    bit line_start;
    logic [15:0] duration;
    hsync = word[8];
    vsync = word[9];
    line_start = word[10];
    duration = word[31:16];
    if (line_start) begin
      if (m_line_open && m_line_video) begin
        m_last_total = m_line_total;
        m_last_active = m_line_active;
        m_last_sync = m_line_sync;
      end
      if (vsync && !m_previous_vsync) begin
        if (m_frame_seen && !m_frame_broken) begin
          expect_meas[0] = m_last_total;
          expect_meas[1] = m_last_active;
          expect_meas[2] = m_last_sync;
          expect_meas[3] = m_frame_total;
          expect_meas[4] = m_frame_active;
          expect_meas[5] = m_frame_sync;
          expect_meas_valid = 1'b1;
          expect_match = expect_meas[0] == cfg_h_total && expect_meas[1] == cfg_h_active
                      && expect_meas[2] == cfg_h_sync && expect_meas[3] == cfg_v_total
                      && expect_meas[4] == cfg_v_active && expect_meas[5] == cfg_v_sync;
          if (!expect_match) begin
            expect_mismatches++;
          end
        end
        m_frame_seen = 1'b1;
        m_frame_broken = 1'b0;
        m_frame_total = 16'd0;
        m_frame_active = 16'd0;
        m_frame_sync = 16'd0;
        m_frame_pending = 1'b1;
      end
      m_previous_vsync = vsync;
      m_line_open = 1'b1;
      m_line_written = 1'b0;
      m_line_video = 1'b0;
      m_line_total = duration;
      m_line_active = 16'd0;
      m_line_sync = hsync ? duration : 16'd0;
      m_frame_total++;
      if (vsync) begin
        m_frame_sync++;
      end
    end else if (m_line_open) begin
      m_line_total += duration;
      if (hsync) begin
        m_line_sync += duration;
      end
    end
  endtask

  task automatic model_header(input logic [31:0] word, input int position);
    int units;
    case (word[7:0])
      8'h00: m_skip = 1'b1;
      8'h01: begin
        units = int'(word[31:16]);
        if (units == 0 || position + 15 * units > BLOCK_WORDS - 1) begin
          model_parse_error();
        end else begin
          m_remaining = 15 * units;
          m_in_video = 1'b1;
          m_video_bytes.delete();
          if (m_line_open) begin
            m_line_total += 16'(16 * units);
            m_line_active += 16'(16 * units);
            if (!m_line_video) begin
              m_line_video = 1'b1;
              m_frame_active++;
            end
          end
        end
      end
      8'h02: model_blank(word);
      8'h03: begin
        if (position + 9 > BLOCK_WORDS - 1) begin
          model_parse_error();
        end else begin
          m_remaining = 9;
          m_in_video = 1'b0;
          m_island_count = 0;
          m_island_kind = word[15:8];
          if (phase_flush) begin
            m_island_drop = 1'b1;
          end else if (phase_ring_limited && model_ring_used >= 32) begin
            m_island_drop = 1'b1;
            expect_overflows++;
          end else begin
            m_island_drop = 1'b0;
            model_ring_used++;
          end
        end
      end
      default: model_parse_error();
    endcase
  endtask

  task automatic model_block(input int block);
    logic [31:0] word;
    if (stream_resync[block]) begin
      model_abort();
    end
    if (!m_skip && m_remaining != 0) begin
      model_parse_error();
    end
    m_skip = 1'b0;
    m_remaining = 0;
    for (int position = 0; position < BLOCK_WORDS; position++) begin
      word = stream_words[BLOCK_WORDS * block + position];
      if (m_skip) begin
        continue;
      end
      if (m_remaining != 0) begin
        m_remaining--;
        if (m_in_video) begin
          for (int b = 0; b < 4; b++) begin
            m_video_bytes.push_back(word[8 * b +: 8]);
          end
          if (m_video_bytes.size() >= 15) begin
            model_group();
          end
        end else begin
          m_island_words[m_island_count] = word;
          m_island_count++;
          if (m_island_count == 9 && !m_island_drop) begin
            model_island_done();
          end
        end
      end else begin
        model_header(word, position);
      end
    end
    m_skip = 1'b1;
  endtask

  // Source, line-buffer and packer models around the deframer.

  int  gap_rate;
  int  block_gap;
  int  lb_stall_rate;
  int  read_rate;
  bit  reads_enabled;
  int  stall_cycles;
  int  parse_errors;
  int  overflows;
  int  mismatches;
  int  frame_start_writes [$];
  int  lb_words;
  int  sdp_words;
  bit  grant_before;

  task automatic drive_blocks(input int first_block, input int end_block);
    int base;
    for (int block = first_block; block < end_block; block++) begin
      repeat ($urandom_range(0, block_gap)) begin
        @(negedge clk);
        df_in_valid = 2'b00;
      end
      for (int beat = 0; beat < 126; beat++) begin
        while ($urandom_range(99) < gap_rate) begin
          @(negedge clk);
          df_in_valid = 2'b00;
        end
        @(negedge clk);
        base = BLOCK_WORDS * block + 2 * beat;
        df_in_data[31:0] = stream_words[base];
        df_in_data[63:32] = (beat == 125) ? $urandom() : stream_words[base + 1];
        df_in_valid = (beat == 125) ? 2'b01 : 2'b11;
        df_in_first = beat == 0;
        df_in_last = beat == 125;
        df_in_resync = beat == 0 && stream_resync[block];
        @(posedge clk);
        while (!df_in_ready) begin
          @(posedge clk);
        end
      end
    end
    @(negedge clk);
    df_in_valid = 2'b00;
  endtask

  always @(negedge clk) begin
    lb_wr_ready <= rst_n && ($urandom_range(99) >= lb_stall_rate);
    sdp_rd_req <= reads_enabled && ($urandom_range(99) < read_rate);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (df_in_valid != 2'b00 && !df_in_ready) begin
        stall_cycles++;
      end

      // line buffer writes
      if (lb_wr_valid && lb_wr_ready) begin
        if (expect_lb.size() == 0) begin
          fail($sformatf("unexpected line-buffer write %h %h", lb_wr_flags, lb_wr_data));
        end else begin
          logic [122:0] expected;
          expected = expect_lb.pop_front();
          if ({lb_wr_flags, lb_wr_data} !== expected) begin
            fail($sformatf("line-buffer write %0d: got %h %h expected %h %h", lb_words,
                           lb_wr_flags, lb_wr_data, expected[122:120], expected[119:0]));
          end
        end
        if (lb_wr_flags[1]) begin
          frame_start_writes.push_back(lb_words);
        end
        lb_words++;
      end

      // SDP reads: data in the cycle after each grant
      if (sdp_rd_valid !== grant_before) begin
        fail("sdp_rd_valid does not follow sdp_rd_grant");
      end
      if (grant_before) begin
        if (expect_sdp.size() == 0) begin
          fail("SDP word read with none expected");
        end else begin
          logic [31:0] expected_word;
          expected_word = expect_sdp.pop_front();
          if (sdp_rd_data !== expected_word) begin
            fail($sformatf("SDP word %0d: got %h expected %h", sdp_words, sdp_rd_data, expected_word));
          end
        end
        sdp_words++;
      end
      grant_before = sdp_rd_grant;
      if (sdp_rd_grant && (!sdp_rd_req || sdp_count == 6'd0)) begin
        fail("grant without a request or a stored packet");
      end

      // events
      if (df_parse_error) begin
        parse_errors++;
      end
      if (sdp_overflow) begin
        overflows++;
      end
      if (timing_mismatch) begin
        mismatches++;
      end

      // internal bounds
      if (dut.u_staging.count > 6'd32) begin
        fail("staging FIFO above 32 entries");
      end
      if (dut.u_video.out_count > 3'd4) begin
        fail("line-buffer queue above 4 entries");
      end
      if (dut.u_video.pending_abort && dut.fire
          && (dut.u_video.marker_first || dut.u_video.emit_group || dut.u_video.marker_last)) begin
        fail("event collides with a pending abort marker");
      end
      if (int'(dut.u_ring.free) + int'(dut.u_ring.stored) > 32) begin
        fail("SDP ring accounting above 32 packets");
      end
    end
  end

  // Moves sdp_flush right after an island header has been taken, before the island is complete.
  bit release_flush_at_island;
  bit raise_flush_at_island;

  always @(posedge clk) begin
    if ((release_flush_at_island || raise_flush_at_island) && dut.fire && dut.c_island_header != 2'b00) begin
      @(negedge clk);
      sdp_flush = raise_flush_at_island;
    end
  end

  // Phases

  int phase_first_block;
  int last_phase_stalls;

  task automatic run_phase(input string name);
    int guard;
    int stalls_before;
    int stall_rate_saved;
    close_block();
    if (phase_ring_limited) begin
      model_ring_used = expect_sdp.size() / 8;
    end
    if (phase_flush) begin
      expect_sdp.delete();
    end
    for (int block = phase_first_block; block < stream_resync.size(); block++) begin
      model_block(block);
    end
    @(negedge clk);
    sdp_flush = phase_flush;
    stalls_before = stall_cycles;
    drive_blocks(phase_first_block, stream_resync.size());
    phase_first_block = stream_resync.size();

    guard = 0;
    stall_rate_saved = lb_stall_rate;
    lb_stall_rate = 0;
    while (guard < 3000 && (expect_lb.size() != 0 || (reads_enabled && expect_sdp.size() != 0))) begin
      @(posedge clk);
      guard++;
    end
    repeat (40) @(posedge clk);
    if (expect_lb.size() != 0) begin
      fail($sformatf("%s: %0d line-buffer writes missing", name, expect_lb.size()));
    end
    if (reads_enabled && expect_sdp.size() != 0) begin
      fail($sformatf("%s: %0d SDP words missing", name, expect_sdp.size()));
    end
    if (raise_flush_at_island) begin
      expect_sdp.delete();
    end
    if (int'(sdp_count) != expect_sdp.size() / 8) begin
      fail($sformatf("%s: sdp_count %0d, expected %0d", name, sdp_count, expect_sdp.size() / 8));
    end
    if (parse_errors != expect_parse_errors) begin
      fail($sformatf("%s: %0d parse errors, expected %0d", name, parse_errors, expect_parse_errors));
    end
    if (overflows != expect_overflows) begin
      fail($sformatf("%s: %0d SDP overflows, expected %0d", name, overflows, expect_overflows));
    end
    if (mismatches != expect_mismatches) begin
      fail($sformatf("%s: %0d timing mismatches, expected %0d", name, mismatches, expect_mismatches));
    end
    if (meas_valid != expect_meas_valid || timing_match != (expect_meas_valid && expect_match)) begin
      fail($sformatf("%s: meas_valid %0b timing_match %0b, expected %0b %0b", name, meas_valid,
                     timing_match, expect_meas_valid, expect_meas_valid && expect_match));
    end
    if (meas_h_total !== expect_meas[0] || meas_h_active !== expect_meas[1]
        || meas_h_sync !== expect_meas[2] || meas_v_total !== expect_meas[3]
        || meas_v_active !== expect_meas[4] || meas_v_sync !== expect_meas[5]) begin
      fail($sformatf("%s: measured %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", name,
                     meas_h_total, meas_h_active, meas_h_sync, meas_v_total, meas_v_active, meas_v_sync,
                     expect_meas[0], expect_meas[1], expect_meas[2], expect_meas[3], expect_meas[4],
                     expect_meas[5]));
    end
    $display("%s: blocks %0d, lb writes %0d, SDP words %0d, input stalls %0d, errors %0d", name,
             stream_resync.size(), lb_words, sdp_words, stall_cycles - stalls_before, errors);
    last_phase_stalls = stall_cycles - stalls_before;
    lb_stall_rate = stall_rate_saved;
    @(negedge clk);
    sdp_flush = 1'b0;
  endtask

  task automatic expect_small_timing(input string name);
    if (meas_h_total != S_H_TOTAL || meas_h_active != S_H_ACTIVE || meas_h_sync != S_H_SYNC
        || meas_v_total != S_V_TOTAL || meas_v_active != S_V_ACTIVE || meas_v_sync != S_V_SYNC
        || !meas_valid || !timing_match) begin
      fail($sformatf("%s: measured timing differs from the source's format", name));
    end
  endtask

  // Checks of the frame rule apart from the reference model. The offsets are those of the writes
  // with frame_start among the writes from first_write on.
  function automatic string offset_list(input int offsets [$]);
    string text;
    text = "";
    foreach (offsets[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", offsets[i])};
    end
    return (offsets.size() == 0) ? "none" : text;
  endfunction

  task automatic expect_frame_starts(input string name, input int first_write, input int offsets [$]);
    int seen [$];
    bit same;
    foreach (frame_start_writes[i]) begin
      if (frame_start_writes[i] >= first_write) begin
        seen.push_back(frame_start_writes[i] - first_write);
      end
    end
    same = seen.size() == offsets.size();
    foreach (offsets[i]) begin
      if (same && seen[i] != offsets[i]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("%s: frame_start on writes %s of the phase, expected %s", name, offset_list(seen),
                     offset_list(offsets)));
    end
  endtask

  // The eight-line format measured, or nothing measured yet, and no timing_mismatch since the count given
  task automatic expect_measurement(input string name, input bit valid, input int mismatches_before);
    logic [15:0] expected [6];
    expected = '{S_H_TOTAL, S_H_ACTIVE, S_H_SYNC, E_V_TOTAL, E_V_ACTIVE, E_V_SYNC};
    if (!valid) begin
      expected = '{0, 0, 0, 0, 0, 0};
    end
    if (meas_h_total !== expected[0] || meas_h_active !== expected[1] || meas_h_sync !== expected[2]
        || meas_v_total !== expected[3] || meas_v_active !== expected[4] || meas_v_sync !== expected[5]
        || meas_valid !== valid || timing_match !== valid) begin
      fail($sformatf({"%s: measured %0d %0d %0d %0d %0d %0d valid %0b match %0b, ",
                      "expected %0d %0d %0d %0d %0d %0d valid %0b match %0b"},
                     name, meas_h_total, meas_h_active, meas_h_sync, meas_v_total, meas_v_active, meas_v_sync,
                     meas_valid, timing_match, expected[0], expected[1], expected[2], expected[3], expected[4],
                     expected[5], valid, valid));
    end
    if (mismatches != mismatches_before) begin
      fail($sformatf("%s: %0d timing mismatches", name, mismatches - mismatches_before));
    end
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    df_in_valid = 2'b00;
    df_in_data = '0;
    df_in_first = 1'b0;
    df_in_last = 1'b0;
    df_in_resync = 1'b0;
    sdp_flush = 1'b0;
    cfg_h_active = 16'(S_H_ACTIVE);
    cfg_h_total = 16'(S_H_TOTAL);
    cfg_h_sync = 16'(S_H_SYNC);
    cfg_v_active = 16'(S_V_ACTIVE);
    cfg_v_total = 16'(S_V_TOTAL);
    cfg_v_sync = 16'(S_V_SYNC);
    gap_rate = 10;
    block_gap = 40;
    lb_stall_rate = 10;
    read_rate = 50;
    reads_enabled = 1'b1;
    close_chance = 5;
    islands_per_line = 2;
    burst_length = 8;
    next_resync = 1'b0;
    phase_first_block = 0;
    m_skip = 1'b1;
    m_remaining = 0;
    m_previous_vsync = 1'b1;
    foreach (expect_meas[i]) begin
      expect_meas[i] = 16'd0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // small frames with islands in blanking
    repeat (4) begin
      emit_small_frame(-1, LINE_PLAIN);
    end
    run_phase("video");
    expect_small_timing("video");

    // other formats, including full packets of 16 units, then back
    emit_frame(640, 96, 48, 16, 2, 3, 4, 1, -1, LINE_PLAIN);
    emit_frame(640, 96, 48, 16, 2, 3, 4, 1, -1, LINE_PLAIN);
    islands_per_line = 0;
    emit_frame(3840, 44, 148, 88, 1, 1, 2, 1, -1, LINE_PLAIN);
    emit_frame(3840, 44, 148, 88, 1, 1, 2, 1, -1, LINE_PLAIN);
    islands_per_line = 2;
    emit_small_frame(-1, LINE_PLAIN);
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("formats");
    expect_small_timing("formats");

    // eight islands back to back at the full input rate, while the packer reads
    gap_rate = 0;
    block_gap = 0;
    lb_stall_rate = 0;
    read_rate = 100;
    close_chance = 0;
    islands_per_line = 0;
    for (int i = 0; i < 4; i++) begin
      emit_small_frame(1 + i % 2, LINE_BURST);
    end
    run_phase("island burst");
    if (last_phase_stalls != 0) begin
      fail("input stalled during legal island bursts");
    end

    // parse errors, resync and a GAP in the middle of a block
    gap_rate = 10;
    block_gap = 40;
    lb_stall_rate = 20;
    read_rate = 50;
    close_chance = 20;
    islands_per_line = 1;
    emit_small_frame(5, LINE_BAD_AFTER_VIDEO);
    emit_small_frame(6, LINE_BAD_AT_START);
    emit_small_frame(7, LINE_ZERO_UNITS);
    emit_small_frame(5, LINE_OVERRUN);
    emit_small_frame(6, LINE_RESYNC_MID);
    emit_small_frame(4, LINE_RESYNC_START);
    emit_small_frame(0, LINE_RESYNC_START);
    emit_small_frame(-1, LINE_PLAIN);
    emit_small_frame(0, LINE_RESYNC_START);
    emit_small_frame(-1, LINE_PLAIN);
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("errors");
    expect_small_timing("errors");

    // packets ending exactly at the block end, and one word past it
    close_chance = 0;
    emit_small_frame(-1, LINE_PLAIN);
    emit_blank(1'b1, 1'b0, 1'b1, 100);
    place_video(BLOCK_WORDS - 1 - 15 * 3, 3);
    emit_blank(1'b0, 1'b0, 1'b0, 52);
    emit_blank(1'b1, 1'b0, 1'b1, 100);
    place_island(BLOCK_WORDS - 1 - 9);
    emit_blank(1'b0, 1'b0, 1'b0, 100);
    place_island(BLOCK_WORDS - 9);
    close_block();
    emit_blank(1'b1, 1'b0, 1'b1, 100);
    place_video(BLOCK_WORDS - 15, 1);
    close_block();
    emit_blank(1'b1, 1'b0, 1'b1, 100);
    place_video(BLOCK_WORDS - 1 - 15 * 16, 16);
    emit_small_frame(-1, LINE_PLAIN);
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("block ends");

    // ring full: no reads, five bursts of eight islands
    reads_enabled = 1'b0;
    phase_ring_limited = 1'b1;
    islands_per_line = 0;
    for (int i = 0; i < 5; i++) begin
      emit_small_frame(1, LINE_BURST);
    end
    run_phase("ring full");
    phase_ring_limited = 1'b0;
    reads_enabled = 1'b1;
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("ring drain");

    // longer bursts than allowed: the input must stall and lose nothing
    gap_rate = 0;
    block_gap = 0;
    lb_stall_rate = 0;
    burst_length = 24;
    emit_small_frame(1, LINE_BURST);
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("long burst");
    if (last_phase_stalls == 0) begin
      fail("a burst of 24 islands never stalled the input");
    end
    burst_length = 8;

    // a line buffer that stops taking groups for a while
    lb_stall_rate = 90;
    gap_rate = 0;
    emit_small_frame(-1, LINE_PLAIN);
    for (int i = 0; i < 30; i++) begin
      emit_small_frame(4 + i % 5, LINE_BAD_AFTER_VIDEO);
    end
    emit_small_frame(5, LINE_RESYNC_MID);
    emit_small_frame(-1, LINE_PLAIN);
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("slow lines");

    // flush: stored packets freed, islands during the flush dropped without an event
    lb_stall_rate = 10;
    gap_rate = 10;
    reads_enabled = 1'b0;
    islands_per_line = 1;
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("stored");
    phase_flush = 1'b1;
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("flush");
    islands_per_line = 0;
    phase_flush = 1'b0;
    raise_flush_at_island = 1'b1;
    emit_small_frame(-1, LINE_PLAIN);
    emit_island();
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("flush rise");
    raise_flush_at_island = 1'b0;
    phase_flush = 1'b1;
    release_flush_at_island = 1'b1;
    emit_small_frame(-1, LINE_PLAIN);
    emit_island();
    emit_small_frame(-1, LINE_PLAIN);
    run_phase("flush edge");
    release_flush_at_island = 1'b0;
    phase_flush = 1'b0;
    reads_enabled = 1'b1;
    islands_per_line = 1;
    repeat (3) begin
      emit_small_frame(-1, LINE_PLAIN);
    end
    run_phase("after flush");
    expect_small_timing("after flush");

    // Core reset with the input idle: the measured timing and the last active line, which sit
    // behind clock gates, return to 0
    if (dut.u_timing.last_total == 16'd0 || dut.u_timing.last_active == 16'd0) begin
      fail("last active line not measured before the reset");
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (meas_h_total != 16'd0 || meas_h_active != 16'd0 || meas_h_sync != 16'd0
        || meas_v_total != 16'd0 || meas_v_active != 16'd0 || meas_v_sync != 16'd0 || meas_valid
        || timing_match) begin
      fail($sformatf("measured timing after a core reset: %0d %0d %0d %0d %0d %0d valid %0b match %0b",
                     meas_h_total, meas_h_active, meas_h_sync, meas_v_total, meas_v_active,
                     meas_v_sync, meas_valid, timing_match));
    end
    if (dut.u_timing.last_total != 16'd0 || dut.u_timing.last_active != 16'd0
        || dut.u_timing.last_sync != 16'd0) begin
      fail("last active line kept through a core reset");
    end

    // Restarts that end inside the vertical sync, in frames of eight lines with three VSYNC lines. The
    // frame cut by the restart must be neither marked nor measured.
    cfg_v_active = 16'(E_V_ACTIVE);
    cfg_v_total = 16'(E_V_TOTAL);
    cfg_v_sync = 16'(E_V_SYNC);
    gap_rate = 10;
    block_gap = 40;
    lb_stall_rate = 10;
    close_chance = 0;
    islands_per_line = 1;
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      int first_write;
      int mismatches_before;
      name = (variant == 0) ? "reset in vsync" : "reset in vsync, first block with resync";
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      model_reset();
      repeat (3) @(posedge clk);

      // frame 0 from its second VSYNC line, then frame 1
      next_resync = variant == 1;
      first_write = lb_words;
      mismatches_before = mismatches;
      emit_eight_line_frame(1, -1, LINE_PLAIN);
      emit_eight_line_frame(0, -1, LINE_PLAIN);
      run_phase(name);
      expect_frame_starts(name, first_write, {E_V_ACTIVE * S_H_ACTIVE / 4});
      expect_measurement(name, 1'b0, mismatches_before);

      // frame 2 starts and measures frame 1
      first_write = lb_words;
      emit_eight_line_frame(0, -1, LINE_PLAIN);
      run_phase({name, ", next frame"});
      expect_frame_starts({name, ", next frame"}, first_write, {0});
      expect_measurement({name, ", next frame"}, 1'b1, mismatches_before);
    end

    // A resync that loses the first VSYNC line with its block, and a parse error whose skipped rest of
    // block holds that line. The measurement of the frame before stays.
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      int first_write;
      int mismatches_before;
      name = (variant == 0) ? "resync in vsync" : "parse error in vsync";
      first_write = lb_words;
      mismatches_before = mismatches;
      if (variant == 0) begin
        emit_eight_line_frame(0, 1, LINE_RESYNC_START);
      end else begin
        emit_eight_line_frame(0, 0, LINE_SKIPPED);
      end
      emit_eight_line_frame(0, -1, LINE_PLAIN);
      run_phase(name);
      expect_frame_starts(name, first_write, {E_V_ACTIVE * S_H_ACTIVE / 4});
      expect_measurement(name, 1'b1, mismatches_before);

      first_write = lb_words;
      emit_eight_line_frame(0, -1, LINE_PLAIN);
      run_phase({name, ", next frame"});
      expect_frame_starts({name, ", next frame"}, first_write, {0});
      expect_measurement({name, ", next frame"}, 1'b1, mismatches_before);
    end

    $display("checked %0d line-buffer writes, %0d SDP words, %0d parse errors, %0d overflows, %0d mismatches",
             lb_words, sdp_words, parse_errors, overflows, mismatches);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "deframer test failed");
    end
  end

endmodule
