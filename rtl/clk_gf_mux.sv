// Glitch-free clock mux between two free-running taps.
// The two sides pass one token between them, and only the side that holds it may open its clock
// gate. Each side keeps a pass flop that it toggles to hand the token over, and sees the other
// side's pass flop through a two-flop synchronizer: A holds the token while the two pass bits are
// equal, B while they differ. A side closes its gate first and hands the token over an edge later,
// so the new side can only open after the old one has stopped, whatever the select does meanwhile.
// Reset (the domain's pin) gives the token to tap A and opens its gate.
module clk_gf_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  input  logic rst_pin_n,
  output logic clk_out,
  output logic b_selected
);

  logic a_sel1_n;
  logic a_sel2;
  logic a_pass_seen1_n;
  logic a_pass_seen2;
  logic a_pass;
  logic a_enable;
  logic b_sel1_n;
  logic b_sel2;
  logic b_pass_seen1_n;
  logic b_pass_seen2;
  logic b_pass;
  logic b_enable;
  logic a_token;
  logic b_token;
  logic a_want;
  logic b_want;
  logic a_pass_next_n;
  logic a_enable_next;
  logic a_enable_next_n;
  logic b_pass_next_n;
  logic b_enable_next;
  logic b_enable_next_n;
  logic a_gated;
  logic b_gated;

  // Token and requests
  assign a_token = ~(a_pass ^ a_pass_seen2);
  assign b_token = b_pass ^ b_pass_seen2;
  assign a_want = ~a_sel2;
  assign b_want = b_sel2;

  // Next states, stored inverted because the cells only have QN. A side's gate is open while it holds
  // the token and is wanted. The gate takes that decision straight from the flops of its own tap, and
  // the enable flop repeats it an edge later, so that the token is handed over only once the gate has
  // been closed for a whole edge.
  assign a_enable_next = a_token & a_want;
  assign b_enable_next = b_token & b_want;
  assign a_enable_next_n = ~a_enable_next;
  assign a_pass_next_n = ~(a_pass ^ (a_token & ~a_want & ~a_enable));
  assign b_enable_next_n = ~b_enable_next;
  assign b_pass_next_n = ~(b_pass ^ (b_token & ~b_want & ~b_enable));

  // Side A: select and B's pass bit synchronized in tap A
  DFFASRHQNx1_ASAP7_75t_L u_a_sel1 (
    .CLK   (clk_a),
    .D     (sel),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (a_sel1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_a_sel2 (
    .CLK   (clk_a),
    .D     (a_sel1_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (a_sel2)
  );

  DFFASRHQNx1_ASAP7_75t_L u_a_pass_seen1 (
    .CLK   (clk_a),
    .D     (b_pass),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (a_pass_seen1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_a_pass_seen2 (
    .CLK   (clk_a),
    .D     (a_pass_seen1_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (a_pass_seen2)
  );

  // Side A: pass bit cleared and gate opened on reset
  DFFASRHQNx1_ASAP7_75t_L u_a_pass (
    .CLK   (clk_a),
    .D     (a_pass_next_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (a_pass)
  );

  DFFASRHQNx1_ASAP7_75t_L u_a_enable (
    .CLK   (clk_a),
    .D     (a_enable_next_n),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (a_enable)
  );

  // Side B: select and A's pass bit synchronized in tap B
  DFFASRHQNx1_ASAP7_75t_L u_b_sel1 (
    .CLK   (clk_b),
    .D     (sel),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (b_sel1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_b_sel2 (
    .CLK   (clk_b),
    .D     (b_sel1_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_sel2)
  );

  DFFASRHQNx1_ASAP7_75t_L u_b_pass_seen1 (
    .CLK   (clk_b),
    .D     (a_pass),
    .RESETN(rst_pin_n),
    .SETN  (1'b1),
    .QN    (b_pass_seen1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_b_pass_seen2 (
    .CLK   (clk_b),
    .D     (b_pass_seen1_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_pass_seen2)
  );

  // Side B: pass bit and gate cleared on reset
  DFFASRHQNx1_ASAP7_75t_L u_b_pass (
    .CLK   (clk_b),
    .D     (b_pass_next_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_pass)
  );

  DFFASRHQNx1_ASAP7_75t_L u_b_enable (
    .CLK   (clk_b),
    .D     (b_enable_next_n),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (b_enable)
  );

  // Gates and output
  ICGx1_ASAP7_75t_L u_a_gate (
    .CLK (clk_a),
    .ENA (a_enable_next),
    .SE  (1'b0),
    .GCLK(a_gated)
  );

  ICGx1_ASAP7_75t_L u_b_gate (
    .CLK (clk_b),
    .ENA (b_enable_next),
    .SE  (1'b0),
    .GCLK(b_gated)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A(a_gated),
    .B(b_gated),
    .Y(clk_out)
  );

  assign b_selected = b_enable;

endmodule
