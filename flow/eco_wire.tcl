# Repeaters along the long wires that the eco's last route left over the slew limit, on the routed
# database of the eco stage and the parasitics extracted from it (flow/extract.tcl).
#
# The eco rounds' slew repair times a net on its extracted parasitics, which say how slow the net is
# but not where its wire runs, and buffers such a net at its driver: on the top of the third whole
# build (bd83fb2), the first round put the BUFx4f wire16190 and the second the BUFx4f wire16736
# beside the driver of the same two-pin pass-through net, so that each time one weak buffer drove
# the whole 136 um to the BUFx16f wire11017 at (90.8, 157.8) um, whose input then read 335.8 ps at
# SS against the limit of 320 (the same pin, net and figures within 3 ps in eco_fix_trial). Here a
# load pin over its slew limit gets a strong buffer halfway between its net's driver
# and itself, which halves the wire that each buffer drives; only the new buffer and the wires of
# its two nets change, and those nets are routed again.
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
source flow/$block_name/route.tcl
source flow/lib/eco_route.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco_wire"}]
load_stage $block_name $eco_from
# the parasitics before the constraints, as in the eco rounds (flow/eco.tcl)
foreach corner $corners {
  read_spef -corner $corner build/$block_name/$eco_from.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_estimates
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set congestion {}
if {[info exists allow_congestion] && $allow_congestion} {
  set congestion [list -allow_congestion -congestion_iterations \
    [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]]
}

# a level's eco settings name the strong buffer (eco_driver_buffer). A load pin over its own limit
# gets a repeater; the pins under it are left as they are, since the wires of other nets do not
# change here. A design-wide limit is not set: the SRAM models' pins carry no slew limit, and with
# 288 ps set on the design a trial on the top of the third whole build listed 344 pins, among them
# the 64 write-mask inputs of the high DMA FIFO register file at 2,758.7 ps (a constant net)
source flow/$block_name/eco_settings.tcl
set block [ord::get_db_block]

set report build/$block_name/reports/${eco_to}_slew.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set text [read $file]
close $file
set loads {}
set seen [dict create]
set unread 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    # a pin is listed once per corner; the first, slowest, counts
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend loads [list $name $slew]
    }
  } elseif {[string match *VIOLATED* $line]} {
    incr unread
  }
}
if {$unread > 0} {
  error "eco_wire: $unread lines of $report not read"
}

# the violations that the eco's last route left; their nets are routed again here with the rest
set eco_drc build/$block_name/reports/${eco_from}_drc.rpt
if {![file exists $eco_drc]} {
  error "eco_wire: no route report $eco_drc"
}
set file [open $eco_drc]
set text [read $file]
close $file
set left [regexp -all {violation type:} $text]
set left_nets [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
puts "eco_wire: $left violations left by the eco's route on [llength $left_nets] nets"

if {[llength $loads] == 0 && $left == 0} {
  puts "eco_wire: no load pin over its slew limit and no route violation; the database is saved unchanged"
  save_stage $block_name $eco_to
  exit
}
remove_fillers
global_route -start_incremental {*}$congestion

# the eco's second round on the mended RTL build ended its 16 passes at 193 violations, all at the
# east edge (x 260 to 300 um, y 160 to 200 um) among the pkt_clk delay buffers and output flops, with
# no slew repair to do here; their nets' wires are taken off and the route runs on
foreach name $left_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}

set index 0
set master [[ord::get_db] findMaster $eco_driver_buffer]
set new {}
foreach item $loads {
  lassign $item name slew
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    puts "eco_wire: $name at $slew ps is not a cell input, left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    puts "eco_wire: $name at $slew ps has no cell driver, left"
    continue
  }
  # one repeater a net: on the bank's 18-pin net from place3954, a repeater for each slow pin in
  # turn had strung ten buffers one behind the other
  if {[lsearch -exact $new [[$driver getInst] getName]] >= 0} {
    puts "eco_wire: $name at $slew ps is behind the repeater [[$driver getInst] getName] already"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  set x [ord::dbu_to_microns [expr {($dx + $lx) / 2}]]
  set y [ord::dbu_to_microns [expr {($dy + $ly) / 2}]]
  set length [expr {[ord::dbu_to_microns [expr {abs($dx - $lx) + abs($dy - $ly)}]]}]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  insert_buffer -net [$net getName] -buffer_cell $eco_driver_buffer -location [list $x $y] \
    -buffer_name ${eco_to}_$index -net_name ${eco_to}_${index}_net
  # the buffer's name is the one cell name that was not there before
  set buffer ""
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      set buffer [$inst getName]
    }
  }
  if {$buffer eq ""} {
    error "eco_wire: no buffer inserted on [$net getName]"
  }
  puts [format "eco_wire: %s at %.1f ps, %.1f um from its driver %s: %s at (%.1f, %.1f)" \
    $name $slew $length [[$driver getInst] getName] $buffer $x $y]
  lappend new $buffer
  incr index
}
puts "eco_wire: repeaters $index"

if {$index > 0} {
  # only the new buffers move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set wanted [dict create]
  foreach name $new {
    dict set wanted $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $new {
    set inst [$block findInst $name]
    lassign [dict get $wanted $name] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "eco_wire: %s legalized %.1f um from where it was put" $name \
      [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    destroy_cell_wires $inst
  }
  global_connect
  puts "eco_wire: [destroy_wires_cut_on_pins] nets whose wires were cut on a gcell line over their own pins routed again"
}
global_route -end_incremental {*}$congestion
if {$index > 0 || $left > 0} {
  detailed_route -output_drc build/$block_name/reports/${eco_to}_drc.rpt \
    -droute_end_iter [expr {[info exists eco_route_passes] ? $eco_route_passes : 16}] -verbose 1
}

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
if {$index > 0 || $left > 0} {
  check_antennas -report_file build/$block_name/reports/${eco_to}_antennas.rpt
}
save_stage $block_name $eco_to
