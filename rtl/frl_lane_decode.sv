// Input register and 16b/18b character classification for one FRL lane
module frl_lane_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] lane_data,
  input  logic        lane_valid,
  output logic        char_valid,
  output logic [17:0] char0,
  output logic [17:0] char1
);

  // Decoded character: {kind[1:0], payload[15:0]}
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_INVALID = 2'b01;
  localparam logic [1:0] KIND_SR = 2'b10;
  localparam logic [1:0] KIND_SSB = 2'b11;

  logic [35:0] data_q;

  function automatic logic [17:0] classify(input logic [17:0] character);
    if (character[17:16] == 2'b01) begin
      return {KIND_DATA, character[15:0]};
    end else if (character[17:16] == 2'b10 && character[15:0] == 16'hF0F0) begin
      return {KIND_SR, 16'h0000};
    end else if (character[17:16] == 2'b10 && character[15:0] == 16'h0F0F) begin
      return {KIND_SSB, 16'h0000};
    end else begin
      return {KIND_INVALID, 16'h0000};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      char_valid <= 1'b0;
    end else begin
      char_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= lane_data;
  end

  assign char0 = classify(data_q[17:0]);
  assign char1 = classify(data_q[35:18]);

endmodule
