// Unit test of the line buffer
`timescale 1ns/1ps

module tb_line_buf;

  logic         clk;
  logic         rst_n;
  logic [119:0] lb_wr_data;
  logic [2:0]   lb_wr_flags;
  logic         lb_wr_valid;
  logic         lb_wr_ready;
  logic [119:0] pq_data;
  logic [2:0]   pq_flags;
  logic         pq_valid;
  logic         pq_pop;

  line_buf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lb_wr_data (lb_wr_data),
    .lb_wr_flags(lb_wr_flags),
    .lb_wr_valid(lb_wr_valid),
    .lb_wr_ready(lb_wr_ready),
    .pq_data    (pq_data),
    .pq_flags   (pq_flags),
    .pq_valid   (pq_valid),
    .pq_pop     (pq_pop)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // failure report
  int errors;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, reason);
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // stimulus settings, in percent
  int write_rate;
  int pop_rate;

  // scoreboard
  logic [122:0] accepted [$];
  int           accepted_count;
  int           popped_count;
  int           read_count;
  logic [122:0] shadow [1024];
  bit           shadow_written [1024];
  longint       cycle;
  longint       write_cycle [1024];
  int           collisions;
  int           max_level;
  int           ready_low_cycles;
  int           return_latency_errors;

  function automatic logic [122:0] make_word(input int sequence_number);
    logic [122:0] word;
    word[31:0] = sequence_number;
    word[63:32] = $urandom();
    word[95:64] = $urandom();
    word[119:96] = 24'($urandom());
    word[122:120] = 3'($urandom());
    return word;
  endfunction

  // drive on the falling edge
  logic [122:0] next_word;
  bit           single_write;
  longint       accept_cycle;
  longint       rise_cycle;
  longint       issue_cycle;
  longint       issue_written_cycle;
  logic         pq_valid_before;
  longint       reset_cycle;

  initial begin
    next_word = make_word(0);
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
      pq_pop <= 1'b0;
    end else begin
      if (!lb_wr_valid || lb_wr_ready) begin
        lb_wr_valid <= ($urandom_range(99) < write_rate) || single_write;
        single_write = 1'b0;
      end
      lb_wr_data <= next_word[119:0];
      lb_wr_flags <= next_word[122:120];
      pq_pop <= ($urandom_range(99) < pop_rate);
    end
  end

  // check on the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycle = cycle;
    end
    if (rst_n) begin
      if (pq_valid && !pq_valid_before) begin
        rise_cycle = cycle;
      end
      pq_valid_before = pq_valid;

      // accepted writes
      if (lb_wr_valid && lb_wr_ready) begin
        accepted.push_back({lb_wr_flags, lb_wr_data});
        accepted_count++;
        accept_cycle = cycle;
        next_word <= make_word(accepted_count);
      end

      // bank writes into the shadow
      for (int b = 0; b < 4; b++) begin
        if (dut.bank_enable[b] && dut.bank_write[b]) begin
          int address;
          address = 4 * dut.bank_address[b] + b;
          shadow[address] = dut.bank_wdata[b][122:0];
          shadow_written[address] = 1'b1;
          write_cycle[address] = cycle;
          if (dut.bank_wdata[b][127:123] != 5'd0) begin
            fail("stored word has nonzero spare bits");
          end
        end
      end

      // reads only of written words, and never in the cycle of the write
      if (dut.issue) begin
        int address;
        address = int'(dut.read_pointer);
        if (!shadow_written[address] || read_count >= accepted_count) begin
          fail($sformatf("read of word %0d before it was written", read_count));
        end else if (shadow[address] !== accepted[read_count - popped_count + 0]) begin
          fail($sformatf("read %0d finds a stale word at address %0d", read_count, address));
        end else if (write_cycle[address] >= cycle) begin
          fail("read in the cycle of its write");
        end
        shadow_written[address] = 1'b0;
        issue_cycle = cycle;
        issue_written_cycle = write_cycle[address];
        read_count++;
        if (dut.write_first == 1'b0 && dut.write_count != 2'd0
            && dut.read_bank == dut.write_address[0][1:0]) begin
          collisions++;
        end
      end

      // queue output
      if (pq_valid && pq_pop) begin
        if (accepted.size() == 0) begin
          fail("pop with nothing written");
        end else begin
          logic [122:0] expected;
          expected = accepted.pop_front();
          popped_count++;
          if ({pq_flags, pq_data} !== expected) begin
            fail($sformatf("word %0d: got %h expected %h", popped_count - 1, {pq_flags, pq_data}, expected));
          end
        end
      end

      // invariants
      if (dut.write_count > 2'd2) begin
        fail("write queue above two");
      end
      if (dut.write_count == 2'd2 && lb_wr_valid && lb_wr_ready && dut.kept == 2'd2) begin
        fail("write queue overflow");
      end
      if (dut.level > 11'd1024) begin
        fail("level above 1024");
      end
      if (dut.reserved > 3'd4) begin
        fail("prefetch reservations above four");
      end
      if (int'(dut.level) > max_level) begin
        max_level = int'(dut.level);
      end
      if (!lb_wr_ready) begin
        ready_low_cycles++;
      end
      if (cycle > reset_cycle + 1 && lb_wr_ready != (dut.level < 11'd1022)) begin
        fail("lb_wr_ready does not follow level < 1022");
      end
    end
  end

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int guard;
    write_rate = 0;
    pop_rate = 100;
    guard = 0;
    while ((accepted.size() != 0 || lb_wr_valid) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    run_cycles(10);
    if (accepted.size() != 0) begin
      fail("buffer did not drain");
    end
  endtask

  // Latency from an accepted write into an empty buffer to pq_valid.
  task automatic measure_latency(output int latency);
    int count_before;
    write_rate = 0;
    pop_rate = 0;
    run_cycles(4);
    count_before = accepted_count;
    single_write = 1'b1;
    while (accepted_count == count_before) begin
      @(posedge clk);
    end
    run_cycles(20);
    latency = int'(rise_cycle - accept_cycle);
  endtask

  int latency;
  int first_collisions;
  int words_before_reset;

  initial begin
    errors = 0;
    cycle = 0;
    write_rate = 0;
    pop_rate = 0;
    lb_wr_valid = 1'b0;
    pq_pop = 1'b0;
    lb_wr_data = '0;
    lb_wr_flags = '0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // random write and read timing
    write_rate = 60;
    pop_rate = 50;
    run_cycles(4000);
    write_rate = 100;
    pop_rate = 100;
    run_cycles(3000);
    first_collisions = collisions;
    write_rate = 90;
    pop_rate = 30;
    run_cycles(3000);
    drain();
    $display("random phases: %0d words, %0d collisions", popped_count, collisions);
    if (first_collisions == 0) begin
      fail("no bank collision was exercised");
    end

    // full buffer
    write_rate = 100;
    pop_rate = 0;
    run_cycles(1300);
    if (lb_wr_ready) begin
      fail("lb_wr_ready still high with the buffer full");
    end
    if (max_level != 1022) begin
      fail($sformatf("level peaked at %0d, expected 1022", max_level));
    end
    pop_rate = 40;
    run_cycles(2000);
    drain();
    $display("full buffer: level peaked at %0d, %0d cycles not ready", max_level, ready_low_cycles);

    // line starts after an empty buffer: single words and short bursts over old contents
    measure_latency(latency);
    $display("latency from accepted write to pq_valid: %0d cycles", latency);
    $display("bank write in cycle t, read in t+%0d, in the queue in t+%0d",
             issue_cycle - issue_written_cycle, rise_cycle - issue_written_cycle);
    if (issue_cycle - issue_written_cycle != 1 || rise_cycle - issue_written_cycle != 3) begin
      fail("bank write to read latency differs from t+1 and t+3");
    end
    if (latency != 4) begin
      fail($sformatf("write-to-queue latency %0d, expected 4", latency));
    end
    drain();
    for (int line = 0; line < 40; line++) begin
      write_rate = 100;
      pop_rate = 100;
      run_cycles($urandom_range(1, 20));
      write_rate = 0;
      run_cycles($urandom_range(0, 6));
      drain();
    end

    // Core reset with a full prefetch queue and words left in the banks, writes and pops idle: the
    // queue comes back empty and only words written after the reset come out
    drain();
    write_rate = 100;
    pop_rate = 0;
    run_cycles(40);
    write_rate = 0;
    run_cycles(10);
    if (!pq_valid || dut.u_prefetch.back_count != 2'd3 || dut.unread == 11'd0) begin
      fail("prefetch queue not full before the core reset");
    end
    words_before_reset = popped_count;
    @(negedge clk);
    rst_n = 1'b0;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    accepted.delete();
    accepted_count = 0;
    popped_count = 0;
    read_count = 0;
    foreach (shadow_written[address]) begin
      shadow_written[address] = 1'b0;
    end
    next_word = make_word(0);
    run_cycles(4);
    if (pq_valid) begin
      fail("prefetch head valid after a core reset");
    end
    write_rate = 60;
    pop_rate = 50;
    run_cycles(300);
    drain();
    $display("core reset: %0d words before, %0d words after", words_before_reset, popped_count);
    if (popped_count == 0) begin
      fail("no words after the core reset");
    end

    drain();
    $display("total: %0d words checked, %0d collisions", words_before_reset + popped_count, collisions);
    if (popped_count != accepted_count) begin
      fail("words lost");
    end
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "line_buf test failed");
    end
  end

endmodule
