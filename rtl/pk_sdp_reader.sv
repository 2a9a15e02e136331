// Reads stored secondary-data packets (eight 32-bit words each) into two register buffers ahead of
// their slots, so that two packets can go out back to back between lines. No fetch starts in the three
// cycles after the eighth grant of a packet or after a flush, to give sdp_count time to drop the packets
// just read or freed.
module pk_sdp_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,
  input  logic         blocked,
  input  logic         busy,
  input  logic         take,
  input  logic [5:0]   sdp_count,
  output logic         sdp_rd_req,
  input  logic         sdp_rd_grant,
  input  logic [31:0]  sdp_rd_data,
  input  logic         sdp_rd_valid,
  output logic         ready,
  output logic [255:0] words
);

  logic        fetching_q;
  logic [3:0]  grant_count_q;
  logic [2:0]  word_index_q;
  logic [1:0]  ready_count_q;
  logic        fill_buffer_q;
  logic        read_buffer_q;
  logic [1:0]  holdoff_q;
  logic [31:0] word_q [2][8];

  logic        start;
  logic        granted;
  logic        last_grant;
  logic        abort;
  logic        drop;
  logic        filled;

  assign start = running && !fetching_q && (ready_count_q != 2'd2) && (sdp_count != 6'd0)
                 && (holdoff_q == 2'd0);
  assign sdp_rd_req = rst_n && fetching_q && !grant_count_q[3] && running;
  assign granted = sdp_rd_req && sdp_rd_grant;
  assign last_grant = granted && (grant_count_q == 4'd7);
  assign abort = fetching_q && !running;
  assign drop = (ready_count_q != 2'd0) && (blocked || (!running && !busy));
  assign filled = !abort && fetching_q && sdp_rd_valid && (word_index_q == 3'd7);

  // fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching_q <= 1'b0;
      grant_count_q <= 4'd0;
      word_index_q <= 3'd0;
      holdoff_q <= 2'd0;
    end else begin
      if (last_grant || !running) begin
        holdoff_q <= 2'd3;
      end else if (holdoff_q != 2'd0) begin
        holdoff_q <= holdoff_q - 2'd1;
      end

      if (abort) begin
        fetching_q <= 1'b0;
        grant_count_q <= 4'd0;
        word_index_q <= 3'd0;
      end else if (start) begin
        fetching_q <= 1'b1;
        grant_count_q <= 4'd0;
        word_index_q <= 3'd0;
      end else begin
        if (granted) begin
          grant_count_q <= grant_count_q + 4'd1;
        end
        if (fetching_q && sdp_rd_valid) begin
          word_index_q <= word_index_q + 3'd1;
          if (word_index_q == 3'd7) begin
            fetching_q <= 1'b0;
          end
        end
      end
    end
  end

  // buffers ready to send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count_q <= 2'd0;
      fill_buffer_q <= 1'b0;
      read_buffer_q <= 1'b0;
    end else if (drop) begin
      ready_count_q <= 2'd0;
      read_buffer_q <= fill_buffer_q;
    end else begin
      if (filled) begin
        fill_buffer_q <= !fill_buffer_q;
      end
      if (take) begin
        read_buffer_q <= !read_buffer_q;
      end
      if (filled && !take) begin
        ready_count_q <= ready_count_q + 2'd1;
      end else if (take && !filled) begin
        ready_count_q <= ready_count_q - 2'd1;
      end
    end
  end

  // packet words
  logic words_clk;

  clk_gate u_words_gate (
    .clk        (clk),
    .enable     (!rst_n || (fetching_q && sdp_rd_valid)),
    .test_enable(scan_en),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (fetching_q && sdp_rd_valid) begin
      word_q[fill_buffer_q][word_index_q] <= sdp_rd_data;
    end
  end

  assign ready = (ready_count_q != 2'd0);

  for (genvar index = 0; index < 8; index++) begin : g_words
    assign words[32*index+31:32*index] = word_q[read_buffer_q][index];
  end

endmodule
