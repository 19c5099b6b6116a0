SRAM gaps and the frozen outline
================================

The first routed layout left 16 router markers, all on M4 where SRAMs abut, and its routed base took 47.1% of the
free area (7,910 um² of cells in the 98.01 um outline), which would have left the final RTL near 51%. Sign-off
counted four of the markers::

   fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt: _12672_ and inst:u_tag_array.u_tag_4.u_ram
   at 232.870 49.704 um, _12800_ and inst:u_tag_array.u_tag_0.u_ram at 194.368 49.704 um, ...

We changed three things in one rebuild. Back-to-back SRAMs now stand at least 0.1 um apart and the two SRAMs of a
tag column 2.16 um apart (``flow/floorplan.tcl``). The outline was computed again from the routed base, 7,910 um²,
which gave 100.44 um. The reserve of M6 in global routing went from 10% to 5%, since M6 carries no cell pins.

The rebuild routed with no marker. Global routing still ended with a few edges one track over the reserved
capacity, all in the south band near the ends of the spine, where the buses from the L2 pins turn towards the ways.
None of these edges was over the real capacity. The data row had rounded down to y = 8.64 um, which left the south
band (7.56 um) narrower than the north band (8.88 um), against the specification. We round it up now, which gave the
south band 9.72 um. That took the last global-route figure from 13 edges over to 6, but the edges stayed at the same
places. A further trial with a reserve of 15% on M4 ended with 24 edges over, so M4 stays at 20%. Most of the
over-reserve edges lie 2 um west of the west end of the spine and 3.5 um east of its east end. We have not found
what fixes them there (the M2 to M5 via stacks under the M5 straps are a guess that was not checked). They cost the
detailed router nothing.

The trial outline came out with fewer cells than the layout it was sized from: 7,643 um² against 7,910, mostly
fewer hold buffers behind a shorter clock tree (insertion 217 to 234 ps at SS, against 413 ps). Its base took only
42.9%, and the final would have come to about 46%. A whole sign-off run on it (``SIGNOFF FAIL`` only on the three
pending rows that no longer matched anything, setup +146.6 ps, hold +7.6 ps) showed nothing else to mend. We
computed the outline once more from 7,643 um²: A = 1.08 x 7,643 = 8,254 um², H = 98.96 um, rounded up to 367
rows, 99.09 um. In that height the row sits at y = 8.64 um again, with bands of 7.56 um (south) and 7.53 um (north).

======================  ===================  ===================  ===================  ===================
figure (flow, routed)   first layout,        trial 100.44 um,     trial 100.44 um,     frozen 99.09 um
                        98.01 um             row rounded down     row rounded up
======================  ===================  ===================  ===================  ===================
router markers          16                   0                    0                    0
global route, edges     8                    13                   6                    22
over the reserve
worst setup, SS         +139.1 ps            +178.9 ps            +137.3 ps            +155.6 ps
worst hold, FF          +13.5 ps             +10.5 ps             +8.2 ps              +14.1 ps
cell area               7,910 um²            (not read)           7,643 um²            7,637 um²
utilization             47.1%                (not read)           42.9%                44.3%
cells (layout)          (not read)           (not read)           47,645               47,938
SLVT share              3.7%                 (not read)           0.7%                 2.9%
======================  ===================  ===================  ===================  ===================

The whole flow from synthesis to GDS now takes about 4 minutes on 8 threads. The sign-off run on the frozen outline
is recorded in ``runs/signoff_02_frozen.rst``.
