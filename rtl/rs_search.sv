// Error search and evaluation over PARALLEL symbols per cycle, and the error table
//
// Window n covers block symbols nP to nP+P-1. Within a window each codeword owns a run of consecutive
// positions starting at its position counter, so we keep its locator terms (sigma1 a^(p+1), sigma2
// a^(2p+2)) and its value term (A a^-(p+1)) as running products and evaluate every offset with constant
// multipliers. A zero locator sum marks an error of value A X + B; the first error of codeword c goes
// to table entry 2c and the second to 2c+1.
module rs_search
  import gf256_pkg::*;
#(
  parameter int PARALLEL = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load_valid,
  input  logic [1:0]      load_index,
  input  gf_t             load_sigma0,
  input  gf_t             load_sigma1,
  input  gf_t             load_sigma2,
  input  gf_t             load_scale,
  input  gf_t             load_offset,
  input  logic            load_zero,
  input  logic            load_one,
  input  logic            load_two,
  input  logic            load_trace,
  output logic            block_correctable,
  output logic [3:0]      block_errors,
  input  logic            checking,
  input  logic            start,
  output logic            busy,
  output logic [10:0]     searched_symbols,
  output logic [7:0]      entry_valid,
  output gf_t             entry_position [8],
  output gf_t             entry_value [8]
);

  localparam int EVALUATORS = (PARALLEL + 3) / 4;
  localparam int STEP_LOW = PARALLEL / 4;
  localparam int STEP_HIGH = EVALUATORS;
  localparam int BLOCK_SYMBOLS = 1020;
  localparam logic [1:0] PHASE_STEP = 2'(PARALLEL % 4);

  localparam gf_matrix_t LOCATOR1_STEP_LOW = gf_alpha_matrix(STEP_LOW);
  localparam gf_matrix_t LOCATOR1_STEP_HIGH = gf_alpha_matrix(STEP_HIGH);
  localparam gf_matrix_t LOCATOR2_STEP_LOW = gf_alpha_matrix(2 * STEP_LOW);
  localparam gf_matrix_t LOCATOR2_STEP_HIGH = gf_alpha_matrix(2 * STEP_HIGH);
  localparam gf_matrix_t VALUE_STEP_LOW = gf_alpha_matrix(-STEP_LOW);
  localparam gf_matrix_t VALUE_STEP_HIGH = gf_alpha_matrix(-STEP_HIGH);

  // Bit r is set when a codeword whose first symbol is r places into the window has STEP_HIGH positions
  function automatic logic [3:0] high_step_leads();
    logic [3:0] leads;
    for (int r = 0; r < 4; r++) begin
      leads[r] = (PARALLEL - 1 - r) / 4 + 1 == STEP_HIGH;
    end
    return leads;
  endfunction

  localparam logic [3:0] HIGH_STEP_LEADS = high_step_leads();

  // Codeword state
  gf_t sigma0_q [4];
  gf_t locator1_q [4];
  gf_t locator2_q [4];
  gf_t value_term_q [4];
  gf_t offset_q [4];
  logic [7:0] position_q [4];
  logic [3:0] zero_q;
  logic [3:0] one_q;
  logic [3:0] two_q;
  logic [3:0] trace_q;

  // Window state
  logic active_q;
  logic [1:0] phase_q;
  logic [10:0] window_start_q;
  logic found_window_q;
  logic last_window;

  assign last_window = window_start_q + 11'(PARALLEL) >= 11'(BLOCK_SYMBOLS);

  // Gated clocks. start comes only in the decode slot's check cycle (checking), so the enables take
  // that register decode instead of start, which waits on the correctable decision.
  logic search_clk;
  logic found_clk;
  logic table_clk;

  clk_gate u_search_gate (
    .clk        (clk),
    .enable     (!rst_n || checking || load_valid || active_q),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  clk_gate u_found_gate (
    .clk        (clk),
    .enable     (!rst_n || active_q),
    .test_enable(scan_en),
    .gated_clk  (found_clk)
  );

  // The table's valid bits and the searched count reset with the domain, so the reset is part of
  // this enable.
  clk_gate u_table_gate (
    .clk        (clk),
    .enable     (!rst_n || checking || found_window_q),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
    end else if (active_q && last_window) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge search_clk) begin
    if (start) begin
      phase_q <= 2'd0;
      window_start_q <= 11'd0;
    end else if (active_q) begin
      phase_q <= phase_q + PHASE_STEP;
      window_start_q <= window_start_q + 11'(PARALLEL);
    end
  end

  // Decision inputs
  logic [3:0] correctable;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      correctable[c] = zero_q[c] || one_q[c] || (two_q[c] && !trace_q[c]);
    end
  end

  assign block_correctable = &correctable;

  always_comb begin
    block_errors = 4'd0;
    for (int c = 0; c < 4; c++) begin
      block_errors = block_errors + {2'b00, two_q[c], one_q[c]};
    end
  end

  // Evaluation
  logic [EVALUATORS-1:0] hit [4];
  gf_t error_value [4][EVALUATORS];
  logic [3:0] step_high;

  for (genvar c = 0; c < 4; c++) begin : g_codeword
    logic [1:0] lead;

    assign lead = 2'(c) - phase_q;
    assign step_high[c] = HIGH_STEP_LEADS[lead];

    for (genvar d = 0; d < EVALUATORS; d++) begin : g_offset
      localparam gf_matrix_t LOCATOR1_AT = gf_alpha_matrix(d + 1);
      localparam gf_matrix_t LOCATOR2_AT = gf_alpha_matrix(2 * d + 2);
      localparam gf_matrix_t VALUE_AT = gf_alpha_matrix(-(d + 1));
      gf_t locator_sum;
      logic in_window;
      logic in_codeword;

      assign locator_sum = sigma0_q[c]
                         ^ gf_apply(locator1_q[c], LOCATOR1_AT)
                         ^ gf_apply(locator2_q[c], LOCATOR2_AT);
      assign in_window = d < STEP_LOW || step_high[c];
      assign in_codeword = {1'b0, position_q[c]} + 9'(d) <= 9'd254;
      assign hit[c][d] = active_q && !zero_q[c] && in_window && in_codeword && locator_sum == 8'h00;
      assign error_value[c][d] = gf_apply(value_term_q[c], VALUE_AT) ^ offset_q[c];
    end
  end

  // Load from the solver, then step once per window
  always_ff @(posedge search_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (load_valid && load_index == 2'(c)) begin
        sigma0_q[c] <= load_sigma0;
        locator1_q[c] <= load_sigma1;
        locator2_q[c] <= load_sigma2;
        value_term_q[c] <= load_scale;
        offset_q[c] <= load_offset;
        position_q[c] <= 8'd0;
      end else if (active_q) begin
        if (step_high[c]) begin
          locator1_q[c] <= gf_apply(locator1_q[c], LOCATOR1_STEP_HIGH);
          locator2_q[c] <= gf_apply(locator2_q[c], LOCATOR2_STEP_HIGH);
          value_term_q[c] <= gf_apply(value_term_q[c], VALUE_STEP_HIGH);
          position_q[c] <= position_q[c] + 8'(STEP_HIGH);
        end else begin
          locator1_q[c] <= gf_apply(locator1_q[c], LOCATOR1_STEP_LOW);
          locator2_q[c] <= gf_apply(locator2_q[c], LOCATOR2_STEP_LOW);
          value_term_q[c] <= gf_apply(value_term_q[c], VALUE_STEP_LOW);
          position_q[c] <= position_q[c] + 8'(STEP_LOW);
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (load_valid && load_index == 2'(c)) begin
        zero_q[c] <= load_zero;
        one_q[c] <= load_one;
        two_q[c] <= load_two;
        trace_q[c] <= load_trace;
      end
    end
  end

  // Evaluation results
  logic [10:0] found_end_q;
  logic [EVALUATORS-1:0] found_hit_q [4];
  gf_t found_value_q [4][EVALUATORS];
  logic [7:0] found_position_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_window_q <= 1'b0;
    end else begin
      found_window_q <= active_q;
    end
  end

  always_ff @(posedge found_clk) begin
    found_end_q <= window_start_q + 11'(PARALLEL);
    found_hit_q <= hit;
    found_value_q <= error_value;
    found_position_q <= position_q;
  end

  // Error table
  logic [1:0] table_valid_q [4];
  gf_t table_position_q [4][2];
  gf_t table_value_q [4][2];

  // First hit of a codeword in slot 0, the next in slot 1
  logic [1:0] table_write [4][EVALUATORS];
  logic [1:0] table_set [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic slot;
      slot = table_valid_q[c][0];
      table_set[c] = 2'b00;
      for (int d = 0; d < EVALUATORS; d++) begin
        table_write[c][d] = 2'b00;
        if (found_window_q && found_hit_q[c][d]) begin
          table_write[c][d][slot] = 1'b1;
          slot = 1'b1;
        end
        table_set[c] = table_set[c] | table_write[c][d];
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n || start) begin
        table_valid_q[c] <= 2'b00;
      end else begin
        table_valid_q[c] <= table_valid_q[c] | table_set[c];
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < EVALUATORS; d++) begin
        for (int e = 0; e < 2; e++) begin
          if (table_write[c][d][e]) begin
            table_position_q[c][e] <= found_position_q[c] + 8'(d);
            table_value_q[c][e] <= found_value_q[c][d];
          end
        end
      end
    end
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n || start) begin
      searched_symbols <= 11'd0;
    end else if (found_window_q) begin
      searched_symbols <= found_end_q;
    end
  end

  assign busy = active_q || found_window_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[2*c+e] = table_valid_q[c][e];
        entry_position[2*c+e] = table_position_q[c][e];
        entry_value[2*c+e] = table_value_q[c][e];
      end
    end
  end

endmodule
