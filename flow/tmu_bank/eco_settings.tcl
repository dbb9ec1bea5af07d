# the bank's eco settings (flow/eco.tcl). Its slew repair takes BUFx4f or stronger, as the top's
# does: the repeaters that the repair times with no wire (EST-0027) were BUFx2, and two of them
# (wire12660, wire12989) lie on the bank's worst setup path of the release build (-33.7 ps at SS,
# into the list RAM's address). No clock leaf is split: the release build's splits of the entry
# gates' nets left g_entry[67] at 141.8 ps at TT after the rerouting
set eco_repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
