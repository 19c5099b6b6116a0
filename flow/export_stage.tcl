# DEF, netlist, timing and clock figures of a stage after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb $::env(EXPORT_STAGE).sdc

set out $::env(EXPORT_DIR)
file mkdir $out
write_def $out/fantail_l1d.def
write_verilog -remove_cells [find_physical_only_masters] $out/fantail_l1d.v

# Parasitics of the stage
# The DEF is written first, because extraction drops the router's patches. The extracted wires reach the timer
# through a SPEF, which serves the router's own timer as well as OpenROAD's.
set_propagated_clock [all_clocks]
switch $::env(EXPORT_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/fantail_l1d.spef
    read_spef $out/fantail_l1d.spef
  }
  default {
    utl::error FLW 781 "export_stage.tcl: no parasitics of kind $::env(EXPORT_PARASITICS)"
  }
}

# Setup at SS, hold at both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_design_area
