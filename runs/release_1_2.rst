Release 1.2
===========

Release 1.2 is commit bf84c88, tagged ``v1.2``. It holds both revisions with 45 clusters of spare cells in the
outline of 359 rows, the RTL of release 1.0, the records of both whole sign-off runs of the spare layouts in
``runs/signoff.csv`` (run record "Spare cells in both revisions") and hand-off views written again from those
layouts. Its routed final is the start of every metal-only fix from here on. Two sets of runs were made on it.

The release bars
----------------

``signoff run --release`` ran on each configuration in the working tree at that commit, on the layouts of its own
build, one after the other with 4 threads, beside the clean-clone run below::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv`` (18 of 18 items each), the die-area goal was judged on both
(42,828 um², at most 42,829), and the final's frozen check found no change to the ports, pin shapes, pin order or
outline against the base's routed DEF.

Clean clone
-----------

``make signoff`` ran on a fresh clone of the same commit with ``SIGNOFF_RELEASE=1``, an empty build folder, an
empty home and an empty environment (``env -i`` with ``PATH`` and ``HOME`` only), ``FLOW_THREADS=8`` and
``SIGNOFF_THREADS=8``. It rebuilt both revisions from the sources to GDS, ran both sign-off configurations under
the release bars with their record checks, and the own checks of each routed design, in 97 minutes:

==========================  ===================================================================
step                        result
==========================  ===================================================================
base layout                 passed in 317 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed`` (release bars, record 18 of 18)
base layout check           ``FAIL utilization/target: 46.8% against 44% (within 1 point)``, every
                            other item passing, spare items included
base clock report           pass
base scan shift             pass, 8 chains
base four-state             pass
final layout                passed in 374 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (release bars, frozen 4 of 4,
                            record 18 of 18)
final layout check          17 of 17 (utilization 48.6% against 48%, spares, reach 21.2 um)
final clock report          pass
final scan shift            pass, 8 chains
final four-state            pass
total                       11 passed, 1 failed
==========================  ===================================================================

The one failure is the base's utilization target, the pending row ``base_utilization``, for the reason given in
the run record of release 1.1: the outline is sized for the final at 48%, which the final meets.

The routed DEFs of the clean clone are byte for byte those of the working tree for both revisions, so the layouts
signed off here are those of run record "Spare cells in both revisions", whose figures the README gives. The
release runs, the clean clone and the first runs of the ECO revision shared the machine, which changes their run
times only.

Tags
----

The repository had lost the tags ``v1.0`` and ``v1.1`` before this release. They were set again as annotated tags
on the commits that the run records of those releases name (46c2e96 and 2ae3558), next to ``v1.2`` on bf84c88.
