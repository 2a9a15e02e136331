// Unit test of FRL receive: a transmitter built from the character map, scrambler and
// superblock layout drives four skewed lanes, and every delivered entry is compared
`timescale 1ns/1ps

module tb_frl_rx;

  localparam real HALF_PERIOD = 1.5;
  localparam real WATCHDOG_NS = 400000.0;
  localparam int LANE_CHARACTERS = 511;
  localparam int DATA_CHARACTERS = 2040;
  localparam int ENTRIES = 255;
  localparam logic [17:0] SR = {2'b10, 16'hF0F0};
  localparam logic [17:0] SSB = {2'b10, 16'h0F0F};
  localparam logic [15:0] SEEDS [4] = '{16'hFFFF, 16'hFFFE, 16'hFFFD, 16'hFFFC};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_frl_enable = 1'b0;
  logic [143:0] frl_rx_data = '0;
  logic [3:0] frl_rx_valid = '0;
  logic wr_valid;
  logic [127:0] wr_data;
  logic wr_sb_first;
  logic wr_resync;
  logic [3:0] wr_block_end;
  logic frl_locked;
  logic lock_lost;
  logic superblock;
  logic [4:0] char_error_count;

  always #(HALF_PERIOD) clk = ~clk;

  frl_rx dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_frl_enable  (cfg_frl_enable),
    .frl_rx_data     (frl_rx_data),
    .frl_rx_valid    (frl_rx_valid),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_sb_first     (wr_sb_first),
    .wr_resync       (wr_resync),
    .wr_block_end    (wr_block_end),
    .frl_locked      (frl_locked),
    .lock_lost       (lock_lost),
    .superblock      (superblock),
    .char_error_count(char_error_count)
  );

  task automatic fail(string reason);
    $display("TEST FAIL %s (at %0t)", reason, $realtime);
    $fatal(1, reason);
  endtask

  // Transmitter pieces, written from the character map and scrambler definition
  function automatic logic [15:0] payload_of(int run, int sb, int index);
    logic [31:0] value;
    value = 32'(run) * 32'h01000193 + 32'(sb) * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    return value[15:0];
  endfunction

  // Sixteen scrambler steps; key bit i is state bit 15 before step i
  function automatic logic [15:0] scramble(inout logic [15:0] state);
    logic [15:0] key;
    for (int i = 0; i < 16; i++) begin
      key[i] = state[15];
      state = {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
    end
    return key;
  endfunction

  // Case description
  int run_number = 0;
  int superblocks = 0;
  int skew [4];
  int prefix = 10;
  int lane_gap_percent = 0;
  int common_gap_percent = 0;
  int missing_sb [$];
  int missing_lane [$];
  int mixed_sb [$];
  int mixed_lane [$];
  int disable_sb = -1;
  int enable_sb = -1;
  int burst_sb = -1;
  int error_count = 0;
  int prefix_error_percent = 0;
  int invalid_sb [$];
  int invalid_lane [$];
  int disabled_errors = 0;

  // Expected behaviour, superblock by superblock
  bit sb_is_sr [$];
  bit sb_delivered [$];
  bit sb_may_cut [$];
  bit sb_resync [$];
  int expected_lock_lost = 0;
  int expected_superblocks = 0;
  bit expected_locked = 1'b0;

  // Streams and expected payloads
  logic [17:0] lane_chars [4][$];
  logic [15:0] expected [$];
  int expected_errors = 0;

  function automatic bit in_list(int value, int list [$]);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit needs_sr(int sb);
    return sb % 3 == 0 || in_list(sb - 1, missing_sb) || in_list(sb - 1, mixed_sb) || sb == enable_sb + 1
        || sb == burst_sb + 1 || in_list(sb - 1, invalid_sb);
  endfunction

  function automatic bit start_good(int sb);
    return !in_list(sb, missing_sb) && !in_list(sb, mixed_sb) && !in_list(sb, invalid_sb);
  endfunction

  // Invalid characters of the three kinds: 00, 11, and 10 with a payload that is neither start
  function automatic logic [17:0] invalid_character(int kind, logic [15:0] payload);
    case (kind % 3)
      0: return {2'b00, payload};
      1: return {2'b11, payload};
      default: return {2'b10, (payload == 16'hF0F0 || payload == 16'h0F0F) ? 16'h1234 : payload};
    endcase
  endfunction

  // Superblock-level model of lock: two good boundaries lock, a bad one unlocks
  task automatic plan_lock();
    typedef enum {SEARCHING, FIRST_SEEN, LOCK} lock_t;
    lock_t state;
    state = SEARCHING;
    sb_delivered.delete();
    sb_may_cut.delete();
    sb_resync.delete();
    sb_is_sr.delete();
    expected_lock_lost = 0;
    expected_superblocks = 0;
    for (int sb = 0; sb < superblocks; sb++) begin
      bit delivered;
      bit resync;
      bit enabled;
      delivered = 1'b0;
      resync = 1'b0;
      enabled = !(disable_sb >= 0 && sb > disable_sb && sb <= enable_sb);
      if (!enabled) begin
        state = SEARCHING;
      end else begin
        case (state)
          SEARCHING: begin
            if (start_good(sb)) begin
              state = FIRST_SEEN;
            end
          end
          FIRST_SEEN: begin
            if (start_good(sb)) begin
              state = LOCK;
              delivered = 1'b1;
              resync = 1'b1;
              expected_superblocks++;
            end else begin
              state = SEARCHING;
            end
          end
          default: begin
            if (start_good(sb)) begin
              delivered = 1'b1;
              expected_superblocks++;
            end else begin
              state = SEARCHING;
              expected_lock_lost++;
            end
          end
        endcase
      end
      sb_delivered.push_back(delivered);
      sb_resync.push_back(resync);
      sb_may_cut.push_back((sb == disable_sb || sb == burst_sb) && delivered);

      // Disabled or overrun in the middle of this superblock
      if (sb == burst_sb && state == LOCK) begin
        expected_lock_lost++;
      end
      if (sb == disable_sb || sb == burst_sb) begin
        state = SEARCHING;
      end

      // Every superblock after a lost boundary starts with SR, so that the transmitter's
      // scrambler and the receiver's agree after a new lock
      sb_is_sr.push_back(needs_sr(sb));
    end

    // The streams end with one more start character, which keeps the last superblock whole
    if (state == SEARCHING) begin
      state = FIRST_SEEN;
    end else begin
      state = LOCK;
      expected_superblocks++;
    end
    expected_locked = (state == LOCK);
  endtask

  // Lane streams: a filler prefix per lane (its skew), then the superblocks
  task automatic build_streams();
    logic [15:0] state [4];
    int error_places [$];
    int disabled_places [$];
    expected.delete();
    expected_errors = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_chars[lane].delete();
      state[lane] = SEEDS[lane];
      for (int i = 0; i < prefix + skew[lane]; i++) begin
        logic [17:0] character;
        character = {2'b01, payload_of(run_number, 999, i + 16 * lane)};
        if (prefix_error_percent > 0 && $urandom_range(99) < prefix_error_percent) begin
          character = invalid_character($urandom_range(2), character[15:0]);
          expected_errors++;
        end
        lane_chars[lane].push_back(character);
      end
    end

    // Errors only in fully delivered superblocks
    for (int i = 0; i < error_count; i++) begin
      int sb;
      sb = $urandom_range(superblocks - 1);
      if (sb_delivered[sb] && !sb_may_cut[sb]) begin
        error_places.push_back(sb * DATA_CHARACTERS + $urandom_range(DATA_CHARACTERS - 1));
      end
    end

    // Invalid characters in a superblock that lies wholly inside the disabled stretch
    for (int i = 0; i < disabled_errors; i++) begin
      disabled_places.push_back((disable_sb + 1) * DATA_CHARACTERS + $urandom_range(DATA_CHARACTERS - 1));
    end

    for (int sb = 0; sb < superblocks; sb++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [17:0] start;
        start = sb_is_sr[sb] ? SR : SSB;
        if (sb_is_sr[sb]) begin
          state[lane] = SEEDS[lane];
        end
        foreach (missing_sb[i]) begin
          if (missing_sb[i] == sb && missing_lane[i] == lane) begin
            start = {2'b01, payload_of(run_number, sb, 5000)};
          end
        end
        foreach (mixed_sb[i]) begin
          if (mixed_sb[i] == sb && mixed_lane[i] == lane) begin
            start = sb_is_sr[sb] ? SSB : SR;
          end
        end
        foreach (invalid_sb[i]) begin
          if (invalid_sb[i] == sb && invalid_lane[i] == lane) begin
            start = invalid_character(i, payload_of(run_number, sb, 6000));
            expected_errors++;
          end
        end
        lane_chars[lane].push_back(start);
      end
      for (int index = 0; index < DATA_CHARACTERS; index++) begin
        int lane;
        logic [15:0] payload;
        logic [15:0] key;
        logic [17:0] character;
        lane = index % 4;
        payload = payload_of(run_number, sb, index);
        key = scramble(state[lane]);
        character = {2'b01, payload ^ key};
        expected.push_back(payload);
        if (in_list(sb * DATA_CHARACTERS + index, error_places)) begin
          case ($urandom_range(4))
            0: character = {2'b11, payload ^ key};
            1: character = {2'b00, payload ^ key};
            2: character = SR;
            3: character = SSB;
            default: character = {2'b10, 16'h1234};
          endcase
          expected[expected.size() - 1] = key;
          expected_errors++;
        end
        if (in_list(sb * DATA_CHARACTERS + index, disabled_places)) begin
          character = invalid_character(index, payload ^ key);
        end
        lane_chars[lane].push_back(character);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_chars[lane].push_back(SSB);
      if (lane_chars[lane].size() % 2 != 0) begin
        lane_chars[lane].push_back({2'b01, payload_of(run_number, superblocks, lane)});
      end
    end
  endtask

  // Transmitter: two characters per valid lane word; lanes may stall alone within the skew limit
  bit transmitting = 1'b0;
  int position [4];
  int lag [4];
  int disable_at = -1;
  int enable_at = -1;
  int burst_at = -1;
  int burst_cycle = 0;

  always @(posedge clk) begin
    bit gap [4];
    bit common_gap;
    int lowest;
    int highest;
    if (transmitting) begin
      common_gap = $urandom_range(99) < common_gap_percent;
      for (int lane = 0; lane < 4; lane++) begin
        gap[lane] = common_gap;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!common_gap && $urandom_range(99) < lane_gap_percent) begin
          gap[lane] = 1'b1;
          lowest = 1000000;
          highest = -1000000;
          for (int other = 0; other < 4; other++) begin
            int next_lag;
            next_lag = lag[other] + (gap[other] ? 2 : 0);
            lowest = (next_lag < lowest) ? next_lag : lowest;
            highest = (next_lag > highest) ? next_lag : highest;
          end
          if (highest - lowest > 6) begin
            gap[lane] = 1'b0;
          end
        end
      end
      // Lane 2 stalls alone for ten cycles, far past the skew limit, then the others catch up
      if (burst_at >= 0 && position[0] >= burst_at) begin
        for (int lane = 0; lane < 4; lane++) begin
          gap[lane] = (burst_cycle < 10) ? (lane == 2) : (lane != 2);
        end
        burst_cycle++;
        if (burst_cycle == 20) begin
          burst_at = -1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!gap[lane] && position[lane] + 1 < lane_chars[lane].size()) begin
          frl_rx_valid[lane] <= 1'b1;
          frl_rx_data[36*lane +: 36] <= {lane_chars[lane][position[lane] + 1], lane_chars[lane][position[lane]]};
          position[lane] = position[lane] + 2;
        end else begin
          frl_rx_valid[lane] <= 1'b0;
          frl_rx_data[36*lane +: 36] <= {$urandom, $urandom};
          if (gap[lane]) begin
            lag[lane] = lag[lane] + 2;
          end
        end
      end
      if (position[0] >= disable_at && disable_at >= 0) begin
        cfg_frl_enable <= 1'b0;
        disable_at = -1;
      end
      if (position[0] >= enable_at && enable_at >= 0) begin
        cfg_frl_enable <= 1'b1;
        enable_at = -1;
      end
    end else begin
      frl_rx_valid <= '0;
    end
  end

  // Checker
  int next_expected_sb = 0;
  int current_sb = -1;
  int entry_index = 0;
  int errors_seen = 0;
  int lock_lost_seen = 0;
  int superblocks_seen = 0;
  int delivered_seen = 0;

  function automatic logic [3:0] block_end_of(int index);
    case (index)
      63: return 4'b0100;
      127: return 4'b0010;
      191: return 4'b0001;
      254: return 4'b1000;
      default: return 4'b0000;
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      errors_seen = errors_seen + int'(char_error_count);
      lock_lost_seen = lock_lost_seen + int'(lock_lost);
      superblocks_seen = superblocks_seen + int'(superblock);
    end
    if (rst_n && wr_valid) begin
      if (wr_sb_first) begin
        if (current_sb >= 0 && entry_index != ENTRIES && !sb_may_cut[current_sb]) begin
          fail($sformatf("superblock %0d cut after %0d entries", current_sb, entry_index));
        end
        while (next_expected_sb < superblocks && !sb_delivered[next_expected_sb]) begin
          next_expected_sb++;
        end
        if (next_expected_sb >= superblocks) begin
          fail("superblock delivered beyond the expected ones");
        end
        current_sb = next_expected_sb;
        next_expected_sb++;
        entry_index = 0;
        delivered_seen++;
      end
      if (current_sb < 0 || entry_index >= ENTRIES) begin
        fail("entry outside a superblock");
      end
      for (int i = 0; i < 8; i++) begin
        logic [15:0] want;
        want = expected[current_sb * DATA_CHARACTERS + 8 * entry_index + i];
        if (wr_data[16*i +: 16] != want) begin
          fail($sformatf("superblock %0d entry %0d character %0d: %h, expected %h", current_sb,
                         entry_index, i, wr_data[16*i +: 16], want));
        end
      end
      if (wr_block_end != block_end_of(entry_index)) begin
        fail($sformatf("superblock %0d entry %0d: block_end %b", current_sb, entry_index, wr_block_end));
      end
      if (wr_resync != (entry_index == 0 && sb_resync[current_sb])) begin
        fail($sformatf("superblock %0d entry %0d: resync %b", current_sb, entry_index, wr_resync));
      end
      entry_index++;
    end
  end

  task automatic run_case(string name);
    int total_sb;
    plan_lock();
    build_streams();
    rst_n = 1'b0;
    cfg_frl_enable = 1'b0;
    transmitting = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    cfg_frl_enable = 1'b1;
    next_expected_sb = 0;
    current_sb = -1;
    entry_index = 0;
    errors_seen = 0;
    lock_lost_seen = 0;
    superblocks_seen = 0;
    delivered_seen = 0;
    for (int lane = 0; lane < 4; lane++) begin
      position[lane] = 0;
      lag[lane] = skew[lane];
    end
    disable_at = (disable_sb >= 0) ? prefix + disable_sb * LANE_CHARACTERS + 250 : -1;
    enable_at = (enable_sb >= 0) ? prefix + enable_sb * LANE_CHARACTERS + 250 : -1;
    burst_at = (burst_sb >= 0) ? prefix + burst_sb * LANE_CHARACTERS + 150 : -1;
    burst_cycle = 0;
    repeat (3) @(posedge clk);
    transmitting = 1'b1;
    wait (position[0] + 1 >= lane_chars[0].size() && position[1] + 1 >= lane_chars[1].size()
          && position[2] + 1 >= lane_chars[2].size() && position[3] + 1 >= lane_chars[3].size());
    repeat (40) @(posedge clk);
    transmitting = 1'b0;

    total_sb = 0;
    foreach (sb_delivered[i]) begin
      total_sb += int'(sb_delivered[i]);
    end
    while (next_expected_sb < superblocks && !sb_delivered[next_expected_sb]) begin
      next_expected_sb++;
    end
    if (next_expected_sb != superblocks || delivered_seen != total_sb) begin
      fail($sformatf("%s: %0d of %0d superblocks delivered", name, delivered_seen, total_sb));
    end
    if (entry_index != ENTRIES && !sb_may_cut[current_sb]) begin
      fail($sformatf("%s: last superblock cut", name));
    end
    if (errors_seen != expected_errors) begin
      fail($sformatf("%s: %0d character errors counted, %0d sent", name, errors_seen, expected_errors));
    end
    if (lock_lost_seen != expected_lock_lost) begin
      fail($sformatf("%s: %0d lock losses, expected %0d", name, lock_lost_seen, expected_lock_lost));
    end
    if (superblocks_seen != expected_superblocks) begin
      fail($sformatf("%s: %0d superblock events, expected %0d", name, superblocks_seen, expected_superblocks));
    end
    if (frl_locked != expected_locked) begin
      fail($sformatf("%s: locked %b at the end", name, frl_locked));
    end
    $display("%s: skew %0d %0d %0d %0d, %0d superblocks sent, %0d delivered, %0d errors, %0d lock losses",
             name, skew[0], skew[1], skew[2], skew[3], superblocks, delivered_seen, errors_seen,
             lock_lost_seen);
    run_number++;
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    // Steady lanes at the largest skew
    superblocks = 6;
    skew = '{0, 6, 3, 1};
    prefix = 10;
    error_count = 0;
    missing_sb = {};
    missing_lane = {};
    run_case("steady");

    // Lanes that stall alone, invalid characters, a missing start, mixed starts in the
    // superblock that would lock and later while locked
    superblocks = 14;
    skew = '{6, 0, 2, 5};
    prefix = 11;
    lane_gap_percent = 10;
    error_count = 40;
    missing_sb = {5};
    missing_lane = {2};
    mixed_sb = {7, 11};
    mixed_lane = {1, 0};
    run_case("lane stalls and lock loss");

    // Common gaps, receiver disabled for a while, a start lost while searching and another
    // one lost while locked
    superblocks = 14;
    skew = '{3, 4, 0, 6};
    prefix = 13;
    lane_gap_percent = 0;
    common_gap_percent = 15;
    error_count = 20;
    missing_sb = {6, 10};
    missing_lane = {1, 3};
    mixed_sb = {};
    mixed_lane = {};
    disable_sb = 3;
    enable_sb = 5;
    run_case("disable and relock");

    // Mixed starts while searching, then one lane stalls far beyond the skew limit in the
    // middle of a superblock
    superblocks = 8;
    skew = '{1, 2, 0, 4};
    prefix = 10;
    common_gap_percent = 0;
    error_count = 10;
    missing_sb = {};
    missing_lane = {};
    mixed_sb = {0};
    mixed_lane = {3};
    disable_sb = -1;
    enable_sb = -1;
    burst_sb = 3;
    run_case("excess skew");
    burst_sb = -1;
    mixed_sb = {};
    mixed_lane = {};

    // Random skews and stalls
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = $urandom_range(6);
    end
    skew[$urandom_range(3)] = 0;
    superblocks = 8;
    prefix = 12;
    lane_gap_percent = 5;
    common_gap_percent = 5;
    error_count = 30;
    run_case("random skew");

    // Invalid characters in start positions, one while searching and two while locked, in columns
    // whose other lanes carry SSB and SR
    superblocks = 12;
    skew = '{2, 0, 5, 3};
    prefix = 10;
    lane_gap_percent = 0;
    common_gap_percent = 0;
    error_count = 0;
    invalid_sb = {1, 5, 9};
    invalid_lane = {0, 2, 2};
    run_case("invalid starts");
    invalid_sb = {};
    invalid_lane = {};

    // Data characters only for 8 us, every lane valid in every cycle and about 1% invalid, while
    // the receiver searches
    superblocks = 2;
    prefix = 5400;
    prefix_error_percent = 1;
    run_case("invalid while searching");
    prefix_error_percent = 0;

    // Invalid characters while frl_enable is 0 are not counted
    superblocks = 8;
    prefix = 10;
    disable_sb = 2;
    enable_sb = 4;
    disabled_errors = 20;
    run_case("invalid while disabled");
    disable_sb = -1;
    enable_sb = -1;
    disabled_errors = 0;

    $display("TEST PASS");
    $finish;
  end

endmodule
