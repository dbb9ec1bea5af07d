source flow/tmu_top/setup.tcl

read_layouts $macros $bank_views/tmu_bank.lef
read_verilog build/tmu_top/synth.v
link_design tmu_top
read_sdc $sdc_file

# synthesis buffers go, so that repair sizes every net from placement
remove_buffers

# outline for 52% with the banks' cells and rams counted flat
set banks [instances_of tmu_bank]
switch [llength $banks] {
  3 {
    set die_width 291.438
    set die_height 208.17
  }
  4 {
    set die_width 325.836
    set die_height 232.74
  }
  default {
    error "no floorplan for [llength $banks] banks"
  }
}
set margin 1.08
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# banks against the north and south core edges, ports toward the band
set bank_width 126.792
set bank_height 88.56
set west [on_grid $core_left 0.048]
set west [expr {$west < $core_left ? $west + 0.048 : $west}]
set east [on_grid [expr {$core_right - $bank_width}] 0.048]
set north [expr {$core_top - $bank_height}]
set south $core_bottom
set bank_places [list \
  [list $west $north R0] [list $east $north MY] \
  [list $west $south MX] [list $east $south R180]]
foreach bank $banks place [lrange $bank_places 0 [expr {[llength $banks] - 1}]] {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

set band_bottom [expr {$south + $bank_height}]
set band_top $north
set channel_left [expr {$west + $bank_width}]
set channel_right $east
set channel_centre [expr {($channel_left + $channel_right) / 2}]

# header fifo at the west end, dma fifo at the east end, each pair with its pin edges turned apart
set fifo_y [on_grid [expr {($band_bottom + $band_top) / 2 - 8.4}] 0.048]
place_macro -macro_name [only_instance fakeregfile_32x46 *hdr_fifo*low*] \
  -location [list 21.12 $fifo_y] -orientation R0
place_macro -macro_name [only_instance fakeregfile_32x46 *hdr_fifo*high*] \
  -location [list 29.28 $fifo_y] -orientation MY
place_macro -macro_name [only_instance fakeregfile_32x46 *dma_fifo*low*] \
  -location [list [on_grid [expr {$core_right - 41.2}] 0.048] $fifo_y] -orientation R0
place_macro -macro_name [only_instance fakeregfile_32x46 *dma_fifo*high*] \
  -location [list [on_grid [expr {$core_right - 33.04}] 0.048] $fifo_y] -orientation MY

# reorder buffer under the hif pins
set rob_y [on_grid [expr {$core_top - 29.0}] 0.048]
set rob_x [on_grid [expr {$channel_centre - 9.4}] 0.048]
if {[llength $banks] == 4} {
  set rob_x [on_grid [expr {$channel_left + 12.0}] 0.048]
}
place_macro -macro_name [only_instance fakeregfile_64x64 *ingest*low*] \
  -location [list $rob_x $rob_y] -orientation R0
place_macro -macro_name [only_instance fakeregfile_64x64 *ingest*high*] \
  -location [list [expr {$rob_x + 10.368}] $rob_y] -orientation MY

# counter ram upright, beside the reorder buffer or in the empty bank place
set counter_ram [only_instance fakeram_256x128 *counters*]
if {[llength $banks] == 4} {
  place_macro -macro_name $counter_ram \
    -location [list [on_grid [expr {$channel_right - 17.72}] 0.048] [on_grid [expr {$core_top - 85.0}] 0.048]] \
    -orientation R0
} else {
  place_macro -macro_name $counter_ram \
    -location [list [on_grid [expr {$core_right - 60.0}] 0.048] [on_grid [expr {$core_bottom + 1.0}] 0.048]] \
    -orientation R0
}

foreach macro [concat $banks [instances_of fakeregfile_32x46] [instances_of fakeregfile_64x64] \
    [instances_of fakeram_256x128]] {
  macro_halo $macro 1.0
}

# pins by edge, clocks placed first
set clock_x [expr {[on_grid $channel_centre 0.048] + 0.012}]
set pkt_clk_y [expr {[on_grid [expr {($band_bottom + $band_top) / 2}] 0.064] + 0.016}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - 0.042}]] -pin_size {0.024 0.084}
place_pin -pin_name hif_clk -layer M5 -location [list [expr {$clock_x + 0.96}] [expr {$die_height - 0.042}]] -pin_size {0.024 0.084}
place_pin -pin_name pkt_clk -layer M6 -location [list 0.042 $pkt_clk_y] -pin_size {0.084 0.032}

set south_right [expr {[llength $banks] == 3 ? $core_right : $channel_right}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not [ports_matching {hif_*}] hif_clk] \
  -region top:$channel_left-$channel_right
set_io_pin_constraint -pin_names [ports_matching {pt_in_* hdr_*}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {pt_out_* dma_*}] -region right:*
set_io_pin_constraint -pin_names [ports_matching {apb_* scan_* test_mode rst_*}] \
  -region bottom:$channel_left-$south_right
place_pins -hor_layers M6 -ver_layers M5 {*}[pin_keepouts {core_clk hif_clk pkt_clk} 1.5]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source flow/tmu_top/pdn.tcl

save_stage tmu_top floorplan
