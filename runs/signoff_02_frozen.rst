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
