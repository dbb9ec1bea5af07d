source flow/tmu_top/setup.tcl
source flow/tmu_top/route.tcl
source flow/lib/clock.tcl
source flow/tmu_top/clock_trunk.tcl
load_stage tmu_top stitched
read_sdc $sdc_file

# scan_en stays free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_wire_estimates
# clock wires run on the upper layers, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

# muxes, gates and tree buffers in SLVT, as in the bank, so that every stage of a clock path is
# one kind of cell and the trees track each other across corners
set clock_mux_cell AO22x2_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_mux_buffer BUFx6f_ASAP7_75t_SL
set clock_branch_cells {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_pad_cell BUFx12f_ASAP7_75t_SL
set clock_pad_spacing 30.0
# an SRAM clock pin (about 25 fF) takes a lead buffer of the tree's own kind: the BUFx4 in LVT of
# the earlier builds clocked the header FIFO RAM 50 to 80 ps after the registers' mean
set clock_lead_cell BUFx12f_ASAP7_75t_SL
set clock_delay_cell BUFx4_ASAP7_75t_SL
foreach clock {core hif pkt apb} {
  replace_cell u_clock_reset.u_${clock}_clock_mux.u_cell $clock_mux_cell
}

# the scan clock port drives its four muxes straight, as each functional clock port drives its own
# mux; the port buffer that placement gave it, an LVT BUFx2, put 27 ps on every shift-mode clock path
set scan_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $scan_net
    }
  }
  puts "scan_clk port buffer [$inst getName] taken out"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $gate_cell
    incr gates
  }
}
puts "clock gates resized to $gate_cell: $gates"

# each gate is copied until every copy drives at most eight flops within 40 um, as the bank's entry
# gates do, and the tree is built on the four root nets only; built on every clock net, the tree
# builder gave each gated net a tree of its own and balanced the deepest of them with five BUFx24
# delay buffers (about 125 ps) ahead of the ungated registers
set unsplit [split_clock_gates 8 40.0]
detailed_placement

# ram clock pins hang on the register tree, so the ram and its flops see one insertion, and the
# bank clock pins take a trunk of their own
set held [detach_macro_clocks $macros]
set banks [detach_bank_clocks]
set root_nets [lmap clock {core hif pkt apb} {[clock_mux_net $clock] getName}]
foreach net $unsplit {
  lappend root_nets [$net getName]
}
# a buffer every 60 um: at 40 um the tree stage's own estimate of the top's core registers was
# tighter (312.4 to 352.4 ps at SS against 308.0 to 385.5 ps), but the clock trial, flat over both
# levels, read 16 misses against 14 and pkt_clk up to 401.6 ps against 392.6 ps
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -clk_nets $root_nets \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -distance_between_buffers 60
attach_macro_clocks $held

set strip_bottom 0
foreach bank [instances_of tmu_bank] {
  set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[[[ord::get_db_block] findInst $bank] getBBox] yMax]] + 1.0)}]
}
set branches [build_bank_trunk $banks $clock_root_buffer [lindex $clock_branch_cells 0] $strip_bottom]

# the mux is weak: driving the tree's root buffers and the trunk itself it gave a 131 ps edge at
# SS, so a small buffer beside it takes that load
foreach clock {core hif pkt apb} {
  set net [clock_mux_net $clock]
  set mux [clock_net_driver $net]
  insert_buffer -net [$net getName] -buffer_cell $clock_mux_buffer -location [instance_xy $mux] \
    -buffer_name ${clock}_clock_root -net_name ${clock}_clock_root_net
}
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# a macro's clock pin (25 fF) slowed its leaf and arrived 53 to 105 ps after the registers' mean, so
# each input then needed five or six hold buffers; the pin now takes a buffer of its own, which
# climbs the tree until the macro is clocked 20 to 70 ps ahead of the registers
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
    insert_buffer -buffer_cell $::clock_lead_cell -load_pins $pin -location $location \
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
      insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pin -location $location \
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

# late leaves and gates move up the tree until every group of registers lies within 15 ps after
# its tree's mean
foreach clock {core_clk hif_clk pkt_clk apb_clk} {
  puts "$clock: [lead_late_branches $clock SS 15.0] leaves and gates moved up"
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# the pkt_clk port registers are levelled here, ahead of the pad stages and hold repair: levelled only
# in the eco, the east column's output flops moved about 80 ps later behind hold buffers that their
# earlier clock had needed, and sign-off read output setup at -89.3 ps on pt_out_data with 178.6 ps
# of hold slack at FF; the eco's own levelling is left to take up what the route changes
puts "pkt_clk port registers: [level_port_registers pkt_clk $corners 30.0 $clock_pad_cell pkt_clk_port_delay] delay buffers"
detailed_placement
estimate_parasitics -placement

# the bank pins within a few ps of each other, then every other tree built up to the bank
# registers' mean: the top's core registers, hif_clk, which shares edges with core_clk, and pkt_clk
# and apb_clk, which scan_clk drives with the rest in shift mode
set bank_arrivals [level_bank_branches $branches $clock_branch_cells SS 10.0]
set bank_mean [mean_bank_insertion $bank_views/tmu_bank_SS_clock.rpt]
set target [expr {[tcl::mathop::+ {*}$bank_arrivals] / [llength $bank_arrivals] + $bank_mean}]
puts [format "bank registers' mean at %.1f ps at SS: pins %.1f ps, inside the bank %.1f ps" $target \
  [expr {$target - $bank_mean}] $bank_mean]
set offset 3.0
foreach clock {core hif pkt apb} {
  set stages [pad_clock_root $clock $target SS $clock_pad_cell $clock_pad_spacing $offset]
  puts "$clock: $stages pad stages"
  set offset [expr {$offset + 1.5}]
}

# a top tree deeper than the banks' delays the bank trunk instead
set stages [pad_bank_trunk $branches [mean_clock_arrival core_clk SS] $bank_mean SS $clock_pad_cell $clock_pad_spacing]
puts "bank trunk: $stages pad stages"
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
  foreach clock {core_clk hif_clk pkt_clk apb_clk} {
    puts [format "%s register mean %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $corner]
  }
}

# the port budgets follow the levelled and padded registers
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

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
