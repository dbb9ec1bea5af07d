source flow/lib/kit.tcl

proc read_libraries {corners masters {extra_libs {}}} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [kit_liberty $corner] [kit_macro_liberty $masters] \
      [string map [list CORNER $corner] $extra_libs]]
    foreach lib $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_layouts {masters {extra_lefs {}}} {
  foreach lef [concat [kit_cell_lefs] [kit_macro_lefs $masters] $extra_lefs] {
    read_lef $lef
  }
}

proc set_wire_estimates {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# a level's route settings may name a fanout limit for its repairs; it is the flow's own, and the
# constraints that sign-off reads do not carry it
proc apply_fanout_limit {} {
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}

proc load_stage {block stage} {
  read_db build/$block/$stage.odb
}

proc save_stage {block stage} {
  write_db build/$block/$stage.odb
}

proc instances_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $name
    }
  }
  return [lsort $found]
}

proc only_instance {master pattern} {
  set found [instances_of $master $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_halo {name margin} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set core [$block getCoreArea]
  set left [ord::dbu_to_microns [expr {max([$box xMin] - [microns $margin], [$core xMin])}]]
  set bottom [ord::dbu_to_microns [expr {max([$box yMin] - [microns $margin], [$core yMin])}]]
  set right [ord::dbu_to_microns [expr {min([$box xMax] + [microns $margin], [$core xMax])}]]
  set top [ord::dbu_to_microns [expr {min([$box yMax] + [microns $margin], [$core yMax])}]]
  create_blockage -region [list $left $bottom $right $top]
}

proc report_stage {block stage} {
  set report build/$block/reports/$stage
  file mkdir [file dirname $report]

  set summary [open $report.slack.rpt w]
  puts $summary [format "%-12s %10s %12s %8s" group wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    # a later search frees these path objects, so read the slack now
    set worst_slack [[lindex $worst 0] slack]
    set failing [find_timing_paths -path_group $group -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [$path slack]}]
    }
    puts $summary [format "%-12s %10.1f %12.1f %8d" $group \
      [expr {$worst_slack * 1e12}] [expr {$total * 1e12}] [llength $failing]]
  }
  close $summary
  puts [read_file $report.slack.rpt]

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report.paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $report.endpoints.rpt
  report_design_area > $report.area.rpt

  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match SDF* [$master getName]]} {
        incr flops
      }
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set handle [open $report.cells.rpt w]
  puts $handle [format "cells %d\nscan flops %d\ncell area %.1f\nmacro area %.1f\ncore area %.1f\nutilization %.1f%%" \
    $cells $flops $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [read_file $report.cells.rpt]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ports_matching {patterns} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [microns $left] [microns $bottom] [microns $right] [microns $top]
  return [odb::dbGroup_create $region $name]
}

proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc pin_keepouts {ports margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set arguments {}
  foreach port $ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] >= [$die yMax]} {
      lappend arguments -exclude top:[expr {$x - $margin}]-[expr {$x + $margin}]
    } elseif {[$box yMin] <= [$die yMin]} {
      lappend arguments -exclude bottom:[expr {$x - $margin}]-[expr {$x + $margin}]
    } elseif {[$box xMin] <= [$die xMin]} {
      lappend arguments -exclude left:[expr {$y - $margin}]-[expr {$y + $margin}]
    } else {
      lappend arguments -exclude right:[expr {$y - $margin}]-[expr {$y + $margin}]
    }
  }
  return $arguments
}

proc place_array {instances box} {
  set block [ord::get_db_block]
  set site_width [microns 0.054]
  set row_height [microns 0.27]
  lassign $box left bottom right top
  set x0 [expr {int(ceil([microns $left] / double($site_width))) * $site_width}]
  set y0 [expr {int(ceil([microns $bottom] / double($row_height))) * $row_height}]
  set x_limit [microns $right]
  set y_limit [microns $top]
  set row_orientation {}
  foreach row [$block getRows] {
    dict set row_orientation [[$row getBBox] yMin] [$row getOrient]
  }
  set x $x0
  set y $y0
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_limit} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    if {$y + $row_height > $y_limit} {
      error "[llength $instances] instances do not fit in $box"
    }
    $inst setOrient [dict get $row_orientation $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $site_width}]
  }
}

proc by_bit_index {instances} {
  set keyed {}
  foreach inst $instances {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "[$inst getName] has no bit index"
    }
    lappend keyed [list $index $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# macro inputs held constant take tie cells of their own beside the macro, one for each group of up
# to max_pins neighbouring pins, so that no constant net crosses the block: synthesis leaves one tie
# cell a value for the whole design, and at the top that one cell drove the write masks of six
# register files (184 and 128 pins), with an edge of 2,758.7 ps at SS on the high DMA FIFO's
proc tie_macro_inputs {max_pins} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set created 0
  foreach tie $ties {
    set master [$tie getMaster]
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    set by_macro [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        dict lappend by_macro [[$iterm getInst] getName] $iterm
      }
    }
    dict for {macro_name pins} $by_macro {
      set box [[$block findInst $macro_name] getBBox]
      set ranked [lsort -integer -index 0 [lmap iterm $pins {
        lassign [$iterm getAvgXY] found x y
        list $y $x $iterm
      }]]
      for {set first 0} {$first < [llength $ranked]} {incr first $max_pins} {
        set group [lrange $ranked $first [expr {$first + $max_pins - 1}]]
        set sum_x 0
        set sum_y 0
        foreach item $group {
          set sum_y [expr {$sum_y + [lindex $item 0]}]
          set sum_x [expr {$sum_x + [lindex $item 1]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        # beside the edge that holds the pins, outside the keep-out
        set outside [microns 1.5]
        if {abs($x - [$box xMin]) <= abs($x - [$box xMax])} {
          set x [expr {[$box xMin] - $outside - [$master getWidth]}]
        } else {
          set x [expr {[$box xMax] + $outside}]
        }
        set value [string tolower [[$output getMTerm] getName]]
        set name [string map {. _ \[ _ \] _ \\ {}} $macro_name]_tie_${value}_[expr {$first / $max_pins}]
        set cell [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm [[$output getMTerm] getName]] connect $tie_net
        foreach item $group {
          set iterm [lindex $item 2]
          $iterm disconnect
          $iterm connect $tie_net
        }
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
        incr created
      }
    }
    set left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "tie cells beside macro inputs: $created"
}
