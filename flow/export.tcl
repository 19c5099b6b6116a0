# DEF, netlist, timing summary and checks of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXPORT_STAGE).odb 2_floorplan.sdc

set out $::env(EXPORT_DIR)
file mkdir $out
write_def $out/fantail_l1d.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $out/fantail_l1d.v

# Timing with placement parasitics and ideal clocks, setup paths at the slow corner
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area

# Every endpoint timed
# The timer counts an endpoint that only a set_max_delay reaches (the first stage of each reset
# synchronizer) as unconstrained. Such an endpoint passes here if a path to it is timed. So does an input pin
# without a net, such as a scan input before the chains are stitched.
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
set report [open $out/unconstrained.txt]
set untimed {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
}
close $report
if {[llength $untimed] > 0} {
  utl::error FLW 751 "[llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
}

# Every supply pin on its net
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 752 "$open_supplies supply pins are not connected"
}

# Macros inside the core, on the site grid and apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax] || ([$box xMin] - [$core xMin]) % $site_width != 0 \
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 753 "macro [$inst getName] is outside the core, off the site grid or not fixed"
  }
  foreach other $macros {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::error FLW 754 "macros [$inst getName] and $name overlap"
    }
  }
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 755 "checks: [llength $macros] macros legal, every supply pin connected, no unconstrained endpoint"
