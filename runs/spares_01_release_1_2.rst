Spare cells in both revisions
=============================

Release 1.2 puts 45 spare clusters into both revisions, so that a fix after the masks are cut can be made in metal
alone. The RTL of both revisions is unchanged, and so are the outline, pins and pin order. The clusters, their mix
and their places are in the specification's section Spare cells. They are made by ``flow/spares.tcl`` after the
first global placement, ahead of the scan stitch, so the 90 spare flops sit on chains 0 to 6 and hang on the
tree like every other flop.

Layouts
-------

Both revisions were laid out with 8 threads, the final first. Figures from the layouts of commit e7f3815:

======================================  ==================  ==================  ==================
figure                                  base                final               final, release 1.1
======================================  ==================  ==================  ==================
spare clusters, cells, area             45, 630, 75.6 um²   45, 630, 75.5 um²   none
cells after layout                      48,359              50,772              49,771
cell area, utilization                  7,645 um², 46.8%    7,926 um², 48.6%    7,868 um², 48.2%
hold cells at the ends, on branches     3,459, 578          4,467, 606          not counted
global route, edges over the reserve    50                  72                  17
global route, edges short of tracks     0                   0                   0
router violations                       0                   0                   0
farthest logic cell from a cluster      21.0 um             21.2 um             (none)
scan chains 0 to 6, flops each          1,518 or 1,519      1,529 or 1,530      1,516 or 1,517
======================================  ==================  ==================  ==================

The spares take 75.5 um², under 1% of either revision's cell area. The layout check holds every cluster within 4 um
of its place (12 um for the maintenance cluster), every spare input on its cluster's tie net, every spare flop on
``clk`` and on a chain, and every logic cell within 22 um of a cluster. In the base the ``clk``-domain maintenance
registers, and so the maintenance cluster, came out over way 4 in the north band (282.9, 94.0 um), in the final in
way 7's channel (409.9, 73.2 um). Repair sized one of the base's spare flops up to SDFHx2 for its scan link.

The edges over the global router's reserve rose from 17 and 20 to 72 and 50, all one or two tracks over on M2, M4
and M6 at the spine's ends, and none short of tracks. The detailed router finished clean on both, in the same time
as before, so they were left.

First layout, and what it cost
------------------------------

The first layout of the final with spares came to 49.0% after global routing and 49.1% once routed, just outside a
point of 48%. Of the 143 um² it gained against release 1.1, 75.5 um² were the spares. The cause of most of the rest
was hold repair, which had padded 5,067 ends with BUFx2 and BUFx4 (420 um², 5.2% of the cell area), because the
platform bars every ``*xp*`` cell, the kit's delay cells among them. Hold repair now frees the four LVT delay cells
for its own step only (``flow/hold_branches.tcl``). The final's hold padding fell to 304 um² and the layout to
48.4%, and setup repair still never uses a delay cell.

Hold delay on the short branch
------------------------------

In release 1.1 the final's S1 segment register ``s1_segment[35]`` had four hold buffers (98 ps at SS) between its
setup-critical D pin and the NAND2 that drives it, put there by hold repair for a short path into the same pin.
The short paths come from the request buffer's address flops and from ``lsu_req_addr[63]``, through the OA332 and
OA222 that feed the NAND2, while the setup-critical path comes from ``lsu_req_valid`` through the select tree into
another pin of the OA332.

Hold repair pads at the end, so the move is made ahead of it. After setup repair, at the clock tree and again after
global routing, every end whose setup slack is under 250 ps and whose hold slack is under the hold margin plus 20
ps gets its hold delay on the short path's own branch: the input pin on the worst hold path nearest the end whose
setup slack is 50 ps above the end's gets a delay cell, shared with the other loads of its net that have as much,
until the end meets the margin. The 20 ps above the flow's margin are needed because hold repair also pads ends
that meet hold narrowly, for coupling and variation. With the flow's own margin the two steps left two delay cells
in front of ``s1_segment[35]``, and with 35 ps on every end under 400 ps of setup slack the final grew to 49.2%.

