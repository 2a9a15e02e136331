// Unit test of the configuration link: transfers in steady flow, and a link reset that reaches its
// flops at different edges
`timescale 1ns/1ps

module tb_cfg_xfer_reset;

  localparam int WIDTH = 27;
  localparam logic [WIDTH-1:0] RESET_VALUE = '0;
  localparam int SEARCH_EDGES = 4000;
  localparam int SETTLE_CYCLES = 400;

  // Run options
  string mode = "reset";
  string side = "dest";
  string pin = "cfg";
  string early = "none";
  string aim = "all";
  bit random_bits = 1'b0;
  bit zero_delay = 1'b0;
  int rounds = 20;
  int applied_delay = 0;
  int write_percent = 20;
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
    void'($value$plusargs("applied_delay=%d", applied_delay));
    void'($value$plusargs("write_percent=%d", write_percent));
    if ($value$plusargs("lead_ps=%d", lead_ps)) pin_lead = lead_ps / 1000.0;
    if ($value$plusargs("spread_ps=%d", spread_ps)) spread = spread_ps / 1000.0;
    if ($value$plusargs("dest_period_ps=%d", dest_period_ps)) dest_half_period = dest_period_ps / 2000.0;

    // The snapshot crosses under a maximum delay, taken as one destination period unless given.
    // That is at least the constraints' bound at every destination period run here.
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
  logic dest_rst_n;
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

  rst_sync u_dest_rst (
    .clk       (dest_clk),
    .rst_pin_n (dest_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(dest_rst_n)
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

  // Ports of the device under test
  logic             cfg_idle;
  logic             cfg_done;
  logic             cfg_abort;
  logic [WIDTH-1:0] cfg_snapshot;
  logic [WIDTH-1:0] dest_data;
  logic             dest_load;
  logic             dest_applied;

  // Register side of one group, built as in the register block
  logic [WIDTH-1:0] value_q;
  logic             dirty_q;
  logic             blocked_q;
  logic             cfg_start;
  logic             writing = 1'b1;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_value = '0;

  always @(posedge cfg_clk) begin
    if (!cfg_link_rst_n) begin
      blocked_q <= 1'b1;
    end else begin
      blocked_q <= 1'b0;
    end
  end

  assign cfg_start = cfg_idle & dirty_q;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      value_q <= RESET_VALUE;
      dirty_q <= 1'b1;
    end else begin
      if (write_enable) begin
        value_q <= write_value;
      end
      dirty_q <= (dirty_q & ~cfg_start) | (write_enable && write_value != value_q) | blocked_q;
    end
  end

  always @(posedge cfg_clk) begin
    write_enable <= writing && $urandom_range(99) < write_percent;
    write_value <= WIDTH'($urandom);
  end

  // Destination: applies a load at once, or applied_delay dest_clk edges after it
  int applied_countdown = -1;

  always @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      applied_countdown <= -1;
    end else if (dest_load) begin
      applied_countdown <= applied_delay;
    end else if (applied_countdown >= 0) begin
      applied_countdown <= applied_countdown - 1;
    end
  end

  assign dest_applied = applied_delay == 0 || applied_countdown == 0;

  // Device under test
  reg_cfg_xfer #(
    .WIDTH      (WIDTH),
    .RESET_VALUE(RESET_VALUE)
  ) dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .cfg_link_rst_n (cfg_link_rst_n),
    .cfg_blocked    (blocked_q),
    .cfg_start      (cfg_start),
    .cfg_data       (value_q),
    .cfg_idle       (cfg_idle),
    .cfg_done       (cfg_done),
    .cfg_abort      (cfg_abort),
    .cfg_snapshot   (cfg_snapshot),
    .dest_clk       (dest_clk),
    .dest_rst_n     (dest_rst_n),
    .dest_link_rst_n(dest_link_rst_n),
    .dest_applied   (dest_applied),
    .dest_data      (dest_data),
    .dest_load      (dest_load)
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

  // Transfers as the register side starts them. A transfer ends in done or abort, or is dropped by
  // a cfg reset, which clears the register side's record of it.
  typedef struct {
    logic [WIDTH-1:0] value;
    real              started;
    bit               raised;
    bit               loaded;
    bit               applied;
    string            outcome;
  } transfer_t;

  transfer_t transfers [$];
  int loads = 0;
  int dones = 0;
  int aborts = 0;
  int dropped = 0;

  function automatic bit outstanding();
    return transfers.size() > 0 && transfers[transfers.size() - 1].outcome == "";
  endfunction

  // Register end
  always @(posedge cfg_clk) begin
    int last;
    last = transfers.size() - 1;

    if (cfg_done === 1'b1 && cfg_abort === 1'b1) begin
      fail($sformatf("cfg_done and cfg_abort together for transfer %0d", last));
    end

    if (cfg_rst_n === 1'b0) begin
      if (outstanding()) begin
        transfers[last].outcome = "dropped";
        dropped++;
      end
    end else begin
      if (cfg_done === 1'b1) begin
        if (!outstanding()) begin
          fail("cfg_done with no transfer outstanding");
        end
        if (!transfers[last].loaded) begin
          fail($sformatf("cfg_done for transfer %0d, which the destination never loaded", last));
        end
        if (!transfers[last].applied) begin
          fail($sformatf("cfg_done for transfer %0d before the destination applied it", last));
        end
        transfers[last].outcome = "done";
        dones++;
      end
      if (cfg_abort === 1'b1) begin
        if (!outstanding()) begin
          fail("cfg_abort with no transfer outstanding");
        end
        transfers[last].outcome = "abort";
        aborts++;
      end
    end

    if (last >= 0 && cfg_snapshot !== transfers[last].value) begin
      fail($sformatf("cfg_snapshot reads %h, the latest start (transfer %0d) loaded %h", cfg_snapshot, last,
                     transfers[last].value));
    end

    // A start in the cfg reset is dropped at once, because the reset holds the in-flight flag clear
    if (cfg_start === 1'b1) begin
      if (outstanding()) begin
        fail($sformatf("transfer %0d started (cfg_snapshot %h to %h) while transfer %0d had neither cfg_done nor cfg_abort",
                       last + 1, transfers[last].value, value_q, last));
      end
      transfers.push_back('{value: value_q, started: $realtime, raised: cfg_link_rst_n === 1'b1, loaded: 1'b0,
                            applied: 1'b0, outcome: cfg_rst_n === 1'b0 ? "dropped" : ""});
      if (cfg_rst_n === 1'b0) begin
        dropped++;
      end
    end
  end

  // Destination end. A load seen at an edge was taken at the edge before, from the snapshot as it
  // stood then.
  real              previous_dest_edge = 0.0;
  logic [WIDTH-1:0] data_before;
  logic             dest_reset_before = 1'b0;
  bit               dest_checking = 1'b0;
  int               last_loaded = -1;

  task automatic check_load(real take_time);
    int latest;
    latest = -1;
    loads++;
    foreach (transfers[index]) begin
      if (transfers[index].started < take_time) begin
        latest = index;
      end
    end
    if (latest < 0) begin
      fail("dest_load with no transfer started");
    end
    if (transfers[latest].loaded) begin
      fail($sformatf("dest_load took transfer %0d (%h) a second time", latest, dest_data));
    end
    if (!transfers[latest].raised) begin
      fail($sformatf("dest_load took transfer %0d, whose start fell in the register end's link reset, so its request never rose",
                     latest));
    end
    if (dest_data !== transfers[latest].value) begin
      fail($sformatf("dest_load gave %h, transfer %0d carried %h", dest_data, latest, transfers[latest].value));
    end
    if (take_time - transfers[latest].started < max_delay) begin
      fail($sformatf("the destination took transfer %0d %0.3f ns after its start changed cfg_snapshot, within the crossing's %0.3f ns bound",
                     latest, take_time - transfers[latest].started, max_delay));
    end
    transfers[latest].loaded = 1'b1;
    last_loaded = latest;
  endtask

  always @(posedge dest_clk) begin
    real take_time;
    take_time = previous_dest_edge;
    previous_dest_edge = $realtime;

    if (dest_checking) begin
      if (dest_load === 1'b1) begin
        check_load(take_time);
      end else if (dest_data !== data_before) begin
        if (dest_reset_before !== 1'b0) begin
          fail($sformatf("dest_data changed from %h to %h with no dest_load", data_before, dest_data));
        end else if (dest_data !== RESET_VALUE) begin
          fail($sformatf("the destination reset gave dest_data %h", dest_data));
        end
      end
      if (dest_applied === 1'b1 && last_loaded >= 0) begin
        transfers[last_loaded].applied = 1'b1;
      end
    end

    data_before = dest_data;
    dest_reset_before = dest_rst_n;
    if (dest_rst_n === 1'b0) begin
      dest_checking = 1'b1;
    end
  end

  // Late arrival. The reset reaches the block's port only after edge E, so every flop takes it at
  // E + 1, and the flops that took it in time for E are set to their reset values just after E.
  // With random_bits each flop of the named groups is early or late by a coin toss.
  logic early_request;
  logic early_acknowledge_stage1;
  logic early_acknowledge_stage2;
  logic early_blocked;
  logic early_request_stage1;
  logic early_request_stage2;
  logic early_acknowledge;
  logic early_taken;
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
      early_blocked = is_early("blocked") ? 1'b1 : blocked_q;
      changed = early_request !== dut.req_q || early_acknowledge_stage1 !== dut.u_ack_sync.stage1_q
                || early_acknowledge_stage2 !== dut.u_ack_sync.stage2_q || early_blocked !== blocked_q;
      force dut.req_q = early_request;
      force dut.u_ack_sync.stage1_q = early_acknowledge_stage1;
      force dut.u_ack_sync.stage2_q = early_acknowledge_stage2;
      force blocked_q = early_blocked;
    end else begin
      early_request_stage1 = is_early("req_sync") ? 1'b0 : dut.u_req_sync.stage1_q;
      early_request_stage2 = is_early("req_sync") ? 1'b0 : dut.u_req_sync.stage2_q;
      early_acknowledge = is_early("ack") ? 1'b0 : dut.ack_q;
      early_taken = is_early("taken") ? 1'b0 : dut.taken_q;
      changed = early_request_stage1 !== dut.u_req_sync.stage1_q || early_request_stage2 !== dut.u_req_sync.stage2_q
                || early_acknowledge !== dut.ack_q || early_taken !== dut.taken_q;
      force dut.u_req_sync.stage1_q = early_request_stage1;
      force dut.u_req_sync.stage2_q = early_request_stage2;
      force dut.ack_q = early_acknowledge;
      force dut.taken_q = early_taken;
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
      release blocked_q;
    end else begin
      release dut.u_req_sync.stage1_q;
      release dut.u_req_sync.stage2_q;
      release dut.ack_q;
      release dut.taken_q;
    end
  endtask

  // States that edge E finds at the split end. For late_take, the request reaches the second stage
  // at the destination's last edge before the pin falls, so the destination takes the snapshot at
  // its next edge, which comes after E + 1.
  function automatic bit aim_met(string target);
    real split_edge_time;
    real next_dest_edge;
    split_edge_time = $realtime - 0.01;
    next_dest_edge = previous_dest_edge + 2.0 * dest_half_period;
    case (target)
      "any": return 1'b1;
      "acknowledged": return dut.req_sync && dut.ack_q;
      "taken": return dut.taken_q && !dut.ack_q;
      "request_arriving": return dut.u_req_sync.stage1_q && !dut.u_req_sync.stage2_q && !dut.ack_q && !dut.taken_q;
      "acknowledge_arriving": return dut.req_q && dut.u_ack_sync.stage1_q && !dut.u_ack_sync.stage2_q;
      "waiting": return dut.req_q && !dut.ack_sync && dirty_q;
      "late_take": return dut.req_q && dut.u_req_sync.stage1_q && !dut.u_req_sync.stage2_q && !dut.ack_q
                          && !dut.taken_q
                          && next_dest_edge > split_edge_time + 4.0 * cfg_half_period - 2.0 * dest_half_period + 0.01
                          && next_dest_edge < split_edge_time + 2.0 * cfg_half_period - pin_lead - 0.01;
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

    linger = $urandom_range(0, 4);
    found = 1'b0;
    for (int cycle = 0; cycle < SEARCH_EDGES && !found; cycle++) begin
      split_edge();
      #0.01;
      if (cycle >= 20 && cfg_rst_n && dest_rst_n && cfg_link_rst_n && dest_link_rst_n && !blocked_q
          && aim_met(target)) begin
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

    // Both ends out of reset, and time for the group to be sent again
    wait (cfg_rst_n && dest_rst_n && cfg_link_rst_n && dest_link_rst_n);
    repeat (40) @(posedge cfg_clk);
    in_trial = 1'b0;
  endtask

  // Writes stop, and the link must go idle with no transfer outstanding
  task automatic settle;
    bit settled;
    writing = 1'b0;
    settled = 1'b0;
    for (int cycle = 0; cycle < SETTLE_CYCLES && !settled; cycle++) begin
      @(posedge cfg_clk);
      settled = !write_enable && !dirty_q && cfg_idle === 1'b1 && !outstanding();
    end
    if (!settled) begin
      fail($sformatf("the link did not settle in %0d cfg_clk cycles (dirty %0b, idle %0b, %0d transfers)", SETTLE_CYCLES,
                     dirty_q, cfg_idle, transfers.size()));
    end
  endtask

  // Steady flow: every transfer is taken once, applied and done
  task automatic check_steady_flow;
    int minimum;
    minimum = 5 * rounds;
    foreach (transfers[index]) begin
      if (!transfers[index].loaded || !transfers[index].applied || transfers[index].outcome != "done") begin
        fail($sformatf("transfer %0d: loaded %0b, applied %0b, outcome '%s'", index, transfers[index].loaded,
                       transfers[index].applied, transfers[index].outcome));
      end
    end
    if (transfers.size() < minimum) begin
      fail($sformatf("only %0d transfers in %0d us, at least %0d expected", transfers.size(), rounds, minimum));
    end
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
        if (!(aim inside {"any", "acknowledged", "taken", "request_arriving", "acknowledge_arriving", "waiting",
                          "late_take"})) begin
          fail($sformatf("unknown aim %s", aim));
        end
        aims.push_back(aim);
      end else if (side == "cfg") begin
        aims = '{"any", "acknowledge_arriving", "waiting"};
      end else begin
        aims = '{"any", "acknowledged", "request_arriving", "taken"};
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

    settle();
    if (mode == "normal") begin
      check_steady_flow();
    end

    $display("mode %s, side %s, pin %s, early %s%s, dest period %0.3f ns, applied delay %0d: %0d trials (%0d split), %0d transfers, %0d loads, %0d done, %0d aborted, %0d dropped",
             mode, side, pin, zero_delay ? "all (zero delay)" : early, random_bits ? " (random bits)" : "",
             2.0 * dest_half_period, applied_delay, trials, split_trials, transfers.size(), loads, dones, aborts,
             dropped);
    $display("TEST PASS");
    $finish;
  end

endmodule
