// Reset synchronizer: asynchronous assert, two-stage release
module rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage1_inv;
  logic stage2_qn;

  // Both stages are set while the pin is low, so QN reads 0 (reset asserted).
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK   (clk),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (stage1_qn)
  );

  INVx1_ASAP7_75t_L u_stage1_inv (
    .A(stage1_qn),
    .Y(stage1_inv)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK   (clk),
    .D     (stage1_inv),
    .RESETN(1'b1),
    .SETN  (rst_pin_n),
    .QN    (stage2_qn)
  );

  // The tester drives reset straight from the pin in scan mode. The bypass is built from cells, so
  // that synthesis cannot add a term that joins the pin to the domain in the functional modes.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(rst_pin_n),
    .A2(test_mode),
    .B1(stage2_qn),
    .B2(test_mode_n),
    .Y (rst_sync_n)
  );

endmodule
