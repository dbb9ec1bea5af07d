source flow/lib/yosys.tcl

set macros {fakeram_256x128 fakeram7_256x34}
read_cells SS [kit_macro_liberty $macros]

read_slang -D SYNTHESIS --ignore-assertions --top tmu_bank {*}$::env(RTL_FILES)
hierarchy -check -top tmu_bank

synth -top tmu_bank -flatten -noabc -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top tmu_bank -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of the registers they drive
yosys rename -wire

map_to_cells SS 1250

report_cells SS [kit_macro_liberty $macros] build/tmu_bank/synth_stat.txt
write_verilog -noattr -noexpr -nohex -nodec build/tmu_bank/synth.v
