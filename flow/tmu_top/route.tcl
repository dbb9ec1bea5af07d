set routing_layers {M2 M7}
set clock_layers {M4 M7}

# lower layers keep some room in reserve for detailed routing; with 0.45 to 0.10, FastRoute was still
# in its overflow rounds after an hour
set layer_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# the last few hundred overflows, around the reorder-buffer pins, are left to detailed routing
set allow_congestion 1
set congestion_iterations 5
set clear_nondefault_rules 1

# the incremental route after repair had not ended after 40 minutes on this congestion, so the top
# goes to detailed routing as globally routed, and its setup misses are left to an eco stage
set repair_after_global_route 0

# the first top route needed twelve passes of 5 to 36 minutes and still held 443 violations, so the
# top's route ends after four passes and is saved; the eco stage's route, which starts from those
# wires, takes it on for four passes more, and the final stages go on with what is left
set route_passes 4
