# parasitics of the routed database, or of the first eco round's result, for the eco stage, in a session of their own, since extraction
# drops the routes' min-area patches from the database it runs on; the database is not saved
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
# the routed database, or the first eco round's result for the second round
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "routed"}]
load_stage $block_name $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$block_name/$stage.spef
