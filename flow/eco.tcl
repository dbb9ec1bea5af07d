set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
load_stage $block_name routed
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_dont_use $kit_dont_use
set_wire_estimates
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner build/$block_name/final.spef
}
remove_fillers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock gates that drive their flops without a tree get a stronger cell, for the clock slew limit,
# where the tree stage has not already given it
if {[info exists eco_gate_cell]} {
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] $eco_gate_cell
    }
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 5}]
detailed_placement
check_placement

# every net of a new, resized or moved cell is routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental

detailed_route -output_drc build/$block_name/reports/eco_drc.rpt -droute_end_iter 24 -verbose 1
save_stage $block_name eco_unfilled

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

save_stage $block_name eco
