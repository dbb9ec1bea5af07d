source flow/tmu_top/setup.tcl

read_layouts $macros build/tmu_bank/tmu_bank.lef
read_verilog build/tmu_top/synth.v
link_design tmu_top
read_sdc $sdc_file

# synthesis buffers go, so that repair sizes every net from placement
remove_buffers

initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 290.304 207.36} \
  -core_area {1.08 1.08 289.224 206.28}
source $kit_dir/openRoad/make_tracks.tcl

# banks against the north and south core edges, ports toward the band
set bank_width 106.056
set bank_height 88.56
set west 1.104
set east [expr {289.224 - $bank_width}]
set south 1.08
set north [expr {206.28 - $bank_height}]
set bank_places [list \
  [list $west $north R0] [list $east $north MY] \
  [list $west $south MX] [list $east $south R180]]
set banks [instances_of tmu_bank]
foreach bank $banks place [lrange $bank_places 0 [expr {[llength $banks] - 1}]] {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# band: header fifo at the west end, dma fifo at the east end, pin edges toward the band centre
set fifo_y 95.28
place_macro -macro_name [only_instance fakeregfile_32x46 *hdr_fifo*low*] -location [list 16.32 $fifo_y] -orientation MY
place_macro -macro_name [only_instance fakeregfile_32x46 *hdr_fifo*high*] -location [list 22.56 $fifo_y] -orientation MY
place_macro -macro_name [only_instance fakeregfile_32x46 *dma_fifo*low*] -location [list 260.544 $fifo_y] -orientation R0
place_macro -macro_name [only_instance fakeregfile_32x46 *dma_fifo*high*] -location [list 266.784 $fifo_y] -orientation R0

# channel: reorder buffer under the hif pins, counter ram upright beside it
place_macro -macro_name [only_instance fakeregfile_64x64 *ingest*low*] -location {110.4 177.264} -orientation MY
place_macro -macro_name [only_instance fakeregfile_64x64 *ingest*high*] -location {119.232 177.264} -orientation MY
place_macro -macro_name [only_instance fakeram_256x128 *counters*] -location {164.448 120.24} -orientation R0

foreach macro [concat $banks [instances_of fakeregfile_32x46] [instances_of fakeregfile_64x64] \
    [instances_of fakeram_256x128]] {
  macro_halo $macro 1.0
}

# pins by edge
set channel_west [expr {$west + $bank_width}]
set channel_east $east
place_pin -pin_name core_clk -layer M5 -location {144.252 207.318} -pin_size {0.024 0.084}
place_pin -pin_name hif_clk -layer M5 -location {145.212 207.318} -pin_size {0.024 0.084}
place_pin -pin_name pkt_clk -layer M6 -location {0.042 103.696} -pin_size {0.084 0.032}
set_io_pin_constraint -pin_names [lsearch -all -inline -not [ports_matching {hif_*}] hif_clk] -region top:$channel_west-$channel_east
set_io_pin_constraint -pin_names [ports_matching {pt_in_* hdr_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {pt_out_* dma_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* test_mode rst_*}] \
  -region bottom:$channel_west-$channel_east
place_pins -hor_layers M6 -ver_layers M5 -exclude top:143-147 -exclude left:102-106

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/tmu_top/pdn.tcl

save_stage tmu_top floorplan
