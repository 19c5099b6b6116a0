Derivative with 256-bit data SRAMs: vertical reserve of global routing
======================================================================

With the capture registers held in their channels, 7,780 tracks of the global-route overflow were vertical, most
of them in the two inner channels (run record of the held capture registers). Each bit of a data SRAM has its two
read pins 18.4 um apart on the pin edge (``rd_out[i]`` and ``rd_out[i + 128]``), and the chunk select, the write
data for the bypass and the cones that did not fit beside the flops all run up and down the channel. The global
router kept 25% of M3, M5 and M7 in reserve. M5 and M7 carry no cell pins, so their reserve goes down to 5%, as M6's
did for the same reason (``flow/global_route.tcl``). M3 keeps 25%, since the cells' pins are reached from it.
Placement is unchanged by this setting, and came out as in the held run (+94.8 ps).

======================================  ======================  ======================
figure (global route, 377 rows)         M5 and M7 at 25%        M5 and M7 at 5%
======================================  ======================  ======================
overflow, vertical M3 / M5 / M7         3,366 / 2,150 / 2,264   1,877 / 428 / 278
overflow, horizontal M2 / M4 / M6       3,666 / 2,956 / 4,256   3,185 / 2,497 / 3,991
overflow in all                         18,658                  12,256
usage M4 / M6                           73.2% / 70.2%           72.6% / 69.4%
wire length                             1,526,666 um            1,508,851 um
======================================  ======================  ======================

Global routing still failed (GRT-0116). Of the 12,256 tracks, 79% are horizontal, at both ends of the spine: 2,900
between x = 100 and 160 um (channel 1 and over way 3) and 6,650 between 260 and 340 um (over way 4 and in channel 2).
The remaining vertical overflow is on M3 in channels 1 and 2.

Not checked
-----------

Nothing after global routing ran. The reserve was changed on one placement only.
