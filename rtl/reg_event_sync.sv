// Event pulses from a destination domain to the register block.
// Each event line flips a toggle in its own domain, which the register side compares
// with the last value it has seen. The seen value returns to the source, and a line
// flips again only after its last flip has been seen, so a burst of events gives at
// least one pulse on the register side and never cancels itself out.
module reg_event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_blocked,
  input  logic [WIDTH-1:0] dest_event,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             cfg_blocked,
  output logic [WIDTH-1:0] cfg_event
);

  logic [WIDTH-1:0] toggle_q;
  logic [WIDTH-1:0] pending_q;
  logic [WIDTH-1:0] seen_sync;
  logic [WIDTH-1:0] ready;
  logic [WIDTH-1:0] fire;
  logic [WIDTH-1:0] toggle_sync;
  logic [WIDTH-1:0] toggle_delay_q;
  logic [WIDTH-1:0] seen_q;

  // Source side
  sync2 #(.WIDTH(WIDTH)) u_seen_sync (
    .clk  (dest_clk),
    .rst_n(dest_rst_n),
    .d    (seen_q),
    .q    (seen_sync)
  );

  assign ready = ~(toggle_q ^ seen_sync);
  assign fire = ready & (pending_q | dest_event) & {WIDTH{~dest_blocked}};

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      toggle_q <= '0;
      pending_q <= '0;
    end else begin
      toggle_q <= toggle_q ^ fire;
      pending_q <= (pending_q | dest_event) & ~fire;
    end
  end

  // Register side
  sync2 #(.WIDTH(WIDTH)) u_toggle_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (toggle_q),
    .q    (toggle_sync)
  );

  // The extra stage lets the link's blocked flag, which may cross one cycle later
  // than a toggle cleared by the same destination reset, mask that toggle.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      toggle_delay_q <= '0;
      seen_q <= '0;
    end else begin
      toggle_delay_q <= toggle_sync;
      seen_q <= toggle_delay_q;
    end
  end

  assign cfg_event = (toggle_delay_q ^ seen_q) & {WIDTH{~cfg_blocked}};

endmodule
