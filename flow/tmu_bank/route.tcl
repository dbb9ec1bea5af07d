set routing_layers {M2 M6}
set clock_layers {M4 M6}
