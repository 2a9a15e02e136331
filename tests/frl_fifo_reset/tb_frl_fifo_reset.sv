// Unit test of the FRL crossing: a crossing reset that reaches its flops at different edges
`timescale 1ns/1ps

module tb_frl_fifo_reset;

  localparam int ENTRIES_PER_SUPERBLOCK = 255;
  localparam int PAIRS_PER_BLOCK = 255;
  localparam int LEVELS = 7;
  localparam int RESTART_PAIRS = 64;

  // Run options
  string side = "read";
  string early = "none";
  bit random_bits = 1'b0;
  bit zero_delay = 1'b0;
  int rounds = 3;
  int only_level = -1;
  bit half_rate = 1'b0;
  real pin_lead = 0.061;
  real spread = 0.150;
  real wr_half_period = 1.5007;
  real rd_half_period = 0.5;

  initial begin
    int lead_ps;
    int spread_ps;
    void'($value$plusargs("side=%s", side));
    void'($value$plusargs("early=%s", early));
    random_bits = $test$plusargs("random_bits");
    zero_delay = $test$plusargs("zero_delay");
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("level=%d", only_level));
    half_rate = $test$plusargs("half_rate");
    if (half_rate) begin
      wr_half_period = 2.0 * wr_half_period;
      rd_half_period = 2.0 * rd_half_period;
    end
    if ($value$plusargs("lead_ps=%d", lead_ps)) pin_lead = lead_ps / 1000.0;
    if ($value$plusargs("spread_ps=%d", spread_ps)) spread = spread_ps / 1000.0;
    if (spread <= pin_lead || spread - pin_lead >= 2.0 * rd_half_period) begin
      $display("TEST FAIL the reset must reach the late flops after edge E and before the next edge");
      $fatal(1, "spread");
    end
  end

  // Clocks. The FRL clock drifts against the core clock, so the trials meet every phase.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  initial begin
    #0.37;
    forever #(wr_half_period) wr_clk = ~wr_clk;
  end

  initial begin
    #0.11;
    forever #(rd_half_period) rd_clk = ~rd_clk;
  end

  // Reset pins and synchronizers
  logic frl_pin_n = 1'b0;
  logic core_pin_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_crossing_sync_n;
  logic rd_crossing_sync_n;
  logic wr_hold = 1'b0;
  logic rd_hold = 1'b0;
  logic wr_crossing_rst_n;
  logic rd_crossing_rst_n;

  rst_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_pin_n (frl_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_rst_n)
  );

  rst_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_pin_n (core_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(rd_rst_n)
  );

  rst_sync u_wr_crossing_rst (
    .clk       (wr_clk),
    .rst_pin_n (frl_pin_n & core_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_crossing_sync_n)
  );

  rst_sync u_rd_crossing_rst (
    .clk       (rd_clk),
    .rst_pin_n (frl_pin_n & core_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(rd_crossing_sync_n)
  );

  // The hold bits delay the crossing reset on its way to the block, for late arrival
  assign wr_crossing_rst_n = wr_crossing_sync_n | wr_hold;
  assign rd_crossing_rst_n = rd_crossing_sync_n | rd_hold;

  // Device under test
  logic         wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic         wr_sb_first = 1'b0;
  logic         wr_resync = 1'b0;
  logic [3:0]   wr_block_end = 4'b0;
  logic         frl_overflow;
  logic [63:0]  rs_in_data;
  logic         rs_in_valid;
  logic         rs_in_first;
  logic         rs_in_last;
  logic         rs_in_sb_first;
  logic         rs_in_resync;
  logic         rs_in_ready = 1'b0;

  frl_fifo dut (
    .wr_clk           (wr_clk),
    .wr_rst_n         (wr_rst_n),
    .wr_crossing_rst_n(wr_crossing_rst_n),
    .scan_en          (1'b0),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_sb_first      (wr_sb_first),
    .wr_resync        (wr_resync),
    .wr_block_end     (wr_block_end),
    .frl_overflow     (frl_overflow),
    .rd_clk           (rd_clk),
    .rd_rst_n         (rd_rst_n),
    .rd_crossing_rst_n(rd_crossing_rst_n),
    .rs_in_data       (rs_in_data),
    .rs_in_valid      (rs_in_valid),
    .rs_in_first      (rs_in_first),
    .rs_in_last       (rs_in_last),
    .rs_in_sb_first   (rs_in_sb_first),
    .rs_in_resync     (rs_in_resync),
    .rs_in_ready      (rs_in_ready)
  );

  // Reference stream: entry number s holds pair 0 = s and three hashed pairs
  function automatic logic [31:0] pair_value(longint unsigned pair);
    longint unsigned entry;
    logic [31:0] value;
    entry = pair / 4;
    if (pair % 4 == 0) begin
      return entry[31:0];
    end
    value = entry[31:0] * 32'h9E3779B1 + 32'(pair % 4) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'hC2B2AE3D;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic bit superblock_resync(longint unsigned superblock);
    return superblock % 7 == 3;
  endfunction

  function automatic logic [3:0] block_end_of(int index);
    case (index)
      63: return 4'b0100;
      127: return 4'b0010;
      191: return 4'b0001;
      254: return 4'b1000;
      default: return 4'b0000;
    endcase
  endfunction

  task automatic fail(string reason);
    $display("TEST FAIL %s (at %0t)", reason, $realtime);
    $fatal(1, reason);
  endtask

  // Writer: every superblock is exactly 255 entries, sent whether or not they are taken
  bit writer_on = 1'b0;
  longint unsigned sent_entries = 0;

  always @(posedge wr_clk) begin
    int index;
    index = int'(sent_entries % ENTRIES_PER_SUPERBLOCK);
    if (writer_on) begin
      wr_valid <= 1'b1;
      wr_data <= {pair_value(4 * sent_entries + 3), pair_value(4 * sent_entries + 2),
                  pair_value(4 * sent_entries + 1), pair_value(4 * sent_entries)};
      wr_sb_first <= index == 0;
      wr_resync <= (index == 0) && superblock_resync(sent_entries / ENTRIES_PER_SUPERBLOCK);
      wr_block_end <= block_end_of(index);
      sent_entries <= sent_entries + 1;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Trial state, shared by the stimulus and the monitors
  bit in_trial = 1'b0;
  longint rd_edges = 0;
  longint wr_edges = 0;
  longint reset_rd_edge = 0;
  longint last_pre_reset_edge = 0;
  longint first_wr_reset_edge = 0;
  longint wr_release_edge = 0;
  longint release_entry = 0;
  bit wr_released = 1'b0;
  bit wr_seen_low = 1'b0;
  bit restart_seen = 1'b0;
  int allowed_jumps = 1;
  int restart_pairs = 0;
  int beats_at_second_edge = 0;

  // Write end: release point and no overflow event from a crossing reset
  logic [3:0] wr_bin_before;
  logic [3:0] rd_bin_at_wr_before;

  always @(posedge wr_clk) begin
    bit in_window;
    wr_edges = wr_edges + 1;
    if (in_trial && !wr_crossing_rst_n) begin
      wr_seen_low = 1'b1;
    end
    if (in_trial && wr_seen_low && !wr_released && wr_crossing_rst_n) begin
      wr_released = 1'b1;
      wr_release_edge = wr_edges;
      release_entry = longint'(sent_entries) - 1;
    end
    in_window = in_trial && wr_edges >= first_wr_reset_edge + 2 && (!wr_released || wr_edges <= wr_release_edge + 1);
    if (in_window && frl_overflow) begin
      fail($sformatf("frl_overflow from the crossing reset, %0d frl_clk edges after its first edge (set from wr_bin %0d, rd_bin_at_wr %0d)",
                     wr_edges - first_wr_reset_edge, wr_bin_before, rd_bin_at_wr_before));
    end
    wr_bin_before = dut.wr_bin;
    rd_bin_at_wr_before = dut.rd_bin_at_wr;
    if (frl_overflow && !in_window) begin
      allowed_jumps = allowed_jumps + 1;
    end
  end

  // Read port checker
  int ready_percent = 100;
  longint unsigned cursor = 0;
  longint unsigned beats = 0;

  always @(posedge rd_clk) begin
    longint unsigned entry;
    longint unsigned superblock;
    int pair_in_superblock;
    int offset;
    bit single;
    bit continues;
    bit restart;
    logic [63:0] expected_data;
    bit expected_first;
    bit expected_sb_first;
    bit expected_resync;

    rd_edges = rd_edges + 1;
    rs_in_ready <= $urandom_range(99) < ready_percent;

    if (rs_in_valid && rs_in_ready) begin
      beats <= beats + 1;
      entry = cursor / 4;
      superblock = entry / ENTRIES_PER_SUPERBLOCK;
      pair_in_superblock = int'((entry % ENTRIES_PER_SUPERBLOCK) * 4 + cursor % 4);
      offset = pair_in_superblock % PAIRS_PER_BLOCK;
      single = offset == PAIRS_PER_BLOCK - 1;
      expected_data = {single ? 32'h0 : pair_value(cursor + 1), pair_value(cursor)};
      expected_first = offset == 0;
      expected_sb_first = pair_in_superblock == 0;
      expected_resync = expected_sb_first && superblock_resync(superblock);
      continues = rs_in_data == expected_data && rs_in_first == expected_first && rs_in_last == single
                  && rs_in_sb_first == expected_sb_first && rs_in_resync == expected_resync;
      restart = rs_in_sb_first && rs_in_first && rs_in_resync && !rs_in_last
                && rs_in_data[31:0] % ENTRIES_PER_SUPERBLOCK == 0
                && rs_in_data[63:32] == pair_value(4 * longint'(rs_in_data[31:0]) + 1)
                && 4 * longint'(rs_in_data[31:0]) >= cursor;

      if (in_trial && !restart_seen && rd_edges > last_pre_reset_edge) begin
        // After the reset only the restart at a superblock written after it may come
        if (restart && longint'(rs_in_data[31:0]) >= release_entry && wr_released) begin
          restart_seen = 1'b1;
          cursor <= 4 * longint'(rs_in_data[31:0]) + 2;
        end else if (continues) begin
          fail($sformatf("pair %0d from before the reset taken at core_clk edge E+%0d (E: first edge after the pin fell)",
                         cursor, rd_edges - reset_rd_edge));
        end else begin
          fail($sformatf("beat at core_clk edge E+%0d is no restart with resync after the reset: data %h first %b last %b sb_first %b resync %b (pair %0d next before the reset, frl end released at entry %0d)",
                         rd_edges - reset_rd_edge, rs_in_data, rs_in_first, rs_in_last, rs_in_sb_first, rs_in_resync,
                         cursor, release_entry));
        end
      end else if (continues) begin
        if (in_trial && !restart_seen && rd_edges == reset_rd_edge + 1) begin
          beats_at_second_edge++;
        end
        if (in_trial && restart_seen) begin
          restart_pairs = restart_pairs + (single ? 1 : 2);
        end
        cursor <= cursor + (single ? 1 : 2);
      end else if (restart && allowed_jumps > 0 && !(in_trial && !restart_seen)) begin
        // Restart after an overflow
        allowed_jumps = allowed_jumps - 1;
        cursor <= 4 * longint'(rs_in_data[31:0]) + 2;
      end else begin
        fail($sformatf("beat mismatch at pair %0d (core_clk edge E+%0d of the last reset): data %h first %b last %b sb_first %b resync %b, expected data %h first %b last %b sb_first %b resync %b",
                       cursor, rd_edges - reset_rd_edge, rs_in_data, rs_in_first, rs_in_last, rs_in_sb_first,
                       rs_in_resync, expected_data, expected_first, single, expected_sb_first, expected_resync));
      end
    end
  end

  // Late arrival. The reset reaches the block's port only after edge E, so every flop takes it at
  // E + 1, and the flops that took it in time for E are set to their reset values just after E.
  // With random_bits each flop of the named groups is early or late by a coin toss.
  logic [3:0] early_bin;
  logic [3:0] early_gray;
  logic [3:0] early_stage1;
  logic [3:0] early_stage2;
  logic [3:0] early_sync_bin;
  logic [2:0] early_count;
  logic       early_valid;
  logic       early_discard;

  function automatic bit named(string group);
    string list;
    int start;
    list = {",", early, ","};
    for (start = 0; start + group.len() + 2 <= list.len(); start++) begin
      if (list.substr(start, start + group.len() + 1) == {",", group, ","}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [3:0] early_mask(string group);
    if (!named(group)) begin
      return 4'b0000;
    end
    return random_bits ? 4'($urandom_range(15)) : 4'b1111;
  endfunction

  task automatic take_early;
    logic [3:0] mask;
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
      mask = early_mask("count");
      early_count = dut.slot_count & ~mask[2:0];
      mask = early_mask("valid");
      early_valid = dut.rs_in_valid & ~mask[0];
      force dut.u_rd_pointer.bin = early_bin;
      force dut.u_rd_pointer.gray_q = early_gray;
      force dut.u_wr_pointer_sync.u_sync.stage1_q = early_stage1;
      force dut.u_wr_pointer_sync.u_sync.stage2_q = early_stage2;
      force dut.u_wr_pointer_sync.bin = early_sync_bin;
      force dut.slot_count = early_count;
      force dut.rs_in_valid = early_valid;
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
      mask = early_mask("discard");
      early_discard = dut.discarding | mask[0];
      force dut.u_wr_pointer.bin = early_bin;
      force dut.u_wr_pointer.gray_q = early_gray;
      force dut.u_rd_pointer_sync.u_sync.stage1_q = early_stage1;
      force dut.u_rd_pointer_sync.u_sync.stage2_q = early_stage2;
      force dut.u_rd_pointer_sync.bin = early_sync_bin;
      force dut.discarding = early_discard;
    end
  endtask

  task automatic release_early;
    if (side == "read") begin
      release dut.u_rd_pointer.bin;
      release dut.u_rd_pointer.gray_q;
      release dut.u_wr_pointer_sync.u_sync.stage1_q;
      release dut.u_wr_pointer_sync.u_sync.stage2_q;
      release dut.u_wr_pointer_sync.bin;
      release dut.slot_count;
      release dut.rs_in_valid;
    end else begin
      release dut.u_wr_pointer.bin;
      release dut.u_wr_pointer.gray_q;
      release dut.u_rd_pointer_sync.u_sync.stage1_q;
      release dut.u_rd_pointer_sync.u_sync.stage2_q;
      release dut.u_rd_pointer_sync.bin;
      release dut.discarding;
    end
  endtask

  // One trial: pulse frl_rst_n (read end split) or core_rst_n (write end split) pin_lead before
  // edge E of the split end, with the slot queue at the given level
  int level_hits [LEVELS][2];
  int level_misses = 0;
  int trials_run = 0;

  task automatic pulse_pin(real width);
    if (side == "read") begin
      frl_pin_n = 1'b0;
      #(width);
      frl_pin_n = 1'b1;
    end else begin
      core_pin_n = 1'b0;
      #(width);
      core_pin_n = 1'b1;
    end
  endtask

  task automatic trial(int level, bit load_wanted, real width);
    bit found;
    real period;

    found = 1'b0;
    ready_percent = level >= 4 ? 70 : (level >= 2 ? 90 : 100);

    // Wait for the wanted level and load at the next core_clk edge. A write end trial only takes
    // the level as a number of cycles to wait, to vary the state.
    for (int cycle = 0; cycle < 4000 && !found; cycle++) begin
      @(posedge rd_clk);
      #0.01;
      if (side == "write") begin
        found = rd_crossing_rst_n && wr_crossing_rst_n && cycle >= level * 3 + 5;
      end else begin
        found = dut.slot_count == 3'(level) && dut.load == load_wanted && rd_crossing_rst_n && wr_crossing_rst_n;
      end
    end
    if (!found) begin
      level_misses++;
      return;
    end
    level_hits[level][load_wanted]++;
    trials_run++;

    if (side == "write") begin
      @(posedge wr_clk);
      #0.01;
      period = 2.0 * wr_half_period;
    end else begin
      period = 2.0 * rd_half_period;
    end

    // Pin falls pin_lead before E
    #(period - 0.01 - pin_lead);
    if (!zero_delay) begin
      wr_hold = side == "write";
      rd_hold = side == "read";
    end
    ready_percent = 100;
    wr_released = 1'b0;
    wr_seen_low = 1'b0;
    restart_seen = 1'b0;
    restart_pairs = 0;
    reset_rd_edge = rd_edges + 1;
    first_wr_reset_edge = wr_edges + 1;
    last_pre_reset_edge = reset_rd_edge + 1;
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

    // The stream restarts at a superblock written after the reset
    for (int wait_cycle = 0; wait_cycle < 6000 && restart_pairs < RESTART_PAIRS; wait_cycle++) begin
      @(posedge rd_clk);
    end
    if (restart_pairs < RESTART_PAIRS) begin
      fail($sformatf("no restart within 6000 core_clk cycles of the reset (level %0d, load %0b)", level,
                     load_wanted));
    end
    in_trial = 1'b0;
  endtask

  initial begin
    #(rounds * (half_rate ? 80000.0 : 40000.0) + 10000.0);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    #20;
    core_pin_n = 1'b1;
    #7.3;
    frl_pin_n = 1'b1;
    #30;
    writer_on = 1'b1;
    #2000;

    // Every level, with and without a load at E, and pins from below one cycle to several
    for (int round = 0; round < rounds; round++) begin
      for (int level = 0; level < LEVELS; level++) begin
        for (int load_wanted = 0; load_wanted < 2; load_wanted++) begin
          real width;
          if ((level >= 4 && load_wanted == 1) || (only_level >= 0 && level != only_level)) begin
            continue;
          end
          case ((round + level) % 4)
            0: width = 0.03;
            1: width = 0.7;
            2: width = 4.3;
            default: width = 17.0;
          endcase
          trial(level, load_wanted, width);
        end
      end
    end

    // Drain and compare the whole stream
    writer_on = 1'b0;
    #500;
    if (cursor != 4 * sent_entries) begin
      fail($sformatf("delivered up to pair %0d of %0d", cursor, 4 * sent_entries));
    end
    if (side == "read") begin
      for (int level = 0; level < LEVELS; level++) begin
        if (only_level >= 0 && level != only_level) begin
          continue;
        end
        if (level_hits[level][0] + level_hits[level][1] == 0) begin
          fail($sformatf("slot queue level %0d never reached at a reset", level));
        end
      end
    end
    if (trials_run < rounds * (only_level >= 0 ? 1 : 5)) begin
      fail($sformatf("only %0d trials ran", trials_run));
    end
    $display("side %s, early %s%s: %0d trials, %0d searches missed, %0d beats, %0d pre-reset beats taken at E+1",
             side, zero_delay ? "all (zero delay)" : early, random_bits ? " (random bits)" : "", trials_run,
             level_misses, beats, beats_at_second_edge);
    for (int level = 0; level < LEVELS; level++) begin
      $display("level %0d: %0d trials without a load at E, %0d with", level, level_hits[level][0],
               level_hits[level][1]);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
