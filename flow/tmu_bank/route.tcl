set routing_layers {M2 M6}
set clock_layers {M4 M6}

# a flat 0.10 left no overflow but crowded M2 to M4 so far that detailed routing had 21,000
# violations after one pass of 80 minutes, so the lower layers keep more room in reserve
set layer_adjustments {M2 0.35 M3 0.25 M4 0.20 M5 0.10 M6 0.10}
