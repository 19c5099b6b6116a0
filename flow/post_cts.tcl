# Scan chains, port delays against the built tree, and repair at both corners

set block [ord::get_db_block]

# Scan chains in clock order
# The chains were stitched by location before the tree existed, so neighbours on a chain often hang on
# different leaves, and their hold checks carry the variation of most of the tree. That cost about 10,000 hold
# buffers. Each chain keeps its flops and both of its ends, and its inner flops are regrouped so that flops on
# one leaf net follow each other, in the order in which the leaves first appear.
# Repair may have put buffers or inverter pairs between a QN and the next SI. The search follows both, and any
# that lose their last load in the regrouping go.
proc chain_successor {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 773 "post_cts.tcl: scan net [$net getName] reaches [llength $found] chain stages"
  }
  return [lindex $found 0]
}

proc remove_unloaded_buffers {net} {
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
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    lassign [chain_successor $net] kind stage
    if {$kind eq "port"} {
      break
    }
    lappend order $stage
    set net [[$stage findITerm QN] getNet]
  }
  if {$kind ne "port" || $stage ne "scan_out\[$chain\]" || [llength $order] < 3} {
    utl::error FLW 774 "post_cts.tcl: scan chain $chain ends at $stage after [llength $order] flops"
  }

  set groups {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set grouped [concat [list [lindex $order 0]] {*}[dict values $groups] [list [lindex $order end]]]

  for {set position 1} {$position < [llength $grouped]} {incr position} {
    set inst [lindex $grouped $position]
    set previous [[[lindex $grouped [expr {$position - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old eq $previous} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $previous
    remove_unloaded_buffers $old
    incr moved
  }
  utl::info FLW 775 "scan chain $chain: [llength $order] flops on [dict size $groups] clock leaves"
}
utl::info FLW 776 "scan chains: $moved scan inputs moved to a new neighbour"

# Scan output buffers
# The stitching joins each scan output port to the last QN net of its chain, which may also drive logic. Every
# scan output gets a buffer of its own, so that the port is driven by a cell that serves nothing else.
set added 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    utl::error FLW 778 "post_cts.tcl: scan_out\[$chain\] has no driver"
  }
  if {$loads == 0 && [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "scan_out_buffer_$chain"]
  incr added
}
global_connect
utl::info FLW 777 "scan outputs: $added buffers added"

# Port delays against the tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair
# Setup at SS and hold at FF, with both corners loaded. Hold goes onto short branches first (hold_branches.tcl).
repair_timing_helper -setup

source [file join [file dirname $::env(POST_CTS_TCL)] hold_branches.tcl]

estimate_parasitics -placement
repair_hold_on_branches 250 [expr {$::env(HOLD_SLACK_MARGIN) + 20}]
repair_hold_with_delay_cells repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
