# Scan flops in place of plain flops

# Synthesis maps every register to a rising-edge flop with only QN (DFFHQN), whose scan twin SDFH has the
# same D, CLK and QN pins. The database swaps masters only between cells with the same pins, so each flop is
# built anew under its own name with its D, CLK and QN nets. SE and SI stay open until the chains are
# stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_$library"]
  if {$twin eq "NULL"} {
    utl::error FLW 731 "scan_swap.tcl: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}

# No other flop may remain
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    utl::error FLW 732 "scan_swap.tcl: [$inst getName] is a $name, which has no scan twin"
  }
}
utl::info FLW 733 "scan swap: $swapped flops now scan flops"
