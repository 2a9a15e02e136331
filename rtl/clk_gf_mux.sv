// Glitch-free clock mux between two free-running taps.
// Each side runs a two-stage enable chain in its own clock and may start only when
// both stages of the other side are low. A side that has started always finishes
// enabling before it can stop, so each chain moves one bit per edge (00, 10, 11, 01, 00)
// and the interlock seen by the other side never glitches, even when the select reverses
// in the middle of a switch. Reset (the domain's pin) forces tap A on.
module clk_gf_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  input  logic rst_pin_n,
  output logic clk_out,
  output logic b_selected
);

  logic a_stage1;
  logic a_stage2;
  logic b_stage1;
  logic b_stage2;
  logic a_stage1_next_n;
  logic a_stage2_next_n;
  logic b_stage1_next_n;
  logic b_stage2_next_n;
  logic a_busy;
  logic b_busy;
  logic a_gated;
  logic b_gated;

  assign a_busy = a_stage1 | a_stage2;
  assign b_busy = b_stage1 | b_stage2;

  // Next states, stored inverted because the cells only have QN
  assign a_stage1_next_n = ~((~sel & ~b_busy) | (a_stage1 & ~a_stage2));
  assign a_stage2_next_n = ~a_stage1;
  assign b_stage1_next_n = ~((sel & ~a_busy) | (b_stage1 & ~b_stage2));
  assign b_stage2_next_n = ~b_stage1;

  // Side A chain, set on reset
  DFFASRHQNx1_ASAP7_75t_L u_a_stage1 (
    .CLK   (clk_a),
    .D     (a_stage1_next_n),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (a_stage1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_a_stage2 (
    .CLK   (clk_a),
    .D     (a_stage2_next_n),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (a_stage2)
  );

  // Side B chain, cleared on reset
  DFFASRHQNx1_ASAP7_75t_L u_b_stage1 (
    .CLK   (clk_b),
    .D     (b_stage1_next_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_stage1)
  );

  DFFASRHQNx1_ASAP7_75t_L u_b_stage2 (
    .CLK   (clk_b),
    .D     (b_stage2_next_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_stage2)
  );

  // Gates and output
  ICGx1_ASAP7_75t_L u_a_gate (
    .CLK (clk_a),
    .ENA (a_stage2),
    .SE  (1'b0),
    .GCLK(a_gated)
  );

  ICGx1_ASAP7_75t_L u_b_gate (
    .CLK (clk_b),
    .ENA (b_stage2),
    .SE  (1'b0),
    .GCLK(b_gated)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A(a_gated),
    .B(b_gated),
    .Y(clk_out)
  );

  assign b_selected = b_stage2;

endmodule
