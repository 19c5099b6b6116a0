================================
Fantail-L1D floorplan and layout
================================

Fantail-L1D is laid out flat, as the one level ``fantail_l1d``, in a strip 432 um wide and 99 um tall. The 24 SRAMs
stand in a single row across the strip. Four data ways lie west of a central spine and four east of it, and the
spine holds the eight tag SRAMs with the S1 to S3 logic around them. The LSU port enters from the north edge, the L2
port from the south edge, and clocks, resets, maintenance and scan from the east edge.

The flow is OpenROAD-flow-scripts on the ASAP7 platform, with our own hooks in ``flow/`` for pins, macros, rows
and taps, the power grid, scan and timing repair. ``tools/`` says which programs run it. This page describes the
layout as built through routing, the GDS and sign-off, in the outline of 359 rows of release 1.1.

.. image:: layout.png

The picture shows the placement density over the SRAMs (orange), with the spine in the middle. The routed layout
is shown under Routing.

Outline
=======

The macro row sets the width and utilization sets the height, as the specification's floorplan section derives.
We define utilization as the standard-cell area (taps left out) over the core area that the macros leave free.

Each data way is two SRAMs of 16.72 um with a channel of 6.01 um between them. With corners on the site grid
(0.054 um) the ways repeat every 39.474 um, so the eight ways take 315.8 um. We kept the first estimate of 430 um
for the core width, which leaves a spine of 114.3 um. The tag block is 77.0 um wide, so the spine keeps 18.6 um of
rows on either side of it.

The height was first estimated, then computed from the first placement, and computed again at RTL freeze from the
routed base with 8% more for the final. That outline (367 rows, 99.09 um) is the one of release 1.0. The forwarding
drop then added only 1.6% of routed cell area, and the routed final took 45.2% of that outline. For release 1.1 the
height is computed from the routed final itself, A = 7,792 um²:

   H = (25,361 + A / 0.48) / W = (25,361 + 16,233) / 430.056 = 96.72 um

which rounds up to 359 rows of 0.27 um.

==========================  ====================  ===============================================
figure                      value                 note
==========================  ====================  ===============================================
core                        430.056 x 96.93 um    7964 sites by 359 rows
die                         432.216 x 99.09 um    core plus 1.08 um (4 rows) on every side, 42,828 um²
free core area              16,324 um²            core less 25,361 um² of SRAMs
final utilization           47.7%                 at the routed cell area of release 1.0
base utilization            47.0%                 the same, against the requirements' about 44%
aspect                      4.4 to 1
==========================  ====================  ===============================================

Both revisions use this outline and the pin order of RTL freeze. The base's utilization misses "about 44%" by three
points, which stays a listed miss, since the outline is sized for the final.

Macros
======

``flow/floorplan.tcl`` finds the SRAMs by instance name and places them. Every corner lies on the site grid in x,
and in y on a multiple of 2.16 um, which is both a whole number of rows and of M4 tracks, so that the SRAM pins
(all on M4) land on tracks in either orientation. The data row is centred in the core height and rounded up to that
grid, which puts it at y = 8.64 um, with a band of 7.56 um to the south and 5.37 um to the north. Rounding up gives
the south band the larger share, because the L2 port brings 490 pins against 287 from the LSU, and the refill
buffer and store data sit there. In global routing of release 1.0 the south band's M4 tracks over the spine were
94% used against 48% in the north band, so the eight rows that the shorter outline gives up come from the north.

============================  ===========  ====================================================
SRAMs                         orientation  position
============================  ===========  ====================================================
``u_way_N.u_sram_even``       MY           west SRAM of each way, pins on its east edge
``u_way_N.u_sram_odd``        R0           east SRAM of each way, pins on its west edge
ways 0 to 3                                from the west core edge, way 0 outermost
ways 4 to 7                                from the east core edge, way 7 outermost
``u_tag_array.u_tag_0``, 1    MY           column 0 of the tag block, from x = 177.660 um
``u_tag_array.u_tag_2``, 3    R0           column 1, across a channel of 5.04 um
``u_tag_array.u_tag_4``, 5    MY           column 2, back to back with column 1
``u_tag_array.u_tag_6``, 7    R0           column 3, across the second channel
============================  ===========  ====================================================

