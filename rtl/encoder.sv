// DP encoder. We count the 64 slots of each MTP, put the MTP header in slot 0 and take the word
// tagged with the slot's number from the DP crossing for slots 1 to 63. Each slot word is scrambled
// lane by lane and kept in a four-slot assembly buffer, so that a block's sync bits are known before
// the gearbox sends it. The gearbox runs four slots behind the fetch, on the same draws.
module encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_scramble_enable,

  // DP crossing, read side
  input  logic [127:0] rd_data,
  input  logic [5:0]   rd_tag,
  input  logic         rd_payload,
  input  logic         rd_empty,
  output logic         rd_pop,

  // PHY lanes
  output logic [127:0] dp_tx_data,

  // events
  output logic         dp_underflow,
  output logic [31:0]  mtp_count
);

  logic [5:0]   slot_q;
  logic         locked_q;
  logic         scramble_q;
  logic         started_q;
  logic [15:0]  mtp_low_q;
  logic [15:0]  mtp_high_q;
  logic         mtp_carry_q;
  logic [3:0]   assembly_sync_q;

  logic         draw;
  logic         header_slot;
  logic         head_matches;
  logic         head_is_first;
  logic         send;
  logic         miss;
  logic         discard;
  logic         scramble_on;
  logic [127:0] header_word;
  logic [127:0] slot_word;
  logic         slot_sync;
  logic [127:0] key;
  logic [127:0] scrambled;
  logic [511:0] block;

  // slot word from the crossing
  assign header_slot = (slot_q == 6'd0);
  assign head_matches = !rd_empty && (rd_tag == slot_q);
  assign head_is_first = !rd_empty && (rd_tag == 6'd1);

  // Out of lock we drop every word not tagged 1, and hold a word tagged 1 until our own slot 1.
  assign send = draw && !header_slot && (locked_q ? head_matches : (slot_q == 6'd1 && head_is_first));
  assign miss = draw && !header_slot && locked_q && !head_matches;
  assign discard = !locked_q && !rd_empty && (rd_tag != 6'd1);
  assign rd_pop = rst_n && (send || discard);

  assign header_word = {80'd0, mtp_low_q, 32'h4854504D};
  assign slot_word = header_slot ? header_word : (send ? rd_data : 128'd0);
  assign slot_sync = header_slot || (send && rd_payload);

  // scrambling, on or off for a whole MTP
  assign scramble_on = header_slot ? cfg_scramble_enable : scramble_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    enc_scrambler #(
      .SEED(23'h7FFFFF - 23'(lane))
    ) u_scrambler (
      .clk    (clk),
      .rst_n  (rst_n),
      .advance(draw),
      .reload (slot_q == 6'd63),
      .key    (key[32*lane+31:32*lane])
    );
  end

  assign scrambled = slot_word ^ (key & {128{scramble_on}});

  // slot and MTP count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 6'd0;
      mtp_carry_q <= 1'b0;
      scramble_q <= 1'b0;
      locked_q <= 1'b0;
      dp_underflow <= 1'b0;
    end else begin
      dp_underflow <= miss;
      if (miss && !rd_empty) begin
        locked_q <= 1'b0;
      end else if (send) begin
        locked_q <= 1'b1;
      end
      mtp_carry_q <= draw && slot_q == 6'd63 && mtp_low_q == 16'hFFFF;
      if (draw) begin
        slot_q <= slot_q + 6'd1;
        if (header_slot) begin
          scramble_q <= cfg_scramble_enable;
        end
      end
    end
  end

  // The MTP count moves once an MTP, in slot 63 and in the carry cycle after it. The gate opens on
  // slot 63 whether or not the slot draws, so that no draw decode sits in the enable.
  logic count_clk;

  clk_gate u_count_gate (
    .clk        (clk),
    .enable     (!rst_n || slot_q == 6'd63 || mtp_carry_q),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      mtp_low_q <= 16'd0;
      mtp_high_q <= 16'd0;
    end else begin
      if (mtp_carry_q) begin
        mtp_high_q <= mtp_high_q + 16'd1;
      end
      if (draw && slot_q == 6'd63) begin
        mtp_low_q <= mtp_low_q + 16'd1;
      end
    end
  end

  // Assembly buffer, read by the gearbox four draws later. Each slot entry is written once in four
  // slots, so it has its own gate, opened by the slot number alone.
  for (genvar entry = 0; entry < 4; entry++) begin : g_assembly
    logic entry_clk;
    logic [127:0] word_q;

    clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (!rst_n || slot_q[1:0] == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (draw && slot_q[1:0] == 2'(entry)) begin
        word_q <= scrambled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_sync_q <= 4'd0;
      started_q <= 1'b0;
    end else if (draw) begin
      assembly_sync_q[slot_q[1:0]] <= slot_sync;
      if (slot_q[1:0] == 2'd3) begin
        started_q <= 1'b1;
      end
    end
  end

  assign block = {g_assembly[3].word_q, g_assembly[2].word_q,
                  g_assembly[1].word_q, g_assembly[0].word_q};
  // The upper half of the MTP count takes the carry a cycle late, and the output adds it back in.
  assign mtp_count = {mtp_high_q + {15'd0, mtp_carry_q}, mtp_low_q};

  enc_gearbox u_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .started    (started_q),
    .chunk_index(slot_q[1:0]),
    .block      (block),
    .sync       (assembly_sync_q),
    .draw       (draw),
    .dp_tx_data (dp_tx_data)
  );

endmodule
