`timescale 1ps / 1ps

module tb_crossing_xcheck;

  logic pkt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #500 pkt_clk = ~pkt_clk;

  initial begin
    #317;
    forever #625 core_clk = ~core_clk;
  end

  logic        hdr_ready;
  logic        header_available;
  logic [91:0] header_data;
  logic        dma_full;
  logic        dma_cmd_valid;
  logic [79:0] dma_cmd_data;
  logic        dma_tok_ready;
  logic        token_valid;
  logic [9:0]  token_index;

  tmu_hdr_fifo u_hdr_fifo (
    .pkt_clk          (pkt_clk),
    .pkt_rst_n        (pkt_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .hdr_valid        (1'b0),
    .hdr_ready        (hdr_ready),
    .hdr_data         (92'd0),
    .header_available (header_available),
    .header_read      (1'b0),
    .header_data      (header_data)
  );

  tmu_dma_fifo u_dma_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pkt_clk       (pkt_clk),
    .pkt_rst_n     (pkt_rst_n),
    .scan_en       (1'b0),
    .dma_write     (1'b0),
    .dma_data      (80'd0),
    .dma_full      (dma_full),
    .dma_cmd_valid (dma_cmd_valid),
    .dma_cmd_ready (1'b0),
    .dma_cmd_data  (dma_cmd_data)
  );

  tmu_token u_token (
    .pkt_clk       (pkt_clk),
    .pkt_rst_n     (pkt_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .dma_tok_valid (1'b0),
    .dma_tok_ready (dma_tok_ready),
    .dma_tok_index (10'd0),
    .token_valid   (token_valid),
    .token_ready   (1'b0),
    .token_index   (token_index)
  );

  int errors = 0;

  // a broken output for the check's own test
  initial begin
    if ($test$plusargs("fault_unknown")) begin
      force token_valid = 1'bx;
    end
  end

  task automatic check_known(input string when);
    if ((^{hdr_ready, header_available, dma_full, dma_cmd_valid, dma_tok_ready, token_valid}) === 1'bx) begin
      errors++;
      $display("ERROR %0t ps: a control output is unknown %s: %b %b %b %b %b %b", $time, when, hdr_ready,
               header_available, dma_full, dma_cmd_valid, dma_tok_ready, token_valid);
    end
  endtask

  // control outputs must be known from the third edge of reset on and stay
  // known through the handshake
  initial begin
    repeat (3) @(posedge core_clk);
    #1;
    check_known("in reset");
    repeat (17) @(posedge core_clk);
    #1;
    pkt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) begin
      @(posedge core_clk);
      #1;
      check_known("after reset");
    end
    if (!hdr_ready || dma_full || !dma_tok_ready) begin
      errors++;
      $display("ERROR: ports did not open after reset");
    end
    if (errors == 0) begin
      $display("PASS tb_crossing_xcheck");
    end else begin
      $display("FAIL tb_crossing_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