The two SRAMs of a way face each other across their channel, which holds that way's store merge, captured chunk
and hit register. No two SRAMs abut. Neighbouring ways, and tag columns 1 and 2, stand back to back at least 0.1
um apart, and the two SRAMs of a tag column 2.16 um apart. In the first routed layout the SRAMs touched, and the
router left M4 spacing markers wherever a wire reached a pin next to the seam (see ``runs/route_02_outline.rst``).
The tag block (28.08 to 73.44 um high) is centred on the data row in the spine, and each of its channels takes the
comparators of four ways.

Rows stop 1.0 um short of an SRAM at the sides and 1.08 um at the top and bottom. That is the only keep-out. We
set the macro placer's own halo to zero, because it turns a halo into soft blockages that fill the channels, and a
channel left empty sends the way's logic into the bands, 40 um away from the pins (see the run records). A 50%
partial blockage over the channels did no better, since legalization treats it as a full one.

Pins
====

``flow/pins.tcl`` places every port with ``place_pin``, in bit order, evenly over a stretch of its edge. The edge,
layer and order of the ports come from ``flow/pin_order.txt``, which is frozen with the RTL and shared by both
revisions.

=====  =====  ============================  =====  ===================================================
edge   layer  stretch (um)                  pins   order, west to east or south to north
=====  =====  ============================  =====  ===================================================
north  M5     101.6 to 330.6                287    store data, byte enables, address, op, ID, valid,
                                                   ready, response valid, ID, fault, load data
south  M5     101.6 to 330.6                490    refill data, ID and valid, miss, invalidate,
                                                   store valid, credit, address, byte enables, data
east   M6     1.08 to 98.01                 96     scan in and out, scan enable, rst_n, clk, clk_mnt,
                                                   rst_mnt_n, maintenance request, address, data,
                                                   acknowledge, read data
=====  =====  ============================  =====  ===================================================

The north and south stretches are twice the spine's width, centred on it, which gives a pitch of 0.80 um for the
LSU and 0.47 um for the L2, and 1.01 um for the east pins. The east pins use M6 because the SRAM of way 7 stands flush with the east core edge and
blocks M1 to M4 there.

Power grid
==========

``flow/pdn.tcl`` builds one grid for VDD and VSS.

=====  =========  ==========  =========  ==============================================
layer  width      pitch       direction  use
=====  =========  ==========  =========  ==============================================
M1     0.018      0.54        across     rails on every row
M2     0.018      0.54        across     rails on every row
M5     0.12       5.4         up         straps over logic and SRAMs, vias to M2 and M4
M6     0.288      5.4         across     straps
M7     0.544      10.8        up         straps that are the block's supply pins
=====  =========  ==========  =========  ==============================================

Each VDD strap on M5 stands 2.7 um, half the pitch, from its VSS strap. A strap reaches the M2 rails of its net
through a via stack with small pads on M3 and M4, and the global router charges each pad to one gcell edge. With
the two straps side by side, every 102.6 um a gcell boundary fell between them, and the edge there lost about three
of its twelve M4 tracks to the two stacks. Those columns made most of the global-route edges over the reserve
(run record "Global-route edges over the reserve").

The SRAMs bring VDD and VSS as M4 rails across their whole width, and the M5 straps that cross them pick them up
through a macro grid that only adds the M4 to M5 vias. Between M6 and M7 the via cuts are set 78 nm apart,
because the default arrays stand 34 nm apart and the kit's deck wants 45 nm between V6 cuts. The tile's grid lands
on the M7 straps from M8. Sign-off reads a static IR drop of 0.74% with the grid fed at every M7 pin shape, which is
an estimate until the tile's landing points are known.

Rows and taps
=============

