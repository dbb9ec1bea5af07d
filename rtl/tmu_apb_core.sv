module tmu_apb_core
  import tmu_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                rob_rst_n,
  input  logic                                scan_en,

  input  logic                                access_req,
  input  logic                                access_write,
  input  logic [11:0]                         access_address,
  input  logic [31:0]                         access_wdata,
  input  logic [3:0]                          access_strb,
  output logic                                access_ack,
  output logic [31:0]                         access_rdata,
  output logic                                access_error,

  output logic                                ingest_en,
  input  logic [15:0]                         rob_head,
  input  logic [NUM_BANKS-1:0]                bank_init_done,
  input  logic                                counters_ready,

  output logic [NUM_BANKS-1:0]                dbg_req_valid,
  input  logic [NUM_BANKS-1:0]                dbg_req_ready,
  output logic [NUM_BANKS-1:0][10:0]          dbg_req_address,
  input  logic [NUM_BANKS-1:0]                dbg_rsp_valid,
  input  logic [NUM_BANKS-1:0][127:0]         dbg_rsp_data,

  output logic                                cnt_read_valid,
  input  logic                                cnt_read_ready,
  output logic [9:0]                          cnt_read_index,
  input  logic                                cnt_read_rsp_valid,
  input  logic [31:0]                         cnt_read_rsp_data,

  input  logic                                stat_headers,
  input  logic                                stat_inserts,
  input  logic                                stat_matches,
  input  logic [NUM_BANKS-1:0]                stat_hdr_queued,
  input  logic [NUM_BANKS-1:0]                stat_ins_queued,
  input  logic                                stat_hdr_dropped,
  input  logic [NUM_BANKS-1:0]                stat_ins_dropped,
  input  logic                                stat_wildcard,
  input  logic                                stat_post_dropped,
  input  logic                                stat_post_flushed,
  input  logic                                stat_tokens,
  input  logic                                ring_consumed_valid,
  input  logic [3:0]                          ring_consumed_ring
);

  assign access_ack = 1'b0;
  assign access_rdata = '0;
  assign access_error = 1'b0;
  assign ingest_en = 1'b0;
  assign dbg_req_valid = '0;
  assign dbg_req_address = '0;
  assign cnt_read_valid = 1'b0;
  assign cnt_read_index = '0;

endmodule
