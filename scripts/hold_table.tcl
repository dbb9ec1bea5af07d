source scripts/own_checks.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
load_flat $corner $mode

# worst and total hold slack per launch and capture clock
set clocks [clock_names]
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    set paths [list -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min]
    lassign [slack_summary $paths] worst total failing
    lappend rows [list $corner $mode $launch $capture $worst $total $failing]
  }
}
write_rows $::env(RESULT) $rows
