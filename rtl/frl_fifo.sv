// FRL crossing from frl_clk to core_clk: eight entries of eight character payloads and Gray
// pointers, with both ends held in the crossing reset while either domain's pin is low. An
// entry that finds the FIFO full is dropped, and the writer then discards up to the next
// superblock start, which it marks with resync, as it does after the crossing reset. The
// reader cuts entries into pairs of characters and sends them to the RS decoder as 64-bit
// beats aligned to the character blocks.
module frl_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_crossing_rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_sb_first,
  input  logic         wr_resync,
  input  logic [3:0]   wr_block_end,
  output logic         frl_overflow,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_crossing_rst_n,
  output logic [63:0]  rs_in_data,
  output logic         rs_in_valid,
  output logic         rs_in_first,
  output logic         rs_in_last,
  output logic         rs_in_sb_first,
  output logic         rs_in_resync,
  input  logic         rs_in_ready
);

  localparam int ENTRIES = 8;
  localparam int POINTER_BITS = 4;
  localparam int ENTRY_BITS = 134;
  localparam int SLOTS = 7;

  // Stored entry: {block_end[3:0], resync, sb_first, data[127:0]}
  logic [ENTRY_BITS-1:0] storage [ENTRIES];

  logic [POINTER_BITS-1:0] wr_bin;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_bin_at_wr;
  logic [POINTER_BITS-1:0] rd_bin;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_bin_at_rd;

  // Write side (frl_clk)

  logic full;
  logic discarding;
  logic wanted;
  logic write_enable;
  logic [ENTRY_BITS-1:0] write_word;

  cdc_gray_pointer #(
    .WIDTH(POINTER_BITS)
  ) u_wr_pointer (
    .clk     (wr_clk),
    .rst_n   (wr_crossing_rst_n),
    .advance (write_enable),
    .bin     (wr_bin),
    .bin_next(),
    .gray    (wr_gray)
  );

  cdc_pointer_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_pointer_sync (
    .clk    (wr_clk),
    .rst_n  (wr_crossing_rst_n),
    .gray_in(rd_gray),
    .bin    (rd_bin_at_wr)
  );

  assign full = (wr_bin - rd_bin_at_wr) == POINTER_BITS'(ENTRIES);
  assign wanted = wr_valid && (!discarding || wr_sb_first);
  assign write_enable = wanted && !full;
  assign write_word = {wr_block_end, wr_resync | discarding, wr_sb_first, wr_data};

  // Discard to the next superblock after a drop or a crossing reset
  always_ff @(posedge wr_clk) begin
    if (!wr_crossing_rst_n) begin
      discarding <= 1'b1;
    end else if (wanted && full) begin
      discarding <= 1'b1;
    end else if (write_enable) begin
      discarding <= 1'b0;
    end
  end

  // The crossing reset may clear the two pointers at different edges, so the event clears with them
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !wr_crossing_rst_n) begin
      frl_overflow <= 1'b0;
    end else begin
      frl_overflow <= wanted && full;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [ENTRY_BITS-1:0] word;

    assign entry_enable = write_enable && (wr_bin[2:0] == 3'(entry));

    clk_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign storage[entry] = word;
  end

  // Read side (core_clk)

  logic empty;
  logic [ENTRY_BITS-1:0] head;
  logic head_sb_first;
  logic load_next;
  logic load_restart;
  logic load;

  logic [31:0] pair_data [4];
  logic [3:0] pair_end;
  logic [3:0] pair_first;
  logic [3:0] pair_sb_first;
  logic [3:0] pair_resync;

  logic [31:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_end;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_sb_first;
  logic [SLOTS-1:0] slot_resync;
  logic [2:0] slot_count;

  logic [31:0] slot_data_next [SLOTS];
  logic [SLOTS-1:0] slot_end_next;
  logic [SLOTS-1:0] slot_first_next;
  logic [SLOTS-1:0] slot_sb_first_next;
  logic [SLOTS-1:0] slot_resync_next;
  logic [2:0] slot_count_next;

  logic single;
  logic beat_ready;
  logic emit;
  logic [2:0] emit_count;
  logic [2:0] kept;

  cdc_gray_pointer #(
    .WIDTH(POINTER_BITS)
  ) u_rd_pointer (
    .clk     (rd_clk),
    .rst_n   (rd_crossing_rst_n),
    .advance (load),
    .bin     (rd_bin),
    .bin_next(),
    .gray    (rd_gray)
  );

  cdc_pointer_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_pointer_sync (
    .clk    (rd_clk),
    .rst_n  (rd_crossing_rst_n),
    .gray_in(wr_gray),
    .bin    (wr_bin_at_rd)
  );

  assign empty = rd_bin == wr_bin_at_rd;
  assign head = storage[rd_bin[2:0]];
  assign head_sb_first = head[128];

  // Pairs of the head entry
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_data[pair] = head[32*pair +: 32];
      pair_end[pair] = head[130 + pair];
    end
    pair_first = {pair_end[2:0], head_sb_first};
    pair_sb_first = {3'b000, head_sb_first};
    pair_resync = {3'b000, head[129]};
  end

  // Beat from the head of the pair queue
  assign single = slot_end[0];
  assign beat_ready = (slot_count >= 3'd2) || (slot_count == 3'd1 && single);
  assign emit = beat_ready && (!rs_in_valid || rs_in_ready);

  always_comb begin
    if (!emit) begin
      emit_count = 3'd0;
    end else if (single) begin
      emit_count = 3'd1;
    end else begin
      emit_count = 3'd2;
    end
  end

  // An entry that starts a superblock waits until the queue holds no complete beat. A
  // lone pair left then belongs to a block that was cut, and the entry replaces it.
  assign load_next = !empty && !head_sb_first && (slot_count <= 3'd3);
  assign load_restart = !empty && head_sb_first && (slot_count == 3'd0 || (slot_count == 3'd1 && !single));
  assign load = load_next || load_restart;
  assign kept = slot_count - emit_count;

  // Queue update: shift out the beat, then append the loaded pairs
  always_comb begin
    slot_data_next = slot_data;
    slot_end_next = slot_end;
    slot_first_next = slot_first;
    slot_sb_first_next = slot_sb_first;
    slot_resync_next = slot_resync;

    for (int shift = 1; shift <= 2; shift++) begin
      if (int'(emit_count) == shift) begin
        for (int slot = 0; slot + shift < SLOTS; slot++) begin
          slot_data_next[slot] = slot_data[slot + shift];
          slot_end_next[slot] = slot_end[slot + shift];
          slot_first_next[slot] = slot_first[slot + shift];
          slot_sb_first_next[slot] = slot_sb_first[slot + shift];
          slot_resync_next[slot] = slot_resync[slot + shift];
        end
      end
    end

    for (int base = 0; base <= 3; base++) begin
      if ((load_next && int'(kept) == base) || (load_restart && base == 0)) begin
        for (int pair = 0; pair < 4; pair++) begin
          slot_data_next[base + pair] = pair_data[pair];
          slot_end_next[base + pair] = pair_end[pair];
          slot_first_next[base + pair] = pair_first[pair];
          slot_sb_first_next[base + pair] = pair_sb_first[pair];
          slot_resync_next[base + pair] = pair_resync[pair];
        end
      end
    end

    if (load_restart) begin
      slot_count_next = 3'd4;
    end else if (load_next) begin
      slot_count_next = kept + 3'd4;
    end else begin
      slot_count_next = kept;
    end
  end

  // The crossing reset asserts at any time, so the pointers may clear at different edges. The
  // count and the beat's valid clear with them, which discards whatever the queue loaded while
  // the pointers disagreed. Nothing here takes the reset as data.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_crossing_rst_n) begin
      slot_count <= 3'd0;
    end else begin
      slot_count <= slot_count_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      slot_end <= '0;
      slot_first <= '0;
      slot_sb_first <= '0;
      slot_resync <= '0;
    end else begin
      slot_end <= slot_end_next;
      slot_first <= slot_first_next;
      slot_sb_first <= slot_sb_first_next;
      slot_resync <= slot_resync_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    slot_data <= slot_data_next;
  end

  // Beat register towards the RS decoder
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_crossing_rst_n) begin
      rs_in_valid <= 1'b0;
    end else if (emit) begin
      rs_in_valid <= 1'b1;
    end else if (rs_in_ready) begin
      rs_in_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rs_in_first <= 1'b0;
      rs_in_last <= 1'b0;
      rs_in_sb_first <= 1'b0;
      rs_in_resync <= 1'b0;
    end else if (emit) begin
      rs_in_first <= slot_first[0];
      rs_in_last <= single;
      rs_in_sb_first <= slot_sb_first[0];
      rs_in_resync <= slot_resync[0];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (emit) begin
      rs_in_data[31:0] <= slot_data[0];
      rs_in_data[63:32] <= single ? 32'h0 : slot_data[1];
    end
  end

endmodule
