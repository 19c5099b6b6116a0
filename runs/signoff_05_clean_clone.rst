make signoff on a clean clone after the chain-trace fix
=======================================================

``make signoff`` ran once more on a fresh clone of commit 5d91fdd (the release 1.0 sources with the scan chain
trace that follows the kit's clock inverters and buffers), with an empty build folder, an empty home and an empty
environment, ``FLOW_THREADS=8`` and ``SIGNOFF_THREADS=8``, alone on the machine. It rebuilt both revisions from the
sources to GDS, ran both sign-off configurations without ``--record`` (so the record checks compared the rebuilt
figures with ``runs/signoff.csv``) and the own checks of each routed design. It took 71 minutes and ended
``11 passed, 1 failed``:

==========================  ==================================================================================
step                        result
==========================  ==================================================================================
base layout                 passed in 170 s
base sign-off               ``SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt,
                            levels, faults`` (1,330 s)
base layout check           12 of 12 (utilization 44.4% against 44%)
base clock report           pass
base scan shift             pass, 8 chains
base four-state             pass
final layout                passed in 180 s
final sign-off              ``SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt,
                            levels, faults`` (1,936 s), frozen check 4 of 4, record 18 of 18
final layout check          12 of 13: ``FAIL utilization/target: 45.2% against 48% (within 1 point)``
final clock report          pass
final scan shift            pass, 8 chains (1,516 or 1,517 flops on chains 0 to 6, 82 on chain 7)
final four-state            pass
==========================  ==================================================================================

The scan shift of the final, which failed at the release on the chain trace, now passes. The one failure left is
the final's utilization target, the pending row ``final_utilization``.

Both record checks passed with every recorded figure equal to its record, so the rebuilt layouts are those of the
earlier runs. Setup and hold slack from the two sign-off runs of this clone, in ps. WNS counts the register and the
output endpoints; TNS is 0 in both modes at every corner of both revisions, since no endpoint has negative slack.

=====================  ===========================  ===========================
figure                 base                         final
=====================  ===========================  ===========================
func setup SS/TT/FF    +175.7 / +297.5 / +356.6     +113.2 / +283.5 / +350.3
func hold SS/TT/FF     +31.9 / +20.8 / +13.8        +32.6 / +18.2 / +9.6
shift setup SS/TT/FF   +482.4 / +698.8 / +818.9     +528.4 / +747.2 / +869.6
shift hold SS/TT/FF    +31.9 / +20.8 / +13.8        +32.6 / +18.2 / +9.6
IR drop VDD / VSS      0.63% / 0.74% (estimate)     0.58% / 0.74% (estimate)
router violations      0                            0
DRC                    0 beyond stock (53,163)      0 beyond stock (56,131)
LVS                    pass                         pass
SLVT share             3.3%                         1.0%
cells, synthesis       35,573                       37,016
cells after layout     47,386                       48,861
access_rate_pct        99.98                        99.98
=====================  ===========================  ===========================

The final's setup WNS at TT and FF is on the output ``l2_st_data[124]`` (register endpoints alone: +299.9 and
+357.7 ps, the figures that the final's first run record gave as WNS). The global-route edges over the reserve (2
base, 9 final) are those of the flow's logs of the same layouts.
