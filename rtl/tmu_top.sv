module tmu_top
  import tmu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          hif_clk,
  input  logic                          pkt_clk,
  input  logic                          apb_clk,
  input  logic                          scan_clk,

  input  logic                          rst_core_n,
  input  logic                          rst_hif_n,
  input  logic                          rst_pkt_n,
  input  logic                          rst_apb_n,

  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  input  logic                          hif_post_valid,
  output logic                          hif_post_ready,
  input  logic [POSTING_BITS-1:0]       hif_post_data,
  input  logic [RING_BITS-1:0]          hif_post_ring,
  input  logic [SEQUENCE_BITS-1:0]      hif_post_seq,

  input  logic                          hif_cnt_req_valid,
  output logic                          hif_cnt_req_ready,
  input  logic [COUNTER_INDEX_BITS-1:0] hif_cnt_req_index,
  output logic                          hif_cnt_rsp_valid,
  output logic [COUNTER_BITS-1:0]       hif_cnt_rsp_data,

  input  logic [PASSTHRU_BITS-1:0]      pt_in_data,
  output logic [PASSTHRU_BITS-1:0]      pt_out_data,

  input  logic                          hdr_valid,
  output logic                          hdr_ready,
  input  logic [HEADER_BITS-1:0]        hdr_data,

  output logic                          dma_cmd_valid,
  input  logic                          dma_cmd_ready,
  output logic [DMA_COMMAND_BITS-1:0]   dma_cmd_data,

  input  logic                          dma_tok_valid,
  output logic                          dma_tok_ready,
  input  logic [COUNTER_INDEX_BITS-1:0] dma_tok_index,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  input  logic [2:0]                    apb_pprot,
  output logic                          apb_pready,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pslverr
);

  // clocks and resets
  logic core_clk_int;
  logic hif_clk_int;
  logic pkt_clk_int;
  logic apb_clk_int;
  logic core_rst_n;
  logic hif_rst_n;
  logic pkt_rst_n;
  logic apb_rst_n;
  logic rob_rst_n;

  tmu_clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .hif_clk      (hif_clk),
    .pkt_clk      (pkt_clk),
    .apb_clk      (apb_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .rst_hif_n    (rst_hif_n),
    .rst_pkt_n    (rst_pkt_n),
    .rst_apb_n    (rst_apb_n),
    .core_clk_int (core_clk_int),
    .hif_clk_int  (hif_clk_int),
    .pkt_clk_int  (pkt_clk_int),
    .apb_clk_int  (apb_clk_int),
    .core_rst_n   (core_rst_n),
    .hif_rst_n    (hif_rst_n),
    .pkt_rst_n    (pkt_rst_n),
    .apb_rst_n    (apb_rst_n),
    .rob_rst_n    (rob_rst_n)
  );

  // chains are stitched after placement
  logic [2*NUM_BANKS-1:0] bank_scan_out;

  assign scan_out = {{(SCAN_CHAINS - 2 * NUM_BANKS){1'b0}}, bank_scan_out};

  // receive bus pass-through
  tmu_passthru u_passthru (
    .pkt_clk     (pkt_clk_int),
    .scan_en     (scan_en),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // header fifo
  logic                   header_available;
  logic                   header_read;
  logic [HEADER_BITS-1:0] header_data;

  tmu_hdr_fifo u_hdr_fifo (
    .pkt_clk          (pkt_clk_int),
    .pkt_rst_n        (pkt_rst_n),
    .core_clk         (core_clk_int),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .header_available (header_available),
    .header_read      (header_read),
    .header_data      (header_data)
  );

  // posting ingest
  logic                    insert_valid;
  logic                    insert_ready;
  logic [POSTING_BITS-1:0] insert_data;
  logic                    ingest_en;
  logic [SEQUENCE_BITS-1:0] rob_head;
  logic                    stat_post_dropped;
  logic                    stat_post_flushed;
  logic                    stat_wildcard;

  tmu_ingest u_ingest (
    .hif_clk           (hif_clk_int),
    .hif_rst_n         (hif_rst_n),
    .core_clk          (core_clk_int),
    .core_rst_n        (core_rst_n),
    .rob_rst_n         (rob_rst_n),
    .scan_en           (scan_en),
    .hif_post_valid    (hif_post_valid),
    .hif_post_ready    (hif_post_ready),
    .hif_post_data     (hif_post_data),
    .hif_post_ring     (hif_post_ring),
    .hif_post_seq      (hif_post_seq),
    .insert_valid      (insert_valid),
    .insert_ready      (insert_ready),
    .insert_data       (insert_data),
    .ingest_en         (ingest_en),
    .rob_head          (rob_head),
    .stat_post_dropped (stat_post_dropped),
    .stat_post_flushed (stat_post_flushed),
    .stat_wildcard     (stat_wildcard)
  );

  // dispatch
  logic [NUM_BANKS-1:0]                   req_valid;
  logic [NUM_BANKS-1:0]                   req_ready;
  logic [NUM_BANKS-1:0]                   req_op;
  logic [NUM_BANKS-1:0]                   req_first;
  logic [NUM_BANKS-1:0][BUCKET_BITS-1:0]  req_bucket;
  logic [NUM_BANKS-1:0][POSTING_BITS-1:0] req_data;
  logic                                   stat_headers;
  logic                                   stat_inserts;

  tmu_dispatch u_dispatch (
    .core_clk         (core_clk_int),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .header_available (header_available),
    .header_read      (header_read),
    .header_data      (header_data),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .insert_data      (insert_data),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_op           (req_op),
    .req_first        (req_first),
    .req_bucket       (req_bucket),
    .req_data         (req_data),
    .stat_headers     (stat_headers),
    .stat_inserts     (stat_inserts)
  );

  // match banks
  logic [NUM_BANKS-1:0]                         rsp_valid;
  logic [NUM_BANKS-1:0]                         rsp_ready;
  logic [NUM_BANKS-1:0]                         rsp_kind;
  logic [NUM_BANKS-1:0]                         rsp_first;
  logic [NUM_BANKS-1:0][RING_BITS-1:0]          rsp_ring;
  logic [NUM_BANKS-1:0][DMA_COMMAND_BITS-1:0]   rsp_data;
  logic [NUM_BANKS-1:0]                         stat_hdr_queued;
  logic [NUM_BANKS-1:0]                         stat_ins_queued;
  logic [NUM_BANKS-1:0]                         stat_ins_dropped;
  logic [NUM_BANKS-1:0]                         bank_init_done;
  logic [NUM_BANKS-1:0]                         dbg_req_valid;
  logic [NUM_BANKS-1:0]                         dbg_req_ready;
  logic [NUM_BANKS-1:0][DEBUG_ADDRESS_BITS-1:0] dbg_req_address;
  logic [NUM_BANKS-1:0]                         dbg_rsp_valid;
  logic [NUM_BANKS-1:0][POSTING_BITS-1:0]       dbg_rsp_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    tmu_bank u_bank (
      .core_clk         (core_clk_int),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .scan_in          (scan_in[2*b+1:2*b]),
      .scan_out         (bank_scan_out[2*b+1:2*b]),
      .req_valid        (req_valid[b]),
      .req_ready        (req_ready[b]),
      .req_op           (req_op[b]),
      .req_first        (req_first[b]),
      .req_bucket       (req_bucket[b]),
      .req_data         (req_data[b]),
      .rsp_valid        (rsp_valid[b]),
      .rsp_ready        (rsp_ready[b]),
      .rsp_kind         (rsp_kind[b]),
      .rsp_first        (rsp_first[b]),
      .rsp_ring         (rsp_ring[b]),
      .rsp_data         (rsp_data[b]),
      .stat_hdr_queued  (stat_hdr_queued[b]),
      .stat_ins_queued  (stat_ins_queued[b]),
      .stat_ins_dropped (stat_ins_dropped[b]),
      .init_done        (bank_init_done[b]),
      .dbg_req_valid    (dbg_req_valid[b]),
      .dbg_req_ready    (dbg_req_ready[b]),
      .dbg_req_address  (dbg_req_address[b]),
      .dbg_rsp_valid    (dbg_rsp_valid[b]),
      .dbg_rsp_data     (dbg_rsp_data[b])
    );
  end

  // response collection
  logic                        dma_write;
  logic [DMA_COMMAND_BITS-1:0] dma_data;
  logic                        dma_full;
  logic                        stat_matches;
  logic                        stat_hdr_dropped;
  logic                        ring_consumed_valid;
  logic [RING_BITS-1:0]        ring_consumed_ring;

  tmu_collect u_collect (
    .core_clk            (core_clk_int),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_kind            (rsp_kind),
    .rsp_first           (rsp_first),
    .rsp_ring            (rsp_ring),
    .rsp_data            (rsp_data),
    .req_first_taken     (req_valid & req_ready & req_first),
    .dma_write           (dma_write),
    .dma_data            (dma_data),
    .dma_full            (dma_full),
    .stat_matches        (stat_matches),
    .stat_hdr_dropped    (stat_hdr_dropped),
    .ring_consumed_valid (ring_consumed_valid),
    .ring_consumed_ring  (ring_consumed_ring)
  );

  // dma command fifo
  tmu_dma_fifo u_dma_fifo (
    .core_clk      (core_clk_int),
    .core_rst_n    (core_rst_n),
    .pkt_clk       (pkt_clk_int),
    .pkt_rst_n     (pkt_rst_n),
    .scan_en       (scan_en),
    .dma_write     (dma_write),
    .dma_data      (dma_data),
    .dma_full      (dma_full),
    .dma_cmd_valid (dma_cmd_valid),
    .dma_cmd_ready (dma_cmd_ready),
    .dma_cmd_data  (dma_cmd_data)
  );

  // completion tokens
  logic                          token_valid;
  logic                          token_ready;
  logic [COUNTER_INDEX_BITS-1:0] token_index;

  tmu_token u_token (
    .pkt_clk       (pkt_clk_int),
    .pkt_rst_n     (pkt_rst_n),
    .core_clk      (core_clk_int),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .dma_tok_valid (dma_tok_valid),
    .dma_tok_ready (dma_tok_ready),
    .dma_tok_index (dma_tok_index),
    .token_valid   (token_valid),
    .token_ready   (token_ready),
    .token_index   (token_index)
  );

  // counters
  logic                          cnt_read_valid;
  logic                          cnt_read_ready;
  logic [COUNTER_INDEX_BITS-1:0] cnt_read_index;
  logic                          cnt_read_rsp_valid;
  logic [COUNTER_BITS-1:0]       cnt_read_rsp_data;
  logic                          counters_ready;
  logic                          stat_tokens;

  tmu_counters u_counters (
    .core_clk           (core_clk_int),
    .core_rst_n         (core_rst_n),
    .hif_clk            (hif_clk_int),
    .hif_rst_n          (hif_rst_n),
    .rob_rst_n          (rob_rst_n),
    .scan_en            (scan_en),
    .token_valid        (token_valid),
    .token_ready        (token_ready),
    .token_index        (token_index),
    .hif_cnt_req_valid  (hif_cnt_req_valid),
    .hif_cnt_req_ready  (hif_cnt_req_ready),
    .hif_cnt_req_index  (hif_cnt_req_index),
    .hif_cnt_rsp_valid  (hif_cnt_rsp_valid),
    .hif_cnt_rsp_data   (hif_cnt_rsp_data),
    .cnt_read_valid     (cnt_read_valid),
    .cnt_read_ready     (cnt_read_ready),
    .cnt_read_index     (cnt_read_index),
    .cnt_read_rsp_valid (cnt_read_rsp_valid),
    .cnt_read_rsp_data  (cnt_read_rsp_data),
    .counters_ready     (counters_ready),
    .stat_tokens        (stat_tokens)
  );

  // register access
  logic        access_req;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_error;

  tmu_apb u_apb (
    .apb_clk        (apb_clk_int),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  tmu_apb_core u_apb_core (
    .core_clk            (core_clk_int),
    .core_rst_n          (core_rst_n),
    .rob_rst_n           (rob_rst_n),
    .scan_en             (scan_en),
    .access_req          (access_req),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_strb         (access_strb),
    .access_ack          (access_ack),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .ingest_en           (ingest_en),
    .rob_head            (rob_head),
    .bank_init_done      (bank_init_done),
    .counters_ready      (counters_ready),
    .dbg_req_valid       (dbg_req_valid),
    .dbg_req_ready       (dbg_req_ready),
    .dbg_req_address     (dbg_req_address),
    .dbg_rsp_valid       (dbg_rsp_valid),
    .dbg_rsp_data        (dbg_rsp_data),
    .cnt_read_valid      (cnt_read_valid),
    .cnt_read_ready      (cnt_read_ready),
    .cnt_read_index      (cnt_read_index),
    .cnt_read_rsp_valid  (cnt_read_rsp_valid),
    .cnt_read_rsp_data   (cnt_read_rsp_data),
    .stat_headers        (stat_headers),
    .stat_inserts        (stat_inserts),
    .stat_matches        (stat_matches),
    .stat_hdr_queued     (stat_hdr_queued),
    .stat_ins_queued     (stat_ins_queued),
    .stat_hdr_dropped    (stat_hdr_dropped),
    .stat_ins_dropped    (stat_ins_dropped),
    .stat_wildcard       (stat_wildcard),
    .stat_post_dropped   (stat_post_dropped),
    .stat_post_flushed   (stat_post_flushed),
    .stat_tokens         (stat_tokens),
    .ring_consumed_valid (ring_consumed_valid),
    .ring_consumed_ring  (ring_consumed_ring)
  );

`ifndef SYNTHESIS
  // core handshakes
  assert property (@(posedge core_clk_int) disable iff (!core_rst_n) header_read |-> header_available)
    else $error("header_read with no header available");

  assert property (@(posedge core_clk_int) disable iff (!core_rst_n) dma_write |-> !dma_full)
    else $error("dma_write while the DMA FIFO is full");

  assert property (@(posedge core_clk_int) disable iff (!core_rst_n) $onehot0(req_valid & req_ready & req_first))
    else $error("two flagged requests started in one cycle");
`endif

endmodule
