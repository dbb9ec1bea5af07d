module tmu_counters (
  input  logic        core_clk,
  input  logic        hif_clk,
  input  logic        core_rst_n,
  input  logic        hif_rst_n,
  input  logic        rob_rst_n,
  input  logic        scan_en,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic [9:0]  token_index,

  input  logic        hif_cnt_req_valid,
  output logic        hif_cnt_req_ready,
  input  logic [9:0]  hif_cnt_req_index,
  output logic        hif_cnt_rsp_valid,
  output logic [31:0] hif_cnt_rsp_data,

  input  logic        cnt_read_valid,
  output logic        cnt_read_ready,
  input  logic [9:0]  cnt_read_index,
  output logic        cnt_read_rsp_valid,
  output logic [31:0] cnt_read_rsp_data,

  output logic        counters_ready,
  output logic        stat_tokens
);

  assign token_ready = 1'b0;
  assign hif_cnt_req_ready = 1'b0;
  assign hif_cnt_rsp_valid = 1'b0;
  assign hif_cnt_rsp_data = '0;
  assign cnt_read_ready = 1'b0;
  assign cnt_read_rsp_valid = 1'b0;
  assign cnt_read_rsp_data = '0;
  assign counters_ready = 1'b0;
  assign stat_tokens = 1'b0;

endmodule
