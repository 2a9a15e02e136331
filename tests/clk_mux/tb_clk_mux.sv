// Glitch-free clock mux acceptance test: random tap phases and select changes
`timescale 1ns/1ps

module tb_clk_mux;

  localparam real CORE_FULL = 1.0;
  localparam real CORE_HALF = 2.0;
  localparam real DP_FULL = 1.6;
  localparam real DP_HALF = 3.2;
  localparam real TOLERANCE = 0.0015;

  logic core_clk_full = 1'b0;
  logic core_clk_half = 1'b0;
  logic dp_clk_full = 1'b0;
  logic dp_clk_half = 1'b0;
  logic core_clk_sel = 1'b0;
  logic dp_clk_sel = 1'b0;
  logic core_rst_n = 1'b1;
  logic dp_rst_n = 1'b1;
  logic core_clk_out;
  logic dp_clk_out;
  logic frl_clk_out;
  logic cfg_clk_out;
  logic frl_rst_sync_n;
  logic core_rst_sync_n;
  logic dp_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_clk_is_half;
  logic dp_clk_is_half;

  clk_rst u_dut (
    .core_clk_full   (core_clk_full),
    .core_clk_half   (core_clk_half),
    .core_clk_sel    (core_clk_sel),
    .dp_clk_full     (dp_clk_full),
    .dp_clk_half     (dp_clk_half),
    .dp_clk_sel      (dp_clk_sel),
    .frl_clk         (1'b0),
    .cfg_clk         (1'b0),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .frl_rst_n       (1'b1),
    .core_rst_n      (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .cfg_rst_n       (1'b1),
    .core_clk_out    (core_clk_out),
    .dp_clk_out      (dp_clk_out),
    .frl_clk_out     (frl_clk_out),
    .cfg_clk_out     (cfg_clk_out),
    .frl_rst_sync_n  (frl_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .dp_rst_sync_n   (dp_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .core_clk_is_half(core_clk_is_half),
    .dp_clk_is_half  (dp_clk_is_half)
  );

  // Random numbers: xorshift, so both simulators draw the same sequence for a seed
  int unsigned random_state = 32'h1234_5678;
  int          errors = 0;
  int          trials = 2000;
  int          seed = 1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Uniform in [0, limit) ns at 1 ps resolution
  function automatic real random_ns(real limit);
    int unsigned limit_ps;
    limit_ps = int'(limit * 1000.0);
    if (limit_ps == 0) begin
      return 0.0;
    end
    return real'(next_random() % limit_ps) / 1000.0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // Taps
  logic core_run = 1'b0;
  logic dp_run = 1'b0;
  real  core_full_phase;
  real  core_half_phase;
  real  dp_full_phase;
  real  dp_half_phase;
  real  core_full_rise;
  real  core_half_rise;
  real  dp_full_rise;
  real  dp_half_rise;

  initial forever begin
    @(posedge core_run);
    #(core_full_phase);
    while (core_run) begin
      core_clk_full = 1'b1;
      core_full_rise = $realtime;
      #(CORE_FULL / 2.0);
      core_clk_full = 1'b0;
      #(CORE_FULL / 2.0);
    end
  end

  initial forever begin
    @(posedge core_run);
    #(core_half_phase);
    while (core_run) begin
      core_clk_half = 1'b1;
      core_half_rise = $realtime;
      #(CORE_HALF / 2.0);
      core_clk_half = 1'b0;
      #(CORE_HALF / 2.0);
    end
  end

  initial forever begin
    @(posedge dp_run);
    #(dp_full_phase);
    while (dp_run) begin
      dp_clk_full = 1'b1;
      dp_full_rise = $realtime;
      #(DP_FULL / 2.0);
      dp_clk_full = 1'b0;
      #(DP_FULL / 2.0);
    end
  end

  initial forever begin
    @(posedge dp_run);
    #(dp_half_phase);
    while (dp_run) begin
      dp_clk_half = 1'b1;
      dp_half_rise = $realtime;
      #(DP_HALF / 2.0);
      dp_clk_half = 1'b0;
      #(DP_HALF / 2.0);
    end
  end

  // Pulse monitors
  logic core_measure = 1'b0;
  logic dp_measure = 1'b0;
  bit   core_have_edge = 1'b0;
  bit   dp_have_edge = 1'b0;
  real  core_last_edge;
  real  dp_last_edge;
  real  core_last_rise;
  real  core_prev_rise;
  real  dp_last_rise;
  real  dp_prev_rise;
  real  core_narrowest = 1.0e9;
  real  dp_narrowest = 1.0e9;
  longint core_pulses = 0;
  longint dp_pulses = 0;

  always @(core_clk_out) begin
    if (core_measure) begin
      if (core_have_edge) begin
        core_pulses++;
        if ($realtime - core_last_edge < core_narrowest) begin
          core_narrowest = $realtime - core_last_edge;
        end
        if ($realtime - core_last_edge < CORE_FULL / 2.0 - TOLERANCE) begin
          if (core_clk_out) begin
            fail($sformatf("core mux low pulse of %0.3f ns", $realtime - core_last_edge));
          end else begin
            fail($sformatf("core mux high pulse of %0.3f ns", $realtime - core_last_edge));
          end
        end
      end
      core_have_edge = 1'b1;
    end
    core_last_edge = $realtime;
    if (core_clk_out) begin
      core_prev_rise = core_last_rise;
      core_last_rise = $realtime;
    end
  end

  always @(dp_clk_out) begin
    if (dp_measure) begin
      if (dp_have_edge) begin
        dp_pulses++;
        if ($realtime - dp_last_edge < dp_narrowest) begin
          dp_narrowest = $realtime - dp_last_edge;
        end
        if ($realtime - dp_last_edge < DP_FULL / 2.0 - TOLERANCE) begin
          if (dp_clk_out) begin
            fail($sformatf("dp mux low pulse of %0.3f ns", $realtime - dp_last_edge));
          end else begin
            fail($sformatf("dp mux high pulse of %0.3f ns", $realtime - dp_last_edge));
          end
        end
      end
      dp_have_edge = 1'b1;
    end
    dp_last_edge = $realtime;
    if (dp_clk_out) begin
      dp_prev_rise = dp_last_rise;
      dp_last_rise = $realtime;
    end
  end

  // Checks after a settled switch: period, alignment with the selected tap, status
  task automatic check_core_settled();
    real period;
    real tap_rise;
    if (core_clk_sel) begin
      @(negedge core_clk_half);
    end else begin
      @(negedge core_clk_full);
    end
    #0.1;
    period = core_clk_sel ? CORE_HALF : CORE_FULL;
    tap_rise = core_clk_sel ? core_half_rise : core_full_rise;
    if (core_last_rise - core_prev_rise > period + TOLERANCE || core_last_rise - core_prev_rise < period - TOLERANCE) begin
      fail($sformatf("core mux period %0.3f ns, selected tap %0.3f ns", core_last_rise - core_prev_rise, period));
    end
    if ($realtime - core_last_rise > period + TOLERANCE) begin
      fail("core mux output stopped");
    end
    if (core_last_rise != tap_rise) begin
      fail("core mux output not on the selected tap's edge");
    end
    if (core_clk_is_half != core_clk_sel) begin
      fail("core_clk_is_half differs from the select");
    end
  endtask

  task automatic check_dp_settled();
    real period;
    real tap_rise;
    if (dp_clk_sel) begin
      @(negedge dp_clk_half);
    end else begin
      @(negedge dp_clk_full);
    end
    #0.1;
    period = dp_clk_sel ? DP_HALF : DP_FULL;
    tap_rise = dp_clk_sel ? dp_half_rise : dp_full_rise;
    if (dp_last_rise - dp_prev_rise > period + TOLERANCE || dp_last_rise - dp_prev_rise < period - TOLERANCE) begin
      fail($sformatf("dp mux period %0.3f ns, selected tap %0.3f ns", dp_last_rise - dp_prev_rise, period));
    end
    if ($realtime - dp_last_rise > period + TOLERANCE) begin
      fail("dp mux output stopped");
    end
    if (dp_last_rise != tap_rise) begin
      fail("dp mux output not on the selected tap's edge");
    end
    if (dp_clk_is_half != dp_clk_sel) begin
      fail("dp_clk_is_half differs from the select");
    end
  endtask

  // One trial: restart the taps at new phases from reset, then move the select
  int core_settled_checks = 0;
  int dp_settled_checks = 0;
  int core_reversals = 0;
  int dp_reversals = 0;

  task automatic core_trial(bit directed);
    int  changes;
    real hold;
    real start_time;
    core_measure = 1'b0;
    core_run = 1'b0;
    #(2.0 * CORE_HALF);
    core_rst_n = 1'b0;
    if (directed) begin
      core_full_phase = 0.0;
      core_half_phase = 0.6;
      core_clk_sel = 1'b0;
    end else begin
      core_full_phase = random_ns(CORE_FULL);
      core_half_phase = random_ns(CORE_HALF);
      // Taps of one PLL often share their rising edges
      if (next_random() % 8 == 0) begin
        core_half_phase = core_full_phase;
      end
      core_clk_sel = next_random() % 2 == 1;
    end
    #1.0;
    core_have_edge = 1'b0;
    core_measure = 1'b1;
    core_rst_n = 1'b1;
    core_run = 1'b1;
    if (directed) begin
      // Settle on the full tap, then the reversal of design review finding DR13
      start_time = $realtime;
      #(20.0 * CORE_HALF - 0.6);
      check_core_settled();
      core_settled_checks++;
      #(start_time + 20.0 * CORE_HALF + 0.05 - $realtime);
      core_clk_sel = 1'b1;
      #(2.65);
      core_clk_sel = 1'b0;
      core_reversals++;
      #(20.0 * CORE_HALF);
      check_core_settled();
      core_settled_checks++;
    end else begin
      #(random_ns(3.0 * CORE_HALF));
      changes = 4 + next_random() % 12;
      repeat (changes) begin
        case (next_random() % 10)
          0, 1, 2, 3, 4: hold = random_ns(3.0 * CORE_HALF);
          5, 6: hold = random_ns(0.2 * CORE_HALF);
          7: hold = 3.0 * CORE_HALF + random_ns(5.0 * CORE_HALF);
          default: hold = 12.0 * CORE_HALF + random_ns(4.0 * CORE_HALF);
        endcase
        core_clk_sel = ~core_clk_sel;
        #(hold);
        if (hold < 3.0 * CORE_HALF) begin
          core_reversals++;
        end
        if (hold >= 12.0 * CORE_HALF) begin
          check_core_settled();
          core_settled_checks++;
        end
      end
      #(12.0 * CORE_HALF);
      check_core_settled();
      core_settled_checks++;
    end
  endtask

  task automatic dp_trial(bit directed);
    int  changes;
    real hold;
    real start_time;
    dp_measure = 1'b0;
    dp_run = 1'b0;
    #(2.0 * DP_HALF);
    dp_rst_n = 1'b0;
    if (directed) begin
      dp_full_phase = 0.0;
      dp_half_phase = 0.96;
      dp_clk_sel = 1'b0;
    end else begin
      dp_full_phase = random_ns(DP_FULL);
      dp_half_phase = random_ns(DP_HALF);
      if (next_random() % 8 == 0) begin
        dp_half_phase = dp_full_phase;
      end
      dp_clk_sel = next_random() % 2 == 1;
    end
    #1.0;
    dp_have_edge = 1'b0;
    dp_measure = 1'b1;
    dp_rst_n = 1'b1;
    dp_run = 1'b1;
    if (directed) begin
      start_time = $realtime;
      #(20.0 * DP_HALF - 1.0);
      check_dp_settled();
      dp_settled_checks++;
      #(start_time + 20.0 * DP_HALF + 0.08 - $realtime);
      dp_clk_sel = 1'b1;
      #(4.24);
      dp_clk_sel = 1'b0;
      dp_reversals++;
      #(20.0 * DP_HALF);
      check_dp_settled();
      dp_settled_checks++;
    end else begin
      #(random_ns(3.0 * DP_HALF));
      changes = 4 + next_random() % 12;
      repeat (changes) begin
        case (next_random() % 10)
          0, 1, 2, 3, 4: hold = random_ns(3.0 * DP_HALF);
          5, 6: hold = random_ns(0.2 * DP_HALF);
          7: hold = 3.0 * DP_HALF + random_ns(5.0 * DP_HALF);
          default: hold = 12.0 * DP_HALF + random_ns(4.0 * DP_HALF);
        endcase
        dp_clk_sel = ~dp_clk_sel;
        #(hold);
        if (hold < 3.0 * DP_HALF) begin
          dp_reversals++;
        end
        if (hold >= 12.0 * DP_HALF) begin
          check_dp_settled();
          dp_settled_checks++;
        end
      end
      #(12.0 * DP_HALF);
      check_dp_settled();
      dp_settled_checks++;
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  bit core_finished = 1'b0;
  bit dp_finished = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'($value$plusargs("trials=%d", trials));
    fork
      begin
        core_trial(1'b1);
        repeat (trials) begin
          core_trial(1'b0);
        end
        core_measure = 1'b0;
        core_finished = 1'b1;
      end
      begin
        dp_trial(1'b1);
        repeat (trials) begin
          dp_trial(1'b0);
        end
        dp_measure = 1'b0;
        dp_finished = 1'b1;
      end
    join
    $display("seed %0d", seed);
    $display("core mux: %0d trials, %0d pulses, narrowest %0.3f ns, %0d reversals within three slow periods, %0d settled checks",
             trials + 1, core_pulses, core_narrowest, core_reversals, core_settled_checks);
    $display("dp mux: %0d trials, %0d pulses, narrowest %0.3f ns, %0d reversals within three slow periods, %0d settled checks",
             trials + 1, dp_pulses, dp_narrowest, dp_reversals, dp_settled_checks);
    if (core_pulses == 0 || dp_pulses == 0 || core_settled_checks == 0 || dp_settled_checks == 0) begin
      fail("nothing measured");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "clock mux test failed");
    end
    $finish;
  end

endmodule