==========================================  ======================  ======================  ======================
``s1_segment[35]``                          release 1.1             first spare layout      release 1.2
==========================================  ======================  ======================  ======================
cells between the NAND2 and the D pin       4 hold buffers (98 ps)  2 buffers (55 ps)       none
setup slack at SS (func)                    +128.2 ps               +205.5 ps               over +163.8 ps (WNS)
==========================================  ======================  ======================  ======================

In the routed final the step put 460 delay cells on 182 branches at the tree and 147 on 80 after global routing. Two
ends had no branch with enough setup slack (``u_miss_unit.fill_count[0]`` and ``[1]``) and were left to hold repair.

Check of the spare items on bad input
-------------------------------------

``tests/cases/spare_faults.py`` writes three copies of the routed final's DEF, each with one fault, and the layout
check fails each on the right item::

   FAIL spares/clusters: spare_way3_lower_and2 missing
   FAIL spares/places: cluster spine_north_1 at (207.0, 85.7), 5.1 um from its place (201.9, 85.7); cluster
        spine_north_1 spread over 13.8 x 0.8 um
   FAIL spares/connections: spare_way5_upper_nand2 is neither spare nor in use: 1 of 2 inputs tied, 0 outputs loaded

The unchanged DEF passes all four spare items.

Sign-off
--------

Both revisions were signed off on the layouts above with ``signoff run --record`` (8 threads for the base, 6 for
the final, side by side). Both ended SIGNOFF PASS, the base with 28 checks passed and the final with 29, its frozen
check included (ports, pins, pin order and outline unchanged against the base). ``runs/signoff.csv`` holds the
recorded figures of both. A first attempt with ``--record --release`` together was refused by the command, since the
release bars compare with the record::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

============================================  ======================  ======================
figure                                        base                    final
============================================  ======================  ======================
func setup WNS, SS / TT / FF                  +157.0 / +288.7 /       +163.8 / +284.5 /
                                              +350.7 ps               +340.5 ps
func and shift hold WNS, SS / TT / FF         +30.0 / +19.8 / +13.3   +32.2 / +18.7 / +12.5
                                              ps                      ps
shift setup WNS, SS / TT / FF                 +362.5 / +603.9 /       +491.8 / +720.0 /
                                              +741.8 ps               +855.0 ps
TNS, every mode and corner                    0                       0
router violations, DRC beyond stock, LVS      0, 0, pass              0, 0, pass
IR drop VDD / VSS (estimate)                  0.58% / 0.74%           0.58% / 0.74%
port skew at SS                               15.1 ps                 18.9 ps
SLVT share                                    2.1%                    1.4%
============================================  ======================  ======================

The worst setup path of both revisions at SS is now the 32-bit counter of the maintenance unit
(``u_maint.g_counter[4].value[1]`` to ``value[31]`` in the base, ``g_counter[1]`` in the final), and at TT and FF
the input ``l2_miss_ready`` into the miss unit's address register, as in release 1.1. The final's worst setup at SS
rose from +128.2 ps to +163.8 ps, since its old worst path, from ``lsu_req_valid`` into ``s1_segment[35]``, lost
its hold buffers. The worst hold paths run into the maintenance port registers and along scan links (+12.5 and
+13.3 ps at FF), as before.

The own checks of both routed layouts passed in ``make signoff`` on the same layouts (clock report, scan shift
through all 8 chains, four-state simulation, and the layout check with its spare items), except the base's
utilization target, which stays a listed miss (46.8% against about 44%). CI passed on a clean clone of e7f3815
(13 of 13).

Not run: ``signoff run --release`` on both at a release commit and ``make signoff`` on a clean clone, so release 1.2
is not tagged. The hand-off views were written again afterwards from the same layouts, and ``make handoff_check``
passed on both (median clock-to-output at FF, TT and SS 330, 420 and 578 ps for the base, 343, 435 and 595 ps for
the final).
