set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/scan.tcl
load_stage $block_name placed
read_sdc $sdc_file
set_wire_estimates
set_dont_use $kit_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir build/$block_name/reports

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set port [[ord::get_db_block] findBTerm $name]
  return [center_of [[lindex [$port getBPins] 0] getBBox]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# walk back through buffers and clock gates to a root named in scan_clock_roots
proc clock_domain {flop} {
  global scan_clock_roots
  set net [[$flop findITerm CLK] getNet]
  while {true} {
    set iterm [driver_of $net]
    if {$iterm eq "" && [llength [$net getBTerms]] == 0} {
      error "[$flop getName] has an undriven clock"
    } elseif {$iterm eq ""} {
      set name [[lindex [$net getBTerms] 0] getName]
    } else {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        continue
      }
      if {[is_buffer $inst]} {
        set net [[input_of $inst] getNet]
        continue
      }
      set name [$inst getName]
    }
    if {![dict exists $scan_clock_roots $name]} {
      error "[$flop getName] is clocked from $name, which is no clock root"
    }
    return [dict get $scan_clock_roots $name]
  }
}

# greedy nearest neighbour over a grid of bins, starting from a point
proc nearest_neighbour_order {flops start} {
  set count [llength $flops]
  set points {}
  foreach flop $flops {
    lappend points [list $flop {*}[center_of [$flop getBBox]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
  set bin [expr {max(1, int(sqrt(double($width) * $height / $count) * 2))}]
  set columns [expr {$width / $bin + 1}]
  set rows [expr {$height / $bin + 1}]
  array set bins {}
  foreach point $points {
    lassign $point flop x y
    lappend bins([expr {($x - $left) / $bin}],[expr {($y - $bottom) / $bin}]) $point
  }

  set order {}
  lassign $start x y
  for {set step 0} {$step < $count} {incr step} {
    set column [expr {min(max(($x - $left) / $bin, 0), $columns - 1)}]
    set row [expr {min(max(($y - $bottom) / $bin, 0), $rows - 1)}]
    set best ""
    for {set ring 0} {$ring <= $columns + $rows} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        if {$i < 0 || $i >= $columns} {
          continue
        }
        if {abs($i - $column) == $ring} {
          set js {}
          for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
            lappend js $j
          }
        } else {
          set js [list [expr {$row - $ring}] [expr {$row + $ring}]]
        }
        foreach j $js {
          if {![info exists bins($i,$j)]} {
            continue
          }
          foreach point $bins($i,$j) {
            set length [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$best eq "" || $length < $best_length} {
              set best $point
              set best_length $length
              set best_bin $i,$j
            }
          }
        }
      }
      if {$best ne "" && $best_length <= $ring * $bin} {
        break
      }
    }
    set bins($best_bin) [lsearch -all -inline -not -exact $bins($best_bin) $best]
    lassign $best flop x y
    lappend order $flop
  }
  return $order
}

proc placement_failures {report} {
  file delete $report
  if {![catch {check_placement -report_file_name $report}]} {
    return {}
  }
  set handle [open $report]
  set matches [regexp -all -inline {"name": "([^"]+)"} [read $handle]]
  close $handle
  set names [lsort -unique [lmap {match name} $matches {set name}]]
  if {[llength $names] == 0} {
    error "check_placement failed without naming a cell"
  }
  return $names
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# endcaps from the floorplan already fail the row check (DPL-0004), so only new failures count
set failures_before [placement_failures build/$block_name/reports/placed.placement.json]

# scan flops by clock domain
set flops_by_domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_domain [clock_domain $inst] $inst
  }
}
dict for {domain flops} $flops_by_domain {
  puts "scan: domain $domain has [llength $flops] flops"
}

