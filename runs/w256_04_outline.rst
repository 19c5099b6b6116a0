Derivative with 256-bit data SRAMs: outline from the first placements
=====================================================================

The trial core of 377 rows was a first estimate. With the capture registers held in their channels, the layout of
377 rows had 8,672 um² of cells after detailed placement and 9,120 um² after the clock tree and hold repair. The
derivative's macros take 8 x 33.25 x 84 + 8 x 16.72 x 21.6 = 25,233 um², so at 48% of the free area

   H = (25,233 + 9,120 / 0.48) / 430.056 = 102.85 um,

which rounds up to 381 rows, 102.87 um. The flow patch now has that outline.

=========================  ============================================================================
figure                     value
=========================  ============================================================================
core                       430.056 x 102.87 um, 7964 sites by 381 rows
die                        432.216 x 105.03 um, 45,396 um², 4.1 to 1
free core area             19,007 um²
data row                   y = 10.80 um, south band 9.72 um, north band 9.15 um
spine, tag block           159.408 to 272.916 um, block at (177.660, 30.240) um, as in the final
north pins (M5)            287, x = 101.964 to 330.252 um, pitch 0.798 um, the final's x positions
south pins (M5)            490, x = 101.820 to 330.396 um, pitch 0.467 um, the final's x positions
east pins (M6)             96, y = 1.616 to 103.440 um, pitch 1.072 um, ``clk`` at 20.880 um
=========================  ============================================================================

The rounding does not move the data row, which stays at y = 10.80 um on the 2.16 um grid, so the four rows go to
the north band. The layout check passes all 16 items on the placed layout, shown in ``doc/layout_w256_03_place.png``.

Layout in 381 rows
------------------

Placement met timing at SS with more margin than in 377 rows, and the cells fill 45.3% of the free area after
detailed placement and 48.3% after the tree and hold repair (9,174 um²). Global routing failed again::

   [WARNING GRT-1285] 1889 nets must cross the edge of the area from (0.0, 0.0) to (305.5, 105.0) um, but at
   these settings the router counts 1850 tracks across it, so the route can't finish.
   [INFO RSZ-0038] Inserted 1864 buffers in 1791 nets.
   [ERROR GRT-0232] Routing congestion too high.

The router reads the same shortage at every run: the nets across the east end of the spine, at the pin edge of
way 4 (x = 305.5 um), outnumber the horizontal tracks over the whole height. With 377 rows it counted 1,998 nets
against 1,802 tracks, and in the first placement, whose way logic sat in the spine, 2,155 nets against 1,803
tracks at x = 273.0 um. Tracing those nets back through their buffers gives the 256-bit write data to ways 4 to 7
(with its bypass copies), the way-select terms of ways 4 and 5, store data, and spine logic spread east. Synthesis
merged the way-select terms of ways 4 and 5 into one OA332 (read for bit 0, at x = 297.6 um in the south band,
just west of the cut), so the captured data of both ways crosses it. The first route in 381 rows came to 3,064
tracks over, but the repair of that stage then buffered 1,791 nets for slew and the reroute ended at 9,928.

A trial in our build only, with 389 rows (core 106.11 um, data row at 12.96 um), did no better: 4,206 tracks over
before the repair and 9,048 after it. Height alone does not close the routing.

=====================================  =============  =============  =============  =============
figure                                 377 rows,      377 rows,      381 rows       389 rows
                                       M5/M7 25%      M5/M7 5%       (patch)        (trial)
=====================================  =============  =============  =============  =============
cells placed, utilization              8,672 um²,     8,672 um²,     8,615 um²,     (not read)
                                       46.8%          46.8%          45.3%
cells after tree and hold repair       9,120 um²      (same)         9,174 um²      (not read)
worst setup, placed (SS, ideal)        +94.8 ps       +94.8 ps       +115.5 ps      +142.9 ps
data SRAM to capture, placed           +745.0 ps      +745.0 ps      +770.4 ps      (not read)
SLVT share, placed                     15.6%          15.6%          3.6%           (not read)
nets / tracks across x = 305.5 um      1,998 / 1,802  1,998 / 1,802  1,889 / 1,850  (not given)
overflow, first route                  18,658         12,256         3,064          4,206
overflow, after the stage's repair     (not reached)  (not reached)  9,928          9,048
=====================================  =============  =============  =============  =============

Not checked
-----------

No layout routes, so the height rests on the cell area after the tree and hold repair, not on a routed layout, and
the repairs after global routing will add to it. The IR drop with 8 mW on each fakeram7_256x256 was not analysed,
and the grid was not checked beyond the flow's own check that every supply pin is connected.
