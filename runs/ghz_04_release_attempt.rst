Release attempt with the speed grade
====================================

``make signoff`` ran on a fresh clone of commit 6328b3a with ``SIGNOFF_RELEASE=1``, an empty build folder, an
empty home and an empty environment (``env -i`` with ``PATH``, ``HOME`` and ``PYTHON_EXE`` only),
``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``, in 125 minutes. It built all four configurations from the sources
to GDS (the final of release 1.2 from commit bf84c88 in a tree of its own, as the start of the ECO revision and
the frozen reference of the speed grade), ran each sign-off configuration under the release bars with its record
check, and the own checks of each routed design.

==============================  ===================================================================
step                            result
==============================  ===================================================================
base layout                     passed in 110 s
base sign-off                   ``SIGNOFF PASS fantail_l1d: 29 passed`` (release bars)
base layout check               15 passed, 1 failed: ``utilization/target`` 46.8% against 44%, the
                                listed miss ``base_utilization``
base clock report, scan         pass, pass (8 chains), pass
shift, four-state
final layout                    passed in 135 s
final sign-off                  ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (release bars)
final own checks                layout check 17 of 17, clock report, scan shift, four-state: pass
ECO layout                      passed in 208 s (release 1.2's final rebuilt, then the ECO stage)
ECO sign-off                    ``SIGNOFF PASS fantail_l1d_final_eco1: 31 passed`` (release bars)
ECO own checks                  layout check 17 of 17, clock report, scan shift, four-state: pass
released layouts                pass: base and final routed DEFs byte for byte those built from
                                release 1.2's commit
speed grade layout              passed in 166 s
speed grade sign-off            ``SIGNOFF FAIL fantail_l1d_final_1ghz (not signed off): 27 passed;
                                failed: bench, coverage, mutants, gatesim``
speed grade own checks          layout check 17 of 17 (48.6% against 48%), clock report at 50 ps,
                                scan shift (8 chains), four-state: pass
speed grade stand-in            12 of 12 in the four-state simulator; bench 16 of 16, coverage 3 of
                                3, mutants 2 of 2, gatesim 24 of 24 (``make ghz-standin_signoff``)
total                           25 passed, 2 failed
==============================  ===================================================================

The two failures are the base's utilization target (the listed miss ``base_utilization``) and the speed grade's
sign-off. Under the release bars nothing may stand open, so the five items of ``tb/pending`` that the plain run
reports as SIGNOFF OPEN (run record "Sign-off of the speed grade") fail here. All four fail on one line of the
testbench's ``test=maint``:

::

  FAIL  bench        15 of 16 items passed
        fail run/test=maint: BENCH FAIL (1 errors), after: 9779000 cycle 9779 ERROR test: the stream of hits
        ended before the last read of LOADS
  ERROR coverage     1 of 2 items passed
  ERROR mutants      0 of 1 items passed
  FAIL  gatesim      22 of 24 items passed (synth/test=maint, final/test=maint)

Every check of the layout passed, and the record check found the speed grade's figures of ``runs/signoff.csv``
again (18 of 18 items: setup +21.1 ps, hold +12.0 ps, 7,926.9 um² of cells, 181.54 mW, 36,837 cells from
synthesis), so the clean clone rebuilt the layout of commit e9927cb that the README cites. The three released
configurations passed under the release bars with their record checks, as in release 1.3.

Release 1.4 is therefore not made and ``v1.4`` is not tagged: its bar is SIGNOFF PASS for the speed grade, which
waits on a longer stream of hits in the locked testbench's ``test=maint``.
