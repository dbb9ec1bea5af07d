set block_name $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db build/$block_name/$stage.odb

# a placement picture shows cells only, a routed one every layer
set hidden [expr {$stage eq "placed" ? {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} : {}}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options [file normalize build/$block_name/$stage.png]
