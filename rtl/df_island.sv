// Data-island path of the deframer. An island's nine payload words lose byte 3 of words 0, 2, 4,
// 6 and 8 (the ECC bytes), and the kind byte takes the place of the header ECC, which leaves
// eight stored words; every payload word but word 2 completes exactly one of them, so a beat
// gives at most two. A ring slot is taken when the island header is seen, and the island is
// dropped whole when none is free or while the packer flushes.
module df_island (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            c_valid,
  input  logic            fire,
  input  logic [63:0]     c_data,
  input  logic            c_cut,
  input  logic [1:0]      c_island_header,
  input  logic [1:0]      c_island_word,
  input  logic [1:0][3:0] c_island_index,
  input  logic            sdp_flush,
  input  logic            ring_free,
  output logic [1:0]      push_count,
  output logic [1:0]      push_bound,
  output logic [31:0]     push_data0,
  output logic [31:0]     push_data1,
  output logic            commit,
  output logic            rollback,
  output logic            slot_take,
  output logic            slot_return,
  output logic            sdp_overflow
);

  // One stored word from one payload word: {carry out, stored word}. The carry holds the bytes
  // that wait for the next payload word, low byte first.
  function automatic logic [55:0] pack(input logic [3:0]  index,
                                       input logic [31:0] word,
                                       input logic [23:0] carry,
                                       input logic [7:0]  kind);
    logic [31:0] stored;
    logic [23:0] carry_out;
    stored = 32'd0;
    carry_out = carry;
    case (index)
      4'd0: stored = {kind, word[23:0]};
      4'd1: stored = word;
      4'd2: carry_out = word[23:0];
      4'd3: begin
        stored = {word[7:0], carry[23:0]};
        carry_out = word[31:8];
      end
      4'd4: begin
        stored = {word[7:0], carry[23:0]};
        carry_out = {8'd0, word[23:8]};
      end
      4'd5: begin
        stored = {word[15:0], carry[15:0]};
        carry_out = {8'd0, word[31:16]};
      end
      4'd6: begin
        stored = {word[15:0], carry[15:0]};
        carry_out = {16'd0, word[23:16]};
      end
      4'd7: begin
        stored = {word[23:0], carry[7:0]};
        carry_out = {16'd0, word[31:24]};
      end
      default: stored = {word[23:0], carry[7:0]};
    endcase
    pack = {carry_out, stored};
  endfunction

  logic        island_open;
  logic        island_drop;
  logic [23:0] carry;
  logic [7:0]  kind;

  // slot decision
  logic header_seen;
  logic take;

  assign header_seen = c_island_header != 2'b00;
  assign take = !sdp_flush && ring_free;

  // byte packing
  logic        drop0;
  logic        drop1;
  logic [7:0]  kind1;
  logic [55:0] packed0;
  logic [23:0] carry_mid;
  logic [55:0] packed1;
  logic [23:0] carry_next;
  logic        store0;
  logic        store1;
  logic        last0;
  logic        last1;

  always_comb begin
    drop0 = island_drop;
    drop1 = c_island_header[0] ? !take : island_drop;
    kind1 = c_island_header[0] ? c_data[15:8] : kind;
    packed0 = pack(c_island_index[0], c_data[31:0], carry, kind);
    carry_mid = c_island_word[0] ? packed0[55:32] : carry;
    packed1 = pack(c_island_index[1], c_data[63:32], carry_mid, kind1);
    carry_next = c_island_word[1] ? packed1[55:32] : carry_mid;
    store0 = c_island_word[0] && c_island_index[0] != 4'd2 && !drop0;
    store1 = c_island_word[1] && c_island_index[1] != 4'd2 && !drop1;
    last0 = c_island_word[0] && c_island_index[0] == 4'd8 && !drop0;
    last1 = c_island_word[1] && c_island_index[1] == 4'd8 && !drop1;
  end

  assign push_count = fire ? {1'b0, store0} + {1'b0, store1} : 2'd0;
  assign push_data0 = store0 ? packed0[31:0] : packed1[31:0];
  assign push_data1 = packed1[31:0];
  assign commit = fire && (last0 || last1);
  assign rollback = fire && c_cut && island_open;
  assign slot_take = fire && header_seen && take;
  assign slot_return = rollback;

  // Staging bound for the hold, taken before the drop decision to stay off that path.
  assign push_bound = {1'b0, c_valid && c_island_word[0] && c_island_index[0] != 4'd2}
                    + {1'b0, c_valid && c_island_word[1] && c_island_index[1] != 4'd2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      island_open <= 1'b0;
      island_drop <= 1'b0;
      sdp_overflow <= 1'b0;
    end else begin
      sdp_overflow <= fire && header_seen && !sdp_flush && !ring_free;
      if (fire) begin
        if (header_seen) begin
          island_open <= take;
        end else if (last0 || last1 || c_cut) begin
          island_open <= 1'b0;
        end
        if (c_island_header[1]) begin
          island_drop <= !take;
        end else begin
          island_drop <= drop1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      carry <= carry_next;
      if (c_island_header[1]) begin
        kind <= c_data[47:40];
      end else begin
        kind <= kind1;
      end
    end
  end

endmodule
