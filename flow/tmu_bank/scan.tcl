set scan_clock_roots {core_clk core}
set scan_chain_domains {core core}
