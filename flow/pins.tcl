# Pin placement: LSU north, L2 south, clocks, resets, maintenance and scan east

# The flow sources this file inside a procedure, so the edges are declared global for the procedures below.
global die_x1 die_y1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Ports of one signal in bit order, from the netlist
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 701 "pins.tcl: no port named $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Spread ports evenly over a stretch of one edge
proc place_edge {edge layer from to names} {
  global die_x1 die_y1
  set ports {}
  foreach name $names {
    lappend ports {*}[bus_ports $name]
  }
  set step [expr {($to - $from) / double([llength $ports])}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch $edge {
      north { set location [list $position $die_y1] }
      south { set location [list $position 0] }
      east  { set location [list $die_x1 $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return [llength $ports]
}

# The spine is what the eight data ways leave in the middle of the core. The ports to the north and south
# spread over twice its width, centred on it, which keeps the L2 pins about ten M5 tracks apart.
set data_sram [[ord::get_db] findMaster fakeram_256x128]
set way_width [expr {2 * [$data_sram getWidth] / double($dbu) + 6.0}]
set spine_width [expr {($core_x1 - $core_x0) - 8 * $way_width}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set span_x0 [expr {$centre_x - $spine_width}]
set span_x1 [expr {$centre_x + $spine_width}]

# Pin order
# Each line of the file gives an edge, a layer and a port. The east ports go on M6, above the obstructions of
# the SRAM that stands flush with the east core edge.
set groups [dict create]
set order_file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {north south east}} {
    utl::error FLW 704 "pins.tcl: cannot read the pin order line '$line'"
  }
  lassign $line edge layer port
  if {[llength [dict keys $groups "$edge *"]] > 0 && ![dict exists $groups "$edge $layer"]} {
    utl::error FLW 705 "pins.tcl: the $edge edge is given two layers"
  }
  dict lappend groups "$edge $layer" $port
}
close $order_file

set counts [dict create north 0 south 0 east 0]
dict for {key names} $groups {
  lassign $key edge layer
  if {$edge eq "east"} {
    set placed [place_edge east $layer $core_y0 $core_y1 $names]
  } else {
    set placed [place_edge $edge $layer $span_x0 $span_x1 $names]
  }
  dict incr counts $edge $placed
}
set lsu_count [dict get $counts north]
set l2_count [dict get $counts south]
set east_count [dict get $counts east]

# Every port placed
set total [llength [$block getBTerms]]
if {$lsu_count + $l2_count + $east_count != $total} {
  utl::error FLW 702 "pins.tcl: placed [expr {$lsu_count + $l2_count + $east_count}] of $total ports"
}
utl::info FLW 703 "pins: $lsu_count north, $l2_count south, $east_count east"
