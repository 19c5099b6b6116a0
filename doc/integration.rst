==============================
Fantail-L1D integration notes
==============================

Fantail-L1D comes to the core tile as one hard block, ``fantail_l1d``, a strip of 432.216 x 99.09 um placed unrotated
(R0) between the load-store unit to the north and the L2 slice to the south. It has two clocks, ``clk`` at 800 MHz and
``clk_mnt`` at 100 MHz, one supply net of each kind, and 873 signal pins on three edges. The tile routes over it on
M8 and above only, because the abstract blocks M1 to M7 over the whole outline. What the ports do is given in the
interface description, and the block itself in the specification.

The block comes in two revisions, the base and the final (store-to-load forwarding), with the same outline, pins,
supply straps and view names. Unless a figure names another source, figures of both revisions come from the
whole sign-off runs of the layouts of release 1.2, as recorded in the run record "Spare cells in both revisions".
Pin and strap positions are read from the hand-off abstract and agree with the routed DEF. All
positions are in um from the lower left corner of the die.

Signal pins
===========

The edge, layer and order of every port are fixed in ``flow/pin_order.txt``, which was frozen with the RTL. Buses
are placed in ascending bit order, west to east on the north and south edges and south to north on the east edge,
evenly over the stretch in the table.

=====  =====  =====  ================  ==========  ============================================================
edge   layer  pins   centres (um)      pitch (um)  ports, in order
=====  =====  =====  ================  ==========  ============================================================
north  M5     287    x 101.96-330.25   0.798       ``lsu_req_wdata``, ``_be``, ``_addr``, ``_op``, ``_id``,
                                                   ``_valid``, ``_ready``, ``lsu_rsp_valid``, ``_id``,
                                                   ``_fault``, ``_data``
south  M5     490    x 101.82-330.40   0.467       ``l2_fill_data``, ``_id``, ``_valid``, ``l2_miss_valid``,
                                                   ``_ready``, ``_id``, ``_addr``, ``l2_inv_valid``, ``_ready``,
                                                   ``_ack``, ``_addr``, ``l2_st_valid``, ``_credit``, ``_addr``,
                                                   ``_be``, ``_data``
east   M6     96     y 1.62-97.49      1.009       ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``, ``clk``,
                                                   ``clk_mnt``, ``rst_mnt_n``, ``mnt_req``, ``_we``, ``_addr``,
                                                   ``_wdata``, ``mnt_ack``, ``mnt_rdata``
=====  =====  =====  ================  ==========  ============================================================

The north and south pins are 0.024 x 0.084 um shapes on the die edge, and the east pins 0.070 x 0.032 um. The
north and south stretches cover twice the width of the spine and are centred on it, so the wires from the LSU and the
L2 should arrive over the middle 230 um of the strip. The east pins are on M6 because the SRAM of way 7 stands flush
with the east core edge and blocks M1 to M4 there. ``clk`` is at y = 19.73 um and ``clk_mnt`` at y = 20.75 um.

Supply pins
===========

VDD and VSS are brought out as M7 straps across the full core height. They are the block's only supply pins, and
the tile's grid must land on them from M8, which runs east to west over the block and crosses every strap.

======  =====  ==========  ==========  =====  ===============================  ====================
net     layer  width (um)  pitch (um)  count  strap centres, x (um)            extent, y (um)
======  =====  ==========  ==========  =====  ===============================  ====================
VSS     M7     0.544       10.8        40     3.78 + 10.8 k, k = 0 to 39       1.071 to 98.019
VDD     M7     0.544       10.8        40     9.18 + 10.8 k, k = 0 to 39       1.071 to 98.019
======  =====  ==========  ==========  =====  ===============================  ====================

