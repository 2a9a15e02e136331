// Event pulses from a destination domain to the register block.
// Each event line flips a toggle in its own domain, which the register side compares
// with the last value it has seen. The seen value returns to the source, and a line
// flips again only after its last flip has been seen, so a burst of events gives at
// least one pulse on the register side and never cancels itself out. An event stays
// pending until the seen copy of its flip has come back, so a flip that a crossing
// reset clears on its way is sent again once the link is out of reset.
module reg_event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_link_rst_n,
  input  logic [WIDTH-1:0] dest_event,
  input  logic             cfg_clk,
  input  logic             cfg_link_rst_n,
  output logic [WIDTH-1:0] cfg_event
);

  logic [WIDTH-1:0] toggle_q;
  logic [WIDTH-1:0] sent_q;
  logic [WIDTH-1:0] pending_q;
  logic [WIDTH-1:0] seen_before_q;
  logic [WIDTH-1:0] toggle_level;
  logic [WIDTH-1:0] seen_level;
  logic [WIDTH-1:0] seen_sync;
  logic [WIDTH-1:0] ready;
  logic [WIDTH-1:0] fire;
  logic [WIDTH-1:0] seen_now;
  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] toggle_sync;
  logic [WIDTH-1:0] seen_q;
  logic [WIDTH-1:0] event_q;

  // Both levels read 0 on the far side as soon as their own side's link reset asserts
  assign toggle_level = toggle_q & {WIDTH{dest_link_rst_n}};
  assign seen_level = seen_q & {WIDTH{cfg_link_rst_n}};

  // Source side. The seen copy reads 1 through the link reset, which holds every line not
  // ready until the register side's real copy has arrived.
  sync2 #(
    .WIDTH      (WIDTH),
    .RESET_VALUE({WIDTH{1'b1}})
  ) u_seen_sync (
    .clk  (dest_clk),
    .rst_n(dest_link_rst_n),
    .d    (seen_level),
    .q    (seen_sync)
  );

  assign ready = ~(toggle_q ^ seen_sync);
  assign fire = ready & ~sent_q & (pending_q | dest_event);

  // A flip counts as seen only when the seen copy has matched it on two edges in a row. The
  // link reset asserts at any time and may clear the toggle, the sent mark and the seen copy
  // at different edges, which can fake a match for one edge, and the registered earlier match
  // cannot be faked that way. The pending bit, which the link reset does not clear, therefore
  // takes only registered values.
  assign seen_now = sent_q & ready;
  assign taken = seen_now & seen_before_q;

  always_ff @(posedge dest_clk) begin
    if (!dest_link_rst_n) begin
      toggle_q <= '0;
      sent_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ fire;
      sent_q <= (sent_q & ~taken) | fire;
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      pending_q <= '0;
      seen_before_q <= '0;
    end else begin
      pending_q <= (pending_q & ~taken) | dest_event;
      seen_before_q <= seen_now;
    end
  end

  // Register side
  sync2 #(.WIDTH(WIDTH)) u_toggle_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_link_rst_n),
    .d    (toggle_level),
    .q    (toggle_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_link_rst_n) begin
      seen_q <= '0;
    end else begin
      seen_q <= toggle_sync;
    end
  end

  // The link reset may clear the synchronized toggle and the seen copy at different edges, so the
  // pulse is registered and cleared with them
  always_ff @(posedge cfg_clk) begin
    if (!cfg_link_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= toggle_sync ^ seen_q;
    end
  end

  assign cfg_event = event_q;

endmodule
