// Reset handshake between the register block and one destination domain.
// Each side leaves its own reset with a request raised and keeps it until the other
// side has answered, then waits for the answer to drop. Both sides report blocked
// while any part of either handshake is open. The channels to that domain clear their
// synchronizers and handshake flops while blocked, so no request or acknowledge from
// before a reset can be taken for a new one.
module reg_reset_link (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic cfg_blocked,
  output logic dest_blocked
);

  logic cfg_req_q;
  logic cfg_ack_q;
  logic dest_req_q;
  logic dest_ack_q;
  logic cfg_req_sync;
  logic cfg_ack_sync;
  logic dest_req_sync;
  logic dest_ack_sync;

  // Register side
  sync2 #(.WIDTH(2)) u_to_cfg (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    ({dest_req_q, dest_ack_q}),
    .q    ({dest_req_sync, dest_ack_sync})
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b1;
      cfg_ack_q <= 1'b0;
    end else begin
      if (dest_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
      cfg_ack_q <= dest_req_sync;
    end
  end

  assign cfg_blocked = cfg_req_q | dest_ack_sync | dest_req_sync | cfg_ack_q;

  // Destination side
  sync2 #(.WIDTH(2)) u_to_dest (
    .clk  (dest_clk),
    .rst_n(dest_rst_n),
    .d    ({cfg_req_q, cfg_ack_q}),
    .q    ({cfg_req_sync, cfg_ack_sync})
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      dest_req_q <= 1'b1;
      dest_ack_q <= 1'b0;
    end else begin
      if (cfg_ack_sync) begin
        dest_req_q <= 1'b0;
      end
      dest_ack_q <= cfg_req_sync;
    end
  end

  assign dest_blocked = dest_req_q | cfg_ack_sync | cfg_req_sync | dest_ack_q;

endmodule
