// Slot allocation of the stream: pending copy, applied copy and the per-MTP fractional accumulator.
// The values for the coming MTP are computed one cycle ahead into registers, so the pacer only
// copies them at its MTP start. A load that these registers have not yet seen waits for the next MTP.
module pk_alloc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       alloc_load,
  input  logic [5:0] alloc_start,
  input  logic [5:0] alloc_end,
  input  logic [5:0] alloc_x,
  input  logic [7:0] alloc_y,
  input  logic       alloc_now,
  input  logic       mtp_start,
  output logic       has_slots,
  output logic [5:0] eligible_first,
  output logic [5:0] eligible_last,
  output logic       first_slot_eligible,
  output logic       alloc_applied
);

  // pending copy
  logic       pending_valid_q;
  logic       pending_now_q;
  logic [5:0] pending_start_q;
  logic [5:0] pending_end_q;
  logic [5:0] pending_x_q;
  logic [7:0] pending_y_q;
  logic       load_seen_q;

  // applied copy
  logic [5:0] applied_start_q;
  logic [5:0] applied_end_q;
  logic [5:0] applied_x_q;
  logic [7:0] applied_y_q;
  logic [7:0] fraction_q;
  logic       has_slots_q;
  logic [5:0] eligible_last_q;

  // values for the coming MTP
  logic       upcoming_from_pending_q;
  logic       upcoming_event_q;
  logic [5:0] upcoming_start_q;
  logic [5:0] upcoming_end_q;
  logic [5:0] upcoming_x_q;
  logic [7:0] upcoming_y_q;
  logic [7:0] upcoming_fraction_q;
  logic       upcoming_has_slots_q;
  logic [5:0] upcoming_eligible_last_q;
  logic       upcoming_first_eligible_q;

  logic [5:0] source_start;
  logic [5:0] source_end;
  logic [5:0] source_x;
  logic [7:0] source_y;
  logic [7:0] source_fraction;
  logic [8:0] fraction_sum;
  logic [6:0] slot_count;
  logic       source_has_slots;
  logic [5:0] range_size;
  logic [6:0] eligible_count;
  logic [5:0] source_eligible_last;

  // next MTP's slot count
  assign source_start = pending_valid_q ? pending_start_q : applied_start_q;
  assign source_end = pending_valid_q ? pending_end_q : applied_end_q;
  assign source_x = pending_valid_q ? pending_x_q : applied_x_q;
  assign source_y = pending_valid_q ? pending_y_q : applied_y_q;
  assign source_fraction = pending_valid_q ? 8'd0 : fraction_q;

  assign fraction_sum = {1'b0, source_fraction} + {1'b0, source_y};
  assign slot_count = {1'b0, source_x} + {6'd0, fraction_sum[8]};

  assign source_has_slots = (source_start != 6'd0) && (source_start <= source_end);
  assign range_size = source_end - source_start + 6'd1;
  assign eligible_count = (slot_count > {1'b0, range_size}) ? {1'b0, range_size} : slot_count;

  // an empty eligible range is coded as last = 0, since slot 0 is never the stream's
  always_comb begin
    if (source_has_slots && eligible_count != 7'd0) begin
      source_eligible_last = source_start + eligible_count[5:0] - 6'd1;
    end else begin
      source_eligible_last = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upcoming_from_pending_q <= 1'b0;
      upcoming_event_q <= 1'b0;
      upcoming_start_q <= 6'd0;
      upcoming_end_q <= 6'd0;
      upcoming_x_q <= 6'd0;
      upcoming_y_q <= 8'd0;
      upcoming_fraction_q <= 8'd0;
      upcoming_has_slots_q <= 1'b0;
      upcoming_eligible_last_q <= 6'd0;
      upcoming_first_eligible_q <= 1'b0;
    end else begin
      upcoming_from_pending_q <= pending_valid_q;
      upcoming_event_q <= pending_valid_q && !pending_now_q;
      upcoming_start_q <= source_start;
      upcoming_end_q <= source_end;
      upcoming_x_q <= source_x;
      upcoming_y_q <= source_y;
      upcoming_fraction_q <= fraction_sum[7:0];
      upcoming_has_slots_q <= source_has_slots;
      upcoming_eligible_last_q <= source_eligible_last;
      upcoming_first_eligible_q <= (source_start == 6'd1) && (source_eligible_last != 6'd0);
    end
  end

  // Pending copy. The values change only on a load or a core reset, so the gate opens for exactly
  // those; a cfg reset arrives here as a load of the defaults.
  logic pending_clk;

  clk_gate u_pending_gate (
    .clk        (clk),
    .enable     (!rst_n || alloc_load),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      load_seen_q <= 1'b0;
    end else begin
      load_seen_q <= alloc_load;
      if (alloc_load) begin
        pending_valid_q <= 1'b1;
      end else if (mtp_start && upcoming_from_pending_q && !load_seen_q) begin
        pending_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_now_q <= 1'b0;
      pending_start_q <= 6'd0;
      pending_end_q <= 6'd0;
      pending_x_q <= 6'd0;
      pending_y_q <= 8'd0;
    end else if (alloc_load) begin
      pending_now_q <= alloc_now;
      pending_start_q <= alloc_start;
      pending_end_q <= alloc_end;
      pending_x_q <= alloc_x;
      pending_y_q <= alloc_y;
    end
  end

  // applied copy, taken over at the MTP start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_start_q <= 6'd0;
      applied_end_q <= 6'd0;
      applied_x_q <= 6'd0;
      applied_y_q <= 8'd0;
      fraction_q <= 8'd0;
      has_slots_q <= 1'b0;
      eligible_last_q <= 6'd0;
      alloc_applied <= 1'b0;
    end else begin
      alloc_applied <= mtp_start && upcoming_event_q;
      if (mtp_start) begin
        applied_start_q <= upcoming_start_q;
        applied_end_q <= upcoming_end_q;
        applied_x_q <= upcoming_x_q;
        applied_y_q <= upcoming_y_q;
        fraction_q <= upcoming_fraction_q;
        has_slots_q <= upcoming_has_slots_q;
        eligible_last_q <= upcoming_eligible_last_q;
      end
    end
  end

  assign has_slots = has_slots_q;
  assign eligible_first = applied_start_q;
  assign eligible_last = eligible_last_q;
  assign first_slot_eligible = upcoming_first_eligible_q;

endmodule
