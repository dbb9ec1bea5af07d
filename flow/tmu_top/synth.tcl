source flow/lib/yosys.tcl

set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
set blocks [list build/tmu_bank/early/tmu_bank_SS.lib]
read_cells SS [concat [kit_macro_liberty $macros] $blocks]

# the bank is hardened: its rtl stays out, and its timing view is the cell that slang finds
read_slang -D SYNTHESIS --ignore-assertions --top tmu_top {*}$::env(RTL_FILES)
hierarchy -check -top tmu_top

synth -top tmu_top -flatten -noabc -nofsm -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top tmu_top -noabc -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of the registers they drive
yosys rename -wire

map_to_cells SS 1000

report_cells SS [concat [kit_macro_liberty $macros] $blocks] build/tmu_top/synth_stat.txt
write_verilog -noattr -noexpr -nohex -nodec build/tmu_top/synth.v
