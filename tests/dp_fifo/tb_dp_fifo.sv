// Unit test of the DP crossing: credits, asynchronous clocks, resets, stopped clocks and overflow
`timescale 1ns/1ps

module tb_dp_fifo;

  localparam real WATCHDOG_NS = 200000.0;

  // Clocks and reset pins
  real wr_half_period = 0.5;
  real rd_half_period = 0.8;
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
    #0.23;
    forever begin
      #(wr_half_period);
      if (wr_running || wr_clk) begin
        wr_clk = ~wr_clk;
      end
    end
  end

  initial begin
    #0.71;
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

  // Writer: decides in the cycle itself from that cycle's credits, as a packer whose write
  // follows its credit check combinationally; or pushes blindly to force an overflow
  bit writer_on = 1'b0;
  bit use_credits = 1'b1;
  bit force_push = 1'b0;
  int push_percent = 100;
  longint unsigned pushed = 0;
  int overflow_events = 0;
  bit wr_rst_seen_low = 1'b0;
  bit blocked_seen = 1'b0;
  bit wr_reset_done = 1'b0;

  // Outputs are judged only once the reset has acted
  always @(posedge wr_clk) begin
    bit push;

    if (!wr_rst_n) begin
      wr_reset_done <= 1'b1;
    end
    if (wr_reset_done && dp_overflow) begin
      overflow_events = overflow_events + 1;
    end
    if (wr_reset_done && dp_free > 5'd16) begin
      fail("more than 16 credits");
    end
    if (wr_rst_n && blocked_seen && dp_blocked && dp_free != 0) begin
      fail("credits while blocked");
    end
    if (wr_rst_seen_low && (!dp_blocked || dp_free != 0)) begin
      fail("write side open during reset or in the first cycle after it");
    end
    blocked_seen = dp_blocked;
    wr_rst_seen_low = !wr_rst_n;

    #0.05;
    push = writer_on && $urandom_range(99) < push_percent && (!use_credits || dp_free != 0);
    if (force_push) begin
      push = 1'b1;
    end
    wr_valid = push;
    if (push) begin
      {wr_payload, wr_tag, wr_data} = word_of(pushed);
      pushed = pushed + 1;
    end
  end

  // Reader and checker
  int pop_percent = 100;
  longint unsigned cursor = 0;
  int allowed_jumps = 1;
  int jumps = 0;
  longint unsigned missing = 0;
  longint unsigned popped = 0;
  longint unsigned cycles = 0;
  longint unsigned starved = 0;
  bit rd_rst_seen_low = 1'b0;
  bit expect_rd_idle = 1'b0;
  longint unsigned first_fresh_word = 0;
  bit fresh_only = 1'b0;

  always @(posedge rd_clk) begin
    longint unsigned word;

    rd_pop <= $urandom_range(99) < pop_percent;
    cycles = cycles + 1;
    if (rd_empty) begin
      starved = starved + 1;
    end

    if (rd_rst_seen_low && !rd_empty) begin
      fail("read side offers a word during reset or in the first cycle after it");
    end
    rd_rst_seen_low <= !rd_rst_n;

    if (rd_rst_n && !rd_empty && rd_pop) begin
      if (expect_rd_idle) begin
        fail("word while the far side is held in reset");
      end
      word = longint'(rd_data[31:0]);
      if ({rd_payload, rd_tag, rd_data} != word_of(word)) begin
        fail($sformatf("corrupt word %0d", word));
      end
      if (word < cursor) begin
        fail($sformatf("word %0d repeated or out of order, expected %0d", word, cursor));
      end
      if (fresh_only && word < first_fresh_word) begin
        fail($sformatf("word %0d from before the write reset read after the handshake", word));
      end
      if (word > cursor) begin
        if (allowed_jumps == 0) begin
          fail($sformatf("words %0d to %0d lost without a reason", cursor, word - 1));
        end
        allowed_jumps = allowed_jumps - 1;
        jumps = jumps + 1;
        missing = missing + (word - cursor);
      end
      cursor = word + 1;
      popped = popped + 1;
    end
  end

  // Once the read side has seen the write side's request, every word read must have been
  // written after the reset
  task automatic pulse_wr_reset(real width);
    first_fresh_word = pushed;
    fresh_only = 1'b0;
    wr_pin_n = 1'b0;
    #(width);
    wr_pin_n = 1'b1;
    allowed_jumps = allowed_jumps + 1;
    fork
      begin
        @(posedge wr_clk);
        repeat (4) @(posedge rd_clk);
        fresh_only = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_rd_reset(real width);
    rd_pin_n = 1'b0;
    #(width);
    rd_pin_n = 1'b1;
    allowed_jumps = allowed_jumps + 1;
  endtask

  // Push once in the first write cycle after the reset ends, credits or not
  task automatic push_after_wr_reset();
    wait (!wr_rst_n);
    wait (wr_rst_n);
    force_push = 1'b1;
    @(posedge wr_clk);
    #0.1;
    force_push = 1'b0;
  endtask

  task automatic drain_and_check(string phase);
    writer_on = 1'b0;
    #200;
    if (cursor != pushed) begin
      fail($sformatf("%s: read up to word %0d of %0d", phase, cursor, pushed));
    end
    allowed_jumps = 0;
    $display("%s: %0d pushed, %0d popped, %0d jumps, %0d missing, %0d overflow events", phase, pushed,
             popped, jumps, missing, overflow_events);
    writer_on = 1'b1;
  endtask

  task automatic measure_supply(real window, real minimum, string phase);
    longint unsigned cycles_start;
    longint unsigned starved_start;
    real supplied;
    cycles_start = cycles;
    starved_start = starved;
    #(window);
    supplied = 1.0 - real'(starved - starved_start) / real'(cycles - cycles_start);
    $display("%s: head word present in %0.4f of read cycles", phase, supplied);
    if (supplied < minimum) begin
      fail($sformatf("%s: reader starved", phase));
    end
  endtask

  initial begin
    #WATCHDOG_NS;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    int overflow_mark;
    longint unsigned missing_mark;

    #20;
    wr_pin_n = 1'b1;
    #5.1;
    rd_pin_n = 1'b1;
    #40;
    writer_on = 1'b1;

    // Full rate: credits keep the encoder supplied
    #200;
    measure_supply(2000, 0.99, "full rate");
    drain_and_check("full rate");

    // Random pops and pushes
    pop_percent = 70;
    push_percent = 60;
    #3000;
    drain_and_check("gaps");
    pop_percent = 100;
    push_percent = 100;

    // Write reset alone, sub-cycle and long, with a push in its first cycle
    #300;
    fork
      pulse_wr_reset(0.3);
      push_after_wr_reset();
    join
    #500;
    fork
      pulse_wr_reset(17.0);
      push_after_wr_reset();
    join
    #500;
    drain_and_check("write resets");

    // Read reset alone, sub-cycle and long
    #300;
    pulse_rd_reset(0.4);
    #500;
    pulse_rd_reset(20.0);
    #500;
    drain_and_check("read resets");

    // Read clock stopped during a write reset: the read side stays in the crossing reset, so
    // the write side leaves its own and fills the crossing exactly to its depth
    #300;
    rd_running = 1'b0;
    #5;
    pulse_wr_reset(1.0);
    #300;
    if (dp_blocked || dp_free != 0 || pushed - first_fresh_word != 16) begin
      fail($sformatf("write side took %0d words while the read clock was stopped",
                     pushed - first_fresh_word));
    end
    rd_running = 1'b1;
    #500;
    drain_and_check("read clock stopped");

    // Write clock stopped during a read reset
    #300;
    wr_running = 1'b0;
    #5;
    pulse_rd_reset(0.5);
    #20;
    expect_rd_idle = 1'b1;
    #300;
    expect_rd_idle = 1'b0;
    wr_running = 1'b1;
    #500;
    drain_and_check("write clock stopped");

    // Pushing without credits: every refused push is one overflow event and one lost word
    if (overflow_events != 0) begin
      fail("overflow while pushing on credits");
    end
    overflow_mark = overflow_events;
    missing_mark = missing;
    allowed_jumps = 1000;
    use_credits = 1'b0;
    #1000;
    use_credits = 1'b1;
    drain_and_check("overflow");
    if (overflow_events == overflow_mark) begin
      fail("no overflow event");
    end
    if (missing - missing_mark != longint'(overflow_events - overflow_mark)) begin
      fail($sformatf("%0d words lost for %0d overflow events", missing - missing_mark,
                     overflow_events - overflow_mark));
    end
    overflow_mark = overflow_events;

    // Half rate on both sides
    wr_half_period = 1.0;
    rd_half_period = 1.6;
    #300;
    measure_supply(3000, 0.99, "half rate");
    drain_and_check("half rate");

    // Core at half rate, DP at full rate: the reader runs dry but nothing is lost
    rd_half_period = 0.8;
    #2000;
    drain_and_check("core slower than DP");

    if (overflow_events != overflow_mark) begin
      fail("overflow while pushing on credits");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
