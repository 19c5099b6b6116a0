# Timing repair on extracted parasitics, after detailed routing

# The estimates before routing missed hold at some SRAM inputs by up to 80 ps, since the SRAM clock pins came out
# later once routed. laypnr's repair_routed_timing extracts, repairs setup and hold at both corners, and routes
# the changed nets again, keeping a round only if it gains.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
