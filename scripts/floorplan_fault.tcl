# turns the first SRAM of a placed database by 90 degrees, a floorplan the check must refuse
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "turned [$inst getName] to R90"
    break
  }
}
write_db $::env(BAD_DB)
