// Four-state check of the outputs after each reset, for the RTL or a netlist
`timescale 1ns/1ps

module tb_xprop;

  localparam int HOLD_CYCLES = 6;
  localparam int SETTLE_CFG_CYCLES = 8;
  localparam int QUIET_CFG_CYCLES = 300;
  localparam int REPORTED_SAMPLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h50434F4E;

  logic         core_clk_full = 1'b0;
  logic         core_clk_half = 1'b0;
  logic         dp_clk_full = 1'b0;
  logic         dp_clk_half = 1'b0;
  logic         frl_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         frl_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         dp_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [127:0] dp_tx_data;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_irq;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  rajang_pcon dut (
    .frl_rx_data  ('0),
    .frl_rx_valid ('0),
    .dp_tx_data   (dp_tx_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq),
    .reg_rdata    (reg_rdata),
    .core_clk_full(core_clk_full),
    .core_clk_half(core_clk_half),
    .dp_clk_full  (dp_clk_full),
    .dp_clk_half  (dp_clk_half),
    .frl_clk      (frl_clk),
    .cfg_clk      (cfg_clk),
    .scan_clk     (1'b0),
    .core_clk_sel (1'b0),
    .dp_clk_sel   (1'b0),
    .frl_rst_n    (frl_rst_n),
    .core_rst_n   (core_rst_n),
    .dp_rst_n     (dp_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Full-rate taps and the other clocks, all running from the start
  always #0.5 core_clk_full = ~core_clk_full;
  always #1.0 core_clk_half = ~core_clk_half;
  always #0.8 dp_clk_full = ~dp_clk_full;
  always #1.6 dp_clk_half = ~dp_clk_half;
  always #1.5 frl_clk = ~frl_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // Output samples
  // Taken every 0.5 ns, a quarter of a core period off the core edges, so that no sample meets an edge
  // of any clock
  localparam int OUTPUTS = 6;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{"reg_ack", "reg_err", "reg_irq", "reg_rdata", "dp_tx_data",
                                                "scan_out"};
  bit    checking = 1'b0;
  string phase = "first reset";
  int    samples = 0;
  int    unknown [OUTPUTS];
  int    changes [OUTPUTS];
  logic [127:0] last_value [OUTPUTS];
  int    reads = 0;
  int    failed_reads = 0;

  function automatic logic [127:0] output_value(int index);
    case (index)
      0: return 128'(reg_ack);
      1: return 128'(reg_err);
      2: return 128'(reg_irq);
      3: return 128'(reg_rdata);
      4: return dp_tx_data;
      default: return 128'(scan_out);
    endcase
  endfunction

  function automatic int output_width(int index);
    case (index)
      3: return 32;
      4: return 128;
      5: return 8;
      default: return 1;
    endcase
  endfunction

  function automatic string unknown_bits(logic [127:0] value, int width);
    string bits = "";
    int first = -1;
    for (int bit_index = 0; bit_index <= width; bit_index++) begin
      logic is_unknown = bit_index < width && $isunknown(value[bit_index]);
      if (is_unknown && first < 0) first = bit_index;
      if (!is_unknown && first >= 0) begin
        bits = {bits, (bits == "") ? "" : ",", first == bit_index - 1 ? $sformatf("%0d", first) :
                $sformatf("%0d:%0d", bit_index - 1, first)};
        first = -1;
      end
    end
    return bits;
  endfunction

  initial begin
    #0.25;
    forever begin
      #0.5;
      if (checking) begin
        samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          automatic logic [127:0] value = output_value(index);
          if ($isunknown(value)) begin
            if (unknown[index] < REPORTED_SAMPLES)
              $display("%0.2f ns (%s): %s unknown in bits %s", $realtime, phase, OUTPUT_NAMES[index],
                       unknown_bits(value, output_width(index)));
            unknown[index]++;
          end
          if (samples > 1 && value !== last_value[index]) changes[index]++;
          last_value[index] = value;
        end
      end
    end
  end

  // Register port: one read of every word from 0x000 to 0x07C, mapped or not
  localparam int WORDS_READ = 32;
  task automatic read_all();
    for (int address = 0; address < 4 * WORDS_READ; address += 4) begin
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_addr = 16'(address);
      @(posedge cfg_clk);
      @(negedge cfg_clk);
      // The ID read shows that reg_rdata carries data, not a constant
      if (reg_ack !== 1'b1 || (address == 0 && reg_rdata !== ID_VALUE)) begin
        $display("%0.2f ns (%s): read of 0x%03h gave reg_ack %b, reg_rdata 0x%08h", $realtime, phase,
                 address, reg_ack, reg_rdata);
        failed_reads++;
      end
      reads++;
      reg_req = 1'b0;
    end
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic settle_and_watch(string name);
    phase = name;
    cfg_cycles(SETTLE_CFG_CYCLES);
    read_all();
    cfg_cycles(QUIET_CFG_CYCLES);
  endtask

  task automatic pulse_reset(string domain);
    phase = {domain, " reset"};
    case (domain)
      "frl": begin
        frl_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge frl_clk);
        #0.3 frl_rst_n = 1'b1;
      end
      "core": begin
        core_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge core_clk_full);
        #0.3 core_rst_n = 1'b1;
      end
      "dp": begin
        dp_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge dp_clk_full);
        #0.3 dp_rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b0;
        repeat (HOLD_CYCLES) @(posedge cfg_clk);
        #0.3 cfg_rst_n = 1'b1;
      end
    endcase
  endtask

  initial begin
    int total;

    // Every reset pin low from time zero, for a few cycles of the slowest clock. Outputs must be known
    // from the end of that hold on, through the release, quiet periods, reads and each domain's reset
    // alone.
    cfg_cycles(HOLD_CYCLES);
    checking = 1'b1;
    #0.7 frl_rst_n = 1'b1;
    #0.9 core_rst_n = 1'b1;
    #1.1 dp_rst_n = 1'b1;
    #1.3 cfg_rst_n = 1'b1;
    settle_and_watch("after the first reset");
    pulse_reset("frl");
    settle_and_watch("after the frl reset");
    pulse_reset("core");
    settle_and_watch("after the core reset");
    pulse_reset("dp");
    settle_and_watch("after the dp reset");
    pulse_reset("cfg");
    settle_and_watch("after the cfg reset");
    checking = 1'b0;

    // Verdict
    total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s: %0d of %0d samples unknown, %0d changes", OUTPUT_NAMES[index], unknown[index], samples,
               changes[index]);
      total += unknown[index];
    end
    $display("%0d register reads, %0d failed", reads, failed_reads);
    if (total == 0 && failed_reads == 0 && samples > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d unknown samples, %0d failed reads", total, failed_reads);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
