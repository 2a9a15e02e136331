// Clock selection, and reset synchronizers for the four domains and for both ends of every crossing
module clk_rst (
  input  logic core_clk_full,
  input  logic core_clk_half,
  input  logic core_clk_sel,
  input  logic dp_clk_full,
  input  logic dp_clk_half,
  input  logic dp_clk_sel,
  input  logic frl_clk,
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic frl_rst_n,
  input  logic core_rst_n,
  input  logic dp_rst_n,
  input  logic cfg_rst_n,
  output logic core_clk_out,
  output logic dp_clk_out,
  output logic frl_clk_out,
  output logic cfg_clk_out,
  output logic frl_rst_sync_n,
  output logic core_rst_sync_n,
  output logic dp_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic frl_fifo_wr_rst_n,
  output logic frl_fifo_rd_rst_n,
  output logic dp_fifo_wr_rst_n,
  output logic dp_fifo_rd_rst_n,
  output logic frl_link_cfg_rst_n,
  output logic frl_link_dest_rst_n,
  output logic core_link_cfg_rst_n,
  output logic core_link_dest_rst_n,
  output logic dp_link_cfg_rst_n,
  output logic dp_link_dest_rst_n,
  output logic core_clk_is_half,
  output logic dp_clk_is_half
);

  logic core_mux_clk;
  logic dp_mux_clk;

  // Core clock
  clk_gf_mux u_core_mux (
    .clk_a     (core_clk_full),
    .clk_b     (core_clk_half),
    .sel       (core_clk_sel),
    .rst_pin_n (core_rst_n),
    .clk_out   (core_mux_clk),
    .b_selected(core_clk_is_half)
  );

  clk_scan_mux u_core_scan (
    .func_clk (core_mux_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk_out)
  );

  // DP clock
  clk_gf_mux u_dp_mux (
    .clk_a     (dp_clk_full),
    .clk_b     (dp_clk_half),
    .sel       (dp_clk_sel),
    .rst_pin_n (dp_rst_n),
    .clk_out   (dp_mux_clk),
    .b_selected(dp_clk_is_half)
  );

  clk_scan_mux u_dp_scan (
    .func_clk (dp_mux_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (dp_clk_out)
  );

  // FRL and register clocks
  clk_scan_mux u_frl_scan (
    .func_clk (frl_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (frl_clk_out)
  );

  clk_scan_mux u_cfg_scan (
    .func_clk (cfg_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (cfg_clk_out)
  );

  // Reset release, each in its own domain's final clock
  rst_sync u_frl_rst (
    .clk       (frl_clk_out),
    .rst_pin_n (frl_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(frl_rst_sync_n)
  );

  rst_sync u_core_rst (
    .clk       (core_clk_out),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  rst_sync u_dp_rst (
    .clk       (dp_clk_out),
    .rst_pin_n (dp_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(dp_rst_sync_n)
  );

  rst_sync u_cfg_rst (
    .clk       (cfg_clk_out),
    .rst_pin_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(cfg_rst_sync_n)
  );

  // Crossing resets. A crossing is held in reset while either of its two pins is low, and each
  // end is released by its own clock, so a pulse on one pin resets both ends together. The pins
  // are combined in kit cells, so that synthesis keeps them apart from the domain resets.
  logic frl_core_pins_n;
  logic core_dp_pins_n;
  logic cfg_frl_pins_n;
  logic cfg_core_pins_n;
  logic cfg_dp_pins_n;

  AND2x2_ASAP7_75t_L u_frl_core_and (
    .A(frl_rst_n),
    .B(core_rst_n),
    .Y(frl_core_pins_n)
  );

  AND2x2_ASAP7_75t_L u_core_dp_and (
    .A(core_rst_n),
    .B(dp_rst_n),
    .Y(core_dp_pins_n)
  );

  AND2x2_ASAP7_75t_L u_cfg_frl_and (
    .A(cfg_rst_n),
    .B(frl_rst_n),
    .Y(cfg_frl_pins_n)
  );

  AND2x2_ASAP7_75t_L u_cfg_core_and (
    .A(cfg_rst_n),
    .B(core_rst_n),
    .Y(cfg_core_pins_n)
  );

  AND2x2_ASAP7_75t_L u_cfg_dp_and (
    .A(cfg_rst_n),
    .B(dp_rst_n),
    .Y(cfg_dp_pins_n)
  );

  // FRL crossing
  rst_sync u_frl_fifo_wr_rst (
    .clk       (frl_clk_out),
    .rst_pin_n (frl_core_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(frl_fifo_wr_rst_n)
  );

  rst_sync u_frl_fifo_rd_rst (
    .clk       (core_clk_out),
    .rst_pin_n (frl_core_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(frl_fifo_rd_rst_n)
  );

  // DP crossing
  rst_sync u_dp_fifo_wr_rst (
    .clk       (core_clk_out),
    .rst_pin_n (core_dp_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(dp_fifo_wr_rst_n)
  );

  rst_sync u_dp_fifo_rd_rst (
    .clk       (dp_clk_out),
    .rst_pin_n (core_dp_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(dp_fifo_rd_rst_n)
  );

  // Register links
  rst_sync u_frl_link_cfg_rst (
    .clk       (cfg_clk_out),
    .rst_pin_n (cfg_frl_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(frl_link_cfg_rst_n)
  );

  rst_sync u_frl_link_dest_rst (
    .clk       (frl_clk_out),
    .rst_pin_n (cfg_frl_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(frl_link_dest_rst_n)
  );

  rst_sync u_core_link_cfg_rst (
    .clk       (cfg_clk_out),
    .rst_pin_n (cfg_core_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(core_link_cfg_rst_n)
  );

  rst_sync u_core_link_dest_rst (
    .clk       (core_clk_out),
    .rst_pin_n (cfg_core_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(core_link_dest_rst_n)
  );

  rst_sync u_dp_link_cfg_rst (
    .clk       (cfg_clk_out),
    .rst_pin_n (cfg_dp_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(dp_link_cfg_rst_n)
  );

  rst_sync u_dp_link_dest_rst (
    .clk       (dp_clk_out),
    .rst_pin_n (cfg_dp_pins_n),
    .test_mode (test_mode),
    .rst_sync_n(dp_link_dest_rst_n)
  );

endmodule
