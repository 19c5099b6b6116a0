# Route of the touched nets of a metal-only ECO, with every other wire held as special wiring

source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
puts [exec python3 $::env(ECO_DIR)/hold_wires.py hold $results/6_0_eco_patched.def $results/6_0_eco_touched.txt \
  $results/6_0_eco_scratch.def --tech-lef $::env(TECH_LEF)]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_0_eco_scratch.def

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose

# No Liberty is read here, so the touched nets are routed by length alone. The router's closing count also
# takes in the held wiring, whose rectangles overlap and whose clock wires are drawn wider, so it is not zero.
# The import checks the real wires afterwards.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 791 "eco_route.tcl: unrouted nets are left"
}
write_def $results/6_0_eco_routed.def
