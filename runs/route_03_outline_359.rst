Outline of 359 rows
===================

The forwarding drop added 1.6% of routed cell area, not the 8% from which the outline of RTL freeze was sized, and
the routed final filled 45.2% of that outline's free area against the requirements' 48%. The outline is now derived
from the routed final (7,792 um²): H = (25,361 + 7,792 / 0.48) / 430.056 = 96.72 um, rounded up to 359 rows, 96.93
um. The core is 430.056 x 96.93 um and the die 432.216 x 99.09 um (42,828 um², within the sign-off goal of 42,829).
Width, pin sides, pin order and the x positions of the north and south pins are unchanged.

Where the rows come from
------------------------

The macro row sits on a 2.16 um grid (whole rows and whole M4 tracks), so the eight rows had to come out of one band.
We read the route guides of both layouts of release 1.0 and counted, for every gcell column, the horizontal wires
that cross each band on each layer, against the tracks that the layer's reserve leaves. Means over the spine (x =
150 to 285 um) and over the ways, with the largest column in brackets:

=============  =================  =================  =================  =================
layer          south band, spine  south band, ways   north band, spine  north band, ways
=============  =================  =================  =================  =================
base, M2       63% (89%)          39% (93%)          23% (64%)          23% (60%)
base, M4       94% (115%)         60% (114%)         48% (84%)          43% (85%)
base, M6       69% (91%)          42% (88%)          28% (59%)          26% (54%)
final, M2      64% (88%)          41% (90%)          23% (53%)          26% (51%)
final, M4      95% (112%)         62% (113%)         49% (77%)          48% (79%)
final, M6      71% (88%)          42% (86%)          28% (48%)          27% (49%)
=============  =================  =================  =================  =================

The south band carries the L2 port's 490 pins and the buses from them to the store queue, the miss entries and the
refill buffer, and its M4 is nearly full over the spine. Taking 2.16 um from it would have left about 125% of M4
there. The north band carries the LSU port, whose wires mostly end in port registers near the edge, at about half
that load. The row therefore stays at y = 8.64 um, the south band keeps its 7.56 um and the north band goes from
7.53 to 5.37 um. The tag block is now placed by its centre on the data row's centre rather than the core's, which
keeps it exactly where it was (y = 28.08 um). Straps, taps, the east pins and the clock entry are placed by query
and pitch, and follow the new height without other changes: the east pins now stand 1.01 um apart, ``clk`` at y =
19.7 um, and the M6 straps lose their topmost pair.

Global-route trials
-------------------

Both revisions were taken to global route in the new outline, the final first, and compared with the release 1.0
databases, whose timing at that stage we exported again with the same script. Edges over the reserve are read from
the router's gcell grid saved in each global-route database (usage over capacity, per layer).

==========================  ===============  ===============  ===============  ===============
figure, at global route     base, 367 rows   base, 359 rows   final, 367 rows  final, 359 rows
==========================  ===============  ===============  ===============  ===============
edges over the reserve      2                20               9                17
by layer                    M4 2             M6 17, M2, M4,   M2 4, M4 4,      M6 9, M5 3,
                                             M5 1 each        M6 1             M3 2, M7 2, M2 1
edges short of tracks       0                0                0                0
worst setup, SS             +123.5 ps        +80.8 ps         +70.1 ps         +81.6 ps
worst hold, FF              +15.0 ps         +15.0 ps         +15.0 ps         +14.8 ps
==========================  ===============  ===============  ===============  ===============

Every edge is one track over the reserve and none over the real capacity. Of the base's 17 M6 edges, 7 lie at the
west end of the spine in the south band (x = 143 to 160 um, y = 1 to 11 um), 9 at its east end (x = 273 to 282 um,
eight of them over way 4's west SRAM, where the buses between the spine and the eastern ways cross on M6) and one
under way 5. These are the places
of the earlier records (run record "Global-route edges over the reserve"), now on M6 because the reserve there is
5%. The final's edges lie at the same two places and under way 5. None of them cost the detailed router anything in
the earlier layouts, and nothing in the maps pointed at a fix beyond the reserve itself, so both went on to
detailed routing unchanged.

The base's worst setup path at global route is now the segment buffer's search for its lowest free entry (valid
flop of entry 2 to the clock gate of entry 39), which is also the final's worst path in release 1.0. It lost 53 ps
against the base of 367 rows, where the same path had +133.5 ps and an L2 store-data output was worst. The final
gained 11.5 ps, and its worst path is now the miss unit's victim way from the S3 address register. Both stay above
the final's +70.1 ps of release 1.0 at this stage, so the segment buffer's fix named in the final's run record was
not needed.

Routed
------

==========================  ===============  ===============
figure, routed (flow)       base             final
==========================  ===============  ===============
worst setup, SS             +130.3 ps        +124.1 ps
worst hold, FF              +11.1 ps         +9.8 ps
router violations           0                0
cell area                   7,649 um²        7,868 um²
utilization                 46.9%            48.2%
SLVT share                  0.9%             1.6%
cells                       47,712           49,771
==========================  ===============  ===============

The final now lies within one point of 48%, and the own layout check passes it 13 of 13. The base fails only its
utilization target (46.9% against about 44%), which stands as the pending row ``base_utilization``: the outline is
sized for the final, and no cell is added or removed to move either figure. The sign-off runs of both layouts are
recorded in run record "Sign-off in the outline of 359 rows".
