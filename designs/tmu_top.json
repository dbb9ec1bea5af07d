{
 "top": "tmu_top",
 "files": [
  "rtl/tmu_pkg.sv",
  "rtl/tmu_apb.sv",
  "rtl/tmu_apb_core.sv",
  "rtl/tmu_bank.sv",
  "rtl/tmu_bank_links.sv",
  "rtl/tmu_clock_gate.sv",
  "rtl/tmu_clock_mux.sv",
  "rtl/tmu_clock_reset.sv",
  "rtl/tmu_collect.sv",
  "rtl/tmu_counters.sv",
  "rtl/tmu_dispatch.sv",
  "rtl/tmu_dma_fifo.sv",
  "rtl/tmu_fifo_clear_master.sv",
  "rtl/tmu_fifo_clear_slave.sv",
  "rtl/tmu_gray_sync.sv",
  "rtl/tmu_hdr_fifo.sv",
  "rtl/tmu_ingest.sv",
  "rtl/tmu_ingest_below.sv",
  "rtl/tmu_passthru.sv",
  "rtl/tmu_regfile_32x46.sv",
  "rtl/tmu_regfile_64x64.sv",
  "rtl/tmu_request_queue.sv",
  "rtl/tmu_sram_256x128.sv",
  "rtl/tmu_sram_256x34.sv",
  "rtl/tmu_sync.sv",
  "rtl/tmu_token.sv",
  "rtl/tmu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "hif_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "pkt_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_hif_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pkt_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tmu_tb",
  "files": [
   "model/tmu_model_pkg.sv",
   "tb/tmu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=collide",
   "+test=full",
   "+test=rob",
   "+test=reset_core",
   "+test=reset_short",
   "+test=reset_hif",
   "+test=reset_pkt",
   "+test=reset_apb",
   "+test=stall",
   "+test=counters",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tmu_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34",
  "fakeregfile_64x64",
  "fakeregfile_32x46",
  "tmu_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tmu_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
