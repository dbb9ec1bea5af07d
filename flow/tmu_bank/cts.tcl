source flow/tmu_bank/setup.tcl
source flow/lib/clock.tcl
source flow/tmu_bank/route.tcl
load_stage tmu_bank stitched
read_sdc $sdc_file
apply_fanout_limit

# scan_en stays free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_wire_estimates
# clock wires run on the upper layers, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

# ram clock pins hang on the register tree, so the ram and its flops see one insertion
set held [detach_macro_clocks $macros]

# only the root net gets a tree, so each entry clock gate drives its eight flops directly and takes
# a stronger cell first: as ICGx1 it gave a clock slew of 160 ps against the 60 ps limit
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $gate_cell
    incr gates
  }
}
puts "entry clock gates resized to $gate_cell: $gates"

# an entry whose eight flops lie far apart gets a second gate beside the farther half, placed and
# legalized before the tree, so that the repairs and the route see it where it stays
set copied [copy_spread_gates 70.0]
puts "entry clock gates copied beside far flops: [llength $copied] ([join $copied {, }])"
detailed_placement

# built below the gates too, the tree put three buffers under each of the 512 gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -clk_nets core_clk
attach_macro_clocks $held
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
apply_fanout_limit
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
balance_macro_clocks $held core_clk SS
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# the margin covers the ps by which extraction and flat timing read hold worse than placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_stage tmu_bank cts
save_stage tmu_bank cts
