# Global routing resources

# The stock reserve is 25% on every layer. Over the SRAM row only M5 to M7 are free, so M6 is the one
# horizontal layer there, and it carries the east-west buses between the ways and the spine. With the stock
# reserve the horizontal layers overflowed by 2,040 tracks around the east half of the spine, while M5 and M7
# were under 20% used. M6 has no cell pins, so it keeps a reserve of only 5% (at 10% the global router was
# still 8 tracks over). M4 keeps 20%, and M2, where most cell pins are reached, keeps the stock 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25

# Repair after global routing
# The stage repairs setup and hold in one call. As after the tree, hold goes onto short branches before the ends
# are padded, or this repair puts back the buffers in front of setup-critical registers.
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] hold_branches.tcl]
if {[info commands repair_timing_stock] eq ""} {
  rename repair_timing_helper repair_timing_stock
}
proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    repair_timing_stock {*}$args
    return
  }
  repair_timing_stock -setup
  repair_hold_on_branches 250 [expr {$::env(HOLD_SLACK_MARGIN) + 20}]
  repair_hold_with_delay_cells repair_timing_stock
}
