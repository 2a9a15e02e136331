// Copies a group of counters or measured values from a destination domain into the
// register block. The register side runs one four-phase round after another: on each
// request the destination freezes its values in a hold register and acknowledges, and
// the register side copies the hold register when it sees the acknowledge.
module reg_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_blocked,
  input  logic [WIDTH-1:0] dest_value,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_blocked,
  output logic [WIDTH-1:0] cfg_copy
);

  logic             req_q;
  logic             ack_q;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] hold_q;
  logic [WIDTH-1:0] copy_q;

  // Register side
  sync2 u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n & ~cfg_blocked),
    .d    (ack_q),
    .q    (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
      copy_q <= '0;
    end else begin
      if (req_q && ack_sync) begin
        copy_q <= hold_q;
      end
      if (cfg_blocked) begin
        req_q <= 1'b0;
      end else if (!req_q && !ack_sync) begin
        req_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  assign cfg_copy = copy_q;

  // Destination side
  sync2 u_req_sync (
    .clk  (dest_clk),
    .rst_n(dest_rst_n & ~dest_blocked),
    .d    (req_q),
    .q    (req_sync)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      ack_q <= 1'b0;
    end else if (dest_blocked) begin
      ack_q <= 1'b0;
    end else if (req_sync && !ack_q) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // The hold register has no reset, so a destination reset never changes it while the
  // register side may be copying it.
  always_ff @(posedge dest_clk) begin
    if (dest_rst_n && !dest_blocked && req_sync && !ack_q) begin
      hold_q <= dest_value;
    end
  end

endmodule
