`timescale 1ps / 1ps

module tb_passthru;
  import tmu_pkg::*;

  logic                     pkt_clk = 1'b0;
  logic [PASSTHRU_BITS-1:0] pt_in_data;
  logic [PASSTHRU_BITS-1:0] pt_out_data;
  logic [PASSTHRU_BITS-1:0] history [3];

  always #500 pkt_clk = ~pkt_clk;

  tmu_passthru u_dut (
    .pkt_clk     (pkt_clk),
    .scan_en     (1'b0),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  function automatic logic [PASSTHRU_BITS-1:0] random_word();
    logic [PASSTHRU_BITS-1:0] word;
    for (int part = 0; part < PASSTHRU_BITS / 32; part++) begin
      word[part*32 +: 32] = $urandom();
    end
    return word;
  endfunction

  int errors = 0;
  int checked = 0;

  // the bus is driven 1 ps after each edge and must come out two edges later
  initial begin
    pt_in_data = random_word();
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge pkt_clk);
      history[2] = history[1];
      history[1] = history[0];
      history[0] = pt_in_data;
      #1;
      if (cycle >= 2) begin
        checked++;
        if (pt_out_data !== history[1]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d: pt_out_data does not match the bus two cycles earlier", cycle);
          end
        end
      end
      pt_in_data = random_word();
    end
    if (errors == 0 && checked > 1000) begin
      $display("PASS tb_passthru (%0d cycles checked)", checked);
    end else begin
      $display("FAIL tb_passthru: %0d errors in %0d cycles", errors, checked);
    end
    $finish;
  end

endmodule
