# Picture of the placed design for the README

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$root/build/flow/place/fantail_l1d.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "$root/doc/layout.png"}]

foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/fakeram_256x128.lef \
               $platform/lef/fakeram7_128x64.lef] {
  read_lef $lef
}
read_def $def

# Placement density over the macros
# At this width the cells themselves are below a pixel, so the picture shows their density instead. Rails
# and straps are left out, since they would cover it. The routed view shows the signal wires instead, and
# leaves out the filler cells, which would cover the density.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false}]
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "routing"} {
  lappend options -display_option [list "Instances/Physical/Fill cell" false]

  # Short macro names
  # The full instance names don't fit across an SRAM at this width. This session writes no database, so
  # the macros are renamed here for the picture only.
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {u_way_(\d+)\.u_sram_(even|odd)} $name -> way half]} {
      $inst rename "way${way}_$half"
    } elseif {[regexp {u_tag_(\d+)\.u_ram} $name -> way]} {
      $inst rename "tag$way"
    }
  }
} else {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 1200 {*}$options $image
