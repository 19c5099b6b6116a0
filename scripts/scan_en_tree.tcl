# The buffer tree of scan_en in a routed DEF: how many of its nets reach a clock gate's pin, and how many of those
# also drive other pins directly
#
# openroad -exit -no_init scan_en_tree.tcl, with SCAN_EN_TREE_DEF set to a routed DEF. The hand-off SDC of shift
# holds scan_en at 1 on the tree's pins that lead to no clock gate (the integration notes, section Hand-off views),
# so its count of such pins follows what this prints. The run fails when the DEF is missing, when scan_en has no
# net or when the tree reaches no clock gate.

proc fail {message} {
  puts "SCAN_EN TREE FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set def_file [expr {[info exists ::env(SCAN_EN_TREE_DEF)] ? $::env(SCAN_EN_TREE_DEF) \
  : "$root/build/flow/final/fantail_l1d.def"}]
if {![file exists $def_file]} {
  fail "missing $def_file"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $def_file
set block [ord::get_db_block]

set counts [dict create nets 0 gate_nets 0 shared_nets 0 shared_pins 0 gate_pins 0]
# Repeaters are the kit's buffers, inverters and hold buffers, as the hand-off SDC's walk takes them
proc walk {net} {
  dict incr ::counts nets
  set gates 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet]
        }
      }
    } else {
      incr others
    }
  }
  dict incr ::counts gate_pins $gates
  if {$gates} {
    dict incr ::counts gate_nets
  }
  if {$gates && $others} {
    dict incr ::counts shared_nets
    dict incr ::counts shared_pins $others
  }
}

set net [$block findNet scan_en]
if {$net eq "NULL"} {
  fail "no net scan_en in $def_file"
}
walk $net
if {![dict get $counts gate_pins]} {
  fail "the tree of scan_en reaches no clock gate"
}
dict with counts {
  puts "scan_en tree: $nets nets, $gate_nets reach $gate_pins clock-gate pins, $shared_nets of them also drive\
    $shared_pins other pins"
}
