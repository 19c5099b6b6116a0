Outline for 40 segment entries
==============================

Setting SEG_ENTRIES to 40 at first synthesis (the nearest to 47,000 cells within 24 to 40) grew the netlist from
33,466 to 35,597 cells, and the placed cell area from 6,548 to 7,173 um². In the old outline (430.056 x 93.15 um)
that is 48.8% of the free area for the base alone, with nothing left for the final RTL's forwarding::

   PASS utilization: 48.3% (7093 um2 of cells in 14699 um2 left free by 24 macros; target 44% base, 48% final)

A design review also pointed out that 48% must hold on the routed final, after the clock tree and the hold buffers
at the SRAM inputs. We now size A from the placed base plus 300 um² for those, times 1.08 for the final's logic:
A = 1.08 x (7,173 + 300) = 8,070 um², H = (25,361 + 8,070 / 0.48) / 430.056 = 98.0 um, rounded to 363 rows,
98.01 um. The data row moved to y = 8.64 um, with bands of 7.56 um (south) and 6.45 um (north).

=====================  ==========================  ==========================
figure                 430.056 x 93.15 um          430.056 x 98.01 um
=====================  ==========================  ==========================
cells placed           41,886                      41,387
cell area (placed)     7,173 um²                   7,013 um²
utilization (placed)   48.8%                       41.8%
spine north density    (not read)                  53%
way channel density    (not read)                  29%
worst setup, global    -68.9 ps                    -58.6 ps
worst setup, placed    +142.8 ps                   +112.4 ps
worst hold, placed     -10.0 ps (ideal clocks)     +5.5 ps (ideal clocks)
=====================  ==========================  ==========================

The negative slack after global placement is on scan_en, which the flow times at the core clock so that shift
paths get repair, and the repair before legalization clears it. Hold is read with ideal clocks and is not repaired
before the clock tree. The outline is recomputed once more at RTL freeze from the routed base.
