# macro clock pins stay off the tree builder's macro tree and join the register tree afterwards
proc detach_macro_clocks {masters} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL"} {
        continue
      }
      lappend held [list $iterm $net]
      $iterm disconnect
    }
  }
  return $held
}

proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc attach_macro_clocks {held} {
  foreach pair $held {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0

    # the tree builder may clone the root's driver, and the clone's leaves serve as well
    set roots [list $root]
    foreach net [[ord::get_db_block] getNets] {
      if {[string match "clonenet_*_[$root getName]" [$net getName]]} {
        lappend roots $net
      }
    }
    set leaves {}
    foreach tree_root $roots {
      lappend leaves {*}[clock_leaves $tree_root]
    }
    foreach leaf $leaves {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }
    }
    if {$nearest eq ""} {
      error "no register leaf below [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $nearest
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], driver [ord::dbu_to_microns $best] um away"
  }
}


proc clock_pin_arrival {pin clock corner} {
  # arrivals are read from the timer's paths, which an edit leaves stale until the next update
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# a macro on a leaf ahead of the flops' mean arrival gets delay buffers at its clock pin; one behind
# it stays, because moving it up the tree only lengthened its wire in a trial at the top; the delay
# buffer is SLVT like the tree, since a BUFx4 in LVT took a list RAM from 20 ps ahead of the mean
# to 26 ps behind it in one step
proc balance_macro_clocks {held clock corner} {
  set target [mean_clock_arrival $clock $corner]
  foreach pair $held {
    set iterm [lindex $pair 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    for {set step 0} {$step < 8} {incr step} {
      set arrival [clock_pin_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        if {$step > 0} {
          error "$name lost its $clock arrival after a delay buffer"
        }
        break
      }
      puts [format "%s arrival %.1f ps, register mean %.1f ps" $name $arrival $target]
      if {$arrival >= $target - 20.0} {
        break
      }
      set location [lrange [$iterm getAvgXY] 1 2]
      set buffer_name [string map {/ _ . _ \[ _ \] _ \\ {}} $name]_delay_$step
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      estimate_parasitics -placement
    }
  }
}

# a clock gate whose flops lie far apart gets a copy beside the farther group of them, so that no
# gated net spans the spread: the bank's entry gates 232 to 235 of the unexpected store each spread
# their eight flops over 115 um, which gave 179 ps of clock slew at TT against the limit of 60 ps;
# returns the names of the gates copied, whose copies are named <gate>_copy
proc copy_spread_gates {limit} {
  set block [ord::get_db_block]
  set copied {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *_copy [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    set flops_only 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
      lappend sinks $iterm
    }
    if {!$flops_only || [llength $sinks] < 2} {
      continue
    }
    set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
    lappend points [lrange [[$inst findITerm GCLK] getAvgXY] 1 2]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns [expr {$spread_x + $spread_y}]] <= $limit} {
      continue
    }

    # split along the longer side at the widest gap between neighbouring flops, the group farther
    # from the gate moving to the copy: a split into halves by count put one flop of each of the
    # bank's entries 232 to 235 with the three 90 um away, which left 95.8 ps of clock slew at TT
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set ranked [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $ranked]} {incr index} {
      set gap [expr {[lindex $ranked $index 0] - [lindex $ranked [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set low [lmap pair [lrange $ranked 0 [expr {$cut - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $ranked $cut end] {lindex $pair 1}]
    set gate_at [lindex [[$inst findITerm GCLK] getAvgXY] $axis]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap pair [lrange $ranked 0 [expr {$cut - 1}]] {lindex $pair 0}]] / double($cut)}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap pair [lrange $ranked $cut end] {lindex $pair 0}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $gate_at) > abs($low_mean - $gate_at) ? $high : $low}]
    set near [expr {$far eq $high ? $low : $high}]

    set name [$inst getName]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_copy]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_output [odb::dbNet_create $block ${name}_copy_gclk]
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
    lappend copied $name
  }
  return $copied
}

# groups of {x y iterm} split in two along the longer side at the median until each has at most
# max_sinks members within max_span um (width plus height)
proc split_sink_groups {items max_sinks max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_sinks && $width + $height <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ranked [lsort -real -index $axis $items]
  set half [expr {[llength $ranked] / 2}]
  return [concat [split_sink_groups [lrange $ranked 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sink_groups [lrange $ranked $half end] $max_sinks $max_span]]
}

# every clock gate whose flops number more than max_sinks or spread over more than max_span um is
# copied until each copy drives at most max_sinks flops close together, each copy at the middle of
# its own flops, so that no gated net needs a tree of its own and every gated flop lies one gate
# below the tree's leaves, as in the bank; the copies are named <gate>_split_<n>; a gate that
# drives anything but flops is left as it is and its net is returned, to be given a tree
proc split_clock_gates {max_sinks max_span} {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  set unsplit {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set items {}
    set flops_only 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set flops_only 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
    if {!$flops_only} {
      lappend unsplit $output
      continue
    }
    if {[llength $items] == 0} {
      continue
    }
    set groups [split_sink_groups $items $max_sinks $max_span]
    set name [$inst getName]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] ${name}_split_$index]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_split_${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      $gate setLocation [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]
      $gate setPlacementStatus PLACED
      incr index
    }
    if {[llength $groups] > 1} {
      incr gates
    }
  }
  puts "clock gates split: $gates gates, $copies copies"
  return $unsplit
}

