# Database of a metal-only ECO from its spliced DEF, checked for shorts, spacing and antennas

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
puts [exec python3 $::env(ECO_DIR)/hold_wires.py splice $results/6_0_eco_patched.def $results/6_0_eco_routed.def \
  $results/6_0_eco_touched.txt $results/6_0_eco_spliced.def]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_0_eco_spliced.def
read_sdc $::env(RESULTS_DIR)/6_0_eco_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Rule check of every wire, held and new
# The check writes one "violation type" entry a violation, and the antenna check its count of nets.
set report $::env(REPORTS_DIR)/6_0_eco_check.rpt
file delete $report
drt::check_drc -output_file $report
if { ![file exists $report] } {
  utl::error FLW 794 "eco_import.tcl: the rule check wrote no report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $violations routing violations"
if { $violations != 0 } {
  utl::error FLW 792 "eco_import.tcl: $violations routing violations"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts "eco: $antennas nets over the antenna rule"
if { $antennas != 0 } {
  utl::error FLW 793 "eco_import.tcl: $antennas nets break the antenna rule"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
