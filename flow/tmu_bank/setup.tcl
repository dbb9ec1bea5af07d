source flow/lib/flow.tcl

set block tmu_bank
set macros {fakeram_256x128 fakeram7_256x34}
set sdc_file $::env(BANK_SDC)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_libraries $corner $macros
