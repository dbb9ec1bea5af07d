set scan_clock_roots {core_clk core}
set scan_chain_domains {core core}
set scan_lockup_master DLLx1_ASAP7_75t_L
