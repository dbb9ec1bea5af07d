set routing_layers {M2 M7}
set clock_layers {M4 M7}

# detailed routing slows where M2 is crowded, so the lower layers keep more room in reserve
set layer_adjustments {M2 0.45 M3 0.30 M4 0.20 M5 0.10 M6 0.10 M7 0.10}
