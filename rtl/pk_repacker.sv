// Packs 120-bit pixel groups densely into 128-bit words, 16 groups to 15 words.
// The residual holds fill bytes of the stream (0 to 15) with zeros above them, and each group is
// placed right after them. Flush sends the residual as a last, zero-padded word. A word leaves through
// a register one cycle after the group or flush that completes it.
module pk_repacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         active,
  input  logic         feed,
  input  logic [119:0] group,
  input  logic         flush,
  output logic [127:0] word,
  output logic         word_valid,
  output logic         closes_word
);

  logic [3:0]   fill_q;
  logic [119:0] residual_q;
  logic [239:0] shifted;
  logic [239:0] combined;

  assign shifted = {120'd0, group} << {fill_q, 3'b000};
  assign combined = shifted | {120'd0, residual_q};

  // the group now fed ends exactly on a word boundary
  assign closes_word = (fill_q == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear || flush) begin
      fill_q <= 4'd0;
    end else if (feed) begin
      fill_q <= fill_q - 4'd1;
    end
  end

  // Feed and flush come only in the sequencer's pixel and flush states (active), and are too late
  // for a gate enable themselves.
  logic data_clk;

  clk_gate u_data_gate (
    .clk        (clk),
    .enable     (!rst_n || active),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // the residual needs no reset, because it is only read while fill is not zero
  always_ff @(posedge data_clk) begin
    if (feed) begin
      if (fill_q == 4'd0) begin
        residual_q <= group;
      end else begin
        residual_q <= {8'd0, combined[239:128]};
      end
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (feed && fill_q != 4'd0) || flush;
    end
  end

  always_ff @(posedge data_clk) begin
    if (flush) begin
      word <= {8'd0, residual_q};
    end else if (feed) begin
      word <= combined[127:0];
    end
  end

endmodule
