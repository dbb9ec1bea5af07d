source flow/tmu_top/setup.tcl
load_stage tmu_top scan
read_sdc $sdc_file
set_wire_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $kit_dont_use

global_placement -skip_io -density 0.60
place_pins -hor_layers M6 -ver_layers M5 -exclude top:143-147 -exclude left:102-106

global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# scan_en keeps its own net until the scan stage builds its tree with the chains
set_dont_touch [get_nets scan_en]
repair_design
detailed_placement
estimate_parasitics -placement

report_stage tmu_top placed
save_stage tmu_top placed