``flow/tapcell.tcl`` places ``TAPCELL_ASAP7_75t_L`` as end caps and every 25 um along the rows, staggered from row
to row, so that every cell lies well inside 30 um of a tap along both its wells. The rows in the channels are
about 4 um long and get an end tap at each end. The script then looks at every row, and gives a tap at its west end
to any row that was left without one. With the current router none was, but a placer that skips short rows beside
macros would otherwise leave the channels untapped. The early sign-off judges the taps and passes them.

Scan
====

Synthesis maps every register to a rising-edge flop with only QN (``DFFHQNx1`` to ``x3``), and
``flow/scan_swap.tcl`` replaces each one after the floorplan with its scan twin ``SDFHx1`` to ``x3`` of the same
threshold voltage, under the same name and with the same D, CLK and QN nets. It stops if any other flop or a latch
is left.

``flow/scan_stitch.tcl`` stitches the chains after the first global placement, when every flop has a place. It
first runs ``flow/spares.tcl``, which places the 45 spare clusters of the specification's section Spare cells by
query (SRAM edges, the tag block and the centre of the ``clk``-domain maintenance flops), ties their inputs and
clocks their flops from ``clk``, so that the stitch takes the 90 spare flops into chains 0 to 6. The table below is
that of release 1.0; the chains of release 1.2 are listed in the integration notes, section Scan.

=====  ========  =====  ========================================================
chain  clock     flops  cells
=====  ========  =====  ========================================================
0-6    clk       1,505  bands of the strip from south to north, 1,505 or 1,506
                        flops each (10,623 scan flops in all, base)
7      clk_mnt   82     the maintenance pin registers, handshake and read data
=====  ========  =====  ========================================================

Each chain of the core clock covers one band of the strip. It runs west along the upper half of its band and back
east along the lower half, so both of its ends lie near the scan ports on the east edge. QN drives the next SI, so
every stage inverts, and the scan shift test must allow for that. No chain changes clock, so no lockup latch is
needed. A chain never ends on the first stage of a synchronizer. If it would, the last other flop of the chain moves
to its end.

The scan enable drives the clock gates and SRAM enables that it reaches in the RTL, and a buffer tree to the SE pin
of every flop. The tree groups the pins by place, 24 to a ``BUFx4``, then 12 of those to a ``BUFx12f``, and so on
until four or fewer are left, which hang on the port's input buffer. The repair after global placement resizes the
tree and buffers its long top nets. The netlist after global placement, with the chains, was proven equal to the RTL
with ``scan_en`` held low.

Placement and repair
====================

Placement uses the stock settings of the flow at a target density of 0.60, timing and routability driven, with
both corners (SS for setup and FF for hold) loaded. ``flow/repair.tcl`` repairs setup on the placement parasitics
before legalization. The clock is ideal until the tree is built.

The flow stops on any of these, so that continuous integration fails on them:

* a constraint that names an object that the netlist lacks, when the SDC is first read,
* an endpoint that no constraint times (an endpoint that only a ``set_max_delay`` reaches counts as timed),
* a supply pin of any cell without its net,
* a macro outside the core, off the site grid, not fixed, or overlapping another one.

After global placement ``build/flow/place_global/`` holds the DEF, the netlist with scan chains (taps removed) and
a timing summary. ``build/flow/floorplan/`` and ``build/flow/place/`` hold the same after the floorplan and after
detailed placement. An input pin without a net (SE and SI before the chains are stitched) is not taken for an
untimed endpoint.

Layout check
============

``scripts/check_layout.py`` reads the placed DEF and ``flow/config.mk`` and holds them to the floorplan and scan
targets. It fails on any item below, and also when a file is missing or a DEF section can't be read.

==================  ===========================================================================
item                passes when
==================  ===========================================================================
utilization         the standard-cell area over the free core area is from 40% to 50%
macros/count        16 data and 8 tag SRAMs are found by name
macros/row          16 data SRAMs in one row with bands of 3.5 to 9 um, each way MY then R0 with a
                    channel of 5.5 to 7 um, ways 0 to 7 from west to east, 8 tag SRAMs in four
                    columns MY, R0, MY, R0 with channels of 4.5 to 6 um between ways 3 and 4, every
                    corner on the grids, fixed and inside the core
