Release 1.4
===========

Release 1.4 is commit ee719c8, tagged ``v1.4``. It adds the speed grade ``fantail_l1d_final_1ghz``, the ECO
revision's function laid out again as a new mask set for a 1.0 ns core clock in the final's outline, pins and pin
order (run records "Sign-off of the speed grade" and "Sign-off of all four with the longer stream under
test=maint"). The testbench of all four configurations now holds a stream of 1,024 hits under ``test=maint``
(design review R56). The base, the final and the ECO revision are those of releases 1.2 and 1.3: their RTL,
patches, scripts and settings are unchanged, and their layouts came out byte for byte as before (below). Two sets of
runs were made on the release commit.

Clean clone
-----------

``make signoff`` ran on a fresh clone of ee719c8 with ``SIGNOFF_RELEASE=1``, an empty build folder, an empty home
and an empty environment (``env -i`` with ``PATH`` and ``HOME`` only), ``FLOW_THREADS=8`` and
``SIGNOFF_THREADS=8``. It rebuilt the base and the final from the sources to GDS, rebuilt the final of release 1.2
from commit bf84c88 in a tree of its own and made the ECO revision on it, laid out the speed grade, ran the four
sign-off configurations under the release bars with their record checks, and the own checks of each routed design,
in 90 minutes (12:13 to 13:43 on this machine, which ran two ``signoff run --release`` of the next section beside
it for part of the time):

==========================  ===================================================================
step                        result
==========================  ===================================================================
base layout                 passed in 125 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed`` (release bars, record 18 of 18)
base layout check           ``FAIL utilization/target: 46.8% against 44% (within 1 point)``, the
                            other 15 items passing
base clock report, scan     pass; pass, 8 chains; pass
shift, four-state
final layout                passed in 121 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed`` (release bars, frozen 4 of 4,
                            record 18 of 18)
final layout check          17 of 17 (utilization 48.6% against 48%, 0 spares in use)
final clock report, scan    pass; pass, 8 chains; pass
shift, four-state
ECO layout                  passed in 159 s (the final of release 1.2 rebuilt from bf84c88, then
                            the ECO stage)
ECO sign-off                ``SIGNOFF PASS fantail_l1d_final_eco1: 31 passed`` (release bars,
                            frozen 5 of 5, faults 3 of 3, record 18 of 18)
ECO layout check            17 of 17 (10 spares in use, as listed by the stage)
ECO clock report, scan      pass; pass, 8 chains; pass
shift, four-state
released layouts            ``RELEASED LAYOUTS PASS: base and final as in release 1.2``
speed grade layout          passed in 121 s
speed grade sign-off        ``SIGNOFF PASS fantail_l1d_final_1ghz: 31 passed`` (release bars, frozen
                            4 of 4 against the final of release 1.2, faults 3 of 3, record 18 of 18)
speed grade layout check    17 of 17 (utilization 48.6% against 48%)
speed grade clock report,   pass (5% of 1.0 ns); pass, 8 chains; pass
scan shift, four-state
speed grade bench in the    12 of 12
four-state simulator
total                       25 passed, 1 failed
==========================  ===================================================================

The one failure is the base's utilization target, the pending row ``base_utilization``, for the reason given in
the run record of release 1.1: the outline is sized for the final at 48%, which the final meets.

Under the release bars nothing may stand open, and nothing did: with the stream of 1,024 hits each configuration's
bench passed 16 of 16, its gate-level runs 24 of 24, its coverage 100% of lines and branches and its mutant check 30
of 30 and 20 of 20. Every record check found the figures of ``runs/signoff.csv`` again (18 of 18 items on each
configuration).

The routed DEFs of the clean clone are byte for byte those of the build folder in which the run record "Sign-off of
all four with the longer stream under test=maint" was made (MD5 of the base, final, ECO revision and speed grade:
3c54d3ab, dbc3ddbf, 9f585ada, bc0fc755). That folder was made by ``make signoff`` at 19ddc9e (run record "Whole
sign-off again on a fresh build folder"), whose speed grade came out with every recorded figure of e9927cb's. The
base's and the final's DEFs are byte for byte those rebuilt from release 1.2 (``make released_layouts``).

Speed grade, as signed off here (``SIGNOFF PASS``, release bars; the same figures as in the run record "Sign-off
of the speed grade", on the same layout):

=====================  ===================  ===================  ===================
figure                 SS                   TT                   FF
=====================  ===================  ===================  ===================
func setup WNS         +21.1 ps             +112.4 ps            +159.5 ps
func hold WNS          +31.3 ps             +19.3 ps             +12.0 ps
shift setup WNS        +314.5 ps            +516.9 ps            +630.6 ps
shift hold WNS         +31.3 ps             +19.3 ps             +12.0 ps
TNS, setup and hold    0                    0                    0
=====================  ===================  ===================  ===================

Router violations 0, 0 open and 0 shorted nets of 53,683; the deck's 258 rules found nothing beyond the stock
markers; LVS (the GDS's metal and vias traced to the cells' pins, as the kit has no LVS deck) passed with 0 opens
and 0 shorts of 53,685 nets. IR drop 0.72% on VDD and 0.92% on VSS (estimate), power at TT over the workload
181.5 mW.

The release bars
----------------

``signoff run --release`` ran on each configuration in the working tree of the clean clone above, at the same
commit and on the layouts of its build, with 4 threads and a folder of its own (``--out``), the base's and the
final's while the clean clone laid out and signed off the ECO revision and the speed grade, the other two after
it had ended::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fantail_l1d_final_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Each record check passed against ``runs/signoff.csv`` (18 of 18 items), and each bench, gate-level, coverage and
mutant check passed with the stream of 1,024 hits. The ECO revision's and the speed grade's runs took 45 minutes
side by side.

Tags
----

The repository had lost the tags ``v1.0`` to ``v1.3`` again before this release. They were set again as annotated
tags on the commits that the run records of those releases name (46c2e96, 2ae3558, bf84c88 and e763c15).
``v1.4`` is set on ee719c8.
