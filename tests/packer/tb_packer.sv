// Packer unit test: models of the prefetch queue, the SDP buffer and the DP crossing around the packer,
// and a sink that takes one word per slot as the encoder would, checks the slot allocation of every MTP
// and parses the stream's LINE, MSA, SDP and pixel units against what the models supplied.
`timescale 1ns/1ps

module tb_packer;

  localparam int WATCHDOG_NS = 1000000;
  localparam int QUEUE_ENTRIES = 4;
  localparam int CROSSING_ENTRIES = 16;
  localparam int LINES_PER_FRAME = 6;

  logic         clk;
  logic         dp_clk;
  logic         rst_n;
  logic [119:0] pq_data;
  logic [2:0]   pq_flags;
  logic         pq_valid;
  logic         pq_pop;
  logic [5:0]   sdp_count;
  logic         sdp_rd_req;
  logic         sdp_rd_grant;
  logic [31:0]  sdp_rd_data;
  logic         sdp_rd_valid;
  logic         sdp_flush;
  logic         cfg_stream_enable;
  logic [15:0]  cfg_h_active;
  logic [15:0]  meas_h_total;
  logic [15:0]  meas_h_active;
  logic [15:0]  meas_h_sync;
  logic [15:0]  meas_v_total;
  logic [15:0]  meas_v_active;
  logic [15:0]  meas_v_sync;
  logic         alloc_load;
  logic [5:0]   alloc_start;
  logic [5:0]   alloc_end;
  logic [5:0]   alloc_x;
  logic [7:0]   alloc_y;
  logic         alloc_now;
  logic         dp_wr_valid;
  logic [127:0] dp_wr_data;
  logic [5:0]   dp_wr_tag;
  logic         dp_wr_payload;
  logic [4:0]   dp_free;
  logic         dp_blocked;
  logic         alloc_applied;
  logic         line_discarded;

  packer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pq_data          (pq_data),
    .pq_flags         (pq_flags),
    .pq_valid         (pq_valid),
    .pq_pop           (pq_pop),
    .sdp_count        (sdp_count),
    .sdp_rd_req       (sdp_rd_req),
    .sdp_rd_grant     (sdp_rd_grant),
    .sdp_rd_data      (sdp_rd_data),
    .sdp_rd_valid     (sdp_rd_valid),
    .sdp_flush        (sdp_flush),
    .cfg_stream_enable(cfg_stream_enable),
    .cfg_h_active     (cfg_h_active),
    .meas_h_total     (meas_h_total),
    .meas_h_active    (meas_h_active),
    .meas_h_sync      (meas_h_sync),
    .meas_v_total     (meas_v_total),
    .meas_v_active    (meas_v_active),
    .meas_v_sync      (meas_v_sync),
    .alloc_load       (alloc_load),
    .alloc_start      (alloc_start),
    .alloc_end        (alloc_end),
    .alloc_x          (alloc_x),
    .alloc_y          (alloc_y),
    .alloc_now        (alloc_now),
    .dp_wr_valid      (dp_wr_valid),
    .dp_wr_data       (dp_wr_data),
    .dp_wr_tag        (dp_wr_tag),
    .dp_wr_payload    (dp_wr_payload),
    .dp_free          (dp_free),
    .dp_blocked       (dp_blocked),
    .alloc_applied    (alloc_applied),
    .line_discarded   (line_discarded)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    dp_clk = 1'b0;
    #0.3;
    forever #0.8 dp_clk = ~dp_clk;
  end

  // failures
  int errors;
  int cycle;
  int reset_cycles;

  task automatic fail(input string message);
    errors++;
    $display("ERROR in cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("TEST FAIL too many errors");
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // reference lines and the prefetch queue model

  typedef struct {
    bit frame_start;
    int index;
    int base;
    int length;
    bit abort;
    bit stop_seen;
  } line_t;

  typedef struct {
    logic [119:0] data;
    logic [2:0]   flags;
    int           line;
  } pq_entry_t;

  line_t        lines[$];
  logic [119:0] group_store[$];
  pq_entry_t    source[$];
  pq_entry_t    queue[$];
  int           line_in_frame;
  int           current_line;
  bit           supply_on;
  int           supply_gap_percent;
  int           short_percent;
  int           long_percent;
  bit           force_frame_start;
  int           pops_while_stopped;

  task automatic new_line(input int groups_in_line);
    line_t line;
    int    kind;
    line.frame_start = force_frame_start || (line_in_frame == LINES_PER_FRAME - 1) || (lines.size() == 0);
    force_frame_start = 1'b0;
    line_in_frame = line.frame_start ? 0 : line_in_frame + 1;
    line.index = line_in_frame;
    line.base = group_store.size();
    line.length = groups_in_line;
    line.abort = 1'b0;
    line.stop_seen = 1'b0;
    kind = $urandom_range(99);
    if (kind < short_percent) begin
      line.length = $urandom_range(groups_in_line - 1, 1);
      line.abort = $urandom_range(1);
    end else if (kind < short_percent + long_percent) begin
      line.length = groups_in_line + $urandom_range(12, 1);
    end
    for (int index = 0; index < line.length; index++) begin
      pq_entry_t entry;
      entry.data = {$urandom, $urandom, $urandom, 24'($urandom)};
      entry.flags = {1'b0, line.frame_start && index == 0, index == 0};
      entry.line = lines.size();
      group_store.push_back(entry.data);
      source.push_back(entry);
    end
    // an aborted line may be followed by groups that belong to no line
    if (line.abort) begin
      pq_entry_t entry;
      entry.data = 120'd0;
      entry.flags = 3'b100;
      entry.line = lines.size();
      source.push_back(entry);
      for (int orphan = $urandom_range(3); orphan > 0; orphan--) begin
        entry.data = {$urandom, $urandom, $urandom, 24'($urandom)};
        entry.flags = 3'b000;
        source.push_back(entry);
      end
    end
    lines.push_back(line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // stop tracking: a line or packet may be cut or dropped only around a stop

  bit   slots_now;
  int   next_line;
  bit   stop_now;
  logic [3:0] stop_history;
  bit   stop_recent;
  int   sdp_drop_allowed;
  int   stopped_run;
  int   running_run;

  // ---------------------------------------------------------------------------------------------
  // SDP buffer model

  typedef struct {
    logic [31:0] word [8];
  } packet_t;

  packet_t stored[$];
  packet_t delivered[$];
  int      sdp_word_index;
  bit      grant_allow;
  int      sdp_arrival_percent;
  logic [5:0] sdp_count_delayed [2];

  // The buffer grants without looking at its own count, and its count drops three cycles after the
  // last grant of a packet, the latest that the packer allows.
  assign sdp_rd_grant = sdp_rd_req && grant_allow;

  // ---------------------------------------------------------------------------------------------
  // DP crossing model

  typedef struct {
    logic [127:0] data;
    logic [5:0]   tag;
    logic         payload;
    int           epoch;
    int           mtp_in_epoch;
    bit           saturated;
    int           generation;
  } crossing_entry_t;

  crossing_entry_t crossing[$];
  int write_count;
  int read_count;
  int read_sync1;
  int read_sync2;
  int generation;
  int crossing_writes;

  // allocation bookkeeping
  typedef struct {
    int start;
    int last;
    int x;
    int y;
  } allocation_t;

  allocation_t allocations[$];
  int  epoch;
  int  mtp_in_epoch;
  int  switch_pending;
  int  boundary_pending;
  int  now_pending;
  int  tag1_writes;
  int  tag1_at_load;
  bit  saturated;
  int  applied_events;
  int  discarded_events;

  function automatic bit has_slots_of(input int id);
    if (id < 0) begin
      return 1'b0;
    end
    return (allocations[id].start != 0) && (allocations[id].start <= allocations[id].last);
  endfunction

  // eligible slots of MTP k of an allocation: first N of the range, N = X + carry
  function automatic int eligible_count(input int id, input int mtp);
    int size;
    int count;
    if (!has_slots_of(id)) begin
      return 0;
    end
    size = allocations[id].last - allocations[id].start + 1;
    count = allocations[id].x + ((mtp + 1) * allocations[id].y) / 256 - (mtp * allocations[id].y) / 256;
    return (count < size) ? count : size;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // core clock side: models and write monitor

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      reset_cycles = 0;
    end

    // stop state seen by the models
    stop_now = !cfg_stream_enable || dp_blocked || !rst_n || !slots_now;
    stop_history = {stop_history[2:0], stop_now};
    stop_recent = stop_now || (stop_history != 4'd0);
    if (stop_recent) begin
      sdp_drop_allowed = delivered.size();
      if (current_line >= 0) begin
        lines[current_line].stop_seen = 1'b1;
      end
    end

    // a blocked crossing or a reset also loses the words in flight
    if ((dp_blocked || !rst_n) && current_line >= 0) begin
      for (int line = next_line; line <= current_line; line++) begin
        lines[line].stop_seen = 1'b1;
      end
    end
    stopped_run = (stop_now && rst_n) ? stopped_run + 1 : 0;
    running_run = stop_now ? 0 : running_run + 1;

    if (!rst_n) begin
      reset_cycles++;
      if (cycle > 2 && (pq_pop || sdp_rd_req)) begin
        fail("pq_pop or sdp_rd_req in reset");
      end
      if (reset_cycles > 1 && dp_wr_valid) begin
        fail("dp_wr_valid in reset");
      end
      if (reset_cycles > 1 && $isunknown({pq_pop, sdp_rd_req, sdp_flush, dp_wr_valid, dp_wr_payload,
                                           dp_wr_tag, dp_wr_data, alloc_applied, line_discarded})) begin
        fail("an output is unknown in reset");
      end
      foreach (queue[index]) begin
        lines[queue[index].line].stop_seen = 1'b1;
      end
      foreach (source[index]) begin
        lines[source[index].line].stop_seen = 1'b1;
      end
      queue.delete();
      source.delete();
      stored.delete();
      sdp_word_index = 0;
      force_frame_start = 1'b1;
      current_line = -1;
      epoch = -1;
      switch_pending = -1;
      boundary_pending = -1;
      now_pending = -1;
      slots_now = 1'b0;
    end else begin

      // prefetch queue pops
      if (pq_pop) begin
        if (queue.size() == 0) begin
          fail("pq_pop while the prefetch queue is empty");
        end else begin
          pq_entry_t entry;
          entry = queue.pop_front();
          if (entry.flags == 3'b001 || entry.flags == 3'b011) begin
            current_line = entry.line;
            lines[current_line].stop_seen = lines[current_line].stop_seen || stop_recent;
          end
          if (stop_recent) begin
            lines[entry.line].stop_seen = 1'b1;
            pops_while_stopped++;
          end
        end
      end
      // a reload in mode now starts the stream a few cycles before the bench sees it
      if (stopped_run >= 4 && now_pending < 0 && pq_valid && !pq_pop) begin
        fail("prefetch queue not drained while the stream is stopped");
      end
      if (stopped_run >= 4 && now_pending < 0 && !sdp_flush) begin
        fail("sdp_flush low while the stream is stopped");
      end
      if (running_run >= 4 && sdp_flush) begin
        fail("sdp_flush high while the stream runs");
      end

      // prefetch queue supply
      if (queue.size() < QUEUE_ENTRIES && supply_on && $urandom_range(99) >= supply_gap_percent) begin
        if (source.size() == 0) begin
          new_line(int'(cfg_h_active[15:2]));
        end
        queue.push_back(source.pop_front());
      end

      // SDP buffer: grants, arrivals and flush
      if (sdp_rd_req && sdp_rd_grant && stored.size() == 0) begin
        fail("SDP read granted with no packet stored");
        sdp_rd_valid <= 1'b0;
      end else if (sdp_rd_req && sdp_rd_grant) begin
        sdp_rd_valid <= 1'b1;
        sdp_rd_data <= stored[0].word[sdp_word_index];
        sdp_word_index++;
        if (sdp_word_index == 8) begin
          delivered.push_back(stored.pop_front());
          sdp_word_index = 0;
        end
      end else begin
        sdp_rd_valid <= 1'b0;
        sdp_rd_data <= 32'd0;
      end
      if (sdp_flush) begin
        stored.delete();
        sdp_word_index = 0;
      end else if (stored.size() < 32 && $urandom_range(999) < sdp_arrival_percent * 10) begin
        packet_t packet;
        for (int index = 0; index < 8; index++) begin
          packet.word[index] = $urandom;
        end
        stored.push_back(packet);
      end

      // allocation events
      if (alloc_applied) begin
        applied_events++;
        if (boundary_pending < 0) begin
          fail("alloc_applied without a pending allocation");
        end else begin
          if (tag1_writes - tag1_at_load > 1) begin
            fail($sformatf("allocation applied %0d MTPs after its load", tag1_writes - tag1_at_load));
          end
          switch_pending = boundary_pending;
          slots_now = has_slots_of(boundary_pending);
          boundary_pending = -1;
        end
        if (dp_wr_valid && dp_wr_tag != 6'd63) begin
          fail($sformatf("alloc_applied while slot %0d is written", dp_wr_tag));
        end
      end
      if (line_discarded) begin
        discarded_events++;
      end

      // writes into the crossing
      if (dp_wr_valid) begin
        crossing_entry_t entry;
        if (dp_wr_tag == 6'd1) begin
          tag1_writes++;
          if (switch_pending >= 0) begin
            epoch = switch_pending;
            switch_pending = -1;
            mtp_in_epoch = 0;
          end else if (now_pending >= 0) begin
            epoch = now_pending;
            now_pending = -1;
            mtp_in_epoch = 0;
            slots_now = has_slots_of(epoch);
          end else begin
            mtp_in_epoch++;
          end
        end
        if (crossing.size() >= CROSSING_ENTRIES) begin
          fail("DP crossing overflow");
        end
        entry.data = dp_wr_data;
        entry.tag = dp_wr_tag;
        entry.payload = dp_wr_payload;
        entry.epoch = epoch;
        entry.mtp_in_epoch = mtp_in_epoch;
        entry.saturated = saturated;
        entry.generation = generation;
        crossing.push_back(entry);
        write_count++;
        crossing_writes++;
      end
    end

    // crossing reset: cleared while blocked or in reset
    if (dp_blocked || !rst_n) begin
      if (crossing.size() != 0 || write_count != 0) begin
        generation++;
      end
      crossing.delete();
      write_count = 0;
      read_count = 0;
      read_sync1 <= 0;
      read_sync2 <= 0;
      dp_free <= 5'd0;
    end else begin
      read_sync1 <= read_count;
      read_sync2 <= read_sync1;
      dp_free <= 5'(CROSSING_ENTRIES - (write_count - read_sync2));
    end

    // prefetch queue and SDP count outputs
    grant_allow <= ($urandom_range(3) != 0);
    sdp_count_delayed[0] <= 6'(stored.size());
    sdp_count_delayed[1] <= sdp_count_delayed[0];
    sdp_count <= sdp_count_delayed[1];
    if (queue.size() != 0) begin
      pq_valid <= 1'b1;
      pq_data <= queue[0].data;
      pq_flags <= queue[0].flags;
    end else begin
      pq_valid <= 1'b0;
      pq_data <= 120'd0;
      pq_flags <= 3'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // sink on dp_clk: one word per stream slot, 63 of every 66 cycles, as the encoder draws them

  typedef enum {
    UNIT_HEADER,
    UNIT_LINE,
    UNIT_SDP
  } unit_state_t;

  int           dp_cycle;
  int           sink_slot;
  int           sink_generation;
  int           expect_tag;
  bit           rate_check;
  int           sink_underflows;
  int           sink_words;
  int           mtp_epoch;
  int           mtp_index;
  int           mtp_words;
  int           mtp_payload;
  bit           mtp_saturated;
  int           mtps_checked;
  int           mtps_saturated;
  longint       payload_total;
  longint       eligible_total;
  unit_state_t  unit_state;
  bit           msa_pending;
  int           unit_words_left;
  logic [127:0] unit_word[$];
  int           line_frame;
  int           line_groups;
  int           line_index;
  int           next_packet;
  int           lines_checked;
  int           lines_cut;
  int           lines_skipped;
  int           packets_checked;
  int           packets_skipped;
  int           msa_checked;
  int           group_allowed [2];
  int           new_length_lines;
  int           sdp_run;
  int           longest_sdp_run;
  int           group_base_at_change;
  int           empty_line_units;

  function automatic logic [119:0] received_group(input int group);
    logic [119:0] value;
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      int position;
      position = 120 * group + bit_index;
      value[bit_index] = unit_word[position / 128][position % 128];
    end
    return value;
  endfunction

  task automatic finish_line();
    int candidate;
    int expected_real;
    int first_difference;
    logic [119:0] group;
    bit found;
    // padding after the last group
    for (int position = 120 * line_groups; position < 128 * unit_word.size(); position++) begin
      if (unit_word[position / 128][position % 128] !== 1'b0) begin
        fail("line padding is not zero");
        break;
      end
    end
    found = 1'b0;
    candidate = next_line;
    while (candidate < lines.size() && !found) begin
      logic [119:0] first_group;
      first_group = (line_groups > 0) ? received_group(0) : 120'd0;
      if (lines[candidate].frame_start == line_frame[0] && lines[candidate].index == line_index
          && (line_groups == 0 || first_group == group_store[lines[candidate].base]
              || (first_group == 120'd0 && lines[candidate].stop_seen))) begin
        found = 1'b1;
      end else begin
        if (!lines[candidate].stop_seen) begin
          fail($sformatf("line %0d (frame start %0d, index %0d) is missing", candidate,
                         lines[candidate].frame_start, lines[candidate].index));
        end
        lines_skipped++;
        candidate++;
      end
    end
    if (!found) begin
      fail($sformatf("LINE unit (frame start %0d, index %0d) matches no line", line_frame, line_index));
      return;
    end
    next_line = candidate + 1;
    expected_real = (lines[candidate].length < line_groups) ? lines[candidate].length : line_groups;
    first_difference = expected_real;
    for (int index = 0; index < expected_real; index++) begin
      if (received_group(index) != group_store[lines[candidate].base + index]) begin
        first_difference = index;
        break;
      end
    end
    for (int index = first_difference; index < line_groups; index++) begin
      group = received_group(index);
      if (group != 120'd0) begin
        fail($sformatf("line %0d group %0d of %0d is %h, expected %h", candidate, index, line_groups, group,
                       (index < expected_real) ? group_store[lines[candidate].base + index] : 120'd0));
        break;
      end
    end
    if (first_difference < expected_real) begin
      lines_cut++;
      if (!lines[candidate].stop_seen) begin
        fail($sformatf("line %0d cut after %0d of %0d groups without a stop", candidate,
                       first_difference, expected_real));
      end
    end
    lines_checked++;
    if (line_groups == group_allowed[1] && lines[candidate].base > group_base_at_change) begin
      new_length_lines++;
    end
  endtask

  task automatic finish_packet();
    int candidate;
    bit found;
    found = 1'b0;
    candidate = next_packet;
    while (candidate < delivered.size() && !found) begin
      logic [255:0] expected;
      for (int index = 0; index < 8; index++) begin
        expected[32*index +: 32] = delivered[candidate].word[index];
      end
      if ({unit_word[1], unit_word[0]} == expected) begin
        found = 1'b1;
      end else begin
        if (candidate >= sdp_drop_allowed) begin
          fail($sformatf("SDP %0d is missing or wrong", candidate));
        end
        packets_skipped++;
        candidate++;
      end
    end
    if (!found) begin
      fail("SDP unit matches no packet read from the buffer");
      return;
    end
    next_packet = candidate + 1;
    packets_checked++;
  endtask

  task automatic take_payload(input logic [127:0] word, input bit word_saturated);
    case (unit_state)
      UNIT_HEADER: begin
        case (word[7:0])
          8'h4D: begin
            if (word !== {16'd0, meas_v_sync, meas_v_active, meas_v_total, meas_h_sync, meas_h_active,
                          meas_h_total, 8'd0, 8'h4D}) begin
              fail($sformatf("MSA word %h", word));
            end
            if (msa_pending) begin
              fail("two MSA words in a row");
            end
            msa_pending = 1'b1;
            msa_checked++;
          end
          8'h4C: begin
            if (word[127:48] != 80'd0 || word[15:9] != 7'd0) begin
              fail($sformatf("LINE word %h has bits set outside its fields", word));
            end
            line_frame = word[8];
            line_groups = word[31:16];
            line_index = word[47:32];
            if (line_groups == 0) begin
              empty_line_units++;
            end
            if (line_frame[0] != msa_pending) begin
              fail($sformatf("LINE with frame start %0d after MSA %0d", line_frame, msa_pending));
            end
            if (line_groups != group_allowed[0] && line_groups != group_allowed[1]) begin
              fail($sformatf("LINE with %0d groups", line_groups));
            end
            msa_pending = 1'b0;
            sdp_run = 0;
            unit_word.delete();
            unit_words_left = (120 * line_groups + 127) / 128;
            if (unit_words_left == 0) begin
              finish_line();
            end else begin
              unit_state = UNIT_LINE;
            end
          end
          8'h53: begin
            if (word !== {112'd0, 8'd2, 8'h53}) begin
              fail($sformatf("SDP word %h", word));
            end
            if (msa_pending) begin
              fail("SDP between MSA and LINE");
            end
            // at most 4 packets in a row while a line start waits, plus one that started while
            // groups after an abort were still being dropped
            sdp_run++;
            if (word_saturated && sdp_run > 5) begin
              fail($sformatf("%0d SDPs in a row while lines wait", sdp_run));
            end
            longest_sdp_run = (sdp_run > longest_sdp_run) ? sdp_run : longest_sdp_run;
            unit_word.delete();
            unit_words_left = 2;
            unit_state = UNIT_SDP;
          end
          default: begin
            fail($sformatf("unknown unit word %h", word));
          end
        endcase
      end
      UNIT_LINE: begin
        unit_word.push_back(word);
        unit_words_left--;
        if (unit_words_left == 0) begin
          finish_line();
          unit_state = UNIT_HEADER;
        end
      end
      UNIT_SDP: begin
        unit_word.push_back(word);
        unit_words_left--;
        if (unit_words_left == 0) begin
          finish_packet();
          unit_state = UNIT_HEADER;
        end
      end
      default: unit_state = UNIT_HEADER;
    endcase
  endtask

  task automatic finish_mtp();
    int count;
    if (mtp_words == 63) begin
      count = eligible_count(mtp_epoch, mtp_index);
      mtps_checked++;
      payload_total += mtp_payload;
      eligible_total += count;
      if (mtp_saturated) begin
        mtps_saturated++;
        if (mtp_payload != count) begin
          fail($sformatf("MTP %0d of allocation %0d carries %0d payload words, expected %0d",
                         mtp_index, mtp_epoch, mtp_payload, count));
        end
      end
    end
    mtp_words = 0;
    mtp_payload = 0;
  endtask

  task automatic take_slot(input crossing_entry_t entry);
    int first;
    int last;
    if (entry.generation != sink_generation) begin
      sink_generation = entry.generation;
      expect_tag = 1;
      unit_state = UNIT_HEADER;
      msa_pending = 1'b0;
      mtp_words = 0;
      mtp_payload = 0;
    end
    if (int'(entry.tag) != expect_tag) begin
      fail($sformatf("slot word tagged %0d, expected %0d", entry.tag, expect_tag));
    end
    expect_tag = (entry.tag == 6'd63) ? 1 : int'(entry.tag) + 1;
    if (entry.tag == 6'd1) begin
      finish_mtp();
      mtp_epoch = entry.epoch;
      mtp_index = entry.mtp_in_epoch;
      mtp_saturated = 1'b1;
    end else if (entry.epoch != mtp_epoch || entry.mtp_in_epoch != mtp_index) begin
      fail("allocation changed inside an MTP");
    end
    mtp_words++;
    mtp_saturated = mtp_saturated && entry.saturated;
    if (!entry.payload) begin
      if (entry.data != 128'd0) begin
        fail($sformatf("stuff or idle word in slot %0d is not zero", entry.tag));
      end
    end else begin
      mtp_payload++;
      first = (mtp_epoch >= 0) ? allocations[mtp_epoch].start : 0;
      last = first + eligible_count(mtp_epoch, mtp_index) - 1;
      if (int'(entry.tag) < first || int'(entry.tag) > last) begin
        fail($sformatf("payload in slot %0d, eligible %0d to %0d (allocation %0d, MTP %0d)",
                       entry.tag, first, last, mtp_epoch, mtp_index));
      end
      take_payload(entry.data, entry.saturated);
    end
  endtask

  always @(posedge dp_clk) begin
    dp_cycle++;
    if (dp_cycle % 33 != 32) begin
      if (sink_slot != 0) begin
        if (crossing.size() == 0) begin
          sink_underflows++;
          if (rate_check) begin
            fail("sink found the crossing empty in steady state");
          end
        end else begin
          take_slot(crossing.pop_front());
          read_count++;
          sink_words++;
        end
      end
      sink_slot = (sink_slot + 1) % 64;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // stimulus

  task automatic load_allocation(input int start, input int last, input int x, input int y, input bit now);
    allocation_t allocation;
    allocation.start = start;
    allocation.last = last;
    allocation.x = x;
    allocation.y = y;
    allocations.push_back(allocation);
    alloc_start <= 6'(start);
    alloc_end <= 6'(last);
    alloc_x <= 6'(x);
    alloc_y <= 8'(y);
    alloc_now <= now;
    alloc_load <= 1'b1;
    if (now) begin
      now_pending = allocations.size() - 1;
    end else begin
      boundary_pending = allocations.size() - 1;
      tag1_at_load = tag1_writes;
    end
    @(posedge clk);
    alloc_load <= 1'b0;
  endtask

  // after a reset the register block reloads the allocation in mode now; we load it early in an
  // MTP so that the bench knows which MTP start takes it
  task automatic reload_allocation(input int start, input int last, input int x, input int y);
    while (!(dp_wr_valid && dp_wr_tag == 6'd2)) begin
      @(posedge clk);
    end
    load_allocation(start, last, x, y, 1'b1);
  endtask

  task automatic random_allocation(input bit with_slots);
    int start;
    int last;
    int x;
    start = with_slots ? $urandom_range(40, 1) : 0;
    last = $urandom_range(63, (start == 0) ? 1 : start);
    x = $urandom_range((last - start + 2 > 63) ? 63 : last - start + 2, (last - start) / 2);
    load_allocation(start, last, x, $urandom_range(255), 1'b0);
  endtask

  task automatic wait_applied();
    int waited;
    waited = 0;
    while (boundary_pending >= 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (boundary_pending >= 0) begin
      fail("allocation not applied within two MTPs");
    end
  endtask

  // a change of H_ACTIVE leaves lines of the old length in the models for a while, and their extra
  // groups hold up the stream, so the saturated checks wait until two lines of the new length are seen
  task automatic wait_line_groups(input int groups);
    int waited;
    waited = 0;
    new_length_lines = 0;
    while (new_length_lines < 2 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (new_length_lines < 2) begin
      fail($sformatf("no lines of %0d groups after a change of H_ACTIVE", groups));
    end
  endtask

  // a stop that lands while the packer starts a line, before it has taken the line's first group
  task automatic wait_line_start_at_head();
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(pq_valid && pq_flags == 3'b001 && !pq_pop) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // a stop that lands while the packer reads a packet from the SDP buffer
  task automatic wait_packet_read();
    int waited;
    waited = 0;
    @(posedge clk);
    while (!(sdp_rd_req && sdp_rd_grant && sdp_word_index >= 2) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail("no SDP read to stop in");
    end
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic steady(input int cycles, input string name);
    int words_before;
    int writes_before;
    int mtps_before;
    int lines_before;
    int packets_before;
    real rate;
    saturated = 1'b0;
    run_cycles(400);
    saturated = 1'b1;
    rate_check = 1'b1;
    words_before = sink_words;
    writes_before = crossing_writes;
    mtps_before = mtps_saturated;
    lines_before = lines_checked;
    packets_before = packets_checked;
    run_cycles(cycles);
    rate_check = 1'b0;
    saturated = 1'b0;
    rate = real'(crossing_writes - writes_before) / real'(cycles);
    $display("%s: %0d saturated MTPs, %0d lines, %0d SDPs, %0.4f words/ns written, %0d taken",
             name, mtps_saturated - mtps_before, lines_checked - lines_before,
             packets_checked - packets_before, rate, sink_words - words_before);
    if (rate > 63.0 / 105.6 + 0.01 || rate < 63.0 / 105.6 - 0.01) begin
      fail($sformatf("%s: write rate %0.4f words/ns, the link takes %0.4f", name, rate, 63.0 / 105.6));
    end
    if (mtps_saturated - mtps_before < cycles / 120) begin
      fail($sformatf("%s: only %0d saturated MTPs checked", name, mtps_saturated - mtps_before));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n <= 1'b0;
    dp_blocked <= 1'b1;
    run_cycles(cycles);
    rst_n <= 1'b1;
    run_cycles(8);
    dp_blocked <= 1'b0;
  endtask

  int lines_before;
  int discarded_before;

  initial begin
    errors = 0;
    cycle = 0;
    reset_cycles = 0;
    rst_n = 1'b0;
    cfg_stream_enable = 1'b1;
    cfg_h_active = 16'd336;
    group_allowed[0] = 84;
    group_allowed[1] = 84;
    meas_h_total = 16'd480;
    meas_h_active = 16'd336;
    meas_h_sync = 16'd44;
    meas_v_total = 16'd1125;
    meas_v_active = 16'd1080;
    meas_v_sync = 16'd5;
    alloc_load = 1'b0;
    alloc_start = 6'd0;
    alloc_end = 6'd0;
    alloc_x = 6'd0;
    alloc_y = 8'd0;
    alloc_now = 1'b0;
    dp_blocked = 1'b1;
    dp_free = 5'd0;
    pq_valid = 1'b0;
    pq_data = '0;
    pq_flags = '0;
    sdp_count = 6'd0;
    sdp_rd_valid = 1'b0;
    sdp_rd_data = '0;
    supply_on = 1'b1;
    supply_gap_percent = 0;
    short_percent = 10;
    long_percent = 0;
    sdp_arrival_percent = 1;
    force_frame_start = 1'b1;
    current_line = -1;
    stop_history = 4'hF;
    slots_now = 1'b0;
    epoch = -1;
    switch_pending = -1;
    boundary_pending = -1;
    now_pending = -1;
    mtp_epoch = -1;
    saturated = 1'b0;
    rate_check = 1'b0;
    unit_state = UNIT_HEADER;
    expect_tag = 1;
    sink_generation = -1;

    // reset, then the reload of the allocation
    apply_reset(10);
    reload_allocation(3, 50, 20, 77);
    steady(5000, "allocation 3..50, 20.30");

    // allocation changes at random slots, applied at MTP boundaries
    for (int change = 0; change < 12; change++) begin
      run_cycles($urandom_range(120, 1));
      random_allocation(1'b1);
      wait_applied();
      steady(2000, $sformatf("allocation change %0d", change));
      if (change == 5) begin
        cfg_h_active <= 16'd160;
        group_allowed[1] = 40;
        group_base_at_change = group_store.size();
        wait_line_groups(40);
        group_allowed[0] = 40;
      end
    end
    load_allocation(1, 63, 37, 200, 1'b0);
    wait_applied();
    steady(3000, "allocation 1..63, 37.78");

    // ragged supply: gaps, short and long lines, aborts, more packets
    supply_gap_percent = 30;
    short_percent = 20;
    long_percent = 20;
    sdp_arrival_percent = 3;
    lines_before = lines_checked;
    run_cycles(6000);
    if (lines_checked - lines_before < 5) begin
      fail("too few lines with a ragged supply");
    end
    supply_gap_percent = 0;
    short_percent = 10;
    long_percent = 0;
    sdp_arrival_percent = 1;
    steady(2000, "after ragged supply");

    // stream disabled as a line starts: discard whole lines, flush packets, resume at a line start
    wait_line_start_at_head();
    discarded_before = discarded_events;
    cfg_stream_enable <= 1'b0;
    run_cycles(700);
    cfg_h_active <= 16'd112;
    group_allowed[0] = 84;
    group_allowed[1] = 28;
    group_base_at_change = group_store.size();
    run_cycles(100);
    cfg_stream_enable <= 1'b1;
    if (discarded_events - discarded_before < 3) begin
      fail($sformatf("%0d lines discarded while the stream was off", discarded_events - discarded_before));
    end
    $display("stream off: %0d lines discarded", discarded_events - discarded_before);
    wait_line_groups(28);
    group_allowed[0] = 28;
    steady(3000, "after stream off, 28 groups");

    // no slots for a while through the allocation channel
    run_cycles($urandom_range(60, 1));
    random_allocation(1'b0);
    wait_applied();
    run_cycles(300);
    cfg_h_active <= 16'd80;
    group_allowed[1] = 20;
    group_base_at_change = group_store.size();
    run_cycles(300);
    random_allocation(1'b1);
    wait_applied();
    wait_line_groups(20);
    group_allowed[0] = 20;
    steady(3000, "after no slots, 20 groups");

    // DP side blocked mid-line
    run_cycles($urandom_range(60, 1));
    discarded_before = discarded_events;
    dp_blocked <= 1'b1;
    run_cycles(400);
    dp_blocked <= 1'b0;
    if (discarded_events == discarded_before) begin
      fail("no line discarded while the crossing was blocked");
    end
    steady(3000, "after blocked crossing");

    // core reset mid-line, then the reload
    run_cycles($urandom_range(60, 1));
    cfg_h_active <= 16'd128;
    group_allowed[1] = 32;
    group_base_at_change = group_store.size();
    apply_reset(5);
    group_allowed[0] = 32;
    reload_allocation(10, 40, 25, 129);
    steady(3000, "after core reset, 32 groups");

    // short blocked pulse, and stream toggles of a few cycles mid-line and as a line starts
    dp_blocked <= 1'b1;
    run_cycles(3);
    dp_blocked <= 1'b0;
    run_cycles($urandom_range(200, 50));
    cfg_stream_enable <= 1'b0;
    run_cycles(2);
    cfg_stream_enable <= 1'b1;
    run_cycles($urandom_range(200, 50));
    wait_line_start_at_head();
    cfg_stream_enable <= 1'b0;
    run_cycles(1);
    cfg_stream_enable <= 1'b1;
    for (int stop = 0; stop < 3; stop++) begin
      wait_packet_read();
      cfg_stream_enable <= 1'b0;
      run_cycles(3);
      cfg_stream_enable <= 1'b1;
    end
    steady(3000, "after short stops");

    // A one-cycle core reset in the middle of a line's pixels, with no allocation load, must clear
    // the line header and the pending allocation, whose clocks are gated outside BETWEEN and loads.
    while (dut.u_sequencer.state_q != 3'd3) begin
      @(posedge clk);
    end
    if (dut.u_sequencer.group_total_q == 14'd0 || dut.u_alloc.pending_x_q == 6'd0) begin
      fail("line header or pending allocation already zero before the one-cycle reset");
    end
    apply_reset(1);
    if (dut.u_sequencer.group_total_q !== 14'd0 || dut.u_sequencer.group_last_q !== 14'd0
        || dut.u_sequencer.line_index_q !== 16'd0 || dut.u_sequencer.line_frame_q !== 1'b0) begin
      fail("line header not cleared by a one-cycle core reset");
    end
    if ({dut.u_alloc.pending_now_q, dut.u_alloc.pending_start_q, dut.u_alloc.pending_end_q,
         dut.u_alloc.pending_x_q, dut.u_alloc.pending_y_q} !== 27'd0) begin
      fail("pending allocation not cleared by a one-cycle core reset");
    end
    reload_allocation(10, 40, 25, 129);
    steady(3000, "after a one-cycle core reset");

    // Stops by a core group with stream_enable and H_ACTIVE both 0, as the defaults after a cfg reset
    // bring, at several cycles from a line start reaching the head of the prefetch queue. A LINE unit
    // must take its G from the group that runs the stream. The supply stops with the stream and
    // restarts a cycle after H_ACTIVE, so that the models never build a line of no groups.
    cfg_h_active <= 16'd16;
    group_allowed[1] = 4;
    group_base_at_change = group_store.size();
    wait_line_groups(4);
    group_allowed[0] = 4;
    load_allocation(1, 63, 60, 0, 1'b0);
    wait_applied();
    for (int stop = 0; stop < 60; stop++) begin
      int empty_before;
      empty_before = empty_line_units;
      wait_line_start_at_head();
      run_cycles(stop % 6);
      supply_on = 1'b0;
      cfg_stream_enable <= 1'b0;
      cfg_h_active <= 16'd0;
      run_cycles(200);
      if (empty_line_units != empty_before) begin
        fail($sformatf("stop %0d by the default core group at cycle %0d after a line start reached the head: %s",
                       stop, stop % 6, "LINE unit with G = 0"));
      end
      cfg_stream_enable <= 1'b1;
      cfg_h_active <= 16'd16;
      run_cycles(1);
      supply_on = 1'b1;
      run_cycles(200);
    end
    steady(3000, "after stops by the default core group");

    $display("%0d MTPs checked (%0d saturated), payload %0d of %0d eligible slots",
             mtps_checked, mtps_saturated, payload_total, eligible_total);
    $display("%0d lines checked, %0d cut, %0d skipped; %0d MSA; %0d SDPs checked, %0d skipped",
             lines_checked, lines_cut, lines_skipped, msa_checked, packets_checked, packets_skipped);
    $display("%0d lines discarded, %0d entries popped around stops, %0d allocations applied at a boundary",
             discarded_events, pops_while_stopped, applied_events);
    $display("%0d sink underflows outside steady windows, at most %0d SDPs in a row",
             sink_underflows, longest_sdp_run);
    if (discarded_events > lines_skipped) begin
      fail("more lines discarded than missing at the sink");
    end
    if (lines_checked < 200 || packets_checked < 20 || msa_checked < 20) begin
      fail("too few units checked");
    end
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
