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
# legalized before the tree, so that the repairs and the route see it where it stays; at 70 um the
# latest register sat behind a gate whose nine pins spread over 60 um (49 ps from the gate's clock
# pin to the far flop, against 33 ps on average), and 40 um took the latest from 189.4 to 184.4 ps
set copied [copy_spread_gates 40.0]
puts "entry clock gates copied beside far flops: [llength $copied] ([join $copied {, }])"
detailed_placement

# the tree builder takes the gates as macro sinks and the flops as register sinks; with the gates
# in clusters of up to 16 within 40 um, flops in clusters of up to 24 within 40 um and a buffer
# every 60 um, each kind is three buffers below the pin, against three and four with the defaults,
# and in a trial on the placed bank with a BUFx24 driving the clock pin the mean came to 163.0 ps
# at SS against 171.2 ps; built below the gates too, the tree had put three buffers under each gate
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -clk_nets core_clk \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers 60
attach_macro_clocks $held

# a buffer beside the clock pin takes the wire to the tree's root, so that the pin shows the top a
# small load: the root's wire and input made a pin of 20.6 fF, and the top's trunk, driving three of
# them over 86 um each way, reached them at 165 ps at SS. It goes in after the tree, since the tree
# builder skips a net that a buffer of its own kind already drives
set pin_box [[[ord::get_db_block] findBTerm core_clk] getBBox]
insert_buffer -net core_clk -buffer_cell $clock_root_buffer \
  -location [list [ord::dbu_to_microns [$pin_box xMin]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 1.0}]] \
  -buffer_name core_clk_pin_buffer -net_name core_clk_pin_net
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
