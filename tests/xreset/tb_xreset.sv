// Crossing resets: each domain pin pulsed alone while the far ends run, for the RTL or a netlist
`timescale 1ns/1ps

module tb_xreset;

  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONTROL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_FLAGS = 16'h00C;
  localparam logic [15:0] REG_SLOT_RANGE = 16'h020;
  localparam logic [15:0] REG_SLOT_ALLOC = 16'h024;
  localparam logic [15:0] REG_ALLOC_TRIGGER = 16'h028;
  localparam logic [15:0] REG_H_ACTIVE = 16'h030;
  localparam logic [15:0] REG_RS_BLOCKS = 16'h060;
  localparam logic [15:0] REG_FRL_CHAR_ERRORS = 16'h06C;
  localparam logic [15:0] REG_DP_MTPS = 16'h070;

  localparam logic [31:0] ID_VALUE = 32'h50434F4E;
  localparam logic [31:0] FRL_ENABLE = 32'h1;
  localparam logic [31:0] STREAM_ENABLE = 32'h2;
  localparam logic [31:0] SCRAMBLE_ENABLE = 32'h4;
  localparam logic [31:0] RUNNING = FRL_ENABLE | STREAM_ENABLE | SCRAMBLE_ENABLE;

  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_ALLOC_APPLIED = 2;
  localparam int STATUS_CORE_BUSY = 6;
  localparam int STATUS_DP_BUSY = 7;

  localparam logic [31:0] FLAG_FRL_OVERFLOW = 32'h001;
  localparam logic [31:0] FLAG_RS_CUT = 32'h002;
  localparam logic [31:0] FLAG_TIMING = 32'h010;
  localparam logic [31:0] FLAG_DP_UNDERFLOW = 32'h080;
  localparam logic [31:0] FLAG_LOCK_LOST = 32'h100;
  localparam logic [31:0] FLAG_CHAR_ERROR = 32'h200;
  localparam logic [31:0] FLAG_ALLOC = 32'h400;
  localparam logic [31:0] ALL_FLAGS = 32'h7FF;

  // flags that each reset alone may set by itself
  localparam logic [31:0] FRL_RESET_FLAGS = FLAG_RS_CUT | FLAG_TIMING;
  localparam logic [31:0] CORE_RESET_FLAGS = FLAG_DP_UNDERFLOW | FLAG_TIMING;
  localparam logic [31:0] DP_RESET_FLAGS = 32'h0;
  localparam logic [31:0] CFG_RESET_FLAGS = FLAG_RS_CUT | FLAG_TIMING | FLAG_LOCK_LOST;

  localparam int FRL_WORDS = 8192;
  localparam real FRL_PERIOD = 3.0;
  localparam real MTP_NS = 66 * 1.6;
  localparam int INJECT_POSITION = 100;

  // Clocks at full rate, each pair of taps at its own phase
  logic core_clk_full = 1'b0;
  logic core_clk_half = 1'b0;
  logic dp_clk_full = 1'b0;
  logic dp_clk_half = 1'b0;
  logic frl_clk = 1'b0;
  logic cfg_clk = 1'b0;
  bit   frl_run = 1'b1;

  initial forever begin
    #0.5 core_clk_full = 1'b1;
    #0.5 core_clk_full = 1'b0;
  end

  initial begin
    #0.3;
    forever #1.0 core_clk_half = ~core_clk_half;
  end

  initial forever begin
    #0.8 dp_clk_full = 1'b1;
    #0.8 dp_clk_full = 1'b0;
  end

  initial begin
    #0.4;
    forever #1.6 dp_clk_half = ~dp_clk_half;
  end

  initial begin
    #0.15;
    forever begin
      if (!frl_run) wait (frl_run);
      #(FRL_PERIOD / 2.0) frl_clk = 1'b1;
      #(FRL_PERIOD / 2.0) frl_clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  logic         frl_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         dp_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic [143:0] frl_rx_data = '0;
  logic [3:0]   frl_rx_valid = '0;
  wire  [127:0] dp_tx_data;
  wire  [7:0]   scan_out;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire          reg_err;
  wire          reg_irq;
  wire  [31:0]  reg_rdata;

  rajang_pcon dut (
    .core_clk_full(core_clk_full),
    .core_clk_half(core_clk_half),
    .core_clk_sel (1'b0),
    .dp_clk_full  (dp_clk_full),
    .dp_clk_half  (dp_clk_half),
    .dp_clk_sel   (1'b0),
    .frl_clk      (frl_clk),
    .cfg_clk      (cfg_clk),
    .scan_clk     (1'b0),
    .frl_rst_n    (frl_rst_n),
    .core_rst_n   (core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .frl_rx_data  (frl_rx_data),
    .frl_rx_valid (frl_rx_valid),
    .dp_tx_data   (dp_tx_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq),
    .reg_rdata    (reg_rdata)
  );

  // Probes of the FRL crossing. Registers keep their names in the netlist, where each flop gives its
  // value inverted on QN, and the reset synchronizers end in a kept AO22 cell.
  logic [2:0] slot_count;
  logic [3:0] rd_bin;
  logic [3:0] wr_bin_at_rd;
  logic [3:0] wr_bin;
  logic [3:0] rd_bin_at_wr;
  logic [4:0] char_error_count;
  logic       rd_crossing_rst_n;
  logic       wr_crossing_rst_n;
  logic       core_domain_rst_n;
  logic       frl_domain_rst_n;

`ifdef XRESET_NETLIST
  assign slot_count = ~{dut.\u_frl_fifo/slot_count[2]$_SDFF_PP0_ .QN,
                        dut.\u_frl_fifo/slot_count[1]$_SDFF_PP0_ .QN,
                        dut.\u_frl_fifo/slot_count[0]$_SDFF_PP0_ .QN};
  assign rd_bin = ~{dut.\u_frl_fifo/u_rd_pointer/bin[3]$_DFF_P_ .QN,
                    dut.\u_frl_fifo/u_rd_pointer/bin[2]$_DFF_P_ .QN,
                    dut.\u_frl_fifo/u_rd_pointer/bin[1]$_DFF_P_ .QN,
                    dut.\u_frl_fifo/u_rd_pointer/bin[0]$_DFF_P_ .QN};
  assign wr_bin_at_rd = ~{dut.\u_frl_fifo/u_wr_pointer_sync/bin[3]$_DFF_P_ .QN,
                          dut.\u_frl_fifo/u_wr_pointer_sync/bin[2]$_DFF_P_ .QN,
                          dut.\u_frl_fifo/u_wr_pointer_sync/bin[1]$_DFF_P_ .QN,
                          dut.\u_frl_fifo/u_wr_pointer_sync/bin[0]$_DFF_P_ .QN};
  assign wr_bin = ~{dut.\u_frl_fifo/u_wr_pointer/bin[3]$_SDFF_PP0_ .QN,
                    dut.\u_frl_fifo/u_wr_pointer/bin[2]$_SDFF_PP0_ .QN,
                    dut.\u_frl_fifo/u_wr_pointer/bin[1]$_SDFF_PP0_ .QN,
                    dut.\u_frl_fifo/u_wr_pointer/bin[0]$_SDFF_PP0_ .QN};
  assign rd_bin_at_wr = ~{dut.\u_frl_fifo/u_rd_pointer_sync/bin[3]$_SDFF_PP0_ .QN,
                          dut.\u_frl_fifo/u_rd_pointer_sync/bin[2]$_SDFF_PP0_ .QN,
                          dut.\u_frl_fifo/u_rd_pointer_sync/bin[1]$_SDFF_PP0_ .QN,
                          dut.\u_frl_fifo/u_rd_pointer_sync/bin[0]$_SDFF_PP0_ .QN};
  assign char_error_count = ~{dut.\u_frl_rx/char_error_count[4]$_SDFF_PP0_ .QN,
                              dut.\u_frl_rx/char_error_count[3]$_SDFF_PP0_ .QN,
                              dut.\u_frl_rx/char_error_count[2]$_SDFF_PP0_ .QN,
                              dut.\u_frl_rx/char_error_count[1]$_SDFF_PP0_ .QN,
                              dut.\u_frl_rx/char_error_count[0]$_SDFF_PP0_ .QN};
  assign rd_crossing_rst_n = dut.\u_clk_rst/u_frl_fifo_rd_rst/u_bypass .Y;
  assign wr_crossing_rst_n = dut.\u_clk_rst/u_frl_fifo_wr_rst/u_bypass .Y;
  assign core_domain_rst_n = dut.\u_clk_rst/u_core_rst/u_bypass .Y;
  assign frl_domain_rst_n = dut.\u_clk_rst/u_frl_rst/u_bypass .Y;
