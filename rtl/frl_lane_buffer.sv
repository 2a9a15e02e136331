// Character buffer of one lane for deskew: two writes, up to two reads per cycle
module frl_lane_buffer #(
  parameter int DEPTH = 16,
  localparam int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                write,
  input  logic [17:0]         char0,
  input  logic [17:0]         char1,
  input  logic [1:0]          pop,
  output logic [INDEX_BITS:0] count,
  output logic [17:0]         head0,
  output logic [17:0]         head1
);

  logic [1:0] kind [DEPTH];
  logic [15:0] payload [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS-1:0] write_index0;
  logic [INDEX_BITS-1:0] write_index1;
  logic [INDEX_BITS-1:0] read_index0;
  logic [INDEX_BITS-1:0] read_index1;
  logic store;

  assign store = write && !flush;
  assign write_index0 = write_pointer[INDEX_BITS-1:0];
  assign write_index1 = write_index0 + 1'b1;
  assign read_index0 = read_pointer[INDEX_BITS-1:0];
  assign read_index1 = read_index0 + 1'b1;
  assign count = write_pointer - read_pointer;
  assign head0 = {kind[read_index0], payload[read_index0]};
  assign head1 = {kind[read_index1], payload[read_index1]};

  // Pointers; a flush drops everything held and this cycle's word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else begin
      write_pointer <= write_pointer + (store ? (INDEX_BITS+1)'(2) : '0);
      read_pointer <= read_pointer + (INDEX_BITS+1)'(pop);
    end
  end

  // Kinds are reset so that search never sees an unknown start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        kind[i] <= 2'b00;
      end
    end else if (store) begin
      kind[write_index0] <= char0[17:16];
      kind[write_index1] <= char1[17:16];
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      payload[write_index0] <= char0[15:0];
      payload[write_index1] <= char1[15:0];
    end
  end

endmodule
