Area of the speed grade
=======================

The first routed layout at 1.0 ns met timing but held 8,020 um² of cells, 49.1% of the free core against the
final's 48% within a point (run record of the speed grade's first layout). We tried three changes, one at a time
and each on the whole flow with 8 threads, from synthesis to the routed layout. The first three runs were made with
the settings uncommitted, in build folders of their own. The last is the flow of commit e9927cb, whose layout came
out byte for byte as in the trial.

Changes
-------

Branch floor. Hold delay goes onto the short branch of an end whose setup slack is under a floor, padded to 20 ps
above the flow's hold margin, so that the end itself stays free for setup. At 250 ps, the floor of 800 MHz, a
quarter of the period, 1,513 ends counted as setup-critical. At 150 ps an end that is padded at its own pin still
keeps about 80 ps, because a hold miss at FF costs about twice its delay at SS. The floor is a setting of the
speed grade (``HOLD_BRANCH_SETUP_FLOOR`` in ``ghz/flow.patch``). The branch cells fell by 40 um², but setup repair
took 31 um² of it back in buffers and larger cells, since the ends now start with less slack.

Slack for area. Setup repair before routing sizes every cell of the block together, for slack and area, and most
cells that it changed lay on paths that met. With ``set_opt_config -spend_slack 1`` before the placement's repair,
slack beyond the target goes back into area and power. The clock tree also came out smaller on the new placement.

Untimed tree. The tree builder looks at the data paths by default, and at 1.0 ns it split the leaves into smaller
clusters than at 800 MHz. Built without timing (``FLOW_CTS_UNTIMED=1``, in tools/), the tree took 1,208 buffers,
and setup repair behind it ended with more slack. Skew and insertion delay stay bounded by the tree's skew limit of
30 ps, and the clock report holds the port registers to the mean arrival.

Results
-------

==================================  ===============  ===============  ===============  ===============
figure (routed, flow's timing)      first layout     branch floor     slack for area   untimed tree
==================================  ===============  ===============  ===============  ===============
cell area                           8,020 um²        8,011 um²        7,950 um²        7,927 um²
utilization                         49.1%            49.1%            48.7%            48.6%
setup, SS                           +6.7 ps          +13.7 ps         +3.3 ps          +20.2 ps
hold, FF                            +12.1 ps         +8.7 ps          +12.4 ps         +12.2 ps
SLVT share                          5.9%             8.5%             10.9%            12.9%
clock tree buffers                  1,579            1,579            1,167            1,208
hold cells at the ends              4,550            4,559            4,282            4,048
hold cells on branches              1,984            1,294            1,834            1,393
==================================  ===============  ===============  ===============  ===============

Each column adds its change to the one before. The last layout has the cell area of the final of release 1.2
(7,926 um²), and the global router left 7 edges over its reserve (the first layout 57), none short of tracks. The
router finished with 0 violations.

The SLVT share rose from 5.9% to 12.9%, within the cap of 35%. Vt swaps cost no area, since the kit's flavours
share their footprints, and they are what the slack for area leaves in place of larger cells. Their cost is
leakage, which the power figure of the sign-off run records.

Not tried: a lower hold margin, because hold at FF is +12 ps with the 8 ps of uncertainty already in it, and
useful skew, since the flow's timing and sign-off's both met without it.
