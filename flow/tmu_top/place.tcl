source flow/tmu_top/setup.tcl
load_stage tmu_top scan
read_sdc $sdc_file
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $kit_dont_use

# pass-through stages at opposite ends of the band, held while the placer runs
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set band_bottom [expr {[ord::dbu_to_microns [$core yMin]] + 88.56 + 1.0}]
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - 88.56 - 1.0}]
set stage_west [by_bit_index [instances_matching {u_passthru.stage_west*}]]
set stage_east [by_bit_index [instances_matching {pt_out_data*}]]
place_array $stage_west [list $core_left $band_bottom [expr {$core_left + 19.0}] $band_top]
place_array $stage_east [list [expr {$core_right - 19.0}] $band_bottom $core_right $band_top]

global_placement -skip_io -density 0.60
place_pins -hor_layers M6 -ver_layers M5 {*}[pin_keepouts {core_clk hif_clk pkt_clk} 1.5]

global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
foreach flop [concat $stage_west $stage_east] {
  $flop setPlacementStatus PLACED
}

# scan_en keeps its own net until the scan stage builds its tree with the chains
set_dont_touch [get_nets scan_en]

# a buffer at every switching port, so that the neighbour sees one known load and drive
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

report_stage tmu_top placed
save_stage tmu_top placed