# a macro chain reaches its top ports through buffers at most
proc port_ahead {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return ""
    }
    set iterm [[[lindex $loads 0] getInst] findITerm Y]
    set net [$iterm getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc port_behind {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# chains through macros
set macro_chains {}
if {[info exists scan_macro_reports]} {
  dict for {master report} $scan_macro_reports {
    set lengths {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)} $line -> chain length inverting domains]} {
        dict set lengths $chain [list $length $inverting $domains]
      }
    }
    close $handle

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set name [string map {\\ ""} [$inst getName]]
      dict for {chain figures} $lengths {
        set output [port_ahead [$inst findITerm scan_out\[$chain\]]]
        set input [port_behind [$inst findITerm scan_in\[$chain\]]]
        if {![regexp {^scan_out\[(\d+)\]$} $output -> index] || $input ne "scan_in\[$index\]"} {
          error "$name chain $chain runs from '$input' to '$output'"
        }
        dict set macro_chains $index [list $name $chain {*}$figures]
      }
    }
  }
}

# own chains take the scan ports that no macro uses
set own_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] && ![dict exists $macro_chains $index]} {
    lappend own_ports $index
  }
}
set own_ports [lsort -integer $own_ports]
if {[llength $own_ports] != [llength $scan_chain_domains]} {
  error "[llength $own_ports] free scan ports for [llength $scan_chain_domains] chains"
}
set chain_domains {}
foreach index $own_ports domains $scan_chain_domains {
  dict set chain_domains $index $domains
}
foreach domain [dict keys $flops_by_domain] {
  if {$domain ni [concat {*}$scan_chain_domains]} {
    error "no chain takes domain $domain"
  }
}

# split each domain across its chains along its longer side, chains taken in port order
set segments {}
dict for {domain flops} $flops_by_domain {
  set chains {}
  dict for {index domains} $chain_domains {
    if {$domain in $domains} {
      lappend chains $index
    }
  }
  set xs [lmap flop $flops {[$flop getBBox] xMin}]
  set ys [lmap flop $flops {[$flop getBBox] yMin}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap flop $flops {list [lindex [center_of [$flop getBBox]] $axis] $flop}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set keyed [lmap index $chains {list [lindex [port_location scan_in\[$index\]] $axis] $index}]
  set chains [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set total [llength $sorted]
  set start 0
  set part 0
  foreach index $chains {
    incr part
    set end [expr {$part * $total / [llength $chains]}]
    dict set segments $index $domain [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
}

# order, stitch and close each chain
set lockups {}
set wire_length {}
set segment_rows {}
dict for {index domains} $chain_domains {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    [$block findBTerm scan_in\[$index\]] connect $net
  }
  set location [port_location scan_in\[$index\]]
  set previous ""
  foreach domain $domains {
    set order [nearest_neighbour_order [dict get $segments $index $domain] $location]

    # a segment never ends on a synchronizer's first stage, which would then drive a port or latch
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $index: domain $domain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # the latch opens on the low phase of the launching tree, so the next tree may clock up to half a period late
    if {$previous ne ""} {
      set lockup_name scan_lockup_${index}_$domain
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] $lockup_name]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block ${lockup_name}_q]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}[center_of [$previous getBBox]]
      $lockup setPlacementStatus PLACED
      lappend lockups $lockup_name
    }

    foreach flop $order {
      connect_input $flop SI $net
      set net [[$flop findITerm QN] getNet]
      set next [center_of [$flop getBBox]]
      dict incr wire_length $index [distance $location $next]
      set location $next
    }
    set previous [lindex $order end]
    lappend segment_rows [list $index $domain [llength $order] \
      [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [$previous getName]]]
  }
  dict incr wire_length $index [distance $location [port_location scan_out\[$index\]]]

  # scan_out is tied low in RTL, so rewire the buffer next to the tie or give the port one
  set port [$block findBTerm scan_out\[$index\]]
  set port_net [$port getNet]
  set iterm [driver_of $port_net]
  set tie_net $port_net
  set buffer ""
  while {$iterm ne "" && [is_buffer [$iterm getInst]]} {
    set buffer [$iterm getInst]
    set tie_net [[input_of $buffer] getNet]
    set iterm [driver_of $tie_net]
  }
  if {$iterm eq "" || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not tied off"
  }
  if {$buffer ne ""} {
    connect_input $buffer [[[input_of $buffer] getMTerm] getName] $net
  } else {
    # a buffer of its own keeps the port load off the last flop's functional net
    $port disconnect
    if {[$tie_net getName] eq [$port getName]} {
      $tie_net rename scan_out_tie
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out\[$index\]]
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
}

