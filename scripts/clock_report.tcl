# Skew and insertion delay of clk at the port registers and the SRAM clock pins, at SS and FF
#
# openroad -exit -no_init clock_report.tcl, with CLOCK_REPORT_DEF set to a placed or routed DEF. A routed DEF is
# extracted, a placed one estimated. The run fails when a group is empty, an arrival can't be read, or a pin lies
# further than CLOCK_REPORT_LIMIT_PS from the mean arrival at the registers.

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set def_file [expr {[info exists ::env(CLOCK_REPORT_DEF)] ? $::env(CLOCK_REPORT_DEF) \
  : "$root/build/flow/final/fantail_l1d.def"}]
set sdc_file "$root/constraints/fantail_l1d_func.sdc"
set period 1250.0
set limit [expr {[info exists ::env(CLOCK_REPORT_LIMIT_PS)] ? $::env(CLOCK_REPORT_LIMIT_PS) : 0.05 * $period}]

foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Libraries at both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${code}_nldm_*]
  if {[llength $libraries] != 10} {
    fail "found [llength $libraries] cell libraries at $code, expected 10"
  }
  foreach library [concat $libraries [list $platform/lib/NLDM/fakeram_256x128.lib \
      $platform/lib/NLDM/fakeram7_128x64.lib]] {
    read_liberty -corner $corner $library
  }
}

# Layout and constraints
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[llength [get_nets -quiet clk]] == 0} {
  fail "the DEF has no net clk"
}
set routed [expr {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"}]
if {$routed} {
  # The extracted values reach the timer only through a SPEF read back, one read for each corner.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file join [file dirname $def_file] clock_report.spef]
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
} else {
  estimate_parasitics -placement
}

# Pin groups
# Port registers capture from or launch to an LSU or L2 pin, which are timed on clk. Clock gates whose enable
# comes from a pin are no registers and stay out.
set registers [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set registers [lmap pin [get_pins -quiet $registers -filter "name == CLK"] {
  expr {[string match ICG* [get_property [$pin instance] ref_name]] ? [continue] : $pin}
}]
set port_inputs [get_ports -quiet -filter "direction == input" {lsu_* l2_*}]
set port_outputs [get_ports -quiet -filter "direction == output" {lsu_* l2_*}]
set register_names {}
foreach pin $registers {
  dict set register_names [get_full_name $pin] 1
}
set port_registers {}
foreach {direction ports} [list -from $port_inputs -to $port_outputs] {
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin] == 1 && [dict exists $register_names [get_full_name $clock_pin]]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

foreach {group pins} [list registers $registers "port registers" [dict values $port_registers] \
    "SRAM clock pins" $sram_pins] {
  if {[llength $pins] == 0} {
    fail "no $group found"
  }
}
if {[llength $sram_pins] != 24} {
  fail "found [llength $sram_pins] SRAM clock pins, expected 24"
}

# Rising arrival at a pin, midway between early and late
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising arrival of clk at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Report
set failures 0
puts [format "%-6s %-16s %6s %9s %9s %9s %10s" corner group pins min_ps mean_ps max_ps offset_ps]
foreach corner {slow fast} {
  set register_times [lmap pin $registers {arrival $pin $corner}]
  lassign [summary $register_times] low mean high
  puts [format "%-6s %-16s %6d %9.1f %9.1f %9.1f %10.1f" $corner registers [llength $registers] $low $mean $high \
    [expr {max($high - $mean, $mean - $low)}]]
  foreach {group pins} [list "port registers" [dict values $port_registers] "SRAM clock pins" $sram_pins] {
    set worst_pin ""
    set worst 0.0
    set times {}
    foreach pin $pins {
      set time [arrival $pin $corner]
      lappend times $time
      if {abs($time - $mean) >= $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    lassign [summary $times] group_low group_mean group_high
    puts [format "%-6s %-16s %6d %9.1f %9.1f %9.1f %10.1f" $corner $group [llength $pins] $group_low $group_mean \
      $group_high $worst]
    if {$worst > $limit} {
      puts [format "  %s lies %.1f ps from the mean register arrival, over the limit of %.1f ps" $worst_pin $worst $limit]
      incr failures
    }
  }
}
puts [format "insertion delay is the mean register arrival; offsets count from it, limit %.1f ps" $limit]

if {$failures > 0} {
  fail "$failures groups over the limit"
}
puts "CLOCK REPORT PASS"
