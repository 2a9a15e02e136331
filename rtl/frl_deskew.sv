// Lane deskew: each lane writes its characters into a small buffer, and while searching
// every lane drops characters until a start character is at its head. When all four heads
// are start characters of one kind the lanes are aligned, and from then on every lane gives
// the same number of characters per cycle. A start that waits too long for the others (or
// meets starts of another kind), or a buffer about to overflow, flushes all lanes.
module frl_deskew #(
  parameter int DEPTH = 16,
  parameter int SEARCH_LIMIT = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [3:0]  in_valid,
  input  logic [71:0] in_char0,
  input  logic [71:0] in_char1,
  output logic [1:0]  out_columns,
  output logic        out_align,
  output logic [71:0] out_column0,
  output logic [71:0] out_column1,
  output logic        out_overrun
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic aligned;
  logic flush;
  logic [INDEX_BITS:0] count [4];
  logic [17:0] head0 [4];
  logic [17:0] head1 [4];
  logic [1:0] pop [4];

  logic [3:0] head0_start;
  logic [3:0] head1_start;
  logic [3:0] waiting_long;
  logic [3:0] would_overflow;
  logic all_start;
  logic same_kind;
  logic align_now;
  logic timeout;
  logic overrun;
  logic [1:0] columns;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    frl_lane_buffer #(
      .DEPTH(DEPTH)
    ) u_buffer (
      .clk  (clk),
      .rst_n(rst_n),
      .flush(flush),
      .write(in_valid[lane]),
      .char0(in_char0[18*lane +: 18]),
      .char1(in_char1[18*lane +: 18]),
      .pop  (pop[lane]),
      .count(count[lane]),
      .head0(head0[lane]),
      .head1(head1[lane])
    );
  end

  // Heads and buffer levels
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head0_start[lane] = (count[lane] >= 1) && head0[lane][17];
      head1_start[lane] = (count[lane] >= 2) && head1[lane][17];
      waiting_long[lane] = head0_start[lane] && (32'(count[lane]) >= SEARCH_LIMIT);
    end
  end

  assign all_start = &head0_start;
  assign same_kind = (head0[0][17:16] == head0[1][17:16])
                  && (head0[0][17:16] == head0[2][17:16])
                  && (head0[0][17:16] == head0[3][17:16]);
  assign align_now = !aligned && all_start && same_kind;
  assign timeout = !aligned && !align_now && |waiting_long;

  // Columns that leave every lane together
  always_comb begin
    columns = 2'd2;
    for (int lane = 0; lane < 4; lane++) begin
      if (count[lane] == 0) begin
        columns = 2'd0;
      end else if (count[lane] == 1 && columns != 2'd0) begin
        columns = 2'd1;
      end
    end
  end

  // Per-lane pops: search drops non-start characters, alignment takes columns
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (aligned || align_now) begin
        pop[lane] = columns;
      end else if (head0_start[lane]) begin
        pop[lane] = 2'd0;
      end else if (count[lane] >= 2 && !head1_start[lane]) begin
        pop[lane] = 2'd2;
      end else if (count[lane] >= 1) begin
        pop[lane] = 2'd1;
      end else begin
        pop[lane] = 2'd0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      would_overflow[lane] = (32'(count[lane]) - 32'(pop[lane]) + (in_valid[lane] ? 32'd2 : 32'd0)) > DEPTH;
    end
  end

  assign overrun = |would_overflow;
  assign flush = restart || timeout || overrun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (flush) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  // Output columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_columns <= 2'd0;
      out_align <= 1'b0;
      out_overrun <= 1'b0;
    end else begin
      out_columns <= (flush || !(aligned || align_now)) ? 2'd0 : columns;
      out_align <= align_now && !flush;
      out_overrun <= overrun && aligned && !restart;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_column0[18*lane +: 18] <= head0[lane];
      out_column1[18*lane +: 18] <= head1[lane];
    end
  end

endmodule
