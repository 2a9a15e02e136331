// REVISION read through the register port of the whole block, on the RTL or a netlist
`timescale 1ns/1ps

module tb_revision;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_REVISION = 16'h0014;
  localparam logic [7:0] BASE_REVISION = 8'h13;

  logic core_clk_full = 1'b0;
  logic core_clk_half = 1'b0;
  logic dp_clk_full = 1'b0;
  logic dp_clk_half = 1'b0;
  logic frl_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #0.5 core_clk_full = ~core_clk_full;
  initial forever #1.0 core_clk_half = ~core_clk_half;
  initial forever #0.8 dp_clk_full = ~dp_clk_full;
  initial forever #1.6 dp_clk_half = ~dp_clk_half;
  initial forever #1.5 frl_clk = ~frl_clk;
  initial begin
    #0.7;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  logic         frl_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         dp_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire          reg_err;
  wire          reg_irq;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;
  wire  [127:0] dp_tx_data;

  rajang_pcon dut (
    .core_clk_full (core_clk_full),
    .core_clk_half (core_clk_half),
    .core_clk_sel  (1'b0),
    .dp_clk_full   (dp_clk_full),
    .dp_clk_half   (dp_clk_half),
    .dp_clk_sel    (1'b0),
    .frl_clk       (frl_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .frl_rst_n     (frl_rst_n),
    .core_rst_n    (core_rst_n),
    .dp_rst_n      (dp_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .frl_rx_data   (144'h0),
    .frl_rx_valid  (4'h0),
    .dp_tx_data    (dp_tx_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_irq       (reg_irq),
    .reg_rdata     (reg_rdata)
  );

  int failures = 0;

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("ERROR read of %04h: no acknowledge", address);
      failures++;
    end
    data = reg_rdata;
    error = reg_err;
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    logic [7:0]  expected_metal;
    int          metal_argument;

    metal_argument = 0;
    void'($value$plusargs("metal_revision=%d", metal_argument));
    expected_metal = 8'(metal_argument);

    // Every domain out of reset, then a few cycles for the synchronizers
    repeat (4) @(negedge cfg_clk);
    frl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(negedge cfg_clk);

    read_reg(ADDR_ID, value, error);
    if (error !== 1'b0 || value !== 32'h50434F4E) begin
      $display("ERROR ID read %h, error %b", value, error);
      failures++;
    end

    read_reg(ADDR_REVISION, value, error);
    $display("REVISION %h", value);
    if (error !== 1'b0 || value !== {16'h0, BASE_REVISION, expected_metal}) begin
      $display("ERROR REVISION read %h, error %b, expected %h", value, error, {16'h0, BASE_REVISION, expected_metal});
      failures++;
    end

    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", failures);
      $fatal(1, "revision test failed");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("TEST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
