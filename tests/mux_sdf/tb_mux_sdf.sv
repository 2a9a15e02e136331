// Glitch-free clock muxes of the routed netlist with the layout's delays: random tap phases and select changes
`timescale 1ns/1fs

// Widths of the high and low pulses of one clock pin
module pulse_watch #(
  parameter string NAME = "",
  parameter real   LIMIT = 0.5
) (
  input logic signal,
  input logic measure
);

  real    narrowest_high = 1.0e9;
  real    narrowest_low = 1.0e9;
  real    last_edge;
  real    last_rise;
  real    prev_rise;
  bit     have_edge = 1'b0;
  longint pulses = 0;
  int     errors = 0;

  task automatic restart();
    have_edge = 1'b0;
  endtask

  always @(signal) begin
    if (measure) begin
      if (signal !== 1'b0 && signal !== 1'b1) begin
        errors++;
        if (errors <= 10) $display("ERROR %0.4f ns: %s is %b", $realtime, NAME, signal);
      end else if (have_edge) begin
        pulses++;
        if (signal == 1'b0 && $realtime - last_edge < narrowest_high) narrowest_high = $realtime - last_edge;
        if (signal == 1'b1 && $realtime - last_edge < narrowest_low) narrowest_low = $realtime - last_edge;
        if ($realtime - last_edge < LIMIT) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0.4f ns: %s %s pulse of %0.4f ns", $realtime, NAME, signal ? "low" : "high",
                     $realtime - last_edge);
          end
        end
      end
      have_edge = 1'b1;
    end
    last_edge = $realtime;
    if (signal === 1'b1) begin
      prev_rise = last_rise;
      last_rise = $realtime;
    end
  end

endmodule

module tb_mux_sdf;

  localparam real CORE_FULL = 1.0;
  localparam real CORE_HALF = 2.0;
  localparam real DP_FULL = 1.6;
  localparam real DP_HALF = 3.2;
  localparam real TOLERANCE = 0.002;
  localparam real CORE_LIMIT = CORE_FULL / 2.0;
  localparam real DP_LIMIT = DP_FULL / 2.0;
  // A clock edge through the tree that arrives sooner than this means the delays were not applied
  localparam real LEAST_INSERTION = 0.05;

  logic core_clk_full = 1'b0;
  logic core_clk_half = 1'b0;
  logic dp_clk_full = 1'b0;
  logic dp_clk_half = 1'b0;
  logic core_clk_sel = 1'b0;
  logic dp_clk_sel = 1'b0;
  logic core_rst_n = 1'b1;
  logic dp_rst_n = 1'b1;

  rajang_pcon u_dut (
    .core_clk_full(core_clk_full),
    .core_clk_half(core_clk_half),
    .core_clk_sel (core_clk_sel),
    .core_rst_n   (core_rst_n),
    .dp_clk_full  (dp_clk_full),
    .dp_clk_half  (dp_clk_half),
    .dp_clk_sel   (dp_clk_sel),
    .dp_rst_n     (dp_rst_n),
    .test_mode    (1'b0),
    .scan_clk     (1'b0),
    .scan_en      (1'b0)
  );

  `include "probes.svh"

  string sdf_file;
  int    errors = 0;
  int    trials = 300;
  int    seed = 1;
  // +single_switches: every switch completes before the next, as software does when it waits for the status
  bit    single_switches = 1'b0;
  int unsigned random_state;

  // Random numbers: xorshift, so that every simulator draws the same sequence for a seed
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

  int core_errors = 0;
  int dp_errors = 0;

  task automatic fail(string message);
    if (message.substr(0, 1) == "dp") begin
      dp_errors++;
    end else begin
      core_errors++;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.4f ns: %s", $realtime, message);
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

  // Pulse monitors at each mux output and at a leaf of its tree, held to half the faster tap's period
  logic core_measure = 1'b0;
  logic dp_measure = 1'b0;

  pulse_watch #(.NAME("core mux output"), .LIMIT(CORE_LIMIT)) u_core_mux_watch (core_mux_out, core_measure);
  pulse_watch #(.NAME("core leaf clock pin"), .LIMIT(CORE_LIMIT)) u_core_leaf_watch (core_leaf_clk, core_measure);
  pulse_watch #(.NAME("dp mux output"), .LIMIT(DP_LIMIT)) u_dp_mux_watch (dp_mux_out, dp_measure);
  pulse_watch #(.NAME("dp leaf clock pin"), .LIMIT(DP_LIMIT)) u_dp_leaf_watch (dp_leaf_clk, dp_measure);

  // Delay from each tap's port to the mux output and to the leaf, taken at the first settled check
  // on that tap; later checks must see the same delays, or the output follows the wrong tap
  real core_delays[2][2];
  real dp_delays[2][2];
  bit  core_delay_known[2] = '{1'b0, 1'b0};
  bit  dp_delay_known[2] = '{1'b0, 1'b0};

  task automatic check_delays(string name, int tap, real tap_rise, real mux_rise, real leaf_rise,
                              ref real delays[2][2], ref bit known[2]);
    real mux_delay;
    real leaf_delay;
    mux_delay = mux_rise - tap_rise;
    leaf_delay = leaf_rise - tap_rise;
    if (!known[tap]) begin
      known[tap] = 1'b1;
      delays[tap][0] = mux_delay;
      delays[tap][1] = leaf_delay;
      $display("%s %s tap: %0.4f ns to the mux output, %0.4f ns to the leaf clock pin", name,
               tap ? "half" : "full", mux_delay, leaf_delay);
      if (leaf_delay < LEAST_INSERTION || mux_delay <= 0.0) begin
        fail($sformatf("%s leaf clock pin only %0.4f ns behind the tap: delays not applied", name, leaf_delay));
      end
    end else if (mux_delay > delays[tap][0] + TOLERANCE || mux_delay < delays[tap][0] - TOLERANCE ||
                 leaf_delay > delays[tap][1] + TOLERANCE || leaf_delay < delays[tap][1] - TOLERANCE) begin
      fail($sformatf("%s output %0.4f ns and leaf %0.4f ns behind the selected tap, not %0.4f and %0.4f",
                     name, mux_delay, leaf_delay, delays[tap][0], delays[tap][1]));
    end
  endtask

  // Checks after a settled switch: period at the output and the leaf, delay from the selected tap, status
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
    if (u_core_mux_watch.last_rise - u_core_mux_watch.prev_rise > period + TOLERANCE ||
        u_core_mux_watch.last_rise - u_core_mux_watch.prev_rise < period - TOLERANCE ||
        u_core_leaf_watch.last_rise - u_core_leaf_watch.prev_rise > period + TOLERANCE ||
        u_core_leaf_watch.last_rise - u_core_leaf_watch.prev_rise < period - TOLERANCE) begin
      fail($sformatf("core periods %0.4f ns at the output and %0.4f ns at the leaf, selected tap %0.3f ns",
                     u_core_mux_watch.last_rise - u_core_mux_watch.prev_rise,
                     u_core_leaf_watch.last_rise - u_core_leaf_watch.prev_rise, period));
    end
    if ($realtime - u_core_leaf_watch.last_rise > period + TOLERANCE) begin
      fail("core clock stopped");
    end
    check_delays("core", core_clk_sel, tap_rise, u_core_mux_watch.last_rise, u_core_leaf_watch.last_rise,
                 core_delays, core_delay_known);
    if (core_is_half !== core_clk_sel) begin
      fail("core mux status differs from the select");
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
    if (u_dp_mux_watch.last_rise - u_dp_mux_watch.prev_rise > period + TOLERANCE ||
        u_dp_mux_watch.last_rise - u_dp_mux_watch.prev_rise < period - TOLERANCE ||
        u_dp_leaf_watch.last_rise - u_dp_leaf_watch.prev_rise > period + TOLERANCE ||
        u_dp_leaf_watch.last_rise - u_dp_leaf_watch.prev_rise < period - TOLERANCE) begin
      fail($sformatf("dp periods %0.4f ns at the output and %0.4f ns at the leaf, selected tap %0.3f ns",
                     u_dp_mux_watch.last_rise - u_dp_mux_watch.prev_rise,
                     u_dp_leaf_watch.last_rise - u_dp_leaf_watch.prev_rise, period));
    end
    if ($realtime - u_dp_leaf_watch.last_rise > period + TOLERANCE) begin
      fail("dp clock stopped");
    end
    check_delays("dp", dp_clk_sel, tap_rise, u_dp_mux_watch.last_rise, u_dp_leaf_watch.last_rise,
                 dp_delays, dp_delay_known);
    if (dp_is_half !== dp_clk_sel) begin
      fail("dp mux status differs from the select");
    end
  endtask

  // One trial: restart the taps at new phases from reset, then move the select. The mux flops take the
  // reset pin without a synchronizer, so the taps start a nanosecond after its release, away from
  // its removal window.
  int core_settled_checks = 0;
  int dp_settled_checks = 0;
  int core_switches = 0;
  int dp_switches = 0;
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
    u_core_mux_watch.restart();
    u_core_leaf_watch.restart();
    core_measure = 1'b1;
    core_rst_n = 1'b1;
    #1.0;
    core_run = 1'b1;
    if (directed) begin
      // Settle on the full tap, then select the half tap and reverse before the switch completes
      start_time = $realtime;
      #(20.0 * CORE_HALF - 0.6);
      check_core_settled();
      core_settled_checks++;
      #(start_time + 20.0 * CORE_HALF + 0.05 - $realtime);
      core_clk_sel = 1'b1;
      #(2.65);
      core_clk_sel = 1'b0;
      core_switches += 2;
      core_reversals++;
      #(20.0 * CORE_HALF);
      check_core_settled();
      core_settled_checks++;
    end else begin
      #((single_switches ? 12.0 * CORE_HALF : 0.0) + random_ns(3.0 * CORE_HALF));
      changes = 4 + next_random() % 12;
      repeat (changes) begin
        case (single_switches ? 9 : next_random() % 10)
          0, 1, 2, 3, 4: hold = random_ns(3.0 * CORE_HALF);
          5, 6: hold = random_ns(0.2 * CORE_HALF);
          7: hold = 3.0 * CORE_HALF + random_ns(5.0 * CORE_HALF);
          default: hold = 12.0 * CORE_HALF + random_ns(4.0 * CORE_HALF);
        endcase
        core_clk_sel = ~core_clk_sel;
        core_switches++;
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
    u_dp_mux_watch.restart();
    u_dp_leaf_watch.restart();
    dp_measure = 1'b1;
    dp_rst_n = 1'b1;
    #1.0;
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
      dp_switches += 2;
      dp_reversals++;
      #(20.0 * DP_HALF);
      check_dp_settled();
      dp_settled_checks++;
    end else begin
      #((single_switches ? 12.0 * DP_HALF : 0.0) + random_ns(3.0 * DP_HALF));
      changes = 4 + next_random() % 12;
      repeat (changes) begin
        case (single_switches ? 9 : next_random() % 10)
          0, 1, 2, 3, 4: hold = random_ns(3.0 * DP_HALF);
          5, 6: hold = random_ns(0.2 * DP_HALF);
          7: hold = 3.0 * DP_HALF + random_ns(5.0 * DP_HALF);
          default: hold = 12.0 * DP_HALF + random_ns(4.0 * DP_HALF);
        endcase
        dp_clk_sel = ~dp_clk_sel;
        dp_switches++;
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

  // One line a mux: verdict, narrowest pulse anywhere, and the narrowest high and low at the output and the leaf
  task automatic report(string name, int mux_errors, real output_high, real output_low, real leaf_high,
                        real leaf_low, real limit, longint pulses);
    real narrowest;
    narrowest = output_high;
    if (output_low < narrowest) narrowest = output_low;
    if (leaf_high < narrowest) narrowest = leaf_high;
    if (leaf_low < narrowest) narrowest = leaf_low;
    $display("MUX %s %s narrowest %0.4f ns limit %0.4f ns (output high %0.4f low %0.4f, leaf high %0.4f low %0.4f, %0d pulses, %0d errors)",
             name, mux_errors == 0 ? "PASS" : "FAIL", narrowest, limit, output_high, output_low, leaf_high,
             leaf_low, pulses, mux_errors);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("TEST FAIL no SDF given (+sdf=FILE)");
      $fatal(1, "no SDF");
    end
    $sdf_annotate(sdf_file, u_dut);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    single_switches = $test$plusargs("single_switches");
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    fork
      begin
        core_trial(1'b1);
        repeat (trials) begin
          core_trial(1'b0);
        end
        core_measure = 1'b0;
      end
      begin
        dp_trial(1'b1);
        repeat (trials) begin
          dp_trial(1'b0);
        end
        dp_measure = 1'b0;
      end
    join
    core_errors += u_core_mux_watch.errors + u_core_leaf_watch.errors;
    dp_errors += u_dp_mux_watch.errors + u_dp_leaf_watch.errors;
    errors += u_core_mux_watch.errors + u_core_leaf_watch.errors + u_dp_mux_watch.errors + u_dp_leaf_watch.errors;
    $display("seed %0d, SDF %s", seed, sdf_file);
    $display("core mux: %0d trials, %0d switches, %0d reversals within three slow periods, %0d settled checks",
             trials + 1, core_switches, core_reversals, core_settled_checks);
    $display("dp mux: %0d trials, %0d switches, %0d reversals within three slow periods, %0d settled checks",
             trials + 1, dp_switches, dp_reversals, dp_settled_checks);
    report("core", core_errors, u_core_mux_watch.narrowest_high, u_core_mux_watch.narrowest_low,
           u_core_leaf_watch.narrowest_high, u_core_leaf_watch.narrowest_low, CORE_LIMIT,
           u_core_mux_watch.pulses + u_core_leaf_watch.pulses);
    report("dp", dp_errors, u_dp_mux_watch.narrowest_high, u_dp_mux_watch.narrowest_low,
           u_dp_leaf_watch.narrowest_high, u_dp_leaf_watch.narrowest_low, DP_LIMIT,
           u_dp_mux_watch.pulses + u_dp_leaf_watch.pulses);
    if (u_core_leaf_watch.pulses == 0 || u_dp_leaf_watch.pulses == 0 || core_settled_checks == 0 ||
        dp_settled_checks == 0 || !core_delay_known[0] || !core_delay_known[1] || !dp_delay_known[0] ||
        !dp_delay_known[1]) begin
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
