Derivative with 256-bit data SRAMs: RTL freeze and its outline
==============================================================

The first full pass (run record of the derivative's first full pass) asked for no RTL change: it met setup at SS by
147 ps, hold at every corner, and every check of the layout. The RTL of commit e0e39a8 was therefore frozen as it
stood, and the outline was computed from that routed layout at 48% of the free area, 373 rows in place of 374
(commit e6af26f; the flow description, section Outline of the derivative). ``make -C build/w256/tree final`` built
the layout again from the floorplan in 2 minutes on 8 threads. Global routing left 183 edges over the reserve and
none short of tracks, and the detailed router ended with 0 violations.

Sign-off
--------

The first whole run on this layout, with ``--record`` (8 threads, 29 minutes), passed 29 checks and failed only
the frozen check, whose start of pins alone was refused (``start.v holds no cell``). It wrote the derivative's rows
of ``runs/signoff.csv``. The start was then made from the final of release 1.2 without its nets and 256x128 SRAMs,
``--only frozen`` passed 2 of 2, and the whole run was made again without ``--record``:

::

   PASS  frozen       2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS fantail_l1d_final_w256: 31 passed; not applicable: antenna, rebuilt, levels

The second run took 36 minutes on 8 threads beside a CI run on a clean clone.

=====================================  ====================================  ====================================
figure                                 first pass (374 rows)                 RTL freeze (373 rows)
=====================================  ====================================  ====================================
setup at SS, TT, FF (func)             +147.3, +289.6, +349.6 ps             +156.5, +272.4, +331.0 ps
setup at SS, TT, FF (shift)            +550.2, +752.7, +861.8 ps             +458.7, +684.8, +809.0 ps
hold at SS, TT, FF (func and shift)    +27.6, +16.9, +9.3 ps                 +15.6, +15.0, +7.5 ps
TNS, setup and hold                    0                                     0
worst paths at SS                      segment valid into an entry's clock   ``l2_miss_ready`` into the miss
                                       gate; ``l2_st_data`` out +192.4 ps    address register; ``l2_st_data``
                                                                             out +216.1 ps
port skew at SS                        15.3 ps                               13.5 ps
cells after layout                     54,506                                55,703
cell area, utilization                 8,646 um², 47.5%                      8,685 um², 48.0%
die                                    432.216 x 103.14 um, 44,579 um²       432.216 x 102.87 um, 44,462 um²
SLVT share                             1.7%                                  2.6%
static IR drop VDD, VSS                0.57%, 0.73%                          0.57%, 0.73%
power at TT over the workload          128.7 mW                              128.7 mW
router violations, DRC, LVS            0, 0 beyond stock, pass               0, 0 beyond stock, pass
=====================================  ====================================  ====================================

The port paths at SS by interface, read with OpenSTA on the routed DEF and SPEF with the derivative's functional
SDC (not a sign-off check): LSU input +173.3 ps (``lsu_req_valid`` into the S1 segment register), LSU output
+399.2 ps, L2 input +151.1 ps (sign-off's worst, the same path, reads +156.5 ps), L2 output +230.9 ps (sign-off
+216.1 ps, with its port driver and load).

Own checks, all passing on this layout: the layout check (17 of 17, utilization 48.0% against 48% within a point,
the farthest logic cell 21.1 um from a spare cluster), the clock report (port registers within 13.5 ps of the mean
at SS and 10.9 ps at FF, SRAM clock pins within 8.5 and 10.2 ps), scan shift through all 8 chains, the four-state
run, and ``make released_layouts`` (the base and the final byte for byte as in release 1.2; the ECO revision's and
the speed grade's DEFs unchanged, md5 9f585ada and bc0fc755).

The derivative's own equivalence proof of the placed netlist against the RTL (``make w256-equivalence``) ends
undecided: the equivalence checker reports INCONCLUSIVE with no relation found between the registers, in the job's replace mode
(2 minutes) and in its reset mode with both resets held for four cycles (15 minutes, its search budget used up).
The same proof of the synthesized netlist ends the same way. Sign-off's equivalence of the routed netlist with the
synthesized one passes. The cause was not found; CI leaves the step out and the README lists it as open.

Not checked
-----------

The hand-off views of the derivative were not written. The hold margin at FF, +7.5 ps on a maintenance data input,
is the smallest of the five configurations and is the first item for closure.
