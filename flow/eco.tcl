# eco on the routed block, timed on its extracted parasitics: port buffers where scan stitching
# joined a port straight to a flop, slew repair, setup and hold repair, then only the nets of new,
# resized or moved cells are routed again
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
# a round starts from the routed database, or from the stage that the shift-mode hold repair saved
# (flow/eco_shift.tcl), or from the first round's result, and is timed on that database's extracted
# parasitics; flow/eco.sh names them
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "routed"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "build/$block_name/routed.spef"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
set eco_drc [expr {[info exists ::env(ECO_DRC)] ? $::env(ECO_DRC) : "build/$block_name/reports/route_drc.rpt"}]
set shift_cells {}
if {[info exists ::env(ECO_SHIFT_CELLS)] && $::env(ECO_SHIFT_CELLS) ne ""} {
  set file [open $::env(ECO_SHIFT_CELLS)]
  set shift_cells [regexp -all -inline {\S+} [read $file]]
  close $file
}
load_stage $block_name $eco_from
# the parasitics come before the constraints: the port budgets count from the register nearest the
# tree's mean arrival (at_mean_arrival), which the constraints choose once, when they are read. Read
# ahead of the parasitics, they chose u_passthru.stage_west[0] on the top of eco_congestion_trial,
# 434.1 ps at SS in shift mode once extracted, where sign-off, reading its parasitics first, counted
# from a register at 355.5 ps; the flow's input hold budgets were 78.6 ps looser than sign-off's,
# and the hdr_data inputs read +62.4 ps into the header FIFO RAM here and -16.2 ps in sign-off
foreach corner $corners {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
apply_fanout_limit
unset_case_analysis [get_ports scan_en]
set_dont_use $kit_dont_use
set_wire_estimates
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
# a level that routed with congestion (flow/global_route.tcl) allows it in the eco's incremental
# global route too, with the same few rounds of overflow removal: with neither, the top's first eco
# round of the release build rerouted 136 nets at two to six times their bounding box, where its
# route stage had 27 such nets, all multi-pin (net7918: 88.6 um between its two pins, 424 um of M7
# down to the die's south edge and back, 83.2 fF behind a BUFx3, -285.9 ps at SS into
# pt_out_data[203])
set congestion {}
if {[info exists allow_congestion] && $allow_congestion} {
  set congestion [list -allow_congestion -congestion_iterations \
    [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]]
}
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]

# the partial blockages in front of the ram pins would keep fill out of their rows again
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach name $shift_cells {
  dict unset before $name
}

global_route -start_incremental {*}$congestion

# a level's eco settings (flow/BLOCK/eco_settings.tcl): buffers barred from the slew repair, and the
# slew limits for the clock leaves and clock gates below
if {[file exists flow/$block_name/eco_settings.tcl]} {
  source flow/$block_name/eco_settings.tcl
}

# clock gates whose flops lie far apart are copied in the tree stage (flow/lib/clock.tcl); one
# still spread here is copied too, and its nets are routed again
set gate_copies 0
foreach name [copy_spread_gates 70.0] {
  dict unset before $name
  incr gate_copies
}
puts "eco: clock gates copied beside far flops $gate_copies"

