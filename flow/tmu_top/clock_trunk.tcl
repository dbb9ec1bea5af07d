proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_mux_net {clock} {
  set mux [[ord::get_db_block] findInst u_clock_reset.u_${clock}_clock_mux.u_cell]
  if {$mux eq "NULL"} {
    error "no test clock mux for $clock"
  }
  return [[$mux findITerm Y] getNet]
}

proc instance_xy {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc new_clock_cell {master name net_in location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $out
  $inst setLocation {*}[lmap value $location {microns $value}]
  $inst setPlacementStatus PLACED
  return $inst
}

# bank clock pins leave the tree builder's net and hang on a trunk of their own
proc detach_bank_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tmu_bank"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    lappend held [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  if {[llength $held] == 0} {
    error "no bank clock pin found"
  }
  return $held
}

# one driver at the strip's lower edge, midway between the outer banks' clock pins, drives the outer
# pins straight and the pin beneath it through a branch buffer, which makes up the outer wires'
# delay; beside the mux, 50 um higher, a trunk with a branch buffer at every pin had to drive 40 to
# 145 um of wire and left a 138 ps edge at the west branch, and reached the pins at 189 ps
proc build_bank_trunk {held root_cell branch_cell strip_bottom} {
  set root_net [lindex [lindex $held 0] 1]
  set pin_xs [lmap pair $held {lindex [iterm_xy [lindex $pair 0]] 0}]
  set trunk_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
  set trunk [new_clock_cell $root_cell bank_clock_trunk $root_net [list $trunk_x [expr {$strip_bottom + 1.0}]]]
  set trunk_net [[$trunk findITerm Y] getNet]
  set branches {}
  set index 0
  foreach pair $held {
    set iterm [lindex $pair 0]
    lassign [iterm_xy $iterm] pin_x pin_y
    if {abs($pin_x - $trunk_x) < 20.0} {
      set branch [new_clock_cell $branch_cell bank_clock_branch_$index $trunk_net [list $pin_x [expr {$strip_bottom + 0.6}]]]
      $iterm connect [[$branch findITerm Y] getNet]
      lappend branches [list $branch $iterm]
    } else {
      $iterm connect $trunk_net
      lappend branches [list "" $iterm]
    }
    incr index
  }
  return $branches
}

# each branch buffer takes the cell that brings its pin nearest the mean of the pins driven straight
proc level_bank_branches {branches cells corner window} {
  estimate_parasitics -placement
  set direct {}
  foreach pair $branches {
    lassign $pair branch iterm
    if {$branch eq ""} {
      lappend direct [clock_pin_arrival [get_pins [[$iterm getInst] getName]/core_clk] core_clk $corner]
    }
  }
  if {![llength $direct]} {
    error "no bank clock pin on the trunk itself"
  }
  set reference [expr {[tcl::mathop::+ {*}$direct] / [llength $direct]}]
  foreach pair $branches {
    lassign $pair branch iterm
    if {$branch eq ""} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set best ""
    foreach cell $cells {
      replace_cell [$branch getName] $cell
      estimate_parasitics -placement
      set gap [expr {abs([clock_pin_arrival $pin core_clk $corner] - $reference)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $cell $gap]
      }
    }
    replace_cell [$branch getName] [lindex $best 0]
    puts [format "bank clock branch %s: %s, %.1f ps from the pins on the trunk" [$branch getName] {*}$best]
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach pair $branches {
    set iterm [lindex $pair 1]
    lappend arrivals [clock_pin_arrival [get_pins [[$iterm getInst] getName]/core_clk] core_clk $corner]
  }
  puts [format "bank clock pins at %s ps at %s" [join [lmap value $arrivals {format %.1f $value}] " / "] $corner]
  if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > $window} {
    puts [format "bank clock pins lie %.1f ps apart, over %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $window]
  }
  return $arrivals
}

proc mean_bank_insertion {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {mean ([0-9.]+)} $text -> mean]} {
    error "no mean insertion in $report"
  }
  return $mean
}

