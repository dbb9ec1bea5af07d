set block_name $::env(BLOCK)
read_db build/$block_name/placed.odb

set hidden {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 500 {*}$options [file normalize build/$block_name/placed.png]
