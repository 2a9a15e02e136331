// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 16384;
  localparam int EXTRA_SHIFTS = 128;
  localparam int REPORTED_MISMATCHES = 4;

  logic         core_clk_full = 1'b0;
  logic         core_clk_half = 1'b0;
  logic         dp_clk_full = 1'b0;
  logic         dp_clk_half = 1'b0;
  logic         frl_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] dp_tx_data;
  logic         reg_ack;
  logic         reg_err;
  logic         reg_irq;
  logic [31:0]  reg_rdata;

  rajang_pcon dut (
    .frl_rx_data  ('0),
    .frl_rx_valid ('0),
    .dp_tx_data   (dp_tx_data),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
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
    .scan_clk     (scan_clk),
    .core_clk_sel (1'b0),
    .dp_clk_sel   (1'b0),
    .frl_rst_n    (1'b1),
    .core_rst_n   (1'b1),
    .dp_rst_n     (1'b1),
    .cfg_rst_n    (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Taps keep running in shift, as the integration notes ask; the scan clock muxes block them
  always #0.5 core_clk_full = ~core_clk_full;
  always #1.0 core_clk_half = ~core_clk_half;
  always #0.8 dp_clk_full = ~dp_clk_full;
  always #1.6 dp_clk_half = ~dp_clk_half;
  always #1.5 frl_clk = ~frl_clk;
  always #2.5 cfg_clk = ~cfg_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_SHIFTS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int checked [CHAINS];

  initial begin
    int chains;
    int shifts;
    int failed;

    // Lengths from the flow's chain report, polarity from the netlist
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $display("TEST FAIL expected +scan_chains=%0d", CHAINS);
      $fatal(1, "chain arguments missing");
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value) || length[chain] < 1) begin
        $display("TEST FAIL no length or polarity for chain %0d", chain);
        $fatal(1, "chain arguments missing");
      end
      invert[chain] = value[0];
      if (length[chain] > shifts) shifts = length[chain];
    end
    shifts += EXTRA_SHIFTS;
    if (shifts > MAX_SHIFTS) begin
      $display("TEST FAIL %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      $fatal(1, "chains too long");
    end

    // Shift mode from the start, with the reset pins high as the integration notes require. No edge
    // reaches a scanned flop before the first shift, so every chain starts unknown.
    #20;

    // Shift k takes scan_in at its rising edge. A chain of length L shows that bit, through its
    // polarity, at the falling edge after shift k + L - 1.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = $urandom_range(1);
        scan_in[chain] = sent[chain][shift];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain] - 1) begin
          // The chain still holds bits from before the shift, unknown from the start
          if (!$isunknown(scan_out[chain])) begin
            if (early[chain] < REPORTED_MISMATCHES)
              $display("chain %0d: scan_out known (%b) after %0d shifts, before the chain is full",
                       chain, scan_out[chain], shift + 1);
            early[chain]++;
          end
        end else begin
          logic expected;
          expected = sent[chain][shift - length[chain] + 1] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED_MISMATCHES)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, shift + 1,
                       scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
    end

    // Verdict per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0 && checked[chain] > EXTRA_SHIFTS) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", checked[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, %0d known too early", chain,
                 length[chain], invert[chain] ? "inverting" : "non-inverting", mismatches[chain],
                 checked[chain], early[chain]);
        failed++;
      end
    end
    $display("%0d shifts at 10 ns, %0d passed, %0d failed", shifts, CHAINS - failed, failed);
    if (failed == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
