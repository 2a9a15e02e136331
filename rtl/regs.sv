// Register port and register file on cfg_clk, with the crossings to and from the
// frl, core and dp domains. Every access is acknowledged one cycle after it is sampled,
// whatever the other clocks do: configuration reaches a domain through a snapshot and
// a four-phase handshake that is retried with the newest values while the register
// changes, and is sent again whenever the link's crossing reset releases the register
// side. Status comes back as event toggles, synchronized levels and snapshot copies of
// counters.
module regs #(
  parameter logic [7:0] METAL_REVISION = 8'd0
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        frl_clk,
  input  logic        frl_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic        frl_link_cfg_rst_n,
  input  logic        frl_link_dest_rst_n,
  input  logic        core_link_cfg_rst_n,
  input  logic        core_link_dest_rst_n,
  input  logic        dp_link_cfg_rst_n,
  input  logic        dp_link_dest_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        core_clk_is_half,
  input  logic        dp_clk_is_half,

  output logic        frl_enable,
  input  logic        frl_locked,
  input  logic        lock_lost,
  input  logic        frl_overflow,
  input  logic [4:0]  char_errors,

  output logic        stream_enable,
  output logic [15:0] exp_h_active,
  output logic [15:0] exp_h_total,
  output logic [15:0] exp_h_sync,
  output logic [15:0] exp_v_active,
  output logic [15:0] exp_v_total,
  output logic [15:0] exp_v_sync,
  output logic [5:0]  alloc_start,
  output logic [5:0]  alloc_end,
  output logic [5:0]  alloc_x,
  output logic [7:0]  alloc_y,
  output logic        alloc_now,
  output logic        alloc_load,
  input  logic        alloc_applied,
  input  logic        timing_match,
  input  logic        timing_mismatch,
  input  logic        df_parse_error,
  input  logic        sdp_overflow,
  input  logic [15:0] meas_h_total,
  input  logic [15:0] meas_h_active,
  input  logic [15:0] meas_h_sync,
  input  logic [15:0] meas_v_total,
  input  logic [15:0] meas_v_active,
  input  logic [15:0] meas_v_sync,
  input  logic        rs_block_done,
  input  logic [3:0]  rs_block_corrected,
  input  logic        rs_bad_block,
  input  logic        rs_cut_block,
  input  logic        rs_superblock_done,
  input  logic        dp_overflow,

  output logic        scramble_enable,
  input  logic        dp_underflow,
  input  logic [31:0] mtp_count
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

  localparam logic [31:0] ID_VALUE = 32'h50434F4E;
  localparam logic [7:0] BASE_REVISION = 8'h13;
  localparam logic [2:0] CONTROL_RESET = 3'b100;
  localparam int FLAG_BITS = 12;
  localparam int CORE_GROUP_BITS = 97;
  localparam int ALLOC_BITS = 27;
  localparam int CORE_STATUS_BITS = 192;

  // Port
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic        accept;
  logic        addr_mapped;
  logic        addr_read_only;
  logic [31:0] read_data;
  logic        access_ok;
  logic        write_en;

  // Registers
  logic [2:0]           control_q;
  logic [FLAG_BITS-1:0] flags_q;
  logic [FLAG_BITS-1:0] irq_enable_q;
  logic [5:0]           range_start_q;
  logic [5:0]           range_end_q;
  logic [7:0]           alloc_y_q;
  logic [5:0]           alloc_x_q;
  logic [5:0]           applied_start_q;
  logic [5:0]           applied_end_q;
  logic [7:0]           applied_y_q;
  logic [5:0]           applied_x_q;
  logic [15:0]          h_active_q;
  logic [15:0]          h_total_q;
  logic [15:0]          h_sync_q;
  logic [15:0]          v_active_q;
  logic [15:0]          v_total_q;
  logic [15:0]          v_sync_q;
  logic                 status_applied_q;

  logic [2:0]           control_next;
  logic [FLAG_BITS-1:0] flags_next;
  logic [FLAG_BITS-1:0] flag_set;
  logic [FLAG_BITS-1:0] flag_clear;
  logic [15:0]          h_active_next;
  logic [15:0]          h_total_next;
  logic [15:0]          h_sync_next;
  logic [15:0]          v_active_next;
  logic [15:0]          v_total_next;
  logic [15:0]          v_sync_next;
  logic                 trigger_write;

  // Links and channels
  logic frl_cfg_blocked;
  logic core_cfg_blocked;
  logic dp_cfg_blocked;

  logic                       frl_dirty_q;
  logic                       frl_idle;
  logic                       frl_start;
  logic                       core_dirty_q;
  logic                       core_idle;
  logic                       core_start;
  logic [CORE_GROUP_BITS-1:0] core_group;
  logic [CORE_GROUP_BITS-1:0] core_group_next;
  logic [CORE_GROUP_BITS-1:0] core_dest_group;
  logic                       dp_dirty_q;
  logic                       dp_idle;
  logic                       dp_start;

  logic                  alloc_reload_q;
  logic                  alloc_trigger_q;
  logic                  alloc_idle;
  logic                  alloc_start_now;
  logic                  alloc_start_boundary;
  logic                  alloc_done;
  logic                  alloc_abort;
  logic [ALLOC_BITS-1:0] alloc_data;
  logic [ALLOC_BITS-1:0] alloc_snapshot;
  logic [ALLOC_BITS-1:0] alloc_dest;
  logic                  alloc_dest_applied;
  logic                  alloc_boundary_done;

  logic [2:0] frl_events;
  logic [5:0] core_events;
  logic       dp_events;

  logic [31:0]                 frl_char_errors_q;
  logic [31:0]                 rs_blocks_q;
  logic [31:0]                 rs_corrected_q;
  logic [31:0]                 rs_superblocks_q;
  logic [31:0]                 frl_copy;
  logic [CORE_STATUS_BITS-1:0] core_copy;
  logic [31:0]                 dp_copy;

  logic       frl_locked_q;
  logic       timing_match_q;
  logic [3:0] levels_sync;
  logic [1:0] half_levels_q;
  logic       clk_switched;
  logic       frl_busy;
  logic       core_busy;
  logic       dp_busy;
  logic [7:0] status;

  // Metal revision, one tie pair a bit
  logic [7:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_metal_revision
    rev_tie #(
      .VALUE(METAL_REVISION[bit_index])
    ) u_bit (
      .value(metal_revision[bit_index])
    );
  end

  // Access decode
  assign accept = reg_req & ~ack_q;

  always_comb begin
    addr_mapped = 1'b1;
    addr_read_only = 1'b0;
    read_data = '0;
    case (reg_addr)
      ADDR_ID: begin
        addr_read_only = 1'b1;
        read_data = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_data[2:0] = control_q;
      end
      ADDR_STATUS: begin
        addr_read_only = 1'b1;
        read_data[7:0] = status;
      end
      ADDR_FLAGS: begin
        read_data[FLAG_BITS-1:0] = flags_q;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[FLAG_BITS-1:0] = irq_enable_q;
      end
      ADDR_REVISION: begin
        addr_read_only = 1'b1;
        read_data[15:8] = BASE_REVISION;
        read_data[7:0] = metal_revision;
      end
      ADDR_SLOT_RANGE: begin
        read_data[5:0] = range_start_q;
        read_data[13:8] = range_end_q;
      end
      ADDR_SLOT_ALLOC: begin
        read_data[7:0] = alloc_y_q;
        read_data[13:8] = alloc_x_q;
      end
      ADDR_ALLOC_TRIGGER: begin
        read_data = '0;
      end
      ADDR_ALLOC_APPLIED: begin
        addr_read_only = 1'b1;
        read_data[5:0] = applied_start_q;
        read_data[13:8] = applied_end_q;
        read_data[23:16] = applied_y_q;
        read_data[29:24] = applied_x_q;
      end
      ADDR_H_ACTIVE: begin
        read_data[15:0] = h_active_q;
      end
      ADDR_H_TOTAL: begin
        read_data[15:0] = h_total_q;
      end
      ADDR_H_SYNC: begin
        read_data[15:0] = h_sync_q;
      end
      ADDR_V_ACTIVE: begin
        read_data[15:0] = v_active_q;
      end
      ADDR_V_TOTAL: begin
        read_data[15:0] = v_total_q;
      end
      ADDR_V_SYNC: begin
        read_data[15:0] = v_sync_q;
      end
      ADDR_MEAS_H: begin
        addr_read_only = 1'b1;
        read_data = {core_copy[127:112], core_copy[111:96]};
      end
      ADDR_MEAS_HSYNC: begin
        addr_read_only = 1'b1;
        read_data[15:0] = core_copy[143:128];
      end
      ADDR_MEAS_V: begin
        addr_read_only = 1'b1;
        read_data = {core_copy[175:160], core_copy[159:144]};
      end
      ADDR_MEAS_VSYNC: begin
        addr_read_only = 1'b1;
        read_data[15:0] = core_copy[191:176];
      end
      ADDR_RS_BLOCKS: begin
        addr_read_only = 1'b1;
        read_data = core_copy[31:0];
      end
      ADDR_RS_CORRECTED: begin
        addr_read_only = 1'b1;
        read_data = core_copy[63:32];
      end
      ADDR_RS_SUPERBLOCKS: begin
        addr_read_only = 1'b1;
        read_data = core_copy[95:64];
      end
      ADDR_FRL_CHAR_ERRORS: begin
        addr_read_only = 1'b1;
        read_data = frl_copy;
      end
      ADDR_DP_MTPS: begin
        addr_read_only = 1'b1;
        read_data = dp_copy;
      end
      default: begin
        addr_mapped = 1'b0;
      end
    endcase
  end

  assign access_ok = addr_mapped & ~(reg_write & addr_read_only);
  assign write_en = accept & reg_write & access_ok;

  // Acknowledge, error and read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= accept;
      err_q <= accept & ~access_ok;
      if (accept && !reg_write && access_ok) begin
        rdata_q <= read_data;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_err = err_q;
  assign reg_rdata = rdata_q;

  // Register writes
  assign trigger_write = write_en & (reg_addr == ADDR_ALLOC_TRIGGER) & reg_wdata[0];

  always_comb begin
    control_next = control_q;
    h_active_next = h_active_q;
    h_total_next = h_total_q;
    h_sync_next = h_sync_q;
    v_active_next = v_active_q;
    v_total_next = v_total_q;
    v_sync_next = v_sync_q;
    flag_clear = '0;
    if (write_en) begin
      case (reg_addr)
        ADDR_CONTROL: control_next = reg_wdata[2:0];
        ADDR_FLAGS: flag_clear = reg_wdata[FLAG_BITS-1:0];
        ADDR_H_ACTIVE: h_active_next = reg_wdata[15:0];
        ADDR_H_TOTAL: h_total_next = reg_wdata[15:0];
        ADDR_H_SYNC: h_sync_next = reg_wdata[15:0];
        ADDR_V_ACTIVE: v_active_next = reg_wdata[15:0];
        ADDR_V_TOTAL: v_total_next = reg_wdata[15:0];
        ADDR_V_SYNC: v_sync_next = reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // An event and a clear in the same cycle leave the flag set
  assign flag_set = {clk_switched, alloc_boundary_done, frl_events[2], frl_events[1], dp_events,
                     core_events[5], core_events[4], core_events[3], core_events[2],
                     core_events[1], core_events[0], frl_events[0]};
  assign flags_next = (flags_q & ~flag_clear) | flag_set;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags_next;
    end
  end

  // Configuration bank. The gate opens on any write request, and on the cfg reset, because
  // every register of the bank returns to its reset value there.
  logic config_enable;
  logic config_clk;

  assign config_enable = !cfg_rst_n || (accept && reg_write);

  clk_gate u_config_gate (
    .clk        (cfg_clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!cfg_rst_n) begin
      control_q <= CONTROL_RESET;
      irq_enable_q <= '0;
      range_start_q <= '0;
      range_end_q <= '0;
      alloc_y_q <= '0;
      alloc_x_q <= '0;
      h_active_q <= '0;
      h_total_q <= '0;
      h_sync_q <= '0;
      v_active_q <= '0;
      v_total_q <= '0;
      v_sync_q <= '0;
    end else begin
      control_q <= control_next;
      h_active_q <= h_active_next;
      h_total_q <= h_total_next;
      h_sync_q <= h_sync_next;
      v_active_q <= v_active_next;
      v_total_q <= v_total_next;
      v_sync_q <= v_sync_next;
      if (write_en && reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= reg_wdata[FLAG_BITS-1:0];
      end
      if (write_en && reg_addr == ADDR_SLOT_RANGE) begin
        range_start_q <= reg_wdata[5:0];
        range_end_q <= reg_wdata[13:8];
      end
      if (write_en && reg_addr == ADDR_SLOT_ALLOC) begin
        alloc_y_q <= reg_wdata[7:0];
        alloc_x_q <= reg_wdata[13:8];
      end
    end
  end

  // Interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(flags_q & irq_enable_q);
    end
  end

  assign reg_irq = irq_q;

  // Link flags, set while a link's crossing reset holds the register side and for the cycle after
  always_ff @(posedge cfg_clk) begin
    if (!frl_link_cfg_rst_n) begin
      frl_cfg_blocked <= 1'b1;
    end else begin
      frl_cfg_blocked <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!core_link_cfg_rst_n) begin
      core_cfg_blocked <= 1'b1;
    end else begin
      core_cfg_blocked <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!dp_link_cfg_rst_n) begin
      dp_cfg_blocked <= 1'b1;
    end else begin
      dp_cfg_blocked <= 1'b0;
    end
  end

  // Configuration groups. A group is marked dirty when its value changes or its link
  // was in reset, and a transfer of the current value starts whenever the channel is idle.
  assign frl_start = frl_idle & frl_dirty_q;
  assign core_start = core_idle & core_dirty_q;
  assign dp_start = dp_idle & dp_dirty_q;

  assign core_group = {control_q[1], h_active_q, h_total_q, h_sync_q, v_active_q, v_total_q, v_sync_q};
  assign core_group_next = {control_next[1], h_active_next, h_total_next, h_sync_next,
                            v_active_next, v_total_next, v_sync_next};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      frl_dirty_q <= 1'b1;
      core_dirty_q <= 1'b1;
      dp_dirty_q <= 1'b1;
    end else begin
      frl_dirty_q <= (frl_dirty_q & ~frl_start) | (control_next[0] ^ control_q[0]) | frl_cfg_blocked;
      core_dirty_q <= (core_dirty_q & ~core_start) | (core_group_next != core_group) | core_cfg_blocked;
      dp_dirty_q <= (dp_dirty_q & ~dp_start) | (control_next[2] ^ control_q[2]) | dp_cfg_blocked;
    end
  end

  reg_cfg_xfer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_frl_xfer (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (frl_link_cfg_rst_n),
    .cfg_blocked    (frl_cfg_blocked),
    .cfg_start      (frl_start),
    .cfg_data       (control_q[0]),
    .cfg_idle       (frl_idle),
    .cfg_done       (),
    .cfg_abort      (),
    .cfg_snapshot   (),
    .dest_clk       (frl_clk),
    .dest_rst_n     (frl_rst_n),
    .dest_link_rst_n(frl_link_dest_rst_n),
    .dest_applied   (1'b1),
    .dest_data      (frl_enable),
    .dest_load      ()
  );

  reg_cfg_xfer #(
    .WIDTH      (CORE_GROUP_BITS),
    .RESET_VALUE('0)
  ) u_core_xfer (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (core_link_cfg_rst_n),
    .cfg_blocked    (core_cfg_blocked),
    .cfg_start      (core_start),
    .cfg_data       (core_group),
    .cfg_idle       (core_idle),
    .cfg_done       (),
    .cfg_abort      (),
    .cfg_snapshot   (),
    .dest_clk       (core_clk),
    .dest_rst_n     (core_rst_n),
    .dest_link_rst_n(core_link_dest_rst_n),
    .dest_applied   (1'b1),
    .dest_data      (core_dest_group),
    .dest_load      ()
  );

  assign stream_enable = core_dest_group[96];
  assign exp_h_active = core_dest_group[95:80];
  assign exp_h_total = core_dest_group[79:64];
  assign exp_h_sync = core_dest_group[63:48];
  assign exp_v_active = core_dest_group[47:32];
  assign exp_v_total = core_dest_group[31:16];
  assign exp_v_sync = core_dest_group[15:0];

  reg_cfg_xfer #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_dp_xfer (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (dp_link_cfg_rst_n),
    .cfg_blocked    (dp_cfg_blocked),
    .cfg_start      (dp_start),
    .cfg_data       (control_q[2]),
    .cfg_idle       (dp_idle),
    .cfg_done       (),
    .cfg_abort      (),
    .cfg_snapshot   (),
    .dest_clk       (dp_clk),
    .dest_rst_n     (dp_rst_n),
    .dest_link_rst_n(dp_link_dest_rst_n),
    .dest_applied   (1'b1),
    .dest_data      (scramble_enable),
    .dest_load      ()
  );

  // Allocation channel. A reload sends the applied copy in mode now and goes ahead of
  // a trigger, which sends the pending copy in mode at-boundary. The core half holds
  // the acknowledge of an at-boundary transfer until the packer reports it applied, so
  // the done of such a transfer is the applied event.
  assign alloc_start_now = alloc_idle & alloc_reload_q;
  assign alloc_start_boundary = alloc_idle & ~alloc_reload_q & alloc_trigger_q;

  always_comb begin
    if (alloc_reload_q) begin
      alloc_data = {applied_x_q, applied_y_q, applied_end_q, applied_start_q, 1'b1};
    end else begin
      alloc_data = {alloc_x_q, alloc_y_q, range_end_q, range_start_q, 1'b0};
    end
  end

  assign alloc_boundary_done = alloc_done & ~alloc_snapshot[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      alloc_reload_q <= 1'b1;
      alloc_trigger_q <= 1'b0;
      status_applied_q <= 1'b0;
    end else begin
      alloc_reload_q <= (alloc_reload_q & ~alloc_start_now) | core_cfg_blocked;
      alloc_trigger_q <= (alloc_trigger_q & ~alloc_start_boundary) | trigger_write
                         | (alloc_abort & ~alloc_snapshot[0]);
      if (trigger_write) begin
        status_applied_q <= 1'b0;
      end else if (alloc_boundary_done && !alloc_trigger_q) begin
        status_applied_q <= 1'b1;
      end
    end
  end

  // Applied copy, gated by the channel's done and the cfg reset
  logic applied_enable;
  logic applied_clk;

  assign applied_enable = !cfg_rst_n || alloc_done;

  clk_gate u_applied_gate (
    .clk        (cfg_clk),
    .enable     (applied_enable),
    .test_enable(scan_en),
    .gated_clk  (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!cfg_rst_n) begin
      applied_start_q <= '0;
      applied_end_q <= '0;
      applied_y_q <= '0;
      applied_x_q <= '0;
    end else begin
      if (alloc_done) begin
        applied_start_q <= alloc_snapshot[6:1];
        applied_end_q <= alloc_snapshot[12:7];
        applied_y_q <= alloc_snapshot[20:13];
        applied_x_q <= alloc_snapshot[26:21];
      end
    end
  end

  reg_cfg_xfer #(
    .WIDTH      (ALLOC_BITS),
    .RESET_VALUE('0)
  ) u_alloc_xfer (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (core_link_cfg_rst_n),
    .cfg_blocked    (core_cfg_blocked),
    .cfg_start      (alloc_start_now | alloc_start_boundary),
    .cfg_data       (alloc_data),
    .cfg_idle       (alloc_idle),
    .cfg_done       (alloc_done),
    .cfg_abort      (alloc_abort),
    .cfg_snapshot   (alloc_snapshot),
    .dest_clk       (core_clk),
    .dest_rst_n     (core_rst_n),
    .dest_link_rst_n(core_link_dest_rst_n),
    .dest_applied   (alloc_dest_applied),
    .dest_data      (alloc_dest),
    .dest_load      (alloc_load)
  );

  assign alloc_dest_applied = alloc_dest[0] | alloc_applied;
  assign alloc_now = alloc_dest[0];
  assign alloc_start = alloc_dest[6:1];
  assign alloc_end = alloc_dest[12:7];
  assign alloc_y = alloc_dest[20:13];
  assign alloc_x = alloc_dest[26:21];

  // Events
  reg_event_sync #(.WIDTH(3)) u_frl_events (
    .dest_clk       (frl_clk),
    .dest_rst_n     (frl_rst_n),
    .dest_link_rst_n(frl_link_dest_rst_n),
    .dest_event     ({char_errors != 5'd0, lock_lost, frl_overflow}),
    .cfg_clk        (cfg_clk),
    .cfg_link_rst_n (frl_link_cfg_rst_n),
    .cfg_event      (frl_events)
  );

  reg_event_sync #(.WIDTH(6)) u_core_events (
    .dest_clk       (core_clk),
    .dest_rst_n     (core_rst_n),
    .dest_link_rst_n(core_link_dest_rst_n),
    .dest_event     ({dp_overflow, sdp_overflow, timing_mismatch, df_parse_error, rs_bad_block, rs_cut_block}),
    .cfg_clk        (cfg_clk),
    .cfg_link_rst_n (core_link_cfg_rst_n),
    .cfg_event      (core_events)
  );

  reg_event_sync #(.WIDTH(1)) u_dp_events (
    .dest_clk       (dp_clk),
    .dest_rst_n     (dp_rst_n),
    .dest_link_rst_n(dp_link_dest_rst_n),
    .dest_event     (dp_underflow),
    .cfg_clk        (cfg_clk),
    .cfg_link_rst_n (dp_link_cfg_rst_n),
    .cfg_event      (dp_events)
  );

  // Counters, each from its own domain's reset and each behind a clock gate that also opens
  // on that reset
  logic char_error_enable;
  logic char_error_clk;
  logic rs_count_enable;
  logic rs_count_clk;

  assign char_error_enable = !frl_rst_n || char_errors != 5'd0;
  assign rs_count_enable = !core_rst_n || rs_block_done || rs_superblock_done;

  clk_gate u_char_error_gate (
    .clk        (frl_clk),
    .enable     (char_error_enable),
    .test_enable(scan_en),
    .gated_clk  (char_error_clk)
  );

  clk_gate u_rs_count_gate (
    .clk        (core_clk),
    .enable     (rs_count_enable),
    .test_enable(scan_en),
    .gated_clk  (rs_count_clk)
  );

  always_ff @(posedge char_error_clk) begin
    if (!frl_rst_n) begin
      frl_char_errors_q <= '0;
    end else begin
      frl_char_errors_q <= frl_char_errors_q + 32'(char_errors);
    end
  end

  always_ff @(posedge rs_count_clk) begin
    if (!core_rst_n) begin
      rs_blocks_q <= '0;
      rs_corrected_q <= '0;
      rs_superblocks_q <= '0;
    end else begin
      if (rs_block_done) begin
        rs_blocks_q <= rs_blocks_q + 32'd1;
        rs_corrected_q <= rs_corrected_q + 32'(rs_block_corrected);
      end
      if (rs_superblock_done) begin
        rs_superblocks_q <= rs_superblocks_q + 32'd1;
      end
    end
  end

  // Counter and measurement copies
  reg_snapshot #(.WIDTH(32)) u_frl_snapshot (
    .dest_clk       (frl_clk),
    .dest_link_rst_n(frl_link_dest_rst_n),
    .dest_value     (frl_char_errors_q),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (frl_link_cfg_rst_n),
    .cfg_copy       (frl_copy)
  );

  reg_snapshot #(.WIDTH(CORE_STATUS_BITS)) u_core_snapshot (
    .dest_clk       (core_clk),
    .dest_link_rst_n(core_link_dest_rst_n),
    .dest_value     ({meas_v_sync, meas_v_total, meas_v_active, meas_h_sync, meas_h_total, meas_h_active,
                   rs_superblocks_q, rs_corrected_q, rs_blocks_q}),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .cfg_link_rst_n(core_link_cfg_rst_n),
    .cfg_copy      (core_copy)
  );

  reg_snapshot #(.WIDTH(32)) u_dp_snapshot (
    .dest_clk       (dp_clk),
    .dest_link_rst_n(dp_link_dest_rst_n),
    .dest_value     (mtp_count),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_link_rst_n (dp_link_cfg_rst_n),
    .cfg_copy       (dp_copy)
  );

  // Status levels, registered in their own domain so no decode glitch can cross
  always_ff @(posedge frl_clk) begin
    if (!frl_rst_n) begin
      frl_locked_q <= 1'b0;
    end else begin
      frl_locked_q <= frl_locked;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timing_match_q <= 1'b0;
    end else begin
      timing_match_q <= timing_match;
    end
  end

  // Each level reads 0 on the register side from the moment its link's crossing reset asserts,
  // even with its own clock stopped. The clock mux levels are cleared by their reset pins.
  sync2 #(.WIDTH(4)) u_level_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    ({dp_clk_is_half, core_clk_is_half, timing_match_q & core_link_dest_rst_n,
            frl_locked_q & frl_link_dest_rst_n}),
    .q    (levels_sync)
  );

  assign frl_busy = ~frl_idle | frl_dirty_q;
  assign core_busy = ~core_idle | core_dirty_q | ~alloc_idle | alloc_reload_q | alloc_trigger_q;
  assign dp_busy = ~dp_idle | dp_dirty_q;
  assign status = {dp_busy, core_busy, frl_busy, levels_sync[3], levels_sync[2], status_applied_q,
                   levels_sync[1], levels_sync[0]};

  // Rate switch: either half-rate level of STATUS changed in this cycle
  always_ff @(posedge cfg_clk) begin
    half_levels_q <= levels_sync[3:2];
  end

  assign clk_switched = half_levels_q != levels_sync[3:2];

endmodule
