// Unit test of the DP crossing: a crossing reset that reaches its flops at different edges
`timescale 1ns/1ps

module tb_dp_fifo_reset;

  localparam int AIMS = 4;
  localparam int RESTART_WORDS = 32;
  localparam longint unsigned NONE = 64'h7FFF_FFFF_FFFF_FFFF;

  // Run options
  string side = "read";
  string pin = "";
  string early = "none";
  bit random_bits = 1'b0;
  bit zero_delay = 1'b0;
  bit want_false_full = 1'b0;
  int rounds = 3;
  int only_aim = -1;
  bit half_rate = 1'b0;
  real pin_lead = 0.061;
  real spread = 0.150;
  real wr_half_period = 0.5;
  real rd_half_period = 0.8003;

  initial begin
    int lead_ps;
    int spread_ps;
    void'($value$plusargs("side=%s", side));
    void'($value$plusargs("pin=%s", pin));
    void'($value$plusargs("early=%s", early));
    random_bits = $test$plusargs("random_bits");
    zero_delay = $test$plusargs("zero_delay");
    want_false_full = $test$plusargs("false_full");
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("aim=%d", only_aim));
    half_rate = $test$plusargs("half_rate");
    if (half_rate) begin
      wr_half_period = 2.0 * wr_half_period;
      rd_half_period = 2.0 * rd_half_period;
    end

    // The pin of the far domain by default, so that the split end keeps its own domain reset
    if (pin == "") begin
      pin = side == "write" ? "dp" : "core";
    end
    if ($value$plusargs("lead_ps=%d", lead_ps)) pin_lead = lead_ps / 1000.0;
    if ($value$plusargs("spread_ps=%d", spread_ps)) spread = spread_ps / 1000.0;
    if (spread <= pin_lead || spread - pin_lead >= 2.0 * wr_half_period) begin
      $display("TEST FAIL the reset must reach the late flops after edge E and before the next edge");
      $fatal(1, "spread");
    end
  end

  // Clocks. dp_clk drifts against core_clk, so the trials meet every phase.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    #0.23;
    forever #(wr_half_period) wr_clk = ~wr_clk;
  end

  initial begin
    #0.71;
    forever #(rd_half_period) rd_clk = ~rd_clk;
  end

  // Reset pins and synchronizers
  logic core_pin_n = 1'b0;
  logic dp_pin_n = 1'b0;
  logic wr_rst_n;
  logic wr_crossing_sync_n;
  logic rd_crossing_sync_n;
  logic wr_hold = 1'b0;
  logic rd_hold = 1'b0;
  logic wr_crossing_rst_n;
  logic rd_crossing_rst_n;

  rst_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_pin_n (core_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_rst_n)
  );

  rst_sync u_wr_crossing_rst (
    .clk       (wr_clk),
    .rst_pin_n (core_pin_n & dp_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_crossing_sync_n)
  );

  rst_sync u_rd_crossing_rst (
    .clk       (rd_clk),
    .rst_pin_n (core_pin_n & dp_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(rd_crossing_sync_n)
  );

  // The hold bits delay the crossing reset on its way to the block, for late arrival
  assign wr_crossing_rst_n = wr_crossing_sync_n | wr_hold;
  assign rd_crossing_rst_n = rd_crossing_sync_n | rd_hold;

  // Device under test
  logic         wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic [5:0]   wr_tag = '0;
  logic         wr_payload = 1'b0;
  logic [4:0]   dp_free;
  logic         dp_blocked;
  logic         dp_overflow;
  logic [127:0] rd_data;
  logic [5:0]   rd_tag;
  logic         rd_payload;
  logic         rd_empty;
  logic         rd_pop = 1'b0;

  dp_fifo dut (
    .wr_clk           (wr_clk),
    .wr_rst_n         (wr_rst_n),
    .wr_crossing_rst_n(wr_crossing_rst_n),
    .scan_en          (1'b0),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_tag           (wr_tag),
    .wr_payload       (wr_payload),
    .dp_free          (dp_free),
    .dp_blocked       (dp_blocked),
    .dp_overflow      (dp_overflow),
    .rd_clk           (rd_clk),
    .rd_crossing_rst_n(rd_crossing_rst_n),
    .rd_data          (rd_data),
    .rd_tag           (rd_tag),
    .rd_payload       (rd_payload),
    .rd_empty         (rd_empty),
    .rd_pop           (rd_pop)
  );

  // Reference words: word s carries s in its low 32 bits
  function automatic logic [31:0] hash(longint unsigned word, int part);
    logic [31:0] value;
    value = word[31:0] * 32'h9E3779B1 + 32'(part) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'hC2B2AE3D;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic logic [134:0] word_of(longint unsigned word);
    logic [5:0] tag;
    logic [31:0] flags;
    tag = 6'(word % 63 + 1);
    flags = hash(word, 4);
    return {flags[0], tag, hash(word, 3), hash(word, 2), hash(word, 1), word[31:0]};
  endfunction

  task automatic fail(string reason);
    $display("TEST FAIL %s (at %0t)", reason, $realtime);
    $fatal(1, reason);
  endtask

  // Writer. As the packer's pacer, it registers a write in every cycle that holds a credit, so it
  // never writes into a full crossing and any dp_overflow is false.
  bit writer_on = 1'b0;
  int push_percent = 100;
  longint unsigned issued = 0;
  logic credit;

  assign credit = !dp_blocked && dp_free > {4'd0, wr_valid};

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_valid <= 1'b0;
    end else if (writer_on && credit && $urandom_range(99) < push_percent) begin
      wr_valid <= 1'b1;
      {wr_payload, wr_tag, wr_data} <= word_of(issued);
      issued = issued + 1;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Trial state, shared by the stimulus and the monitors
  bit checking = 1'b0;
  bit in_trial = 1'b0;
  longint wr_edges = 0;
  longint rd_edges = 0;
  longint wr_fall_edge = 0;
  longint rd_fall_edge = 0;
  bit wr_seen_low = 1'b0;
  bit wr_released = 1'b0;
  longint unsigned sampled = 0;
  longint unsigned pre_limit = NONE;
  longint unsigned post_first = NONE;
  int false_full = 0;
  int trial_false_full = 0;

  // Write end: words taken at or before E are from before the reset, words from the first edge out of
  // the crossing reset on are after it, and those between are refused. No overflow event at all.
  logic [4:0] wr_bin_before;
  logic [4:0] rd_bin_at_wr_before;
  logic       blocked_before;

  always @(posedge wr_clk) begin
    wr_edges = wr_edges + 1;
    if (checking && dp_overflow) begin
      fail($sformatf("dp_overflow set%s with no write into a full crossing (from wr_bin %0d, rd_bin_at_wr %0d, blocked %0b)",
                     in_trial ? $sformatf(" at core_clk edge E+%0d of the crossing reset", wr_edges - 1 - (wr_fall_edge + 1)) : "",
                     wr_bin_before, rd_bin_at_wr_before, blocked_before));
    end
    if (wr_valid && !dut.blocked_q && dut.full) begin
      if (!in_trial || wr_crossing_rst_n) begin
        fail($sformatf("write on a credit found the crossing full (wr_bin %0d, rd_bin_at_wr %0d)", dut.wr_bin,
                       dut.rd_bin_at_wr));
      end
      false_full++;
      trial_false_full++;
    end
    wr_bin_before = dut.wr_bin;
    rd_bin_at_wr_before = dut.rd_bin_at_wr;
    blocked_before = dut.blocked_q;

    if (wr_valid) begin
      sampled = sampled + 1;
    end
    if (in_trial) begin
      if (wr_edges == wr_fall_edge + 1) begin
        pre_limit = sampled;
      end
      if (!wr_crossing_rst_n) begin
        wr_seen_low = 1'b1;
      end else if (wr_seen_low && !wr_released) begin
        wr_released = 1'b1;
        post_first = sampled;
      end
    end
  end

  // Read port checker. Across a reset the words before it may stop early, and the stream after it
  // starts at the first word written after it.
  int pop_percent = 100;
  longint unsigned expected = 0;
  longint unsigned popped = 0;
  bit post_seen = 1'b0;
  int post_words = 0;
  int pre_at_second_edge = 0;
  int lost_at_reset = 0;

  function automatic string at_rd_edge();
    return in_trial ? $sformatf(" at dp_clk edge E+%0d", rd_edges - (rd_fall_edge + 1)) : "";
  endfunction

  always @(posedge rd_clk) begin
    longint unsigned word;

    rd_edges = rd_edges + 1;
    rd_pop <= $urandom_range(99) < pop_percent;

    if (checking && rd_pop && !rd_empty) begin
      word = longint'(rd_data[31:0]);
      if ({rd_payload, rd_tag, rd_data} !== word_of(word)) begin
        fail($sformatf("corrupt word%s: %h %h %h (word %0d expected next)", at_rd_edge(), rd_payload, rd_tag,
                       rd_data, expected));
      end
      popped = popped + 1;
      if (in_trial && !post_seen && word == post_first) begin
        post_seen = 1'b1;
        post_words = 1;
        lost_at_reset = lost_at_reset + int'(word - expected);
        expected = word + 1;
      end else if (word == expected && (!in_trial || post_seen || word < pre_limit)) begin
        if (in_trial && !post_seen) begin
          if (rd_edges > rd_fall_edge + 2) begin
            fail($sformatf("word %0d from before the reset read at dp_clk edge E+%0d (E: first edge after the pin fell)",
                           word, rd_edges - (rd_fall_edge + 1)));
          end
          if (rd_edges == rd_fall_edge + 2) begin
            pre_at_second_edge++;
          end
        end
        if (post_seen) begin
          post_words++;
        end
        expected = expected + 1;
      end else if (word < expected) begin
        fail($sformatf("word %0d repeated or out of order%s, expected %0d", word, at_rd_edge(), expected));
      end else if (in_trial && word >= pre_limit && word < post_first) begin
        fail($sformatf("word %0d, written while the write end was in the crossing reset, read at dp_clk edge E+%0d (words %0d to %0d refused)",
                       word, rd_edges - (rd_fall_edge + 1), pre_limit, post_first - 1));
      end else begin
        fail($sformatf("word %0d read%s, expected %0d%s", word, at_rd_edge(), expected,
                       in_trial ? $sformatf(" or the first after the reset, %0d", post_first) : ""));
      end
    end
  end

  // Late arrival. The reset reaches the block's port only after edge E, so every flop takes it at
  // E + 1, and the flops that took it in time for E are set to their reset values just after E.
  // With random_bits each flop of the named groups is early or late by a coin toss.
  logic [4:0] early_bin;
  logic [4:0] early_gray;
  logic [4:0] early_stage1;
  logic [4:0] early_stage2;
  logic [4:0] early_sync_bin;
  logic [4:0] early_free;
  logic       early_blocked;
  logic       early_overflow;
  logic       early_valid;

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

  function automatic logic [4:0] early_mask(string group);
    if (!named(group)) begin
      return 5'b00000;
    end
    return random_bits ? 5'($urandom_range(31)) : 5'b11111;
  endfunction

  task automatic take_early;
    logic [4:0] mask;
    if (side == "read") begin
      mask = early_mask("rd_pointer");
      early_bin = dut.u_rd_pointer.bin & ~mask;
      mask = early_mask("rd_pointer");
      early_gray = dut.u_rd_pointer.gray_q & ~mask;
      mask = early_mask("wr_sync");
      early_stage1 = dut.u_wr_pointer_sync.u_sync.stage1_q & ~mask;
      mask = early_mask("wr_sync");
      early_stage2 = dut.u_wr_pointer_sync.u_sync.stage2_q & ~mask;
      mask = early_mask("wr_sync");
      early_sync_bin = dut.u_wr_pointer_sync.bin & ~mask;
      mask = early_mask("valid");
      early_valid = dut.head_valid & ~mask[0];
      force dut.u_rd_pointer.bin = early_bin;
      force dut.u_rd_pointer.gray_q = early_gray;
      force dut.u_wr_pointer_sync.u_sync.stage1_q = early_stage1;
      force dut.u_wr_pointer_sync.u_sync.stage2_q = early_stage2;
      force dut.u_wr_pointer_sync.bin = early_sync_bin;
      force dut.head_valid = early_valid;
    end else begin
      mask = early_mask("wr_pointer");
      early_bin = dut.u_wr_pointer.bin & ~mask;
      mask = early_mask("wr_pointer");
      early_gray = dut.u_wr_pointer.gray_q & ~mask;
      mask = early_mask("rd_sync");
      early_stage1 = dut.u_rd_pointer_sync.u_sync.stage1_q & ~mask;
      mask = early_mask("rd_sync");
      early_stage2 = dut.u_rd_pointer_sync.u_sync.stage2_q & ~mask;
      mask = early_mask("rd_sync");
      early_sync_bin = dut.u_rd_pointer_sync.bin & ~mask;
      mask = early_mask("free");
      early_free = dut.dp_free & ~mask;
      mask = early_mask("blocked");
      early_blocked = dut.blocked_q | mask[0];
      mask = early_mask("overflow");
      early_overflow = dut.dp_overflow & ~mask[0];
      force dut.u_wr_pointer.bin = early_bin;
      force dut.u_wr_pointer.gray_q = early_gray;
      force dut.u_rd_pointer_sync.u_sync.stage1_q = early_stage1;
      force dut.u_rd_pointer_sync.u_sync.stage2_q = early_stage2;
      force dut.u_rd_pointer_sync.bin = early_sync_bin;
      force dut.dp_free = early_free;
      force dut.blocked_q = early_blocked;
      force dut.dp_overflow = early_overflow;
    end
  endtask

  task automatic release_early;
    if (side == "read") begin
      release dut.u_rd_pointer.bin;
      release dut.u_rd_pointer.gray_q;
      release dut.u_wr_pointer_sync.u_sync.stage1_q;
      release dut.u_wr_pointer_sync.u_sync.stage2_q;
      release dut.u_wr_pointer_sync.bin;
      release dut.head_valid;
    end else begin
      release dut.u_wr_pointer.bin;
      release dut.u_wr_pointer.gray_q;
      release dut.u_rd_pointer_sync.u_sync.stage1_q;
      release dut.u_rd_pointer_sync.u_sync.stage2_q;
      release dut.u_rd_pointer_sync.bin;
      release dut.dp_free;
      release dut.blocked_q;
      release dut.dp_overflow;
    end
  endtask

  // Aims: the state that edge E finds on the split end.
  // Write end: 0 any, 1 write pointer 16 after E with a write at E + 1, 2 synchronized read pointer
  // 16 after E with a write at E + 1, 3 no credit.
  // Read end: 0 any, 1 head word popped and reloaded at E, 2 head word held at E, 3 head loaded
  // into an empty register at E.
  function automatic bit aim_met(int aim);
    if (side == "write") begin
      case (aim)
        1: return dut.wr_bin_next == 5'd16 && credit;
        2: return dut.u_rd_pointer_sync.bin_sync == 5'd16 && credit;
        3: return !credit;
        default: return 1'b1;
      endcase
    end
    case (aim)
      1: return dut.head_valid && dut.load;
      2: return dut.head_valid && !dut.load;
      3: return !dut.head_valid && dut.load;
      default: return 1'b1;
    endcase
  endfunction

  task automatic set_rates(int aim);
    if (side == "write") begin
      push_percent = aim == 0 ? 70 : 100;
      pop_percent = aim == 0 ? 70 : (aim == 3 ? 20 : 100);
    end else begin
      push_percent = aim == 0 ? 70 : (aim == 3 ? 30 : 100);
      pop_percent = aim == 0 ? 70 : (aim == 2 ? 30 : 100);
    end
  endtask

  task automatic pulse_pin(real width);
    if (pin == "core") begin
      core_pin_n = 1'b0;
      #(width);
      core_pin_n = 1'b1;
    end else begin
      dp_pin_n = 1'b0;
      #(width);
      dp_pin_n = 1'b1;
    end
  endtask

  // One trial: the pin falls pin_lead before edge E of the split end, in the state of the aim
  int aim_hits [AIMS];
  int aim_misses = 0;
  int trials_run = 0;
  int trials_with_false_full = 0;

  task automatic trial(int aim, real width);
    bit found;
    real period;
    int settle;

    set_rates(aim);
    found = 1'b0;
    settle = $urandom_range(5, 40);
    for (int cycle = 0; cycle < 4000 && !found; cycle++) begin
      if (side == "write") begin
        @(posedge wr_clk);
      end else begin
        @(posedge rd_clk);
      end
      #0.01;
      found = cycle >= settle && wr_crossing_rst_n && rd_crossing_rst_n && aim_met(aim);
    end
    if (!found) begin
      aim_misses++;
      return;
    end
    aim_hits[aim]++;
    trials_run++;

    // From E on the writer takes every credit and the reader pops in every cycle
    push_percent = 100;
    pop_percent = 100;
    period = side == "write" ? 2.0 * wr_half_period : 2.0 * rd_half_period;

    // Pin falls pin_lead before E
    #(period - 0.01 - pin_lead);
    if (!zero_delay) begin
      wr_hold = side == "write";
      rd_hold = side == "read";
    end
    wr_fall_edge = wr_edges;
    rd_fall_edge = rd_edges;
    wr_seen_low = 1'b0;
    wr_released = 1'b0;
    pre_limit = NONE;
    post_first = NONE;
    post_seen = 1'b0;
    post_words = 0;
    trial_false_full = 0;
    in_trial = 1'b1;
    fork
      pulse_pin(width);
    join_none

    if (side == "write") begin
      @(posedge wr_clk);
    end else begin
      @(posedge rd_clk);
    end
    #0.001;
    if (!zero_delay) begin
      take_early();
      #(spread - pin_lead - 0.001);
      wr_hold = 1'b0;
      rd_hold = 1'b0;
      #0.001;
      release_early();
    end

    // The stream restarts at the first word written after the reset
    for (int wait_cycle = 0; wait_cycle < 3000 && post_words < RESTART_WORDS; wait_cycle++) begin
      @(posedge rd_clk);
    end
    if (post_words < RESTART_WORDS) begin
      fail($sformatf("no restart within 3000 dp_clk cycles of the reset (aim %0d, %0d words after it read)", aim,
                     post_words));
    end
    if (trial_false_full > 0) begin
      trials_with_false_full++;
    end
    in_trial = 1'b0;
    pre_limit = NONE;
    post_first = NONE;
  endtask

  initial begin
    #(rounds * (half_rate ? 16000.0 : 8000.0) + 10000.0);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    #20;
    core_pin_n = 1'b1;
    #7.3;
    dp_pin_n = 1'b1;
    #30;
    checking = 1'b1;
    writer_on = 1'b1;
    #500;

    // Every aim, with pins from below one cycle to several
    for (int round = 0; round < rounds; round++) begin
      for (int aim = 0; aim < AIMS; aim++) begin
        real width;
        if (only_aim >= 0 && aim != only_aim) begin
          continue;
        end
        case ((round + aim) % 4)
          0: width = 0.03;
          1: width = 0.7;
          2: width = 4.3;
          default: width = 17.0;
        endcase
        trial(aim, width);
      end
    end

    // Drain and compare the whole stream
    writer_on = 1'b0;
    pop_percent = 100;
    #500;
    if (expected != issued) begin
      fail($sformatf("read up to word %0d of %0d", expected, issued));
    end
    if (trials_run < rounds * (only_aim >= 0 ? 1 : AIMS)) begin
      fail($sformatf("only %0d trials found their state (aims 0 to 3: %0d, %0d, %0d, %0d)", trials_run, aim_hits[0],
                     aim_hits[1], aim_hits[2], aim_hits[3]));
    end
    if (want_false_full && trials_with_false_full == 0) begin
      fail("no trial read the crossing full while its pointers cleared at different edges");
    end
    $display("side %s, pin %s, early %s%s: %0d trials, %0d searches missed, %0d words, %0d lost at resets",
             side, pin, zero_delay ? "all (zero delay)" : early, random_bits ? " (random bits)" : "", trials_run,
             aim_misses, popped, lost_at_reset);
    $display("%0d trials read full with a write pending while the pointers cleared (%0d edges), %0d words from before the reset read at E+1",
             trials_with_false_full, false_full, pre_at_second_edge);
    for (int aim = 0; aim < AIMS; aim++) begin
      $display("aim %0d: %0d trials", aim, aim_hits[aim]);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
