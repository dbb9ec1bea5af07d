set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/flow/lib
set kit_threshold_voltages {L R SL}

proc kit_liberty {corner} {
  global kit_lib_dir kit_threshold_voltages
  set stamp [dict get {SS 220123 TT 220123 FF 220123} $corner]
  set files {}
  foreach vt $kit_threshold_voltages {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_$stamp.lib
  }
  return $files
}

proc kit_flop_liberty {corner} {
  global kit_lib_dir
  return $kit_lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
}

proc kit_macro_liberty {masters} {
  global kit_dir
  set files {}
  foreach master $masters {
    lappend files $kit_dir/lib/NLDM/$master.lib
  }
  return $files
}

proc kit_cell_lefs {} {
  global kit_dir kit_threshold_voltages
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $kit_threshold_voltages {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_macro_lefs {masters} {
  global kit_dir
  set files {}
  foreach master $masters {
    lappend files $kit_dir/lef/$master.lef
  }
  return $files
}

# cells kept out of synthesis and repair: DFFHQx4 has no scan twin
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
