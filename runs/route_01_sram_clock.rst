SRAM clocks and the first routed layout
=======================================

In the first routed layout the SRAM clock pins had been taken off the clock net before the tree and each fed,
after the tree, from a buffer of its own on the input net of the nearest register leaf (a pin loads 25 fF, too much
for a leaf). The clock report on the placed tree showed those SRAMs clocked late against their registers::

   corner group              pins    min_ps   mean_ps    max_ps  offset_ps
   slow   SRAM clock pins      24     530.4     561.0     599.8       76.2
     u_way_1.u_sram_odd.u_ram/clk lies 76.2 ps from the mean register arrival, over the limit of 62.5 ps
   fast   SRAM clock pins      24     367.3     387.5     427.1       65.5

The same run also showed what the tree builder does with the pins left on the net: it balances them with the
registers on its own, within 5 ps at both corners (``u_tag_array.u_tag_7.u_ram/clk`` at 392.5 to 452.5 ps at SS,
``s2_kind[1]`` at 398.2 to 458.6 ps). So the SRAM clock pins now stay on the clock net. This costs 1,582 more hold
buffers at the tree (5,181 against 3,599), because every SRAM input needs 50 ps of hold and no longer gets it
from a late SRAM clock.

The first timing export of the routed stages also misled us. It ran ``extract_parasitics`` and then reported,
but the router's timer sees extracted wires only once they are written and read back as SPEF, so those reports
had no wires at all and showed 40 hold misses at SRAM inputs (worst -39.3 ps). The export now writes and reads a
SPEF. With wires, the same kind of layout has no hold miss.

The detailed router left 16 markers, all on M4 where SRAMs abut. Twelve lie between back-to-back SRAMs 0.02 um
apart (ways 0 to 1, 1 to 2, 2 to 3 and so on, and tag columns 1 and 2). Sign-off counts only the four where a
signal wire enters the seam between two stacked tag SRAMs::

   fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: _12672_ and inst:u_tag_array.u_tag_4.u_ram
   at 232.870 49.704 um, _12800_ and inst:u_tag_array.u_tag_0.u_ram at 194.368 49.704 um, ...

These come from the floorplan and are not mended by routing.

=========================  =====================  =====================
figure (routed, SS/FF)     SRAMs on own buffers   SRAMs on the clock net
=========================  =====================  =====================
hold buffers at the tree   3,599                  5,181
hold buffers at global     1,703                  1,978
route
worst setup (SS)           (sign-off) met         +129.0 ps
worst hold (FF)            (sign-off) met         +10.5 ps
router markers             16                     16
=========================  =====================  =====================

The right column adds the repair after routing (``tools/route_repair.tcl``), which found no hold miss and padded
377 narrow ends with 182 buffers. Both layouts were built in scratch copies of the flow's folder before the flow
itself was run again.
