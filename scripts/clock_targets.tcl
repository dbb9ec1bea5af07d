source scripts/own_checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
load_flat $corner $mode

# latest arrival of the active clock edge at every register and SRAM clock pin, once arrivals exist
sta::worst_slack_cmd max
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}

# SRAM write clocks launch nothing and are missing from the register clock pins
foreach macro $check_macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
}

set rows {}
foreach pin [dict values $clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set kind [expr {[[[$pin instance] cell] name] in $check_macros ? "sram" : "register"}]
  set edge [::clock_arrival::active_edge $vertex]

  # an SRAM clock has no active edge of its own when it launches nothing
  if {$edge eq "" && $kind eq "sram"} {
    set edge rise
  }
  if {$edge eq ""} {
    continue
  }
  set latest {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
  }
  if {![dict size $latest] && $kind eq "sram"} {
    error "SRAM clock pin [get_full_name $pin] reached by no clock"
  }
  dict for {clock time} $latest {
    lappend rows [list $clock $kind [get_full_name $pin] [ps $time]]
  }
}
if {![llength $rows]} {
  error "no register clock pin reached by a clock"
}
write_rows $::env(RESULT) $rows