keepouts/halo       no row within the halos of the settings
keepouts/channels   all 12 SRAM channels (8 data, 4 tag) hold rows and no full blockage
pins/sides          ``lsu_*`` north, ``l2_*`` south, every other signal east
pins/supply         VDD and VSS pins on M7 only
scan/flops          every flop is a scan flop
scan/chains         8 chains from ``scan_in[i]`` to ``scan_out[i]`` through buffers or not,
                    every scan flop on exactly one, one clock a chain, ``clk_mnt`` alone on one,
                    no chain ending on a synchronizer's first stage
routing/layers      signals routed from M2 to M7
cells/slvt          at most 35% of the cells are SLVT
==================  ===========================================================================

It also prints the cell density of the bands, the spine and the channels, which the specification wants at about
60% or less.

Results
=======

The base RTL (33,466 cells from synthesis, 9,901 flops), at the SS corner with 5% OCV, 10% on the SRAMs, 40 ps of setup
uncertainty and ideal clocks:

=====================  ===============  =================
figure                 after global     after detailed
                       placement        placement
=====================  ===============  =================
worst setup slack      -144.8 ps        +129.9 ps
total negative slack   -262.4 ns        0
worst hold slack       -7.2 ps          -7.2 ps
final overflow         0.099
cell area              6,685 um²        6,548 um²
utilization            45.5%            44.5%
SLVT share             2.0%             6.1%
=====================  ===============  =================

After global placement the scan enable tree still drives its top nets across the strip unbuffered, and these paths
(scan enable to SE, timed at the core clock in this flow) are all of the negative slack. The repair buffers them.
After detailed placement the worst path runs from ``s3_addr`` to the victim choice of the miss entries.

==================  =====  =====  =====  =====  =====  =====  ================
region              band   band   spine  spine  spine  way    tag channels
                    south  north  south  north  sides  chan.
==================  =====  =====  =====  =====  =====  =====  ================
density             43%    42%    51%    55%    51%    36%    34%
==================  =====  =====  =====  =====  =====  =====  ================

Global placement with scan stitching and the export take 1 min 6 s on 8 threads from a clean build, and detailed
placement another 30 s. Each decisive run has a record in ``runs/``.

Clock tree
==========

The tree is built from ``flow/cts.tcl`` and ``flow/post_cts.tcl``. Both clocks get a tree of LVT buffers (BUFx4,
BUFx8 and BUFx12f), with clock wires estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um. The SRAM
clock pins stay on the clock net, and the tree builder balances them with the registers. Each pin loads 25 fF, so
hanging it on a register leaf after the tree clocked it late (see ``runs/route_01_sram_clock.rst``).

After the tree, ``post_cts.tcl`` does three things before any repair. It regroups each scan chain so that flops on
one leaf net follow each other, keeping the chain's flops and both of its ends. This took the hold buffers at the
tree from 10,112 to about 5,200. It gives every scan output a buffer of its own. It then sets
``::clock_tree_built``, reads the functional SDC again so that port delays count from the mean register arrival,
and repairs setup at SS and hold at FF with both corners loaded and a hold margin of 15 ps.

Hold repair runs as three steps, here and again after global routing (``flow/global_route.tcl`` wraps the stage's
repair the same way). Setup comes first. Then ``flow/hold_branches.tcl`` puts the hold delay of every end with less
than 250 ps of setup slack onto the short path's own branch, at the input pin nearest the end that has 50 ps more
setup slack than the end, until the end has 35 ps of hold slack. Then hold repair takes every other end, with the
kit's four LVT delay cells freed for that step alone (the platform bars every ``*xp*`` cell). In release 1.1 the
final's S1 segment register had four hold buffers in front of its setup-critical D pin; in release 1.2 it has none,
and the delay cells took the final's hold padding from 420 to about 300 um² (``runs/spares_01_release_1_2.rst``).

