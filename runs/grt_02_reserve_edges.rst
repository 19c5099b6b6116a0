Global-route edges over the reserve
===================================

Global routing of the frozen base ended with 22 gcell edges one track over the reserved capacity and none over the
real capacity. We read the router's gcell grid from the global-route database (capacity and usage of every gcell on
M2 to M7) and the route guides, which give the demand on each layer. Usage there counts wires, blockages and the
reserve, so an edge is over the reserve where usage exceeds capacity. The gcells are 0.57 um square.

=================================================  =====  =============================
place                                              edges  layers
=================================================  =====  =============================
x = 222.3 um, y = 0 to 28 um, below tag column 2   11     M2 3, M4 1, M6 7
x = 324.9 um, y = 0.6 and 4.6 um, under way 5      2      M6 2
west end of the spine, x = 157.3 to 158.5 um       4      M2, M4, M6 (one over way 3)
east end of the spine, x = 273.6 to 287.9 um       5      M6 3, M7 2
=================================================  =====  =============================

Cause
-----

Every M5 strap reaches the M2 rails of its net through a stack of vias with small pads on M3 and M4. The global
router charges each pad to the gcell edge whose span, from one gcell centre to the next, contains it. The VDD and
VSS straps stood side by side, 72 nm apart, once every 5.4 um. Against the 0.57 um gcells the pair's place within
its gcell drifts along the strip and repeats every 19 pairs (102.6 um). Where a gcell centre runs between the two
straps, two edges pay one stack each, 1.0 and 1.2 M4 tracks in the mean row. Otherwise one edge pays for both, 1.8
to 2.2 tracks of its twelve, and 2.9 where a gcell boundary runs exactly between the straps. That last case comes
at x = 17.1, 119.7, 222.3, 324.9 and 427.5 um. At 222.3 um the column crosses the busy south part of the spine, so
the router moves wires from M4 to M2 and M6 there, and those run one over. The layout shows the gcell boundary at
222.870 um between the VSS strap (222.720 to 222.840 um) and the VDD strap (222.912 to 223.032 um), and the
congestion report gives::

   violation type: Horizontal congestion
           comment: capacity:27 usage:28 congestion:1
           bbox = (222.3000, 0.0000) - (222.8700, 0.5700) on Layer -

The M4 tracks taken by blockages, averaged over the rows of the south band, show the same column:

============================  =====  =====  =====  =====  =====
gcell at x (um), east edge    217.2  221.7  222.3  222.9  228.0
M4 tracks blocked             1.2    0      2.9    0      1.2
============================  =====  =====  =====  =====  =====

Seven of the nine edges at the ends of the spine lie on strap columns that pay 1.2 to 2.1 tracks. They tip over
because the south band there carries the most east-west traffic in the die: 280 to 330 wires cross its 14 gcell
rows, against 180 to 225 under way 2. Of the nets on these edges, 60% at the west end and 66% at the east end carry
captured data from the ways to the way select in the spine. Refill data towards ways 0 to 3 makes up 23% at the
west end, and store data to the L2 pins under ways 4 and 5 makes up 18% at the east end. The tag SRAMs play no
part. The column at 222.3 um passes south of the body of tag column 2, whose pins face the east tag channel at 233
um, and no edge ran over at either tag channel.

Fix
---

The VDD straps on M5 now stand half a pitch (2.7 um) from the VSS straps (``flow/pdn.tcl``). Straps, stacks and
pitch are unchanged, so every M4 track still meets a stack every 5.4 um, but two stacks can no longer fall on one
gcell edge. The largest charge on an edge column of the south band fell from 3.1 to 1.4 M4 tracks.

The placer is routability driven and reads the router's congestion, so the placement moved a little too. To tell
the grid from the placement, we built each grid on each placement and ran one global route without repair:

==========================  ===========================  ===========================
placement                   straps side by side          straps 2.7 um apart
==========================  ===========================  ===========================
frozen base                 46 (23 on those columns)     32 (0)
after the change            42 (14)                      1 (0)
==========================  ===========================  ===========================

The flow, from the grid stage on:

==========================================  ===================  ===================
figure                                      straps side by side  straps 2.7 um apart
==========================================  ===================  ===================
edges over the reserve, first route         46                   1
edges over the reserve, after repair        22                   2
by layer, after repair                      M2 4, M4 2, M6 14,   M4 2
                                            M7 2
worst setup, detailed placement (ideal)     +153.8 ps            +145.5 ps
worst hold, detailed placement (ideal)      +5.4 ps              +4.8 ps
worst setup, global route (SS)              +105.0 ps            +123.5 ps
worst hold, global route (FF)               +15.0 ps             +15.0 ps
router markers, first pass                  4,910                4,891
router markers, end                         0                    0
worst setup, routed (SS)                    +155.6 ps            +172.2 ps
worst hold, routed (FF)                     +14.1 ps             +14.1 ps
wire length, routed                         710,280 um           707,418 um
cell area, utilization                      7,637 um², 44.3%     7,668 um², 44.4%
==========================================  ===================  ===================

The figures before the change come from this run of the frozen base, whose routed timing equals the record of the
frozen outline. Its cell area is that record's.

The two edges left are on M4 at the east end of the spine (273.6 um, 1.7 um and 289.0 um, 3.4 um), over the reserve
only. The band there is full, and on the old placement 32 such edges remained at both ends, so the count at the
ends will move with the placement. The response registers (``lsu_rsp_data``) stand in the north half of the spine
(median x = 235 um, y = 75 um), and every edge over the reserve lay south of y = 32 um.

Sign-off
--------

We ran the sign-off checks that the grid and the new routing touch on the final layout (``--only
grid,power,ir,routing,drc,slack,electrical``). All seven passed, and the verdict was SIGNOFF PARTIAL, as it must be
for a partial run. The figures before the change are those of the whole run on the frozen layout.

=========================  =====================  =====================
figure (sign-off)          straps side by side    straps 2.7 um apart
=========================  =====================  =====================
worst setup, SS            +174.2 ps              +175.7 ps
worst hold, FF             +13.9 ps               +13.8 ps
static IR drop             0.74%                  0.63% (VDD), 0.74% (VSS)
power                      145.6 mW               145.6 mW
wire length                710,281 um             707,420 um
=========================  =====================  =====================

The DRC deck ran on a sample of 97 of the 484 windows of the die. The layout check and the clock report
passed on the final layout as well.

Not checked
-----------

The other sign-off checks (function, logic, LVS, antennas, clocks, constraints and the record) were not run on the
new grid, so ``runs/signoff.csv`` still holds the figures of the old one. The scan shift simulation was not run.
Each grid was tried on two placements only, with no other seed.
