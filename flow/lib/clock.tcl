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
# it stays, because moving it up the tree only lengthened its wire in a trial at the top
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
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      estimate_parasitics -placement
    }
  }
}
