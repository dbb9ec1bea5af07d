source flow/lib/flow.tcl

set block tmu_top
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
set sdc_file $::env(TOP_SDC)

# repair stages load the slow and fast corners together
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $corners}]
set corner [lindex $corners 0]

# the bank's views from its routed database, or from its placement for an early top
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/tmu_bank"}]
read_libraries $corners $macros [list $bank_views/tmu_bank_CORNER.lib]
