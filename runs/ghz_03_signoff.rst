Sign-off of the speed grade
===========================

The whole sign-off run of ``fantail_l1d_final_1ghz`` on the layout of commit e9927cb (8 threads, 22 minutes)
passed 26 checks and failed four, all on one run of the testbench. Every check of the layout passed: timing at
1.0 ns in both modes at SS, TT and FF, the frozen outline, pins and pin order against the final of release 1.2,
equivalence of the routed netlist with the RTL, LVS, DRC, IR drop, power and the three planted faults.

Layout and timing
-----------------

=====================================  ==========================  ==========================
figure                                 final (800 MHz, rel. 1.2)   speed grade (1.0 ns)
=====================================  ==========================  ==========================
setup at SS, TT, FF (func)             +163.8, +284.5, +340.5 ps   +21.1, +112.4, +159.5 ps
hold at SS, TT, FF (func and shift)    +32.2, +18.7, +12.5 ps      +31.3, +19.3, +12.0 ps
setup at SS (shift, 10 ns)             +491.8 ps                   +314.5 ps
TNS, setup and hold                    0                           0
port paths at SS (LSU in, out)         +167, +392 ps               +23.2, +157.6 ps
port paths at SS (L2 in, out)          +169, +214 ps               +21.1, +62.3 ps
port skew                              18.9 ps                     12.9 ps
cells from synthesis                   37,016                      36,837
cells after layout                     50,772                      51,146
cell area, utilization                 7,926 um², 48.6%            7,927 um², 48.6%
SLVT share                             1.4%                        12.9%
power at TT over the workload          146.2 mW                    181.5 mW
of it SRAMs, cells, leakage            134.9, 11.3, 3.2 mW         167.9, 13.7, 3.2 mW
static IR drop (estimate)              0.74%                       0.92% (6.4 mV)
router violations, DRC, LVS            0, 0 beyond stock, pass     0, 0 beyond stock, pass
=====================================  ==========================  ==========================

The SRAMs take 5 mW and 2.5 mW each at 1 GHz, so they carry most of the rise in power and IR drop. The cells' own
power rises by about the ratio of the clocks, and the leakage of the 12.9% SLVT cells adds 0.07 mW. The workload
reaches an access rate of 99.91% (99.98% at 800 MHz, where the 100 MHz maintenance clock is a larger share of the
core clock). The testbench reports ``load_gbps`` for 800 MHz, so at 1.0 ns its 3.193 is 3.99 GB/s for the workload's
mix of loads and stores, and a stream of 8-byte loads at 99.91% gives 7.99 GB/s.

The own checks of the routed layout pass: the layout check (17 of 17, utilization 48.6% against 48% within a point,
spares, pin sides, chains), the clock report at a limit of 5% of the period (port registers within 12.9 ps of the
mean at SS and 12.1 ps at FF), scan shift through all eight chains, the four-state run, and the hand-off views
(``make ghz-handoff``, ``make ghz-handoff_check``). ``scan_en``'s tree has 278 nets, against 623 in the final, since
the flow no longer repairs its setup at the core period.

The testbench at 1.0 ns
-----------------------

The testbench's ``test=maint`` fails at 1.0 ns on its own check of the test, not on a check of the block:

::

  ERROR test: the stream of hits ended before the last read of LOADS

The run issues 512 loads that hit in every cycle and reads ``LOADS`` six times on the maintenance port meanwhile, so
that the counter moves during every handshake. At 1.25 ns the stream lasts 640 ns, at 1.0 ns only 512 ns, while
the six four-phase reads on the 100 MHz clock take the same time at either period. The rest of the run passes,
every read value included. The bench and gatesim checks fail on this run, and the mutant and coverage checks cannot
start, since they need every run to pass on the plain RTL. The testbench is locked, so the five items stand in
``tb/pending``, and the verdict of the speed grade is SIGNOFF OPEN, not PASS.

The stand-in is the testbench with a stream of 1,024 hits and nothing else changed
(``ghz/maint_stream_bench.patch`` on a copy, ``ghz/standin.toml``). At 1.0 ns it passes all twelve runs in sign-off's
bench check, in sign-off's gate-level runs on the synthesized and routed netlists (24 of 24), and in the four-state
simulator (``make ghz-standin``), covers 100% of lines and branches, and catches 30 of 30 and 20 of 20 mutants
(``make ghz-standin_signoff``, 5 minutes). The testbench's own runs in the four-state simulator at 1.0 ns fail on ``test=maint``
alone (``make ghz-standin GHZ_STANDIN_DESIGN=ghz/design_1ghz.json``), the same check failing.
