# Stand-alone SDC of one mode, written from the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set mode $::env(HANDOFF_MODE)
set block [ord::get_db_block]

# Calls of the flow's SDC
# Every constraint command that the mode's files call directly is recorded with its arguments as evaluated, so
# that sign-off's reference pins, the loops and the variables come out as plain values.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_clock_sense set_propagated_clock set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_disable_timing set_sense set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path group_path set_max_transition set_max_capacitance set_max_fanout
  set_max_time_borrow set_min_pulse_width set_clock_gating_check set_ideal_network set_ideal_latency
  set_ideal_transition set_data_check set_operating_conditions set_wire_load_model set_wire_load_mode
}
set sdc_files {}
set calls {}

proc record {command_line operation} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || [dict get $frame file] ni $::sdc_files} {
      continue
    }
    if {[regexp {^\s*(\S+)} [dict get $frame cmd] -> first] && $first eq [lindex $command_line 0]} {
      lappend ::calls [list [dict get $frame file] [dict get $frame line] $command_line ""]
    }
    return
  }
}

foreach name [glob $::env(RESULTS_DIR)/fantail_l1d_*.sdc] {
  set file [file normalize $name]
  lappend sdc_files $file
  set handle [open $file]
  dict set source_lines $file [split [read $handle] \n]
  close $handle
}

# A constraint command that the list lacks would be lost without a word.
dict for {file lines} $source_lines {
  foreach text $lines {
    if {[regexp {^\s*((set|create|group)_\w+)} $text -> command] && $command ni $sdc_commands} {
      utl::error FLW 796 "handoff_sdc.tcl: [file tail $file] calls $command, which the hand-off SDC would lose"
    }
  }
}
foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record
  }
}

# The sign-off view of the mode, with the port delays against the routed tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source [file normalize $::env(RESULTS_DIR)/fantail_l1d_$mode.sdc]

foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace remove execution $command enter record
  }
}
set_propagated_clock [all_clocks]
if {![llength $calls]} {
  utl::error FLW 790 "handoff_sdc.tcl: the $mode SDC set no constraint"
}

# Clock gates under case analysis
# The kit's ICG has a rising CLK to GCLK arc without a condition and a falling one under "ENA + !ENA * SE".
# OpenSTA drops the unconditional arc once that condition is constant 1, so a case value of 1 on a port that
# reaches a gate's SE or ENA pin leaves every register behind the gate unclocked. Sign-off reads a Liberty copy
# without that condition, but the tile will read the kit's own. Such a case value is therefore moved down its
# repeater tree to the pins that lead to no gate, each with the value that it has there.
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# {gate pins, pins for the case value} of the repeater tree on net, whose driver is named driver
proc split_tree {net driver} {
  set gates {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set output [output_pin $inst]
    if {[is_clock_gate $inst]} {
      lappend gates $pin
    } elseif {[is_repeater $inst] && $output ne "NULL"} {
      set output_name "[$inst getName]/[[$output getMTerm] getName]"
      lassign [split_tree [$output getNet] $output_name] below_gates below_points
      lappend gates {*}$below_gates
      lappend points {*}$below_points
    } else {
      lappend points $pin
    }
  }
  if {![llength $gates]} {
    set points [list $driver]
  }
  return [list $gates $points]
}

proc find_object {name} {
  expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
}

proc logic_value {name} {
  sta::pin_sim_logic_value [lindex [find_object $name] 0]
}

set held_gates 0
set moved {}
foreach call $calls {
  lassign $call file line command_line
  if {[lindex $command_line 0] ne "set_case_analysis"} {
    lappend moved $call
    continue
  }
  set objects [lindex $command_line end]
  if {[lsearch -not -regexp $objects {_p_Port$}] >= 0} {
    lappend moved $call
    continue
  }
  set gates_at_one {}
  set points {}
  foreach object $objects {
    set name [get_full_name $object]
    lassign [split_tree [[$block findBTerm $name] getNet] $name] gates object_points
    foreach gate $gates {
      if {[logic_value $gate] eq "1"} {
        lappend gates_at_one $gate
      }
    }
    lappend points {*}$object_points
  }
  if {![llength $gates_at_one]} {
    lappend moved $call
    continue
  }
  set by_value {}
  foreach point $points {
    dict lappend by_value [logic_value $point] $point
  }
  set gate_count [llength [lsort -unique [lmap gate $gates_at_one { lindex [split $gate /] 0 }]]]
  set pin_count [llength $points]
  set note [list \
    "The kit's ICG loses its rising clock arc in OpenSTA once SE is held at 1, which would leave the registers" \
    "behind these clock gates unclocked ($gate_count of them). The value is therefore set on the $pin_count pins" \
    "of the tree that lead to no clock gate, each with the value it takes here, and the gates' enable pins stay" \
    "free. The gates pass the clock either way."]
  dict for {value names} $by_value {
    set objects [concat {*}[lmap name $names { find_object $name }]]
    lappend moved [list $file $line [list set_case_analysis $value $objects] $note]
    set note ""
  }
  incr held_gates $gate_count
}
set calls $moved
utl::info FLW 791 "handoff_sdc.tcl: $mode mode, case values moved off $held_gates clock gates"

# Propagated clocks, after the last clock definition
set last_clock_call -1
set index 0
foreach call $calls {
  if {[lindex $call 2 0] in {create_clock create_generated_clock set_clock_uncertainty set_clock_latency}} {
    set last_clock_call $index
  }
  incr index
}
lassign [lindex $calls $last_clock_call] file line
set propagated [list $file $line [list set_propagated_clock [all_clocks]] ""]
set calls [linsert $calls [expr {$last_clock_call + 1}] $propagated]

