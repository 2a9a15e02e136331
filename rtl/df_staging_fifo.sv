// Staging FIFO ahead of the SDP buffer: two words in, one out, 32 entries in flops. Words of an
// island become visible to the reader only when the island's last word is committed, so an island
// cut short can be taken back by moving the write pointer to the commit point.
module df_staging_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_possible,
  input  logic [1:0]  push_count,
  input  logic [1:0]  push_bound,
  input  logic [31:0] push_data0,
  input  logic [31:0] push_data1,
  input  logic        commit,
  input  logic        rollback,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        head_ready,
  output logic        nearly_full
);

  localparam int DEPTH = 32;

  logic [DEPTH-1:0][31:0] entry;
  logic [5:0]             write_pointer;
  logic [5:0]             commit_pointer;
  logic [5:0]             read_pointer;

  logic [5:0] write_base;
  logic [4:0] write_second;
  logic [5:0] write_pointer_next;
  logic [5:0] commit_pointer_next;
  logic [5:0] read_pointer_next;
  logic [5:0] count;
  logic [6:0] count_bound;

  always_comb begin
    write_base = rollback ? commit_pointer : write_pointer;
    write_second = write_base[4:0] + 5'd1;
    write_pointer_next = write_base + {4'd0, push_count};
    commit_pointer_next = commit ? write_pointer_next : commit_pointer;
    read_pointer_next = read_pointer + {5'd0, pop};
    count = write_pointer - read_pointer;
    count_bound = {1'b0, count} + {5'd0, push_bound} - {6'd0, pop};
  end

  // Storage behind one clock gate. push_possible is 1 in every cycle with a push; it is taken
  // straight from the walk stage's registers because push_count itself is too late for the gate.
  logic entry_clk;

  clk_gate u_entry_gate (
    .clk        (clk),
    .enable     (push_possible),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_count != 2'd0 && write_base[4:0] == 5'(e)) begin
        entry[e] <= push_data0;
      end else if (push_count == 2'd2 && write_second == 5'(e)) begin
        entry[e] <= push_data1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      commit_pointer <= 6'd0;
      read_pointer <= 6'd0;
      head_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      read_pointer <= read_pointer_next;
      head_ready <= commit_pointer_next != read_pointer_next;
    end
  end

  assign head_data = entry[read_pointer[4:0]];

  // Entries after this cycle, counting the beat in the walk stage as if it moved on; above 30 the
  // next beat could overfill the FIFO, so the deframer holds its input.
  assign nearly_full = count_bound > 7'd30;

endmodule
