# the top's eco settings (flow/eco.tcl): its slew repair takes BUFx4f or stronger. Its long strip
# nets (90 to 230 um) got BUFx2 repeaters that the repair timed with no wire and the route then
# loaded with up to 105.6 fF (1.355 ns at SS); with BUFx2 and BUFx3 barred, a trial of the repair on
# the previous top's final files chose BUFx4f for all 40 of its new buffers
set eco_repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}

# a flop of a clock leaf over this slew at SS gets a tree buffer beside it (flow/eco.tcl): the top's
# five slow leaves read 1 to 3 ps above their TT figure at SS, against sign-off's 60 ps at TT
set eco_clock_leaf_slew 57.0

# slew repair leaves 20% of each output's capacitance limit for the route that follows: in the
# release build the last eco route took 12 outputs 1 to 6 fF over their 23.04 fF limit, on nets
# into the banks' req_data pins of 62 to 101 um between their pins (req_data[382]: 28.8 fF)
set eco_cap_margin 20

# a net whose pins read over 256 ps (80% of the kit's 320 ps) after the slew repair gets a strong
# buffer beside its driver (flow/lib/eco.tcl): the nets into the banks' req_data pins that the
# repair left
set eco_driver_slew 256.0
set eco_driver_buffer BUFx6f_ASAP7_75t_R

# hold from the input ports of the clocks that reach the banks' registers with 65 ps of margin
# (flow/lib/eco.tcl): on the final top of eco_congestion_trial in shift mode at SS, the top's own
# session counts the port budgets from a register at 382.7 ps, sign-off from one at 355.5 ps, and
# the own flat timing check (scripts/flat_timing), which times every bank register flat, from a
# bank register at 325.1 ps, 57.6 ps before the top's; the hdr_data inputs into the header FIFO RAM
# read +11.0 ps here, -16.2 ps in sign-off and -46.6 ps in the flat check
set eco_port_hold_margin 65
set eco_port_hold_clocks {core_clk scan_clk}

# the eco's route takes more passes than the route stage's eight: on eco_congestion_trial the second
# round's route stopped after its eighth pass at 6 violations, still falling (9, 8, 6 in its last
# three passes), beside the ingest buffer's register file
set eco_route_passes 16

# each tree's pad stages are added or taken off until its register mean lies within 12 ps of the
# bank registers' mean on the extracted parasitics and the bank's final views (flow/eco.tcl)
set eco_relevel_clocks {core hif pkt apb}
set eco_pad_cell BUFx12f_ASAP7_75t_SL

# a gated flop over this slew at SS gets a copy of its gate beside it (flow/eco.tcl), which keeps
# the flop one gate below the tree, where a leaf split puts a buffer ahead of it
set eco_gate_slew 57.0

# the scan clock port gets a strong SLVT buffer beside it (flow/eco.tcl), since the tree stage takes
# its placement buffer out and sign-off wants a buffer at every switching port
set eco_clock_port_buffers {scan_clk BUFx16f_ASAP7_75t_SL}

# the pkt_clk registers on port paths are brought within 35 ps of their mean at SS by delay buffers
# below the early leaves (flow/lib/clock.tcl), against sign-off's 50 ps; on the final files of
# the mended RTL build they spread from 262.4 to 390.1 ps in the eco session at SS, mean 324.9 ps
set eco_port_level_clocks {pkt_clk}
set eco_port_level_window 35.0
set eco_port_level_cell BUFx12f_ASAP7_75t_SL

# setup is repaired with 15 ps of margin: on the mended RTL build the routes after a repair with 5 ps
# left access_address[2] to access_rdata[3] (apb_clk to core_clk under its 1 ns bound) at -0.9 ps,
# and after a repair with 10 ps (eco_sign_off_trial) at -0.9 ps again
set eco_setup_margin 15

# hold is repaired with 12 ps of margin in both modes: after a repair with 5 ps, sign-off of
# eco_sign_off_trial read skid_data[64] to dma_cmd_data[64] at -4.4 ps at FF
set hold_margin 12

# paths from the bank outputs keep 22 ps of hold margin in the top's session (flow/lib/eco.tcl): on
# the final files of the mended RTL build, bank 1's rsp_data[62] into the collect unit's buffer read
# +13.9 ps at FF here, with the bank's view, and -3.5 ps in flat timing of both levels, whose data
# arrived 17.3 ps sooner; an endpoint with less than 60 ps of setup slack gets no delay cell
set eco_block_hold_margin 22.0
set eco_block_hold_masters {tmu_bank}
set eco_block_hold_cell BUFx2_ASAP7_75t_R
set eco_block_hold_setup_reserve 60.0
