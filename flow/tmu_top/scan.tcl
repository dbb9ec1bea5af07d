set scan_clock_roots {
  u_clock_reset.u_core_clock_mux.u_cell core
  u_clock_reset.u_hif_clock_mux.u_cell hif
  u_clock_reset.u_pkt_clock_mux.u_cell pkt
  u_clock_reset.u_apb_clock_mux.u_cell apb
}

# core takes two chains to stay within a bank chain, so apb and hif share the last one behind a lockup latch
set scan_chain_domains {core core pkt {apb hif}}

set scan_macro_reports {tmu_bank build/tmu_bank/reports/scan_chains.rpt}