`else
  assign slot_count = dut.u_frl_fifo.slot_count;
  assign rd_bin = dut.u_frl_fifo.rd_bin;
  assign wr_bin_at_rd = dut.u_frl_fifo.wr_bin_at_rd;
  assign wr_bin = dut.u_frl_fifo.wr_bin;
  assign rd_bin_at_wr = dut.u_frl_fifo.rd_bin_at_wr;
  assign char_error_count = dut.char_error_count;
  assign rd_crossing_rst_n = dut.frl_fifo_rd_rst_n;
  assign wr_crossing_rst_n = dut.frl_fifo_wr_rst_n;
  assign core_domain_rst_n = dut.core_rst_sync_n;
  assign frl_domain_rst_n = dut.frl_rst_sync_n;
`endif

  // Results
  int    errors = 0;
  string stage = "bring-up";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $error("FAIL %s: %s (at %0.3f ns)", stage, message, $realtime);
  endtask

  // FRL lanes: the small case's loop, with one invalid data character swapped in on request
  logic [147:0] frl_loop [0:FRL_WORDS-1];
  logic [31:0]  meta [0:31];
  int           frl_cycles;
  int           frl_position = 0;
  bit           frl_drive = 1'b0;
  bit           inject_armed = 1'b0;
  realtime      inject_time;
  event         injected;
  event         loop_started;

  always @(negedge frl_clk) begin
    logic [147:0] word;
    if (frl_drive) begin
      word = frl_loop[frl_position];
      if (inject_armed && frl_position == INJECT_POSITION) begin
        word[17:0] = 18'h3FFFF;
        inject_armed = 1'b0;
        inject_time = $realtime;
        ->injected;
      end
      frl_rx_valid <= word[147:144];
      frl_rx_data <= word[143:0];
      if (frl_position == 0) ->loop_started;
      frl_position = frl_position + 1 == frl_cycles ? 0 : frl_position + 1;
    end else begin
      frl_rx_valid <= '0;
      frl_rx_data <= '0;
    end
  end

  // Register port: fixed latency of one cycle
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, input int limit = 1);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < limit);
    rdata = reg_rdata;
    if (!reg_ack) fail($sformatf("no acknowledge for %h within %0d cycles", address, limit));
    else if (reg_err) fail($sformatf("access to %h refused", address));
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input int limit = 1);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, limit);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input int limit = 1);
    access(1'b0, address, 32'h0, data, limit);
  endtask

  task automatic wait_status(input int status_bit, input bit level, input real limit_ns, input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    read_register(REG_STATUS, value);
    while (value[status_bit] != level && $realtime - start < limit_ns) read_register(REG_STATUS, value);
    if (value[status_bit] != level) fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns", what, status_bit,
                                                   level, limit_ns));
  endtask

  // every bit of `required` set, none outside `allowed`
  task automatic check_flags(input logic [31:0] required, input logic [31:0] allowed, input string what);
    logic [31:0] value;
    read_register(REG_FLAGS, value);
    if ((value & required) != required) fail($sformatf("%s: FLAGS %h lacks %h", what, value, required & ~value));
    if ((value & ~(allowed | required)) != 0) fail($sformatf("%s: FLAGS %h has %h without its event", what, value,
                                                            value & ~(allowed | required)));
  endtask

  task automatic clear_flags();
    write_register(REG_FLAGS, ALL_FLAGS);
  endtask

  int unsigned random_state = 32'h2545_F491;

  function automatic real random_ns(input real limit);
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return limit * real'(random_state[30:8]) / real'(1 << 23);
  endfunction

  // Crossing monitors. Each check runs in the middle of its clock's cycle on what the edge before left,
  // with the reset levels that edge saw.
  bit       monitors_on = 1'b0;
  bit       core_edge_rd_reset;
  bit       core_edge_domain_reset;
  bit       core_edge_wr_reset;
  bit       frl_edge_rd_reset;
  int       core_edges_wr_reset = 0;
  int       frl_edges_rd_reset = 0;
  logic [2:0] slot_count_before = '0;
  int       core_loads_in_reset = 0;
  int       slot_counts_seen [8];

  always @(posedge core_clk_full) begin
    core_edge_rd_reset = !rd_crossing_rst_n;
    core_edge_domain_reset = !core_domain_rst_n;
    core_edge_wr_reset = !wr_crossing_rst_n;
  end

  always @(posedge frl_clk) frl_edge_rd_reset = !rd_crossing_rst_n;

  always @(negedge core_clk_full) begin
    if (monitors_on) begin
      core_edges_wr_reset = core_edge_wr_reset ? core_edges_wr_reset + 1 : 0;

      // no entry taken from the crossing at an edge of its crossing reset
      if (core_edge_rd_reset && !core_edge_domain_reset && slot_count > slot_count_before) begin
        core_loads_in_reset++;
        fail($sformatf("FRL slot queue took an entry at a core_clk edge in the crossing reset: slot_count %0d -> %0d, rd_bin %0d, wr_bin_at_rd %0d",
                       slot_count_before, slot_count, rd_bin, wr_bin_at_rd));
      end

      // both pointers of the core end restart from 0
      if (core_edge_rd_reset && (rd_bin != 4'd0 || wr_bin_at_rd != 4'd0)) begin
        fail($sformatf("core end pointers rd_bin %0d, wr_bin_at_rd %0d after an edge of the crossing reset", rd_bin,
                       wr_bin_at_rd));
      end

      // the core end sees the crossing empty while the FRL end is in its crossing reset
      if (core_edges_wr_reset >= 3 && wr_bin_at_rd != 4'd0) begin
        fail($sformatf("core end sees wr_bin_at_rd %0d while the FRL end is in its crossing reset", wr_bin_at_rd));
      end

      if (4'(wr_bin_at_rd - rd_bin) > 4'd8) begin
        fail($sformatf("core end sees %0d entries (rd_bin %0d, wr_bin_at_rd %0d)", 4'(wr_bin_at_rd - rd_bin), rd_bin,
                       wr_bin_at_rd));
      end
    end
    slot_count_before = slot_count;
  end

  always @(negedge frl_clk) begin
    if (monitors_on) begin
      frl_edges_rd_reset = frl_edge_rd_reset ? frl_edges_rd_reset + 1 : 0;
      if (frl_edges_rd_reset >= 3 && rd_bin_at_wr != 4'd0) begin
        fail($sformatf("FRL end sees rd_bin_at_wr %0d while the core end is in its crossing reset", rd_bin_at_wr));
      end
      if (4'(wr_bin - rd_bin_at_wr) > 4'd8) begin
        fail($sformatf("FRL end holds %0d entries (wr_bin %0d, rd_bin_at_wr %0d)", 4'(wr_bin - rd_bin_at_wr), wr_bin,
                       rd_bin_at_wr));
      end
    end
  end

  // Bring-up with the stream running in slots 1 to 63
  task automatic program_and_start();
    logic [31:0] value;
    write_register(REG_H_ACTIVE, meta[5]);
    write_register(REG_H_ACTIVE + 16'h4, meta[6]);
    write_register(REG_H_ACTIVE + 16'h8, meta[7]);
    write_register(REG_H_ACTIVE + 16'hC, meta[8]);
    write_register(REG_H_ACTIVE + 16'h10, meta[9]);
    write_register(REG_H_ACTIVE + 16'h14, meta[10]);
    write_register(REG_SLOT_RANGE, {18'b0, 6'd63, 2'b0, 6'd1});
    write_register(REG_SLOT_ALLOC, {18'b0, 6'd40, 8'd0});
    write_register(REG_ALLOC_TRIGGER, 32'h1);
    wait_status(STATUS_ALLOC_APPLIED, 1'b1, 20000.0, "allocation");
    write_register(REG_CONTROL, RUNNING);
    wait_status(STATUS_LOCKED, 1'b1, 12000.0, "FRL lock");
  endtask

  // Pin falls land off every clock edge (all edges lie on a 50 ps grid)
  task automatic to_core_phase(input real phase);
    @(posedge core_clk_full);
    #(0.007 + phase);
  endtask

  task automatic pulse(input string domain, input real width);
    case (domain)
      "frl": frl_rst_n = 1'b0;
      "core": core_rst_n = 1'b0;
      "dp": dp_rst_n = 1'b0;
      default: cfg_rst_n = 1'b0;
    endcase
    #(width);
    case (domain)
      "frl": frl_rst_n = 1'b1;
      "core": core_rst_n = 1'b1;
      "dp": dp_rst_n = 1'b1;
      default: cfg_rst_n = 1'b1;
    endcase
  endtask

  // A counter of a domain that the reset leaves alone keeps its pace: its copy is at most 64 cfg_clk
  // cycles old, so `margin` covers that age and the read times.
  task automatic check_pace(input logic [15:0] address, input logic [31:0] earlier, input realtime since,
                            input real period_ns, input int margin, input string what);
    logic [31:0] after;
    int expected;
    int counted;
    read_register(address, after);
    counted = int'(after - earlier);
    expected = int'(($realtime - since) / period_ns);
    if (counted < expected - margin || counted > expected + margin) begin
      fail($sformatf("%s: %h counted %0d over the reset, %0d expected", what, address, counted, expected));
    end
  endtask

  // One pulse of frl, core or dp in mid-traffic, then recovery and the flags
  task automatic reset_trial(input string domain, input real width, input int slots, input real phase);
    logic [31:0] mtps_before;
    logic [31:0] blocks_before;
    realtime start;
    logic [31:0] allowed;
    int waited;
    stage = $sformatf("%s reset %0.2f ns", domain, width);
    read_register(REG_DP_MTPS, mtps_before);
    read_register(REG_RS_BLOCKS, blocks_before);
    start = $realtime;

    // a slot queue level of 0 to 6 pairs, then a phase of the core clock
    if (slots >= 0) begin
      waited = 0;
      @(negedge core_clk_full);
      while (slot_count != 3'(slots) && waited < 4000) begin
        @(negedge core_clk_full);
        waited++;
      end
      if (slot_count != 3'(slots)) $display("%s: slot queue never held %0d pairs", stage, slots);
      #(0.007 + 0.48 * phase);
    end else begin
      to_core_phase(phase);
    end
    if (domain == "frl") slot_counts_seen[slot_count]++;
    pulse(domain, width);

    case (domain)
      "frl": begin
        allowed = FRL_RESET_FLAGS;
        wait_status(STATUS_LOCKED, 1'b0, 2000.0, {stage, ": unlock"});
        wait_status(STATUS_LOCKED, 1'b1, 8000.0, {stage, ": relock"});
      end
      "core": begin
        allowed = CORE_RESET_FLAGS;
        wait_status(STATUS_CORE_BUSY, 1'b0, 4000.0, {stage, ": core reload"});
      end
      default: begin
        allowed = DP_RESET_FLAGS;
        wait_status(STATUS_DP_BUSY, 1'b0, 4000.0, {stage, ": dp reload"});
      end
    endcase
    #(2500.0);
    check_flags(32'h0, allowed, "after recovery");
    if (domain != "dp") check_pace(REG_DP_MTPS, mtps_before, start, MTP_NS, 8, stage);
    if (domain == "dp") check_pace(REG_RS_BLOCKS, blocks_before, start, FRL_PERIOD * frl_cycles / 16.0, 4, stage);
    clear_flags();
    check_flags(32'h0, 32'h0, "after the clear");
  endtask

  // A frl reset with frl_clk stopped: the core end leaves its crossing reset long before the FRL end
  task automatic frl_reset_clock_stopped();
    stage = "frl reset with frl_clk stopped";
    @(negedge frl_clk);
    frl_run = 1'b0;
    #(20.0 + random_ns(10.0));
    pulse("frl", 37.0);
    #(300.0);
    frl_run = 1'b1;
    wait_status(STATUS_LOCKED, 1'b0, 2000.0, {stage, ": unlock"});
    wait_status(STATUS_LOCKED, 1'b1, 8000.0, {stage, ": relock"});
    #(2500.0);
    check_flags(32'h0, FRL_RESET_FLAGS, "after recovery");
    clear_flags();
  endtask

  // An invalid character reaches the frl event line at a known frl_clk edge, and cfg_rst_n falls
  // `lead` ns before that edge. The frl domain is not reset, so an event at or after the fall must set
  // FLAGS.char_error once both ends of the link are out of reset, and FRL_CHAR_ERRORS counts it once.
  realtime event_edge;
  real     event_latency = -1.0;

  always @(negedge frl_clk) begin
    if (char_error_count != 5'd0 && event_edge == 0.0) event_edge = $realtime + FRL_PERIOD / 2.0;
  end

  task automatic calibrate_event();
    logic [31:0] errors_before;
    stage = "event calibration";
    read_register(REG_FRL_CHAR_ERRORS, errors_before);
    event_edge = 0.0;
    inject_armed = 1'b1;
    @(injected);
    #(20 * FRL_PERIOD);
    if (event_edge == 0.0) fail("the invalid character never reached the frl event line");
    event_latency = event_edge - inject_time;
    $display("%s: event edge %0.2f ns after the character is driven", stage, event_latency);
    #(500.0);
    check_flags(FLAG_CHAR_ERROR, 32'h0, "event alone");
    check_pace(REG_FRL_CHAR_ERRORS, errors_before + 1, $realtime, 1.0e9, 0, stage);
    clear_flags();
  endtask

  task automatic cfg_reset_event(input real lead, input real width);
    logic [31:0] errors_before;
    realtime fall;
    bit expected;
    stage = $sformatf("cfg reset %0.2f ns, %0.2f ns before the frl event", width, lead);
    read_register(REG_FRL_CHAR_ERRORS, errors_before);
    @(loop_started);
    inject_armed = 1'b1;
    event_edge = 0.0;
    #(INJECT_POSITION * FRL_PERIOD + event_latency - lead - 0.003);
    fall = $realtime;
    pulse("cfg", width);
    #(20 * FRL_PERIOD);
    if (event_edge == 0.0) fail("the invalid character never reached the frl event line");
    expected = fall < event_edge;
    $display("%s: pin fell %0.3f ns before the event edge", stage, event_edge - fall);

    // the port answers again from the third or fourth edge after the release
    #(600.0);
    if (expected) check_flags(FLAG_CHAR_ERROR, CFG_RESET_FLAGS, "after release");
    else check_flags(32'h0, CFG_RESET_FLAGS | FLAG_CHAR_ERROR, "after release");
    check_pace(REG_FRL_CHAR_ERRORS, errors_before + 1, $realtime, 1.0e9, 0, stage);

    // defaults everywhere: enable the receiver again
    write_register(REG_CONTROL, FRL_ENABLE | SCRAMBLE_ENABLE);
    wait_status(STATUS_LOCKED, 1'b1, 8000.0, {stage, ": relock"});
    #(200.0);
    clear_flags();
  endtask

  // Pulse widths, and the lead of the cfg pin's fall before the frl event edge (one frl_clk period is 3 ns)
  localparam real FRL_WIDTHS [4] = '{0.3, 2.2, 13.1, 61.0};
  localparam real CORE_WIDTHS [4] = '{0.3, 1.4, 5.5, 40.0};
  localparam real DP_WIDTHS [4] = '{0.3, 1.9, 6.1, 300.0};
  localparam real CFG_LEADS [12] = '{0.05, 0.7, 1.45, 1.55, 2.2, 2.95, 3.1, 3.4, 5.1, 8.9, -0.4, -1.2};
  localparam real CFG_WIDTHS [4] = '{0.3, 2.0, 7.0, 40.0};

  initial begin
    logic [31:0] value;

    $readmemh("tests/cases/small/frl.hex", frl_loop);
    $readmemh("tests/cases/small/meta.hex", meta);
    frl_cycles = int'(meta[0]);

    #0.1;
    cfg_rst_n = 1'b0;
    frl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    #40;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    frl_rst_n = 1'b1;
    repeat (6) @(negedge cfg_clk);
    read_register(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    monitors_on = 1'b1;
    frl_drive = 1'b1;
    program_and_start();
    #(3000.0);
    clear_flags();
    check_flags(32'h0, 32'h0, "steady flow");

    // frl: each slot queue level from 0 to 6 pairs, at random core phases
    for (int slots = 0; slots <= 6; slots++) begin
      reset_trial("frl", FRL_WIDTHS[slots % 4], slots, random_ns(0.99));
    end
    frl_reset_clock_stopped();

    // core and dp at random phases of the core clock, widths from below one period to many
    for (int index = 0; index < 4; index++) reset_trial("core", CORE_WIDTHS[index], -1, random_ns(0.99));
    for (int index = 0; index < 4; index++) reset_trial("dp", DP_WIDTHS[index], -1, random_ns(0.99));

    // cfg against an frl event in flight
    write_register(REG_CONTROL, FRL_ENABLE | SCRAMBLE_ENABLE);
    #(1000.0);
    clear_flags();
    calibrate_event();
    for (int index = 0; index < 12; index++) cfg_reset_event(CFG_LEADS[index], CFG_WIDTHS[index % 4]);

    stage = "end";
    $display("slot queue levels at the frl pin falls: %0d %0d %0d %0d %0d %0d %0d %0d", slot_counts_seen[0],
             slot_counts_seen[1], slot_counts_seen[2], slot_counts_seen[3], slot_counts_seen[4], slot_counts_seen[5],
             slot_counts_seen[6], slot_counts_seen[7]);
    $display("slot queue loads at edges of the crossing reset: %0d", core_loads_in_reset);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "crossing reset test failed");
    end
    $finish;
  end

  initial begin
    #(400000.0);
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