# the bank registers' mean arrival at a corner: each bank clock pin's arrival plus the bank's own
# mean from its views' clock report
proc bank_register_mean {report clock corner} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {mean ([0-9.]+)} $text -> inside]} {
    error "no mean insertion in $report"
  }
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tmu_bank"} {
      lappend arrivals [clock_pin_arrival [get_pins [$inst getName]/$clock] $clock $corner]
    }
  }
  if {![llength $arrivals]} {
    error "no bank clock pin reached by $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
}

# a top tree's pad stages are added or taken off at its root until its registers' mean lies within
# half a stage of the target; a pad taken off hands its loads back to the stage before it, whose
# wire is then routed again
proc relevel_clock_pads {clock target corner cell spacing y_offset} {
  set block [ord::get_db_block]
  set changed {}
  set mux [$block findInst u_clock_reset.u_${clock}_clock_mux.u_cell]
  for {set round 0} {$round < 8} {incr round} {
    # the chain from the mux's own buffer, pad by pad; insert_buffer numbers the names it is given
    set root ""
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match ${clock}_clock_root* [[$iterm getInst] getName]]} {
        set root [$iterm getInst]
      }
    }
    if {$root eq ""} {
      error "no root buffer on the $clock mux"
    }
    set pads {}
    set stage $root
    while {1} {
      set next ""
      foreach iterm [[[$stage findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ${clock}_clock_pad_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend pads $next
      set stage $next
    }
    set mean [mean_clock_arrival ${clock}_clk $corner]
    puts [format "%s_clk register mean %.1f ps with %d pad stages, target %.1f ps at %s" $clock $mean \
      [llength $pads] $target $corner]
    if {$mean < $target - 12.0} {
      set box [$mux getBBox]
      set mux_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set mux_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set last [expr {[llength $pads] ? [lindex $pads end] : $root}]
      set loads {}
      foreach iterm [[[$last findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "bank_clock_trunk"} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set name ${clock}_clock_pad_[llength $pads]
      set x [expr {$mux_x + (([llength $pads] + 1) % 2) * $spacing}]
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x [expr {$mux_y - $y_offset}]] \
        -buffer_name $name -net_name ${name}_net
      lappend changed $name
    } elseif {$mean > $target + 12.0 && [llength $pads]} {
      set pad [lindex $pads end]
      set name [$pad getName]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      lappend changed $name
    } else {
      break
    }
  }
  return $changed
}


# the clock pins of the registers of a clock that lie on a port path: a data input port reaches
# them, or they reach an output port, through logic only; on the top of the mended RTL build this
# gave 1,416 on pkt_clk, where sign-off counted 1,415 port registers
proc port_register_pins {clock} {
  set cells [dict create]
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 \
      -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set pin [[[$end path] start_path] pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The registers on a clock's port paths are brought within window ps of their mean at each corner
# given, by delay buffers between the leaf buffers and gates that clock the early ones and their
# sinks; sign-off holds them to 5% of the period (50 ps on pkt_clk). A round gives one delay buffer
# to each leaf whose port registers' mean lies more than window - 5 ps before the latest port
# register at some corner, until at every corner the latest lies within window of the mean and the
# earliest too, or eight rounds have passed; a delay buffer adds less at FF than at SS, where the
# wires that make the late leaves late do not scale with the corner. The buffer goes below the leaf, not ahead of it: a net that an edit touches loses its
# extracted parasitics, and with the buffers ahead of the leaves the long nets above them lost
# theirs, which took the registers' mean 14.5 ps earlier instead of later in a trial on the final
# files of the mended RTL build. The tree builder's pkt_clk tree there clocked the pass-through flops
# at the south of the west column about 100 ps after those at its north end (the leaves there hang
# from the strip's tree 100 to 170 um away) and half the east column's output flops 60 ps before
# the other half; sign-off read 67.3 ps after the mean at SS. Returns the number of new buffers
proc level_port_registers {clock corners window cell prefix} {
  set block [ord::get_db_block]
  set pins [port_register_pins $clock]
  if {![llength $pins]} {
    error "no register on a port path of $clock"
  }
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set early [dict create]
    set level 1
    foreach corner $corners {
      set arrivals {}
      set groups [dict create]
      foreach pin $pins {
        set arrival [clock_pin_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        lappend arrivals $arrival
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $arrival
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      puts [format "%s port registers: %d, mean %.1f ps, earliest %.1f, latest %.1f at %s" $clock \
        [llength $arrivals] $mean $earliest $latest $corner]
      if {$latest - $mean > $window || $mean - $earliest > $window} {
        set level 0
      }
      dict for {name group} $groups {
        if {[tcl::mathop::+ {*}$group] / [llength $group] < $latest - $window + 5.0} {
          dict set early $name 1
        }
      }
    }
    if {$level} {
      break
    }
    set index 0
    foreach name [dict keys $early] {
      set net [sta::sta_to_db_net [get_nets $name]]
      set driver ""
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        continue
      }
      set buffer_name ${prefix}_${round}_$index
      insert_buffer -buffer_cell $cell -load_pins $sinks -location [instance_center $driver] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      incr added
      incr index
    }
    puts "$clock: $index leaves delayed in round $round"
    if {$index == 0} {
      break
    }
  }
  return $added
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
