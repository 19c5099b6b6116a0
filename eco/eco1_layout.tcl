# Forward disable wired from spare cells on the routed final of release 1.2
#
# MODE bit 2 takes a spare flop of the cluster beside the maintenance registers, with spare gates for its next
# state and its read-back, and the covered bit of S3 is gated by a spare OR2 of the cluster nearest its flop. No
# cell is added, removed, resized or moved, and the filler stays. Spares and nets are found by query, and each
# one is checked against the structure that the edit relies on, so that a start database of another build stops
# the stage instead of being wired wrongly.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

set block [ord::get_db_block]

proc eco_fail {message} {
  utl::error FLW 790 "eco1_layout.tcl: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    eco_fail "no instance $name"
  }
  return $inst
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if { ![string match $pattern [master_of $inst]] } {
    eco_fail "[$inst getName] is a [master_of $inst], not $pattern"
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The cell that drives a net, and the loads of a net as {instance pin} pairs
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Touched nets lose their wires and are routed again, the new ones included
set touched {}

proc touch {net} {
  if { [lsearch -exact $::touched $net] < 0 } {
    lappend ::touched $net
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    eco_fail "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# Spare clusters
# A cluster is the set of instances spare_CLUSTER_ROLE. A spare is free while every input sits on its cluster's
# tie net and its output is open (the flop's QN carries the scan chain).
proc cluster_near {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![regexp {^spare_(.+)_flop_0$} $name -> cluster] } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if { $distance < $best_distance } {
      set best $cluster
      set best_distance $distance
    }
  }
  if { $best == "" } {
    eco_fail "no spare cluster"
  }
  return $best
}

proc free_spare {cluster role pattern} {
  set inst [find_inst spare_${cluster}_$role]
  expect_master $inst $pattern
  set tie [$::block findNet spare_${cluster}_tie_lo]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin in {CLK SE SI} } {
      continue
    }
    if { [$iterm isInputSignal] && [$iterm getNet] != $tie } {
      eco_fail "spare_${cluster}_$role/$pin is in use"
    }
    if { [$iterm isOutputSignal] && $pin != "QN" && [$iterm getNet] != "NULL" } {
      eco_fail "spare_${cluster}_$role/$pin drives a net"
    }
  }
  lappend ::spares_used $inst
  $inst setDoNotTouch 0
  return $inst
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Mode register
# count_enable resets to 1 and loads on a MODE write, as bit 2 must, so its next-state cell gives the write, hold
# and reset terms: D = A1.A2 + B1.B2 + C with A1 the write, B2 the hold and C the reset.
set count_enable [find_inst {u_maint.count_enable$_DFFE_PP_}]
set allocate_disable [find_inst {u_maint.mode_allocate_disable$_DFFE_PP_}]
set count_next [driver_of [pin_net $count_enable D]]
expect_master $count_next AO221x*
set allocate_next [driver_of [pin_net $allocate_disable D]]
expect_master $allocate_next AO32x*
set mode_write [pin_net $count_next A1]
set mode_hold [pin_net $count_next B2]
set core_reset [pin_net $count_next C]
if { [pin_net $allocate_next A1] != $mode_write || [pin_net $allocate_next B2] != $mode_hold } {
  eco_fail "MODE bits 0 and 1 do not share their write and hold terms"
}
set write_driver [driver_of $mode_write]
if { ![string match INV* [master_of $write_driver]] || [pin_net $write_driver A] != $mode_hold } {
  eco_fail "the MODE write term is not the inverse of the hold term"
}

# Write data bit 2, inverted, straight from its flop's QN, whose strong driver takes the long wire
set write_data [find_inst {u_maint.write_data_held[2]$_DFFE_PP_}]
set write_data_n [pin_net $write_data QN]

# Read-back
# MODE bit 1 is read through an OA332 whose A1 is the bit's QN and A2 is low exactly when the held address is
# MODE, so the inverse of A2 selects bit 2 as well. read_data_held[2] has no other MODE term to keep.
set read_select_n ""
foreach load [loads_of [pin_net $allocate_disable QN]] {
  lassign $load inst pin
  if { [string match OA332x* [master_of $inst]] && $pin == "A1" } {
    set read_select_n [pin_net $inst A2]
  }
}
if { $read_select_n == "" } {
  eco_fail "no read-back select of MODE bit 1"
}
set read_data [find_inst {u_maint.read_data_held[2]$_DFF_P_}]
set read_data_next [pin_net $read_data D]

# Covered bit of S3
# Its QN feeds the functional loads and the scan input of the next flop in its chain. The gate goes on the
# functional loads only, so that the chain shifts the flop's own value.
set covered [find_inst {s3_covered$_DFF_P_}]
set covered_n [pin_net $covered QN]
set covered_loads {}
foreach load [loads_of $covered_n] {
  lassign $load inst pin
  if { !($pin == "SI" && [string match SDF* [master_of $inst]]) } {
    lappend covered_loads $load
  }
}
if { [llength $covered_loads] == 0 } {
  eco_fail "s3_covered has no functional load"
}

