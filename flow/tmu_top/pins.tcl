# pin regions from the placed banks, since pin constraints do not persist in the database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_top 0
set row_right 0
foreach bank [instances_of tmu_bank] {
  set box [[$block findInst $bank] getBBox]
  set row_top [expr {max($row_top, [ord::dbu_to_microns [$box yMax]])}]
  set row_right [expr {max($row_right, [ord::dbu_to_microns [$box xMax]])}]
}

# the banks take M1 to M6, so west and east pins stay within the strip's span
set strip_span [expr {$row_top + 2.0}]-[expr {$core_top - 1.0}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not [ports_matching {hif_*}] hif_clk] \
  -region top:[expr {$core_left + 40.0}]-[expr {$core_right - 40.0}]
set_io_pin_constraint -pin_names [ports_matching {pt_in_* hdr_*}] -region left:$strip_span
set_io_pin_constraint -pin_names [ports_matching {pt_out_* dma_*}] -region right:$strip_span
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* test_mode rst_*}] \
  -region bottom:[expr {$row_right + 1.0}]-$core_right
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  {*}[pin_keepouts {core_clk hif_clk pkt_clk} 1.5]
