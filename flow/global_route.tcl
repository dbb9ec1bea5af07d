set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
load_stage $block_name cts
set ::clock_tree_built 1
read_sdc $sdc_file
apply_fanout_limit
unset_case_analysis [get_ports scan_en]
set_wire_estimates
set_dont_use $kit_dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment [join $routing_layers -] $layer_adjustment
}

# FastRoute drops one net's non-default rule for each round of iterations that leaves overflow,
# so a block that routes with overflow clears them all first
if {[info exists clear_nondefault_rules] && $clear_nondefault_rules} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# global route, then repair on its parasitics
pin_access
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 30}]
set congestion [expr {[info exists allow_congestion] && $allow_congestion ? "-allow_congestion" : ""}]
if {[catch {global_route -congestion_iterations $iterations -congestion_report_file build/$block_name/reports/congestion.rpt -verbose {*}$congestion} message]} {
  save_stage $block_name global_route_failed
  error "global route: $message"
}
estimate_parasitics -global_routing
report_stage $block_name global_route_before_repair
# a block that goes to detailed routing unrepaired is saved as it is; the script runs at the top
# level of openroad, where return would stop it with an error
set repair [expr {!([info exists repair_after_global_route] && !$repair_after_global_route)}]
if {$repair} {
  # a block that routes with congestion allows it in the incremental routes too: the top's first
  # repair stopped there on GRT-0232 with 33 overflows left from the global route
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 5}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion

  # on a route left with congestion, repair_antennas drops the global routes (EST-0005 at the
  # next estimate, at the top with 33 overflows), so the antennas of such a block are left to the
  # repair after its detailed route
  if {$congestion eq ""} {
    repair_antennas -iterations 5 -ratio_margin 30
  }
  check_placement
  estimate_parasitics -global_routing
  report_stage $block_name global_route
}
save_stage $block_name global_route