Routing
=======

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps a reserve of 25% on M2, M3, M5 and M7,
20% on M4 and 5% on M6 (``flow/global_route.tcl``). M6 is the only horizontal layer over the SRAM row, and with the
stock reserve the horizontal layers overflowed by 2,040 tracks. The flow repairs timing again on global-route
parasitics. After detailed routing the repair runs once more on extracted wires and routes the changed nets
again (``tools/route_repair.tcl``). ASAP7 has no antenna rules, so the antenna repair finds nothing.

Global routing ends with 2 gcell edges one track over the reserved capacity on M4, none over the real capacity, in
the south band at the east end of the spine. At both ends of the spine the band carries the most east-west wires
of the die, most of them the captured data of the ways heading for the way select. It is full there, and the
number of edges over the reserve moves with the placement. The detailed router leaves no marker.

.. image:: layout_routed.png

The routed layout without fillers, made by ``scripts/layout_image.tcl`` with ``LAYOUT_VIEW=routing`` on the final
DEF. M5 and M7 (vertical) run over the whole strip, and M6 carries the east-west buses over the SRAMs.

Finishing and checks
====================

Every row is filled with filler cells. The platform has no metal fill rules, so ``USE_FILL`` stays off. ``make
final`` writes ``build/flow/final/`` with the DEF, the netlist and the GDS that sign-off reads. Each stage from
``make cts`` on saves its DEF, netlist and timing (extracted wires go to the timer through a SPEF) in
``build/flow/STAGE/``.

================  ================================================================================
target            check
================  ================================================================================
``final_check``   ``scripts/check_layout.py`` on the final DEF (taps, fillers and decaps left out)
``clock_report``  ``scripts/clock_report.tcl``: port registers and SRAM clock pins within 62.5 ps
                  (5% of the period) of the mean register arrival, at SS and FF
``scan_shift``    ``tools/scan_shift.sh``: traces the 8 chains, then shifts 200 random bits through
                  each in the simulator at 100 MHz and checks them, inverted once per inverting stage
================  ================================================================================

Each check fails on a missing file, an unread report or a crash. The scan shift failed as it should on a netlist
with one SE pin tied low, and the clock report on the first tree, whose SRAM clocks were late.

==========================  =====================  =====================  =====================
figure (base)               first sign-off run     frozen outline         outline of 359 rows
==========================  =====================  =====================  =====================
outline (core)              430.056 x 98.01 um     430.056 x 99.09 um     430.056 x 96.93 um
worst setup, SS (sign-off)  +141.5 ps              +174.2 ps              +137.3 ps
worst hold, FF (sign-off)   +10.6 ps               +13.9 ps               +9.7 ps
global-route edges over     20                     22                     20
the reserve
router markers              16 (4 counted)         0                      0
clock latency, SS           413 ps                 385 ps                 362 ps
utilization                 46.1%                  44.3%                  46.9%
SLVT share                  3.0%                   2.9%                   0.9%
==========================  =====================  =====================  =====================

The sign-off figures of the frozen layout are in ``runs/signoff_02_frozen.rst``, and those of both revisions in the
outline of 359 rows in ``runs/signoff_06_outline_359.rst``. The clock latency of the last column is the mean
register arrival that sign-off reports.

Hand-off views
==============

``make handoff`` writes the views that the tile integrates into ``build/handoff/``: the GDS, an abstract LEF, a
Liberty timing model for SS, TT and FF, the pin order, the netlist and the extracted SPEF (``flow/handoff.tcl``), and a
stand-alone SDC of each mode (``flow/handoff_sdc.tcl``, described in Clocks and constraints, section Hand-off
constraints). ``make handoff_check`` reads each SDC back on the netlist and SPEF at both corners. Each model is
written in a session that loads only its own corner, because with both loaded the fast model can take the slow
corner's delays. The models are written without the SDC's driving cells, which would add the port driver's delay to
every arc, and without source latency, which the tile's tree supplies. A check of the output delay of
``lsu_rsp_valid`` reads 534 ps in the SS model against 311 ps in the FF model. The models leave out path exceptions
with ``-through`` or ``-to``, so they may be a little too tight, and they rest on the typical-only SRAM views.

