source flow/tmu_bank/setup.tcl

# early views come from the placement with ideal clocks, clock views from the global route with
# the tree built, and final views from the routed bank
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set views [dict get {placed build/tmu_bank/early global_route build/tmu_bank/clock final build/tmu_bank} $stage]
file mkdir $views
load_stage tmu_bank $stage

# the timing view leaves out the neighbour's driver, which would add its delay to every arc
set ::bank_timing_view 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef build/tmu_bank/final.spef
} elseif {$stage eq "global_route"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_wire_estimates
  estimate_parasitics -global_routing
} else {
  read_sdc $sdc_file
  set_wire_estimates
  estimate_parasitics -placement
}

write_timing_model -library_name tmu_bank_$corner -cell_name tmu_bank $views/tmu_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tmu_bank.lef
}
