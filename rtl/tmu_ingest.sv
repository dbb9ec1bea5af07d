module tmu_ingest (
  input  logic         core_clk,
  input  logic         hif_clk,
  input  logic         hif_rst_n,
  input  logic         rob_rst_n,
  input  logic         scan_en,

  input  logic         hif_post_valid,
  output logic         hif_post_ready,
  input  logic [127:0] hif_post_data,
  input  logic [3:0]   hif_post_ring,
  input  logic [15:0]  hif_post_seq,

  output logic         insert_valid,
  input  logic         insert_ready,
  output logic [127:0] insert_data,

  input  logic         ingest_en,
  output logic [15:0]  rob_head,
  output logic         stat_post_dropped,
  output logic         stat_post_flushed,
  output logic         stat_wildcard
);

  assign hif_post_ready = 1'b0;
  assign insert_valid = 1'b0;
  assign insert_data = '0;
  assign rob_head = '0;
  assign stat_post_dropped = 1'b0;
  assign stat_post_flushed = 1'b0;
  assign stat_wildcard = 1'b0;

endmodule
