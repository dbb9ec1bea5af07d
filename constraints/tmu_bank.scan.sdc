# scan ports against scan_clk; the chain ends are registers on both sides of the bank edge
set scan_port_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_port_outside -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_port_outside -min 60 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_port_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_port_outside -min -40 [get_ports {scan_out[*]}]
