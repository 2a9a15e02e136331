// Encoder unit test: a model of the DP crossing feeds tagged slot words, and a receiver decodes the
// PHY lanes (gearbox, sync bits, descrambler, MTP headers) and checks every slot word.
`timescale 1ns/1ps

module tb_encoder;

  localparam int WATCHDOG_NS = 200000;
  localparam logic [31:0] HEADER_MARK = 32'h4854504D;

  logic         clk;
  logic         rst_n;
  logic         cfg_scramble_enable;
  logic [127:0] rd_data;
  logic [5:0]   rd_tag;
  logic         rd_payload;
  logic         rd_empty;
  logic         rd_pop;
  logic [127:0] dp_tx_data;
  logic         dp_underflow;
  logic [31:0]  mtp_count;

  encoder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cfg_scramble_enable(cfg_scramble_enable),
    .rd_data            (rd_data),
    .rd_tag             (rd_tag),
    .rd_payload         (rd_payload),
    .rd_empty           (rd_empty),
    .rd_pop             (rd_pop),
    .dp_tx_data         (dp_tx_data),
    .dp_underflow       (dp_underflow),
    .mtp_count          (mtp_count)
  );

  initial begin
    clk = 1'b0;
    forever #0.8 clk = ~clk;
  end

  // failures
  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    $display("ERROR in cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("TEST FAIL too many errors");
      $fatal(1, "too many errors");
    end
  endtask

  // crossing model and producer
  typedef struct {
    logic [127:0] data;
    logic [5:0]   tag;
    logic         payload;
  } slot_word_t;

  slot_word_t crossing[$];
  slot_word_t generated[int];
  int         next_id;
  int         next_tag;
  bit         producer_on;
  bit         skip_request;
  int         pops;

  function automatic slot_word_t make_word(input int id, input int tag);
    slot_word_t word;
    word.tag = 6'(tag);
    word.payload = ($urandom_range(3) != 0);
    word.data = {$urandom, $urandom, 32'(id), 26'($urandom), 6'(tag)};
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      crossing.delete();
      if (rd_pop) begin
        fail("rd_pop during reset");
      end
    end else begin
      if (rd_pop) begin
        if (crossing.size() == 0) begin
          fail("rd_pop while the crossing is empty");
        end else begin
          void'(crossing.pop_front());
          pops++;
        end
      end
      if (producer_on && crossing.size() < 16) begin
        if (skip_request) begin
          skip_request = 1'b0;
          next_tag = (next_tag == 63) ? 1 : next_tag + 1;
        end
        generated[next_id] = make_word(next_id, next_tag);
        crossing.push_back(generated[next_id]);
        next_id++;
        next_tag = (next_tag == 63) ? 1 : next_tag + 1;
      end
    end
    if (crossing.size() == 0) begin
      rd_empty <= 1'b1;
      rd_data <= 128'd0;
      rd_tag <= 6'd0;
      rd_payload <= 1'b0;
    end else begin
      rd_empty <= 1'b0;
      rd_data <= crossing[0].data;
      rd_tag <= crossing[0].tag;
      rd_payload <= crossing[0].payload;
    end
  end

  // receiver
  bit          receiving;
  bit          strict;
  bit          rx_scramble;
  int          cycles_since_reset;
  int          first_latency;
  int          lane_bit_count;
  logic        lane_bits [4][$];
  logic [22:0] lane_state [4];
  int          rx_block;
  int          rx_mtps;
  logic [127:0] rx_word [4];
  logic [3:0]  rx_sync;
  int          last_id;
  bit          reset_since_word;
  int          underflows;
  int          last_underflow_cycle;
  int          last_word_cycle;
  int          reset_cycles;
  int          zero_slots;
  int          skips;
  int          received_words;
  int          strict_slots;

  function automatic logic [22:0] lane_seed(input int lane);
    return 23'h7FFFFF - 23'(lane);
  endfunction

  task automatic check_slot(input int slot, input logic [127:0] word, input logic sync);
    slot_word_t expected;
    int id;
    if (slot == 0) begin
      if (word !== {80'd0, 16'(rx_mtps), HEADER_MARK}) begin
        fail($sformatf("MTP %0d header is %h", rx_mtps, word));
      end
      if (sync !== 1'b1) begin
        fail("sync bit of the MTP header is 0");
      end
      return;
    end
    if (strict) begin
      strict_slots++;
    end
    if (word == 128'd0) begin
      zero_slots++;
      if (sync !== 1'b0) begin
        fail($sformatf("zero word in slot %0d has sync bit 1", slot));
      end
      if (strict) begin
        fail($sformatf("zero word in slot %0d of MTP %0d in steady state", slot, rx_mtps));
      end
      return;
    end
    id = int'(word[63:32]);
    if (!generated.exists(id)) begin
      fail($sformatf("slot %0d carries an unknown word %h", slot, word));
      return;
    end
    expected = generated[id];
    if (word !== expected.data) begin
      fail($sformatf("slot %0d word %h, expected %h", slot, word, expected.data));
    end
    if (int'(expected.tag) != slot) begin
      fail($sformatf("word tagged %0d sent in slot %0d", expected.tag, slot));
    end
    if (sync !== expected.payload) begin
      fail($sformatf("slot %0d sync bit %b for payload %b", slot, sync, expected.payload));
    end
    if (id <= last_id) begin
      fail($sformatf("word %0d sent after word %0d", id, last_id));
    end else if (id != last_id + 1) begin
      skips++;
      if (strict) begin
        fail($sformatf("words %0d to %0d skipped in steady state", last_id + 1, id - 1));
      end
      if (slot != 1) begin
        fail($sformatf("relock landed in slot %0d", slot));
      end
      if (!reset_since_word) begin
        // the event leads the receiver by the encoder's latency
        if (last_underflow_cycle < last_word_cycle - 30) begin
          fail("words skipped without an underflow event");
        end
        for (int skipped = last_id + 1; skipped < id; skipped++) begin
          if (generated[skipped].tag == 6'd1) begin
            fail($sformatf("word %0d tagged 1 was dropped", skipped));
          end
        end
      end
    end
    last_id = id;
    reset_since_word = 1'b0;
    last_word_cycle = cycle;
    received_words++;
  endtask

  task automatic take_block();
    logic [131:0] block_bits [4];
    logic         key;
    logic         feedback;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 132; index++) begin
        block_bits[lane][index] = lane_bits[lane].pop_front();
      end
      if (rx_block == 0) begin
        lane_state[lane] = lane_seed(lane);
      end
      for (int index = 4; index < 132; index++) begin
        key = rx_scramble ? lane_state[lane][22] : 1'b0;
        feedback = lane_state[lane][22] ^ lane_state[lane][20] ^ lane_state[lane][15]
                   ^ lane_state[lane][7] ^ lane_state[lane][4] ^ lane_state[lane][1];
        lane_state[lane] = {lane_state[lane][21:0], feedback};
        block_bits[lane][index] = block_bits[lane][index] ^ key;
      end
    end
    for (int position = 0; position < 4; position++) begin
      for (int lane = 1; lane < 4; lane++) begin
        if (block_bits[lane][position] !== block_bits[0][position]) begin
          fail($sformatf("sync bit %0d differs between lane 0 and lane %0d", position, lane));
        end
      end
      rx_sync[position] = block_bits[0][position];
      for (int lane = 0; lane < 4; lane++) begin
        rx_word[position][32*lane +: 32] = block_bits[lane][4 + 32*position +: 32];
      end
    end
    for (int position = 0; position < 4; position++) begin
      check_slot(4 * rx_block + position, rx_word[position], rx_sync[position]);
    end
    rx_block++;
    if (rx_block == 16) begin
      rx_block = 0;
      rx_mtps++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      receiving = 1'b0;
      cycles_since_reset = 0;
      reset_cycles++;
      if (dp_tx_data !== 128'd0 && reset_cycles > 1) begin
        fail("dp_tx_data is not zero in reset");
      end
      if (reset_cycles > 1 && $isunknown({rd_pop, dp_underflow, mtp_count})) begin
        fail("an output is unknown in reset");
      end
    end else begin
      cycles_since_reset++;
      reset_cycles = 0;
      if (dp_underflow) begin
        underflows++;
        last_underflow_cycle = cycle;
        if (strict) begin
          fail("dp_underflow in steady state");
        end
      end
      if (!receiving && dp_tx_data != 128'd0) begin
        receiving = 1'b1;
        rx_block = 0;
        rx_mtps = 0;
        for (int lane = 0; lane < 4; lane++) begin
          lane_bits[lane].delete();
        end
        if (first_latency < 0) begin
          first_latency = cycles_since_reset;
          $display("first PHY word %0d cycles after reset", first_latency);
        end else if (cycles_since_reset != first_latency) begin
          fail($sformatf("first PHY word %0d cycles after reset, before %0d", cycles_since_reset,
                         first_latency));
        end
      end
      if (!receiving && cycles_since_reset > 20) begin
        fail("no PHY output after reset");
        receiving = 1'b1;
      end
      if (receiving) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int index = 0; index < 32; index++) begin
            lane_bits[lane].push_back(dp_tx_data[32*lane + index]);
          end
        end
        if (lane_bits[0].size() >= 132) begin
          take_block();
        end
      end
    end
  end

  // phases
  task automatic apply_reset(input int cycles, input bit scramble);
    rst_n = 1'b0;
    producer_on = 1'b0;
    cfg_scramble_enable = scramble;
    rx_scramble = scramble;
    reset_since_word = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    next_tag = 1;
  endtask

  task automatic steady_window(input int cycles, input string name);
    int words_before;
    int slots_before;
    words_before = received_words;
    slots_before = strict_slots;
    strict = 1'b1;
    repeat (cycles) @(posedge clk);
    strict = 1'b0;
    if (strict_slots - slots_before < cycles / 2) begin
      fail($sformatf("%s: only %0d slots checked", name, strict_slots - slots_before));
    end
    $display("%s: %0d slots checked, %0d words received", name, strict_slots - slots_before,
             received_words - words_before);
  endtask

  int underflows_before;
  int skips_before;

  initial begin
    errors = 0;
    cycle = 0;
    reset_cycles = 0;
    last_underflow_cycle = -1000;
    last_word_cycle = 0;
    next_id = 1;
    next_tag = 1;
    last_id = 0;
    first_latency = -1;
    producer_on = 1'b0;
    skip_request = 1'b0;
    strict = 1'b0;
    rst_n = 1'b0;
    cfg_scramble_enable = 1'b1;
    rx_scramble = 1'b1;
    reset_since_word = 1'b1;
    rd_empty = 1'b1;
    rd_data = '0;
    rd_tag = '0;
    rd_payload = 1'b0;

    // start with scrambling on
    apply_reset(10, 1'b1);
    producer_on = 1'b1;
    repeat (300) @(posedge clk);
    steady_window(3000, "steady, scrambled");

    // producer stalls: underflow, then relock at slot 1
    underflows_before = underflows;
    skips_before = skips;
    producer_on = 1'b0;
    repeat (200) @(posedge clk);
    producer_on = 1'b1;
    repeat (400) @(posedge clk);
    if (underflows == underflows_before) begin
      fail("no underflow event while the producer stalled");
    end
    if (skips == skips_before) begin
      fail("no relock after the stall");
    end
    $display("stall: %0d underflow events, %0d relocks", underflows - underflows_before,
             skips - skips_before);
    steady_window(2000, "steady after stall");

    // a word goes missing: tag mismatch, then relock
    underflows_before = underflows;
    skips_before = skips;
    skip_request = 1'b1;
    repeat (400) @(posedge clk);
    if (underflows == underflows_before) begin
      fail("no underflow event on a tag mismatch");
    end
    if (skips == skips_before) begin
      fail("no relock after a tag mismatch");
    end
    $display("tag mismatch: %0d underflow events, %0d relocks", underflows - underflows_before,
             skips - skips_before);
    steady_window(2000, "steady after tag mismatch");

    // reset in mid-traffic; the crossing reset holds the producer off for a while
    apply_reset(7, 1'b1);
    repeat (20) @(posedge clk);
    producer_on = 1'b1;
    repeat (200) @(posedge clk);
    steady_window(2000, "steady after reset");
    if (mtp_count < 32'(rx_mtps) || mtp_count > 32'(rx_mtps + 1)) begin
      fail($sformatf("mtp_count %0d, receiver counted %0d", mtp_count, rx_mtps));
    end

    // scrambling off, access in the first cycle after reset
    apply_reset(5, 1'b0);
    producer_on = 1'b1;
    repeat (200) @(posedge clk);
    steady_window(2000, "steady, unscrambled");
    if (mtp_count < 32'(rx_mtps) || mtp_count > 32'(rx_mtps + 1)) begin
      fail($sformatf("mtp_count %0d, receiver counted %0d", mtp_count, rx_mtps));
    end

    // A one-cycle reset away from slot 63 must still clear the MTP count, whose clock is gated
    // outside slot 63 and the carry cycle.
    do begin
      @(posedge clk);
    end while (dut.slot_q != 6'd20);
    if (mtp_count == 32'd0) begin
      fail("mtp_count is zero before the one-cycle reset");
    end
    apply_reset(1, 1'b1);
    if (mtp_count !== 32'd0) begin
      fail($sformatf("mtp_count %0d after a one-cycle reset", mtp_count));
    end
    producer_on = 1'b1;
    repeat (200) @(posedge clk);
    steady_window(2000, "steady after a one-cycle reset");
    if (mtp_count < 32'(rx_mtps) || mtp_count > 32'(rx_mtps + 1)) begin
      fail($sformatf("mtp_count %0d, receiver counted %0d", mtp_count, rx_mtps));
    end

    $display("%0d words received, %0d popped, %0d underflow events, %0d relocks",
             received_words, pops, underflows, skips);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
