# Worst setup slack of each path class at SS, on a stage's database
#
# Run in the flow's environment with PATH_CLASSES_STAGE (for example 3_place or 5_1_grt) and PATH_CLASSES_PARASITICS
# (placement or global_routing). The run fails when a class names no pin or no path is found in it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_CLASSES_STAGE).odb $::env(PATH_CLASSES_STAGE).sdc

if {[string match 3_* $::env(PATH_CLASSES_STAGE)]} {
  set clock_kind ideal
} else {
  set_propagated_clock [all_clocks]
  set clock_kind propagated
}
switch $::env(PATH_CLASSES_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    utl::error FLW 790 "path_classes.tcl: no parasitics of kind $::env(PATH_CLASSES_PARASITICS)"
  }
}

proc inputs {pattern} {
  get_ports -filter "direction == input" $pattern
}

proc outputs {pattern} {
  get_ports -filter "direction == output" $pattern
}

# Classes
# Each is a pair of -from and -to lists, either of which may be "any". A list that matches nothing is an error,
# because the class would then stand for every path of the block.
proc inputs_except {pattern name} {
  set ports {}
  foreach port [inputs $pattern] {
    if {[get_full_name $port] ne $name} {
      lappend ports $port
    }
  }
  return $ports
}

set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set counters [get_cells {u_maint.g_counter*value*}]

set classes [list \
  "LSU inputs" [inputs_except lsu_* lsu_req_valid] any \
  "lsu_req_valid" [get_ports lsu_req_valid] any \
  "L2 inputs" [inputs_except l2_* l2_miss_ready] any \
  "l2_miss_ready" [get_ports l2_miss_ready] any \
  "LSU outputs" any [outputs lsu_*] \
  "L2 outputs" any [outputs l2_*] \
  "SRAM reads" $srams any \
  "SRAM inputs" any $srams \
  "maintenance counters" any $counters \
  "clock-gate enables" any $clock_gate_enables \
  "all" any any \
]

puts "path classes: $::env(PATH_CLASSES_STAGE), $clock_kind clocks, $::env(PATH_CLASSES_PARASITICS) parasitics, slow corner"
foreach {name from to} $classes {
  set arguments [list -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  foreach {option objects} [list -from $from -to $to] {
    if {$objects eq "any"} {
      continue
    }
    if {[llength $objects] == 0} {
      utl::error FLW 791 "path_classes.tcl: class $name matches nothing"
    }
    lappend arguments $option $objects
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    utl::error FLW 792 "path_classes.tcl: no path in class $name"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "class %-22s %8.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}
report_worst_slack -max -digits 1
report_tns -digits 1
