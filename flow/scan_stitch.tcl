# Scan chains stitched by location, and the scan enable tree

# The spare clusters come first, so that their flops join the chains
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] spares.tcl]

set block [ord::get_db_block]
set chain_count 8

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_port_of_net
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[info exists clock_port_of_net([$net getName])]} {
      set port $clock_port_of_net([$net getName])
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    lappend visited [$net getName]
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        break
      }
    }
    set net $next
  }
  if {![info exists port]} {
    utl::error FLW 741 "scan_stitch.tcl: no clock port behind [[$iterm getInst] getName]"
  }
  foreach name $visited {
    set clock_port_of_net($name) $port
  }
  return $port
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $inst $x $y]
  }
}
if {[lsort [dict keys $flops]] ne {clk clk_mnt}} {
  utl::error FLW 742 "scan_stitch.tcl: flops on clocks [dict keys $flops], expected clk and clk_mnt"
}

# Chain order
# Each chain covers a band of the strip. It runs west along the upper half of its band and back east along
# the lower half, so that both ends lie near the scan ports on the east edge. The core clock fills seven
# bands, and the maintenance clock has the eighth chain to itself, so no chain changes clock and no
# lockup latch is needed.
proc band_order {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [lmap member [concat $upper $lower] {lindex $member 0}]
}

set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [band_order [lrange $core_flops $first $last]]
}
lappend chains [band_order [dict get $flops clk_mnt]]

# A chain must not end on the first stage of a synchronizer, whose scan output would then feed a port
# straight from a flop that can go metastable. The last other flop of the chain moves to its end.
set chains [lmap order $chains {
  set index [llength $order]
  while {[string match *first_stage* [[lindex $order [incr index -1]] getName]]} {}
  concat [lreplace $order $index $index] [list [lindex $order $index]]
}]

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Port net, made if the port has none
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Drivers left without loads, back to the tie cell
# The scan outputs are tied low in the netlist, possibly through port buffers. Once a port has moved to its
# chain, the tie and buffers behind it go, if nothing else hangs on them.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# Stitching
# The chains pass QN on to SI, so every stage inverts.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_dangling $tie_net
  $scan_out connect $previous
  utl::info FLW 743 "scan chain $chain: [llength $order] flops on [clock_port [[lindex $order 0] findITerm CLK]],\
    ends at [[lindex $order end] getName]"
}

# Scan enable tree
# Each level groups its loads by location, in columns about as wide as the groups are tall, and puts one
# buffer at the centre of every group. The scan enable port drives the top level, beside the functional
# loads that it already has (the clock gates and the SRAM enables).
proc buffer_level {loads group_size master_name level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, min($groups, round(sqrt($groups * double($width) / $height))))}]

  set by_x [lsort -integer -index 1 $loads]
  set inputs {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set column_loads [lsort -integer -index 2 [lrange $by_x $first $last]]
    for {set start 0} {$start < [llength $column_loads]} {incr start $group_size} {
      set group [lrange $column_loads $start [expr {$start + $group_size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr index
    }
  }
  return $inputs
}

set loads {}
foreach member [concat {*}[dict values $flops]] {
  lassign $member inst x y
  lappend loads [list [$inst findITerm SE] $x $y]
}
set levels [list [llength $loads]]
set loads [buffer_level $loads 24 BUFx4_ASAP7_75t_L 0]
lappend levels [llength $loads]
while {[llength $loads] > 4} {
  set loads [buffer_level $loads 12 BUFx12f_ASAP7_75t_L [llength $levels]]
  lappend levels [llength $loads]
}

# The top joins the port behind its input buffer, if the flow gave it one.
set scan_en [port_net [$block findBTerm scan_en]]
set port_loads [lmap iterm [$scan_en getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
set port_buffer [lindex $port_loads 0]
if {[llength $port_loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
  set scan_en [[$port_buffer findITerm Y] getNet]
}
foreach load $loads {
  [lindex $load 0] connect $scan_en
}
utl::info FLW 744 "scan enable: [join $levels { <- }] from the port"

# Supplies of the new cells
global_connect
