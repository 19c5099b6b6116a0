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

# LSU port
# Store data and byte enables sit west, the address and control in the middle and the load data east.
set lsu_count [place_edge north M5 $span_x0 $span_x1 {
  lsu_req_wdata lsu_req_be
  lsu_req_addr lsu_req_op lsu_req_id lsu_req_valid lsu_req_ready
  lsu_rsp_valid lsu_rsp_id lsu_rsp_fault lsu_rsp_data
}]

# L2 port
set l2_count [place_edge south M5 $span_x0 $span_x1 {
  l2_fill_data l2_fill_id l2_fill_valid
  l2_miss_valid l2_miss_ready l2_miss_id l2_miss_addr
  l2_inv_valid l2_inv_ready l2_inv_ack l2_inv_addr
  l2_st_valid l2_st_credit l2_st_addr l2_st_be l2_st_data
}]

# East edge
# These go on M6, above the obstructions of the SRAM that stands flush with the east core edge.
set east_count [place_edge east M6 $core_y0 $core_y1 {
  scan_in scan_out scan_en
  rst_n clk clk_mnt rst_mnt_n
  mnt_req mnt_we mnt_addr mnt_wdata mnt_ack mnt_rdata
}]

# Every port placed
set total [llength [$block getBTerms]]
if {$lsu_count + $l2_count + $east_count != $total} {
  utl::error FLW 702 "pins.tcl: placed [expr {$lsu_count + $l2_count + $east_count}] of $total ports"
}
utl::info FLW 703 "pins: $lsu_count north, $l2_count south, $east_count east"
