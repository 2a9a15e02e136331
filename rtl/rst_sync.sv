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

  // The tester drives reset straight from the pin in scan mode
  assign rst_sync_n = test_mode ? rst_pin_n : stage2_qn;

endmodule
