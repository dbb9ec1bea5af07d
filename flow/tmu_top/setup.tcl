source flow/lib/flow.tcl

set block tmu_top
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
set sdc_file $::env(TOP_SDC)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_libraries $corner $macros [list build/tmu_bank/tmu_bank_$corner.lib]
