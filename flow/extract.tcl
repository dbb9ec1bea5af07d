# parasitics of the routed database for the eco stage, in a session of their own, since extraction
# drops the routes' min-area patches from the database it runs on; the database is not saved
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
load_stage $block_name routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$block_name/routed.spef
