// Descrambler of one FRL lane: up to two characters per cycle
module frl_descrambler #(
  parameter logic [15:0] SEED = 16'hFFFF
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  reload,
  input  logic [1:0]  step,
  input  logic [15:0] payload0,
  input  logic [15:0] payload1,
  output logic [15:0] plain0,
  output logic [15:0] plain1
);

  logic [15:0] state;
  logic [15:0] state_after0;
  logic [15:0] state_after1;

  // Sixteen steps of x^16 + x^5 + x^4 + x^3 + 1
  function automatic logic [15:0] advance(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int i = 0; i < 16; i++) begin
      result = {result[14:0], result[15] ^ result[4] ^ result[3] ^ result[2]};
    end
    return result;
  endfunction

  // Key bit i is the state's bit 15 after i steps, which is state bit 15 - i
  function automatic logic [15:0] key(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = value[15-i];
    end
    return result;
  endfunction

  always_comb begin
    if (reload[0]) begin
      state_after0 = SEED;
    end else if (step[0]) begin
      state_after0 = advance(state);
    end else begin
      state_after0 = state;
    end

    if (reload[1]) begin
      state_after1 = SEED;
    end else if (step[1]) begin
      state_after1 = advance(state_after0);
    end else begin
      state_after1 = state_after0;
    end
  end

  assign plain0 = payload0 ^ key(state);
  assign plain1 = payload1 ^ key(state_after0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else begin
      state <= state_after1;
    end
  end

endmodule
