set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
load_stage $block_name global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# detailed route; a block may end it after fewer passes and go on with the violations left, which
# the sign-off's drc then counts
set passes [expr {[info exists route_passes] ? $route_passes : 24}]
detailed_route -output_drc build/$block_name/reports/route_drc.rpt \
  -droute_end_iter $passes -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc build/$block_name/reports/route_drc.rpt \
    -droute_end_iter $passes -verbose 1
}
check_antennas -report_file build/$block_name/reports/antennas.rpt
save_stage $block_name detail_route

# fill, in every threshold voltage, because a filler must match the implant of the cells beside it
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

save_stage $block_name routed