The requirements allow a static IR drop of 3% per rail, and the drops of the block and of the tile's grid add.
The 3% is therefore split, with 2% for the block, counted from its M7 straps, and 1% for the tile, from the bumps
down to the straps. At the 0.7 V of the analysis the tile's share is 7 mV. Sign-off holds the block to its 2%,
and the runs read 0.58% on VDD (4.06 mV) and 0.74% on VSS (5.18 mV on the base, 5.17 mV on the final), worst at the
tag SRAMs in the spine. These
figures are estimates, because the analysis fed every one of the 80 straps as an ideal supply along its whole
length. A tile grid that lands on fewer straps needs the analysis run again with its own vias.

Clocks
======

Both clock trees start at the east pins and are built inside the block, so the tile supplies only the source
latency. The table gives the mean clock arrival at the block's registers, which is the insertion delay to plan
with, and the largest offset of a port register from that mean. The arrivals count from the ideal edge at the
assumed driver of the clock pin (a ``BUFx2_ASAP7_75t_L``, which adds about 17 ps at SS), with extracted wires and
midway between the early and late arrival under the 5% derate.

=========  ==================  ===========  ===========  ===============  ===============
revision   corner              ``clk``      ``clk``      ``clk_mnt``      ``clk_mnt``
                               arrival      port skew    arrival          port skew
=========  ==================  ===========  ===========  ===============  ===============
base       SS, 0.63 V, 100 C   405 ps       15.1 ps      320 ps           1.6 ps
base       TT, 0.70 V, 25 C    301 ps       11.3 ps      237 ps           1.2 ps
base       FF, 0.77 V, 0 C     242 ps       9.8 ps       189 ps           1.1 ps
final      SS, 0.63 V, 100 C   417 ps       18.9 ps      399 ps           1.7 ps
final      TT, 0.70 V, 25 C    310 ps       16.4 ps      292 ps           2.0 ps
final      FF, 0.77 V, 0 C     250 ps       14.1 ps      229 ps           2.1 ps
=========  ==================  ===========  ===========  ===============  ===============

The port budgets below count from the mean arrival of the same row, so the insertion delay of the block does not
eat into them. The tile should therefore balance the clock of the LSU and L2 registers against these arrivals, and
any difference comes out of the budget. The two revisions differ by 12 ps in ``clk`` arrival at SS and by 79 ps in
``clk_mnt``, so a tile that swaps the base for the final must take the final's figures from its own views and
balance again.

The flow's own clock report (``make clock_report``) reads the same tree with the extracted wires and agrees with
the sign-off's mean arrival (405.4 ps at SS on the base) to the tenth of a picosecond.

Port budgets
============

Every output comes straight from a register, and most inputs go straight into one. The budget is the time that the
outside takes, counted from the mean clock arrival, and the block keeps the rest of the period less the setup
uncertainty. These inputs pass through logic or into a clock-gate enable before their first register, and the
block's share of their budget holds that logic:

* ``lsu_req_valid``, ANDed with the ready register, into the clock-gate enables of the request buffer entries, the
  buffer's pointers and count and the next ``lsu_req_ready``
* ``lsu_req_op`` bit 1, through the flag of a waiting segment operation into the next ``lsu_req_ready``
* the segment number and array index bits of ``lsu_req_addr`` and bits 46:0 of ``lsu_req_wdata``, through the
  select in front of the S1 register
* ``l2_miss_ready``, through the offer logic into ``l2_miss_valid``, the miss entries and the enable of the offer
  clock gate
* ``l2_fill_valid``, ANDed with the accept term into the clock-gate enables and pointers of the refill buffer, and
  ``l2_fill_id``, through the select of the head beat's miss entry
* ``l2_st_credit``, ANDed with the accept term
* ``l2_inv_valid``, with its ready register into the invalidation state and the enable of the clock gate of
  ``l2_inv_addr``, and in the final and its later revisions into the marks of the store queue
* ``mnt_we``, ``mnt_addr`` and ``mnt_wdata``, through the hold select of their registers
* ``scan_en``, through its buffer tree into the scan select of every flop, the test enable of every clock gate and
  the SRAM chip enables

