source flow/lib/flow.tcl

set block $::env(BLOCK)
set stage $::env(STAGE)
set target build/checks/dev/$block
file mkdir $target

if {$block eq "tmu_bank"} {
  set macros {fakeram_256x128 fakeram7_256x34}
  read_libraries SS $macros
} else {
  set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
  read_libraries SS $macros [list build/tmu_bank/tmu_bank_SS.lib]
}

# clock tree on a copy of the placed database
if {$stage eq "cts"} {
  read_db build/$block/placed.odb
  read_sdc constraints/$block.func.sdc
  set_wire_estimates
  set_dont_use $kit_dont_use
  set_dont_touch [get_nets scan_en]
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -no_insertion_delay
  detailed_placement
  write_db $target/cts.odb
  exit
}

# hold repair against the port budgets placed at the mean arrival of the tree
read_db $target/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $kit_dont_use
estimate_parasitics -placement
report_worst_slack -min
# against the bank's timing view the top reads hold misses of over 1 ns at the bank inputs that flat timing
# does not show, so the top is left unrepaired
if {$::env(HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
estimate_parasitics -placement -spef_file $target/final.spef
report_worst_slack -min
report_worst_slack -max

write_db $target/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $target/final.v
