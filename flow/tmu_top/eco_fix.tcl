# The last misses of the top's eco stage, mended on its routed database, a session a mode, since
# the constraints of the two modes can not be loaded together:
#  MODE=clock: each clock net with a sink over the clock slew margin at TT gets a second driver
#  MODE=shift: each register input under the hold margin in shift mode gets delay buffers
#  MODE=func: cells along each path under the setup margin are swapped to SLVT, which keeps their
#    footprint, pins and wiring; the one core_clk port register gets a delay buffer when it is
#    clocked too far ahead of its tree's mean; the new cells' nets are routed
# Each session times the eco_wire stage's extracted parasitics.
#
# The eco stage repairs shift-mode hold first and then splits clock leaves and adds or takes off
# pad stages, so a few scan hops end under their margin again, and the clock session here runs
# ahead of the shift session for the same reason: sign-off of the mends2 build's top
# read -12.3 ps at FF on insert_data[71]/SI, behind the leaf split eco1_clock_split_218330. Its
# route also left the 24 sinks of eco_clock_split_119653 at the east edge, 14 um apart, behind
# 23.7 ps of wire delay and 93.0 ps of clock slew at TT
source flow/tmu_top/setup.tcl
source flow/tmu_top/route.tcl
source flow/tmu_top/eco_settings.tcl
source flow/lib/eco_route.tcl
set mode $::env(MODE)
set eco_fix_hold_margin 5.0
# flat timing over both levels read the bank's req_ready path to issue_held 15 ps worse than the
# top with the bank's views (-20.6 against -5.4 ps at SS)
set eco_fix_setup_margin 25.0
set eco_fix_clock_slew 55.0
set eco_fix_port_skew 55.0
set new_cells build/tmu_top/eco_fix_cells.txt

source flow/tmu_top/clock_trunk.tcl
source flow/lib/clock.tcl
load_stage tmu_top [dict get {clock eco_wire shift eco_fix_clock func eco_fix_shift} $mode]
set block [ord::get_db_block]
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner build/tmu_top/eco_wire.spef
  }
} else {
  read_spef build/tmu_top/eco_wire.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_estimates
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

proc arrival_of {pin} {
  set arrival 0.0
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne "" && $value > $arrival} {
      set arrival $value
    }
  }
  return $arrival
}

# slacks in ps; the path objects give seconds
proc endpoints_under {kind margin corner} {
  set pins {}
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
  return $pins
}