Sign-off times these paths against the port delays, and the slack in the table includes them.

================  =================  ===========  ============  ===============  ======================
interface         ports              clock        input and     left inside the  worst setup slack at
                                                  output delay  block            SS (in, out), base
                                                                                 and final
================  =================  ===========  ============  ===============  ======================
LSU               ``lsu_*``          ``clk``      500 ps        710 ps           +181, +407 ps;
                                                                                 +167, +392 ps
L2                ``l2_*``           ``clk``      625 ps        585 ps           +175, +226 ps;
                                                                                 +169, +214 ps
maintenance       ``mnt_*``          ``clk_mnt``  4,500 ps      5,460 ps         +5,217, +5,250 ps;
                                                                                 +5,238, +5,208 ps
scan, chains 0-6  ``scan_en``,       ``clk``      500 ps
                  ``scan_in[6:0]``,
                  ``scan_out[6:0]``
scan, chain 7     ``scan_in[7]``,    ``clk_mnt``  500 ps
                  ``scan_out[7]``
================  =================  ===========  ============  ===============  ======================

The periods are 1.25 ns for ``clk`` and 10 ns for ``clk_mnt`` and for both clocks in shift. The minimum delays are
0, and hold is met at every port at every corner. The slack column is read from the sign-off's table of endpoints at
SS in ``func``, as the worst endpoint whose worst path starts at an input of the interface, and the worst output of
the interface. The reset
pins are asynchronous. Each is bounded to 1,250 ps from the pin to the first stage of its synchronizer, without a
hold check.

No driver or load is known for the neighbours, so the block was closed with every input, the clocks included,
driven by a ``BUFx2_ASAP7_75t_L`` and every output loading 4 fF (about one buffer input and 15 um of wire). A
neighbour that drives more weakly, or a longer wire, takes its cost out of the outside's share of the budget.

Reset
=====

The two domains reset independently. Each reset pin is synchronized by two flops in its own domain, so both the
assertion and the release act on the clock. A pulse must last at least 4 cycles of its own clock, and the control
outputs of a domain are low from the third rising edge after its reset is asserted.

After ``rst_n`` is released, the block writes an invalid tag into one set of all 8 tag SRAMs per cycle, 128 sets
in all, and the core domain counts as in reset until that sweep has ended. Counting the first rising edge of
``clk`` that samples ``rst_n`` high as edge 0:

=====  ==================================================================================================
edge   event
=====  ==================================================================================================
0      the synchronizer's first stage takes the release
1      the synchronizer output falls
2      the core logic leaves reset and the tag sweep starts
3-130  sets 0 to 127 are written, one per edge
131    ``lsu_req_ready`` and ``l2_inv_ready`` rise, and a refill beat or store credit sampled here is taken
132    first edge at which a request or an invalidation can be transferred
=====  ==================================================================================================

We read these edges from the RTL and checked them in a short simulation of the RTL, in which ``lsu_req_ready`` and
``l2_inv_ready`` were first sampled high at edge 132. The interface promises ready within 140 cycles, and the
testbench holds the block to that bound. Nothing is sent on the L2 port before edge 132. The L2 slice must reset its
side of the link with the same ``rst_n``.

``rst_mnt_n`` resets only the maintenance handshake, ``mnt_ack`` and ``mnt_rdata``. ``mnt_ack`` is low from the
third ``clk_mnt`` edge after the assertion, and the register file and all core traffic go on. A request in flight is
abandoned and never acknowledged. It is performed at most once, with the master's fields or not at all, because the
held fields have no reset. After the release the block takes a request only once it has sampled ``mnt_req`` low, so
a master that lowered it during the reset can start a new access in the first ``clk_mnt`` cycle after the release. A
core reset leaves the maintenance domain running. A request not yet performed then waits for the end of the tag
sweep.

Rules for the neighbours
========================