# a clock gate with a flop over the level's limit at SS on the extracted parasitics gets a copy of
# itself beside the farther group of its flops, cut at the widest gap along the longer side, as the
# tree stage cuts gates spread over 70 um: on the bank's final files of the release build, 32 flop
# clock pins of 8 entry gates read up to 65.7 ps at TT in sign-off against its 60 ps, each gate an
# ICGx4 driving eight flops spread over 52 to 69 um (g_entry[119]: 12.9 fF of wire, 33.3 ps at the
# gate and 62.6 ps on the rising edge at the far flop in the flow's own TT timing)
proc copy_slow_gates {limit prefix} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] $slew
      }
    }
  }
  set index 0
  foreach name [lsort [dict keys $gates]] {
    set inst [$block findInst $name]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ranked [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $ranked]} {incr i} {
      set gap [expr {[lindex $ranked $i 0] - [lindex $ranked [expr {$i - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set low [lrange $ranked 0 [expr {$cut - 1}]]
    set high [lrange $ranked $cut end]
    set gate_at [lindex [[$inst findITerm GCLK] getAvgXY] $axis]
    set mean {{pairs} {expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / double([llength $pairs])}}}
    set far_high [expr {abs([apply $mean $high] - $gate_at) > abs([apply $mean $low] - $gate_at)}]
    set far [lmap pair [expr {$far_high ? $high : $low}] {lindex $pair 1}]
    set near [lmap pair [expr {$far_high ? $low : $high}] {lindex $pair 1}]

    set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_output [odb::dbNet_create $block ${prefix}_${index}_gclk]
    $copy_output setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_output
    }
    # each gate moves to the middle of its own flops; legalization follows
    foreach {gate group} [list $inst $near $copy $far] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $gate setPlacementStatus PLACED
    }
    puts [format "eco: clock gate %s: %d of %d flops, up to %.1f ps at SS, moved to a copy %s" \
      $name [llength $far] [llength $sinks] [dict get $gates $name] ${prefix}_$index]
    incr index
  }
  return [dict keys $gates]
}
set slow_gate_copies 0
if {[info exists eco_gate_slew]} {
  foreach name [copy_slow_gates $eco_gate_slew ${eco_to}_gate_copy] {
    dict unset before $name
    incr slow_gate_copies
  }
}
puts "eco: clock gates with a slow flop copied $slow_gate_copies"

# a clock leaf whose far sinks see a slow edge on the extracted parasitics gets a buffer of its own
# beside them: on the top routed before this step, five leaves of two gated branches
# (u_apb.field_clk and u_ingest.stage_clk, 7 to 15 sinks each, flops spread along the strip) gave
# 65.7 to 115.2 ps at TT against sign-off's 60. The eco times SS, where those leaves read 1 to 3 ps
# slower than at TT, so a flop over 57 ps at SS counts; macro clock pins keep the lead buffers that
# the tree stage gave them. The buffer is a tree cell, and the hold repair below takes up the delay
# it adds to those sinks
proc split_slow_clock_leaves {limit prefix} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {name pins} $leaves {
    # the slow sinks of one leaf may lie in groups far apart, and each group gets a buffer of its
    # own: on the top of the mended RTL build, the 22 slow sinks of one core_clk leaf stood in two
    # groups 110 um apart (the collect unit at x 182 to 188 um, the first dispatch queue's hold
    # records at x 69 to 77 um); one buffer at their middle, put there by each of the two rounds,
    # left all 22 at 76.6 to 109.4 ps at TT in sign-off against its 60 ps
    set items {}
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
    }
    foreach group [split_sink_groups $items 1000 40.0] {
      set group_pins [lmap item $group {lindex $item 2}]
      set location [list [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]]
      set worst [tcl::mathfunc::max {*}[lmap pin $group_pins {get_property $pin slew_max}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $group_pins -location $location \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
      puts [format "eco: clock leaf %s: %d sinks up to %.1f ps at SS on a buffer of their own at (%.1f, %.1f)" \
        $name [llength $group_pins] $worst {*}$location]
      incr index
    }
  }
  return $index
}
# a level names the limit in its eco settings (flow/BLOCK/eco_settings.tcl, read above); in the
# bank, whose gates drive their flops without a tree, the rerouted gate nets came out slower than
# before (g_entry[67]: 141.8 ps at TT), so the bank splits none
set clock_splits 0
if {[info exists eco_clock_leaf_slew]} {
  set clock_splits [split_slow_clock_leaves $eco_clock_leaf_slew ${eco_to}_clock_split]
}
puts "eco: clock leaves split $clock_splits"

# a level may bring each of its trees back to the bank registers' mean on the extracted parasitics
# and the bank's final views (its eco settings): the tree stage pads the trees on placement
# estimates and the bank's views from its global route, and on the release build the final hif_clk
# mean came out 39.5 ps after core_clk's at SS, where the trial had it 19.4 ps before
if {[info exists eco_relevel_clocks]} {
  set target [bank_register_mean $bank_views/tmu_bank_SS_clock.rpt core_clk SS]
  foreach clock $eco_relevel_clocks {
    foreach name [relevel_clock_pads $clock $target SS $eco_pad_cell 30.0 3.0] {
      dict unset before $name
      puts "eco: $clock pad stage $name added or taken off"
    }
  }
}

# a level may bring the registers on each named clock's port paths within a window of their mean
# (its eco settings), by delay buffers ahead of the early leaves (flow/lib/clock.tcl)
if {[info exists eco_port_level_clocks]} {
  foreach clock $eco_port_level_clocks {
    puts "eco: $clock port registers: [level_port_registers $clock $corners $eco_port_level_window $eco_port_level_cell \
      ${eco_to}_${clock}_port_delay] delay buffers"
  }
}

# a scan input port that stitching joined straight to a flop gets a buffer of its own
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {[string match BUF* [[[$load getInst] getMaster] getName]] || [string match HB* [[[$load getInst] getMaster] getName]]} {
    continue
  }
  set index $port_buffers
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$index]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [[$load getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: scan input port buffers $port_buffers"

# a clock port that the level names in its eco settings, with the cell to use, gets a buffer beside
# the port ahead of its loads when none is there: the top's tree stage takes the scan clock port's
# placement buffer out (an LVT BUFx2, 27 ps on every shift-mode clock path), and sign-off wants a
# buffer between each switching port and the logic
set clock_port_buffers 0
if {[info exists eco_clock_port_buffers]} {
  set core [$block getCoreArea]
  foreach {port cell} $eco_clock_port_buffers {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "eco: no port $port"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffered [odb::dbNet_create $block ${port}_port_net]
    $buffered setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${port}_port_buffer]
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    # at the port, inside the core; legalization finds the site
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco: clock port %s: %s at (%.1f, %.1f) ahead of %d loads" $port $cell \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]
    incr clock_port_buffers
  }
}
puts "eco: clock port buffers $clock_port_buffers"
global_connect

# a net that this repair creates has no extracted parasitics and is timed on the kit's wire
# estimate: on the bank, a new buffer's net of 65 loads, repaired to within 10% of the limit there,
# came out of the route at 332 ps against 320, so new nets get a margin of 20%
# a level may bar the weakest buffers from this slew repair (its eco settings): the nets it creates
# are timed with no wire at all ('EST-0027 no estimated parasitics. Using wire load models'), so the
# smallest buffer always looks strong enough, and on the top a BUFx2 so placed came out of the route
# driving 97.6 fF at 632 ps. The hold repair below keeps every buffer
if {[info exists eco_repair_dont_use]} {
  set_dont_use $eco_repair_dont_use
}
# a level may keep a capacitance margin too (its eco settings): the top's release build left 12
# outputs into the banks' req_data pins 1 to 6 fF over their 23 fF after its last route
repair_design -slew_margin 20 -cap_margin [expr {[info exists eco_cap_margin] ? $eco_cap_margin : 0}]
if {[info exists eco_repair_dont_use]} {
  unset_dont_use $eco_repair_dont_use
}

# a level may buffer the drivers of nets that its slew repair leaves over a share of the limit (its
# eco settings): on the top of eco_congestion_trial the repair reported 13 and 15 capacitance
# violations in its two rounds and left them, logic cells (AOI21x1, the kit's largest AOI21) driving
# 62 to 101 um into the banks' req_data pins, which the last route took to 28.8 fF against 23.04 and
# 451 ps against 320. Each such net gets a strong buffer beside its driver, which then drives only
# that buffer; the setup repair below takes up the buffer's delay
if {[info exists eco_driver_slew]} {
  puts "eco: drivers buffered over $eco_driver_slew ps [buffer_slow_drivers $eco_driver_slew $eco_driver_buffer ${eco_to}_driver]"
}
# a level may keep more setup margin (its eco settings): the routes after the repair can cost a few ps
repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
repair_timing -hold -hold_margin [expr {[info exists hold_margin] ? $hold_margin : 5}]
repair_block_output_hold
repair_port_hold

# only new and resized cells move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set legal [expr {![catch {detailed_placement} message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# A new cell with no free site within the placer's reach fails legalization while its
# neighbours are locked. The other cells may then move too, and every moved cell's nets are
# routed again below.
if {!$legal} {
  puts "eco: new cells alone not legalized ($message), every cell may move"
  detailed_placement
}
check_placement

# every net of a new, resized or moved cell is routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  destroy_cell_wires $inst
}
puts "eco: $changed cells new, resized or moved"

