set routing_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.10
