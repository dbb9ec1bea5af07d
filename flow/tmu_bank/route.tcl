# the bank routes on M2 to M5 and leaves M6, apart from its supply straps, to the top's east-west
# nets over the bank row; a global-route trial on M2 to M5 had no overflow
set routing_layers {M2 M5}
set clock_layers {M4 M5}

# a flat 0.10 left no overflow but crowded M2 to M4 so far that detailed routing had 21,000
# violations after one pass of 80 minutes, so the lower layers keep more room in reserve
set layer_adjustments {M2 0.35 M3 0.25 M4 0.20 M5 0.10}

# the tree is built on the root net only, so the entry clock gates drive their eight flops directly
# and take a stronger cell before the tree; tree buffers and entry gates are SLVT, which took the
# latest register from 249 to 203 ps at SS in a tree trial on the placed bank
set gate_cell ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# hold margin of the repairs: the routed bank missed hold by 9.2 ps on scan hops after a 5 ps margin,
# and flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 15

# neither the kit's Liberty nor the constraints limit fanout, so no repair split the net of 65 loads
# from tail_valid into the bucket RAM's write data (57.7 fF behind a BUFx16f, 142 ps of wire to its
# far load), which carried the bank's only setup miss at sign-off (-10.2 ps at SS)
set max_fanout 32
