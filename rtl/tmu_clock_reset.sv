module tmu_clock_reset (
  input  logic core_clk,
  input  logic hif_clk,
  input  logic pkt_clk,
  input  logic apb_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,

  input  logic rst_core_n,
  input  logic rst_hif_n,
  input  logic rst_pkt_n,
  input  logic rst_apb_n,

  output logic core_clk_int,
  output logic hif_clk_int,
  output logic pkt_clk_int,
  output logic apb_clk_int,

  output logic core_rst_n,
  output logic hif_rst_n,
  output logic pkt_rst_n,
  output logic apb_rst_n,
  output logic rob_rst_n
);

  assign core_clk_int = core_clk;
  assign hif_clk_int = hif_clk;
  assign pkt_clk_int = pkt_clk;
  assign apb_clk_int = apb_clk;
  assign core_rst_n = rst_core_n;
  assign hif_rst_n = rst_hif_n;
  assign pkt_rst_n = rst_pkt_n;
  assign apb_rst_n = rst_apb_n;
  assign rob_rst_n = rst_core_n & rst_hif_n;

endmodule
