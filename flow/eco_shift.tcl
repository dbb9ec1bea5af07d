# hold repair with the shift-mode constraints on the routed block, ahead of the eco stage, since
# every other repair runs with the functional clocks: in shift mode scan_clk drives every tree, so
# paths between trees that are crossings in functional mode are timed for hold here
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
source flow/lib/eco.tcl
if {[file exists flow/$block_name/eco_settings.tcl]} {
  source flow/$block_name/eco_settings.tcl
}
# the first eco round starts from the routed database, the second from the first round's result
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/$block_name/routed.spef"}]
load_stage $block_name $eco_from
# parasitics first, so that the constraints count the port budgets from the register that sign-off
# counts them from (flow/eco.tcl)
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with scan_en
# under case analysis every register behind a gate was untimed here: the routed top showed no path
# into u_counters.done_published[1]/SI in this session, where sign-off, which times through the
# gates, read -63.8 ps at FF on it and 838 shift-mode hold misses in all. scan_en is left free, so
# the gates pass the clock; the D pins stay out by the shift constraints' own false path
unset_case_analysis [get_ports scan_en]
set_dont_use $kit_dont_use
set_wire_estimates
remove_fillers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 5}]
repair_port_hold

# the eco stage routes the nets of these cells again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
set file [open build/$block_name/eco_shift_cells.txt w]
puts $file [join $changed \n]
close $file
puts "eco: shift-mode hold repair changed [llength $changed] cells"
save_stage $block_name eco_shift
