# Macro placement: one row of eight data ways with the tag block in the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

# Placement grid
# A macro corner sits on a site in x. In y it sits on a multiple of both the row height and the M4 track
# pitch (2.16 um), so the rows stay whole and the SRAM pins, all on M4, land on tracks in either orientation.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set y_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]

proc snap_up {value origin grid} {
  expr {$origin + int(ceil(double($value - $origin) / $grid)) * $grid}
}
proc snap_down {value origin grid} {
  expr {$origin + int(floor(double($value - $origin) / $grid)) * $grid}
}

# Macros by name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 711 "floorplan.tcl: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

set data_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set data_height [[[ord::get_db] findMaster fakeram_256x128] getHeight]
set tag_width [[[ord::get_db] findMaster fakeram7_128x64] getWidth]
set tag_height [[[ord::get_db] findMaster fakeram7_128x64] getHeight]
set way_channel [expr {round(6.0 * $dbu)}]
set tag_channel [expr {round(5.0 * $dbu)}]

# SRAMs never abut. Back to back, their M4 pin shapes come closer than the M4 spacing rule across the seam, so
# neighbours stand one site apart. Stacked tag SRAMs get one step of the y grid between them, which gives the
# wires that reach the pins next to the seam their own tracks.
set back_gap [expr {round(0.1 * $dbu)}]
set stack_gap $y_grid

# Data row
# The row is centred in the core height and then rounded up to that grid, so the south band is the wider one. It
# takes the L2 port, the refill buffer and the store data, and its horizontal tracks were the first to run
# short in global routing: in the outline of 367 rows M4 there was 94% used over the spine, against 48% in the
# north band. In the core of 359 rows the rounding leaves the south band as it was (7.56 um) and takes the
# 2.16 um from the north band (5.37 um). Each way is a pair of SRAMs whose pin edges face each other across a
# channel that holds the way's logic, so the west SRAM is mirrored. Ways 0 to 3 fill the core from its west edge
# and ways 4 to 7 from its east edge. Neighbouring ways stand back to back.
set row_y [snap_up [expr {($core_y0 + $core_y1 - $data_height) / 2}] 0 $y_grid]

set x $core_x0
for {set way 0} {$way < 4} {incr way} {
  set west_x $x
  set east_x [snap_up [expr {$west_x + $data_width + $way_channel}] $core_x0 $site_width]
  place [find_macro "^u_way_${way}\[./\]u_sram_even\[./\]"] $west_x $row_y MY
  place [find_macro "^u_way_${way}\[./\]u_sram_odd\[./\]"] $east_x $row_y R0
  set x [snap_up [expr {$east_x + $data_width + $back_gap}] $core_x0 $site_width]
}
set spine_x0 $x

set x [snap_down [expr {$core_x1 - $data_width}] $core_x0 $site_width]
for {set way 7} {$way >= 4} {incr way -1} {
  set east_x $x
  set west_x [snap_down [expr {$east_x - $way_channel - $data_width}] $core_x0 $site_width]
  place [find_macro "^u_way_${way}\[./\]u_sram_even\[./\]"] $west_x $row_y MY
  place [find_macro "^u_way_${way}\[./\]u_sram_odd\[./\]"] $east_x $row_y R0
  set x [snap_down [expr {$west_x - $back_gap - $data_width}] $core_x0 $site_width]
}
set spine_x1 $west_x

# Tag block
# Four columns of two SRAMs in the middle of the spine. Columns 0 and 1 face each other across the west
# channel and hold the tags of ways 0 to 3, columns 2 and 3 the east channel and ways 4 to 7.
set block_width [expr {4 * $tag_width + 2 * $tag_channel + $back_gap}]
set block_x [snap_down [expr {($spine_x0 + $spine_x1 - $block_width) / 2}] $core_x0 $site_width]
# The block is centred on the data row, to the nearest step of the y grid, so that the comparators sit level
# with the middle of the ways' pin edges whatever the bands take.
set block_height [expr {2 * $tag_height + $stack_gap}]
set block_y [snap_down [expr {$row_y + ($data_height - $block_height + $y_grid) / 2}] 0 $y_grid]

set column_x [list $block_x]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $tag_width + $tag_channel}] $core_x0 $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $tag_width + $back_gap}] $core_x0 $site_width]
lappend column_x [snap_up [expr {[lindex $column_x 2] + $tag_width + $tag_channel}] $core_x0 $site_width]
set column_orientation {MY R0 MY R0}

for {set tag 0} {$tag < 8} {incr tag} {
  set column [expr {$tag / 2}]
  set y [expr {$block_y + ($tag % 2) * ($tag_height + $stack_gap)}]
  place [find_macro "^u_tag_array\[./\]u_tag_${tag}\[./\]"] [lindex $column_x $column] $y \
    [lindex $column_orientation $column]
}
utl::info FLW 712 [format "macros: data row at y %.3f, spine %.3f to %.3f, tag block at %.3f %.3f" \
  [expr {$row_y / double($dbu)}] [expr {$spine_x0 / double($dbu)}] [expr {$spine_x1 / double($dbu)}] \
  [expr {$block_x / double($dbu)}] [expr {$block_y / double($dbu)}]]
