source flow/lib/kit.tcl

proc read_libraries {corner masters {extra_libs {}}} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  foreach lib [concat [kit_liberty $corner] [kit_macro_liberty $masters] $extra_libs] {
    read_liberty $lib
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

  report_worst_slack -max > $report.wns.rpt
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack [sta::worst_slack_cmd max]
    puts "clock $name"
  }
  report_tns > $report.tns.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report.paths.rpt
  report_clock_min_period > $report.period.rpt
  report_design_area > $report.area.rpt
}
