# Hand-off SDC read back on the hand-off netlist and SPEF at one corner, as the tile would read it
#
# sta -no_splash -exit handoff_check.tcl, with HANDOFF_DIR, HANDOFF_MODE, HANDOFF_CORNER (SS or FF) and
# optionally HANDOFF_EXTRA_SDC, a list of further SDC files read after the mode's own.

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set sdc_files [list $handoff/fantail_l1d_$mode.sdc]
if {[info exists ::env(HANDOFF_EXTRA_SDC)]} {
  lappend sdc_files {*}$::env(HANDOFF_EXTRA_SDC)
}

# Libraries of the corner
# The kit's SIMPLE libraries define timing groups on some output pins, which OpenSTA reports and ignores.
suppress_msg 1212
set library_dir $platform/lib/NLDM
set libraries [glob -nocomplain $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*]
if {[llength $libraries] != 10} {
  error "found [llength $libraries] cell libraries at $corner, expected 10"
}
foreach library [concat $libraries [list $library_dir/fakeram_256x128.lib $library_dir/fakeram7_128x64.lib]] {
  read_liberty $library
}

# Hand-off views
read_verilog $handoff/fantail_l1d.v
link_design fantail_l1d
read_spef $handoff/fantail_l1d.spef
foreach sdc $sdc_files {
  puts "reading $sdc"
  read_sdc $sdc
}

# Constrained endpoints
# check_setup prints a warning for each kind of fault: unconstrained endpoints, unclocked registers, loops,
# clocks without a source and generated clocks.
puts "check_setup $mode $corner"
check_setup -verbose

# Figures
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff check done: $mode $corner"