# scan enable tree and the new chain wires
# scan_en is a case-analysis constant in the functional constraints, which hides its load from repair
unset_dont_touch [get_nets scan_en]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
# long-wire buffers of the top can land over a bank, far from any row
detailed_placement -max_displacement {2000 700}
set failures_after [placement_failures build/$block_name/reports/stitched.placement.json]
set new_failures {}
foreach name $failures_after {
  if {$name ni $failures_before} {
    lappend new_failures $name
  }
}
puts "scan: check_placement fails [llength $failures_before] cells before stitching and [llength $failures_after] after"
if {[llength $new_failures] > 0} {
  error "stitching left [llength $new_failures] cells illegal: [lrange $new_failures 0 9]"
}
estimate_parasitics -placement

# walk every chain back from its port to count what it shifts through
proc walk_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set flops 0
  set inversions 0
  set domains {}
  set visited {}
  set segment_end true
  while {true} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
      break
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      error "chain $index stops at undriven net [$net getName]"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $visited [$inst getName]]} {
      error "chain $index loops at [$inst getName]"
    }
    dict set visited [$inst getName] 1
    if {[string match SDFH* $master]} {
      if {$segment_end && [string match *first_stage* [$inst getName]]} {
        error "chain $index has a segment ending on [$inst getName]"
      }
      set segment_end false
      incr flops
      incr inversions
      set domain [clock_domain $inst]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master]} {
      set segment_end true
      set net [[$inst findITerm D] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[input_of $inst] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[input_of $inst] getNet]
    } else {
      error "chain $index passes [$inst getName] ($master)"
    }
  }
  return [list $flops [expr {$inversions % 2}] [lreverse $domains]]
}

set report_file build/$block_name/reports/scan_chains.rpt
set report [open $report_file w]
puts $report [format "%-6s %7s %9s %-12s %8s  %s" chain length inverting domains wire_um through]
set chained 0
foreach port [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  if {![regexp {^scan_out\[(\d+)\]$} $port -> index]} {
    continue
  }
  if {[dict exists $macro_chains $index]} {
    lassign [dict get $macro_chains $index] inst chain length inverting domains
    puts $report [format "%-6d %7d %9d %-12s %8s  %s" $index $length $inverting $domains - $inst/scan_out\[$chain\]]
    continue
  }
  lassign [walk_chain $index] length inverting domains
  set expected 0
  foreach domain [dict get $chain_domains $index] {
    incr expected [llength [dict get $segments $index $domain]]
  }
  if {$length != $expected} {
    error "chain $index shifts through $length flops, $expected were stitched"
  }
  incr chained $length
  set microns [expr {round([ord::dbu_to_microns [dict get $wire_length $index]])}]
  puts $report [format "%-6d %7d %9d %-12s %8d  %s" $index $length $inverting [join $domains ,] $microns -]
}
puts $report ""
puts $report [format "%-8s %5s %-6s %6s  %s" segment chain domain flops "first and last flop"]
foreach row $segment_rows {
  lassign $row index domain count first last
  puts $report [format "%-8s %5d %-6s %6d  %s %s" segment $index $domain $count $first $last]
}
puts $report ""
puts $report "lockup latches [llength $lockups] [join $lockups]"
close $report
puts [read_file $report_file]

set flop_count [llength [concat {*}[dict values $flops_by_domain]]]
if {$chained != $flop_count} {
  error "$chained of $flop_count scan flops are on a chain"
}
foreach flop [concat {*}[dict values $flops_by_domain]] {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    error "[$flop getName] still shifts its own output"
  }
}

save_stage $block_name stitched
