# Hand-off views of the routed block at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 7_handoff.sdc

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $out

# Extracted wires
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# Timing model
# The top's clock tree supplies the source latency, so the model holds only the block's own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/fantail_l1d_$corner.lib

# Abstract and netlist
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fantail_l1d.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/fantail_l1d.v
}
