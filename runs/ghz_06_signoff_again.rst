Whole sign-off again on a fresh build folder
============================================

``make signoff`` ran in the working tree of commit 19ddc9e with an empty build folder on another machine (15 cores),
``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``, without the release bars, in 110 minutes. It built all four
configurations from the sources to GDS, the final of release 1.2 from its commit included, and ran each sign-off
with its own checks.

==============================  ===================================================================
step                            result
==============================  ===================================================================
base                            ``SIGNOFF PASS fantail_l1d: 29 passed``; layout check fails
                                ``utilization/target`` (46.8% against 44%), the listed miss
                                ``base_utilization``; clock report, scan shift, four-state pass
final                           ``SIGNOFF PASS fantail_l1d_final: 30 passed``; own checks pass
ECO revision                    ``SIGNOFF PASS fantail_l1d_final_eco1: 31 passed``; own checks pass
released layouts                pass: base and final routed DEFs byte for byte those of release 1.2
speed grade                     ``SIGNOFF OPEN fantail_l1d_final_1ghz (not signed off): 27 passed;
                                open: bench, coverage, mutants, gatesim``; record check 18 of 18;
                                layout check, clock report, scan shift, four-state pass
speed grade stand-in            four-state 12 of 12; sign-off's coverage 3 of 3, bench 16 of 16,
                                mutants 2 of 2, gate-level runs 24 of 24
total                           26 passed, 1 failed
==============================  ===================================================================

The speed grade's record check found the figures of ``runs/signoff.csv`` again (setup +21.1 ps at SS, hold
+12.0 ps at FF, 7,926.9 um² of cells, 181.54 mW, 36,837 cells from synthesis), so the layout is that of commit
e9927cb, as in the run records "Sign-off of the speed grade" and "Release attempt with the speed grade". The four
open items are the one check of ``test=maint`` that the run record "Times of test=maint's six reads at 1.0 ns"
measures.