The block relies on these rules, which the interface description gives in full:

* The L2 performs the store-through writes and returns their credits in the order in which it received them, one
  ``l2_st_credit`` pulse per write. Credits carry no ID, so a credit out of order frees the wrong store.
* The L2 answers each accepted miss with exactly four beats in chunk order and never interleaves two refills. The
  block takes every beat, since the refill port has no ready.
* The L2 resets with ``rst_n`` and sends no beat or credit that belongs to a transfer from before the reset.
* The LSU takes a response in every cycle in which ``lsu_rsp_valid`` is high.
* The maintenance master drops ``mnt_req`` while ``rst_mnt_n`` is asserted and treats the request as lost.
* ``scan_en`` is held low in functional operation, and both resets are applied after shifting before functional
  operation starts again.

Scan
====

Scan is full, on 8 chains, chain *i* running from ``scan_in[i]`` to ``scan_out[i]``. In shift mode both clocks run
at 100 MHz with ``scan_en`` high. This selects the scan input of every flop, opens every clock gate and holds the
SRAM chip enables low, so shifting does not change the SRAM contents. ``scan_en`` reaches the flops through a buffer
tree inside the block and is timed as an input on ``clk`` with the LSU budget.

Every flop passes its inverted output to the next, and repair has put pairs of inverters on some links. The lengths
below were traced in the routed netlists of release 1.2, as the scan shift check does. An even count of inversions
returns the bit as shifted in, an odd count inverted.

=====  ============  ======================  ======================
chain  clock         base: flops,            final: flops,
                     inversions              inversions
=====  ============  ======================  ======================
0      ``clk``       1,518, 1,518            1,529, 1,529
1      ``clk``       1,519, 1,519            1,529, 1,533
2      ``clk``       1,519, 1,519            1,529, 1,537
3      ``clk``       1,518, 1,518            1,529, 1,531
4      ``clk``       1,519, 1,519            1,529, 1,529
5      ``clk``       1,519, 1,523            1,529, 1,529
6      ``clk``       1,519, 1,521            1,530, 1,540
7      ``clk_mnt``   82, 82                  82, 82
=====  ============  ======================  ======================

Every flop is on a chain: 10,713 in the base and 10,786 in the final, the 90 spare flops of each included (see Spare
cells and metal-only fixes). Chains 0 to 6 each cover one band of the strip and begin and end near the east edge.
The two revisions' chains differ in length and order, so each revision's scan patterns come from its own netlist.

Spare cells and metal-only fixes
================================

From release 1.2 both revisions carry 45 clusters of spare cells, 630 cells and 75.6 um² in the base (75.5 um² in
the final), laid out as the specification's section Spare cells gives. A cluster holds two scan flops, two
inverters, NAND2, NOR2, AND2, OR2, AO21, OAI21, two AO22 (one of which serves as the 2:1 mux that the kit lacks) and
a BUFx4, all LVT, with every input tied low through the cluster's own ``TIELOx1`` and every gate output open. The
spare flops are clocked from ``clk`` through the tree and sit on scan chains 0 to 6, with their functional input
tied low.

A fix finds its spares by name. Every spare is ``spare_CLUSTER_ROLE``, with the cluster named by its place
(``way3_lower``, ``way3_upper``, ``way3_south``, ``way3_north``, ``spine_north_0`` to ``spine_north_3``,
``spine_south_0`` to ``spine_south_3``, ``spine_west``, ``spine_east``, ``spine_tag_west``, ``spine_tag_east`` and
``maint``) and the role one of ``flop_0``, ``flop_1``, ``inv_0``, ``inv_1``, ``nand2``, ``nor2``, ``and2``,
``or2``, ``ao21``, ``oai21``, ``ao22``, ``mux2`` and ``buf``. The tie net is ``spare_CLUSTER_tie_lo``. To take a
spare into use, a fix moves its inputs off the tie net and loads its output. To take a spare flop, it moves only the
functional input (``D``) and leaves ``SI``, ``SE`` and the clock as they are, so the flop stays on its chain and its
leaf of the tree. The layout check reports the spares in use and fails on a spare that is half connected.

