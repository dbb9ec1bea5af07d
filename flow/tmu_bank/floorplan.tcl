source flow/tmu_bank/setup.tcl

read_layouts $macros
read_verilog build/tmu_bank/synth.v
link_design tmu_bank
read_sdc $sdc_file

initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 106.056 88.56} \
  -core_area {0.432 0.27 105.624 88.29}
source $kit_dir/openRoad/make_tracks.tcl

# macros
set posted [only_instance fakeram_256x128 *posted*]
set unexpected [only_instance fakeram_256x128 *unexpected*]
set bucket [only_instance fakeram7_256x34 *]
place_macro -macro_name $posted -location {0.432 4.272} -orientation MY
place_macro -macro_name $unexpected -location {88.896 4.272} -orientation R0
place_macro -macro_name $bucket -location {51.84 46.272} -orientation MY

# keep-outs
foreach ram [list $posted $unexpected $bucket] {
  macro_halo $ram 1.0
}
create_blockage -region {17.2 4.0 21.2 88.29} -max_density 50
create_blockage -region {61.8 46.0 65.8 88.29} -max_density 50
create_blockage -region {84.6 4.0 88.6 88.29} -max_density 50

# pins
place_pin -pin_name core_clk -layer M5 -location {53.004 0.042} -pin_size {0.024 0.084}
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* -exclude bottom:52-54

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/tmu_bank/pdn.tcl

save_stage tmu_bank floorplan
