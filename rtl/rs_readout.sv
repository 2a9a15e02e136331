// Corrected read-out of a block's data words to the deframer
//
// Word w is read only once the search has written the table up to symbol 8w+7. The request and the
// buffer output are both registered, and the table entries of the word are applied in the next cycle,
// so a word enters the four-entry output queue three cycles after its request. Reads are issued only
// when the queue has room for every word in flight, so a stalled deframer never loses data. Words 0 to
// 125 carry the 1,004 data symbols (only the low half of word 125), and words 126 and 127 are parity.
module rs_readout
  import gf256_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_macro,
  input  logic        start_resync,
  input  logic [10:0] searched_symbols,
  input  logic [7:0]  entry_valid,
  input  gf_t         entry_position [8],
  input  gf_t         entry_value [8],
  output logic        read_request,
  output logic        read_macro,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,
  output logic        last_read,
  output logic        busy,
  output logic        done,
  output logic [63:0] df_in_data,
  output logic [1:0]  df_in_valid,
  output logic        df_in_first,
  output logic        df_in_last,
  output logic        df_in_resync,
  input  logic        df_in_ready
);

  localparam logic [6:0] LAST_WORD = 7'd125;
  localparam int QUEUE_DEPTH = 4;

  logic active_q;
  logic macro_q;
  logic resync_q;
  logic [6:0] word_q;

  // Output queue state, used by the issue check
  logic [2:0] queue_count_q;
  logic pop;

  // Words in flight: request registered, macro read, data registered
  logic [2:0] flight_valid_q;
  logic [6:0] flight_word_q [3];

  // Issue
  logic searched;
  logic room;
  logic [2:0] flight_count;

  assign searched = {4'b0, word_q + 7'd1, 3'b000} <= {3'b0, searched_symbols};
  assign flight_count = 3'(flight_valid_q[0]) + 3'(flight_valid_q[1]) + 3'(flight_valid_q[2]);
  assign room = queue_count_q - 3'(pop) + flight_count < 3'(QUEUE_DEPTH);
  assign read_request = active_q && searched && room;
  assign read_macro = macro_q;
  assign read_address = word_q;
  assign last_read = read_request && word_q == LAST_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (last_read) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_q <= 7'd0;
      macro_q <= start_macro;
      resync_q <= start_resync;
    end else if (read_request) begin
      word_q <= word_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 3'b000;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], read_request};
    end
  end

  // Words in flight and the macro output register, clocked while the read-out runs
  logic read_clk;

  clk_gate u_read_gate (
    .clk        (clk),
    .enable     (!rst_n || busy),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    flight_word_q[0] <= word_q;
    flight_word_q[1] <= flight_word_q[0];
    flight_word_q[2] <= flight_word_q[1];
  end

  // Macro output register
  logic [63:0] read_data_q;

  always_ff @(posedge read_clk) begin
    if (flight_valid_q[1]) begin
      read_data_q <= macro_q ? read_data1 : read_data0;
    end
  end

  // Correction; symbol 4h+c of a word is position 2w+h of codeword c
  logic [6:0] correct_word;
  logic [63:0] corrected_data;

  assign correct_word = flight_word_q[2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 4; c++) begin
        gf_t error_value;
        error_value = 8'h00;
        for (int e = 0; e < 2; e++) begin
          if (entry_valid[2*c+e] && entry_position[2*c+e] == {correct_word, 1'(h)}) begin
            error_value = error_value | entry_value[2*c+e];
          end
        end
        corrected_data[32*h+8*c +: 8] = read_data_q[32*h+8*c +: 8] ^ error_value;
      end
    end
  end

  assign done = flight_valid_q[2] && correct_word == LAST_WORD;
  assign busy = active_q || flight_valid_q != 3'b000;

  // Output queue, head in entry 0
  typedef struct packed {
    logic        resync;
    logic        last;
    logic        first;
    logic [63:0] data;
  } queue_entry_t;

  queue_entry_t queue_q [QUEUE_DEPTH];
  queue_entry_t push_entry;
  logic push;
  logic [2:0] push_slot;

  assign pop = queue_count_q != 3'd0 && df_in_ready;
  assign push = flight_valid_q[2];
  assign push_slot = queue_count_q - 3'(pop);
  assign push_entry.resync = resync_q && correct_word == 7'd0;
  assign push_entry.last = correct_word == LAST_WORD;
  assign push_entry.first = correct_word == 7'd0;
  assign push_entry.data = corrected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 3'd0;
    end else begin
      queue_count_q <= queue_count_q - 3'(pop) + 3'(push);
    end
  end

  // A pop needs a queued word, so the count stands in for pop, which waits on df_in_ready.
  logic queue_clk;

  clk_gate u_queue_gate (
    .clk        (clk),
    .enable     (!rst_n || push || queue_count_q != 3'd0),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    queue_entry_t behind;

    if (i < QUEUE_DEPTH - 1) begin : g_shift
      assign behind = queue_q[i+1];
    end else begin : g_tail
      assign behind = queue_q[i];
    end

    always_ff @(posedge queue_clk) begin
      if (push && push_slot == 3'(i)) begin
        queue_q[i] <= push_entry;
      end else if (pop) begin
        queue_q[i] <= behind;
      end
    end
  end

  assign df_in_data = queue_q[0].data;
  assign df_in_valid = queue_count_q == 3'd0 ? 2'b00 : queue_q[0].last ? 2'b01 : 2'b11;
  assign df_in_first = queue_count_q != 3'd0 && queue_q[0].first;
  assign df_in_last = queue_count_q != 3'd0 && queue_q[0].last;
  assign df_in_resync = queue_count_q != 3'd0 && queue_q[0].resync;

endmodule
