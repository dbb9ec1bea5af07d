read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
