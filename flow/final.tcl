set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
load_stage $block_name routed
set ::clock_tree_built 1
read_sdc $sdc_file

# the database and DEF are written ahead of extraction, which drops the routes' min-area patches
write_verilog build/$block_name/final.v
write_def build/$block_name/final.def
save_stage $block_name final

# one rc set serves every corner on this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$block_name/final.spef

read_spef build/$block_name/final.spef
report_stage $block_name final
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$block_name/reports/final.electrical.rpt
report_clock_skew -setup > build/$block_name/reports/final.skew.rpt
report_clock_skew -hold >> build/$block_name/reports/final.skew.rpt
