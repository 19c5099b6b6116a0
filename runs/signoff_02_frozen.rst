Sign-off of the frozen outline
==============================

The layout of commit 02a9504 (RTL of commit 8f37af4, core 430.056 x 99.09 um, SRAMs apart) went through every check
of the sign-off in one run of 28 minutes on 8 cores, with ``--record``. It ended::

   SIGNOFF PASS fantail_l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three rows of ``signoff/pending`` that the first whole run had needed (M4 spacing at abutted SRAMs, one pin over
the slew limit, four scan outputs without a buffer) were removed before the run. A run on the trial outline of
100.44 um just before had failed only on those rows, each reported as matching nothing.

==========================  ======================  ======================
figure                      func                    shift
==========================  ======================  ======================
setup slack SS, TT, FF      +174, +280, +333 ps     +462, +678, +799 ps
hold slack SS, TT, FF       +34, +21, +14 ps        +34, +21, +14 ps
==========================  ======================  ======================

No endpoint fails, so the TNS is zero in both modes at every corner.

==============================  ==================================================================
figure                          value
==============================  ==================================================================
clock latency, skew, port skew  385 ps, 24 ps, 12 ps (SS), clock slew 34 ps
router violations               0
DRC beyond a stock block        0 (53,107 markers in the 12 rules that stock blocks break too)
LVS                             pass (metal and vias traced to the cells' pins, no device
                                extraction in this kit)
static IR drop                  0.74% (5.2 mV), an estimate: fed at the 40 M7 pin shapes of each
                                rail, SRAM power only as stated
power                           145.6 mW, of which 134.9 mW is the SRAMs' stated 4 and 2 mW
cells                           35,573 from synthesis, 47,938 placed, 7,637 um²
utilization, SLVT share         44.3%, 2.9% (layout check on the final DEF)
wire length                     710 mm, 592,934 vias
bench                           access_rate_pct 99.98, load_gbps 3.199
mutants                         27 of 30 over all modules, 17 of 20 in control logic (28 and 20 in
                                the third run below)
coverage                        100% of lines and branches
gate-level runs                 24 of 24 items
==============================  ==================================================================

The own checks ran on the same DEF and netlist and passed::

   PASS utilization: 44.3% (7637 um2 of cells in 17253 um2 left free by 24 macros; target 44% base, 48% final)
   slow   port registers     1915     197.4     211.6     240.3       23.1
   slow   SRAM clock pins      24     202.1     210.8     238.0       20.8
   CLOCK REPORT PASS
   SCAN SHIFT PASS
   FOURSTATE PASS

Timing on SRAM paths rests on the kit's typical-only SRAM views, with the 10% derate of the constraints, and the IR
drop on an assumed feed, so both are estimates. Six mutants survived this run; they are listed in the
verification plan. The
global router's last pass left 22 edges one track over the reserve (see ``route_02``).

``make signoff`` then ran on a clean clone of commit 53296e6, which adds only documents and the record to that
layout. It rebuilt synthesis and the layout (the same DEF), ran the sign-off and the own checks, and ended
``SIGNOFF PASS fantail_l1d: 29 passed`` (the record check now passing against ``runs/signoff.csv``) and ``6 passed,
0 failed`` after 39 minutes on 8 cores.

The testbench then got checks for four of the six surviving mutants (exact victims in every set, the fault count
up to saturation, writes abandoned during the tag sweep, ``mnt_rdata`` kept between reads). A third whole run, on
the same layout with that testbench (commit 7537a70, layout as of 02a9504), ended ``SIGNOFF PASS fantail_l1d:
28 passed`` in 27 minutes with unchanged timing, IR and power figures, mutants at 28 of 30 and 20 of 20, coverage
100%, gate-level runs 24 of 24, and the twelve runs taking 5.2 s of RTL simulation. The two survivors (15 and 17)
change only what the interface leaves free.

Worst paths
-----------

These excerpts come from the sign-off timing reports of the whole run on the frozen outline (``func`` at SS for
setup, at FF for hold). Places are the cells' origins in the routed DEF, in um from the die's south-west corner.

