// Prefetch queue of the line buffer: a head register that drives the packer directly, with three
// entries behind it. A pop moves only the head, which keeps the packer's pop off the wide muxes.
module lb_prefetch_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [122:0] push_word,
  input  logic         pop,
  output logic         head_valid,
  output logic [122:0] head_word
);

  localparam int BACK_DEPTH = 3;

  logic [122:0]                 back_word [BACK_DEPTH];
  logic [1:0]                   back_read;
  logic [1:0]                   back_write;
  logic [1:0]                   back_count;

  logic head_free;
  logic back_empty;
  logic head_load;
  logic back_take;
  logic back_put;

  function automatic logic [1:0] step(input logic [1:0] pointer);
    step = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_comb begin
    head_free = !head_valid || pop;
    back_empty = back_count == 2'd0;
    head_load = head_free && (!back_empty || push);
    back_take = head_free && !back_empty;
    back_put = push && !(head_free && back_empty);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= back_empty ? push_word : back_word[back_read];
    end
  end

  // Back entries, one clock gate each, opened by any push at the write pointer. back_put itself
  // depends on the packer's pop, which arrives too late for a gate; the head is not gated for
  // the same reason.
  for (genvar e = 0; e < BACK_DEPTH; e++) begin : g_back
    logic         entry_enable;
    logic         entry_clk;
    logic [122:0] word;

    assign entry_enable = push && back_write == 2'(e);

    clk_gate u_back_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (back_put && back_write == 2'(e)) begin
        word <= push_word;
      end
    end

    assign back_word[e] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_read <= 2'd0;
      back_write <= 2'd0;
      back_count <= 2'd0;
    end else begin
      if (back_take) begin
        back_read <= step(back_read);
      end
      if (back_put) begin
        back_write <= step(back_write);
      end
      back_count <= back_count + {1'b0, back_put} - {1'b0, back_take};
    end
  end

endmodule
