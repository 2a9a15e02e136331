// Prefetch queue of the line buffer: a head register that drives the packer directly, with three
// entries behind it. A pop moves only the head, which keeps the packer's pop off the wide muxes.
module lb_prefetch_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [122:0] push_word,
  input  logic         pop,
  output logic         head_valid,
  output logic [122:0] head_word
);

  localparam int BACK_DEPTH = 3;

  logic [BACK_DEPTH-1:0][122:0] back_word;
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

  always_ff @(posedge clk) begin
    if (back_put) begin
      back_word[back_write] <= push_word;
    end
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
