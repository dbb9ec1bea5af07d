module tmu_token
  import tmu_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                          pkt_clk,
  input  logic                          pkt_rst_n,
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          dma_tok_valid,
  output logic                          dma_tok_ready,
  input  logic [COUNTER_INDEX_BITS-1:0] dma_tok_index,

  output logic                          token_valid,
  input  logic                          token_ready,
  output logic [COUNTER_INDEX_BITS-1:0] token_index
);

  assign dma_tok_ready = 1'b0;
  assign token_valid = 1'b0;
  assign token_index = '0;

endmodule