The routed final of release 1.2 is the reference for metal-only fixes. Its base layers are frozen from that
release on, and the base and final scripts and settings that build them (the RTL, ``flow/``, ``constraints/``,
``eco/final.patch`` and the synthesis and layout settings in ``tools/``) are not changed after it without a new
base-layer release. A fix after release 1.2 changes only wires and vias, and the tile can keep every view except
the netlist, SPEF, GDS and timing models.

Forward disable (ECO revision)
==============================

Release 1.3 adds ``MODE`` bit 2, forward disable, to the final by a change in metal only on the routed final of
release 1.2. The result is the ECO revision. Its cells and their places, fill included, its pins, pin order and
outline are those of release 1.2, and the frozen check of its sign-off holds them. The change takes ten spares: the
flop, both inverters, the NOR2, AO22, OR2, AO21 and buffer of cluster ``way7_upper``, the buffer of ``way4_upper``
and the OR2 of ``spine_west``. The other 620 stay free for later fixes.

The bit resets to 1 with ``rst_n``, so the ECO revision starts every core reset with forwarding off, and loads that
the final would forward are answered later, as the interface description gives (section Forward disable (ECO
revision)). ``MODE`` then reads 0x00000005. Software that wants forwarding writes ``MODE`` with bit 2 clear after
each core reset, as a read, modify and write that keeps bits 0 and 1. ``rst_mnt_n`` alone leaves the bit as it was,
and a write may land while loads are in flight (the window is given in section Maintenance access during traffic of
the interface description). The bit changes when a load is answered, never what it returns, so software that
leaves it set loses only the latency gain of forwarding.

A tile that holds the final can take the ECO revision by swapping the netlist, SPEF, GDS, timing models and
hand-off SDC (``make eco1-handoff``, into ``build/eco1/handoff/``). The abstract has the same pins and shapes as the
final's, listed in another order, and the pin order file is the same. The new wires run beside the maintenance
registers, whose ``clk_mnt`` arrivals rise by about 1 ps, so the hand-off SDC names another ``clk_mnt`` reference
register (``u_maint.write_data_held[13]``, 398.3 ps at SS and 228.0 ps at FF as means) while the ``clk`` reference
stays as in the final. ``make eco1-handoff_check`` passes on these views.

Speed grade of 1 GHz
====================

