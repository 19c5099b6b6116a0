Derivative with 256-bit data SRAMs: first full pass
===================================================

The first full pass of ``fantail_l1d_final_w256`` ran on the word-order RTL with the way-select halves kept as nets
(commit e0e39a8) and the flow patch of 374 rows (core 430.056 x 100.98 um, die 432.216 x 103.14 um, commit
981577b). ``make -C build/w256/tree final`` took synthesis, the floorplan, scan with 8 chains, placement, the clock
tree, global and detailed routing, fill and the GDS merge in 2 minutes 15 seconds on 8 threads. Global routing
finished with 210 edges over the reserve and none over the real capacity, and the detailed router ended with 0
violations. The whole ``signoff run`` on 8 threads took 28 minutes:

::

   SIGNOFF FAIL fantail_l1d_final_w256 (not signed off): 29 passed; failed: frozen, record; not applicable:
   antenna, rebuilt, levels
   ERROR frozen       0 of 1 items passed, 137 s
        error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
        (fakeram_256x128) for instance (u_way_0.u_sram_even.u_ram)
   ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for fantail_l1d_final_w256: run once with --record, and commit it

Both failures are of the configuration, not of the layout. The frozen check read the routed final of release 1.2 as
its start, whose cells name ``fakeram_256x128``, which the derivative's views don't hold. The check keeps only the
ports and the pin order, so its start is now a copy of that DEF without its nets and its 16 SRAMs of 256x128
(``make w256_frozen_start``, ``scripts/frozen_start.py``, which stops on a DEF without complete cell and pin
sections or without a cell of the master it drops). A first copy with the pins alone was refused by the check,
which wants cells in its start. The record check
has no row until a run with ``--record``, which the run of the RTL freeze makes.

Results
-------

=====================================  ====================================  ====================================
figure                                 final (release 1.2)                   derivative, first pass
=====================================  ====================================  ====================================
setup at SS, TT, FF (func)             +163.8, +284.5, +340.5 ps             +147.3, +289.6, +349.6 ps
setup at SS, TT, FF (shift, 10 ns)     +491.8, +720.0, +855.0 ps             +550.2, +752.7, +861.8 ps
hold at SS, TT, FF (func and shift)    +32.2, +18.7, +12.5 ps                +27.6, +16.9, +9.3 ps
TNS, setup and hold                    0                                     0
port skew at SS                        18.9 ps                               15.3 ps
cells from synthesis                   37,016                                41,181
cells after layout                     50,772                                54,506
cell area, utilization                 7,926 um², 48.6%                      8,646 um², 47.5% (374 rows)
SLVT share                             1.4%                                  1.7%
static IR drop VDD, VSS                0.58%, 0.74%                          0.57%, 0.73% (SRAMs at 8 and 2 mW)
power at TT over the workload          146.2 mW                              128.7 mW (SRAMs 116.7 mW)
router violations, DRC, LVS            0, 0 beyond stock, pass               0, 0 beyond stock, pass
equivalence, routed to synthesized     pass                                  pass (12,032 registers, 2,728 macro
                                                                             inputs)
=====================================  ====================================  ====================================

The worst setup path at SS is the segment buffer's valid bit into an entry's clock gate, as in the final. The
worst hold path at FF is ``mnt_wdata[22]`` into its holding register. The bench passed 16 of 16 items with
``access_rate_pct`` 103.17 and ``word_access_rate_pct`` 99.98, the gate-level runs 24 of 24, coverage 100% of lines
and branches, mutants 30 of 30 and 20 of 20, and the four planted faults were caught. The IR analysis takes the
data array at 8 mW a macro, the same total as the final's 16 at 4 mW. Why the workload's power at TT comes out
18 mW under the final's was not traced.

Own checks of the routed layout, all passing: the layout check (17 of 17 at a target of 48%), the clock report
(port registers within 13.8 ps of the mean at SS and 10.5 ps at FF, SRAM clock pins within 7.9 and 6.3 ps, limit
62.5 ps), scan shift through all 8 chains, and the four-state run.

Outline
-------

The first routed derivative had 8,646 um² of cells, so at 48% of the free area
H = (25,233 + 8,646 / 0.48) / 430.056 = 100.56 um, which rounds up to 373 rows. The RTL freeze takes that outline
(run record of the derivative's RTL freeze).

Not checked
-----------

The port paths by interface were not read in this pass. The IR drop is an estimate, as for the released
configurations, until the tile's landing points are known.
