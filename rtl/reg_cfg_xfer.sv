// One configuration channel from the register block to a destination domain.
// A start loads the snapshot and raises the request; the destination takes the snapshot
// when it sees the request, and acknowledges once its own logic reports the new value
// applied. The request drops on the acknowledge and the channel is idle again when the
// acknowledge has dropped too (four-phase). The link's crossing reset clears both halves,
// and a transfer it cuts short is reported as aborted once the link shows blocked.
module reg_cfg_xfer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  input  logic             cfg_link_rst_n,
  input  logic             cfg_blocked,
  input  logic             cfg_start,
  input  logic [WIDTH-1:0] cfg_data,
  output logic             cfg_idle,
  output logic             cfg_done,
  output logic             cfg_abort,
  output logic [WIDTH-1:0] cfg_snapshot,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_link_rst_n,
  input  logic             dest_applied,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_load
);

  logic             req_q;
  logic             ack_q;
  logic             req_level;
  logic             ack_level;
  logic             ack_sync;
  logic             req_sync;
  logic             sent_q;
  logic             taken_q;
  logic             take;
  logic [WIDTH-1:0] snapshot_q;
  logic [WIDTH-1:0] data_q;
  logic             load_q;

  // Both levels read 0 on the far side from the moment their own side's link reset asserts,
  // even while that side's clock is stopped and the flop still holds its old value.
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
    end else if (cfg_start) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Transfer in flight, kept through the link reset so that a cut transfer can be reported
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      sent_q <= 1'b0;
    end else if (cfg_start) begin
      sent_q <= 1'b1;
    end else if (cfg_done || cfg_abort) begin
      sent_q <= 1'b0;
    end
  end

  // Clock gates for a wide channel's snapshot and applied value. The applied value's gate also
  // opens on the destination reset, which sets it to RESET_VALUE. A one-bit channel runs on the
  // plain clocks.
  logic snapshot_clk;
  logic data_clk;

  if (WIDTH >= 16) begin : g_gate
    logic data_enable;

    assign data_enable = !dest_rst_n || take;

    clk_gate u_snapshot_gate (
      .clk        (cfg_clk),
      .enable     (cfg_start),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
    );

    clk_gate u_data_gate (
      .clk        (dest_clk),
      .enable     (data_enable),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );
  end else begin : g_plain
    assign snapshot_clk = cfg_clk;
    assign data_clk = dest_clk;
  end

  // The snapshot has no reset: a reset must never change it under a destination
  // that may still be taking it.
  always_ff @(posedge snapshot_clk) begin
    if (cfg_start) begin
      snapshot_q <= cfg_data;
    end
  end

  // The link reset may clear the request, the acknowledge copy and the blocked flag at different
  // edges, so the channel counts as idle only when it has been idle on two edges in a row, and a
  // transfer that completes as the link blocks is reported done, not aborted.
  logic idle_now;
  logic idle_before_q;

  assign idle_now = ~req_q & ~ack_sync & ~cfg_blocked;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      idle_before_q <= 1'b0;
    end else begin
      idle_before_q <= idle_now & ~cfg_start;
    end
  end

  assign cfg_idle = idle_now & idle_before_q;
  assign cfg_done = req_q & ack_sync;
  assign cfg_abort = sent_q & cfg_blocked & ~cfg_done;
  assign cfg_snapshot = snapshot_q;

  // Destination side
  sync2 u_req_sync (
    .clk  (dest_clk),
    .rst_n(dest_link_rst_n),
    .d    (req_level),
    .q    (req_sync)
  );

  // A snapshot is taken on the request's rising edge only, so a link reset that clears the
  // acknowledge before the synchronized request cannot take the same transfer twice
  logic req_before_q;

  always_ff @(posedge dest_clk) begin
    req_before_q <= req_sync;
  end

  assign take = req_sync & ~req_before_q & ~ack_q & ~taken_q;

  always_ff @(posedge dest_clk) begin
    if (!dest_link_rst_n) begin
      ack_q <= 1'b0;
      taken_q <= 1'b0;
    end else if (take) begin
      taken_q <= 1'b1;
    end else if (taken_q && dest_applied) begin
      taken_q <= 1'b0;
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // The applied value belongs to the domain and keeps its value through a link reset
  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= take;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!dest_rst_n) begin
      data_q <= RESET_VALUE;
    end else begin
      if (take) begin
        data_q <= snapshot_q;
      end
    end
  end

  assign dest_data = data_q;
  assign dest_load = load_q;

endmodule
