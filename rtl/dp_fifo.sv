// DP crossing from core_clk to dp_clk.
// Sixteen transport words with their slot tag and payload bit and Gray pointers, with both
// ends held in the crossing reset while either domain's pin is low. The write side returns
// credits to the packer as the free count seen through the synchronized read pointer, and
// reports the crossing blocked from its reset until the first cycle after it. The read side
// keeps the head word in an output register, so the encoder sees it from a flop and a pop
// loads the next one.
module dp_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_crossing_rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic [5:0]   wr_tag,
  input  logic         wr_payload,
  output logic [4:0]   dp_free,
  output logic         dp_blocked,
  output logic         dp_overflow,

  input  logic         rd_clk,
  input  logic         rd_crossing_rst_n,
  output logic [127:0] rd_data,
  output logic [5:0]   rd_tag,
  output logic         rd_payload,
  output logic         rd_empty,
  input  logic         rd_pop
);

  localparam int ENTRIES = 16;
  localparam int POINTER_BITS = 5;
  localparam int ENTRY_BITS = 135;

  // Stored word: {payload, tag[5:0], data[127:0]}
  logic [ENTRY_BITS-1:0] storage [ENTRIES];

  logic [POINTER_BITS-1:0] wr_bin;
  logic [POINTER_BITS-1:0] wr_bin_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_bin_at_wr;
  logic [POINTER_BITS-1:0] rd_bin;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] wr_bin_at_rd;

  // Write side (core_clk)

  logic full;
  logic write_enable;
  logic blocked_q;

  cdc_gray_pointer #(
    .WIDTH(POINTER_BITS)
  ) u_wr_pointer (
    .clk     (wr_clk),
    .rst_n   (wr_crossing_rst_n),
    .advance (write_enable),
    .bin     (wr_bin),
    .bin_next(wr_bin_next),
    .gray    (wr_gray)
  );

  cdc_pointer_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_pointer_sync (
    .clk    (wr_clk),
    .rst_n  (wr_crossing_rst_n),
    .gray_in(rd_gray),
    .bin    (rd_bin_at_wr)
  );

  assign full = (wr_bin - rd_bin_at_wr) == POINTER_BITS'(ENTRIES);
  assign write_enable = wr_valid && !blocked_q && !full;
  assign dp_blocked = blocked_q;

  always_ff @(posedge wr_clk) begin
    if (!wr_crossing_rst_n) begin
      blocked_q <= 1'b1;
    end else begin
      blocked_q <= 1'b0;
    end
  end

  // Credits include this cycle's write, so the packer never sees a stale count
  always_ff @(posedge wr_clk) begin
    if (!wr_crossing_rst_n) begin
      dp_free <= 5'd0;
    end else begin
      dp_free <= blocked_q ? 5'd0 : 5'(ENTRIES) - (wr_bin_next - rd_bin_at_wr);
    end
  end

  // The crossing reset may clear the two pointers at different edges, so the event clears with them
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !wr_crossing_rst_n) begin
      dp_overflow <= 1'b0;
    end else begin
      dp_overflow <= wr_valid && !blocked_q && full;
    end
  end

  // Storage, one clock gate per word
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [ENTRY_BITS-1:0] word;

    assign entry_enable = write_enable && (wr_bin[3:0] == 4'(entry));

    clk_gate u_gate (
      .clk        (wr_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {wr_payload, wr_tag, wr_data};
    end

    assign storage[entry] = word;
  end

  // Read side (dp_clk)

  logic stored_empty;
  logic head_valid;
  logic pop;
  logic load;

  cdc_gray_pointer #(
    .WIDTH(POINTER_BITS)
  ) u_rd_pointer (
    .clk     (rd_clk),
    .rst_n   (rd_crossing_rst_n),
    .advance (load),
    .bin     (rd_bin),
    .bin_next(),
    .gray    (rd_gray)
  );

  cdc_pointer_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_pointer_sync (
    .clk    (rd_clk),
    .rst_n  (rd_crossing_rst_n),
    .gray_in(wr_gray),
    .bin    (wr_bin_at_rd)
  );

  assign stored_empty = rd_bin == wr_bin_at_rd;
  assign pop = rd_pop && head_valid;
  assign load = !stored_empty && (!head_valid || pop);
  assign rd_empty = !head_valid;

  // Head word register
  always_ff @(posedge rd_clk) begin
    if (!rd_crossing_rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      {rd_payload, rd_tag, rd_data} <= storage[rd_bin[3:0]];
    end
  end

endmodule
