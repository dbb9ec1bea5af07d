source scripts/own_checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
load_flat $corner $mode

# scan_clk clocks every tree in shift mode, so its rows are split by the tree at each end
if {$mode eq "shift"} {
  set tree_of [test_clock_trees]
}

proc pin_tree {pin} {
  global tree_of
  set name [get_full_name $pin]
  if {![dict exists $tree_of $name]} {
    error "clock pin $name is on no test clock tree"
  }
  return [dict get $tree_of $name]
}

proc launch_tree {path} {
  set start [[[$path path] start_path] pin]
  if {[$start is_top_level_port]} {
    return port
  }
  set trees {}
  foreach clock_pin [edge_sources $start {"Reg Clk to Q" "Latch En to Q"}] {
    lappend trees [pin_tree $clock_pin]
  }
  set trees [lsort -unique $trees]
  if {[llength $trees] != 1} {
    error "start point [get_full_name $start] launches from [llength $trees] test clock trees"
  }
  return $trees
}

proc capture_tree {path} {
  if {[[$path pin] is_top_level_port]} {
    return port
  }
  set target [$path target_clk_path]
  if {$target eq "NULL" || $target eq ""} {
    error "end point [get_full_name [$path pin]] has no capture clock pin"
  }
  return [pin_tree [$target pin]]
}

# worst hold slack of every endpoint per launch and capture clock, ports and macro pins under their
# clocks, each endpoint binned once at its worst path
set clocks [clock_names]
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    set worst_of [dict create]
    foreach path $paths {
      set pin [get_full_name [$path pin]]
      set slack [$path slack]
      if {![dict exists $worst_of $pin] || $slack < [lindex [dict get $worst_of $pin] 0]} {
        dict set worst_of $pin [list $slack $path]
      }
    }
    if {![dict size $worst_of]} {
      lappend rows [list $corner $mode $launch $capture 0 - 0.0 0]
      continue
    }
    set slacks_of [dict create]
    foreach {pin worst} $worst_of {
      lassign $worst slack path
      set pair [list $launch $capture]
      if {$mode eq "shift"} {
        set pair [list $launch/[launch_tree $path] $capture/[capture_tree $path]]
      }
      dict lappend slacks_of $pair $slack
    }
    foreach pair [lsort [dict keys $slacks_of]] {
      set slacks [dict get $slacks_of $pair]
      set worst [lindex $slacks 0]
      set total 0.0
      set failing 0
      foreach slack $slacks {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      lappend rows [list $corner $mode {*}$pair [llength $slacks] [ps $worst] [ps $total] $failing]
    }
  }
}
write_rows $::env(RESULT) $rows
