source flow/lib/flow.tcl

set block tmu_bank
set macros {fakeram_256x128 fakeram7_256x34}
set sdc_file $::env(BANK_SDC)

# repair stages load the slow and fast corners together
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $corners}]
set corner [lindex $corners 0]
read_libraries $corners $macros
