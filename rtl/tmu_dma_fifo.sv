module tmu_dma_fifo
  import tmu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        pkt_clk,
  input  logic                        pkt_rst_n,
  input  logic                        scan_en,

  input  logic                        dma_write,
  input  logic [DMA_COMMAND_BITS-1:0] dma_data,
  output logic                        dma_full,

  output logic                        dma_cmd_valid,
  input  logic                        dma_cmd_ready,
  output logic [DMA_COMMAND_BITS-1:0] dma_cmd_data
);

  assign dma_full = 1'b1;
  assign dma_cmd_valid = 1'b0;
  assign dma_cmd_data = '0;

endmodule
