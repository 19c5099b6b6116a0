# Clock tree settings

# Clock wires
# The platform estimates clock wires at 51 ohm/um, which is a thin layer's figure. The tree's long wires run on
# M5 (19 ohm/um), so the estimate takes that layer.
set_wire_rc -clock -layer M5

# Clock cells
# The tree is LVT, like the flops, and uses no cell smaller than BUFx4.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM clock pins
# They stay on the clock net, where the tree builder balances them with the registers. Each pin loads 25 fF,
# about 40 flops. Taken off the net and hung on a register leaf after the tree, through a buffer of its own,
# an SRAM was clocked 58 ps after its registers once routed, and hold at its inputs failed.