# the signal nets that the previous route left in violation are routed again too
set left 0
set report $eco_drc
if {[file exists $report]} {
  set file [open $report]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr left
  }
}
puts "eco: $left nets left in violation by the detailed route routed again"

# the nets of each cell whose pin stopped an earlier attempt are routed again
set again 0
foreach pin [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_PINS)] ? $::env(ECO_PINS) : ""}]] {
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  destroy_cell_wires $inst
  incr again
}
puts "eco: the nets of $again cells whose pins stopped an earlier attempt routed again"

# a kept wire cut on a gcell line that crosses its own pin stops the route (DRT-1231)
set cut [destroy_wires_cut_on_pins]
puts "eco: $cut nets whose wires were cut on a gcell line over their own pins routed again"
global_route -end_incremental {*}$congestion

# a wire that this route itself cuts on a gcell line over a pin can still stop a later pass
# (DRT-1231); flow/eco.sh then runs the stage again with that pin's nets in ECO_PINS
detailed_route -output_drc build/$block_name/reports/${eco_to}_drc.rpt \
  -droute_end_iter [expr {[info exists eco_route_passes] ? $eco_route_passes :
    ([info exists route_passes] ? $route_passes : 24)}] -verbose 1
save_stage $block_name ${eco_to}_unfilled

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_antennas -report_file build/$block_name/reports/${eco_to}_antennas.rpt

save_stage $block_name $eco_to
