yosys -import
source flow/lib/kit.tcl

proc read_cells {corner macro_libs} {
  foreach lib [concat [kit_liberty $corner] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

proc dont_use_arguments {} {
  global kit_dont_use
  set arguments {}
  foreach pattern $kit_dont_use {
    lappend arguments -dont_use $pattern
  }
  return $arguments
}

proc map_to_cells {corner period_ps} {
  set flop_lib [kit_flop_liberty $corner]
  dfflibmap -liberty $flop_lib {*}[dont_use_arguments]
  opt

  setundef -zero

  set lib_arguments {}
  foreach lib [kit_liberty $corner] {
    lappend lib_arguments -liberty $lib
  }
  set constraint_file build/flow/abc.constr
  set handle [open $constraint_file w]
  puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $handle "set_load 3.898"
  close $handle
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_arguments \
    {*}[dont_use_arguments] -constr $constraint_file -D $period_ps

  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
  opt_clean -purge
}

proc report_cells {corner macro_libs report} {
  set lib_arguments {}
  foreach lib [concat [kit_liberty $corner] $macro_libs] {
    lappend lib_arguments -liberty $lib
  }
  tee -o $report stat {*}$lib_arguments
  check -assert -mapped
}
