source flow/tmu_top/setup.tcl
source flow/lib/clock.tcl
load_stage tmu_top stitched
read_sdc $sdc_file

# scan_en stays free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $kit_dont_use

# ram clock pins hang on the register tree, so the ram and its flops see one insertion
set held [detach_macro_clocks $macros]
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
attach_macro_clocks $held
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
foreach clock {core_clk hif_clk pkt_clk} {
  balance_macro_clocks $held $clock SS
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# hif_clk and core_clk share edges and their registers talk in one cycle, so the earlier tree is
# delayed at its root by a chain of delay cells until the mean arrivals at SS lie within 10 ps
set block [ord::get_db_block]
set step 0
set per_cell 0.0
for {set round 0} {$round < 8} {incr round} {
  set core_mean [mean_clock_arrival core_clk SS]
  set hif_mean [mean_clock_arrival hif_clk SS]
  set gap [expr {abs($core_mean - $hif_mean)}]
  puts [format "mean arrival at SS: core_clk %.1f ps, hif_clk %.1f ps" $core_mean $hif_mean]
  if {$gap <= 10.0} {
    break
  }
  set early [expr {$core_mean < $hif_mean ? "core" : "hif"}]
  set count [expr {$per_cell > 0.0 ? max(1, int($gap / $per_cell)) : 1}]
  set before [expr {min($core_mean, $hif_mean)}]
  for {set cell 0} {$cell < $count} {incr cell} {
    set mux [$block findInst u_clock_reset.u_${early}_clock_mux.u_cell]
    set root [[$mux findITerm Y] getNet]
    insert_buffer -net [$root getName] -buffer_cell HB4xp67_ASAP7_75t_L \
      -buffer_name ${early}_clock_delay_$step -net_name ${early}_clock_delay_net_$step
    incr step
  }
  detailed_placement
  estimate_parasitics -placement
  set after [mean_clock_arrival ${early}_clk SS]
  set per_cell [expr {($after - $before) / $count}]
}

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# the margin covers the few ps by which extraction and flat timing read hold worse than placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

report_stage tmu_top cts
save_stage tmu_top cts
