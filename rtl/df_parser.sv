// Packet parser for the deframer: header decode, then the packet walk over two words per cycle.
// The decode stage works out, for each word on its own, what it would mean as a header (type,
// payload length, whether the packet fits in the rest of the block). The walk stage then decides
// which words really are headers, carrying the remaining payload count from word 0 to word 1 and
// on to the next cycle. Both stages advance together under the deframer's hold.
module df_parser (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic            a_valid,
  input  logic [1:0]      a_word_valid,
  input  logic [63:0]     a_data,
  input  logic            a_first,
  input  logic            a_last,
  input  logic            a_resync,
  input  logic [7:0]      a_position,
  output logic            c_valid,
  output logic [63:0]     c_data,
  output logic            c_resync,
  output logic            c_cut,
  output logic [1:0]      c_video_header,
  output logic [1:0]      c_blank_header,
  output logic [1:0]      c_island_header,
  output logic [1:0]      c_bad_header,
  output logic [1:0]      c_video_word,
  output logic [1:0]      c_island_word,
  output logic [1:0][3:0] c_island_index
);

  localparam logic [7:0] TYPE_GAP = 8'h00;
  localparam logic [7:0] TYPE_VIDEO = 8'h01;
  localparam logic [7:0] TYPE_BLANK = 8'h02;
  localparam logic [7:0] TYPE_ISLAND = 8'h03;
  localparam logic [7:0] ISLAND_WORDS = 8'd9;

  // header decode
  logic [1:0][31:0] video_room;
  logic [1:0]       island_room;
  logic [1:0][4:0]  units;
  logic [1:0]       units_ok;
  logic [1:0]       decode_gap;
  logic [1:0]       decode_video;
  logic [1:0]       decode_blank;
  logic [1:0]       decode_island;
  logic [1:0]       decode_bad;
  logic [1:0][7:0]  decode_length;

  // A packet of L payload words with its header at position p fits when p + L <= 250. The video
  // check compares the position with one constant per unit count, so no multiplier sits ahead of
  // the comparison.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 32; j++) begin
        if (j >= 1 && j <= 16) begin
          video_room[k][j] = a_position <= 8'(250 - k - 15 * j);
        end else begin
          video_room[k][j] = 1'b0;
        end
      end
      island_room[k] = a_position <= 8'(250 - k - 9);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      units[k] = a_data[32*k+20 -: 5];
      units_ok[k] = (a_data[32*k+31 -: 11] == 11'd0) && video_room[k][units[k]];
      decode_gap[k] = a_data[32*k +: 8] == TYPE_GAP;
      decode_video[k] = a_data[32*k +: 8] == TYPE_VIDEO;
      decode_blank[k] = a_data[32*k +: 8] == TYPE_BLANK;
      decode_island[k] = a_data[32*k +: 8] == TYPE_ISLAND;
      decode_bad[k] = (a_data[32*k +: 8] > TYPE_ISLAND)
                    || (decode_video[k] && !units_ok[k])
                    || (decode_island[k] && !island_room[k]);
      if (decode_video[k]) begin
        decode_length[k] = 8'({units[k], 4'b0000} - {4'b0000, units[k]});
      end else if (decode_island[k]) begin
        decode_length[k] = ISLAND_WORDS;
      end else begin
        decode_length[k] = 8'd0;
      end
    end
  end

  // decode stage registers
  logic            b_valid;
  logic [1:0]      b_word_valid;
  logic [63:0]     b_data;
  logic            b_first;
  logic            b_last;
  logic            b_resync;
  logic [1:0]      b_gap;
  logic [1:0]      b_video;
  logic [1:0]      b_blank;
  logic [1:0]      b_island;
  logic [1:0]      b_bad;
  logic [1:0][7:0] b_length;
  logic [7:0]      b_length_less1;
  logic            b_length_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b_word_valid <= a_word_valid;
      b_data <= a_data;
      b_first <= a_first;
      b_last <= a_last;
      b_resync <= a_resync;
      b_gap <= decode_gap;
      b_video <= decode_video;
      b_blank <= decode_blank;
      b_island <= decode_island;
      b_bad <= decode_bad;
      b_length <= decode_length;
      b_length_less1 <= decode_length[0] - 8'd1;
      b_length_zero <= decode_length[0] == 8'd0;
    end
  end

  // packet walk state
  logic       skip;
  logic [7:0] remaining;
  logic       in_video;
  logic [3:0] island_count;

  // packet walk
  logic       walking;
  logic       header0;
  logic       payload0;
  logic       stop0;
  logic       live1;
  logic       rest0_zero;
  logic       header1;
  logic       payload1;
  logic       stop1;
  logic       video_after0;
  logic [3:0] index_after0;
  logic       cut;
  logic       skip_next;
  logic [7:0] remaining_next;
  logic       in_video_next;
  logic [3:0] island_count_next;

  always_comb begin
    walking = !b_first && !skip;
    cut = b_first && !skip && remaining != 8'd0;

    header0 = b_word_valid[0] && (b_first || (walking && remaining == 8'd0));
    payload0 = b_word_valid[0] && walking && remaining != 8'd0;
    stop0 = header0 && (b_gap[0] || b_bad[0]);
    live1 = (b_first || walking) && !stop0;
    rest0_zero = header0 ? b_length_zero : remaining == 8'd1;
    video_after0 = header0 ? b_video[0] : in_video;
    index_after0 = header0 ? 4'd0 : island_count + {3'd0, payload0};

    header1 = b_word_valid[1] && live1 && rest0_zero;
    payload1 = b_word_valid[1] && live1 && !rest0_zero;
    stop1 = header1 && (b_gap[1] || b_bad[1]);

    skip_next = b_last || !live1 || stop1;

    if (header1) begin
      remaining_next = b_length[1];
    end else if (payload1) begin
      remaining_next = header0 ? b_length_less1 : remaining - 8'd2;
    end else if (header0) begin
      remaining_next = b_length[0];
    end else if (payload0) begin
      remaining_next = remaining - 8'd1;
    end else begin
      remaining_next = remaining;
    end

    in_video_next = header1 ? b_video[1] : video_after0;
    island_count_next = header1 ? 4'd0 : index_after0 + {3'd0, payload1};
  end

  // Skip starts set so that words ahead of the first block start are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b1;
      remaining <= 8'd0;
      in_video <= 1'b0;
      island_count <= 4'd0;
    end else if (advance && b_valid) begin
      skip <= skip_next;
      remaining <= remaining_next;
      in_video <= in_video_next;
      island_count <= island_count_next;
    end
  end

  // walk stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_data <= b_data;
      c_resync <= b_resync && b_first;
      c_cut <= cut;
      c_video_header <= {header1 && b_video[1] && !b_bad[1], header0 && b_video[0] && !b_bad[0]};
      c_blank_header <= {header1 && b_blank[1], header0 && b_blank[0]};
      c_island_header <= {header1 && b_island[1] && !b_bad[1], header0 && b_island[0] && !b_bad[0]};
      c_bad_header <= {header1 && b_bad[1], header0 && b_bad[0]};
      c_video_word <= {payload1 && video_after0, payload0 && in_video};
      c_island_word <= {payload1 && !video_after0, payload0 && !in_video};
      c_island_index[0] <= island_count;
      c_island_index[1] <= index_after0;
    end
  end

endmodule
