module tb_scan_shift;

  `include "chains.svh"

  localparam int EXTRA_CYCLES = 256;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

`ifdef TMU_TOP
  tmu_top dut (
    .core_clk   (1'b0),
    .hif_clk    (1'b0),
    .pkt_clk    (1'b0),
    .apb_clk    (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b0),
    .rst_hif_n  (1'b0),
    .rst_pkt_n  (1'b0),
    .rst_apb_n  (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tmu_bank dut (
    .core_clk (scan_clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (LENGTHS[chain] > cycles) ? LENGTHS[chain] : cycles;
    end
    cycles += EXTRA_CYCLES;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      foreach (pattern[chain][bit_index]) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift one bit per cycle; a chain of n flops returns bit k after the edge of cycle k + n - 1
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTHS[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - LENGTHS[chain]] ^ INVERTING[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverting %0d compared %0d mismatches %0d first at cycle %0d",
               chain, LENGTHS[chain], INVERTING[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "scan shift FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("scan shift PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