Final revision
==============

The final revision (store-to-load forwarding) is built from the same scripts in the same floorplan. ``eco/final.patch``
holds its RTL, testbench and reference-model changes. ``make final_tree`` copies the sources to
``build/final/tree/``, applies the patch there and syncs the copy by content, so that files the patch leaves alone
keep their dates. The copy's ``build/`` points back at ``build/final/``, so ``make final-TARGET`` runs any target of
the base on the final (``make final-synth``, ``make final-final``, ``make final-handoff`` and so on) and writes into
``build/final/``. ``make final-layout_check`` and ``make final-final_check`` also hold the final's macros to the
places and orientations of the base's DEF (``--reference``). The final's sign-off configuration,
``signoff/fantail_l1d_final.toml``, includes the same locked limits and freezes the ports, pin shapes, pin order and
outline against the base's routed DEF.

The base's RTL, scripts and targets are unchanged by the final, so ``make`` still rebuilds the base's database.
The final's figures are in its run records in ``runs/``.

Open items
==========

* The south band is full at both ends of the spine, where global routing leaves 2 edges one track over the
  reserve. The detailed router closes them.
* The IR drop is an estimate, fed at every M7 strap, because the tile's landing points from M8 are not known yet.

Speed grade of 1 GHz
--------------------

The speed grade is built by ``make ghz-TARGET`` in a copy of the ECO revision's tree (``build/ghz/tree/``), with the
constraints of ``ghz/constraints/`` and the settings of ``ghz/flow.patch`` in place of the 800 MHz ones, so the
released layouts and their scripts stay as they are (``make released_layouts`` compares both DEFs with release
1.2 built from its commit). Floorplan, macros, pins, grid, taps, scan, spares and routing are those of the final.

Three settings differ, all for area, since the first layout at 1.0 ns met timing but held 49.1% of the free
core:

* Hold delay goes onto a short branch only at ends with less than 150 ps of setup slack
  (``HOLD_BRANCH_SETUP_FLOOR``), not 250 ps. At 1.0 ns the old floor counted 1,513 ends as setup-critical and
  padded each branch to 20 ps above the hold margin.
* Setup repair gives slack beyond its target back to area (``set_opt_config -spend_slack 1`` in the placement's
  repair hook).
* The clock tree is built without looking at the data paths (``FLOW_CTS_UNTIMED=1``, passed by every ``ghz-``
  target). The timed tree split its leaves into 1,556 buffers at 1.0 ns, the untimed one into 1,208.

Together they took the cell area from 8,020 to 7,927 um² (48.6%) and the flow's setup slack from +6.7 to +20.2 ps,
with the SLVT share at 12.9% (run record of the speed grade's area). ``make ghz-path_classes`` reports the worst
slack of each class of path on a stage's database.

Derivative with 256-bit data SRAMs
----------------------------------

The derivative is built by ``make w256-TARGET`` in a copy of the ECO revision's tree (``build/w256/tree/``) with the
derivative's RTL, bench, flow and tool patches (``w256/rtl.patch``, ``w256/bench.patch``, ``w256/flow.patch``,
``tools/w256.patch``) and the constraints of ``w256/constraints/``, whose only change is the SRAM derate on
``fakeram7_256x256``. The released layouts and their scripts stay as they are.

The eight data SRAMs stand in four facing pairs, way 0 mirrored against way 1 and so on, each pair across a
channel of 12.542 um. Neighbouring pairs stand back to back 0.122 um apart, and the spine and the tag block are
those of the final (x = 159.408 to 272.916 um). Each pair's logic is about 400 um², which the channel takes only if
the logic stays there. The capture register of each way, 256 flops, is therefore held in the way's channel through
global placement, each bit in the row of its own read pin, and released for repair and legalization
(``flow/tapcell.tcl``, ``flow/repair.tcl``). The two halves of the way select (ways 0 to 3 and ways 4 to 7) are
kept as nets in the RTL, because synthesis otherwise mixed terms of both sides in one tree and every bit crossed the
ends of the spine several times. The global router keeps only 5% of M5 and M7 in reserve, since those layers carry
no cell pins (run records of the derivative, w256_01 to w256_05).

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The width is the final's, and the height comes from the derivative's own cells at 48% of the free core area. The
first routed derivative (374 rows) had 8,646 um² of cells, and its macros take 8 x 33.25 x 84 + 8 x 16.72 x 21.6 =
25,233 um², so

   H = (25,233 + 8,646 / 0.48) / 430.056 = 100.56 um,

