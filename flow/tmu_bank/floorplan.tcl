source flow/tmu_bank/setup.tcl

read_layouts $macros
read_verilog build/tmu_bank/synth.v
link_design tmu_bank
read_sdc $sdc_file

# width in sites is 4 modulo 8, so the bank's M5 pins stay on track when the top mirrors it
set width 85.32
set height 155.16
set core_right [expr {$width - 0.432}]
set core_top [expr {$height - 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0.432 0.27 $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# rams at the far end from the ports, list rams at both sides facing the logic, bucket ram between them
set posted [only_instance fakeram_256x128 *store*0*.u_list_ram*]
set unexpected [only_instance fakeram_256x128 *store*1*.u_list_ram*]
set bucket [only_instance fakeram7_256x34 *]
set unexpected_x [on_grid [expr {$core_right - 16.72}] 0.048]
set bucket_x [on_grid [expr {($width - 8.93) / 2}] 0.048]
place_macro -macro_name $posted -location {0.432 4.272} -orientation MY
place_macro -macro_name $unexpected -location [list $unexpected_x 4.272] -orientation R0
place_macro -macro_name $bucket -location [list $bucket_x 4.272] -orientation MY

foreach ram [list $posted $unexpected $bucket] {
  macro_halo $ram 1.0
}

# room for hold buffers in front of the ram pins, clear of the row-end caps beside each keep-out
set bucket_pins [expr {$bucket_x + 8.93}]
create_blockage -region {18.5 4.0 22.5 89.3} -max_density 50
create_blockage -region [list [expr {$bucket_pins + 1.3}] 4.0 [expr {$bucket_pins + 5.3}] 47.3] -max_density 50
create_blockage -region [list [expr {$unexpected_x - 5.3}] 4.0 [expr {$unexpected_x - 1.3}] 89.3] -max_density 50

# every port on the edge facing the top's logic, the clock at its centre
set clock_x [expr {[on_grid [expr {$width / 2}] 0.048] + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$height - 0.042}]] -pin_size {0.024 0.084}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude bottom:* {*}[pin_keepouts core_clk 1.5]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/tmu_bank/pdn.tcl

save_stage tmu_bank floorplan
