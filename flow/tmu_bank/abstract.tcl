source flow/tmu_bank/setup.tcl
load_stage tmu_bank placed

# the timing view leaves out the neighbour's driver, which would add its delay to every arc
set ::bank_timing_view 1
read_sdc $sdc_file
set_wire_estimates
estimate_parasitics -placement

write_timing_model -library_name tmu_bank_$corner -cell_name tmu_bank build/tmu_bank/tmu_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/tmu_bank/tmu_bank.lef
}
