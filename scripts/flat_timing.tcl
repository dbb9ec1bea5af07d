source scripts/own_checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
load_flat $corner $mode

# worst and total slack per capture clock
set rows {}
foreach clock [clock_names] {
  foreach {check side} {setup max hold min} {
    lassign [slack_summary [list -path_group $clock -path_delay $side]] worst total failing
    lappend rows [list $corner $mode $clock $check $worst $total $failing]
  }
}

# every path group together, so paths moved into a group of their own are not missed
foreach {check side} {setup max hold min} {
  lassign [slack_summary [list -path_delay $side]] worst total failing
  lappend rows [list $corner $mode all $check $worst $total $failing]
}
write_rows $::env(RESULT) $rows
