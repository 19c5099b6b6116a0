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
