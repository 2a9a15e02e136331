// Lane scrambler of the 128b/132b blocks, x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, 32 key bits a slot.
// The 32 steps are worked out at elaboration as masks over the state, so every key bit and every bit
// of the next state is one parity of at most 23 state bits.
module enc_scrambler #(
  parameter logic [22:0] SEED = 23'h7FFFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        reload,
  output logic [31:0] key
);

  // state bit state_bit after step_count single steps, as a mask over the starting state
  function automatic logic [22:0] tap_mask(input int step_count, input int state_bit);
    logic [22:0] row [23];
    logic [22:0] feedback;
    for (int index = 0; index < 23; index++) begin
      row[index] = 23'd1 << index;
    end
    for (int step = 0; step < step_count; step++) begin
      feedback = row[22] ^ row[20] ^ row[15] ^ row[7] ^ row[4] ^ row[1];
      for (int index = 22; index > 0; index--) begin
        row[index] = row[index-1];
      end
      row[0] = feedback;
    end
    return row[state_bit];
  endfunction

  logic [22:0] state_q;
  logic [22:0] state_next;

  for (genvar index = 0; index < 32; index++) begin : g_key
    localparam logic [22:0] KEY_MASK = tap_mask(index, 22);
    assign key[index] = ^(state_q & KEY_MASK);
  end

  for (genvar index = 0; index < 23; index++) begin : g_next
    localparam logic [22:0] NEXT_MASK = tap_mask(32, index);
    assign state_next[index] = ^(state_q & NEXT_MASK);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEED;
    end else if (advance) begin
      if (reload) begin
        state_q <= SEED;
      end else begin
        state_q <= state_next;
      end
    end
  end

endmodule
