# Routing helpers of the eco stages that change a routed database (flow/eco.tcl, flow/eco_wire.tcl).

# the wires of every net of a cell go, so that the detailed route routes them again
proc destroy_cell_wires {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# A kept wire cut on a gcell line that crosses its own pin stops the detailed route (DRT-1231),
# because the window on the cut's side takes in the pin while all its access points lie in the next
# window: such a net's wire goes and the net is routed again. Returns the number of nets.
proc destroy_wires_cut_on_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set cut 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # wire ends on a gcell line
    set ends {}
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set box [$shape getBox]
        set layer [[$shape getTechLayer] getName]
        if {[$box dx] > [$box dy]} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach x [list [$box xMin] [$box xMax]] {
            if {[dict exists $lines_x $x]} {
              lappend ends [list $layer $x $y]
            }
          }
        } else {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          foreach y [list [$box yMin] [$box yMax]] {
            if {[dict exists $lines_y $y]} {
              lappend ends [list $layer $x $y]
            }
          }
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    if {$ends eq ""} {
      continue
    }
    # those ends on the net's own pins
    set on_pin 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] origin_x origin_y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set orient [$inst getOrient]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] eq "NULL"} {
            continue
          }
          set x0 [$pin_box xMin]
          set x1 [$pin_box xMax]
          set y0 [$pin_box yMin]
          set y1 [$pin_box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          foreach end $ends {
            lassign $end layer x y
            if {$layer eq [[$pin_box getTechLayer] getName]
                && $x >= $origin_x + $x0 && $x <= $origin_x + $x1 && $y >= $origin_y + $y0 && $y <= $origin_y + $y1} {
              puts "eco: wire of [$net getName] cut on a gcell line over [$inst getName]/[[$iterm getMTerm] getName] ($layer $x $y)"
              set on_pin 1
            }
          }
        }
      }
    }
    if {$on_pin} {
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
  }
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $cut
}
