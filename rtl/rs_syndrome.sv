// Syndromes of the four interleaved codewords of a block, and a hold bank for the solver
//
// A beat carries positions 2w and 2w+1 of every codeword (symbols j and j+4 of the beat belong to
// codeword j), so each syndrome advances two Horner steps per beat. The last beat carries one
// position. When a block completes, its sixteen syndromes move into the hold bank, which hands
// them to the solver one codeword per cycle.
module rs_syndrome
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  input  logic        hold_pop,
  output logic        hold_full,
  output logic        hold_valid,
  output logic [1:0]  hold_index,
  output logic [31:0] hold_syndromes
);

  localparam gf_matrix_t ALPHA1 = gf_alpha_matrix(1);
  localparam gf_matrix_t ALPHA2 = gf_alpha_matrix(2);
  localparam gf_matrix_t ALPHA3 = gf_alpha_matrix(3);
  localparam gf_matrix_t ALPHA4 = gf_alpha_matrix(4);
  localparam gf_matrix_t ALPHA6 = gf_alpha_matrix(6);

  gf_t sum_q [4][4];
  gf_t sum_next [4][4];
  logic [31:0] hold_q [4];
  logic [2:0] hold_count_q;

  // Horner steps
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      gf_t earlier;
      gf_t later;
      gf_t previous [4];
      earlier = beat_data[8*c +: 8];
      later = beat_data[8*c+32 +: 8];
      for (int j = 0; j < 4; j++) begin
        previous[j] = beat_first ? 8'h00 : sum_q[c][j];
      end
      if (beat_last) begin
        sum_next[c][0] = previous[0] ^ earlier;
        sum_next[c][1] = gf_apply(previous[1], ALPHA1) ^ earlier;
        sum_next[c][2] = gf_apply(previous[2], ALPHA2) ^ earlier;
        sum_next[c][3] = gf_apply(previous[3], ALPHA3) ^ earlier;
      end else begin
        sum_next[c][0] = previous[0] ^ earlier ^ later;
        sum_next[c][1] = gf_apply(previous[1], ALPHA2) ^ gf_apply(earlier, ALPHA1) ^ later;
        sum_next[c][2] = gf_apply(previous[2], ALPHA4) ^ gf_apply(earlier, ALPHA2) ^ later;
        sum_next[c][3] = gf_apply(previous[3], ALPHA6) ^ gf_apply(earlier, ALPHA3) ^ later;
      end
    end
  end

  // Running sums, clocked only while a block streams in
  logic sum_clk;

  clk_gate u_sum_gate (
    .clk        (clk),
    .enable     (!rst_n || beat_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (beat_valid) begin
      sum_q <= sum_next;
    end
  end

  // Hold bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= 3'd0;
    end else if (beat_valid && beat_last) begin
      hold_count_q <= 3'd4;
    end else if (hold_pop) begin
      hold_count_q <= hold_count_q - 3'd1;
    end
  end

  // The hold bank pops only while it is not empty, so the count stands in for hold_pop, which is
  // decoded from the slot state in the parent.
  logic hold_clk;

  clk_gate u_hold_gate (
    .clk        (clk),
    .enable     (!rst_n || (beat_valid && beat_last) || hold_count_q != 3'd0),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (beat_valid && beat_last) begin
      for (int c = 0; c < 4; c++) begin
        hold_q[c] <= {sum_next[c][3], sum_next[c][2], sum_next[c][1], sum_next[c][0]};
      end
    end else if (hold_pop) begin
      hold_q[0] <= hold_q[1];
      hold_q[1] <= hold_q[2];
      hold_q[2] <= hold_q[3];
    end
  end

  assign hold_full = hold_count_q == 3'd4;
  assign hold_valid = hold_count_q != 3'd0;
  assign hold_index = 2'(3'd4 - hold_count_q);
  assign hold_syndromes = hold_q[0];

endmodule
