// Reed-Solomon decoder for the FRL character blocks, RS(255,251) with four interleaved codewords
//
// Blocks are written into the two codeword buffers in turn while their syndromes are summed. A
// finished block waits in the syndrome hold bank until the decode slot is free; the slot then solves
// the four key equations, drops the block if any codeword is uncorrectable, and otherwise runs the
// error search and the corrected read-out together, the read-out never passing the search. Input
// stalls only when a new block would land in a buffer whose read-out has not finished.
module rs_dec
  import gf256_pkg::*;
#(
  parameter int RS_PARALLEL = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] rs_in_data,
  input  logic        rs_in_valid,
  input  logic        rs_in_first,
  input  logic        rs_in_last,
  input  logic        rs_in_sb_first,
  input  logic        rs_in_resync,
  output logic        rs_in_ready,
  output logic [63:0] df_in_data,
  output logic [1:0]  df_in_valid,
  output logic        df_in_first,
  output logic        df_in_last,
  output logic        df_in_resync,
  input  logic        df_in_ready,
  output logic        rs_block_done,
  output logic [3:0]  rs_block_corrected,
  output logic        rs_bad_block,
  output logic        rs_cut_block,
  output logic        rs_superblock_done
);

  // Cycles from the last input beat of a block to its first search window
  localparam int LATENCY = 12;

  if (RS_PARALLEL < 6 || RS_PARALLEL > 12) begin : g_parallel_range
    $fatal(1, "RS_PARALLEL must be 6 to 12");
  end

  if (LATENCY + (1020 + RS_PARALLEL - 1) / RS_PARALLEL > 191) begin : g_deadline
    $fatal(1, "RS_PARALLEL too small for the codeword buffer deadline");
  end

  localparam logic [6:0] LAST_BEAT = 7'd127;

  // Block framing at the input port
  logic accept;
  logic starting;
  logic in_block_q;
  logic [6:0] beat_count_q;
  logic in_macro_q;
  logic [1:0] macro_busy_q;
  logic [1:0] macro_sb_first_q;
  logic [1:0] macro_resync_q;
  logic lost_q;
  logic ready_q;

  logic write_beat;
  logic complete;
  logic cut;
  logic stray;
  logic in_block_next;
  logic in_macro_next;
  logic [1:0] macro_busy_next;
  logic [1:0] macro_release;

  assign accept = rs_in_valid && ready_q;
  assign starting = rs_in_first || rs_in_resync;

  // A block must end with rs_in_last on exactly its 128th beat, or it is cut
  always_comb begin
    write_beat = 1'b0;
    complete = 1'b0;
    cut = 1'b0;
    stray = 1'b0;
    in_block_next = in_block_q;
    in_macro_next = in_macro_q;
    macro_busy_next = macro_busy_q & ~macro_release;
    if (accept) begin
      if (starting) begin
        write_beat = 1'b1;
        cut = in_block_q || rs_in_last;
        in_block_next = !rs_in_last;
        macro_busy_next[in_macro_q] = !rs_in_last;
      end else if (in_block_q) begin
        write_beat = 1'b1;
        if (rs_in_last && beat_count_q == LAST_BEAT) begin
          complete = 1'b1;
          in_block_next = 1'b0;
          in_macro_next = !in_macro_q;
        end else if (rs_in_last || beat_count_q == LAST_BEAT) begin
          cut = 1'b1;
          in_block_next = 1'b0;
          macro_busy_next[in_macro_q] = 1'b0;
        end
      end else begin
        stray = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block_q <= 1'b0;
      in_macro_q <= 1'b0;
      macro_busy_q <= 2'b00;
      lost_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_block_q <= in_block_next;
      in_macro_q <= in_macro_next;
      macro_busy_q <= macro_busy_next;
      if (accept && starting && !rs_in_last) begin
        lost_q <= 1'b0;
      end else if (cut || stray) begin
        lost_q <= 1'b1;
      end
      ready_q <= in_block_next || !macro_busy_next[in_macro_next];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && starting) begin
      beat_count_q <= 7'd1;
      macro_sb_first_q[in_macro_q] <= rs_in_sb_first;
      macro_resync_q[in_macro_q] <= lost_q || rs_in_resync || in_block_q;
    end else if (write_beat) begin
      beat_count_q <= beat_count_q + 7'd1;
    end
  end

  assign rs_in_ready = ready_q;

  // Input register, which also feeds the buffers' write data
  logic beat_valid_q;
  logic beat_first_q;
  logic beat_last_q;
  logic beat_macro_q;
  logic [63:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= write_beat;
    end
  end

  // Every beat written is an accepted one, so the gate opens on accept, one level from registers.
  logic beat_clk;

  clk_gate u_beat_gate (
    .clk        (clk),
    .enable     (!rst_n || accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (write_beat) begin
      beat_first_q <= starting;
      beat_last_q <= complete;
      beat_macro_q <= in_macro_q;
      beat_data_q <= rs_in_data;
    end
  end

  // Codeword buffers, registered on both sides
  logic read_request;
  logic read_macro;
  logic [6:0] read_address;
  logic [1:0] memory_enable_q;
  logic [1:0] memory_write_q;
  logic [6:0] memory_address_q [2];
  logic [63:0] memory_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable_q <= 2'b00;
      memory_write_q <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        memory_enable_q[m] <= (write_beat && in_macro_q == 1'(m)) || (read_request && read_macro == 1'(m));
        memory_write_q[m] <= write_beat && in_macro_q == 1'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_beat && in_macro_q == 1'(m)) begin
        memory_address_q[m] <= starting ? 7'd0 : beat_count_q;
      end else if (read_request && read_macro == 1'(m)) begin
        memory_address_q[m] <= read_address;
      end
    end
  end

  sram_1rw #(.WORDS(128), .BITS(64)) u_cw_buf0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (memory_enable_q[0]),
    .we   (memory_write_q[0]),
    .addr (memory_address_q[0]),
    .wdata(beat_data_q),
    .rdata(memory_data[0])
  );

  sram_1rw #(.WORDS(128), .BITS(64)) u_cw_buf1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (memory_enable_q[1]),
    .we   (memory_write_q[1]),
    .addr (memory_address_q[1]),
    .wdata(beat_data_q),
    .rdata(memory_data[1])
  );

  // Syndromes and hold bank
  logic hold_pop;
  logic hold_full;
  logic hold_valid;
  logic [1:0] hold_index;
  logic [31:0] hold_syndromes;
  logic hold_macro_q;

  rs_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid_q),
    .beat_first    (beat_first_q),
    .beat_last     (beat_last_q),
    .beat_data     (beat_data_q),
    .hold_pop      (hold_pop),
    .hold_full     (hold_full),
    .hold_valid    (hold_valid),
    .hold_index    (hold_index),
    .hold_syndromes(hold_syndromes)
  );

  always_ff @(posedge clk) begin
    if (beat_valid_q && beat_last_q) begin
      hold_macro_q <= beat_macro_q;
    end
  end

  // Decode slot
  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_SOLVE,
    SLOT_CHECK,
    SLOT_RUN
  } slot_state_t;

  slot_state_t slot_state_q;
  logic slot_macro_q;
  logic slot_sb_first_q;
  logic slot_resync_q;
  logic bad_pending_q;
  logic launch;
  logic slot_start;
  logic slot_bad;

  logic solver_valid;
  logic [1:0] solver_index;
  gf_t solver_sigma0;
  gf_t solver_sigma1;
  gf_t solver_sigma2;
  gf_t solver_scale;
  gf_t solver_offset;
  logic solver_zero;
  logic solver_one;
  logic solver_two;
  logic solver_trace;

  logic block_correctable;
  logic [3:0] block_errors;
  logic search_busy;
  logic [10:0] searched_symbols;
  logic [7:0] entry_valid;
  gf_t entry_position [8];
  gf_t entry_value [8];

  logic last_read;
  logic readout_busy;
  logic readout_done;

  assign launch = slot_state_q == SLOT_IDLE && hold_full;
  assign hold_pop = launch || (slot_state_q == SLOT_SOLVE && hold_valid);
  assign slot_start = slot_state_q == SLOT_CHECK && block_correctable;
  assign slot_bad = slot_state_q == SLOT_CHECK && !block_correctable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state_q <= SLOT_IDLE;
    end else begin
      case (slot_state_q)
        SLOT_IDLE: begin
          if (launch) begin
            slot_state_q <= SLOT_SOLVE;
          end
        end
        SLOT_SOLVE: begin
          if (solver_valid && solver_index == 2'd3) begin
            slot_state_q <= SLOT_CHECK;
          end
        end
        SLOT_CHECK: begin
          slot_state_q <= block_correctable ? SLOT_RUN : SLOT_IDLE;
        end
        default: begin
          if (!search_busy && !readout_busy) begin
            slot_state_q <= SLOT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      slot_macro_q <= hold_macro_q;
      slot_sb_first_q <= macro_sb_first_q[hold_macro_q];
      slot_resync_q <= macro_resync_q[hold_macro_q];
    end else if (slot_start) begin
      slot_resync_q <= slot_resync_q || bad_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_pending_q <= 1'b0;
    end else if (slot_bad) begin
      bad_pending_q <= 1'b1;
    end else if (slot_start) begin
      bad_pending_q <= 1'b0;
    end
  end

  // Buffer release: after the last read of a block, or when the block is dropped
  always_comb begin
    macro_release = 2'b00;
    if (last_read || slot_bad) begin
      macro_release[slot_macro_q] = 1'b1;
    end
  end

  rs_solver u_solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_pending  (hold_valid),
    .in_valid    (hold_pop),
    .in_index    (hold_index),
    .in_syndromes(hold_syndromes),
    .out_valid   (solver_valid),
    .out_index   (solver_index),
    .out_sigma0  (solver_sigma0),
    .out_sigma1  (solver_sigma1),
    .out_sigma2  (solver_sigma2),
    .out_scale   (solver_scale),
    .out_offset  (solver_offset),
    .out_zero    (solver_zero),
    .out_one     (solver_one),
    .out_two     (solver_two),
    .out_trace   (solver_trace)
  );

  rs_search #(.PARALLEL(RS_PARALLEL)) u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (solver_valid),
    .load_index       (solver_index),
    .load_sigma0      (solver_sigma0),
    .load_sigma1      (solver_sigma1),
    .load_sigma2      (solver_sigma2),
    .load_scale       (solver_scale),
    .load_offset      (solver_offset),
    .load_zero        (solver_zero),
    .load_one         (solver_one),
    .load_two         (solver_two),
    .load_trace       (solver_trace),
    .block_correctable(block_correctable),
    .block_errors     (block_errors),
    .checking         (slot_state_q == SLOT_CHECK),
    .start            (slot_start),
    .busy             (search_busy),
    .searched_symbols (searched_symbols),
    .entry_valid      (entry_valid),
    .entry_position   (entry_position),
    .entry_value      (entry_value)
  );

  rs_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (slot_start),
    .start_macro     (slot_macro_q),
    .start_resync    (slot_resync_q || bad_pending_q),
    .searched_symbols(searched_symbols),
    .entry_valid     (entry_valid),
    .entry_position  (entry_position),
    .entry_value     (entry_value),
    .read_request    (read_request),
    .read_macro      (read_macro),
    .read_address    (read_address),
    .read_data0      (memory_data[0]),
    .read_data1      (memory_data[1]),
    .last_read       (last_read),
    .busy            (readout_busy),
    .done            (readout_done),
    .df_in_data      (df_in_data),
    .df_in_valid     (df_in_valid),
    .df_in_first     (df_in_first),
    .df_in_last      (df_in_last),
    .df_in_resync    (df_in_resync),
    .df_in_ready     (df_in_ready)
  );

  // Events; a superblock counts when its four blocks are delivered in a row
  logic [1:0] superblock_blocks_q;
  logic superblock_complete;

  assign superblock_complete = readout_done && !slot_sb_first_q && !slot_resync_q && superblock_blocks_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      superblock_blocks_q <= 2'd0;
    end else if (readout_done) begin
      if (slot_sb_first_q) begin
        superblock_blocks_q <= 2'd1;
      end else if (slot_resync_q || superblock_blocks_q == 2'd0 || superblock_complete) begin
        superblock_blocks_q <= 2'd0;
      end else begin
        superblock_blocks_q <= superblock_blocks_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_block_done <= 1'b0;
      rs_block_corrected <= 4'd0;
      rs_bad_block <= 1'b0;
      rs_cut_block <= 1'b0;
      rs_superblock_done <= 1'b0;
    end else begin
      rs_block_done <= readout_done;
      rs_block_corrected <= readout_done ? block_errors : 4'd0;
      rs_bad_block <= slot_bad;
      rs_cut_block <= cut;
      rs_superblock_done <= superblock_complete;
    end
  end

endmodule
