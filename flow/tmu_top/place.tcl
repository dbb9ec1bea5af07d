source flow/tmu_top/setup.tcl
load_stage tmu_top scan
read_sdc $sdc_file
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $kit_dont_use

# pass-through stages at opposite ends of the block, held while the placer runs
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set strip_top [ord::dbu_to_microns [$core yMax]]
set strip_bottom 0
foreach bank [instances_of tmu_bank] {
  set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[[[ord::get_db_block] findInst $bank] getBBox] yMax]] + 1.0)}]
}
set stage_west [by_bit_index [instances_matching {u_passthru.stage_west*}]]
set stage_east [by_bit_index [instances_matching {pt_out_data*}]]
# narrow arrays that span the pins' height, so that each pin runs straight to its flop; the west
# stage stands one flop a row in the column beside the banks, clear of the endcaps and of the
# port buffers at the edge
set array_bottom [expr {$strip_bottom + 6.0}]
place_array $stage_west [list [expr {$core_left + 0.8}] $core_bottom [expr {$core_left + 2.8}] $strip_bottom]
place_array $stage_east [list [expr {$core_right - 8.0}] $array_bottom $core_right $strip_top]

# test clock muxes one a row under their clock pins, fixed for the rest of the flow
set clock_muxes [lmap clock {core hif pkt apb} {
  [ord::get_db_block] findInst u_clock_reset.u_${clock}_clock_mux.u_cell
}]
set clock_x [ord::dbu_to_microns [[[[ord::get_db_block] findBTerm core_clk] getBBox] xMin]]
place_array $clock_muxes [list [expr {$clock_x - 0.5}] [expr {$strip_top - 4 * 0.27}] [expr {$clock_x + 0.5}] $strip_top]

global_placement -skip_io -density 0.60
source flow/tmu_top/pins.tcl

global_placement -timing_driven -routability_driven -density 0.60
tie_macro_inputs 8
estimate_parasitics -placement
foreach flop [concat $stage_west $stage_east] {
  $flop setPlacementStatus PLACED
}

# scan_en keeps its own net until the scan stage builds its tree with the chains
set_dont_touch [get_nets scan_en]

# a buffer at every switching port, so that the neighbour sees one known load and drive
buffer_ports
repair_design
# a repeater on a net that crosses the bank row can land over a bank, further from a row than the
# legalizer's default search (DPL-0036 on one repeater at 6 threads, none at 4)
detailed_placement -max_displacement {45 160}
estimate_parasitics -placement

report_stage tmu_top placed
save_stage tmu_top placed
