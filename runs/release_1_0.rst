Release 1.0
===========

Release 1.0 is commit 46c2e96, tagged ``v1.0``. It holds the frozen base and the final revision's patch, with the
records of both revisions' whole sign-off runs in ``runs/signoff.csv``. Two sets of runs were made on it.

The release bars
----------------

``signoff run --release`` ran on each configuration in the working tree at that commit, on the layouts of its own
build (4 threads each, side by side)::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against ``runs/signoff.csv`` (18 of 18 items for the base), and the final's frozen check
found no change to the ports, pin shapes, pin order or outline against the base's routed DEF.

Clean clone
-----------

``make signoff`` then ran on a fresh clone of the same commit, with an empty build folder and an empty home
(``FLOW_THREADS=6``, ``SIGNOFF_THREADS=6``, side by side with the two release runs for its first 50 minutes). It
rebuilt both revisions from the sources to GDS, ran both sign-off configurations and the own checks of each routed
design:

==========================  ===================================================================
step                        result
==========================  ===================================================================
base layout                 passed in 304 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed`` (record compared)
base own checks             layout check 12 of 12 (utilization 44.4% against 44%), clock report,
                            scan shift, four-state: all pass
final layout                passed in 222 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (frozen and record)
final layout check          12 of 13: ``FAIL utilization/target: 45.2% against 48%``
final clock report          pass
final scan shift            ``SCAN SHIFT FAIL: chain trace failed``, see below
final four-state            pass
total                       10 passed, 2 failed, 98 minutes
==========================  ===================================================================

The utilization miss is the pending row ``final_utilization``. The scan shift failure was a fault of the chain
trace, not of the chains: repair had put a ``CKINVDCx20`` on a scan link of the final, and the trace followed only
cells named ``BUF``, ``HB`` and ``INV``. After the trace was made to follow the kit's clock inverters and buffers
too (commit after the release), the scan shift of the same final netlist (byte-identical to the clone's) passed on
all 8 chains, 1,516 or 1,517 flops on chains 0 to 6 and 82 on chain 7, and the base's still passed. ``make
signoff`` has not been run again on a clean clone since that fix.

Figures of both revisions are those of their run records (``signoff_03_grid`` and ``signoff_04_final``), since the
rebuilt layouts are the same and the record checks compare them.
