// Register block test: map, port timing, flags, crossings, stopped clocks and resets
`timescale 1ns/1ps

module tb_regs #(
  parameter logic [7:0] METAL_REVISION = 8'd0,
  parameter logic [7:0] EXPECTED_METAL_REVISION = 8'd0
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_FLAGS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_REVISION = 16'h0014;
  localparam logic [15:0] ADDR_SLOT_RANGE = 16'h0020;
  localparam logic [15:0] ADDR_SLOT_ALLOC = 16'h0024;
  localparam logic [15:0] ADDR_ALLOC_TRIGGER = 16'h0028;
  localparam logic [15:0] ADDR_ALLOC_APPLIED = 16'h002C;
  localparam logic [15:0] ADDR_H_ACTIVE = 16'h0030;
  localparam logic [15:0] ADDR_H_TOTAL = 16'h0034;
  localparam logic [15:0] ADDR_H_SYNC = 16'h0038;
  localparam logic [15:0] ADDR_V_ACTIVE = 16'h003C;
  localparam logic [15:0] ADDR_V_TOTAL = 16'h0040;
  localparam logic [15:0] ADDR_V_SYNC = 16'h0044;
  localparam logic [15:0] ADDR_MEAS_H = 16'h0050;
  localparam logic [15:0] ADDR_MEAS_HSYNC = 16'h0054;
  localparam logic [15:0] ADDR_MEAS_V = 16'h0058;
  localparam logic [15:0] ADDR_MEAS_VSYNC = 16'h005C;
  localparam logic [15:0] ADDR_RS_BLOCKS = 16'h0060;
  localparam logic [15:0] ADDR_RS_CORRECTED = 16'h0064;
  localparam logic [15:0] ADDR_RS_SUPERBLOCKS = 16'h0068;
  localparam logic [15:0] ADDR_FRL_CHAR_ERRORS = 16'h006C;
  localparam logic [15:0] ADDR_DP_MTPS = 16'h0070;

  localparam int FRL = 0;
  localparam int CORE = 1;
  localparam int DP = 2;

  // Register table: address, reset value, writable mask (0 for read-only)
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset_value;
    logic [31:0] write_mask;
    bit          read_only;
  } reg_entry_t;

  reg_entry_t reg_table[] = '{
    '{ADDR_ID, 32'h50434F4E, 32'h0, 1'b1},
    '{ADDR_CONTROL, 32'h4, 32'h7, 1'b0},
    '{ADDR_STATUS, 32'h0, 32'h0, 1'b1},
    '{ADDR_FLAGS, 32'h0, 32'h0, 1'b0},
    '{ADDR_IRQ_ENABLE, 32'h0, 32'hFFF, 1'b0},
    '{ADDR_REVISION, {16'h0, 8'h13, EXPECTED_METAL_REVISION}, 32'h0, 1'b1},
    '{ADDR_SLOT_RANGE, 32'h0, 32'h3F3F, 1'b0},
    '{ADDR_SLOT_ALLOC, 32'h0, 32'h3FFF, 1'b0},
    '{ADDR_ALLOC_TRIGGER, 32'h0, 32'h0, 1'b0},
    '{ADDR_ALLOC_APPLIED, 32'h0, 32'h0, 1'b1},
    '{ADDR_H_ACTIVE, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_H_TOTAL, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_H_SYNC, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_V_ACTIVE, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_V_TOTAL, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_V_SYNC, 32'h0, 32'hFFFF, 1'b0},
    '{ADDR_MEAS_H, 32'h0, 32'h0, 1'b1},
    '{ADDR_MEAS_HSYNC, 32'h0, 32'h0, 1'b1},
    '{ADDR_MEAS_V, 32'h0, 32'h0, 1'b1},
    '{ADDR_MEAS_VSYNC, 32'h0, 32'h0, 1'b1},
    '{ADDR_RS_BLOCKS, 32'h0, 32'h0, 1'b1},
    '{ADDR_RS_CORRECTED, 32'h0, 32'h0, 1'b1},
    '{ADDR_RS_SUPERBLOCKS, 32'h0, 32'h0, 1'b1},
    '{ADDR_FRL_CHAR_ERRORS, 32'h0, 32'h0, 1'b1},
    '{ADDR_DP_MTPS, 32'h0, 32'h0, 1'b1}
  };

  // Clocks; a stopped clock stays low
  logic cfg_clk = 1'b0;
  logic frl_clk = 1'b0;
  logic core_clk = 1'b0;
  logic dp_clk = 1'b0;
  bit   frl_run = 1'b1;
  bit   core_run = 1'b1;
  bit   dp_run = 1'b1;

  initial forever #2.5 cfg_clk = ~cfg_clk;

  initial forever begin
    if (frl_run) begin
      #1.5 frl_clk = 1'b1;
      #1.5 frl_clk = 1'b0;
    end else begin
      #0.25;
    end
  end

  initial forever begin
    if (core_run) begin
      #0.5 core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
    end else begin
      #0.25;
    end
  end

  initial forever begin
    if (dp_run) begin
      #0.8 dp_clk = 1'b1;
      #0.8 dp_clk = 1'b0;
    end else begin
      #0.25;
    end
  end

  // Design inputs
  logic        cfg_rst_n = 1'b0;
  logic        frl_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dp_rst_n = 1'b0;
  logic        frl_link_cfg_rst_n;
  logic        frl_link_dest_rst_n;
  logic        core_link_cfg_rst_n;
  logic        core_link_dest_rst_n;
  logic        dp_link_cfg_rst_n;
  logic        dp_link_dest_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        core_clk_is_half = 1'b0;
  logic        dp_clk_is_half = 1'b0;
  logic        frl_locked = 1'b0;
  logic        lock_lost = 1'b0;
  logic        frl_overflow = 1'b0;
  logic [3:0]  char_errors = '0;
  logic        alloc_applied = 1'b0;
  logic        timing_match = 1'b0;
  logic        timing_mismatch = 1'b0;
  logic        df_parse_error = 1'b0;
  logic        sdp_overflow = 1'b0;
  logic [15:0] meas_h_total = '0;
  logic [15:0] meas_h_active = '0;
  logic [15:0] meas_h_sync = '0;
  logic [15:0] meas_v_total = '0;
  logic [15:0] meas_v_active = '0;
  logic [15:0] meas_v_sync = '0;
  logic        rs_block_done = 1'b0;
  logic [3:0]  rs_block_corrected = '0;
  logic        rs_bad_block = 1'b0;
  logic        rs_cut_block = 1'b0;
  logic        rs_superblock_done = 1'b0;
  logic        dp_overflow = 1'b0;
  logic        dp_underflow = 1'b0;
  logic [31:0] mtp_count = '0;

  // Design outputs
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        frl_enable;
  logic        stream_enable;
  logic [15:0] exp_h_active;
  logic [15:0] exp_h_total;
  logic [15:0] exp_h_sync;
  logic [15:0] exp_v_active;
  logic [15:0] exp_v_total;
  logic [15:0] exp_v_sync;
  logic [5:0]  alloc_start;
  logic [5:0]  alloc_end;
  logic [5:0]  alloc_x;
  logic [7:0]  alloc_y;
  logic        alloc_now;
  logic        alloc_load;
  logic        scramble_enable;

  // Link crossing resets: both ends held while the cfg reset or the domain's reset is low
  rst_sync u_frl_link_cfg_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n & frl_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(frl_link_cfg_rst_n)
  );

  rst_sync u_frl_link_dest_rst (
    .clk       (frl_clk),
    .rst_pin_n (cfg_rst_n & frl_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(frl_link_dest_rst_n)
  );

  rst_sync u_core_link_cfg_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n & core_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(core_link_cfg_rst_n)
  );

  rst_sync u_core_link_dest_rst (
    .clk       (core_clk),
    .rst_pin_n (cfg_rst_n & core_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(core_link_dest_rst_n)
  );

  rst_sync u_dp_link_cfg_rst (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n & dp_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(dp_link_cfg_rst_n)
  );

  rst_sync u_dp_link_dest_rst (
    .clk       (dp_clk),
    .rst_pin_n (cfg_rst_n & dp_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(dp_link_dest_rst_n)
  );

  regs #(
    .METAL_REVISION(METAL_REVISION)
  ) u_dut (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .frl_clk             (frl_clk),
    .frl_rst_n           (frl_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .dp_clk              (dp_clk),
    .dp_rst_n            (dp_rst_n),
    .frl_link_cfg_rst_n  (frl_link_cfg_rst_n),
    .frl_link_dest_rst_n (frl_link_dest_rst_n),
    .core_link_cfg_rst_n (core_link_cfg_rst_n),
    .core_link_dest_rst_n(core_link_dest_rst_n),
    .dp_link_cfg_rst_n   (dp_link_cfg_rst_n),
    .dp_link_dest_rst_n  (dp_link_dest_rst_n),
    .scan_en             (1'b0),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_err             (reg_err),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .core_clk_is_half    (core_clk_is_half),
    .dp_clk_is_half      (dp_clk_is_half),
    .frl_enable          (frl_enable),
    .frl_locked          (frl_locked),
    .lock_lost           (lock_lost),
    .frl_overflow        (frl_overflow),
    .char_errors         (char_errors),
    .stream_enable       (stream_enable),
    .exp_h_active        (exp_h_active),
    .exp_h_total         (exp_h_total),
    .exp_h_sync          (exp_h_sync),
    .exp_v_active        (exp_v_active),
    .exp_v_total         (exp_v_total),
    .exp_v_sync          (exp_v_sync),
    .alloc_start         (alloc_start),
    .alloc_end           (alloc_end),
    .alloc_x             (alloc_x),
    .alloc_y             (alloc_y),
    .alloc_now           (alloc_now),
    .alloc_load          (alloc_load),
    .alloc_applied       (alloc_applied),
    .timing_match        (timing_match),
    .timing_mismatch     (timing_mismatch),
    .df_parse_error      (df_parse_error),
    .sdp_overflow        (sdp_overflow),
    .meas_h_total        (meas_h_total),
    .meas_h_active       (meas_h_active),
    .meas_h_sync         (meas_h_sync),
    .meas_v_total        (meas_v_total),
    .meas_v_active       (meas_v_active),
    .meas_v_sync         (meas_v_sync),
    .rs_block_done       (rs_block_done),
    .rs_block_corrected  (rs_block_corrected),
    .rs_bad_block        (rs_bad_block),
    .rs_cut_block        (rs_cut_block),
    .rs_superblock_done  (rs_superblock_done),
    .dp_overflow         (dp_overflow),
    .scramble_enable     (scramble_enable),
    .dp_underflow        (dp_underflow),
    .mtp_count           (mtp_count)
  );

  // Test variables
  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] expected;
  logic [31:0] written;
  logic [31:0] status;
  int          loads_before;
  int          bad_addresses[$];

  // Bookkeeping
  int errors = 0;
  int checks = 0;
  int unsigned random_state = 32'h2545_F491;
  int seed = 1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic expect_equal(logic [31:0] actual, logic [31:0] expected, string what);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s: read %08h, expected %08h", what, actual, expected));
    end
  endtask

  // Packer model: at-boundary loads apply after packer_delay core cycles
  logic [26:0] packer_applied = '0;
  logic [26:0] packer_pending;
  bit          packer_has_pending = 1'b0;
  int          packer_countdown = 0;
  int          packer_delay = 40;
  int          alloc_loads = 0;
  int          alloc_boundary_loads = 0;

  always @(posedge core_clk) begin
    alloc_applied <= 1'b0;
    if (!core_rst_n) begin
      packer_applied <= '0;
      packer_has_pending <= 1'b0;
    end else if (alloc_load) begin
      alloc_loads++;
      if (alloc_now) begin
        packer_applied <= {alloc_x, alloc_y, alloc_end, alloc_start, 1'b1};
        packer_has_pending <= 1'b0;
      end else begin
        alloc_boundary_loads++;
        packer_pending <= {alloc_x, alloc_y, alloc_end, alloc_start, 1'b0};
        packer_has_pending <= 1'b1;
        packer_countdown <= packer_delay;
      end
    end else if (packer_has_pending) begin
      if (packer_countdown == 0) begin
        packer_applied <= packer_pending;
        packer_has_pending <= 1'b0;
        alloc_applied <= 1'b1;
      end else begin
        packer_countdown <= packer_countdown - 1;
      end
    end
  end

  // Register port. The request is raised after a falling edge; the acknowledge must be
  // high at the next falling edge and low at the one after.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge one cycle after the request to %04h", addr));
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    @(negedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("acknowledge longer than one cycle");
    end
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, addr, wdata, rdata, err);
    checks++;
    if (err !== 1'b0) begin
      fail($sformatf("write to %04h gave an error", addr));
    end
    if (rdata !== 32'h0) begin
      fail($sformatf("write to %04h returned read data %08h", addr, rdata));
    end
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    access(1'b0, addr, '0, rdata, err);
    checks++;
    if (err !== 1'b0) begin
      fail($sformatf("read of %04h gave an error", addr));
    end
  endtask

  task automatic check_reg(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    expect_equal(rdata, expected, what);
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    access(write, addr, wdata, rdata, err);
    checks++;
    if (err !== 1'b1) begin
      fail($sformatf("%s of %04h gave no error", write ? "write" : "read", addr));
    end
    if (rdata !== 32'h0) begin
      fail($sformatf("erroneous access of %04h returned %08h", addr, rdata));
    end
  endtask

  // Wait until no configuration transfer is outstanding
  task automatic wait_idle(string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    status = 32'hFF;
    while (status[7:5] != 3'b000 && tries < 400) begin
      read_reg(ADDR_STATUS, status);
      tries++;
    end
    checks++;
    if (status[7:5] != 3'b000) begin
      fail($sformatf("%s: transfers still busy, STATUS %08h", what, status));
    end
  endtask

  // Compare every destination copy with the registers
  task automatic check_destinations(string what);
    logic [31:0] value;
    wait_idle(what);
    read_reg(ADDR_CONTROL, value);
    expect_equal({31'd0, frl_enable}, {31'd0, value[0]}, {what, ": frl_enable"});
    expect_equal({31'd0, stream_enable}, {31'd0, value[1]}, {what, ": stream_enable"});
    expect_equal({31'd0, scramble_enable}, {31'd0, value[2]}, {what, ": scramble_enable"});
    read_reg(ADDR_H_ACTIVE, value);
    expect_equal({16'd0, exp_h_active}, value, {what, ": h_active"});
    read_reg(ADDR_H_TOTAL, value);
    expect_equal({16'd0, exp_h_total}, value, {what, ": h_total"});
    read_reg(ADDR_H_SYNC, value);
    expect_equal({16'd0, exp_h_sync}, value, {what, ": h_sync"});
    read_reg(ADDR_V_ACTIVE, value);
    expect_equal({16'd0, exp_v_active}, value, {what, ": v_active"});
    read_reg(ADDR_V_TOTAL, value);
    expect_equal({16'd0, exp_v_total}, value, {what, ": v_total"});
    read_reg(ADDR_V_SYNC, value);
    expect_equal({16'd0, exp_v_sync}, value, {what, ": v_sync"});
    read_reg(ADDR_ALLOC_APPLIED, value);
    expect_equal({2'd0, packer_applied[26:21], packer_applied[20:13], 2'd0, packer_applied[12:7], 2'd0,
                  packer_applied[6:1]}, value, {what, ": packer allocation"});
  endtask

  // Random programming of one destination's group
  logic [31:0] control_shadow = 32'h4;

  // The last write leaves the group away from its reset value, so a lost reload shows.
  task automatic program_group(int domain, int count);
    for (int index = 0; index < count; index++) begin
      case (domain)
        FRL: begin
          control_shadow[0] = (index == count - 1) ? 1'b1 : ~control_shadow[0];
          write_reg(ADDR_CONTROL, control_shadow);
        end
        CORE: begin
          if (index == count - 1) begin
            control_shadow[1] = 1'b1;
            write_reg(ADDR_CONTROL, control_shadow);
            write_reg(ADDR_V_SYNC, 32'd1 + next_random() % 16);
          end else if (next_random() % 2 == 0) begin
            control_shadow[1] = ~control_shadow[1];
            write_reg(ADDR_CONTROL, control_shadow);
          end else begin
            write_reg(ADDR_H_ACTIVE + 16'(4 * (next_random() % 6)), next_random());
          end
        end
        default: begin
          control_shadow[2] = (index == count - 1) ? 1'b0 : ~control_shadow[2];
          write_reg(ADDR_CONTROL, control_shadow);
        end
      endcase
    end
  endtask

  // Event pulses, one cycle in their own domain
  task automatic frl_event(int which, int cycles);
    @(negedge frl_clk);
    case (which)
      0: frl_overflow = 1'b1;
      1: lock_lost = 1'b1;
      default: char_errors = 4'd1;
    endcase
    repeat (cycles) @(negedge frl_clk);
    frl_overflow = 1'b0;
    lock_lost = 1'b0;
    char_errors = 4'd0;
  endtask

  task automatic core_event(int which, int cycles);
    @(negedge core_clk);
    case (which)
      0: rs_cut_block = 1'b1;
      1: rs_bad_block = 1'b1;
      2: df_parse_error = 1'b1;
      3: timing_mismatch = 1'b1;
      4: sdp_overflow = 1'b1;
      default: dp_overflow = 1'b1;
    endcase
    repeat (cycles) @(negedge core_clk);
    rs_cut_block = 1'b0;
    rs_bad_block = 1'b0;
    df_parse_error = 1'b0;
    timing_mismatch = 1'b0;
    sdp_overflow = 1'b0;
    dp_overflow = 1'b0;
  endtask

  task automatic dp_event(int cycles);
    @(negedge dp_clk);
    dp_underflow = 1'b1;
    repeat (cycles) @(negedge dp_clk);
    dp_underflow = 1'b0;
  endtask

  // Fire one event by FLAGS bit number
  task automatic fire_flag(int bit_number, int cycles);
    case (bit_number)
      0: frl_event(0, cycles);
      1: core_event(0, cycles);
      2: core_event(1, cycles);
      3: core_event(2, cycles);
      4: core_event(3, cycles);
      5: core_event(4, cycles);
      6: core_event(5, cycles);
      7: dp_event(cycles);
      8: frl_event(1, cycles);
      default: frl_event(2, cycles);
    endcase
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // Expected counters since each domain's reset
  longint unsigned expect_char_errors = 0;
  longint unsigned expect_blocks = 0;
  longint unsigned expect_corrected = 0;
  longint unsigned expect_superblocks = 0;

  always @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      expect_char_errors = 0;
    end else begin
      expect_char_errors += char_errors;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      expect_blocks = 0;
      expect_corrected = 0;
      expect_superblocks = 0;
    end else begin
      if (rs_block_done) begin
        expect_blocks++;
        expect_corrected += rs_block_corrected;
      end
      if (rs_superblock_done) begin
        expect_superblocks++;
      end
    end
  end

  bit mtp_running = 1'b0;

  always @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      mtp_count <= '0;
    end else if (mtp_running && next_random() % 66 == 0) begin
      mtp_count <= mtp_count + 1;
    end
  end

  task automatic check_counters(string what);
    // Two snapshot rounds take well under 60 cfg cycles with every clock running
    wait_cfg(60);
    check_reg(ADDR_FRL_CHAR_ERRORS, 32'(expect_char_errors), {what, ": FRL_CHAR_ERRORS"});
    check_reg(ADDR_RS_BLOCKS, 32'(expect_blocks), {what, ": RS_BLOCKS"});
    check_reg(ADDR_RS_CORRECTED, 32'(expect_corrected), {what, ": RS_CORRECTED"});
    check_reg(ADDR_RS_SUPERBLOCKS, 32'(expect_superblocks), {what, ": RS_SUPERBLOCKS"});
    check_reg(ADDR_DP_MTPS, mtp_count, {what, ": DP_MTPS"});
    check_reg(ADDR_MEAS_H, {meas_h_total, meas_h_active}, {what, ": MEAS_H"});
    check_reg(ADDR_MEAS_HSYNC, {16'd0, meas_h_sync}, {what, ": MEAS_HSYNC"});
    check_reg(ADDR_MEAS_V, {meas_v_total, meas_v_active}, {what, ": MEAS_V"});
    check_reg(ADDR_MEAS_VSYNC, {16'd0, meas_v_sync}, {what, ": MEAS_VSYNC"});
  endtask

  // Reset of one destination domain alone, released on a falling cfg edge together with
  // a request, so the access is taken at the first cfg edge after the reset ends.
  task automatic reset_alone(int domain, int width, int access_kind);
    logic [31:0] rdata;
    logic        err;
    bit          access_is_write;
    access_is_write = access_kind != 0;
    @(negedge cfg_clk);
    case (domain)
      FRL: frl_rst_n = 1'b0;
      CORE: core_rst_n = 1'b0;
      default: dp_rst_n = 1'b0;
    endcase
    case (domain)
      FRL: repeat (width) @(negedge frl_clk);
      CORE: repeat (width) @(negedge core_clk);
      default: repeat (width) @(negedge dp_clk);
    endcase
    @(negedge cfg_clk);
    case (domain)
      FRL: frl_rst_n = 1'b1;
      CORE: core_rst_n = 1'b1;
      default: dp_rst_n = 1'b1;
    endcase
    fork
      case (domain)
        FRL: frl_event(1, 1);
        CORE: core_event(3, 1);
        default: dp_event(1);
      endcase
    join_none
    reg_req = 1'b1;
    reg_write = access_is_write;
    if (access_kind == 2) begin
      case (domain)
        FRL: control_shadow[0] = ~control_shadow[0];
        CORE: control_shadow[1] = ~control_shadow[1];
        default: control_shadow[2] = ~control_shadow[2];
      endcase
    end
    reg_addr = ADDR_CONTROL;
    reg_wdata = control_shadow;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      fail("access in the first cycle after a domain reset not acknowledged");
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (!access_is_write) begin
      expect_equal(rdata, control_shadow, "CONTROL read right after a domain reset");
    end
    @(negedge cfg_clk);
    wait_cfg(20);
    case (domain)
      FRL: expected = 32'h100;
      CORE: expected = 32'h010;
      default: expected = 32'h080;
    endcase
    // FLAGS bit 10 may also be set by a trigger retried after a core reset
    read_reg(ADDR_FLAGS, value);
    expect_equal(value & 32'h3FF, expected, "event in the first cycle after a domain reset");
    write_reg(ADDR_FLAGS, 32'hFFF);
  endtask

  // clk_switched is set no earlier than STATUS shows the new clock levels, and is set by the time it does
  task automatic clk_switched_follows_status(string what);
    logic [31:0] flags;
    logic [31:0] status;
    logic [1:0]  levels;
    int          reads;
    levels = {dp_clk_is_half, core_clk_is_half};
    flags = '0;
    status = '0;
    reads = 0;
    do begin
      read_reg(ADDR_FLAGS, flags);
      read_reg(ADDR_STATUS, status);
      reads++;
    end while (!flags[11] && status[4:3] != levels && reads < 10);
    expect_equal({30'd0, status[4:3]}, {30'd0, levels}, {what, ": STATUS read after FLAGS"});
    check_reg(ADDR_FLAGS, 32'h800, {what, ": FLAGS once STATUS shows the clock levels"});
  endtask

  // cfg edges from a change of core_clk_is_half, made after a falling edge, to the rise of reg_irq with
  // clk_switched enabled alone; the flag is set one edge earlier
  task automatic irq_edges(output int edges);
    @(negedge cfg_clk);
    core_clk_is_half = ~core_clk_is_half;
    edges = 0;
    while (reg_irq !== 1'b1 && edges < 20) begin
      @(negedge cfg_clk);
      edges++;
    end
  endtask

  // a change of core_clk_is_half, made after a falling edge, and a read sampled at edge `sample_edge`
  // after it
  task automatic read_at_edge(logic [15:0] addr, int sample_edge, output logic [31:0] rdata);
    @(negedge cfg_clk);
    core_clk_is_half = ~core_clk_is_half;
    repeat (sample_edge - 1) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for the read of %04h timed against a clock level change", addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_addr = '0;
    wait_cfg(8);
  endtask

  // the same change with a W1C of clk_switched sampled at edge `sample_edge` after it
  task automatic change_with_clear(int sample_edge);
    @(negedge cfg_clk);
    core_clk_is_half = ~core_clk_is_half;
    repeat (sample_edge - 1) @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_FLAGS;
    reg_wdata = 32'h800;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1) begin
      fail("no acknowledge for the W1C timed against clk_switched");
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait_cfg(6);
  endtask


  initial begin
    #200us;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end

    // Power-up reset
    repeat (8) @(negedge cfg_clk);
    frl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // Reset values and access types
    foreach (reg_table[i]) begin
      if (reg_table[i].addr != ADDR_STATUS) begin
        check_reg(reg_table[i].addr, reg_table[i].reset_value, $sformatf("reset value of %04h", reg_table[i].addr));
      end
    end
    wait_idle("after power-up");
    check_reg(ADDR_STATUS, 32'h0, "STATUS after power-up");
    check_destinations("power-up defaults");
    expect_equal({31'd0, scramble_enable}, 32'd1, "scramble_enable default");
    expect_equal({31'd0, alloc_now}, 32'd1, "allocation default sent in mode now");

    foreach (reg_table[i]) begin
      if (reg_table[i].read_only) begin
        read_reg(reg_table[i].addr, previous);
        expect_error(1'b1, reg_table[i].addr, 32'hFFFF_FFFF);
        read_reg(reg_table[i].addr, value);
        if (reg_table[i].addr != ADDR_STATUS) begin
          expect_equal(value, previous, $sformatf("read-only %04h after a write", reg_table[i].addr));
        end
      end else if (reg_table[i].write_mask != 0) begin
        repeat (3) begin
          written = next_random();
          write_reg(reg_table[i].addr, written);
          check_reg(reg_table[i].addr, written & reg_table[i].write_mask, $sformatf("read back of %04h", reg_table[i].addr));
        end
      end
    end
    write_reg(ADDR_CONTROL, 32'h4);
    control_shadow = 32'h4;
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    check_reg(ADDR_ALLOC_TRIGGER, 32'h0, "ALLOC_TRIGGER reads zero");
    check_destinations("after register writes");

    // Unmapped and misaligned addresses
    bad_addresses = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007, 16'h0016, 16'h0018,
                      16'h001C, 16'h0048, 16'h004C, 16'h0074, 16'h0078, 16'h0080, 16'h0100, 16'h1004,
                      16'h8000, 16'hFFFC, 16'hFFFF};
    foreach (bad_addresses[i]) begin
      expect_error(1'b0, 16'(bad_addresses[i]), '0);
      expect_error(1'b1, 16'(bad_addresses[i]), 32'hFFFF_FFFF);
    end
    check_reg(ADDR_CONTROL, 32'h4, "CONTROL after writes to bad addresses");
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to bad addresses");

    // Request held high: the ack cycle is ignored and the next command is taken one edge later
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_H_SYNC;
    reg_wdata = 32'h0000_1234;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1) begin
      fail("no acknowledge for the held request");
    end
    reg_write = 1'b0;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b0) begin
      fail("request sampled in its own acknowledge cycle");
    end
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h0000_1234) begin
      fail("back-to-back read after a held request");
    end
    reg_req = 1'b0;
    @(negedge cfg_clk);
    checks++;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
      fail("acknowledge or read data left over after the access");
    end

    // Status levels
    wait_idle("before the status levels");
    frl_locked = 1'b1;
    timing_match = 1'b1;
    core_clk_is_half = 1'b1;
    wait_cfg(4);
    check_reg(ADDR_STATUS, 32'h0000_000B, "STATUS levels frl_locked, timing_match, core half");
    frl_locked = 1'b0;
    timing_match = 1'b0;
    core_clk_is_half = 1'b0;
    dp_clk_is_half = 1'b1;
    wait_cfg(4);
    check_reg(ADDR_STATUS, 32'h0000_0010, "STATUS level dp half");
    dp_clk_is_half = 1'b0;
    wait_cfg(4);

    // A level reads 0 from the moment its link's crossing reset asserts, with the level's own clock
    // stopped: frl_locked through an frl reset, timing_match through a core reset
    frl_locked = 1'b1;
    timing_match = 1'b1;
    wait_cfg(4);
    check_reg(ADDR_STATUS, 32'h0000_0003, "STATUS levels before a clock stops");
    for (int domain = FRL; domain <= CORE; domain++) begin
      string what;
      logic [31:0] in_reset;
      what = (domain == FRL) ? "frl reset with frl_clk stopped" : "core reset with core_clk stopped";
      in_reset = (domain == FRL) ? 32'h0000_0022 : 32'h0000_0041;
      if (domain == FRL) begin
        frl_run = 1'b0;
      end else begin
        core_run = 1'b0;
      end
      #50;
      @(negedge cfg_clk);
      if (domain == FRL) begin
        frl_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end

      // read sampled at the third rising cfg_clk edge after the pin falls
      wait_cfg(1);
      read_reg(ADDR_STATUS, status);
      expect_equal(status & 32'h3, in_reset & 32'h3, {what, ": STATUS levels at the third edge"});
      wait_cfg(10);
      check_reg(ADDR_STATUS, in_reset, {what, ": STATUS"});
      wait_cfg(100);
      check_reg(ADDR_STATUS, in_reset, {what, ": STATUS 100 cycles later"});

      // the clock returns before the pin rises
      if (domain == FRL) begin
        frl_run = 1'b1;
      end else begin
        core_run = 1'b1;
      end
      wait_cfg(2);
      if (domain == FRL) begin
        frl_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b1;
      end
      wait_idle({what, ", reload"});
      check_reg(ADDR_STATUS, 32'h0000_0003, {what, ": STATUS after the reload"});
    end
    frl_locked = 1'b0;
    timing_match = 1'b0;
    wait_cfg(4);

    // clk_switched: set by every change of either clock level, left alone by a 0, cleared by a 1
    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after the clock levels changed");
    write_reg(ADDR_FLAGS, 32'h7FF);
    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after writing zero to clk_switched");
    write_reg(ADDR_FLAGS, 32'h800);
    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after W1C of clk_switched");
    for (int change = 0; change < 6; change++) begin
      case (change)
        0: core_clk_is_half = 1'b1;
        1: core_clk_is_half = 1'b0;
        2: dp_clk_is_half = 1'b1;
        3: dp_clk_is_half = 1'b0;
        4: {core_clk_is_half, dp_clk_is_half} = 2'b11;
        default: {core_clk_is_half, dp_clk_is_half} = 2'b00;
      endcase
      clk_switched_follows_status($sformatf("clock level change %0d", change));
      write_reg(ADDR_FLAGS, 32'h800);
      check_reg(ADDR_FLAGS, 32'h0, $sformatf("FLAGS cleared after clock level change %0d", change));
    end
    frl_locked = 1'b1;
    timing_match = 1'b1;
    wait_cfg(6);
    frl_locked = 1'b0;
    timing_match = 1'b0;
    wait_cfg(6);
    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after changes of the other levels");

    // clk_switched is set in the cycle in which STATUS changes, so a read shows it one edge after the
    // first read that shows the new level
    begin
      int status_edge;
      int flag_edge;
      status_edge = 0;
      flag_edge = 0;
      for (int sample_edge = 1; sample_edge <= 8; sample_edge++) begin
        read_at_edge(ADDR_STATUS, sample_edge, value);
        if (status_edge == 0 && value[3] == core_clk_is_half) status_edge = sample_edge;
        write_reg(ADDR_FLAGS, 32'h800);
        read_at_edge(ADDR_FLAGS, sample_edge, value);
        if (flag_edge == 0 && value[11]) flag_edge = sample_edge;
        write_reg(ADDR_FLAGS, 32'h800);
      end
      checks++;
      if (status_edge == 0 || flag_edge != status_edge + 1) begin
        fail($sformatf("clk_switched first read at edge %0d after a clock level change, STATUS at edge %0d",
                       flag_edge, status_edge));
      end
    end

    // Every event sets its own flag, W1C clears only the bits written with 1
    for (int flag = 0; flag < 10; flag++) begin
      fire_flag(flag, 1);
      wait_cfg(12);
      check_reg(ADDR_FLAGS, 32'(1) << flag, $sformatf("FLAGS after event %0d", flag));
      write_reg(ADDR_FLAGS, ~(32'(1) << flag));
      check_reg(ADDR_FLAGS, 32'(1) << flag, "FLAGS after writing zero to the set bit");
      write_reg(ADDR_FLAGS, 32'(1) << flag);
      check_reg(ADDR_FLAGS, 32'h0, "FLAGS after W1C");
    end

    // A burst of events on every cycle still leaves the flag set
    for (int flag = 0; flag < 10; flag++) begin
      fire_flag(flag, 2 + next_random() % 40);
    end
    wait_cfg(12);
    check_reg(ADDR_FLAGS, 32'h3FF, "FLAGS after bursts");
    write_reg(ADDR_FLAGS, 32'hFFF);
    check_reg(ADDR_FLAGS, 32'h0, "FLAGS cleared after bursts");

    // Set wins: time the W1C so it is sampled on the edge that sets the flag
    write_reg(ADDR_FLAGS, 32'hFFF);
    fork
      dp_event(1);
      begin
        @(negedge cfg_clk);
        while (u_dut.flag_set[7] !== 1'b1) begin
          @(negedge cfg_clk);
        end
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_FLAGS;
        reg_wdata = 32'h80;
        @(negedge cfg_clk);
        reg_req = 1'b0;
        reg_write = 1'b0;
      end
    join
    @(negedge cfg_clk);
    check_reg(ADDR_FLAGS, 32'h80, "flag set in the same cycle as its W1C");
    write_reg(ADDR_FLAGS, 32'h80);
    check_reg(ADDR_FLAGS, 32'h0, "flag cleared after the set-wins case");

    // Interrupt
    write_reg(ADDR_IRQ_ENABLE, 32'h004);
    fire_flag(3, 1);
    wait_cfg(12);
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("irq for a flag that is not enabled");
    end
    fire_flag(2, 1);
    wait_cfg(12);
    checks++;
    if (reg_irq !== 1'b1) begin
      fail("no irq for an enabled flag");
    end
    write_reg(ADDR_FLAGS, 32'h004);
    wait_cfg(2);
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("irq stays after its flag is cleared");
    end
    write_reg(ADDR_IRQ_ENABLE, 32'hFFF);
    wait_cfg(2);
    checks++;
    if (reg_irq !== 1'b1) begin
      fail("no irq when enabling a flag that is already set");
    end
    write_reg(ADDR_FLAGS, 32'hFFF);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);

    // clk_switched onto reg_irq only while enabled
    write_reg(ADDR_IRQ_ENABLE, 32'h7FF);
    dp_clk_is_half = 1'b1;
    wait_cfg(8);
    check_reg(ADDR_FLAGS, 32'h800, "clk_switched set for the irq");
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("irq for clk_switched, which is not enabled");
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h800);
    wait_cfg(2);
    checks++;
    if (reg_irq !== 1'b1) begin
      fail("no irq for clk_switched when enabled");
    end
    write_reg(ADDR_FLAGS, 32'h800);
    wait_cfg(2);
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("irq stays after clk_switched is cleared");
    end
    dp_clk_is_half = 1'b0;
    wait_cfg(8);
    checks++;
    if (reg_irq !== 1'b1) begin
      fail("no irq for clk_switched set while enabled");
    end
    write_reg(ADDR_FLAGS, 32'h800);

    // Set wins for clk_switched: reg_irq gives the edge of the set, then a change at the same phase meets
    // a W1C at that edge, which leaves the flag set, and one at the edge after, which clears it
    begin
      int edges;
      irq_edges(edges);
      checks++;
      if (edges < 3 || edges >= 20) begin
        fail($sformatf("reg_irq %0d cfg edges after a clock level change", edges));
      end else begin
        write_reg(ADDR_FLAGS, 32'h800);
        change_with_clear(edges - 1);
        check_reg(ADDR_FLAGS, 32'h800, "clk_switched set in the same cycle as its W1C");
        write_reg(ADDR_FLAGS, 32'h800);
        change_with_clear(edges);
        check_reg(ADDR_FLAGS, 32'h0, "clk_switched cleared by a W1C one cycle after its set");
      end
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    if (core_clk_is_half) begin
      core_clk_is_half = 1'b0;
      wait_cfg(8);
    end
    write_reg(ADDR_FLAGS, 32'hFFF);

    // Counters and measured values
    mtp_running = 1'b1;
    fork
      begin
        repeat (300) begin
          @(negedge frl_clk);
          char_errors = 4'(next_random() % 9);
        end
        char_errors = 4'd0;
      end
      begin
        repeat (900) begin
          @(negedge core_clk);
          rs_block_done = next_random() % 4 == 0;
          rs_block_corrected = 4'(next_random() % 9);
          rs_superblock_done = next_random() % 16 == 0;
        end
        rs_block_done = 1'b0;
        rs_superblock_done = 1'b0;
      end
    join
    mtp_running = 1'b0;
    meas_h_total = 16'd4400;
    meas_h_active = 16'd3840;
    meas_h_sync = 16'd88;
    meas_v_total = 16'd2250;
    meas_v_active = 16'd2160;
    meas_v_sync = 16'd10;
    check_counters("counters");
    write_reg(ADDR_FLAGS, 32'hFFF);

    // Allocation trigger and applied copy
    packer_delay = 40;
    write_reg(ADDR_SLOT_RANGE, 32'h0000_2001);
    write_reg(ADDR_SLOT_ALLOC, 32'h0000_1080);
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    check_reg(ADDR_STATUS, 32'h0000_0040, "STATUS right after a trigger");
    wait_idle("trigger");
    check_reg(ADDR_STATUS, 32'h0000_0004, "STATUS applied after the trigger");
    check_reg(ADDR_FLAGS, 32'h400, "FLAGS alloc_applied");
    check_reg(ADDR_ALLOC_APPLIED, 32'h1080_2001, "ALLOC_APPLIED after the trigger");
    expect_equal({31'd0, packer_applied[0]}, 32'd0, "trigger sent in mode at-boundary");
    check_destinations("after the trigger");
    write_reg(ADDR_FLAGS, 32'h400);
    write_reg(ADDR_ALLOC_TRIGGER, 32'h0);
    wait_cfg(20);
    check_reg(ADDR_STATUS, 32'h0000_0004, "trigger write with bit 0 clear does nothing");

    // Second trigger while the first waits for its boundary: only the last one counts
    packer_delay = 400;
    write_reg(ADDR_SLOT_RANGE, 32'h0000_3005);
    write_reg(ADDR_SLOT_ALLOC, 32'h0000_2010);
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    wait_cfg(10);
    write_reg(ADDR_SLOT_RANGE, 32'h0000_3F01);
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    wait_cfg(30);
    check_reg(ADDR_STATUS, 32'h0000_0040, "STATUS while two triggers are outstanding");
    check_reg(ADDR_ALLOC_APPLIED, 32'h1080_2001, "ALLOC_APPLIED before the boundary");
    value = 32'h1080_2001;
    while (value == 32'h1080_2001) begin
      read_reg(ADDR_ALLOC_APPLIED, value);
    end
    expect_equal(value, 32'h2010_3005, "ALLOC_APPLIED after the first of two triggers");
    check_reg(ADDR_STATUS, 32'h0000_0040, "STATUS after the first of two triggers applied");
    check_reg(ADDR_FLAGS, 32'h400, "FLAGS after the first of two triggers applied");
    wait_idle("two triggers");
    check_reg(ADDR_STATUS, 32'h0000_0004, "STATUS after the second trigger applied");
    check_reg(ADDR_ALLOC_APPLIED, 32'h2010_3F01, "ALLOC_APPLIED after two triggers");
    check_destinations("after two triggers");
    write_reg(ADDR_FLAGS, 32'h400);
    packer_delay = 40;

    // A write while a destination clock is stopped is acknowledged at once
    for (int domain = 0; domain < 3; domain++) begin
      control_shadow = 32'h4;
      write_reg(ADDR_CONTROL, control_shadow);
      wait_idle("before stopping a clock");
      case (domain)
        FRL: frl_run = 1'b0;
        CORE: core_run = 1'b0;
        default: dp_run = 1'b0;
      endcase
      wait_cfg(4);
      program_group(domain, 1 + next_random() % 3);
      if (domain == CORE) begin
        write_reg(ADDR_SLOT_RANGE, 32'h0000_1001);
        write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
      end
      wait_cfg(40);
      read_reg(ADDR_STATUS, status);
      checks++;
      if (status[7:5] != 3'(1 << domain)) begin
        fail($sformatf("busy bits %03b with domain %0d stopped", status[7:5], domain));
      end
      check_reg(ADDR_RS_BLOCKS, 32'(expect_blocks), "counter copy readable with a clock stopped");
      program_group((domain + 1) % 3, 1);
      case (domain)
        FRL: frl_run = 1'b1;
        CORE: core_run = 1'b1;
        default: dp_run = 1'b1;
      endcase
      check_destinations($sformatf("after clock %0d restarted", domain));
    end
    write_reg(ADDR_FLAGS, 32'hFFF);

    // Each destination reset alone after an even and an odd number of writes
    for (int domain = 0; domain < 3; domain++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int access_kind = 0; access_kind < 3; access_kind++) begin
          program_group(domain, 2 * (1 + next_random() % 3) + parity);
          wait_idle("before a domain reset");
          loads_before = alloc_loads;
          reset_alone(domain, (access_kind == 0) ? 1 : 2 + next_random() % 20, access_kind);
          check_destinations($sformatf("domain %0d reset, parity %0d, access %0d", domain, parity, access_kind));
          checks++;
          if (domain == CORE && alloc_loads == loads_before) begin
            fail("no allocation reload after a core reset");
          end
          if (domain != CORE && alloc_loads != loads_before) begin
            fail("allocation reloaded by another domain's reset");
          end
          check_counters($sformatf("counters after domain %0d reset", domain));
        end
      end
    end

    // Core reset with a triggered but unapplied change pending in the registers:
    // the reload sends the applied copy in mode now
    write_reg(ADDR_SLOT_RANGE, 32'h0000_2001);
    write_reg(ADDR_SLOT_ALLOC, 32'h0000_1000);
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    wait_idle("applied 1 to 32");
    write_reg(ADDR_SLOT_RANGE, 32'h0000_3001);
    reset_alone(CORE, 5, 0);
    check_destinations("core reset keeps the applied range");
    expect_equal({26'd0, alloc_end}, 32'd32, "range end after the core reload");
    expect_equal({31'd0, alloc_now}, 32'd1, "core reload in mode now");
    check_reg(ADDR_SLOT_RANGE, 32'h0000_3001, "pending range kept");

    // Core reset while a trigger waits for its boundary: reload first, then the trigger again
    packer_delay = 1000;
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    wait_cfg(20);
    packer_delay = 40;
    reset_alone(CORE, 3, 0);
    wait_idle("trigger retried after a core reset");
    check_reg(ADDR_ALLOC_APPLIED, 32'h1000_3001, "trigger applied after the core reset");
    check_reg(ADDR_STATUS, 32'h0000_0004, "STATUS applied after the retried trigger");
    check_destinations("trigger retried after a core reset");
    write_reg(ADDR_FLAGS, 32'hFFF);

    // Register reset alone after an even and an odd number of writes
    repeat (50) begin
      @(negedge core_clk);
      rs_block_done = next_random() % 2 == 0;
      rs_block_corrected = 4'(next_random() % 9);
    end
    rs_block_done = 1'b0;
    check_counters("counters before the register reset");
    for (int parity = 0; parity < 2; parity++) begin
      program_group(FRL, 1 + parity);
      program_group(CORE, 3);
      program_group(DP, 1);
      write_reg(ADDR_IRQ_ENABLE, 32'hFFF);
      fire_flag(4, 1);
      wait_idle("before a register reset");
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_CONTROL;
      repeat (4 + parity * 7) begin
        @(negedge cfg_clk);
        checks++;
        if (reg_ack !== 1'b0) begin
          fail("acknowledge while the register block is in reset");
        end
      end
      cfg_rst_n = 1'b1;
      fork
        core_event(4, 1);
      join_none
      @(negedge cfg_clk);
      checks++;
      if (reg_ack !== 1'b1 || reg_rdata !== 32'h4) begin
        fail("access in the first cycle after the register reset");
      end
      reg_req = 1'b0;
      control_shadow = 32'h4;
      check_reg(ADDR_RS_BLOCKS, 32'h0, "counter copy right after the register reset");
      wait_cfg(60);
      check_reg(ADDR_FLAGS, 32'h020, "FLAGS after the register reset and one event");
      write_reg(ADDR_FLAGS, 32'hFFF);
      check_reg(ADDR_RS_BLOCKS, 32'(expect_blocks), "counter copy refreshed after the register reset");
      checks++;
      if (reg_irq !== 1'b0) begin
        fail("irq after the register reset");
      end
      check_destinations($sformatf("register reset, parity %0d", parity));
      expect_equal({31'd0, alloc_now}, 32'd1, "defaults sent in mode now");
      expect_equal({26'd0, alloc_start}, 32'd0, "no slots after the register reset");
    end

    // Register reset with the frl clock stopped: the defaults wait for the clock
    program_group(FRL, 1);
    wait_idle("before a register reset with frl stopped");
    frl_run = 1'b0;
    wait_cfg(4);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    wait_cfg(3);
    cfg_rst_n = 1'b1;
    control_shadow = 32'h4;
    wait_cfg(60);
    read_reg(ADDR_STATUS, status);
    expect_equal({29'd0, status[7:5]}, 32'd1, "only frl busy with its clock stopped");
    write_reg(ADDR_H_TOTAL, 32'h0000_0898);
    frl_run = 1'b1;
    check_destinations("register reset with frl stopped");

    // Power-up with no FRL clock: the FRL reset only takes effect when the clock arrives. The frl
    // level flop holds 1 throughout, as it may from power-on.
    frl_locked = 1'b1;
    wait_cfg(4);
    frl_run = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b0;
    frl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    wait_cfg(8);
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    control_shadow = 32'h4;
    wait_cfg(60);
    read_reg(ADDR_STATUS, status);
    expect_equal({29'd0, status[7:5]}, 32'd1, "only frl busy after a power-up without its clock");
    expect_equal({31'd0, status[0]}, 32'd0, "frl_locked after a power-up without the FRL clock");
    frl_locked = 1'b0;
    control_shadow = 32'h5;
    write_reg(ADDR_CONTROL, control_shadow);
    write_reg(ADDR_V_TOTAL, 32'd2250);
    check_reg(ADDR_V_TOTAL, 32'd2250, "register access with no FRL clock");
    check_reg(ADDR_FRL_CHAR_ERRORS, 32'h0, "FRL counter copy with no FRL clock");
    wait_cfg(40);
    read_reg(ADDR_STATUS, status);
    expect_equal({29'd0, status[7:5]}, 32'd1, "core and dp transfers done without the FRL clock");
    frl_run = 1'b1;
    repeat (2) @(negedge frl_clk);
    frl_rst_n = 1'b1;
    check_destinations("FRL clock arriving after power-up");

    // Gated registers: each reset alone, with no access or event in flight, brings them back
    // to their reset values
    write_reg(ADDR_IRQ_ENABLE, 32'h0000_0155);
    write_reg(ADDR_SLOT_RANGE, 32'h0000_2A15);
    write_reg(ADDR_SLOT_ALLOC, 32'h0000_2B3C);
    write_reg(ADDR_H_ACTIVE, 32'd3840);
    write_reg(ADDR_H_TOTAL, 32'd4400);
    write_reg(ADDR_H_SYNC, 32'd88);
    write_reg(ADDR_V_ACTIVE, 32'd2160);
    write_reg(ADDR_V_TOTAL, 32'd2250);
    write_reg(ADDR_V_SYNC, 32'd10);
    control_shadow = 32'h3;
    write_reg(ADDR_CONTROL, control_shadow);
    packer_delay = 40;
    write_reg(ADDR_ALLOC_TRIGGER, 32'h1);
    wait_idle("gated registers programmed");
    check_reg(ADDR_ALLOC_APPLIED, 32'h2B3C_2A15, "ALLOC_APPLIED before the gated-register resets");
    write_reg(ADDR_FLAGS, 32'hFFF);
    repeat (30) begin
      @(negedge core_clk);
      rs_block_done = next_random() % 2 == 0;
      rs_block_corrected = 4'(next_random() % 9);
      rs_superblock_done = next_random() % 4 == 0;
    end
    rs_block_done = 1'b0;
    rs_superblock_done = 1'b0;
    frl_event(2, 5);
    check_counters("counters before the gated-register resets");

    // core reset: the applied core group and allocation clear while the pin is low
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    expect_equal({15'd0, stream_enable, exp_h_active}, 32'd0, "stream_enable and h_active in core reset");
    expect_equal({exp_h_total, exp_h_sync}, 32'd0, "h_total and h_sync in core reset");
    expect_equal({exp_v_active, exp_v_total}, 32'd0, "v_active and v_total in core reset");
    expect_equal({16'd0, exp_v_sync}, 32'd0, "v_sync in core reset");
    expect_equal({5'd0, alloc_now, alloc_x, alloc_y, alloc_end, alloc_start}, 32'd0, "allocation in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_counters("RS counters after a core reset");
    check_destinations("core group reloaded after a core reset");

    // frl reset: the character error counter starts again from 0
    @(negedge frl_clk);
    frl_rst_n = 1'b0;
    repeat (4) @(negedge frl_clk);
    frl_rst_n = 1'b1;
    check_counters("FRL counter after an frl reset");
    write_reg(ADDR_FLAGS, 32'hFFF);

    // cfg reset: the first read comes before the copies' first refresh
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    control_shadow = 32'h4;
    check_reg(ADDR_MEAS_V, 32'h0, "MEAS_V copy right after the register reset");
    foreach (reg_table[i]) begin
      if (!reg_table[i].read_only && reg_table[i].addr != ADDR_FLAGS) begin
        check_reg(reg_table[i].addr, reg_table[i].reset_value,
                  $sformatf("%04h after the register reset", reg_table[i].addr));
      end
    end
    check_reg(ADDR_ALLOC_APPLIED, 32'h0, "ALLOC_APPLIED after the register reset");
    wait_cfg(60);
    check_reg(ADDR_MEAS_V, {meas_v_total, meas_v_active}, "MEAS_V copy refreshed after the register reset");
    check_destinations("defaults after the gated-register resets");

    // cfg reset at half rate: the enable returns to 0 and the first arrival of the half-rate level sets
    // clk_switched; at full rate a set flag returns to 0 and stays there
    core_clk_is_half = 1'b1;
    wait_cfg(8);
    write_reg(ADDR_FLAGS, 32'hFFF);
    write_reg(ADDR_IRQ_ENABLE, 32'h800);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    control_shadow = 32'h4;
    wait_cfg(8);
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register reset at half rate");
    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after a register reset at half rate");
    checks++;
    if (reg_irq !== 1'b0) begin
      fail("irq after a register reset at half rate");
    end
    core_clk_is_half = 1'b0;
    wait_cfg(8);
    check_reg(ADDR_FLAGS, 32'h800, "FLAGS after the return to full rate");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    cfg_rst_n = 1'b1;
    wait_cfg(20);
    check_reg(ADDR_FLAGS, 32'h0, "FLAGS after a register reset at full rate with clk_switched set");
    check_destinations("defaults after the clk_switched resets");

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
      $fatal(1, "register test failed");
    end
    $finish;
  end

endmodule
