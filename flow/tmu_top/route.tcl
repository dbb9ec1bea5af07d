set routing_layers {M2 M7}
set clock_layers {M4 M7}

# lower layers keep some room in reserve for detailed routing; with 0.45 to 0.10, FastRoute was still
# in its overflow rounds after an hour
set layer_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# the last few hundred overflows, around the reorder-buffer pins, are left to detailed routing
set allow_congestion 1
set congestion_iterations 5
set clear_nondefault_rules 1

# repair on the global route's parasitics (setup, slew, capacitance and hold); on the earlier
# floorplan its incremental route had not ended after 40 minutes in the west edge's congestion
set repair_after_global_route 1

# the route ends after eight passes and is saved, and the eco stage's route takes on what is left;
# the first top route, on a congested floorplan, needed twelve passes of 5 to 36 minutes
set route_passes 8

# legalization can find no free site within its default reach at the south end of the west
# column, the 4.3 um of rows between the core edge and the first bank, where the pass-through's
# first stage, its input buffers and their hold buffers meet (19 cells after the global route's
# hold repair of the mended RTL's second build); it then runs again with a reach of 2000 by 700 um,
# as the scan stitch's legalization does
if {[info commands ::detailed_placement_in_reach] eq ""} {
  rename ::detailed_placement ::detailed_placement_in_reach
  proc ::detailed_placement {args} {
    if {[catch {detailed_placement_in_reach {*}$args} message]} {
      puts "legalization within the default reach failed ($message), run again with a reach of 2000 by 700 um"
      detailed_placement_in_reach -max_displacement {2000 700}
    }
  }
}