# Reference pins
# at_mean_arrival names, for each clock, the register clock pin nearest the mean arrival at both corners.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 792 "handoff_sdc.tcl: no rising arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

set references {}
foreach call $calls {
  set command_line [lindex $call 2]
  set at [lsearch -exact $command_line -reference_pin]
  if {$at >= 0} {
    set clock [lindex $command_line [expr {[lsearch -exact $command_line -clock] + 1}]]
    dict set references $clock [get_full_name [lindex $command_line [expr {$at + 1}]]]
  }
}
set corners [lmap scene [sta::scenes] { $scene name }]
set reference_lines [list \
  "Port delays" \
  "Every port delay counts from the clock pin of the register whose arrival is nearest the mean arrival at its" \
  "clock's registers, at both corners. Arrivals in ps after the clock port, midway between early and late:" \
  ""]
set row [format "  %-8s %-50s" clock "reference pin"]
foreach corner $corners {
  append row [format " %8s %8s" $corner mean]
}
lappend reference_lines $row
dict for {clock pin} $references {
  set row [format "  %-8s %-50s" $clock $pin]
  foreach corner $corners {
    append row [format " %8.1f %8.1f" [pin_arrival $pin $clock $corner] [mean_clock_arrival $clock $corner]]
  }
  lappend reference_lines $row
  utl::info FLW 793 "handoff_sdc.tcl: [string trim $row]"
}

# Object lists by name
# Ports of a whole bus are written as BUS[*]; other objects by their full names.
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_names {names} {
  set buses {}
  set result {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend result $name
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [dict get $::bus_widths $bus]} {
      lappend result "$bus\[*\]"
    } else {
      lappend result {*}$bits
    }
  }
  lsort -dictionary $result
}

# Words of one argument: an object list becomes a query over names, anything else stays as it is.
proc argument_words {word} {
  if {$word eq "" || [string index $word 0] ne "_"} {
    return [list [list $word]]
  }
  set by_type {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
      return [list [list $word]]
    }
    dict lappend by_type $type [get_full_name $item]
  }
  set queries {}
  dict for {type names} $by_type {
    set names [lsort -unique -dictionary $names]
    switch $type {
      Port { set command get_ports; set names [port_names $names] }
      Pin { set command get_pins }
      Instance { set command get_cells }
      Clock { set command get_clocks }
      Net { set command get_nets }
      LibertyCell { set command get_lib_cells }
      default { utl::error FLW 794 "handoff_sdc.tcl: no query for objects of type $type" }
    }
    if {[llength $names] == 1} {
      lappend queries [list "\[$command {[lindex $names 0]}\]"]
    } else {
      set first "\[$command {[lindex $names 0]"
      set last "[lindex $names end]}\]"
      lappend queries [concat [list $first] [lrange $names 1 end-1] [list $last]]
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  set words [list {[concat}]
  foreach query $queries {
    lappend words {*}$query
  }
  lset words end "[lindex $words end]\]"
  return $words
}

# One command on lines of at most 110 characters. A backslash-newline reads as a space, inside braces too.
proc command_text {command_line} {
  set words [list [lindex $command_line 0]]
  foreach argument [lrange $command_line 1 end] {
    set argument_words [argument_words $argument]
    set value [lindex $argument_words 0]
    if {[string match -* [lindex $words end]] && [llength $argument_words] == 1 && ![string match {\[*} $value]} {
      lset words end "[lindex $words end] $value"
    } else {
      lappend words {*}$argument_words
    }
  }
  set lines {}
  set line ""
  foreach word $words {
    if {$line eq ""} {
      set line $word
    } elseif {[string length $line] + [string length $word] + 3 > 110} {
      lappend lines "$line \\"
      set line "    $word"
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  join $lines \n
}

# The comment block above a call, past the code lines between them: {file first-line} and its lines
proc comment_block {file line} {
  set lines [dict get $::source_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  set last $index
  while {$index >= 0 && [regexp {^\s*#} [lindex $lines $index]]} {
    incr index -1
  }
  set text [lmap comment [lrange $lines [expr {$index + 1}] $last] { string trim $comment }]
  list "$file:[expr {$index + 1}]" $text
}

# Hand-off SDC
set path $::env(HANDOFF_DIR)/fantail_l1d_$mode.sdc
file mkdir $::env(HANDOFF_DIR)
set out [open $path w]
puts $out "# fantail_l1d in $mode mode, written from the routed layout, in ps and fF"
puts $out "set_units -time ps -capacitance fF"

set previous ""
set written {}
set reference_written [expr {![dict size $references]}]
foreach call $calls {
  lassign $call file line command_line note
  lassign [comment_block $file $line] key comment
  if {!$reference_written && "-reference_pin" in $command_line} {
    puts $out ""
    foreach text $reference_lines {
      puts $out [string trimright "# $text"]
    }
    set reference_written 1
  }
  if {$key ne $previous} {
    puts $out ""
    if {![dict exists $written $key]} {
      foreach text $comment {
        puts $out $text
      }
      dict set written $key 1
    }
    set previous $key
  }
  foreach text $note {
    puts $out "# $text"
  }
  set text [command_text $command_line]
  if {![dict exists $written $text]} {
    puts $out $text
    dict set written $text 1
  }
}
close $out
utl::info FLW 795 "handoff_sdc.tcl: wrote $path"
