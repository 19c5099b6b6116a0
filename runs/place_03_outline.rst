Outline from the first placement
================================

The outline started at the architecture's estimate, 430.056 x 98.28 um, sized for 8,100 um² of final cells. The
first placement of the functional RTL gave 6,531 um² of cells after detailed placement, a utilization of 38.6%,
which the layout check fails (40% at least)::

   FAIL utilization: 38.6% (6531 um2 of cells in 16905 um2 left free by 24 macros; target 44% base, 48% final)

With the final RTL expected at 8% more, A = 1.08 x 6,531 = 7,053 um², and H = (25,361 + A / 0.48) / 430.056 =
93.14 um, which we rounded up to 345 rows, 93.15 um. The width stays, since the macro row sets it. The SRAM
corners keep to the 2.16 um grid, so the data row moved to y = 6.48 um with bands of 5.40 um (south) and 3.75 um
(north).

=====================  ====================  ====================
figure                 430.056 x 98.28 um    430.056 x 93.15 um
=====================  ====================  ====================
free core area         16,905 um²            14,699 um²
cell area              6,531 um²             6,548 um²
utilization            38.6%                 44.5%
spine north density    51%                   55%
way channel density    21%                   36%
worst setup slack      +143.4 ps             +129.9 ps
=====================  ====================  ====================

The second column is the latest run, on a later synthesis (33,466 cells), after the macro placer's halo was set to zero (see
the record on empty channels). The bands are thinner than the architecture's 7 um, which came from its larger
estimate of the cell area. The outline will be recomputed from the frozen RTL.
