Release 1.3
===========

Release 1.3 is commit e763c15, tagged ``v1.3``. It adds the ECO revision of the final, ``MODE`` bit 2 (forward
disable), made as a metal-only change on the routed final of release 1.2 (run record "ECO revision: forward disable
from spares"). The base and the final are those of release 1.2: their RTL, patch, benches, scripts and settings are
unchanged; the final's layout came out byte for byte as released, and the base's with every recorded figure of
release 1.2 (below). Two sets of runs were made on the release commit.

Clean clone
-----------

``make signoff`` ran on a fresh clone of e763c15 with ``SIGNOFF_RELEASE=1``, an empty build folder, an empty home
and an empty environment (``env -i`` with ``PATH`` and ``HOME`` only), ``FLOW_THREADS=8`` and
``SIGNOFF_THREADS=8``. It rebuilt both revisions from the sources to GDS, rebuilt the final of release 1.2 from
commit bf84c88 in a tree of its own and made the ECO revision on it, ran the three sign-off configurations under
the release bars with their record checks, and the own checks of each routed design, in 80 minutes:

==========================  ===================================================================
step                        result
==========================  ===================================================================
base layout                 passed in 146 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed`` (release bars, record 18 of 18)
base layout check           ``FAIL utilization/target: 46.8% against 44% (within 1 point)``, the
                            other 15 items passing, spare items included
base clock report           pass
base scan shift             pass, 8 chains
base four-state             pass
final layout                passed in 181 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (release bars, frozen 4 of 4,
                            record 18 of 18)
final layout check          17 of 17 (utilization 48.6% against 48%, 0 spares in use)
final clock report          pass
final scan shift            pass, 8 chains
final four-state            pass
ECO layout                  passed in 218 s (the final of release 1.2 rebuilt from bf84c88, then
                            the ECO stage)
ECO sign-off                ``SIGNOFF PASS fantail_l1d_final_eco1: 31 passed`` (release bars,
                            frozen 5 of 5, faults 3 of 3, record 18 of 18)
ECO layout check            17 of 17 (10 spares in use, as listed by the stage)
ECO clock report            pass
ECO scan shift              pass, 8 chains
ECO four-state              pass
total                       17 passed, 1 failed
==========================  ===================================================================

The one failure is the base's utilization target, the pending row ``base_utilization``, for the reason given in
the run record of release 1.1: the outline is sized for the final at 48%, which the final meets.

The ECO revision's frozen check compared it with the final of release 1.2 as rebuilt from bf84c88: 0 changes to
the ports, base layers, pins, pin order and outline, 0 cells added, removed, resized or moved, 19 nets rerouted.
The final's routed DEF of the clean clone is byte for byte the DEF of that rebuild, so the final of release 1.3
is the final of release 1.2. Every record check found the figures of ``runs/signoff.csv`` again (18 of 18 items
on each configuration), so the base and the ECO revision are those whose runs the README cites.

ECO revision, as signed off here (``SIGNOFF PASS``, release bars):

=====================  ===================  ===================  ===================
figure                 SS                   TT                   FF
=====================  ===================  ===================  ===================
func setup WNS         +163.7 ps            +284.7 ps            +339.8 ps
func hold WNS          +32.5 ps             +19.0 ps             +12.0 ps
shift setup WNS        +491.7 ps            +720.0 ps            +855.0 ps
shift hold WNS         +32.5 ps             +19.0 ps             +12.0 ps
TNS, setup and hold    0                    0                    0
=====================  ===================  ===================  ===================

Router violations 0, 0 open and 0 shorted nets of 53,318; the deck's 258 rules found nothing beyond the stock
markers; LVS (the GDS's metal and vias traced to the cells' pins, as the kit has no LVS deck) passed with 0 opens
and 0 shorts of 53,320 nets. IR drop 0.58% on VDD and 0.74% on VSS (estimate).

The release bars
----------------

``signoff run --release`` ran on each configuration in the working tree of the clean clone above, at the same
commit and on the layouts of its build, with 4 threads and a folder of its own (``--out``), each started once the
clean-clone run had moved past that configuration::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Each record check passed against ``runs/signoff.csv`` (18 of 18 items), the die-area goal was judged on each
(42,828 um², at most 42,829), the final's frozen check found no change against the base's routed DEF (4 of 4),
the ECO revision's none against the final of release 1.2 (5 of 5, base layers kept), and the ECO revision's three
planted faults were caught. The runs shared the machine with the clean clone and with a CI run, which changes
their run times only.

Tags
----

The repository had lost the tags ``v1.0``, ``v1.1`` and ``v1.2`` again before this release. They were set again
as annotated tags on the commits that the run records of those releases name (46c2e96, 2ae3558 and bf84c88),
before the clean clone was made, so that its ECO stage found ``v1.2`` on bf84c88. ``v1.3`` is set on e763c15.
