source scripts/own_checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
load_flat $corner $mode

# latest arrival of the active clock edge at every register and SRAM clock pin, once arrivals exist
sta::worst_slack_cmd max
set rows {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set kind [expr {[[[$pin instance] cell] name] in $check_macros ? "sram" : "register"}]
  set latest {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
  }
  dict for {clock time} $latest {
    lappend rows [list $clock $kind [get_full_name $pin] [ps $time]]
  }
}
if {![llength $rows]} {
  error "no register clock pin reached by a clock"
}
write_rows $::env(RESULT) $rows
