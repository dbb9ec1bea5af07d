module tmu_bank
  import tmu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_op,
  input  logic                          req_first,
  input  logic [BUCKET_BITS-1:0]        req_bucket,
  input  logic [POSTING_BITS-1:0]       req_data,

  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic                          rsp_kind,
  output logic                          rsp_first,
  output logic [RING_BITS-1:0]          rsp_ring,
  output logic [DMA_COMMAND_BITS-1:0]   rsp_data,

  output logic                          stat_hdr_queued,
  output logic                          stat_ins_queued,
  output logic                          stat_ins_dropped,
  output logic                          init_done,

  input  logic                          dbg_req_valid,
  output logic                          dbg_req_ready,
  input  logic [DEBUG_ADDRESS_BITS-1:0] dbg_req_address,
  output logic                          dbg_rsp_valid,
  output logic [POSTING_BITS-1:0]       dbg_rsp_data
);

  assign scan_out = '0;
  assign req_ready = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_kind = 1'b0;
  assign rsp_first = 1'b0;
  assign rsp_ring = '0;
  assign rsp_data = '0;
  assign stat_hdr_queued = 1'b0;
  assign stat_ins_queued = 1'b0;
  assign stat_ins_dropped = 1'b0;
  assign init_done = 1'b0;
  assign dbg_req_ready = 1'b0;
  assign dbg_rsp_valid = 1'b0;
  assign dbg_rsp_data = '0;

endmodule