# an endpoint is a register pin or an output port
proc endpoint {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

proc slack_of {name kind corner} {
  set path [lindex [find_timing_paths -to [endpoint $name] -path_delay $kind -corner $corner] 0]
  return [expr {[$path slack] * 1e12}]
}

proc worst_slack {kind corner} {
  set worst 1.0
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  return [expr {$worst * 1e12}]
}

# insert_buffer appends a number to the name that it is given
proc cells_added_since {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# only the new cells move in legalization
proc legalize_new {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

if {$mode eq "shift"} {
  # the gates pass the clock only with scan_en free, as in the eco's shift session
  unset_case_analysis [get_ports scan_en]
  remove_fillers
  set ends [endpoints_under min $eco_fix_hold_margin FF]
  puts "eco_fix: [llength $ends] shift-mode hold endpoints under $eco_fix_hold_margin ps at FF"
  set before [instance_names]
  set index 0
  foreach item $ends {
    lassign $item name slack
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set location [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
    # one delay buffer adds 11 to 12 ps at FF; enough of them for the margin
    set count [expr {int(ceil(($eco_fix_hold_margin - $slack) / 11.0))}]
    for {set step 0} {$step < $count} {incr step} {
      set buffer eco_fix_hold_$index
      insert_buffer -buffer_cell $eco_block_hold_cell -load_pins $pin -location $location \
        -buffer_name $buffer -net_name ${buffer}_net
      incr index
    }
    puts [format "eco_fix: %s at %.1f ps, %d delay buffers" $name $slack $count]
  }

  set added [cells_added_since $before]
  legalize_new $added
  set file [open $new_cells a]
  puts $file [join $added \n]
  close $file
  foreach item $ends {
    lassign $item name slack
    puts [format "eco_fix: %s now %.1f ps at FF on estimated new wires" $name [slack_of $name min FF]]
  }
  save_stage tmu_top eco_fix_shift
  exit
}

if {$mode eq "clock"} {
  remove_fillers
  set_propagated_clock [all_clocks]
  set slow [dict create]
  # the bank clock pins stay on their balanced trunk
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {$slew ne "" && $slew > $eco_fix_clock_slew} {
      dict set slow [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  puts "eco_fix: [dict size $slow] clock nets with a sink over $eco_fix_clock_slew ps at TT"
  set added {}
  set index 0
  foreach name [dict keys $slow] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco_fix: clock net $name has no buffer driver"
    }
    lassign [instance_xy $driver] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
      }
    }
    # the farther half of the sinks moves to a copy of the driver at their centroid
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
      set sum_x [expr {$sum_x + [lindex $item 2]}]
      set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set copy [new_clock_cell [[$driver getMaster] getName] eco_fix_clock_$index \
      [[$driver findITerm A] getNet] $location]
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect [[$copy findITerm Y] getNet]
    }
    puts [format "eco_fix: %s, %d sinks, %d to %s at (%.1f, %.1f)" $name [llength $sinks] \
      [llength $far] [$copy getName] {*}$location]
    lappend added [$driver getName] [$copy getName]
    incr index
  }
  legalize_new [lmap name $added {expr {[string match eco_fix_clock_* $name] ? $name : [continue]}}]
  set file [open $new_cells w]
  puts $file [join $added \n]
  close $file
  save_stage tmu_top eco_fix_clock
  exit
}

# the one core_clk port register, late enough against its tree's mean at SS
set port_register {u_clock_reset.rob_reset_held$_DFFE_PP_/CLK}
set mean [mean_clock_arrival core_clk SS]
set arrival [clock_pin_arrival [get_pins $port_register] core_clk SS]
set before [instance_names]
set index 0
while {$mean - $arrival > $eco_fix_port_skew && $index < 4} {
  set buffer eco_fix_port_delay_$index
  set iterm [sta::sta_to_db_pin [get_pins $port_register]]
  insert_buffer -buffer_cell $eco_pad_cell -load_pins [get_pins $port_register] \
    -location [iterm_xy $iterm] -buffer_name $buffer -net_name ${buffer}_net
  set arrival [clock_pin_arrival [get_pins $port_register] core_clk SS]
  puts [format "eco_fix: %s on %s at %.1f ps, %.1f ps ahead of the mean" $port_register $buffer $arrival \
    [expr {$mean - $arrival}]]
  incr index
}
if {$index > 0} {
  set port_delays [cells_added_since $before]
  legalize_new $port_delays
  set file [open $new_cells a]
  puts $file [join $port_delays \n]
  close $file
}

# functional setup by threshold-voltage swaps along each failing path, the slowest cell first
set hold_before [worst_slack min FF]
set swaps 0
foreach item [endpoints_under max $eco_fix_setup_margin SS] {
  lassign $item name slack
  puts [format "eco_fix: setup %s at %.1f ps at SS" $name $slack]
  set path [[lindex [find_timing_paths -to [endpoint $name] -path_delay max -corner SS] 0] path]
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
      continue
    }
    # the slowest cell first, by its output's latest arrival less its latest input's
    set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
    set start [tcl::mathfunc::max {*}[lmap input $inputs {arrival_of $input}]]
    lappend cells [list [expr {[arrival_of $pin] - $start}] [$inst getName] $faster]
  }
  foreach cell [lsort -real -decreasing -index 0 $cells] {
    if {$slack >= $eco_fix_setup_margin} {
      break
    }
    lassign $cell delay inst_name faster
    replace_cell $inst_name $faster
    incr swaps
    set slack [slack_of $name max SS]
    puts [format "eco_fix: %s to %s, %s at %.1f ps" $inst_name $faster $name $slack]
  }
}
puts "eco_fix: $swaps cells swapped to SLVT"
set worst_hold [worst_slack min FF]
puts [format "eco_fix: functional hold worst %.1f ps before the swaps, %.1f ps after" $hold_before $worst_hold]
if {$worst_hold < min($hold_before, 0.0)} {
  error "eco_fix: the swaps made functional hold worse"
}

# the new buffers' nets are routed; the swaps keep their wiring
set file [open $new_cells]
set added [lsort -unique [split [string trim [read $file]] \n]]
close $file
set congestion {}
if {[info exists allow_congestion] && $allow_congestion} {
  set congestion [list -allow_congestion -congestion_iterations $congestion_iterations]
}
global_route -start_incremental {*}$congestion
# the incremental route takes up only the nets that change inside its own window, and a net made
# outside it (in an earlier session, or ahead of the window in this one) gets no guide there even with
# its pins connected again. Each such net is made again inside the window, under its own name and
# with the same pins, and the old, empty net goes once the window is closed; a new cell's nets that
# have wires lose them and have their pins connected again
set unwired {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: no cell $name to route"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL" && [lsearch -exact $unwired $net] < 0} {
      lappend unwired $net
    }
  }
}
set emptied {}
foreach net $unwired {
  set name [$net getName]
  set type [$net getSigType]
  set pins [$net getITerms]
  foreach pin $pins {
    $pin disconnect
  }
  $net rename ${name}_emptied
  set renewed [odb::dbNet_create $block $name]
  $renewed setSigType $type
  foreach pin $pins {
    $pin connect $renewed
  }
  lappend emptied $net
}
puts "eco_fix: [llength $emptied] nets without wire made again in the route's window"
foreach name $added {
  set inst [$block findInst $name]
  destroy_cell_wires $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $net
    }
  }
}
global_connect
# the database of a session that ran no detailed route holds no gcell grid; a route stopped on a
# pin without access point (DRT-1231) then fails the stage
if {[$block getGCellGrid] ne "NULL"} {
  puts "eco_fix: [destroy_wires_cut_on_pins] nets whose wires were cut on a gcell line over their own pins routed again"
} else {
  puts "eco_fix: no gcell grid in the database, so wires cut on gcell lines over pins were not looked for"
}
global_route -end_incremental {*}$congestion
foreach net $emptied {
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco_fix: net [$net getName] still has pins"
  }
  odb::dbNet_destroy $net
}
detailed_route -output_drc build/tmu_top/reports/eco_fix_drc.rpt -droute_end_iter $eco_route_passes -verbose 1
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "eco_fix: net [$net getName] of $name has no wire after the route"
    }
  }
}

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_antennas -report_file build/tmu_top/reports/eco_fix_antennas.rpt
save_stage tmu_top eco_fix
