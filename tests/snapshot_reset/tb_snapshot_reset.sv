// Unit test of the snapshot link: copies in steady flow, and a link reset that reaches its flops at
// different edges
`timescale 1ns/1ps

module tb_snapshot_reset;

  localparam int WIDTH = 32;
  localparam int SEARCH_EDGES = 4000;

  // Run options
  string mode = "reset";
  string side = "dest";
  string pin = "dest";
  string early = "none";
  string aim = "all";
  bit random_bits = 1'b0;
  bit zero_delay = 1'b0;
  int rounds = 20;
  real pin_lead = 0.061;
  real spread = 0.150;
  real cfg_half_period = 2.5;
  real dest_half_period = 0.5;
  real max_delay = 1.0;

  initial begin
    int lead_ps;
    int spread_ps;
    int dest_period_ps;
    int max_delay_ps;
    real split_period;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("side=%s", side));
    void'($value$plusargs("pin=%s", pin));
    void'($value$plusargs("early=%s", early));
    void'($value$plusargs("aim=%s", aim));
    random_bits = $test$plusargs("random_bits");
    zero_delay = $test$plusargs("zero_delay");
    void'($value$plusargs("rounds=%d", rounds));
    if ($value$plusargs("lead_ps=%d", lead_ps)) pin_lead = lead_ps / 1000.0;
    if ($value$plusargs("spread_ps=%d", spread_ps)) spread = spread_ps / 1000.0;
    if ($value$plusargs("dest_period_ps=%d", dest_period_ps)) dest_half_period = dest_period_ps / 2000.0;

    // The hold register crosses under a maximum delay, taken as one destination period unless
    // given. That is at least the constraints' bound at every destination period run here.
    max_delay = 2.0 * dest_half_period;
    if ($value$plusargs("max_delay_ps=%d", max_delay_ps)) max_delay = max_delay_ps / 1000.0;

    // A slight drift, so the trials meet every phase of the two clocks
    dest_half_period = dest_half_period * 1.00037;

    split_period = side == "cfg" ? 2.0 * cfg_half_period : 2.0 * dest_half_period;
    if (spread <= pin_lead || spread - pin_lead >= split_period) begin
      $display("TEST FAIL the reset must reach the late flops after edge E and before the next edge");
      $fatal(1, "spread");
    end
  end

  // Clocks
  logic cfg_clk = 1'b0;
  logic dest_clk = 1'b0;

  initial begin
    #0.11;
    forever #(cfg_half_period) cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.37;
    forever #(dest_half_period) dest_clk = ~dest_clk;
  end

  // Reset pins and synchronizers
  logic cfg_pin_n = 1'b0;
  logic dest_pin_n = 1'b0;
  logic cfg_rst_n;
  logic cfg_link_sync_n;
  logic dest_link_sync_n;
  logic cfg_hold = 1'b0;
  logic dest_hold = 1'b0;
  logic cfg_link_rst_n;
  logic dest_link_rst_n;

  rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(cfg_rst_n)
  );

  rst_sync u_cfg_link_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_pin_n & dest_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(cfg_link_sync_n)
  );

  rst_sync u_dest_link_rst (
    .clk       (dest_clk),
    .rst_pin_n (cfg_pin_n & dest_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(dest_link_sync_n)
  );

  // The hold bits delay the link reset on its way to the block, for late arrival
  assign cfg_link_rst_n = cfg_link_sync_n | cfg_hold;
  assign dest_link_rst_n = dest_link_sync_n | dest_hold;

  // Destination value: a new one at every dest_clk edge, so a copy tells the edge that froze it
  logic [WIDTH-1:0] dest_value = 1;
  logic [WIDTH-1:0] cfg_copy;
  real              freeze_times [$];

  always @(posedge dest_clk) begin
    freeze_times.push_back($realtime);
    dest_value <= dest_value + 1;
  end

  // Device under test
  reg_snapshot #(
    .WIDTH(WIDTH)
  ) dut (
    .dest_clk       (dest_clk),
    .dest_link_rst_n(dest_link_rst_n),
    .dest_value     (dest_value),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .cfg_link_rst_n (cfg_link_rst_n),
    .cfg_copy       (cfg_copy)
  );

  // Failures name the trial they fall in
  bit    in_trial = 1'b0;
  int    trial_index = 0;
  string trial_aim = "";
  real   pin_time = 0.0;

  function automatic string trial_text();
    if (!in_trial) begin
      return "";
    end
    return $sformatf(", trial %0d (%s), %0.3f ns after the pin fell", trial_index, trial_aim, $realtime - pin_time);
  endfunction

  task automatic fail(string reason);
    $display("TEST FAIL %s%s (at %0.3f ns)", reason, trial_text(), $realtime);
    $fatal(1, reason);
  endtask

  // Copies. A new value is copied at most three cfg_clk cycles after the hold register froze it,
  // and one round of the handshake takes at most three edges of each clock per phase.
  logic [WIDTH-1:0] copy_before;
  logic             cfg_reset_before = 1'b0;
  bit               copy_checking = 1'b0;
  real              last_copy_time = 0.0;
  real              quiet_since = 0.0;
  real              last_cfg_edge = 0.0;
  int               copies = 0;

  function automatic real age_limit();
    return 6.0 * cfg_half_period + 0.1;
  endfunction

  function automatic real refresh_limit();
    return 16.0 * (cfg_half_period + dest_half_period);
  endfunction

  task automatic check_copy(real copy_time);
    real age;
    if ($isunknown(cfg_copy) || cfg_copy == '0 || cfg_copy > freeze_times.size()) begin
      fail($sformatf("cfg_copy took %h, a value the destination never held", cfg_copy));
    end
    age = copy_time - freeze_times[cfg_copy - 1];
    if (age < max_delay) begin
      fail($sformatf("cfg_copy took %h (was %h), which the hold register could freeze only %0.3f ns before the copy edge, within the crossing's %0.3f ns bound, so bits of two values may mix",
                     cfg_copy, copy_before, age, max_delay));
    end
    if (age > age_limit()) begin
      fail($sformatf("cfg_copy took %h, frozen %0.3f ns before the copy edge, more than %0.3f ns", cfg_copy, age,
                     age_limit()));
    end
    last_copy_time = copy_time;
    copies++;
  endtask

  // A copy seen at an edge was made at the edge before
  always @(posedge cfg_clk) begin
    real since;
    real copy_time;
    copy_time = last_cfg_edge;
    last_cfg_edge = $realtime;

    if (copy_checking && cfg_copy !== copy_before) begin
      if (cfg_reset_before === 1'b0) begin
        if (cfg_copy !== '0) begin
          fail($sformatf("the cfg reset gave cfg_copy %h", cfg_copy));
        end
      end else begin
        check_copy(copy_time);
      end
    end

    // Refreshed whenever both ends are out of reset
    if (cfg_rst_n !== 1'b1 || cfg_link_rst_n !== 1'b1 || dest_link_rst_n !== 1'b1) begin
      quiet_since = $realtime;
    end
    since = last_copy_time > quiet_since ? last_copy_time : quiet_since;
    if (copy_checking && $realtime - since > refresh_limit()) begin
      fail($sformatf("no new cfg_copy for %0.3f ns, since %h", $realtime - since, cfg_copy));
    end

    copy_before = cfg_copy;
    cfg_reset_before = cfg_rst_n;
    if (cfg_rst_n === 1'b0) begin
      copy_checking = 1'b1;
    end
  end

  // Late arrival. The reset reaches the block's port only after edge E, so every flop takes it at
  // E + 1, and the flops that took it in time for E are set to their reset values just after E.
  // With random_bits each flop of the named groups is early or late by a coin toss.
  logic early_request;
  logic early_acknowledge_stage1;
  logic early_acknowledge_stage2;
  logic early_request_stage1;
  logic early_request_stage2;
  logic early_acknowledge;
  int   split_trials = 0;

  function automatic bit named(string group);
    string list;
    list = {",", early, ","};
    for (int start = 0; start + group.len() + 2 <= list.len(); start++) begin
      if (list.substr(start, start + group.len() + 1) == {",", group, ","}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_early(string group);
    return named(group) && (!random_bits || $urandom_range(1) == 1);
  endfunction

  task automatic take_early;
    bit changed;
    if (side == "cfg") begin
      early_request = is_early("req") ? 1'b0 : dut.req_q;
      early_acknowledge_stage1 = is_early("ack_sync") ? 1'b0 : dut.u_ack_sync.stage1_q;
      early_acknowledge_stage2 = is_early("ack_sync") ? 1'b0 : dut.u_ack_sync.stage2_q;
      changed = early_request !== dut.req_q || early_acknowledge_stage1 !== dut.u_ack_sync.stage1_q
                || early_acknowledge_stage2 !== dut.u_ack_sync.stage2_q;
      force dut.req_q = early_request;
      force dut.u_ack_sync.stage1_q = early_acknowledge_stage1;
      force dut.u_ack_sync.stage2_q = early_acknowledge_stage2;
    end else begin
      early_request_stage1 = is_early("req_sync") ? 1'b0 : dut.u_req_sync.stage1_q;
      early_request_stage2 = is_early("req_sync") ? 1'b0 : dut.u_req_sync.stage2_q;
      early_acknowledge = is_early("ack") ? 1'b0 : dut.ack_q;
      changed = early_request_stage1 !== dut.u_req_sync.stage1_q || early_request_stage2 !== dut.u_req_sync.stage2_q
                || early_acknowledge !== dut.ack_q;
      force dut.u_req_sync.stage1_q = early_request_stage1;
      force dut.u_req_sync.stage2_q = early_request_stage2;
      force dut.ack_q = early_acknowledge;
    end
    if (changed) begin
      split_trials++;
    end
  endtask

  task automatic release_early;
    if (side == "cfg") begin
      release dut.req_q;
      release dut.u_ack_sync.stage1_q;
      release dut.u_ack_sync.stage2_q;
    end else begin
      release dut.u_req_sync.stage1_q;
      release dut.u_req_sync.stage2_q;
      release dut.ack_q;
    end
  endtask

  // States that edge E finds at the split end. For copy_next at the destination end, the register
  // end is due to copy at its first edge after the pin falls, and that edge comes after E + 1 and
  // before E + 2.
  function automatic real copy_edge();
    real next_cfg_edge;
    next_cfg_edge = last_cfg_edge + 2.0 * cfg_half_period;
    if (dut.ack_sync) begin
      return next_cfg_edge;
    end
    if (dut.u_ack_sync.stage1_q) begin
      return next_cfg_edge + 2.0 * cfg_half_period;
    end
    return next_cfg_edge + 4.0 * cfg_half_period;
  endfunction

  function automatic bit aim_met(string target);
    real period;
    real split_edge_time;
    real copy_time;
    period = 2.0 * dest_half_period;
    split_edge_time = $realtime - 0.01;
    copy_time = copy_edge();
    case (target)
      "any": return 1'b1;
      "acknowledged": return dut.req_sync && dut.ack_q;
      "copy_soon": return dut.req_sync && dut.ack_q && dut.req_q && dut.u_ack_sync.stage1_q && !dut.ack_sync;
      "acknowledge_arriving": return dut.req_q && dut.u_ack_sync.stage1_q && !dut.u_ack_sync.stage2_q;
      "copy_next": begin
        if (side == "cfg") begin
          return dut.req_q && dut.ack_sync;
        end
        return dut.req_sync && dut.ack_q && dut.req_q && copy_time > split_edge_time + 2.0 * period + 0.01
               && copy_time < split_edge_time + 3.0 * period - 0.01
               && copy_time - 2.0 * cfg_half_period < split_edge_time + period - pin_lead - 0.01;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic pulse_pin(real width);
    if (pin == "cfg") begin
      cfg_pin_n = 1'b0;
      #(width);
      cfg_pin_n = 1'b1;
    end else begin
      dest_pin_n = 1'b0;
      #(width);
      dest_pin_n = 1'b1;
    end
  endtask

  task automatic split_edge;
    if (side == "cfg") begin
      @(posedge cfg_clk);
    end else begin
      @(posedge dest_clk);
    end
  endtask

  // One trial: the split end is found in the aimed state, and the pin falls pin_lead before its
  // next edge (E)
  task automatic reset_trial(int index, string target, real width);
    int  linger;
    bit  found;
    real period;
    real released;

    linger = $urandom_range(0, 4);
    found = 1'b0;
    for (int cycle = 0; cycle < SEARCH_EDGES && !found; cycle++) begin
      split_edge();
      #0.01;
      if (cycle >= 20 && cfg_rst_n && cfg_link_rst_n && dest_link_rst_n && aim_met(target)) begin
        if (linger == 0) begin
          found = 1'b1;
        end else begin
          linger--;
        end
      end
    end
    if (!found) begin
      fail($sformatf("no %s state at the %s end in %0d edges", target, side, SEARCH_EDGES));
    end

    period = side == "cfg" ? 2.0 * cfg_half_period : 2.0 * dest_half_period;
    #(period - 0.01 - pin_lead);
    if (!zero_delay) begin
      cfg_hold = side == "cfg";
      dest_hold = side == "dest";
    end
    trial_index = index;
    trial_aim = target;
    pin_time = $realtime;
    in_trial = 1'b1;
    fork
      pulse_pin(width);
    join_none

    split_edge();
    #0.001;
    if (!zero_delay) begin
      take_early();
      #(spread - pin_lead - 0.001);
      cfg_hold = 1'b0;
      dest_hold = 1'b0;
      #0.001;
      release_early();
    end

    // Both ends out of reset, and a copy after it
    wait (cfg_rst_n && cfg_link_rst_n && dest_link_rst_n);
    released = $realtime;
    wait (last_copy_time > released);
    repeat (4) @(posedge cfg_clk);
    in_trial = 1'b0;
  endtask

  initial begin
    #(rounds * 40000.0 + 50000.0);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  real pulse_widths [4] = '{0.03, 0.7, 4.3, 17.0};

  initial begin
    string aims [$];
    int    trials;

    #20;
    cfg_pin_n = 1'b1;
    #7.3;
    dest_pin_n = 1'b1;
    #200;

    trials = 0;
    if (mode == "normal") begin
      #(rounds * 1000.0);
    end else begin
      if (aim != "all") begin
        if (!(aim inside {"any", "acknowledged", "copy_soon", "copy_next", "acknowledge_arriving"})) begin
          fail($sformatf("unknown aim %s", aim));
        end
        aims.push_back(aim);
      end else if (side == "cfg") begin
        aims = '{"any", "acknowledge_arriving", "copy_next"};
      end else begin
        aims = '{"any", "acknowledged", "copy_soon"};
        if (dest_half_period < cfg_half_period) begin
          aims.push_back("copy_next");
        end
      end
      for (int round = 0; round < rounds; round++) begin
        foreach (aims[index]) begin
          reset_trial(trials, aims[index], pulse_widths[(round + index) % 4]);
          trials++;
        end
      end
      if (!zero_delay && early != "none" && split_trials == 0) begin
        fail($sformatf("no trial found a flop of %s to clear early", early));
      end
    end

    $display("mode %s, side %s, pin %s, early %s%s, dest period %0.3f ns, bound %0.3f ns: %0d trials (%0d split), %0d copies",
             mode, side, pin, zero_delay ? "all (zero delay)" : early, random_bits ? " (random bits)" : "",
             2.0 * dest_half_period, max_delay, trials, split_trials, copies);
    $display("TEST PASS");
    $finish;
  end

endmodule
