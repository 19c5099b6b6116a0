First whole sign-off
====================

The first routed layout (flow commit 362072e, RTL of commit 8f37af4) went through every check of the sign-off in
one run of 37 minutes on 8 cores. It ended SIGNOFF FAIL with 26 checks passed and three failed::

   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _46634_/C1 0.3365 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[3], scan_out[4], scan_out[7]
   FAIL  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M4: 4 ... u_tag_array.u_tag_4.u_ram at 232.870 49.704 um ...
   FAIL  record       (no runs/signoff.csv yet)

Timing passed in both modes at every corner, and DRC (flow deck), LVS, IR drop, crossings, equivalence, the RTL
match, gate-level runs and mutants all passed.

========================  ======================  ======================
figure                    func                    shift
========================  ======================  ======================
setup slack SS, TT, FF    +141, +267, +335 ps     +508, +726, +851 ps
hold slack SS, TT, FF     +27, +16, +11 ps        +27, +16, +11 ps
========================  ======================  ======================

Other figures: 48,643 placed cells (35,573 from synthesis), 7,735 um² of cells, 46.1% of the free core area by the
layout check, 3.0% SLVT, clock latency 413 ps, skew 36 ps, port skew 12 ps, power 146 mW (135 mW of it the
macros' stated 4 and 2 mW), IR drop 0.75% (5.3 mV). The drop is an estimate: the grid is fed at every M7 strap,
because the tile's landing points from M8 are not known yet. Router violations 4, DRC markers beyond a stock
block's 0.

The M4 markers lie where the floorplan abuts SRAMs: back to back in the data row and stacked in the tag block.
A trial floorplan with 0.1 um between back-to-back SRAMs and 2.16 um between the stacked tags routed with no marker
(setup +129 ps, hold +6.7 ps in the flow's own report), and is the next change. The slew miss and the unbuffered
scan outputs are for the next repair round. All four items stand in signoff/pending.

Since then the clock-tree hook buffers every scan output, and the repair after routing mends slew and hold on
extracted wires. The routing markers come from the floorplan (see ``route_01``). The layout was built again with
these changes (setup +139.1 ps, hold +13.5 ps on the flow's extraction), but sign-off has not been run on it.
