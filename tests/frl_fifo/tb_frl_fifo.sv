// Unit test of the FRL crossing: asynchronous clocks, resets, stopped clocks and overflow
`timescale 1ns/1ps

module tb_frl_fifo;

  localparam int ENTRIES_PER_SUPERBLOCK = 255;
  localparam int PAIRS_PER_BLOCK = 255;
  localparam real WATCHDOG_NS = 200000.0;

  // Clocks and reset pins
  real wr_half_period = 1.5;
  real rd_half_period = 0.5;
  bit wr_running = 1'b1;
  bit rd_running = 1'b1;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_pin_n = 1'b0;
  logic rd_pin_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;
  logic wr_crossing_rst_n;
  logic rd_crossing_rst_n;

  initial begin
    #0.37;
    forever begin
      #(wr_half_period);
      if (wr_running || wr_clk) begin
        wr_clk = ~wr_clk;
      end
    end
  end

  initial begin
    #0.11;
    forever begin
      #(rd_half_period);
      if (rd_running || rd_clk) begin
        rd_clk = ~rd_clk;
      end
    end
  end

  rst_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_pin_n (wr_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_rst_n)
  );

  rst_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_pin_n (rd_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(rd_rst_n)
  );

  // Crossing resets: both ends held while either pin is low
  rst_sync u_wr_crossing_rst (
    .clk       (wr_clk),
    .rst_pin_n (wr_pin_n & rd_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(wr_crossing_rst_n)
  );

  rst_sync u_rd_crossing_rst (
    .clk       (rd_clk),
    .rst_pin_n (wr_pin_n & rd_pin_n),
    .test_mode (1'b0),
    .rst_sync_n(rd_crossing_rst_n)
  );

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

  // Writer: a superblock is exactly 255 entries, sent in order whether or not they are taken
  bit writer_on = 1'b0;
  bit writer_stop_at_boundary = 1'b0;
  int write_percent = 100;
  longint unsigned sent_entries = 0;
  int overflow_events = 0;

  bit wr_reset_done = 1'b0;

  always @(posedge wr_clk) begin
    int index;
    index = int'(sent_entries % ENTRIES_PER_SUPERBLOCK);
    if (writer_on && !(writer_stop_at_boundary && index == 0) && $urandom_range(99) < write_percent) begin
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
    if (!wr_rst_n) begin
      wr_reset_done <= 1'b1;
    end
    if (wr_reset_done && frl_overflow) begin
      overflow_events = overflow_events + 1;
    end
  end

  // Reader and checker
  int ready_percent = 100;
  longint unsigned cursor = 0;
  int allowed_jumps = 1;
  int jumps = 0;
  int resumed_with_resync = 0;
  longint unsigned beats = 0;
  bit rd_rst_seen_low = 1'b0;
  bit expect_rd_idle = 1'b0;

  always @(posedge rd_clk) begin
    longint unsigned entry;
    longint unsigned superblock;
    int pair_in_superblock;
    int offset;
    bit single;
    logic [63:0] expected_data;
    bit expected_first;
    bit expected_sb_first;
    bit expected_resync;

    rs_in_ready <= $urandom_range(99) < ready_percent;

    // No beat in the first cycle after the read side leaves reset
    if (rd_rst_seen_low && rd_rst_n && rs_in_valid) begin
      fail("beat offered in the first cycle after read reset");
    end
    if (!rd_rst_n && rd_rst_seen_low && rs_in_valid) begin
      fail("beat offered during read reset");
    end
    rd_rst_seen_low <= !rd_rst_n;

    if (rs_in_valid && rs_in_ready && rd_rst_n) begin
      if (expect_rd_idle) begin
        fail("beat while the far side is held in reset");
      end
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
      if (rs_in_data == expected_data && rs_in_first == expected_first && rs_in_last == single
          && rs_in_sb_first == expected_sb_first && rs_in_resync == expected_resync) begin
        cursor <= cursor + (single ? 1 : 2);
      end else if (rs_in_sb_first && rs_in_first && rs_in_resync && !rs_in_last) begin
        // Restart at a later superblock after lost data
        entry = longint'(rs_in_data[31:0]);
        if (entry % ENTRIES_PER_SUPERBLOCK != 0) begin
          fail($sformatf("restart at entry %0d, not a superblock start", entry));
        end
        if (4 * entry < cursor) begin
          fail($sformatf("restart at entry %0d goes back before pair %0d", entry, cursor));
        end
        if (rs_in_data[63:32] != pair_value(4 * entry + 1)) begin
          fail("restart beat data");
        end
        if (allowed_jumps == 0) begin
          fail($sformatf("data lost without a reason: expected pair %0d, got entry %0d", cursor, entry));
        end
        allowed_jumps = allowed_jumps - 1;
        jumps = jumps + 1;
        resumed_with_resync = resumed_with_resync + 1;
        cursor <= 4 * entry + 2;
      end else begin
        fail($sformatf("beat mismatch at pair %0d: data %h first %b last %b sb_first %b resync %b",
                       cursor, rs_in_data, rs_in_first, rs_in_last, rs_in_sb_first, rs_in_resync));
      end
    end
  end

  // Every overflow or reset may cost one jump in the stream
  always @(posedge wr_clk) begin
    if (wr_reset_done && frl_overflow) begin
      allowed_jumps = allowed_jumps + 1;
    end
  end

  task automatic pulse_wr_reset(real width);
    wr_pin_n = 1'b0;
    #(width);
    wr_pin_n = 1'b1;
    allowed_jumps = allowed_jumps + 1;
  endtask

  task automatic pulse_rd_reset(real width);
    rd_pin_n = 1'b0;
    #(width);
    rd_pin_n = 1'b1;
    allowed_jumps = allowed_jumps + 1;
  endtask

  task automatic run_superblocks(real count);
    #(count * ENTRIES_PER_SUPERBLOCK * 2.0 * wr_half_period);
  endtask

  task automatic expect_overflows(int overflow_mark, bit wanted, string phase);
    if (!wanted && overflow_events != overflow_mark) begin
      fail($sformatf("%s: %0d unexpected overflow events", phase, overflow_events - overflow_mark));
    end
    if (wanted && overflow_events == overflow_mark) begin
      fail($sformatf("%s: no overflow event", phase));
    end
  endtask

  task automatic drain_and_check(string phase);
    writer_stop_at_boundary = 1'b1;
    wait (!wr_valid && sent_entries % ENTRIES_PER_SUPERBLOCK == 0);
    #400;
    if (cursor != 4 * sent_entries) begin
      fail($sformatf("%s: delivered up to pair %0d of %0d", phase, cursor, 4 * sent_entries));
    end
    allowed_jumps = 0;
    writer_stop_at_boundary = 1'b0;
    $display("%s: %0d entries sent, %0d beats, %0d jumps, %0d overflow events", phase, sent_entries,
             beats, jumps, overflow_events);
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int overflow_mark;

    // Start-up: both resets, released apart
    #20;
    rd_pin_n = 1'b1;
    #7.3;
    wr_pin_n = 1'b1;
    #30;
    writer_on = 1'b1;

    // Full rate, steady
    overflow_mark = overflow_events;
    run_superblocks(3);
    drain_and_check("full rate");
    expect_overflows(overflow_mark, 0, "full rate");

    // Gaps on both sides
    write_percent = 70;
    ready_percent = 80;
    run_superblocks(2.5);
    drain_and_check("gaps");
    expect_overflows(overflow_mark, 0, "gaps");
    write_percent = 100;
    ready_percent = 100;

    // Back-pressure at full rate: the reader must still keep up
    ready_percent = 80;
    run_superblocks(2.5);
    drain_and_check("back-pressure");
    expect_overflows(overflow_mark, 0, "back-pressure");
    ready_percent = 100;

    // Reader stalled inside blocks 1 and 3, whose beats straddle entries, so that the cut
    // leaves a lone pair behind
    for (int stall = 0; stall < 4; stall++) begin
      longint unsigned stall_entry;
      stall_entry = (sent_entries / ENTRIES_PER_SUPERBLOCK + 1) * ENTRIES_PER_SUPERBLOCK
                  + (stall % 2 == 0 ? 90 : 215);
      wait (sent_entries == stall_entry);
      ready_percent = 0;
      #(60.0 + 7.0 * stall);
      ready_percent = 100;
      run_superblocks(0.2);
    end
    run_superblocks(1.2);
    drain_and_check("stalls");
    if (overflow_events - overflow_mark != 4) begin
      fail("stalls: expected one overflow per stall");
    end
    overflow_mark = overflow_events;

    // Short stalls right after a superblock's last entry: the block's single last beat must
    // leave before the next superblock's first entry is taken
    for (int stall = 0; stall < 6; stall++) begin
      longint unsigned stall_entry;
      stall_entry = (sent_entries / ENTRIES_PER_SUPERBLOCK + 1) * ENTRIES_PER_SUPERBLOCK - 1;
      wait (sent_entries == stall_entry + 1);
      #(1.5 * stall);
      ready_percent = 0;
      #(4.0 + stall);
      ready_percent = 100;
    end
    run_superblocks(0.5);
    drain_and_check("superblock end stalls");
    expect_overflows(overflow_mark, 0, "superblock end stalls");

    // Write reset alone, sub-cycle and long
    run_superblocks(0.4);
    pulse_wr_reset(0.4);
    run_superblocks(1.3);
    pulse_wr_reset(25.0);
    run_superblocks(1.3);
    drain_and_check("write resets");
    expect_overflows(overflow_mark, 0, "write resets");

    // Read reset alone, sub-cycle and long
    run_superblocks(0.3);
    pulse_rd_reset(0.3);
    run_superblocks(1.2);
    pulse_rd_reset(12.0);
    run_superblocks(1.3);
    drain_and_check("read resets");
    expect_overflows(overflow_mark, 0, "read resets");

    // Read clock stopped during a write reset
    run_superblocks(0.5);
    writer_on = 1'b0;
    #10;
    rd_running = 1'b0;
    #5;
    pulse_wr_reset(2.0);
    #10;
    writer_on = 1'b1;
    #300;
    expect_overflows(overflow_mark, 0, "read clock stopped");
    rd_running = 1'b1;
    run_superblocks(1.5);
    drain_and_check("read clock stopped");
    expect_overflows(overflow_mark, 0, "read clock stopped");

    // Write clock stopped during a read reset
    run_superblocks(0.5);
    wr_running = 1'b0;
    #10;
    pulse_rd_reset(0.6);
    #20;
    expect_rd_idle = 1'b1;
    #300;
    expect_rd_idle = 1'b0;
    wr_running = 1'b1;
    run_superblocks(1.5);
    drain_and_check("write clock stopped");
    expect_overflows(overflow_mark, 0, "write clock stopped");

    // Core at half rate with FRL at full rate: the reader is too slow
    rd_half_period = 1.0;
    run_superblocks(3);
    expect_overflows(overflow_mark, 1, "overflow");
    rd_half_period = 0.5;
    overflow_mark = overflow_events;
    ready_percent = 60;
    run_superblocks(3);
    expect_overflows(overflow_mark, 1, "overflow with back-pressure");
    ready_percent = 100;
    overflow_mark = overflow_events;
    run_superblocks(0.5);
    drain_and_check("overflow");
    if (resumed_with_resync < 6) begin
      fail("overflow: too few restarts at a superblock with resync");
    end
    expect_overflows(overflow_mark, 0, "after overflow");

    // Half rate on both sides, with back-pressure
    wr_half_period = 3.0;
    rd_half_period = 1.0;
    ready_percent = 90;
    run_superblocks(2);
    drain_and_check("half rate");
    expect_overflows(overflow_mark, 0, "half rate");

    $display("TEST PASS");
    $finish;
  end

endmodule
