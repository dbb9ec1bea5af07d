set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
load_stage $block_name global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# detailed route
detailed_route -output_drc build/$block_name/reports/route_drc.rpt \
  -droute_end_iter 24 -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc build/$block_name/reports/route_drc.rpt \
    -droute_end_iter 24 -verbose 1
}
check_antennas -report_file build/$block_name/reports/antennas.rpt

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

save_stage $block_name routed
