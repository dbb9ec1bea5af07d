# the bank's eco settings (flow/eco.tcl). Its slew repair takes BUFx4f or stronger, as the top's
# does: the repeaters that the repair times with no wire (EST-0027) were BUFx2, and two of them
# (wire12660, wire12989) lie on the bank's worst setup path of the release build (-33.7 ps at SS,
# into the list RAM's address). No clock leaf is split: the release build's splits of the entry
# gates' nets left g_entry[67] at 141.8 ps at TT after the rerouting
set eco_repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}

# a clock gate with a flop over this slew at SS gets a copy beside the farther group of its flops
# (flow/eco.tcl): in the release build, 32 flops behind 8 entry gates read 60.8 to 65.7 ps at TT in
# sign-off, the flow's own TT figures on its extracted parasitics; the same gate nets read 10 to
# 12 ps slower at SS (g_entry[119]: 65.7 ps at TT, 75.4 ps at SS), so 62 ps at SS takes every gate
# over about 54 ps at TT, 35 gates on those files
set eco_gate_slew 62.0

# the eco_wire stage's repeater (flow/eco_wire.tcl), as at the top
set eco_driver_buffer BUFx6f_ASAP7_75t_R