Worst setup path, ``func`` at SS, slack +174.2 ps. It starts at the L2 port ``l2_miss_ready`` (south edge) and ends
at the miss request's address register ``u_miss_unit.l2_miss_addr[31]``::

   Startpoint: l2_miss_ready (input port clocked by clk)
   Endpoint: u_miss_unit.l2_miss_addr[31]$_DFF_P_
                    0.0024    0.4128 ^ s2_addr[54]$_DFF_P_/CLK          (reference arrival)
                              0.6250    1.0378 v input external delay
        13.1793    0.0248    0.0212    1.0633 v input235/Y (BUFx6f_ASAP7_75t_SL)
         4.2617    0.0329    0.0603    1.1237 v _39073_/Y (OA331x2_ASAP7_75t_SL)
         5.2700    0.0255    0.0309    1.1545 v _44955_/Y (AND3x2_ASAP7_75t_SL)
        28.0760    0.0449    0.0308    1.2174 v rebuffer5445/Y (BUFx6f_ASAP7_75t_SL)
        27.3566    0.0443    0.0523    1.2696 v rebuffer6997/Y (BUFx6f_ASAP7_75t_SL)
         0.7005    0.0208    0.0579    1.3275 v _55928_/Y (OA332x1_ASAP7_75t_L)
         0.6176    0.0101    0.0247    1.3667 ^ hold13065/Y (BUFx2_ASAP7_75t_L)
                                        1.5409   data required time
                                        0.1742   slack (MET)

=========================  ==============  ==========  =======================================================
stage                      place (x, y)    delay (ps)  remark
=========================  ==============  ==========  =======================================================
port and input buffer      165.5, 1.1      25          south edge, below the spine
miss offer logic           174.9, 72.4     60 + 63     OA331, AND3 and OR3 in the north half of the spine
ready fan-out              174.0, 73.2     31 + 52     two buffers with fanouts of 32 and 42, the second back
                           180.9, 25.4                 at the south side
hold of the address        181.5, 15.7     58 + 15     OA332 and OAI21 keep the offered address while ready is
                                                       low
hold buffer, register      181.6, 13.5     25          a hold buffer left on the D pin by the flow's repair
=========================  ==============  ==========  =======================================================

The path is limited by the L2 budget of 625 ps, which leaves about 0.5 ns, and by wire: ``l2_miss_ready`` enters at
the south edge, goes about 71 um north to the miss unit's offer logic, which the placer put near the S3 registers
that feed it, and comes back about 60 um south to fan out over the 70 address and ID bits of the miss request. The
next fix, if this path ever limits, is in the RTL: load the miss output register from the next offer whenever it is
empty or being taken, so that ``l2_miss_ready`` drives only a 2:1 select at each bit, buffered next to the south
registers. A region for the offer logic in the south of the spine would recover most of the wire without an RTL
change.

Worst hold path, ``func`` at FF, slack +13.9 ps. It is a scan connection between two S2 store-data flops of one
leaf of the gated S2 clock::

   Startpoint: s2_wdata[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: s2_wdata[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0140    0.0005    0.2180 ^ s2_wdata[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         1.5935    0.0158    0.0304    0.2484 v s2_wdata[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0158    0.0001    0.2485 v s2_wdata[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0175    0.0029    0.2518 ^ s2_wdata[2]$_DFF_P_/CLK
                              0.0080    0.2598   clock uncertainty
                             -0.0315    0.2283   clock reconvergence pessimism
                              0.0062    0.2346   library hold time
                                        0.0139   slack (MET)

Both flops lie at the south edge of the spine (170.5, 5.7 and 170.4, 3.8), 1.9 um apart, under the leaf buffer
``clkbuf_leaf_0__13185_`` of the S2 clock gate ``u_s2_gate``. The data path is the flop's own clock-to-output
(30 ps) and 0.1 ps of wire, and the capture clock is 3.4 ps later than the launch clock after pessimism removal. What
limits it is the 8 ps hold uncertainty against a bare scan stitch. The flow's hold margin of 15 ps left it at
+13.9 ps. If the final's layout pushes such a stitch below zero, the next fix is a hold buffer on the SI pin, which
the repair adds when its margin sees the miss, or stitching the chain so that neighbours under one leaf are not
consecutive.

Clock report corrected
----------------------

The own clock report timed the routed tree without its wires. ``extract_parasitics`` filled the extraction, but
the timer never read it, so the arrivals were those of the cells alone (217 ps at SS against sign-off's 385 ps).
The script now writes the extracted SPEF and reads it back for each corner. On the same routed DEF it gives::

   corner group              pins    min_ps   mean_ps    max_ps  offset_ps
   slow   registers         10541     374.2     385.3     398.5       13.2
   slow   port registers     1915     374.4     385.0     397.6       12.3
   slow   SRAM clock pins      24     374.4     380.8     391.5       10.8
   fast   registers         10541     225.7     236.1     246.6       10.5
   CLOCK REPORT PASS

The mean arrival at SS now equals sign-off's 385 ps, and the largest offset is 13.2 ps (the earlier figure of
25.9 ps came from the run without wires). The limit of 62.5 ps is unchanged.
