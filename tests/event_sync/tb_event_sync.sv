// Unit test of the event link: pulses in steady flow, and a link reset that reaches its flops at
// different edges
`timescale 1ns/1ps

module tb_event_sync;

  localparam int LINES = 2;
  localparam int NO_EVENT = 1000;
  localparam int ROUND_TRIP_CYCLES = 20;
  localparam int FLAG_CYCLES = 6;

  // Run options
  string mode = "reset";
  string side = "dest";
  string pin = "cfg";
  string early = "none";
  bit random_bits = 1'b0;
  bit zero_delay = 1'b0;
  int rounds = 4;
  int only_offset = NO_EVENT;
  real pin_lead = 0.061;
  real spread = 0.150;
  real dest_half_period = 1.5007;
  real cfg_half_period = 2.5;

  initial begin
    int lead_ps;
    int spread_ps;
    int dest_period_ps;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("side=%s", side));
    void'($value$plusargs("pin=%s", pin));
    void'($value$plusargs("early=%s", early));
    random_bits = $test$plusargs("random_bits");
    zero_delay = $test$plusargs("zero_delay");
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("offset=%d", only_offset));
    if ($value$plusargs("lead_ps=%d", lead_ps)) pin_lead = lead_ps / 1000.0;
    if ($value$plusargs("spread_ps=%d", spread_ps)) spread = spread_ps / 1000.0;
    if ($value$plusargs("dest_period_ps=%d", dest_period_ps)) dest_half_period = dest_period_ps / 2000.0;
    if (spread <= pin_lead || spread - pin_lead >= 2.0 * dest_half_period) begin
      $display("TEST FAIL the reset must reach the late flops after edge E and before the next edge");
      $fatal(1, "spread");
    end
  end

  // Clocks. dest_clk drifts against cfg_clk, so the trials meet every phase.
  logic dest_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    #0.37;
    forever #(dest_half_period) dest_clk = ~dest_clk;
  end

  initial begin
    #0.11;
    forever #(cfg_half_period) cfg_clk = ~cfg_clk;
  end

  // Reset pins and synchronizers
  logic dest_pin_n = 1'b0;
  logic cfg_pin_n = 1'b0;
  logic dest_rst_n;
  logic cfg_rst_n;
  logic dest_link_sync_n;
  logic cfg_link_sync_n;
  logic dest_hold = 1'b0;
  logic cfg_hold = 1'b0;
  logic dest_link_rst_n;
  logic cfg_link_rst_n;

  rst_sync u_dest_rst (
    .clk       (dest_clk),
    .rst_pin_n (dest_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(dest_rst_n)
  );

  rst_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(cfg_rst_n)
  );

  rst_sync u_dest_link_rst (
    .clk       (dest_clk),
    .rst_pin_n (dest_pin_n & cfg_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(dest_link_sync_n)
  );

  rst_sync u_cfg_link_rst (
    .clk       (cfg_clk),
    .rst_pin_n (dest_pin_n & cfg_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(cfg_link_sync_n)
  );

  // The hold bits delay the link reset on its way to the block, for late arrival
  assign dest_link_rst_n = dest_link_sync_n | dest_hold;
  assign cfg_link_rst_n = cfg_link_sync_n | cfg_hold;

  // Device under test
  logic [LINES-1:0] dest_event = '0;
  logic [LINES-1:0] cfg_event;

  reg_event_sync #(
    .WIDTH(LINES)
  ) dut (
    .dest_clk       (dest_clk),
    .dest_rst_n     (dest_rst_n),
    .dest_link_rst_n(dest_link_rst_n),
    .dest_event     (dest_event),
    .cfg_clk        (cfg_clk),
    .cfg_link_rst_n (cfg_link_rst_n),
    .cfg_event      (cfg_event)
  );

  task automatic fail(string reason);
    $display("TEST FAIL %s (at %0t)", reason, $realtime);
    $fatal(1, reason);
  endtask

  // Events: each line fires at its scheduled dest_clk edge, or at random in steady flow
  longint dest_edges = 0;
  longint event_edge [LINES];
  int random_percent [LINES];
  real event_times [LINES][$];
  int events [LINES];

  initial begin
    for (int line = 0; line < LINES; line++) begin
      event_edge[line] = -1;
      random_percent[line] = 0;
      events[line] = 0;
    end
  end

  always @(posedge dest_clk) begin
    dest_edges = dest_edges + 1;
    for (int line = 0; line < LINES; line++) begin
      if (dest_event[line]) begin
        event_times[line].push_back($realtime);
        events[line]++;
      end
      dest_event[line] <= event_edge[line] == dest_edges + 1 || $urandom_range(99) < random_percent[line];
    end
  end

  // Pulses as the register block's flags take them: at cfg_clk edges outside the cfg reset
  real pulse_times [LINES][$];
  int pulses [LINES];

  initial begin
    for (int line = 0; line < LINES; line++) begin
      pulses[line] = 0;
    end
  end

  always @(posedge cfg_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (cfg_event[line] && cfg_rst_n) begin
        pulse_times[line].push_back($realtime);
        pulses[line]++;
      end
    end
  end

  // Steady flow: every event has a pulse within a round trip before it or after it, an event
  // alone has exactly one within the flag latency, and every pulse follows an event by at least
  // two cfg_clk cycles and at most a round trip
  task automatic check_steady_flow(string phase);
    real cfg_period;
    real round_trip;
    real flag_latency;
    cfg_period = 2.0 * cfg_half_period;
    round_trip = ROUND_TRIP_CYCLES * cfg_period;
    flag_latency = FLAG_CYCLES * cfg_period + 0.01;
    for (int line = 0; line < LINES; line++) begin
      int lone_events;
      lone_events = 0;
      foreach (event_times[line][index]) begin
        real when;
        int near;
        int prompt;
        bit alone;
        when = event_times[line][index];
        near = 0;
        prompt = 0;
        foreach (pulse_times[line][pulse]) begin
          if (pulse_times[line][pulse] > when - round_trip && pulse_times[line][pulse] <= when + round_trip + flag_latency) begin
            near++;
          end
          if (pulse_times[line][pulse] > when && pulse_times[line][pulse] <= when + flag_latency) begin
            prompt++;
          end
        end
        if (near == 0) begin
          fail($sformatf("%s: line %0d event at %0t has no pulse", phase, line, when));
        end
        alone = 1'b1;
        foreach (event_times[line][other]) begin
          if (other != index && event_times[line][other] > when - round_trip - flag_latency
              && event_times[line][other] < when + round_trip + flag_latency) begin
            alone = 1'b0;
          end
        end
        if (alone) begin
          lone_events++;
          if (prompt != 1 || near != 1) begin
            fail($sformatf("%s: line %0d lone event at %0t gave %0d pulses within %0d cfg_clk cycles and %0d around it",
                           phase, line, when, prompt, FLAG_CYCLES, near));
          end
        end
      end
      foreach (pulse_times[line][pulse]) begin
        bit explained;
        explained = 1'b0;
        foreach (event_times[line][index]) begin
          if (event_times[line][index] < pulse_times[line][pulse] - 2.0 * cfg_period
              && event_times[line][index] > pulse_times[line][pulse] - round_trip - flag_latency) begin
            explained = 1'b1;
          end
        end
        if (!explained) begin
          fail($sformatf("%s: line %0d pulse at %0t without an event", phase, line, pulse_times[line][pulse]));
        end
      end
      if (pulse_times[line].size() > event_times[line].size()) begin
        fail($sformatf("%s: line %0d gave %0d pulses for %0d events", phase, line, pulse_times[line].size(),
                       event_times[line].size()));
      end
      $display("%s: line %0d, %0d events (%0d alone), %0d pulses", phase, line, event_times[line].size(),
               lone_events, pulse_times[line].size());
    end
  endtask

  task automatic clear_history;
    for (int line = 0; line < LINES; line++) begin
      event_times[line].delete();
      pulse_times[line].delete();
    end
  endtask

  task automatic steady_flow;
    // Lone events and bursts of random length and density, apart by more than a round trip
    for (int burst = 0; burst < 40 * rounds; burst++) begin
      for (int line = 0; line < LINES; line++) begin
        case ((burst + line) % 5)
          0: random_percent[line] = 0;
          1: event_edge[line] = dest_edges + $urandom_range(2, 30);
          2: random_percent[line] = 5;
          3: random_percent[line] = 40;
          default: random_percent[line] = 85;
        endcase
      end
      repeat ($urandom_range(1, 60)) @(posedge dest_clk);
      repeat (30) @(posedge dest_clk);
      for (int line = 0; line < LINES; line++) begin
        random_percent[line] = 0;
        event_edge[line] = -1;
      end
      repeat (150) @(posedge dest_clk);
    end
    check_steady_flow("steady flow");
  endtask

  // Late arrival. The reset reaches the block's port only after edge E, so every flop takes it at
  // E + 1, and the flops that took it in time for E are set to their reset values just after E.
  // With random_bits each flop of the named groups is early or late by a coin toss.
  logic [LINES-1:0] early_toggle;
  logic [LINES-1:0] early_sent;
  logic [LINES-1:0] early_seen_stage1;
  logic [LINES-1:0] early_seen_stage2;
  logic [LINES-1:0] early_toggle_stage1;
  logic [LINES-1:0] early_toggle_stage2;
  logic [LINES-1:0] early_seen;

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

  function automatic logic [LINES-1:0] early_mask(string group);
    if (!named(group)) begin
      return '0;
    end
    return random_bits ? LINES'($urandom_range(2 ** LINES - 1)) : '1;
  endfunction

  task automatic take_early;
    if (side == "dest") begin
      early_toggle = dut.toggle_q & ~early_mask("toggle");
      early_sent = dut.sent_q & ~early_mask("sent");
      early_seen_stage1 = dut.u_seen_sync.stage1_q | early_mask("seen_copy");
      early_seen_stage2 = dut.u_seen_sync.stage2_q | early_mask("seen_copy");
      force dut.toggle_q = early_toggle;
      force dut.sent_q = early_sent;
      force dut.u_seen_sync.stage1_q = early_seen_stage1;
      force dut.u_seen_sync.stage2_q = early_seen_stage2;
    end else begin
      early_toggle_stage1 = dut.u_toggle_sync.stage1_q & ~early_mask("toggle_sync");
      early_toggle_stage2 = dut.u_toggle_sync.stage2_q & ~early_mask("toggle_sync");
      early_seen = dut.seen_q & ~early_mask("seen");
      force dut.u_toggle_sync.stage1_q = early_toggle_stage1;
      force dut.u_toggle_sync.stage2_q = early_toggle_stage2;
      force dut.seen_q = early_seen;
    end
  endtask

  task automatic release_early;
    if (side == "dest") begin
      release dut.toggle_q;
      release dut.sent_q;
      release dut.u_seen_sync.stage1_q;
      release dut.u_seen_sync.stage2_q;
    end else begin
      release dut.u_toggle_sync.stage1_q;
      release dut.u_toggle_sync.stage2_q;
      release dut.seen_q;
    end
  endtask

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

  // One trial: both toggles set up, one event per line at its offset in dest_clk edges from edge E
  // (or none), and a link reset whose pin falls pin_lead before E, or before a cfg_clk edge just
  // after E when the register end is split
  int outcomes [string];

  task automatic reset_trial(int index, int offset [LINES], real width);
    bit [LINES-1:0] wanted_toggle;
    int pulses_before_pin [LINES];
    int pulses_after_pin [LINES];
    longint target_edge;
    real period;
    real pin_time;

    // Toggles set up by events long before the reset
    clear_history();
    for (int line = 0; line < LINES; line++) begin
      wanted_toggle[line] = (index + line) % 2;
      if (dut.toggle_q[line] != wanted_toggle[line]) begin
        event_edge[line] = dest_edges + 2;
      end
    end
    repeat (100) @(posedge dest_clk);
    for (int line = 0; line < LINES; line++) begin
      if (dut.toggle_q[line] != wanted_toggle[line]) begin
        fail($sformatf("line %0d toggle not set up", line));
      end
    end
    check_steady_flow("set-up");
    clear_history();

    // Events around E
    target_edge = dest_edges + 12;
    for (int line = 0; line < LINES; line++) begin
      event_edge[line] = offset[line] == NO_EVENT ? -1 : target_edge + offset[line];
    end
    wait (dest_edges == target_edge - 1);
    #0.01;
    if (side == "cfg") begin
      @(posedge cfg_clk);
      #0.01;
      period = 2.0 * cfg_half_period;
    end else begin
      period = 2.0 * dest_half_period;
    end
    #(period - 0.01 - pin_lead);
    if (!zero_delay) begin
      dest_hold = side == "dest";
      cfg_hold = side == "cfg";
    end
    pin_time = $realtime;
    fork
      pulse_pin(width);
    join_none

    if (side == "cfg") begin
      @(posedge cfg_clk);
    end else begin
      @(posedge dest_clk);
    end
    #0.001;
    if (!zero_delay) begin
      take_early();
      #(spread - pin_lead - 0.001);
      dest_hold = 1'b0;
      cfg_hold = 1'b0;
      #0.001;
      release_early();
    end

    // Both ends out of reset, then a round trip and more
    wait (dest_link_rst_n && cfg_link_rst_n && dest_edges > target_edge + 10);
    repeat (3 * ROUND_TRIP_CYCLES) @(posedge cfg_clk);

    for (int line = 0; line < LINES; line++) begin
      string what;
      bit event_before_pin;
      pulses_before_pin[line] = 0;
      pulses_after_pin[line] = 0;
      foreach (pulse_times[line][pulse]) begin
        if (pulse_times[line][pulse] < pin_time) begin
          pulses_before_pin[line]++;
        end else begin
          pulses_after_pin[line]++;
        end
      end
      what = offset[line] == NO_EVENT ? "no event" : $sformatf("event at E%s%0d", offset[line] < 0 ? "" : "+", offset[line]);
      event_before_pin = event_times[line].size() > 0 && event_times[line][0] < pin_time;
      if (offset[line] == NO_EVENT && pulses_before_pin[line] + pulses_after_pin[line] != 0) begin
        fail($sformatf("line %0d, toggle %0b, no event: %0d pulses", line, wanted_toggle[line], pulses_before_pin[line] + pulses_after_pin[line]));
      end
      // An event that set its flag before the pin fell need not set it again
      if (offset[line] != NO_EVENT && pin == "cfg" && (pulses_before_pin[line] > 1 || pulses_after_pin[line] > 1
                                                         || pulses_before_pin[line] + pulses_after_pin[line] == 0)) begin
        fail($sformatf("line %0d, toggle %0b, %s: %0d pulses after the reset, %0d before it", line,
                       wanted_toggle[line], what, pulses_after_pin[line], pulses_before_pin[line]));
      end
      if (offset[line] != NO_EVENT && pin != "cfg" && pulses_before_pin[line] + pulses_after_pin[line] > 1) begin
        fail($sformatf("line %0d, toggle %0b, %s (%s the pin fell): %0d pulses", line, wanted_toggle[line], what,
                       event_before_pin ? "before" : "after", pulses_before_pin[line] + pulses_after_pin[line]));
      end
      outcomes[$sformatf("%s, %0d before, %0d after", what, pulses_before_pin[line], pulses_after_pin[line])]++;
    end
    for (int line = 0; line < LINES; line++) begin
      event_edge[line] = -1;
    end
  endtask

  initial begin
    #(rounds * 40000.0 + 20000.0);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int offsets [8] = '{NO_EVENT, -6, -3, -1, 0, 1, 3, 8};
    real widths [5] = '{0.03, 0.7, 4.3, 17.0, 40.0};

    #20;
    cfg_pin_n = 1'b1;
    #7.3;
    dest_pin_n = 1'b1;
    #100;

    if (mode == "normal") begin
      steady_flow();
    end else begin
      for (int index = 0; index < 16 * rounds; index++) begin
        int offset [LINES];
        for (int line = 0; line < LINES; line++) begin
          offset[line] = only_offset == NO_EVENT ? offsets[(index / 2 + 3 * line) % 8] : only_offset;
        end
        reset_trial(index, offset, widths[index % 5]);
      end
      foreach (outcomes[outcome]) begin
        $display("%0d x %s", outcomes[outcome], outcome);
      end
    end

    $display("mode %s, side %s, pin %s, early %s%s: %0d and %0d events, %0d and %0d pulses", mode, side, pin,
             zero_delay ? "all (zero delay)" : early, random_bits ? " (random bits)" : "", events[0], events[1],
             pulses[0], pulses[1]);
    $display("TEST PASS");
    $finish;
  end

endmodule
