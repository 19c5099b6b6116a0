# Spare cell clusters for metal-only fixes, placed by query after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents
# The kit has no 2:1 mux, so the second AO22 with one of the inverters stands in for it. Every input is tied low
# through the cluster's own tie cell, and every gate output stays open. The flops are scan flops like all others,
# so the stitch puts them into the chains and the tree clocks them.
set spare_cells {
  flop_0 SDFHx1  flop_1 SDFHx1  inv_0 INVx1  inv_1 INVx1  nand2 NAND2xp5  nor2 NOR2xp33  and2 AND2x2
  or2 OR2x2  ao21 AO21x1  oai21 OAI21xp5  ao22 AO22x1  mux2 AO22x1  buf BUFx4
}

# Macros by place
set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_srams $inst }
    fakeram7_128x64 { lappend tag_srams $inst }
  }
}
if {[llength $data_srams] != 16 || [llength $tag_srams] != 8} {
  utl::error FLW 746 "spares.tcl: found [llength $data_srams] data and [llength $tag_srams] tag SRAMs"
}

proc box_of {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

# Ways from west to east, each a pair of SRAMs with its channel between them
set data_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data_srams]
lassign [box_of $data_srams] - row_y0 - row_y1
lassign [box_of $tag_srams] tag_x0 tag_y0 tag_x1 tag_y1
set core_y0 [$core yMin]
set core_y1 [$core yMax]

set targets {}
for {set way 0} {$way < 8} {incr way} {
  set west [[lindex $data_srams [expr {2 * $way}]] getBBox]
  set east [[lindex $data_srams [expr {2 * $way + 1}]] getBBox]
  set x [expr {([$west xMax] + [$east xMin]) / 2}]
  dict set targets way${way}_lower [list $x [expr {$row_y0 + ($row_y1 - $row_y0) / 4}] channel]
  dict set targets way${way}_upper [list $x [expr {$row_y0 + 3 * ($row_y1 - $row_y0) / 4}] channel]
  dict set targets way${way}_south [list $x [expr {($core_y0 + $row_y0) / 2}] band]
  dict set targets way${way}_north [list $x [expr {($row_y1 + $core_y1) / 2}] band]
}

# Spine
# Four clusters in a row north and south of the tag block, one beside it on either side, and one in each of its
# comparator channels.
set spine_x0 [[[lindex $data_srams 7] getBBox] xMax]
set spine_x1 [[[lindex $data_srams 8] getBBox] xMin]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$spine_x0 + ($spine_x1 - $spine_x0) * (2 * $column + 1) / 8}]
  dict set targets spine_north_$column [list $x [expr {($tag_y1 + $core_y1) / 2}] spine]
  dict set targets spine_south_$column [list $x [expr {($core_y0 + $tag_y0) / 2}] spine]
}
set tag_y [expr {($tag_y0 + $tag_y1) / 2}]
dict set targets spine_west [list [expr {($spine_x0 + $tag_x0) / 2}] $tag_y spine]
dict set targets spine_east [list [expr {($tag_x1 + $spine_x1) / 2}] $tag_y spine]

set tag_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tag_srams]
foreach {name first} {tag_west 1 tag_east 5} {
  set west [[[lindex $tag_srams $first] getBBox] xMax]
  set east [[[lindex $tag_srams [expr {$first + 1}]] getBBox] xMin]
  dict set targets spine_$name [list [expr {($west + $east) / 2}] $tag_y spine]
}

# Maintenance registers of the core clock
# They are the u_maint flops whose clock pin is on the clk tree, found through clock gates and buffers. The
# cluster goes to their centre, wherever the placer has put them.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$driver getInst] findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set maint_x {}
set maint_y {}
foreach inst [$block getInsts] {
  if {[string match u_maint* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]
      && [clock_source [$inst findITerm CLK]] eq "clk"} {
    set box [$inst getBBox]
    lappend maint_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend maint_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $maint_x] == 0} {
  utl::error FLW 747 "spares.tcl: no u_maint flop on clk"
}
dict set targets maint [list [expr {[tcl::mathop::+ {*}$maint_x] / [llength $maint_x]}] \
  [expr {[tcl::mathop::+ {*}$maint_y] / [llength $maint_y]}] maint]

# Clock root
set clock_net [[$block findBTerm clk] getNet]

# Clusters
# Each cluster is laid out in rows about 3 um wide around its target, narrow enough for a way channel, and the
# detailed placer legalizes it with everything else.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set row_width [expr {round(3.0 * $dbu)}]
set cluster_count 0
set cell_count 0
set area 0
dict for {cluster target} $targets {
  lassign $target target_x target_y region
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {role master_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${master_name}_ASAP7_75t_L] spare_${cluster}_$role]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      $iterm connect $tie_net
    }
    if {[string match SDF* $master_name]} {
      [$inst findITerm CLK] connect $clock_net
    }
    lappend members $inst
  }
  $tie_net setDoNotTouch 1

  set x [expr {$target_x - $row_width / 2}]
  set y [expr {$target_y - $row_height}]
  set used 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $width > $row_width} {
      set y [expr {$y + $row_height}]
      set used 0
    }
    $inst setLocation [expr {$x + $used}] $y
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr used $width
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    incr cell_count
  }
  incr cluster_count
}
utl::info FLW 748 [format "spares: %d clusters, %d cells, %.1f um2" $cluster_count $cell_count \
  [expr {$area / $dbu / $dbu}]]