The speed grade ``fantail_l1d_final_1ghz`` is the ECO revision's function laid out again as a new mask set for
``clk`` at 1.0 ns. Its outline, pins, pin shapes, pin order and M7 straps are those of the final, and its sign-off
holds the first four against the final of release 1.2. Everything inside is new: cells, clock tree, wires and the
spare cells' places (placed by the same rules as in release 1.2). A tile that takes it swaps every view
(``make ghz-handoff``, into ``build/ghz/handoff/``), and ``make ghz-handoff_check`` passes on them. Its figures come
from the whole sign-off run of the layout of commit e9927cb (run record of the speed grade's sign-off).

=========  ==================  ===========  ===========  ===============
corner                         ``clk``      ``clk``      ``clk_mnt``
                               arrival      port skew    arrival
=========  ==================  ===========  ===========  ===============
SS         0.63 V, 100 C       412 ps       12.9 ps      90 ps
TT         0.70 V, 25 C        307 ps                    65 ps
FF         0.77 V, 0 C         247 ps       12.1 ps      51 ps
=========  ==================  ===========  ===========  ===============

The speed grade's clock tree is built without regard to the data paths, so its ``clk_mnt`` tree is not delayed
to match ``clk`` as in the final (399 ps at SS there), and a tile that balances the maintenance master's clock
against the final must do it again. The ``clk`` arrival differs from the final's by 5 ps at SS. Port skew is the
clock report's largest offset of a port register from the mean arrival.

The port times are the same fixed times as at 800 MHz, so less is left inside the block:

================  ===========  ============  ===============  ============================
interface         clock        input and     left inside the  worst setup slack at SS
                               output delay  block            (in, out)
================  ===========  ============  ===============  ============================
LSU               ``clk``      500 ps        460 ps           +23.2, +157.6 ps
L2                ``clk``      625 ps        335 ps           +21.1, +62.3 ps
maintenance       ``clk_mnt``  4,500 ps      5,460 ps         +5,292, +5,218 ps
================  ===========  ============  ===============  ============================

Hold at FF is met at every port, by at least 12.0 ps on the inputs and 52.1 ps on the outputs. The reset pins and the
maintenance crossing are bounded to 1,000 ps, one core period. ``clk_mnt`` and scan shift stay at 100 MHz, with the
scan ports at 500 ps as before. Two neighbours have less room than at 800 MHz: an LSU or L2 driver that is late by
more than about 20 ps beyond its budget now fails timing at SS, where the final had about 170 ps in hand.

Hand-off views
==============

``make handoff`` writes the views of the routed base into ``build/handoff/`` and ``make final-handoff`` those of
the routed final into ``build/final/handoff/``, under the same names. The three Liberty models are written
from the functional constraints, without the assumed input drivers and with zero source latency, since the tile's
tree supplies that. Each model is written in a session that loads only its own corner, because with both corners
loaded the fast model can take the slow corner's delays. ``make handoff_check`` holds the three models to their
corners: each must state its corner's voltage and temperature, all three must have the same pins and arcs, and on
every clock-to-output arc the delay must rise from FF to TT to SS. Both revisions' models pass (802 arcs on 401
outputs; median clock-to-output 330, 420 and 578 ps for the base, 343, 435 and 595 ps for the final), and the check
fails on ``tests/cases/handoff_views_mixed/``, whose fast model carries the slow one's delays.

==================  ==========================================  ============================================
view                files                                       contents
==================  ==========================================  ============================================
GDS                 ``fantail_l1d.gds``                         the routed layout with fill cells
abstract LEF        ``fantail_l1d.lef``                         outline, 873 signal pins, 40 M7 straps per
                                                                rail, obstruction of M1 to M7 over the die
Liberty             ``fantail_l1d_slow.lib``,                   SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                    ``fantail_l1d_typ.lib``,                    (0.77 V, 0 C), in ps and fF
                    ``fantail_l1d_fast.lib``
netlist             ``fantail_l1d.v``                           routed netlist without taps and fillers
SPEF                ``fantail_l1d.spef``                        extracted wires of the routed layout, one RC
                                                                corner
SDC                 ``fantail_l1d_func.sdc``,                   one stand-alone file for each mode (see
                    ``fantail_l1d_shift.sdc``                   Hand-off SDC)
pin order           ``pin_order.txt``                           a copy of ``flow/pin_order.txt``
==================  ==========================================  ============================================

The Liberty models all name their library ``fantail_l1d``, so a timing run loads them under separate corners. The
models leave out path exceptions with ``-through`` or
``-to``, so they may be a little tight at the crossings of the maintenance port.

The base and the final revision (store-to-load forwarding) share the outline, the pin order and placement, the
supply straps, the macro places and the names of every view, which sign-off's frozen check and the layout check
hold. The final adds 4.1% of logic and no pins. Its views replace the base's under the same names, with new timing
models, netlist, SPEF and GDS, so the tile can integrate the base and swap the files later. Its clock arrivals
differ (see Clocks), so the tile's clock balance must be redone with the final's views.

Hand-off SDC
------------

