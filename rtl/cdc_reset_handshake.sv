// Reset handshake for one side of an asynchronous FIFO.
// Leaving reset, this side holds its request until the far side acknowledges and then
// stays blocked until that acknowledge falls again. A request from the far side clears
// this side's pointer and is acknowledged for as long as it is seen.
module cdc_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_req,
  input  logic remote_ack,
  output logic local_req,
  output logic local_ack,
  output logic clear,
  output logic blocked
);

  logic remote_req_sync;
  logic remote_ack_sync;
  logic ack_wait;

  sync2 #(
    .WIDTH(2)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({remote_ack, remote_req}),
    .q    ({remote_ack_sync, remote_req_sync})
  );

  // Own request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_req <= 1'b1;
      ack_wait <= 1'b0;
    end else if (local_req) begin
      if (remote_ack_sync) begin
        local_req <= 1'b0;
        ack_wait <= 1'b1;
      end
    end else if (ack_wait && !remote_ack_sync) begin
      ack_wait <= 1'b0;
    end
  end

  // Answer to the far side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ack <= 1'b0;
    end else begin
      local_ack <= remote_req_sync;
    end
  end

  assign clear = remote_req_sync;
  assign blocked = local_req | ack_wait | remote_req_sync | local_ack;

endmodule
