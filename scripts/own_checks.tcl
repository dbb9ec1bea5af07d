source flow/lib/kit.tcl

set check_inputs [expr {[info exists ::env(CHECK_INPUTS)] ? $::env(CHECK_INPUTS) : "build"}]
set check_constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
set check_macros {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46}

proc check_input {block file} {
  global check_inputs
  set path $check_inputs/$block/$file
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc bank_count {} {
  set handle [open rtl/tmu_pkg.sv]
  set text [read $handle]
  close $handle
  if {![regexp {NUM_BANKS\s*=\s*(\d+)} $text -> count]} {
    error "no NUM_BANKS in rtl/tmu_pkg.sv"
  }
  return $count
}

proc write_rows {path rows} {
  file mkdir [file dirname $path]
  set handle [open $path.new w]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  puts $handle end
  close $handle
  file rename -force $path.new $path
}

# flat design in sta

proc bank_instances {} {
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "tmu_bank"} {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort $found]
}

proc load_flat {corner mode} {
  global check_macros check_constraints
  set top_netlist [check_input tmu_top final.v]
  set bank_netlist [check_input tmu_bank final.v]
  set top_spef [check_input tmu_top final.spef]
  set bank_spef [check_input tmu_bank final.spef]
  set sdc [file join $check_constraints tmu_top.$mode.sdc]
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }

  foreach lib [concat [kit_liberty $corner] [kit_macro_liberty $check_macros]] {
    if {![file readable $lib]} {
      error "cannot read $lib"
    }
    read_liberty $lib
  }
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design tmu_top

  # every bank copy must link to the bank's netlist, never to a black box
  set banks [bank_instances]
  if {[llength $banks] != [bank_count]} {
    error "[llength $banks] tmu_bank instances in $top_netlist, expected [bank_count]"
  }
  foreach bank $banks {
    if {![get_property [get_cells $bank] is_hierarchical]} {
      error "$bank is a black box, not the netlist of tmu_bank"
    }
    if {![llength [get_cells -quiet $bank/*]]} {
      error "$bank holds no cells"
    }
  }

  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  check_annotation

  set ::clock_tree_built 1
  read_sdc $sdc
  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift
  # mode, with scan_en under case analysis, every register behind a gate would drop out of these
  # checks (sign-off times through the gates); scan_en is left free, and the shift constraints' own
  # false path keeps the D pins out
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  return $banks
}

# a driver without parasitics is allowed only where nothing loads it (dummy clock loads, open outputs)
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp {Found (\d+) partially unannotated} $report -> partial] && $partial > 0} {
    error "$partial drivers partially annotated by the SPEF files"
  }
  set loaded {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [[lindex $pins 0] net] : [get_nets -quiet $name]}]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loaded $name
        break
      }
    }
    if {[llength $loaded] >= 10} {
      break
    }
  }
  if {[llength $loaded]} {
    error "no parasitics for loaded drivers [join $loaded {, }]"
  }
}

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# worst and total negative slack of a set of paths in ps, a dash where there is no path
proc slack_summary {arguments} {
  set worst [find_timing_paths {*}$arguments -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    return {- 0.0 0}
  }
  set worst_slack [[lindex $worst 0] slack]
  foreach path $worst {
    set worst_slack [expr {min($worst_slack, [$path slack])}]
  }
  set failing [find_timing_paths {*}$arguments -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [$path slack]}]
  }
  return [list [ps $worst_slack] [ps $total] [llength $failing]]
}

# database census in openroad

# tap, fill or standard
proc cell_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match -nocase *TAP* $name]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [string match FILL* $name] || [string match DECAP* $name]} {
    return fill
  }
  return standard
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# cell counts and areas of one database, taps and fill left out of the standard cells
proc census {database} {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set totals [dict create cells 0 area 0.0 slvt_cells 0 slvt_area 0.0 hold_cells 0 hold_area 0.0 \
    macro_cells 0 macro_area 0.0 tap_area 0.0 bank_cells 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master getName] eq "tmu_bank"} {
      dict incr totals bank_cells
      continue
    }
    if {[$master isBlock]} {
      dict incr totals macro_cells
      dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
      continue
    }
    set kind [cell_kind $master]
    if {$kind eq "tap"} {
      dict set totals tap_area [expr {[dict get $totals tap_area] + $area}]
    }
    if {$kind ne "standard"} {
      continue
    }
    dict incr totals cells
    dict set totals area [expr {[dict get $totals area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr totals slvt_cells
      dict set totals slvt_area [expr {[dict get $totals slvt_area] + $area}]
    }
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      dict incr totals hold_cells
      dict set totals hold_area [expr {[dict get $totals hold_area] + $area}]
    }
  }
  set core [$block getCoreArea]
  dict set totals core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {[dict get $totals cells] == 0} {
    error "$database holds no standard cells"
  }
  return $totals
}

# test clock trees in shift mode

# test_mode selects scan_clk through these four cells into the functional trees
set test_clock_muxes {
  core u_clock_reset.u_core_clock_mux.u_cell
  hif u_clock_reset.u_hif_clock_mux.u_cell
  pkt u_clock_reset.u_pkt_clock_mux.u_cell
  apb u_clock_reset.u_apb_clock_mux.u_cell
}

proc edge_targets {pin roles} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        lappend found [$edge to_pin]
      }
    }
    $edges finish
  }
  return $found
}

proc edge_sources {pin roles} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        lappend found [$edge from_pin]
      }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

# outputs that carry a clock arriving at this input, through buffers, inverters and clock gates only
proc clock_passes {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return {}
  }
  if {[$cell is_buffer] || [$cell is_inverter]
      || ([string match ICG* [$cell name]] && [get_property $pin lib_pin_name] eq "CLK")} {
    return [edge_targets $pin combinational]
  }
  return {}
}

# all_registers leaves out the register files' wclk, which launches nothing, so macro clock pins are
# found by their check arcs
proc clock_sinks {} {
  global check_macros
  set sinks [all_registers -clock_pins]
  foreach master $check_macros {
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name == $master" *] \
        -filter "direction == input"] {
      if {[llength [edge_targets $pin {setup hold "Reg Clk to Q"}]]} {
        lappend sinks $pin
      }
    }
  }
  return [lsort -unique $sinks]
}

# tree of every pin that a test clock mux reaches, through the wires into the bank instances. A
# register or macro clock pin on no tree or on two stops the session, and so does a bank register off
# the core tree.
proc test_clock_trees {} {
  global test_clock_muxes
  set tree_of [dict create]
  set clash {}
  foreach {tree name} $test_clock_muxes {
    set mux [get_cells -quiet $name]
    if {[llength $mux] != 1} {
      error "no test clock mux $name"
    }
    set queue [get_pins -of_objects $mux -filter "direction == output"]
    if {[llength $queue] != 1} {
      error "test clock mux $name has [llength $queue] outputs"
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
      foreach load [edge_targets [lindex $queue $index] wire] {
        set load_name [get_full_name $load]
        if {[dict exists $tree_of $load_name]} {
          if {[dict get $tree_of $load_name] ne $tree} {
            lappend clash "$load_name ([dict get $tree_of $load_name] and $tree)"
          }
          continue
        }
        dict set tree_of $load_name $tree
        lappend queue {*}[clock_passes $load]
      }
    }
  }
  if {[llength $clash]} {
    error "[llength $clash] pins on two test clock trees: [join [lrange $clash 0 9] {, }]"
  }

  set banks [bank_instances]
  set missing {}
  set misplaced {}
  set counts [dict create]
  foreach sink [clock_sinks] {
    set sink_name [get_full_name $sink]
    if {![dict exists $tree_of $sink_name]} {
      lappend missing $sink_name
      continue
    }
    set tree [dict get $tree_of $sink_name]
    dict incr counts $tree
    if {$tree ne "core" && [lindex [split $sink_name /] 0] in $banks} {
      lappend misplaced "$sink_name ($tree)"
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] register clock pins on no test clock tree: [join [lrange $missing 0 9] {, }]"
  }
  if {[llength $misplaced]} {
    error "[llength $misplaced] bank register clock pins off the core tree: [join [lrange $misplaced 0 9] {, }]"
  }
  foreach {tree name} $test_clock_muxes {
    puts "test clock tree $tree: [expr {[dict exists $counts $tree] ? [dict get $counts $tree] : 0}] register and macro clock pins"
  }
  return $tree_of
}
