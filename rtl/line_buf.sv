// Line buffer: 1,024 words of one group and its flags in four single-port banks, word a in bank
// a mod 4 at row a / 4. The prefetcher reads words in order, only once they are in a bank, into a
// four-entry prefetch queue; a read wins its bank, and the write queue in front of the banks
// (two entries) writes up to two words a cycle to the other banks, so it never grows past two.
// A word written to a bank in cycle t can be read in cycle t+1 and is in the queue in cycle t+3.
module line_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [119:0] lb_wr_data,
  input  logic [2:0]   lb_wr_flags,
  input  logic         lb_wr_valid,
  output logic         lb_wr_ready,
  output logic [119:0] pq_data,
  output logic [2:0]   pq_flags,
  output logic         pq_valid,
  input  logic         pq_pop
);

  localparam int WORDS = 1024;
  localparam int READY_LIMIT = WORDS - 2;

  // counts
  logic [10:0] level;
  logic [10:0] unread;
  logic        unread_any;
  logic [2:0]  reserved;
  logic        queue_room;

  // pointers
  logic [9:0] accept_pointer;
  logic [9:0] read_pointer;

  logic accept;
  logic issue;
  logic pop;

  assign accept = lb_wr_valid && lb_wr_ready;
  assign issue = unread_any && queue_room;
  assign pop = pq_pop && pq_valid;

  // write queue
  logic [1:0]   write_count;
  logic [122:0] write_word [2];
  logic [9:0]   write_address [2];

  // bank access
  logic [1:0] read_bank;
  logic       write_first;
  logic       write_second;
  logic [1:0] writes;
  logic [1:0] kept;

  always_comb begin
    read_bank = read_pointer[1:0];
    write_first = write_count != 2'd0 && !(issue && read_bank == write_address[0][1:0]);
    write_second = write_first && write_count == 2'd2 && !(issue && read_bank == write_address[1][1:0]);
    writes = {1'b0, write_first} + {1'b0, write_second};
    kept = write_count - writes;
  end

  // Write queue entries, one clock gate each. Entry 0 can load in any cycle with an accepted
  // word or a full queue (the shift from entry 1), entry 1 only with an accepted word.
  logic         first_enable;
  logic         first_clk;
  logic         second_clk;
  logic [122:0] first_word;
  logic [9:0]   first_address;
  logic [122:0] second_word;
  logic [9:0]   second_address;

  assign first_enable = accept || write_count == 2'd2;

  clk_gate u_write_first_gate (
    .clk        (clk),
    .enable     (first_enable),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  clk_gate u_write_second_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (writes == 2'd1 && write_count == 2'd2) begin
      first_word <= second_word;
      first_address <= second_address;
    end else if (accept && kept == 2'd0) begin
      first_word <= {lb_wr_flags, lb_wr_data};
      first_address <= accept_pointer;
    end
  end

  always_ff @(posedge second_clk) begin
    if (accept && kept == 2'd1) begin
      second_word <= {lb_wr_flags, lb_wr_data};
      second_address <= accept_pointer;
    end
  end

  assign write_word[0] = first_word;
  assign write_word[1] = second_word;
  assign write_address[0] = first_address;
  assign write_address[1] = second_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 2'd0;
      accept_pointer <= 10'd0;
    end else begin
      write_count <= kept + {1'b0, accept};
      accept_pointer <= accept_pointer + {9'd0, accept};
    end
  end

  // banks
  logic [3:0][127:0] bank_rdata;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_wdata;

  logic [3:0] read_here;
  logic [3:0] first_here;
  logic [3:0] second_here;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_here[b] = issue && read_bank == 2'(b);
      first_here[b] = write_first && write_address[0][1:0] == 2'(b);
      second_here[b] = write_second && write_address[1][1:0] == 2'(b);
      bank_write[b] = first_here[b] || second_here[b];
      bank_enable[b] = read_here[b] || bank_write[b];
      if (read_here[b]) begin
        bank_address[b] = read_pointer[9:2];
      end else if (write_address[0][1:0] == 2'(b)) begin
        bank_address[b] = write_address[0][9:2];
      end else begin
        bank_address[b] = write_address[1][9:2];
      end
      if (write_address[0][1:0] == 2'(b)) begin
        bank_wdata[b] = {5'd0, write_word[0]};
      end else begin
        bank_wdata[b] = {5'd0, write_word[1]};
      end
    end
  end

  sram_1rw #(.WORDS(256), .BITS(128)) u_bank0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (bank_enable[0]),
    .we   (bank_write[0]),
    .addr (bank_address[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_1rw #(.WORDS(256), .BITS(128)) u_bank1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (bank_enable[1]),
    .we   (bank_write[1]),
    .addr (bank_address[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  sram_1rw #(.WORDS(256), .BITS(128)) u_bank2 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (bank_enable[2]),
    .we   (bank_write[2]),
    .addr (bank_address[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  sram_1rw #(.WORDS(256), .BITS(128)) u_bank3 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (bank_enable[3]),
    .we   (bank_write[3]),
    .addr (bank_address[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // read return: the bank read mux feeds the queue registers directly
  logic         return_valid;
  logic [1:0]   return_bank;
  logic [122:0] return_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= read_bank;
  end

  assign return_word = bank_rdata[return_bank][122:0];

  lb_prefetch_queue u_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (return_valid),
    .push_word (return_word),
    .pop       (pop),
    .head_valid(pq_valid),
    .head_word ({pq_flags, pq_data})
  );

  // Counts. unread covers words in the banks that have not been read, so a read never goes ahead
  // of its write; reserved covers the queue and the reads in flight; level counts the write queue
  // as well, for lb_wr_ready.
  logic [10:0] level_next;
  logic [10:0] unread_next;
  logic [2:0]  reserved_next;

  always_comb begin
    level_next = level + {10'd0, accept} - {10'd0, issue};
    unread_next = unread + {9'd0, writes} - {10'd0, issue};
    reserved_next = reserved + {2'd0, issue} - {2'd0, pop};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 11'd0;
      unread <= 11'd0;
      unread_any <= 1'b0;
      reserved <= 3'd0;
      queue_room <= 1'b0;
      read_pointer <= 10'd0;
      lb_wr_ready <= 1'b0;
    end else begin
      level <= level_next;
      unread <= unread_next;
      unread_any <= unread_next != 11'd0;
      reserved <= reserved_next;
      queue_room <= reserved_next < 3'd4;
      read_pointer <= read_pointer + {9'd0, issue};
      lb_wr_ready <= level_next < 11'(READY_LIMIT);
    end
  end

endmodule