which rounds up to 373 rows. The outline is frozen with the RTL:

=========================  =============================================================================
item                       value
=========================  =============================================================================
core                       430.056 x 100.71 um, 7,964 sites by 373 rows, 1.08 um inside the die
die                        432.216 x 102.87 um, 44,462 um², 4.2 to 1
free core area             18,078 um²
data row                   y = 10.80 um, south band 9.72 um, north band 6.99 um
north pins (M5)            287, x = 101.964 to 330.252 um, the final's x positions, y = 102.828 um
south pins (M5)            490, x = 101.820 to 330.396 um, the final's x positions
east pins (M6)             96, y = 1.616 to 101.264 um, ``clk`` at 20.496 um, in the final's order
=========================  =============================================================================

In this outline the routed derivative fills 48.0% of the free area (8,685 um² of cells, run record of the
derivative's RTL freeze). The die is 1,634 um² larger than the final's 42,828 um², just under the plan's estimate of
44,500 to 45,200 um² of die and its height of 103 to 104.5 um, since synthesis put the derivative's added cells at
708 um², under the plan's 750 to 1,100 um².

Repair revisions
----------------

The held maintenance fields and the store queue's invalidation mark are mended in every configuration that is
delivered, and each repair is laid out again in the floorplan of the configuration it mends. The frozen
configurations keep their RTL, scripts and layouts. ``make base_eco1-TARGET``, ``eco2-TARGET``, ``ghz_eco1-TARGET``
and ``w256_eco1-TARGET`` build a copy of the frozen tree with the repair's patches on top:

==================  ==============================  ===============================================================
target prefix       copy of                         patches
==================  ==============================  ===============================================================
``base_eco1-``      the base                        ``eco/maint_fields.patch`` and its bench patch, and
                                                    ``eco/base_eco1_flow.patch``
``eco2-``           the ECO revision of the final   the same, and ``eco/forward_mark.patch`` with its bench patch
``ghz_eco1-``       the speed grade at 1.0 ns       the same as ``eco2-``
``w256_eco1-``      the derivative                  the same as ``eco2-``, and ``eco/w256_eco1_flow.patch``
==================  ==============================  ===============================================================

The constraints and outline are those of the frozen configuration, and so is the flow but for the two flow patches
below. A new layout was chosen over a fix in
metal from the spares, because the repair removes the reset of 41 flops and changes their load enable, and
changes the mark term of all eight store-queue entries. The frozen check of each repair holds its ports, pins,
pin order and outline to the layout it replaces: the routed base, the final of release 1.2 (for the final and
the speed grade, whose pins are the final's) and the routed derivative at its RTL freeze.

In the base's repair, legalization in the crowded north band stretched the maintenance spare cluster to 6.3 um,
over the layout check's 6 um, so ``eco/base_eco1_flow.patch`` lays that cluster out in rows of 2 um instead of 3.
In the derivative's repair, timing-driven global placement took out the input buffer of ``l2_miss_ready``, and
sign-off failed the port without a buffer. ``eco/w256_eco1_flow.patch`` therefore puts a buffer back at the pin of
any LSU, L2 or maintenance input left without one, before setup repair, and the repairs that follow keep it. Keeping
every port buffer as placed instead left three output buffers too small for their slew limit.

The scripts of the ECO revision's metal-only stage (``make eco1_layout``, ``eco/eco1_layout.tcl``,
``eco/eco_route.tcl``, ``eco/eco_import.tcl``, ``eco/hold_wires.py``) are no longer needed by a delivered
configuration. They stay in the tree outside ``make signoff`` and CI.