The hand-off SDC of each mode stands alone. It sources no other file, calls no procedure of an installed tool, and
writes every delay as a number. ``make handoff`` writes it from the routed layout, with both corners and the
extracted wires loaded, by sourcing the flow's constraints of that mode and writing every constraint back with its
objects named. The reasons for the exceptions are kept as comments. ``make handoff_check`` reads each file in a
fresh timer session with only the hand-off netlist, the SPEF and the kit's Liberty, at SS and at FF, and fails on
any warning, error or unconstrained endpoint.

Every port budget (LSU 500 ps, L2 625 ps, maintenance 4,500 ps, scan 500 ps) counts from the clock pin of one
register, named with ``-reference_pin``: the register whose clock arrives nearest the mean arrival at all registers
of that clock, at both corners. It does not count from the block's clock pin.

========  =========  ========================================================  =================  =================
revision  clock      reference pin                                             SS arrival (mean)  FF arrival (mean)
========  =========  ========================================================  =================  =================
base      clk        ``u_way_6.captured[43]$_DFFE_PP_/CLK``                    404.8 ps (404.8)   239.8 ps (239.8)
base      clk_mnt    ``u_maint.mnt_rdata[25]$_DFFE_PP_/CLK``                   319.3 ps (319.4)   188.2 ps (188.1)
final     clk        ``s3_wdata[43]$_DFF_P_/CLK``                              417.6 ps (417.5)   248.5 ps (248.5)
final     clk_mnt    ``u_maint.mnt_rdata[17]$_DFFE_PP_/CLK``                   397.3 ps (397.2)   227.4 ps (227.5)
========  =========  ========================================================  =================  =================

Arrivals count from the clock port, midway between early and late, on each revision's routed layout of release 1.2
(``make handoff`` and ``make final-handoff``). The means in parentheses lie within 2 ps of those in the Clocks
table, which sign-off reads with its own extraction of the wires. To express a budget from the clock port, add the
reference's arrival at that corner. For example, on the base an LSU input may reach its pin up to 904.8 ps after the
``clk`` edge at SS (739.8 ps at FF), and an LSU output is valid by 1,250 + 404.8 - 500 = 1,154.8 ps at SS, before
the 40 ps of uncertainty. ``make handoff_check`` passed on both revisions' views.

In ``shift`` the file holds ``scan_en`` at 1 on the pins of its buffer tree that lead to no clock gate (0 behind an
inverter) rather than on the port, 539 pins in the base and 992 in the final. With the kit's own Liberty, the timer
passes no clock edge through a clock gate whose SE is held at 1, which would leave the registers behind the 84 clock
gates unclocked. The scan flops and SRAM enables see the same values as with the port held. The count follows the
buffer tree of ``scan_en`` that the flow builds (``make scan_en_tree`` and ``make final-scan_en_tree`` print it). In
the routed base of release 1.2, 40 of the tree's 917 nets reach the 84 clock gates' pins, and 26 of those 40 also
drive 368 scan flop and logic pins directly, each of which then takes the value on its own pin; a branch that
reaches no clock gate takes it once, at its driver. In the final, 48 of 623 nets reach the clock gates, and 44 of
them also drive 795 other pins. The layouts of release 1.1 gave 16 pins in the base and 14 in the final; their trees
were not read again. The figures come from these targets on the base and the final built by the clean-clone run of
release 1.3, whose layouts are those of release 1.2.

Estimates
=========

These figures rest on models or assumptions that the tile may replace:

* The SRAMs (``fakeram_256x128`` and ``fakeram7_128x64``) have one typical Liberty view, which every corner uses.
  The constraints derate it by 10% early and late, twice the 5% of the kit's cells. Every path through an SRAM, the
  hold at the SRAM inputs and the SRAM arcs inside the hand-off Liberty models are therefore estimates.
* The IR drop takes the 4 mW of each data SRAM and the 2 mW of each tag SRAM as stated in the requirements, with the
  cell power from the activity of the workload run, and feeds the grid at every M7 strap (see Supply pins).
* Neither revision's SRAM macros carry a timing view other than the typical one, in the final as in the base.
