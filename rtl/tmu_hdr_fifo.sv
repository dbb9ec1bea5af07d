module tmu_hdr_fifo
  import tmu_pkg::*;
(
  input  logic                   pkt_clk,
  input  logic                   pkt_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [HEADER_BITS-1:0] hdr_data,

  output logic                   header_available,
  input  logic                   header_read,
  output logic [HEADER_BITS-1:0] header_data
);

  assign hdr_ready = 1'b0;
  assign header_available = 1'b0;
  assign header_data = '0;

endmodule
