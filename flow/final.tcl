set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
# a block with an eco stage is finished from it
load_stage $block_name [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "routed"}]

# filler placement leaves out the partial blockages that kept placement thin in front of the ram
# pins, and their empty sites split the rows' n-wells into pieces without a tap; the blockages
# have served once the cells are placed, so they go and the rows are filled again
set block [ord::get_db_block]
set partial 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr partial
  }
}
puts "partial blockages removed: $partial"
if {$partial > 0} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}

# the database and DEF are written ahead of extraction, which drops the routes' min-area patches
write_verilog build/$block_name/final.v
write_def build/$block_name/final.def
save_stage $block_name final

# one rc set serves every corner on this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/$block_name/final.spef

# the constraints follow the parasitics, so that the port budgets count from the register that
# sign-off counts them from (flow/eco.tcl)
read_spef build/$block_name/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage $block_name final
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$block_name/reports/final.electrical.rpt
report_clock_skew -setup > build/$block_name/reports/final.skew.rpt
report_clock_skew -hold >> build/$block_name/reports/final.skew.rpt
