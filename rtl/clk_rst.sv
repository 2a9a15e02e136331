// Clock selection and reset synchronizers for the four domains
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

endmodule
