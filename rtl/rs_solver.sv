// Key-equation solver for t = 2, one codeword per cycle
//
// From S0..S3 we form D = S1^2 + S0 S2, N1 = S0 S3 + S1 S2 and N2 = S1 S3 + S2^2. Two errors give the
// locator D + N1 x + N2 x^2 and one error S0 + S1 x; we keep the locator unnormalized, so only one
// inverse is needed, that of its x coefficient. The inverse is v^254, built from the squares of v by
// a three-level product tree over three stages. The error value at location X is A X + B with
// A = S0 R and B = S1 R + S0, R = sigma0 / sigma1. Two errors are correctable only if the trace of
// N2 D / N1^2 is zero; the trace bit leaves with the rest and the caller makes the decision.
module rs_solver
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_pending,
  input  logic        in_valid,
  input  logic [1:0]  in_index,
  input  logic [31:0] in_syndromes,
  output logic        out_valid,
  output logic [1:0]  out_index,
  output gf_t         out_sigma0,
  output gf_t         out_sigma1,
  output gf_t         out_sigma2,
  output gf_t         out_scale,
  output gf_t         out_offset,
  output logic        out_zero,
  output logic        out_one,
  output logic        out_two,
  output logic        out_trace
);

  localparam gf_matrix_t SQUARE = gf_frobenius_matrix(1);
  localparam gf_matrix_t POWER4 = gf_frobenius_matrix(2);
  localparam gf_matrix_t POWER8 = gf_frobenius_matrix(3);
  localparam gf_matrix_t POWER16 = gf_frobenius_matrix(4);
  localparam gf_matrix_t POWER32 = gf_frobenius_matrix(5);
  localparam gf_matrix_t POWER64 = gf_frobenius_matrix(6);
  localparam gf_matrix_t POWER128 = gf_frobenius_matrix(7);

  // Per-stage valid and codeword index
  logic [4:0] valid_q;
  logic [1:0] index_q [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 5'b0;
    end else begin
      valid_q <= {valid_q[3:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= in_index;
    for (int s = 1; s < 5; s++) begin
      index_q[s] <= index_q[s-1];
    end
  end

  // Stage clocks. A stage's registers are read only with its valid bit, so each stage is clocked
  // only in the cycle that moves a codeword in. Stage 1 opens while the hold bank has syndromes
  // (in_pending), which covers in_valid and is a register compare rather than the pop decode.
  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  assign stage_enable = {valid_q[3:0], in_pending} | {5{!rst_n}};

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    clk_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Stage 1: determinant and numerators
  gf_t s0;
  gf_t s1;
  gf_t s2;
  gf_t s3;
  gf_t det_q;
  gf_t num1_q;
  gf_t num2_q;
  gf_t a_s0_q;
  gf_t a_s1_q;
  logic a_s0_nonzero_q;
  logic a_s1_nonzero_q;
  logic a_any_nonzero_q;

  assign s0 = in_syndromes[7:0];
  assign s1 = in_syndromes[15:8];
  assign s2 = in_syndromes[23:16];
  assign s3 = in_syndromes[31:24];

  always_ff @(posedge stage_clk[0]) begin
    det_q <= gf_apply(s1, SQUARE) ^ gf_mul(s0, s2);
    num1_q <= gf_mul(s0, s3) ^ gf_mul(s1, s2);
    num2_q <= gf_mul(s1, s3) ^ gf_apply(s2, SQUARE);
    a_s0_q <= s0;
    a_s1_q <= s1;
    a_s0_nonzero_q <= s0 != 8'h00;
    a_s1_nonzero_q <= s1 != 8'h00;
    a_any_nonzero_q <= in_syndromes != 32'h0;
  end

  // Stage 2: error count class and locator
  logic det_zero;
  logic num1_zero;
  logic num2_zero;
  gf_t b_sigma0_q;
  gf_t b_sigma1_q;
  gf_t b_sigma2_q;
  gf_t b_trace_factor_q;
  gf_t b_s0_q;
  gf_t b_s1_q;
  logic b_zero_q;
  logic b_one_q;
  logic b_two_q;

  assign det_zero = det_q == 8'h00;
  assign num1_zero = num1_q == 8'h00;
  assign num2_zero = num2_q == 8'h00;

  always_ff @(posedge stage_clk[1]) begin
    b_sigma0_q <= det_zero ? a_s0_q : det_q;
    b_sigma1_q <= det_zero ? a_s1_q : num1_q;
    b_sigma2_q <= det_zero ? 8'h00 : num2_q;
    b_trace_factor_q <= gf_mul(num2_q, det_q);
    b_s0_q <= a_s0_q;
    b_s1_q <= a_s1_q;
    b_zero_q <= !a_any_nonzero_q;
    b_one_q <= det_zero && num2_zero && a_s0_nonzero_q && a_s1_nonzero_q;
    b_two_q <= !det_zero && !num1_zero && !num2_zero;
  end

  // Stage 3: first level of the inverse, sigma0 products
  gf_t c_power6_q;
  gf_t c_power24_q;
  gf_t c_power96_q;
  gf_t c_power128_q;
  gf_t c_scale_q;
  gf_t c_offset_q;
  gf_t c_sigma0_q;
  gf_t c_sigma1_q;
  gf_t c_sigma2_q;
  gf_t c_trace_factor_q;
  gf_t c_s0_q;
  logic c_zero_q;
  logic c_one_q;
  logic c_two_q;

  always_ff @(posedge stage_clk[2]) begin
    c_power6_q <= gf_mul(gf_apply(b_sigma1_q, SQUARE), gf_apply(b_sigma1_q, POWER4));
    c_power24_q <= gf_mul(gf_apply(b_sigma1_q, POWER8), gf_apply(b_sigma1_q, POWER16));
    c_power96_q <= gf_mul(gf_apply(b_sigma1_q, POWER32), gf_apply(b_sigma1_q, POWER64));
    c_power128_q <= gf_apply(b_sigma1_q, POWER128);
    c_scale_q <= gf_mul(b_s0_q, b_sigma0_q);
    c_offset_q <= gf_mul(b_s1_q, b_sigma0_q);
    c_sigma0_q <= b_sigma0_q;
    c_sigma1_q <= b_sigma1_q;
    c_sigma2_q <= b_sigma2_q;
    c_trace_factor_q <= b_trace_factor_q;
    c_s0_q <= b_s0_q;
    c_zero_q <= b_zero_q;
    c_one_q <= b_one_q;
    c_two_q <= b_two_q;
  end

  // Stage 4: second level of the inverse
  gf_t d_power30_q;
  gf_t d_power224_q;
  gf_t d_scale_q;
  gf_t d_offset_q;
  gf_t d_sigma0_q;
  gf_t d_sigma1_q;
  gf_t d_sigma2_q;
  gf_t d_trace_factor_q;
  gf_t d_s0_q;
  logic d_zero_q;
  logic d_one_q;
  logic d_two_q;

  always_ff @(posedge stage_clk[3]) begin
    d_power30_q <= gf_mul(c_power6_q, c_power24_q);
    d_power224_q <= gf_mul(c_power96_q, c_power128_q);
    d_scale_q <= c_scale_q;
    d_offset_q <= c_offset_q;
    d_sigma0_q <= c_sigma0_q;
    d_sigma1_q <= c_sigma1_q;
    d_sigma2_q <= c_sigma2_q;
    d_trace_factor_q <= c_trace_factor_q;
    d_s0_q <= c_s0_q;
    d_zero_q <= c_zero_q;
    d_one_q <= c_one_q;
    d_two_q <= c_two_q;
  end

  // Stage 5: inverse and its square
  gf_t inverse;
  gf_t e_inverse_q;
  gf_t e_inverse_square_q;
  gf_t e_scale_q;
  gf_t e_offset_q;
  gf_t e_sigma0_q;
  gf_t e_sigma1_q;
  gf_t e_sigma2_q;
  gf_t e_trace_factor_q;
  gf_t e_s0_q;
  logic e_zero_q;
  logic e_one_q;
  logic e_two_q;

  assign inverse = gf_mul(d_power30_q, d_power224_q);

  always_ff @(posedge stage_clk[4]) begin
    e_inverse_q <= inverse;
    e_inverse_square_q <= gf_apply(inverse, SQUARE);
    e_scale_q <= d_scale_q;
    e_offset_q <= d_offset_q;
    e_sigma0_q <= d_sigma0_q;
    e_sigma1_q <= d_sigma1_q;
    e_sigma2_q <= d_sigma2_q;
    e_trace_factor_q <= d_trace_factor_q;
    e_s0_q <= d_s0_q;
    e_zero_q <= d_zero_q;
    e_one_q <= d_one_q;
    e_two_q <= d_two_q;
  end

  // Stage 6: Forney coefficients and trace, registered by the caller
  assign out_valid = valid_q[4];
  assign out_index = index_q[4];
  assign out_sigma0 = e_sigma0_q;
  assign out_sigma1 = e_sigma1_q;
  assign out_sigma2 = e_sigma2_q;
  assign out_scale = gf_mul(e_scale_q, e_inverse_q);
  assign out_offset = gf_mul(e_offset_q, e_inverse_q) ^ e_s0_q;
  assign out_zero = e_zero_q;
  assign out_one = e_one_q;
  assign out_two = e_two_q;
  assign out_trace = gf_trace(gf_mul(e_trace_factor_q, e_inverse_square_q));

endmodule
