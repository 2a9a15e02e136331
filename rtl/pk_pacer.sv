// Slot pacer: one slot word per credit, in slot order 1 to 63, from a short queue of ready stream words.
// The loop from the queue level through the slot decision back to the level closes in one cycle.
// Both neighbours of the level are formed in parallel and one of three is selected by push and send,
// and the word read from the queue only feeds the output register.
module pk_pacer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   dp_free,
  input  logic         dp_blocked,
  input  logic [5:0]   eligible_first,
  input  logic [5:0]   eligible_last,
  input  logic         first_slot_eligible,
  output logic         mtp_start,
  input  logic         push,
  input  logic [127:0] push_word,
  output logic         room,
  output logic         room_for_two,
  output logic         dp_wr_valid,
  output logic [127:0] dp_wr_data,
  output logic [5:0]   dp_wr_tag,
  output logic         dp_wr_payload
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  logic [5:0]            slot_q;
  logic                  eligible_q;
  logic                  fresh_q;
  logic [LEVEL_BITS-1:0] level_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [127:0]          entry_q [DEPTH];
  logic [127:0]          head_word_q;

  logic                  credit;
  logic                  send;
  logic                  restart;
  logic [5:0]            slot_next;
  logic                  next_eligible;
  logic [LEVEL_BITS-1:0] level_up;
  logic [LEVEL_BITS-1:0] level_down;
  logic [LEVEL_BITS-1:0] level_next;

  // credit: the word in the output register is not yet counted by dp_free
  assign credit = !dp_blocked && (dp_free > {4'd0, dp_wr_valid});

  // slot decision
  assign send = credit && eligible_q && (level_q != '0);

  // MTP start, also forced once when the crossing is blocked so that the stream restarts at slot 1
  assign restart = dp_blocked && !fresh_q;
  assign mtp_start = (credit && slot_q == 6'd63) || restart;

  assign slot_next = slot_q + 6'd1;
  assign next_eligible = (slot_next >= eligible_first) && (slot_next <= eligible_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 6'd1;
      eligible_q <= 1'b0;
      fresh_q <= 1'b1;
    end else if (mtp_start) begin
      slot_q <= 6'd1;
      eligible_q <= first_slot_eligible;
      fresh_q <= 1'b1;
    end else if (credit) begin
      slot_q <= slot_next;
      eligible_q <= next_eligible;
      fresh_q <= 1'b0;
    end
  end

  // queue level
  assign level_up = level_q + LEVEL_BITS'(1);
  assign level_down = level_q - LEVEL_BITS'(1);

  always_comb begin
    case ({push, send})
      2'b10: level_next = level_up;
      2'b01: level_next = level_down;
      default: level_next = level_q;
    endcase
  end

  assign room = (level_q != LEVEL_BITS'(DEPTH));
  assign room_for_two = (level_q < LEVEL_BITS'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || dp_blocked) begin
      level_q <= '0;
      read_index_q <= '0;
      write_index_q <= '0;
    end else begin
      level_q <= level_next;
      if (send) begin
        read_index_q <= read_index_q + INDEX_BITS'(1);
      end
      if (push) begin
        write_index_q <= write_index_q + INDEX_BITS'(1);
      end
    end
  end

  // Queue storage. The free entry at the write index is written whenever there is room, pushed or
  // not, so that the wide write enable depends on registers only.
  always_ff @(posedge clk) begin
    if (room) begin
      entry_q[write_index_q] <= push_word;
    end
  end

  // Write to the DP crossing. The head word is registered whatever the decision and masked after the
  // register, so that the slot decision does not have to reach 128 data bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_wr_valid <= 1'b0;
      dp_wr_tag <= 6'd0;
      dp_wr_payload <= 1'b0;
    end else begin
      dp_wr_valid <= credit;
      dp_wr_tag <= slot_q;
      dp_wr_payload <= send;
    end
  end

  always_ff @(posedge clk) begin
    head_word_q <= entry_q[read_index_q];
  end

  assign dp_wr_data = head_word_q & {128{dp_wr_payload}};

endmodule
