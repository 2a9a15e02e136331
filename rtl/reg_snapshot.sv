// Copies a group of counters or measured values from a destination domain into the
// register block. The register side runs one four-phase round after another: on each
// request the destination freezes its values in a hold register and acknowledges, and
// the register side copies the hold register when it sees the acknowledge. The link's
// crossing reset clears the round on both sides, and the copy keeps its last value.
module reg_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             dest_clk,
  input  logic             dest_link_rst_n,
  input  logic [WIDTH-1:0] dest_value,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  input  logic             cfg_link_rst_n,
  output logic [WIDTH-1:0] cfg_copy
);

  logic             req_q;
  logic             ack_q;
  logic             req_level;
  logic             ack_level;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] hold_q;
  logic [WIDTH-1:0] copy_q;

  // Both levels read 0 on the far side as soon as their own side's link reset asserts
  assign req_level = req_q & cfg_link_rst_n;
  assign ack_level = ack_q & dest_link_rst_n;

  // Register side
  sync2 u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_link_rst_n),
    .d    (ack_level),
    .q    (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_link_rst_n) begin
      req_q <= 1'b0;
    end else if (!req_q && !ack_sync) begin
      req_q <= 1'b1;
    end else if (req_q && ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Copy gate, also open on the cfg reset that clears the copy
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = !cfg_rst_n || (req_q && ack_sync);

  clk_gate u_copy_gate (
    .clk        (cfg_clk),
    .enable     (copy_enable),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!cfg_rst_n) begin
      copy_q <= '0;
    end else if (req_q && ack_sync) begin
      copy_q <= hold_q;
    end
  end

  assign cfg_copy = copy_q;

  // Destination side
  sync2 u_req_sync (
    .clk  (dest_clk),
    .rst_n(dest_link_rst_n),
    .d    (req_level),
    .q    (req_sync)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_link_rst_n) begin
      ack_q <= 1'b0;
    end else if (req_sync && !ack_q) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // The hold register has no reset, so a destination reset never changes it while the
  // register side may be copying it. Its gate opens only on the freeze.
  logic hold_enable;
  logic hold_clk;

  // Frozen on the request's rising edge only, so a link reset that clears the acknowledge before
  // the synchronized request never reloads the hold register under a copy
  logic req_before_q;

  always_ff @(posedge dest_clk) begin
    req_before_q <= req_sync;
  end

  assign hold_enable = req_sync && !req_before_q && !ack_q;

  clk_gate u_hold_gate (
    .clk        (dest_clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_enable) begin
      hold_q <= dest_value;
    end
  end

endmodule
