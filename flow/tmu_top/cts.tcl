source flow/tmu_top/setup.tcl
source flow/lib/clock.tcl
load_stage tmu_top stitched
read_sdc $sdc_file

# scan_en stays free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_wire_estimates
# clock wires run on the upper layers, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $kit_dont_use

# each clock mux drives a whole tree, so it takes the stronger low-Vt cell
foreach clock {core hif pkt apb} {
  replace_cell u_clock_reset.u_${clock}_clock_mux.u_cell AO22x2_ASAP7_75t_L
}

# ram clock pins hang on the register tree, so the ram and its flops see one insertion
set held [detach_macro_clocks $macros]
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
attach_macro_clocks $held
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# a macro's clock pin (25 fF) slowed its leaf and arrived 53 to 105 ps after the registers' mean, so
# each input then needed five or six hold buffers; the pin now takes a buffer of its own, which
# climbs the tree until the macro is clocked 20 to 70 ps ahead of the registers
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc lead_macro_clocks {held clock corner} {
  set block [ord::get_db_block]
  set target [mean_clock_arrival $clock $corner]
  foreach pair $held {
    set iterm [lindex $pair 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set leaf [$iterm getNet]
    set location [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    set buffer_name [string map {/ _ . _ \[ _ \] _ \\ {}} $name]_lead
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer_input [[clock_net_driver [$iterm getNet]] findITerm A]
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $pin $clock $corner]
    puts [format "%s on a buffer of its own at %.1f ps, register mean %.1f ps" $name $arrival $target]
    set net $leaf
    for {set level 0} {$level < 6 && $arrival > $target - 20.0} {incr level} {
      set driver [clock_net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      $buffer_input disconnect
      $buffer_input connect $upstream
      estimate_parasitics -placement
      set moved [clock_pin_arrival $pin $clock $corner]
      if {$moved eq "" || $moved >= $arrival} {
        # a longer wire outweighed the level gained: back to the net below
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        break
      }
      set net $upstream
      set arrival $moved
      puts [format "%s moved up to %s: %.1f ps" $name [$net getName] $arrival]
    }
    for {set step 0} {$step < 8 && $arrival < $target - 70.0} {incr step} {
      set delay_name ${buffer_name}_delay_$step
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name $delay_name -net_name ${delay_name}_net
      estimate_parasitics -placement
      set arrival [clock_pin_arrival $pin $clock $corner]
      puts [format "%s delayed to %.1f ps" $name $arrival]
    }
    puts [format "%s clocked at %.1f ps, %.1f ps ahead of the register mean" $name $arrival [expr {$target - $arrival}]]
  }
}

foreach clock {core_clk hif_clk pkt_clk} {
  lead_macro_clocks $held $clock SS
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# hif_clk and core_clk share edges and their registers talk in one cycle, so the earlier tree is
# delayed at its root, first by delay cells sized from the first one's delay, then by buffers,
# until the mean arrivals at SS lie within 10 ps
proc clock_gap {} {
  return [expr {[mean_clock_arrival core_clk SS] - [mean_clock_arrival hif_clk SS]}]
}

proc delay_clock_root {clock cell step} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_${clock}_clock_mux.u_cell]
  set root [[$mux findITerm Y] getNet]
  insert_buffer -net [$root getName] -buffer_cell $cell \
    -buffer_name ${clock}_clock_delay_$step -net_name ${clock}_clock_delay_net_$step
}

set gap [clock_gap]
set early [expr {$gap < 0 ? "core" : "hif"}]
set sign [expr {$gap < 0 ? -1.0 : 1.0}]
set step 0
foreach cell {HB4xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  set per_cell 0.0
  for {set round 0} {$round < 6} {incr round} {
    set remaining [expr {$sign * [clock_gap]}]
    puts [format "core_clk ahead of hif_clk by %.1f ps at SS" [expr {-$sign * $remaining}]]
    set count [expr {$per_cell > 0.0 ? int($remaining / $per_cell) : 1}]
    if {$remaining <= 10.0 || $count < 1} {
      break
    }
    for {set cell_index 0} {$cell_index < $count} {incr cell_index} {
      delay_clock_root $early $cell $step
      incr step
    }
    detailed_placement
    estimate_parasitics -placement
    set per_cell [expr {($remaining - $sign * [clock_gap]) / $count}]
  }
}
puts [format "core_clk ahead of hif_clk by %.1f ps at SS after %d delay cells on %s_clk" [expr {-[clock_gap]}] $step $early]

# test_mode is held by case analysis in the flow's SDC, so the timer gave its nets no slew and they
# stayed unbuffered (2.2 ns at the clock muxes' select pins on a first route); repaired with it lifted
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# the margin covers the few ps by which extraction and flat timing read hold worse than placement
# the macros' data pins and the scan hops take more hold buffers than the default cap of 20% of cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement
estimate_parasitics -placement

report_stage tmu_top cts
save_stage tmu_top cts