# delay stages of the tree's own buffer cell at the root, each driving a wire of about one tree
# stage's length, so that the delay they add scales with the corner as the tree's own stages do;
# each new stage goes in ahead of the tree, a stage length further from the mux toward the tree's
# root buffer, so that the last one stands beside it: pads left beside the mux drove the whole way
# to the root, and the slew repair put two more buffers on that wire of apb_clk's gated branch only
# (50 ps between its gated and ungated flops); padding stops within half a stage of the target
proc pad_clock_root {clock target corner cell spacing y_offset {limit 12}} {
  set mux_loads [lmap iterm [[clock_mux_net $clock] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $mux_loads] != 1} {
    error "$clock mux drives [llength $mux_loads] pins, not its root buffer alone"
  }
  set root_net [[[[lindex $mux_loads 0] getInst] findITerm Y] getNet]
  set mux [clock_net_driver $root_net]
  lassign [instance_xy $mux] mux_x mux_y
  set loads {}
  set load_xs {}
  set load_ys {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "bank_clock_trunk"} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [iterm_xy $iterm] x y
      lappend load_xs $x
      lappend load_ys $y
    }
  }
  set root_x [expr {[tcl::mathop::+ {*}$load_xs] / [llength $load_xs]}]
  set root_y [expr {[tcl::mathop::+ {*}$load_ys] / [llength $load_ys]}]
  set distance [expr {abs($root_x - $mux_x) + abs($root_y - $mux_y)}]
  set stages 0
  set mean [mean_clock_arrival ${clock}_clk $corner]
  puts [format "%s_clk register mean %.1f ps, target %.1f ps at %s, tree root %.1f um from the mux" $clock $mean $target $corner $distance]
  while {$mean < $target - 12.0 && $stages < $limit} {
    set share [expr {$distance > 0 ? min(1.0, ($stages + 1) * $spacing / $distance) : 0.0}]
    set x [expr {$mux_x + $share * ($root_x - $mux_x)}]
    set y [expr {$mux_y - $y_offset + $share * ($root_y - $mux_y + $y_offset)}]
    set name ${clock}_clock_pad_$stages
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set mean [mean_clock_arrival ${clock}_clk $corner]
    puts [format "%s_clk register mean %.1f ps after %d pad stages" $clock $mean [incr stages]]
  }
  return $stages
}

proc bank_pin_mean {branches corner} {
  set arrivals {}
  foreach pair $branches {
    set iterm [lindex $pair 1]
    lappend arrivals [clock_pin_arrival [get_pins [[$iterm getInst] getName]/core_clk] core_clk $corner]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc pad_bank_trunk {branches target bank_mean corner cell spacing {limit 8}} {
  set trunk [[ord::get_db_block] findInst bank_clock_trunk]
  lassign [instance_xy $trunk] trunk_x trunk_y
  set loads [get_pins bank_clock_trunk/A]
  set stages 0
  set mean [expr {[bank_pin_mean $branches $corner] + $bank_mean}]
  while {$mean < $target - 12.0 && $stages < $limit} {
    set x [expr {$trunk_x - (($stages + 1) % 2) * $spacing}]
    set name bank_clock_pad_$stages
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x [expr {$trunk_y - 1.0}]] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set mean [expr {[bank_pin_mean $branches $corner] + $bank_mean}]
    puts [format "bank registers' mean %.1f ps after %d pad stages, target %.1f ps" $mean [incr stages] $target]
  }
  return $stages
}

# the registers' mean arrival behind one clock driver (a leaf buffer or a clock gate)
proc driver_register_mean {driver clock corner} {
  set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set arrivals {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# a leaf buffer or clock gate whose registers arrive more than window ps after the tree's register
# mean moves up to the net above its driving buffer, and back again if that did not bring its
# registers nearer the mean: the tree builder's repairs put a repeater on the long branch to the
# pass-through flops at the west edge (pkt_clk, 65 ps) and on apb_clk's gated branch only (40 ps)
proc lead_late_branches {clock corner window} {
  set block [ord::get_db_block]
  set moved 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [mean_clock_arrival $clock $corner]
    set late {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} {
        continue
      }
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      set mean [driver_register_mean $inst $clock $corner]
      if {$mean eq "" || $mean <= $target + $window} {
        continue
      }
      set parent [clock_net_driver $net]
      if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]] || [string match *_clock_* [$parent getName]]} {
        continue
      }
      lappend late [list $inst $input $net [[$parent findITerm A] getNet] $mean]
    }
    if {![llength $late]} {
      break
    }
    foreach item $late {
      lassign $item inst input from to mean
      $input disconnect
      $input connect $to
    }
    estimate_parasitics -placement
    foreach item $late {
      lassign $item inst input from to mean
      set now [driver_register_mean $inst $clock $corner]
      if {$now eq "" || abs($now - $target) >= abs($mean - $target)} {
        $input disconnect
        $input connect $from
      } else {
        puts [format "%s moved up to %s: registers from %.1f to %.1f ps, mean %.1f ps" [$inst getName] [$to getName] $mean $now $target]
        incr moved
      }
    }
  }
  estimate_parasitics -placement
  return $moved
}
