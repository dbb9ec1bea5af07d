source flow/tmu_bank/setup.tcl

read_layouts $macros
read_verilog build/tmu_bank/synth.v
link_design tmu_bank
read_sdc $sdc_file

# width in sites is 4 modulo 8, so the bank's M5 pins stay on track when the top mirrors it
set width 126.792
set height 88.56
set core_right [expr {$width - 0.432}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0.432 0.27 $core_right 88.29]
source $kit_dir/openRoad/make_tracks.tcl

# list rams at both ends facing the logic, bucket ram between them
set posted [only_instance fakeram_256x128 *store*0*.u_list_ram*]
set unexpected [only_instance fakeram_256x128 *store*1*.u_list_ram*]
set bucket [only_instance fakeram7_256x34 *]
place_macro -macro_name $posted -location {0.432 4.272} -orientation MY
place_macro -macro_name $unexpected -location {109.632 4.272} -orientation R0
place_macro -macro_name $bucket -location {62.976 46.272} -orientation MY

foreach ram [list $posted $unexpected $bucket] {
  macro_halo $ram 1.0
}

# room for hold buffers in front of the ram pins, clear of the row-end caps beside each keep-out
create_blockage -region {18.5 4.0 22.5 88.29} -max_density 50
create_blockage -region {73.2 45.2 77.2 88.29} -max_density 50
create_blockage -region {104.3 4.0 108.3 88.29} -max_density 50

# every port on the edge facing the band, the clock at its centre
place_pin -pin_name core_clk -layer M5 -location {63.372 0.042} -pin_size {0.024 0.084}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* {*}[pin_keepouts core_clk 1.5]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/tmu_bank/pdn.tcl

save_stage tmu_bank floorplan
