// Superblock framing, lock and descrambling of the aligned FRL lanes.
// The deskew hands over the first aligned start column; from there we count 511
// characters per lane and expect four start characters of one kind at every superblock
// boundary. The second good boundary locks the link, and every superblock that starts
// while locked is delivered. A missing or mixed start drops lock and restarts the search.
module frl_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [1:0]   in_columns,
  input  logic         in_align,
  input  logic [71:0]  in_column0,
  input  logic [71:0]  in_column1,
  input  logic         in_overrun,
  output logic         restart,
  output logic [1:0]   out_valid,
  output logic [1:0]   out_sb_start,
  output logic [63:0]  out_column0,
  output logic [63:0]  out_column1,
  output logic         out_abort,
  output logic         locked,
  output logic         lock_lost,
  output logic         superblock,
  output logic [3:0]   start_errors
);

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_SR = 2'b10;
  localparam logic [1:0] KIND_SSB = 2'b11;
  localparam logic [8:0] LAST_POSITION = 9'd510;
  localparam logic [15:0] SEEDS [4] = '{16'hFFFF, 16'hFFFE, 16'hFFFD, 16'hFFFC};

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    FIRST  = 2'd1,
    LOCKED = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic [8:0] position;
  logic [8:0] position0;
  logic [8:0] position1;
  logic [9:0] position_sum;
  logic delivering;
  logic delivering_next;

  logic [1:0] column_valid;
  logic [1:0] kind [2][4];
  logic [15:0] payload [2][4];
  logic [1:0] all_sr;
  logic [1:0] all_ssb;
  logic [1:0] start_good;
  logic entering;
  logic framed;
  logic [1:0] start_expected;
  logic [1:0] data_position;
  logic fail;
  logic start_accepted;
  logic [1:0] deliver;
  logic [3:0] error_sum;
  logic [15:0] plain [2][4];

  // Lanes of the two columns
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      kind[0][lane] = in_column0[18*lane+16 +: 2];
      kind[1][lane] = in_column1[18*lane+16 +: 2];
      payload[0][lane] = in_column0[18*lane +: 16];
      payload[1][lane] = in_column1[18*lane +: 16];
    end
    for (int column = 0; column < 2; column++) begin
      all_sr[column] = 1'b1;
      all_ssb[column] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        all_sr[column] = all_sr[column] && (kind[column][lane] == KIND_SR);
        all_ssb[column] = all_ssb[column] && (kind[column][lane] == KIND_SSB);
      end
    end
  end

  assign start_good = all_sr | all_ssb;
  assign column_valid = {in_columns == 2'd2, in_columns != 2'd0};

  // Character positions of this cycle's columns
  assign entering = (state == SEARCH) && in_align;
  assign framed = (state != SEARCH) || entering;
  assign position0 = (state == SEARCH) ? 9'd0 : position;
  assign position1 = (position0 == LAST_POSITION) ? 9'd0 : position0 + 9'd1;
  assign position_sum = {1'b0, position0} + {8'd0, in_columns};

  always_comb begin
    start_expected[0] = framed && column_valid[0] && (position0 == 9'd0);
    start_expected[1] = framed && column_valid[1] && (position1 == 9'd0);
    data_position[0] = framed && column_valid[0] && (position0 != 9'd0);
    data_position[1] = framed && column_valid[1] && (position1 != 9'd0);
  end

  // Boundary checks
  assign fail = (state != SEARCH)
             && (in_overrun
              || (start_expected[0] && !start_good[0])
              || (start_expected[1] && !start_good[1]));
  assign start_accepted = (state != SEARCH) && !fail && (|start_expected);

  always_comb begin
    state_next = state;
    delivering_next = delivering;
    if (!enable) begin
      state_next = SEARCH;
      delivering_next = 1'b0;
    end else if (fail) begin
      state_next = SEARCH;
      delivering_next = 1'b0;
    end else if (entering) begin
      state_next = FIRST;
    end else if (start_accepted) begin
      state_next = LOCKED;
      delivering_next = 1'b1;
    end
  end

  assign restart = !enable || fail;

  // A start in column 0 opens a superblock for column 1 in the same cycle
  always_comb begin
    deliver[0] = data_position[0] && delivering;
    if (fail) begin
      deliver[1] = 1'b0;
    end else if (start_expected[0]) begin
      deliver[1] = data_position[1] && delivering_next;
    end else begin
      deliver[1] = data_position[1] && delivering;
    end
  end

  // Descramblers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] reload;
    logic [1:0] step;
    logic [15:0] data0;
    logic [15:0] data1;

    assign reload[0] = start_expected[0] && (kind[0][lane] == KIND_SR);
    assign reload[1] = start_expected[1] && (kind[1][lane] == KIND_SR);
    assign step = data_position;
    assign data0 = (kind[0][lane] == KIND_DATA) ? payload[0][lane] : 16'h0000;
    assign data1 = (kind[1][lane] == KIND_DATA) ? payload[1][lane] : 16'h0000;

    frl_descrambler #(
      .SEED(SEEDS[lane])
    ) u_descrambler (
      .clk     (clk),
      .rst_n   (rst_n),
      .reload  (reload),
      .step    (step),
      .payload0(data0),
      .payload1(data1),
      .plain0  (plain[0][lane]),
      .plain1  (plain[1][lane])
    );
  end

  // Start characters at data positions. Invalid characters are counted at the lane decoders.
  always_comb begin
    error_sum = 4'd0;
    for (int column = 0; column < 2; column++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (data_position[column] && (kind[column][lane] == KIND_SR || kind[column][lane] == KIND_SSB)) begin
          error_sum = error_sum + 4'd1;
        end
      end
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      delivering <= 1'b0;
      position <= 9'd0;
    end else begin
      state <= state_next;
      delivering <= delivering_next;
      if (position_sum > 10'(LAST_POSITION)) begin
        position <= 9'(position_sum - 10'd511);
      end else begin
        position <= position_sum[8:0];
      end
    end
  end

  // Columns and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_sb_start <= 2'b00;
      out_abort <= 1'b0;
      lock_lost <= 1'b0;
      superblock <= 1'b0;
      start_errors <= 4'd0;
    end else begin
      out_valid <= deliver;
      out_sb_start[0] <= position0 == 9'd1;
      out_sb_start[1] <= position1 == 9'd1;
      out_abort <= fail || (!enable && state != SEARCH);
      lock_lost <= fail && (state == LOCKED);
      superblock <= start_accepted && enable;
      start_errors <= error_sum;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_column0[16*lane +: 16] <= plain[0][lane];
      out_column1[16*lane +: 16] <= plain[1][lane];
    end
  end

  assign locked = (state == LOCKED);

endmodule
