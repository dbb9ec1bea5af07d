source flow/tmu_top/setup.tcl
load_stage tmu_top final

# the hand-off timing view leaves out the neighbour's driver, one corner a session
set ::top_timing_view 1
read_spef build/tmu_top/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
file mkdir build/tmu_top/views
if {$corner eq "SS"} {
  write_sdc build/tmu_top/views/tmu_top.$mode.sdc
}
if {$mode eq "func"} {
  write_timing_model -library_name tmu_top_$corner -cell_name tmu_top build/tmu_top/views/tmu_top_$corner.lib
} else {
  write_timing_model -library_name tmu_top_${mode}_$corner -cell_name tmu_top \
    build/tmu_top/views/tmu_top_${mode}_$corner.lib
}
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/tmu_top/views/tmu_top.lef
}