# Spares used
# The spare stage leaves spares dont_touch, so that no repair takes them. They are freed for the edit and held
# again once wired.
set spares_used {}
set maint_cluster [eval cluster_near [centre_of [list $count_enable $read_data $write_data]]]
set spine_cluster [eval cluster_near [$covered getLocation]]
set bit_flop [free_spare $maint_cluster flop_0 SDFH*]
set bit_inverter [free_spare $maint_cluster inv_0 INV*]
set select_inverter [free_spare $maint_cluster inv_1 INV*]
set write_term [free_spare $maint_cluster nor2 NOR2*]
set next_terms [free_spare $maint_cluster ao22 AO22*]
set next_reset [free_spare $maint_cluster or2 OR2*]
set read_term [free_spare $maint_cluster ao21 AO21*]
set bit_driver [free_spare $maint_cluster buf BUF*]
set gate [free_spare $spine_cluster or2 OR2*]

# The bit crosses about 250 um to the gate, so a buffer of the cluster nearest the midpoint repeats it
lassign [$bit_driver getLocation] driver_x driver_y
lassign [$gate getLocation] gate_x gate_y
set middle_cluster [cluster_near [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]]
set bit_repeater [free_spare $middle_cluster buf BUF*]
puts "eco1: MODE bit 2 from cluster $maint_cluster, repeater from $middle_cluster, gate from $spine_cluster"

# Bit 2 and its next state: D = hold.bit + write.data + reset, where write.data = NOR(hold, QN of the data),
# since the write term is the inverse of the hold term
set forward_disable [new_net eco1_forward_disable]
set forward_disable_write [new_net eco1_forward_disable_write]
set forward_disable_kept [new_net eco1_forward_disable_kept]
set forward_disable_next [new_net eco1_forward_disable_next]
reconnect $bit_inverter A [pin_net $bit_flop QN]
reconnect $bit_inverter Y $forward_disable
reconnect $write_term A $mode_hold
reconnect $write_term B $write_data_n
reconnect $write_term Y $forward_disable_write
reconnect $next_terms A1 $mode_hold
reconnect $next_terms A2 $forward_disable
reconnect $next_terms B1 $forward_disable_write
reconnect $next_terms B2 $forward_disable_write
reconnect $next_terms Y $forward_disable_kept
reconnect $next_reset A $forward_disable_kept
reconnect $next_reset B $core_reset
reconnect $next_reset Y $forward_disable_next
reconnect $bit_flop D $forward_disable_next

# Read-back: read_data_held[2] D = old D + select.bit
set read_select [new_net eco1_mode_read_select]
set read_data_bit [new_net eco1_read_data_2]
reconnect $select_inverter A $read_select_n
reconnect $select_inverter Y $read_select
reconnect $read_term A1 $forward_disable
reconnect $read_term A2 $read_select
reconnect $read_term B $read_data_next
reconnect $read_term Y $read_data_bit
reconnect $read_data D $read_data_bit

# Gate: the functional loads of s3_covered's QN see NOT s3_forward = QN + bit
set forward_disable_far [new_net eco1_forward_disable_far]
set forward_disable_spine [new_net eco1_forward_disable_spine]
set forward_n [new_net eco1_s3_forward_n]
reconnect $bit_driver A $forward_disable
reconnect $bit_driver Y $forward_disable_far
reconnect $bit_repeater A $forward_disable_far
reconnect $bit_repeater Y $forward_disable_spine
reconnect $gate A $covered_n
reconnect $gate B $forward_disable_spine
reconnect $gate Y $forward_n
foreach load $covered_loads {
  lassign $load inst pin
  reconnect $inst $pin $forward_n
}

foreach inst $spares_used {
  $inst setDoNotTouch 1
}

# The covered bit's QN must now drive the gate and scan inputs alone
foreach load [loads_of $covered_n] {
  lassign $load inst pin
  if { $inst != $gate && !($pin == "SI" && [string match SDF* [master_of $inst]]) } {
    eco_fail "s3_covered's QN still drives [$inst getName]/$pin"
  }
}

# Wires of the touched nets
# They are taken off here and routed in a session of their own, in which every other wire is held.
set names {}
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set names [lsort $names]
puts "eco1: [llength $names] nets to route: $names"

set out [open $::env(RESULTS_DIR)/6_0_eco_touched.txt w]
puts $out [join $names \n]
close $out

set used {}
foreach inst $spares_used {
  lappend used [$inst getName]
}
puts "eco1: spares used: [lsort $used]"
set out [open $::env(RESULTS_DIR)/6_0_eco_spares.txt w]
puts $out [join [lsort $used] \n]
close $out
write_def $::env(RESULTS_DIR)/6_0_eco_patched.def
