source flow/tmu_bank/setup.tcl

# early views come from the placement with ideal clocks, clock views from the global route with
# the tree built, and final views from the routed bank
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set views [dict get {placed build/tmu_bank/early global_route build/tmu_bank/clock final build/tmu_bank} $stage]
file mkdir $views
load_stage tmu_bank $stage

# the timing view leaves out the neighbour's driver, which would add its delay to every arc
set ::bank_timing_view 1
if {$stage eq "final"} {
  read_spef build/tmu_bank/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
} elseif {$stage eq "global_route"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_wire_estimates
  estimate_parasitics -global_routing
} else {
  read_sdc $sdc_file
  set_wire_estimates
  estimate_parasitics -placement
}

# the shift-mode view (MODE=shift, with the shift constraints as BANK_SDC) is for the hand-off
# only: the top is built and judged on the functional views, and sign-off times both modes flat
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode eq "shift"} {
  if {$stage ne "final"} {
    error "abstract: a shift-mode view is written from the final bank only"
  }
  write_timing_model -library_name tmu_bank_shift_$corner -cell_name tmu_bank $views/tmu_bank_shift_$corner.lib
  exit
}
write_timing_model -library_name tmu_bank_$corner -cell_name tmu_bank $views/tmu_bank_$corner.lib

# insertion from the clock pin to the registers and rams, which the top's trunk allows for
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "abstract: no register clock arrival in the bank"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $views/tmu_bank_${corner}_clock.rpt w]
  puts $file [format "registers %d\nearliest %.1f\nmean %.1f\nlatest %.1f" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tmu_bank.lef
  # M6 holds only the supply straps, which the view gives as pins, so the top may route over the
  # bank on M6 between them; -bloat_occupied_layers had covered the whole layer
  # a signal wire on M6 would break that: the routed nets of a DEF are scanned for it
  write_def $views/tmu_bank_m6_check.def
  set file [open $views/tmu_bank_m6_check.def]
  set in_nets 0
  set wires_on_m6 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {\mM6\M} $line]} {
      incr wires_on_m6
    }
  }
  close $file
  file delete $views/tmu_bank_m6_check.def
  if {$wires_on_m6 > 0} {
    error "abstract: $wires_on_m6 signal wire segments of the bank lie on M6, which the top routes over"
  }
  set file [open $views/tmu_bank.lef]
  set text [read $file]
  close $file
  set cut [regsub {\n    LAYER M6 ;\n( +RECT [^\n]*\n)+} $text "\n" text]
  if {$cut != 1} {
    error "abstract: no M6 obstruction found in $views/tmu_bank.lef"
  }

  # every obstruction covers the whole outline, so that the views of the placed, routed and final
  # bank are one LEF and the top is built on the LEF it is signed off with; the occupied area had
  # reached 0.247 um from the lower edge after global route and 0.037 um once the rows were filled
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set obstructions_at [string first "\n  OBS\n" $text]
  if {$obstructions_at < 0} {
    error "abstract: no obstructions found in $views/tmu_bank.lef"
  }
  set obstructions [string range $text $obstructions_at end]
  regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $obstructions $outline obstructions
  set text [string range $text 0 [expr {$obstructions_at - 1}]]$obstructions
  set file [open $views/tmu_bank.lef w]
  puts -nonewline $file $text
  close $file
}
