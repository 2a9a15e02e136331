`timescale 1ns/1ps

// Unit testbench of the RS decoder
//
// Blocks are encoded here from the code's definition (log tables over p(x) = 0x11D, generator roots
// alpha^0..alpha^3) and given symbol errors. A reference decoder in the bench, which tries every first
// error location, gives the expected outcome of each codeword, so a block with three errors in a
// codeword is expected bad or, when it lies within distance two of another codeword, delivered as that
// codeword. Inputs are driven and outputs sampled on the falling edge.
module tb_rs_dec #(
  parameter int RS_PARALLEL = 8
);

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_ENDS = 1;
  localparam int PATTERN_ADJACENT = 2;
  localparam int PATTERN_PARITY = 3;
  localparam int WANT_BAD = 0;
  localparam int WANT_MISCORRECTION = 1;
  localparam int CLASS_ANY = 0;
  localparam int CLASS_NUMERATOR1_ZERO = 1;
  localparam int CLASS_NUMERATOR2_ZERO = 2;
  localparam int CLASS_TRACE = 3;
  localparam int CLASS_SINGULAR_ZERO = 4;
  localparam int CLASS_SINGULAR_INCONSISTENT = 5;
  localparam int CLASS_SINGULAR_SHIFTED = 6;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  logic        clk;
  logic        rst_n;
  logic [63:0] rs_in_data;
  logic        rs_in_valid;
  logic        rs_in_first;
  logic        rs_in_last;
  logic        rs_in_sb_first;
  logic        rs_in_resync;
  logic        rs_in_ready;
  logic [63:0] df_in_data;
  logic [1:0]  df_in_valid;
  logic        df_in_first;
  logic        df_in_last;
  logic        df_in_resync;
  logic        df_in_ready;
  logic        rs_block_done;
  logic [3:0]  rs_block_corrected;
  logic        rs_bad_block;
  logic        rs_cut_block;
  logic        rs_superblock_done;

  rs_dec #(.RS_PARALLEL(RS_PARALLEL)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .rs_in_data        (rs_in_data),
    .rs_in_valid       (rs_in_valid),
    .rs_in_first       (rs_in_first),
    .rs_in_last        (rs_in_last),
    .rs_in_sb_first    (rs_in_sb_first),
    .rs_in_resync      (rs_in_resync),
    .rs_in_ready       (rs_in_ready),
    .df_in_data        (df_in_data),
    .df_in_valid       (df_in_valid),
    .df_in_first       (df_in_first),
    .df_in_last        (df_in_last),
    .df_in_resync      (df_in_resync),
    .df_in_ready       (df_in_ready),
    .rs_block_done     (rs_block_done),
    .rs_block_corrected(rs_block_corrected),
    .rs_bad_block      (rs_bad_block),
    .rs_cut_block      (rs_cut_block),
    .rs_superblock_done(rs_superblock_done)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int cycle;
  int reset_cycle;

  // Failures
  int failures;
  string first_failure;

  function automatic void fail(string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
    if (failures <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, reason);
    end
  endfunction

  // Random numbers, the same in every simulator; the deframer's pattern has its own stream
  logic [31:0] random_state;
  logic [31:0] ready_random_state;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_below(int limit);
    random_state = xorshift(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic int ready_random_below(int limit);
    ready_random_state = xorshift(ready_random_state);
    return int'(ready_random_state % limit);
  endfunction

  // GF(2^8) by log tables
  int gf_exp [510];
  int gf_log [256];

  function automatic void build_field();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 255] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value >= 256) begin
        value = value ^ 'h11D;
      end
    end
    gf_log[0] = 0;
  endfunction

  function automatic int gf_multiply(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gf_divide(int a, int b);
    if (a == 0) begin
      return 0;
    end
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic int gf_alpha(int exponent);
    return gf_exp[((exponent % 255) + 255) % 255];
  endfunction

  // Generator g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), coefficient of x^i in generator[i]
  int generator [5];

  function automatic void build_generator();
    generator[0] = 1;
    for (int i = 1; i < 5; i++) begin
      generator[i] = 0;
    end
    for (int r = 0; r < 4; r++) begin
      for (int i = 4; i > 0; i--) begin
        generator[i] = generator[i-1] ^ gf_multiply(generator[i], gf_alpha(r));
      end
      generator[0] = gf_multiply(generator[0], gf_alpha(r));
    end
  endfunction

  // Codewords in transmission order; position p is the coefficient of x^(254-p)
  int sent [4][255];
  int received [4][255];
  int decoded [4][255];
  int decoded_errors [4];
  logic decoded_ok [4];

  function automatic void encode(int c);
    int parity [4];
    int feedback;
    for (int i = 0; i < 4; i++) begin
      parity[i] = 0;
    end
    for (int p = 0; p < 251; p++) begin
      feedback = sent[c][p] ^ parity[3];
      parity[3] = parity[2] ^ gf_multiply(feedback, generator[3]);
      parity[2] = parity[1] ^ gf_multiply(feedback, generator[2]);
      parity[1] = parity[0] ^ gf_multiply(feedback, generator[1]);
      parity[0] = gf_multiply(feedback, generator[0]);
    end
    for (int i = 0; i < 4; i++) begin
      sent[c][251 + i] = parity[3 - i];
    end
  endfunction

  // S0..S3 of the sent or the received codeword c, by Horner's rule in transmission order
  int syndromes [4];

  function automatic void compute_syndromes(int c, logic use_sent);
    int symbol;
    for (int j = 0; j < 4; j++) begin
      syndromes[j] = 0;
    end
    for (int p = 0; p < 255; p++) begin
      symbol = use_sent ? sent[c][p] : received[c][p];
      for (int j = 0; j < 4; j++) begin
        syndromes[j] = gf_multiply(syndromes[j], gf_alpha(j)) ^ symbol;
      end
    end
  endfunction

  // Bounded-distance reference: every single location, then every first location of a pair,
  // whose partner follows from S2 + (X1 + X2) S1 + X1 X2 S0 = 0
  function automatic void reference_decode(int c);
    int s [4];
    int x1;
    int x2;
    int y1;
    int y2;
    int denominator;
    logic found;
    compute_syndromes(c, 1'b0);
    s = syndromes;
    for (int p = 0; p < 255; p++) begin
      decoded[c][p] = received[c][p];
    end
    decoded_ok[c] = 1'b1;
    decoded_errors[c] = 0;
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
      return;
    end
    found = 1'b0;
    for (int e = 0; e < 255 && !found; e++) begin
      x1 = gf_alpha(e);
      if (s[0] != 0 && s[1] == gf_multiply(s[0], x1) && s[2] == gf_multiply(s[1], x1) && s[3] == gf_multiply(s[2], x1)) begin
        found = 1'b1;
        decoded[c][254 - e] = decoded[c][254 - e] ^ s[0];
        decoded_errors[c] = 1;
      end
    end
    for (int e = 0; e < 255 && !found; e++) begin
      x1 = gf_alpha(e);
      denominator = s[1] ^ gf_multiply(x1, s[0]);
      if (denominator != 0) begin
        x2 = gf_divide(s[2] ^ gf_multiply(x1, s[1]), denominator);
        if (x2 != 0 && x2 != x1) begin
          y2 = gf_divide(denominator, x1 ^ x2);
          y1 = s[0] ^ y2;
          if (y1 != 0 && y2 != 0
              && s[2] == (gf_multiply(y1, gf_multiply(x1, x1)) ^ gf_multiply(y2, gf_multiply(x2, x2)))
              && s[3] == (gf_multiply(y1, gf_multiply(x1, gf_multiply(x1, x1))) ^ gf_multiply(y2, gf_multiply(x2, gf_multiply(x2, x2))))) begin
            found = 1'b1;
            decoded[c][254 - e] = decoded[c][254 - e] ^ y1;
            decoded[c][254 - gf_log[x2]] = decoded[c][254 - gf_log[x2]] ^ y2;
            decoded_errors[c] = 2;
          end
        end
      end
    end
    decoded_ok[c] = found;
  endfunction

  // Which test of the t = 2 algebra rejects an uncorrectable codeword: with D = S1^2 + S0 S2,
  // N1 = S0 S3 + S1 S2 and N2 = S1 S3 + S2^2, two errors need D, N1 and N2 nonzero and a quadratic
  // with roots, one error needs D = N2 = 0 with S0 and S1 nonzero
  function automatic int reject_class(int c);
    int s [4];
    int determinant;
    int numerator1;
    int numerator2;
    compute_syndromes(c, 1'b0);
    s = syndromes;
    determinant = gf_multiply(s[1], s[1]) ^ gf_multiply(s[0], s[2]);
    numerator1 = gf_multiply(s[0], s[3]) ^ gf_multiply(s[1], s[2]);
    numerator2 = gf_multiply(s[1], s[3]) ^ gf_multiply(s[2], s[2]);
    if (determinant != 0) begin
      if (numerator1 == 0) begin
        return CLASS_NUMERATOR1_ZERO;
      end
      if (numerator2 == 0) begin
        return CLASS_NUMERATOR2_ZERO;
      end
      return CLASS_TRACE;
    end
    if (s[0] == 0 || s[1] == 0) begin
      return CLASS_SINGULAR_ZERO;
    end
    return CLASS_SINGULAR_INCONSISTENT;
  endfunction

  // Distinct error positions of one codeword
  int error_position [3];

  function automatic void choose_positions(int count, int pattern);
    logic distinct;
    int start;
    if (pattern == PATTERN_ENDS) begin
      error_position[0] = 0;
      error_position[1] = 250;
      error_position[2] = 127;
    end else if (pattern == PATTERN_ADJACENT) begin
      start = random_below(252);
      for (int i = 0; i < 3; i++) begin
        error_position[i] = start + i;
      end
    end else if (pattern == PATTERN_PARITY) begin
      start = 251 + random_below(3);
      for (int i = 0; i < 3; i++) begin
        error_position[i] = start + i - (start + i > 254 ? 4 : 0);
      end
    end else begin
      for (int i = 0; i < count; i++) begin
        do begin
          error_position[i] = random_below(255);
          distinct = 1'b1;
          for (int k = 0; k < i; k++) begin
            if (error_position[k] == error_position[i]) begin
              distinct = 1'b0;
            end
          end
        end while (!distinct);
      end
    end
  endfunction

  function automatic void add_errors(int c, int count, int pattern);
    for (int p = 0; p < 255; p++) begin
      received[c][p] = sent[c][p];
    end
    choose_positions(count, pattern);
    for (int i = 0; i < count; i++) begin
      received[c][error_position[i]] = received[c][error_position[i]] ^ (1 + random_below(255));
    end
  endfunction

  // Three errors with Z1 + Z2 + Z3 = 0 and Z1 X1 + Z2 X2 + Z3 X3 = 0 for Zi = Yi Xi^shift, so that
  // S0 = S1 = 0 (shift 0) or S1 = S2 = 0 (shift 1)
  function automatic void add_zero_sum_errors(int c, int shift);
    int x [3];
    int y [3];
    for (int p = 0; p < 255; p++) begin
      received[c][p] = sent[c][p];
    end
    choose_positions(3, PATTERN_RANDOM);
    for (int i = 0; i < 3; i++) begin
      x[i] = gf_alpha(254 - error_position[i]);
    end
    y[2] = 1 + random_below(255);
    y[0] = gf_divide(gf_multiply(y[2], x[2] ^ x[1]), x[0] ^ x[1]);
    y[1] = y[2] ^ y[0];
    for (int i = 0; i < 3; i++) begin
      if (shift == 1) begin
        y[i] = gf_divide(y[i], x[i]);
      end
      received[c][error_position[i]] = received[c][error_position[i]] ^ y[i];
    end
  endfunction

  // Stimulus and expectations
  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        sb_first;
    logic        resync;
    logic        gap;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        half;
    logic        first;
    logic        last;
    logic        resync;
  } out_beat_t;

  typedef struct packed {
    logic [3:0] corrected;
    logic       superblock;
  } done_t;

  typedef struct packed {
    logic [3:0][1:0] errors;
    logic [1:0]      pattern;
    logic            want_miscorrection;
    logic [2:0]      reject;
    logic            sb_first;
    logic            resync;
    logic [7:0]      beats;
    logic            stray;
    logic            early_last;
    logic            steady;
  } block_spec_t;

  block_spec_t spec_queue [$];
  beat_t beat_queue [$];
  out_beat_t expect_queue [$];
  done_t done_queue [$];

  int expected_bad;
  int expected_cut;
  int planned_blocks;
  int flushed_blocks;
  int seen_bad;
  int seen_cut;
  int seen_done;
  int seen_superblocks;
  int seen_corrected;
  int planned_corrected;
  int three_error_bad;
  int three_error_miscorrected;
  logic model_lost;
  int model_run;

  // One block: errors[c] symbol errors in codeword c, where three errors give a bad codeword or one
  // within reach of another codeword. beats < 128 cuts the block short, early_last marks its final beat.
  task automatic plan_block(block_spec_t spec);
    int errors [4];
    int symbols [1020];
    int beats;
    logic block_ok;
    logic cut_short;
    logic resync_out;
    logic superblock;
    int corrected;
    int tries;
    logic wanted;
    beat_t beat;
    out_beat_t out_beat;
    done_t done;

    for (int c = 0; c < 4; c++) begin
      errors[c] = int'(spec.errors[c]);
    end
    beats = int'(spec.beats) + 1;
    block_ok = 1'b1;
    corrected = 0;

    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 251; p++) begin
        sent[c][p] = random_below(256);
      end
      encode(c);
      compute_syndromes(c, 1'b1);
      if (syndromes[0] != 0 || syndromes[1] != 0 || syndromes[2] != 0 || syndromes[3] != 0) begin
        fail("bench encoder gives a nonzero syndrome");
      end
      tries = 0;
      do begin
        if (errors[c] == 3 && spec.reject == 3'(CLASS_SINGULAR_ZERO)) begin
          add_zero_sum_errors(c, 0);
        end else if (errors[c] == 3 && spec.reject == 3'(CLASS_SINGULAR_SHIFTED)) begin
          add_zero_sum_errors(c, 1);
        end else begin
          add_errors(c, errors[c], errors[c] == 3 ? PATTERN_RANDOM : int'(spec.pattern));
        end
        reference_decode(c);
        tries++;
        wanted = decoded_ok[c] == spec.want_miscorrection
                 && (decoded_ok[c] || spec.reject == 3'(CLASS_ANY) || spec.reject == 3'(CLASS_SINGULAR_SHIFTED)
                     || reject_class(c) == int'(spec.reject));
      end while (errors[c] == 3 && tries < 20000 && !wanted);
      if (errors[c] == 3 && !wanted) begin
        fail("no three-error pattern of the wanted kind found");
      end
      if (errors[c] < 3) begin
        if (!decoded_ok[c] || decoded_errors[c] != errors[c]) begin
          fail("reference decoder disagrees with the injected errors");
        end
        for (int p = 0; p < 255; p++) begin
          if (decoded[c][p] != sent[c][p]) begin
            fail("reference decoder does not restore the codeword");
          end
        end
      end
      if (errors[c] == 3) begin
        if (decoded_ok[c]) begin
          three_error_miscorrected++;
        end else begin
          three_error_bad++;
        end
      end
      block_ok = block_ok && decoded_ok[c];
      corrected = corrected + decoded_errors[c];
    end

    for (int k = 0; k < 1020; k++) begin
      symbols[k] = received[k % 4][k / 4];
    end

    // Input beats
    for (int w = 0; w < beats; w++) begin
      for (int j = 0; j < 8; j++) begin
        if (8 * w + j < 1020) begin
          beat.data[8*j +: 8] = 8'(symbols[8 * w + j]);
        end else begin
          beat.data[8*j +: 8] = 8'(random_below(256));
        end
      end
      beat.first = w == 0 && !spec.stray;
      beat.last = w == 127 || (spec.early_last && w == beats - 1);
      beat.sb_first = w == 0 && spec.sb_first;
      beat.resync = w == 0 && spec.resync;
      beat.gap = spec.steady && w % 2 == 0 && w != 0;
      beat_queue.push_back(beat);
    end

    // Expected outcome; beats outside a block are dropped without an event
    cut_short = beats < 128 || spec.early_last;
    if (spec.stray) begin
      model_lost = 1'b1;
    end else if (cut_short) begin
      expected_cut++;
      model_lost = 1'b1;
    end else if (!block_ok) begin
      expected_bad++;
      model_lost = 1'b1;
    end else begin
      resync_out = model_lost || spec.resync;
      model_lost = 1'b0;
      superblock = 1'b0;
      if (spec.sb_first) begin
        model_run = 1;
      end else if (resync_out) begin
        model_run = 0;
      end else if (model_run != 0) begin
        model_run++;
        if (model_run == 4) begin
          superblock = 1'b1;
          model_run = 0;
        end
      end
      for (int w = 0; w < 126; w++) begin
        for (int j = 0; j < 8; j++) begin
          out_beat.data[8*j +: 8] = 8'(decoded[(8 * w + j) % 4][(8 * w + j) / 4]);
        end
        out_beat.half = w == 125;
        out_beat.first = w == 0;
        out_beat.last = w == 125;
        out_beat.resync = w == 0 && resync_out;
        expect_queue.push_back(out_beat);
      end
      done.corrected = 4'(corrected);
      done.superblock = superblock;
      done_queue.push_back(done);
      planned_blocks++;
      planned_corrected = planned_corrected + corrected;
    end
  endtask

  task automatic add_block(int errors0, int errors1, int errors2, int errors3, int pattern, int want,
                           logic sb_first, logic resync, int beats, logic early_last, logic steady);
    block_spec_t spec;
    spec.errors[0] = 2'(errors0);
    spec.errors[1] = 2'(errors1);
    spec.errors[2] = 2'(errors2);
    spec.errors[3] = 2'(errors3);
    spec.pattern = 2'(pattern);
    spec.want_miscorrection = want == WANT_MISCORRECTION;
    spec.reject = 3'(CLASS_ANY);
    spec.sb_first = sb_first;
    spec.resync = resync;
    spec.beats = 8'(beats - 1);
    spec.stray = 1'b0;
    spec.early_last = early_last;
    spec.steady = steady;
    spec_queue.push_back(spec);
  endtask

  // A block whose codeword c has three errors that the given test rejects
  task automatic add_rejected(int c, int reject);
    add_block(c == 0 ? 3 : 1, c == 1 ? 3 : 2, c == 2 ? 3 : 0, c == 3 ? 3 : 2, PATTERN_RANDOM, WANT_BAD,
              1'b0, 1'b0, 128, 1'b0, 1'b0);
    spec_queue[spec_queue.size() - 1].reject = 3'(reject);
  endtask

  // Beats that belong to no block
  task automatic add_stray(int beats);
    add_block(0, 0, 0, 0, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, beats, 1'b0, 1'b0);
    spec_queue[spec_queue.size() - 1].stray = 1'b1;
  endtask

  task automatic add_full(int errors0, int errors1, int errors2, int errors3, int pattern, logic sb_first, logic steady);
    add_block(errors0, errors1, errors2, errors3, pattern, WANT_BAD, sb_first, 1'b0, 128, 1'b0, steady);
  endtask

  // Block planner, the only caller of plan_block
  always @(negedge clk) begin
    while (spec_queue.size() != 0) begin
      plan_block(spec_queue.pop_front());
    end
  end

  // Input driver; a beat shown with rs_in_ready high is taken at the next rising edge
  logic steady_check;
  int steady_beats;
  int steady_stalls;
  logic idle_due;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      rs_in_valid = 1'b0;
      idle_due = 1'b0;
    end else if (beat_queue.size() != 0 && !idle_due) begin
      rs_in_valid = 1'b1;
      rs_in_data = beat_queue[0].data;
      rs_in_first = beat_queue[0].first;
      rs_in_last = beat_queue[0].last;
      rs_in_sb_first = beat_queue[0].sb_first;
      rs_in_resync = beat_queue[0].resync;
      if (steady_check) begin
        steady_beats++;
      end
      if (rs_in_ready) begin
        void'(beat_queue.pop_front());
        idle_due = beat_queue.size() != 0 && beat_queue[0].gap;
      end else if (steady_check) begin
        steady_stalls++;
        fail("rs_in_ready low at the steady input rate");
      end
    end else begin
      rs_in_valid = 1'b0;
      idle_due = 1'b0;
    end
  end

  // Latency from a block's last beat to its first search window, and the buffer deadline margin:
  // spare cycles between the release of a buffer and the first beat of the block that takes it next.
  // Both are read from registers; a beat seen in the input register was on the port one cycle earlier.
  int last_beat_cycle;
  int latency;
  int latency_max;
  int release_cycle [2];
  int margin_min;
  logic [1:0] busy_before;

  always @(negedge clk) begin
    if (!rst_n) begin
      last_beat_cycle = -1;
      release_cycle[0] = -1;
      release_cycle[1] = -1;
      busy_before = 2'b00;
    end else begin
      if (u_dut.beat_valid_q && u_dut.beat_last_q && !u_dut.hold_valid && !u_dut.search_busy && !u_dut.readout_busy) begin
        last_beat_cycle = cycle - 1;
      end
      if (u_dut.slot_start && last_beat_cycle >= 0) begin
        latency = cycle + 1 - last_beat_cycle;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        last_beat_cycle = -1;
      end
      for (int m = 0; m < 2; m++) begin
        if (busy_before[m] && !u_dut.macro_busy_q[m]) begin
          release_cycle[m] = cycle;
        end
      end
      busy_before = u_dut.macro_busy_q;
      if (steady_check && u_dut.beat_valid_q && u_dut.beat_first_q && release_cycle[u_dut.beat_macro_q] >= 0) begin
        if (cycle - release_cycle[u_dut.beat_macro_q] - 1 < margin_min) begin
          margin_min = cycle - release_cycle[u_dut.beat_macro_q] - 1;
        end
      end
    end
  end

  // Output monitor and deframer back-pressure
  int ready_mode;
  int ready_hold;
  out_beat_t expected_beat;
  done_t expected_done;

  always @(negedge clk) begin
    if (!rst_n) begin
      df_in_ready = 1'b0;
      if (cycle >= reset_cycle + 3 && (rs_in_ready || df_in_valid != 2'b00 || rs_block_done || rs_bad_block || rs_cut_block)) begin
        fail("output active during reset");
      end
    end else begin
      if ($isunknown({rs_in_ready, df_in_valid, df_in_first, df_in_last, df_in_resync, rs_block_done,
                      rs_block_corrected, rs_bad_block, rs_cut_block, rs_superblock_done})) begin
        fail("control output unknown");
      end
      if (ready_mode == READY_ALWAYS) begin
        df_in_ready = 1'b1;
      end else if (ready_mode == READY_RANDOM) begin
        df_in_ready = ready_random_below(10) < 7;
      end else begin
        if (ready_hold == 0) begin
          ready_hold = 1 + ready_random_below(40);
          df_in_ready = !df_in_ready;
        end
        ready_hold--;
      end
      if (df_in_valid != 2'b00 && df_in_ready) begin
        if (expect_queue.size() == 0) begin
          fail("output beat with none expected");
        end else begin
          expected_beat = expect_queue.pop_front();
          if (df_in_valid !== (expected_beat.half ? 2'b01 : 2'b11)) begin
            fail($sformatf("df_in_valid %b", df_in_valid));
          end
          if (df_in_data[31:0] !== expected_beat.data[31:0] || (!expected_beat.half && df_in_data[63:32] !== expected_beat.data[63:32])) begin
            fail($sformatf("data %h, expected %h", df_in_data, expected_beat.data));
          end
          if (df_in_first !== expected_beat.first || df_in_last !== expected_beat.last) begin
            fail("first or last flag");
          end
          if (df_in_resync !== expected_beat.resync) begin
            fail($sformatf("df_in_resync %b, expected %b", df_in_resync, expected_beat.resync));
          end
        end
      end
      if (rs_block_done) begin
        seen_done++;
        seen_corrected = seen_corrected + int'(rs_block_corrected);
        if (done_queue.size() == 0) begin
          fail("rs_block_done with no block expected");
        end else begin
          expected_done = done_queue.pop_front();
          if (rs_block_corrected !== expected_done.corrected) begin
            fail($sformatf("rs_block_corrected %0d, expected %0d", rs_block_corrected, expected_done.corrected));
          end
          if (rs_superblock_done !== expected_done.superblock) begin
            fail("rs_superblock_done");
          end
        end
      end else if (rs_superblock_done) begin
        fail("rs_superblock_done without rs_block_done");
      end
      if (rs_superblock_done) begin
        seen_superblocks++;
      end
      if (rs_bad_block) begin
        seen_bad++;
      end
      if (rs_cut_block) begin
        seen_cut++;
      end
    end
  end

  // Hold bank overrun would lose a block's syndromes
  always @(negedge clk) begin
    if (rst_n && u_dut.beat_valid_q && u_dut.beat_last_q && u_dut.hold_valid) begin
      fail("syndrome hold bank still occupied at a block end");
    end
  end

  task automatic wait_drained(string phase);
    int limit;
    limit = cycle + 20000;
    while ((spec_queue.size() != 0 || beat_queue.size() != 0 || expect_queue.size() != 0 || done_queue.size() != 0
            || seen_bad != expected_bad || seen_cut != expected_cut) && cycle < limit) begin
      @(negedge clk);
    end
    if (cycle >= limit) begin
      fail({"phase ", phase, " did not drain"});
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    failures = 0;
    random_state = 32'h2545F491 ^ 32'(RS_PARALLEL);
    ready_random_state = 32'h9E3779B9;
    cycle = 0;
    reset_cycle = 0;
    ready_mode = READY_ALWAYS;
    ready_hold = 0;
    steady_check = 1'b0;
    steady_beats = 0;
    steady_stalls = 0;
    expected_bad = 0;
    expected_cut = 0;
    planned_blocks = 0;
    flushed_blocks = 0;
    seen_bad = 0;
    seen_cut = 0;
    seen_done = 0;
    seen_superblocks = 0;
    seen_corrected = 0;
    planned_corrected = 0;
    three_error_bad = 0;
    three_error_miscorrected = 0;
    model_lost = 1'b0;
    model_run = 0;
    latency_max = 0;
    margin_min = 1000;
    rs_in_valid = 1'b0;
    rs_in_data = 64'h0;
    rs_in_first = 1'b0;
    rs_in_last = 1'b0;
    rs_in_sb_first = 1'b0;
    rs_in_resync = 1'b0;
    df_in_ready = 1'b0;
    build_field();
    build_generator();
    $display("RS_PARALLEL %0d", RS_PARALLEL);

    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Steady input rate: two beats in every three cycles, a block every 191 cycles
    steady_check = 1'b1;
    add_full(0, 0, 0, 0, PATTERN_RANDOM, 1'b1, 1'b1);
    add_full(1, 1, 1, 1, PATTERN_RANDOM, 1'b0, 1'b1);
    add_full(2, 2, 2, 2, PATTERN_RANDOM, 1'b0, 1'b1);
    add_full(2, 2, 2, 2, PATTERN_ENDS, 1'b0, 1'b1);
    add_full(2, 2, 2, 2, PATTERN_ADJACENT, 1'b1, 1'b1);
    add_full(2, 2, 2, 2, PATTERN_PARITY, 1'b0, 1'b1);
    add_full(0, 1, 2, 1, PATTERN_RANDOM, 1'b0, 1'b1);
    add_full(2, 0, 0, 2, PATTERN_ADJACENT, 1'b0, 1'b1);
    for (int b = 0; b < 4; b++) begin
      add_full(2, 2, 2, 2, PATTERN_RANDOM, b == 0, 1'b1);
    end
    add_block(3, 0, 0, 0, PATTERN_RANDOM, WANT_BAD, 1'b1, 1'b0, 128, 1'b0, 1'b1);
    add_full(2, 2, 2, 2, PATTERN_RANDOM, 1'b0, 1'b1);
    add_block(0, 3, 2, 1, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, 128, 1'b0, 1'b1);
    add_block(1, 0, 2, 3, PATTERN_RANDOM, WANT_MISCORRECTION, 1'b0, 1'b0, 128, 1'b0, 1'b1);
    for (int b = 0; b < 4; b++) begin
      add_full(2, 2, 2, 2, PATTERN_ADJACENT, b == 0, 1'b1);
    end
    wait_drained("steady");
    steady_check = 1'b0;
    if (steady_beats == 0) begin
      fail("no beats at the steady rate");
    end

    // A beat every cycle, deframer back-pressure, cut blocks and resync
    ready_mode = READY_RANDOM;
    for (int b = 0; b < 4; b++) begin
      add_full(random_below(3), random_below(3), random_below(3), random_below(3), PATTERN_RANDOM, b == 0, 1'b0);
    end
    add_block(2, 2, 2, 2, PATTERN_RANDOM, WANT_BAD, 1'b1, 1'b0, 40, 1'b0, 1'b0);
    add_block(1, 2, 0, 2, PATTERN_RANDOM, WANT_BAD, 1'b1, 1'b1, 128, 1'b0, 1'b0);
    add_full(2, 2, 2, 2, PATTERN_RANDOM, 1'b0, 1'b0);
    add_block(2, 1, 2, 0, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, 127, 1'b0, 1'b0);
    add_full(2, 2, 2, 2, PATTERN_ENDS, 1'b1, 1'b0);
    add_block(2, 2, 2, 2, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, 60, 1'b1, 1'b0);
    add_stray(5);
    add_full(1, 1, 1, 1, PATTERN_RANDOM, 1'b0, 1'b0);
    add_block(0, 0, 0, 0, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, 1, 1'b1, 1'b0);
    add_full(2, 0, 1, 2, PATTERN_RANDOM, 1'b0, 1'b0);
    add_block(0, 0, 0, 0, PATTERN_RANDOM, WANT_BAD, 1'b1, 1'b1, 128, 1'b0, 1'b0);
    add_block(2, 3, 2, 2, PATTERN_RANDOM, WANT_BAD, 1'b0, 1'b0, 128, 1'b0, 1'b0);
    add_full(2, 2, 2, 2, PATTERN_PARITY, 1'b0, 1'b0);
    for (int reject = CLASS_NUMERATOR1_ZERO; reject <= CLASS_SINGULAR_SHIFTED; reject++) begin
      add_rejected(reject % 4, reject);
    end
    add_full(1, 2, 1, 2, PATTERN_RANDOM, 1'b1, 1'b0);
    wait_drained("burst");

    // Long deframer stalls with the input at full speed
    ready_mode = READY_HELD;
    for (int b = 0; b < 6; b++) begin
      add_full(random_below(3), random_below(3), random_below(3), random_below(3), PATTERN_RANDOM, b % 4 == 0, 1'b0);
    end
    wait_drained("stall");

    // Reset in mid-traffic, then a block in the first cycle after it
    ready_mode = READY_ALWAYS;
    for (int b = 0; b < 3; b++) begin
      add_full(2, 2, 2, 2, PATTERN_RANDOM, b == 0, 1'b0);
    end
    @(negedge clk);
    while (spec_queue.size() != 0 || expect_queue.size() > 126 + 60) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    reset_cycle = cycle;
    flushed_blocks = flushed_blocks + done_queue.size();
    if (flushed_blocks == 0 || expect_queue.size() % 126 == 0) begin
      fail("reset did not land in the middle of a block's read-out");
    end
    beat_queue.delete();
    expect_queue.delete();
    done_queue.delete();
    model_lost = 1'b0;
    model_run = 0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    for (int b = 0; b < 3; b++) begin
      add_full(2, 2, 2, 2, PATTERN_RANDOM, b == 0, 1'b0);
    end
    wait_drained("reset");

    // A one-cycle reset while the decoder is idle must clear the error table's valid bits and the
    // searched count, whose clock is gated outside the check cycle and the search windows.
    if (u_dut.u_search.entry_valid == 8'h00 || u_dut.u_search.searched_symbols == 11'd0) begin
      fail("error table already clear before the one-cycle reset");
    end
    rst_n = 1'b0;
    reset_cycle = cycle;
    model_lost = 1'b0;
    model_run = 0;
    @(negedge clk);
    rst_n = 1'b1;
    if (u_dut.u_search.entry_valid !== 8'h00 || u_dut.u_search.searched_symbols !== 11'd0) begin
      fail("error table not cleared by a one-cycle reset");
    end
    for (int b = 0; b < 2; b++) begin
      add_full(2, 2, 2, 2, PATTERN_RANDOM, b == 0, 1'b0);
    end
    wait_drained("one-cycle reset");

    // Results
    if (seen_done + flushed_blocks != planned_blocks) begin
      fail($sformatf("%0d blocks delivered, %0d expected", seen_done, planned_blocks - flushed_blocks));
    end
    if (seen_bad != expected_bad) begin
      fail($sformatf("%0d bad blocks, %0d expected", seen_bad, expected_bad));
    end
    if (seen_cut != expected_cut) begin
      fail($sformatf("%0d cut blocks, %0d expected", seen_cut, expected_cut));
    end
    if (latency_max == 0 || latency_max + (1020 + RS_PARALLEL - 1) / RS_PARALLEL > 191) begin
      fail($sformatf("latency %0d breaks the bound L + ceil(1020/P) <= 191", latency_max));
    end
    if (three_error_bad == 0) begin
      fail("no uncorrectable codeword was sent");
    end
    $display("blocks delivered %0d, bad %0d, cut %0d, superblocks %0d, symbols corrected %0d",
             seen_done, seen_bad, seen_cut, seen_superblocks, seen_corrected);
    $display("three-error codewords: %0d detected, %0d within reach of another codeword",
             three_error_bad, three_error_miscorrected);
    $display("steady rate: %0d beats, %0d stalls", steady_beats, steady_stalls);
    $display("blocks dropped by the reset: %0d", flushed_blocks);
    $display("latency L %0d cycles, L + ceil(1020/P) = %0d, buffer margin at the steady rate %0d cycles",
             latency_max, latency_max + (1020 + RS_PARALLEL - 1) / RS_PARALLEL, margin_min);
    if (failures == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("TEST FAIL %s", first_failure);
      $fatal(1, "%0d failures", failures);
    end
  end

  initial begin
    while (cycle < WATCHDOG_CYCLES) begin
      @(negedge clk);
    end
    if (failures == 0) begin
      $display("TEST FAIL watchdog");
    end else begin
      $display("TEST FAIL %s", first_failure);
    end
    $fatal(1, "watchdog");
  end

endmodule
