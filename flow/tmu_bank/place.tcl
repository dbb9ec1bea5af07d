source flow/tmu_bank/setup.tcl
source flow/tmu_bank/route.tcl
load_stage tmu_bank scan
read_sdc $sdc_file
apply_fanout_limit
set_wire_estimates
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

global_placement -skip_io -density 0.55
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude bottom:* {*}[pin_keepouts core_clk 1.5]

global_placement -timing_driven -routability_driven -density 0.55
estimate_parasitics -placement

# scan_en keeps its own net until the scan stage builds its tree with the chains
set_dont_touch [get_nets scan_en]

# a buffer at every switching port, so that the neighbour sees one known load and drive
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

report_stage tmu_bank placed
save_stage tmu_bank placed
