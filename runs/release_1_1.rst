Release 1.1
===========

Release 1.1 is commit 2ae3558, tagged ``v1.1``. It holds both revisions in the outline of 359 rows (die 432.216 x
99.09 um), the RTL of release 1.0, and the records of both whole sign-off runs in that outline in
``runs/signoff.csv``. Two sets of runs were made on it.

The release bars
----------------

``signoff run --release`` ran on each configuration in the working tree at that commit, on the layouts of its own
build, one after the other with 6 threads, beside the clean-clone run below::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv`` (18 of 18 items each), the die-area goal was judged on both
(42,828 um², at most 42,829), and the final's frozen check found no change to the ports, pin shapes, pin order or
outline against the base's routed DEF.

Clean clone
-----------

``make signoff`` ran on a fresh clone of the same commit with ``SIGNOFF_RELEASE=1``, an empty build folder, an
empty home and an empty environment, ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``. It rebuilt both revisions from
the sources to GDS, ran both sign-off configurations under the release bars with their record checks, and the own
checks of each routed design, in 85 minutes:

==========================  ===================================================================
step                        result
==========================  ===================================================================
base layout                 passed in 302 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed`` (release bars, record 18 of 18)
base layout check           11 of 12: ``FAIL utilization/target: 46.9% against 44% (within 1 point)``
base clock report           pass
base scan shift             pass, 8 chains
base four-state             pass
final layout                passed in 297 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (release bars, frozen 4 of 4,
                            record 18 of 18)
final layout check          13 of 13 (utilization 48.2% against 48%)
final clock report          pass
final scan shift            pass, 8 chains
final four-state            pass
total                       11 passed, 1 failed
==========================  ===================================================================

The one failure is the base's utilization target, the pending row ``base_utilization``. The outline is sized for
the final at 48%, which the final meets, and the base's 46.9% cannot also come within a point of 44% in the same
outline, since the drop added only 1.6% of routed cell area against the 8% that the two targets assume.

Every recorded figure of both revisions equalled its record, so the rebuilt layouts are those of run record
"Sign-off in the outline of 359 rows", whose figures the README gives. The release runs and the clean clone were
not run alone on the machine, which changes their run times only.
