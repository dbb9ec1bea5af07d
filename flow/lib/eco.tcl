# repairs of the eco stage (flow/eco.tcl, flow/eco_shift.tcl) that a level turns on in its eco
# settings (flow/BLOCK/eco_settings.tcl)

# Hold at the input ports with a margin of the level's own, for the clocks that it names. The top's
# session times the banks by their views, so the register nearest the mean clock arrival, from which
# the port budgets count, is chosen among the top's registers only, where sign-off, timing both
# levels flat, chooses among the banks' registers too; that differs only for a clock that reaches
# the banks' registers (core_clk, and scan_clk in shift mode). On the top of eco_congestion_trial,
# with the parasitics read first, the flow counted the shift-mode input budget from
# u_token.slots[5][0] at 382.7 ps at SS and sign-off from a register at 355.5 ps, so the hdr_data
# inputs into the header FIFO RAM read +11.0 ps here and -16.2 ps in sign-off (and -46.6 ps in the
# own flat timing check, which counts from a bank register at 325.1 ps). Only the paths that
# start at a port clocked by a named clock are repaired with the margin: the paths from registers,
# latches, macros and the other clocks' ports are set false for hold for this one repair, which is
# the last timing step of its session. With every clock's ports in it, the functional repair of
# that trial found 705 endpoints (the pass-through inputs on pkt_clk among them) and put 1,410
# buffers into the west column, where 276 of them could not be placed (DPL-0036)
proc repair_port_hold {} {
  if {![info exists ::eco_port_hold_margin]} {
    return
  }
  set named {}
  set others {}
  foreach clock [all_clocks] {
    if {[get_full_name $clock] in $::eco_port_hold_clocks} {
      lappend named [get_full_name $clock]
    } else {
      lappend others $clock
    }
  }
  if {![llength $named]} {
    return
  }
  set launchers [all_registers]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend launchers [get_cells [$inst getName]]
    }
  }
  set_false_path -hold -from $launchers
  if {[llength $others]} {
    set_false_path -hold -from $others
  }
  puts "eco: hold from the input ports of $named with a margin of $::eco_port_hold_margin ps"
  repair_timing -hold -hold_margin $::eco_port_hold_margin
}

# A strong buffer beside the driver of each net whose pins read a slew over the limit given (ps), or
# the strong buffer in place of a driver that is a buffer:
# the session's design-wide slew limit is lowered to it for one report, whose violators name the
# nets, and set back to the kit's 320 ps. Returns the number of nets buffered
proc buffer_slow_drivers {limit cell prefix} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  set report build/$::block_name/reports/${prefix}_slew.rpt
  report_check_types -max_slew -violators > $report
  set_max_transition 320 [current_design]
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port of the level
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # a tie cell's net holds a constant; a macro's output is the macro's
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
        || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set nets [$net getName] [$driver getInst]
  }
  set index 0
  set stronger [[ord::get_db] findMaster $cell]
  dict for {name inst} $nets {
    # a buffer that drives such a net is swapped for the strong one in its place
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)} $master -> drive]} {
      # a buffer as strong as the one given or stronger is left to the slew repair
      regexp {^BUFx(\d+)} $cell -> strong
      if {$drive >= $strong} {
        continue
      }
      $inst swapMaster $stronger
      puts "eco: net $name: its driver [$inst getName] goes from $master to $cell"
      incr index
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -net $name -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
    puts "eco: net $name gets $cell ${prefix}_$index beside its driver [$inst getName] ([[$inst getMaster] getName])"
    incr index
  }
  return $index
}

# Hold from the outputs of the level's hardened blocks with a margin of the level's own: the top's
# session times a bank by its timing view, and flat timing of both levels reads some of those paths
# worse (on the final files of the mended RTL build, 17.4 ps worse from bank 1's rsp_data[62] into
# the collect unit's buffer: -3.5 ps at FF flat, +13.9 ps here). Each endpoint that a block output
# reaches with less hold slack than the margin, and that has setup slack to spare, gets the level's
# delay cell at its input
proc repair_block_output_hold {} {
  if {![info exists ::eco_block_hold_margin]} {
    return
  }
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::eco_block_hold_masters} {
      lappend blocks [get_cells [$inst getName]]
    }
  }
  if {![llength $blocks]} {
    error "eco: no instance of $::eco_block_hold_masters"
  }
  set ends [dict create]
  foreach end [find_timing_paths -from $blocks -path_delay min -slack_max $::eco_block_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set ends [get_full_name $pin] [expr {[$end slack] * 1e12}]
  }
  set index 0
  set short 0
  dict for {name slack} $ends {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $::eco_block_hold_setup_reserve} {
      incr short
      puts [format "eco: block output hold at %s: %.1f ps, setup slack %s ps too small for a delay cell" $name $slack $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    insert_buffer -buffer_cell $::eco_block_hold_cell -load_pins $pin -location [instance_center $inst] \
      -buffer_name block_hold_$index -net_name block_hold_${index}_net
    incr index
  }
  puts "eco: block output hold under $::eco_block_hold_margin ps: $index endpoints given a delay cell, $short left"
}
