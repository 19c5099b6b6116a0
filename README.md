# Fantail-L1D

Fantail-L1D is the L1 data cache of a 16-core server chip: 64 KB in 8 ways of 128 sets with 64-byte lines,
store-through to the L2, and tagged by a 74-bit global virtual address that a 40-entry segment buffer makes from the
core's 64-bit effective address. One load or store is taken per cycle and a load hit is answered 4 cycles later,
pin to pin. The block is built flat in ASAP7 at 800 MHz as one level, `fantail_l1d`, a strip of 432 x 99 um between
the load-store unit (north) and the L2 slice (south), with 16 data SRAMs (256x128) and 8 tag SRAMs (128x64).

It comes in two revisions with the same outline, pins and targets, and from release 1.2 both carry 45 clusters of
spare cells for metal-only fixes (`doc/spares.png`). The base replays a load that overlaps a queued
store until the store has been credited. The final revision adds store-to-load forwarding: a load whose doubleword
is covered by older queued stores takes each byte from the youngest of them and is answered in 4 cycles. The final
is the base's frozen RTL with the patch `eco/final.patch`, built in the base's floorplan. The ECO revision (release
1.3) adds `MODE` bit 2, forward disable, to the routed final in metal alone. The speed grade
`fantail_l1d_final_1ghz` is the ECO revision's function laid out again as a new mask set for a 1.0 ns core clock in
the same outline and pins (`make ghz-final`). The derivative `fantail_l1d_final_w256` builds the ECO revision's
function with one `fakeram7_256x256` for each data way, so the data array is eight macros instead of sixteen, at
800 MHz in a strip of the final's width and a height of its own (`make w256-final`). Its RTL is frozen, and it is
not yet released.

![Routed base: four data ways on each side of the spine, which holds the tag SRAMs](doc/layout_routed.png)

![Spare clusters of the routed final (red) between the SRAMs (blue)](doc/spares.png)

![Routed speed grade at 1.0 ns, in the final's floorplan (make ghz-image_routed)](doc/layout_1ghz_routed.png)

![Routed derivative with 256-bit data SRAMs: four facing pairs of ways around the final's spine (make w256-image_routed)](doc/layout_w256_routed.png)

## Targets and results

Figures of both revisions come from the whole sign-off runs of the layouts with spare cells
(`runs/spares_01_release_1_2.rst`, layouts of commit e7f3815). Both runs ended **SIGNOFF PASS**, the final's with
the frozen check of its ports, pins, pin order and outline against the base. `runs/signoff.csv` holds the recorded
figures of both. The ECO revision's figures come from its whole sign-off run with `--record` on the layout of the
ECO stage (`runs/eco1_01_forward_disable.rst`, layout of commit 28a8fe4, run on commit 6c3a2ff), which ended
**SIGNOFF PASS** with the frozen check of its base layers, ports, pins, pin order and outline against the final of
release 1.2. Release 1.3 (commit e763c15, `runs/release_1_3.rst`) rebuilt all three on a clean clone and found every
recorded figure again under the release bars. The speed grade's figures come from its whole sign-off run on the
layout of commit e9927cb (`runs/ghz_03_signoff.rst`); with the testbench's longer stream under `test=maint` the same
layout ended **SIGNOFF PASS** at commit e102ea8 with every recorded figure found again (`runs/tb_01_maint_stream.rst`).
Release 1.4 (commit ee719c8, `runs/release_1_4.rst`) rebuilt all four on a clean clone and found every recorded
figure again under the release bars. Its targets are those of 800 MHz but for the 1.0 ns period (the
specification, section Speed grade of 1 GHz).
The derivative's figures come from its whole sign-off run on the layout of the RTL freeze (commit e6af26f, 373
rows, `runs/w256_07_rtl_freeze.rst`), and its targets are those of the final at 800 MHz in its own outline (the
specification, section Derivative with 256-bit data SRAMs). Its port paths by interface other than sign-off's worst
were read with OpenSTA on the routed layout.

| target | required | base | final | ECO revision (forward disable) | speed grade (1.0 ns) | derivative, 256-bit data SRAMs (first pass) |
|---|---|---|---|---|---|---|
| core clock, setup at SS | 800 MHz, 0.63 V, 100 C | +157.0 ps, TNS 0 | +163.8 ps, TNS 0 | +163.7 ps, TNS 0 | +21.1 ps at 1.0 ns, TNS 0 | +156.5 ps, TNS 0 |
| setup at TT and FF (func) | met | +288.7, +350.7 ps | +284.5, +340.5 ps | +284.7, +339.8 ps | +112.4, +159.5 ps | +272.4, +331.0 ps |
| hold at SS, TT and FF (func and shift) | met | +30.0, +19.8, +13.3 ps | +32.2, +18.7, +12.5 ps | +32.5, +19.0, +12.0 ps | +31.3, +19.3, +12.0 ps | +15.6, +15.0, +7.5 ps |
| scan shift, both clocks | 100 MHz | setup +362.5 ps at SS | setup +491.8 ps at SS | setup +491.7 ps at SS | setup +314.5 ps at SS | setup +458.7 ps at SS |
| maintenance clock | 100 MHz, asynchronous | timed, crossings pass | timed, crossings pass | timed, crossings pass | timed, crossings pass | timed, crossings pass |
| uncertainty, OCV, port delays | 40/8 ps; 5%, 10% on SRAMs; LSU 500, L2 625, mnt 4,500 ps | sdc check passes, port skew 15.1 ps | sdc check passes, port skew 18.9 ps | sdc check passes, port skew 18.9 ps | sdc check passes, port skew 12.9 ps; LSU in +23.2 ps, L2 in +21.1 ps, L2 out +62.3 ps | sdc check passes, port skew 13.5 ps; L2 in +156.5 ps, L2 out +216.1 ps (sign-off's worst); LSU in +173 ps, out +399 ps (OpenSTA on the routed layout) |
| load hit, forwarded load | at most 4 cycles pin to pin | 4 cycles on every uncontended hit | 4 cycles, forwarded loads included | 4 cycles with `MODE` bit 2 clear; with it set, after the covering store's credit | as the ECO revision (the same RTL) | 4 cycles, as the ECO revision; a load waiting for chunk 0 or 2 is answered a cycle later |
| throughput | access_rate_pct at least 99.5 | 99.98 (load_gbps 3.2) | 99.98 (load_gbps 3.2) | 99.98 (load_gbps 3.2) | 99.91; 3.99 GB/s in the workload, 7.99 GB/s for a stream of loads (derived from the 1.0 ns period) | access_rate_pct 103.17, word_access_rate_pct 99.98 (both at least 99.5) |
| SLVT share | at most 35% of cells | 2.1% | 1.4% | 1.4% (cells of the final) | 12.9% | 2.6% |
| utilization | about 44% base, 48% final | **46.8%, missed** (pending) | 48.6% | 48.6% (cells of the final) | 48.6% (against 48% within a point) | 48.0% (against 48% within a point) |
| outline | strip of about 4:1, die at most 42,829 um² | die 432.216 x 99.09 um (4.4:1), 42,828 um², goal met | the same, frozen check passes | the same, frozen check against release 1.2 passes with base layers kept | the same, frozen check against release 1.2 passes | die 432.216 x 102.87 um (4.2:1), 44,462 um², frozen with the RTL |
| pin sides | LSU north, L2 south, rest east | 287 north, 490 south, 96 east | the same, pin order unchanged | the same, pin order unchanged | the same, pin order unchanged | the same, pin order and north and south x positions unchanged |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | 3% per rail, 2% for the block | 0.58% VDD, 0.74% VSS (estimate) | 0.58%, 0.74% (estimate) | 0.58%, 0.74% (estimate) | 0.92% (estimate, SRAMs at 5 and 2.5 mW) | 0.57% VDD, 0.73% VSS (estimate, SRAMs at 8 and 2 mW) |
| modes, scan | func and shift, full scan, clock gating | 8 chains, 10,713 flops (90 spare) | 8 chains, 10,786 flops (90 spare) | 8 chains, 10,786 flops (89 spare, 1 in use) | 8 chains, 10,787 flops (90 spare) | 8 chains, 12,066 flops (90 spare) |
| router violations, DRC, LVS | none | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass |
| global-route edges over the reserve | (flow) | 50, none short of tracks | 72, none short of tracks | 19 nets routed again, every other wire held | 7, none short of tracks | 183, none short of tracks |
| mutants, coverage | (sign-off bars) | 30 of 30, 20 of 20; 100% | 30 of 30, 20 of 20; 100% | 30 of 30, 20 of 20; 100%; 3 planted faults caught | 30 of 30, 20 of 20; 100%; 3 planted faults caught | 30 of 30, 20 of 20; 100%; 4 planted faults caught |
| power at TT over the workload | (no target; recorded) | 145.8 mW | 146.2 mW | 146.1 mW | 181.5 mW (SRAMs at 5 and 2.5 mW; cells 13.7 mW against the final's 11.3) | 128.7 mW (SRAMs at 8 and 2 mW) |
| cells, from synthesis | planned 35,573 base, about 38,500 final | 35,573 | 37,016 | 37,028 (patched RTL) | 36,837 | 41,181 (+708 um² of cells on the ECO revision) |
| spare cells | clusters reaching every logic cell within about 20 um, under 1% of cell area | 45 clusters, 630 cells, 75.6 um², farthest cell 21.0 um | 45 clusters, 630 cells, 75.5 um², farthest cell 21.2 um | 10 in use, 575 gates and flops free in 45 clusters | 45 clusters, 630 cells, 75.5 um², farthest cell 21.3 um | 45 clusters, 630 cells, 75.6 um², farthest cell 21.1 um |

Cells after layout (taps, clock tree, hold and port buffers and spares added) are 48,359 for the base and 50,772 for the final;
they are not compared with the plan. The requirements' first estimate of about 47,000 cells was not reached with the
segment buffer at its largest size, so the plan was corrected to the synthesized count and nothing was added or cut.
Timing on SRAM paths rests on typical-only SRAM views and the IR drop on a feed along every M7 strap, so both are
estimates.

## Status

The derivative with 256-bit data SRAMs, `fantail_l1d_final_w256` (the specification, section Derivative with
256-bit data SRAMs; design review R57 to R59), has had its first full pass and its RTL freeze; its closure and
release 1.5 follow. Its RTL is a patch of the ECO revision's (`w256/rtl.patch`): each way's word is captured in
word order, the way select and merge register are 256 bits wide with bypasses across both halves of a word, and a
refill is written as two words from a buffer of five beats. The locked testbench with the final's and the ECO
revision's bench patches passes unchanged, and the derivative's own bench patch (`w256/bench.patch`, adding only)
covers R57 to R59 and prints `word_access_rate_pct` (99.98). Its Murphi model passes, and its three broken copies
fail (`make model`, `make model-broken`). Synthesis gives 41,181 cells, 708 um² of cells over the ECO revision
against the plan's 750 to 1,100. The first layouts did not route until each way's logic shrank to fit its channel
and the two halves of the way select were kept apart (`runs/w256_01` to `w256_05`). The first full pass in 374 rows
passed 29 sign-off checks and failed the frozen and record checks, both of the configuration
(`runs/w256_06_first_full_pass.rst`). The RTL froze at commit e6af26f with the outline computed from that routed
layout at 48%: 373 rows, die 432.216 x 102.87 um, 44,462 um² (the flow description, section Outline of the
derivative). On that outline the whole sign-off run gave SIGNOFF PASS with 31 checks, the frozen check of ports and pin order against the final of release 1.2 and the record check included (`runs/w256_07_rtl_freeze.rst`). The released
layouts are unchanged (`make released_layouts` passes; the ECO revision's and the speed grade's DEFs are those of
release 1.4). CI runs the derivative's function checks with its planted faults, four-state run, placement, layout
check and early run beside the other steps: on a clean clone of 1f91b9f with an empty home, 30 of 30 steps in 30
minutes on 15 cores, beside a whole sign-off run of the derivative. `make model` passes its eight runs and `make
model-broken` fails each of its seven copies with its error.

Open for the derivative:
- Its own equivalence proof of the placed netlist against the RTL (`make w256-equivalence`) ends undecided
  (the equivalence checker reports INCONCLUSIVE, no relation found between the registers, also in its reset mode), so it is not in CI.
  Sign-off's equivalence of the routed netlist with the synthesized one passes, 12,032 registers and 2,728 macro
  inputs.
- The die area joins the derivative's limits as a goal only when the block owner locks it.
- Closure and release: the hold margin at FF is +7.5 ps, the IR drop is an estimate, and the derivative has no
  hand-off views yet.

Release 1.4 is commit ee719c8, tagged `v1.4` (`runs/release_1_4.rst`). It adds the speed grade
`fantail_l1d_final_1ghz` at 1.0 ns. `make signoff` on a clean clone of it, with an empty build folder, home and
environment and 8 threads, took 90 minutes and gave SIGNOFF PASS under the release bars for the base, the final,
the ECO revision and the speed grade (29, 30, 31 and 31 checks, every record check 18 of 18), the released layouts
byte for byte those of release 1.2, and every own check passing but the base's utilization target (25 passed,
1 failed). `signoff run --release` on the four configurations in the working tree of that commit also gave SIGNOFF
PASS for each. Every routed DEF came out byte for byte that of the build behind `runs/tb_01_maint_stream.rst`. The
speed grade's figures in the table come from the layout of e9927cb, found again unchanged at ee719c8. CI passed on
clean clones of e102ea8 and of 0cc0c95 with an empty home (24 of 24 steps in 22 minutes on 8 threads each time),
the speed grade's own bench, mutants and coverage included.

Release 1.2 puts spare cells into both revisions, so that a fix after the masks are cut can be made in metal alone:
45 clusters of two scan flops and twelve gates each, 630 cells and 75.5 um² in all, placed by query and stitched into
the scan chains (the specification, section Spare cells; the integration notes, section Spare cells and metal-only
fixes). The RTL, outline, pins and pin order are unchanged. Hold delay at setup-critical ends now goes onto the short
path's branch, which took the four hold buffers off the final's S1 segment register, and hold repair may use the
kit's delay cells. Both revisions were laid out again and signed off with `--record` (SIGNOFF PASS for both, layouts
of commit e7f3815), and CI passed on a clean clone of e7f3815 (13 of 13). Release 1.2 is commit bf84c88, tagged
`v1.2` (`runs/release_1_2.rst`): `signoff run --release` passed on both, and `make signoff` on a clean clone gave
SIGNOFF PASS for both with every own check passing but the base's utilization target, on layouts byte for byte
those of e7f3815. The hand-off views of both layouts were written again (`make handoff`, `make final-handoff`), `make
handoff_check` passes on both, and the integration notes give their clock arrivals, port slacks and reference pins.
From release 1.2 the routed final is the reference for metal-only fixes, and its base layers and the
scripts and settings that build them are frozen.

Release 1.1 is commit 2ae3558, tagged `v1.1` (`runs/release_1_1.rst`), in the outline of 359 rows (core 430.056 x
96.93 um, die 432.216 x 99.09 um, `runs/route_03_outline_359.rst`). Release 1.0 (commit 46c2e96, tagged `v1.0`,
`runs/release_1_0.rst`) used the outline frozen at RTL freeze (die 432.216 x 101.25 um). Both stay tagged as they
were.

Release 1.3 is commit e763c15, tagged `v1.3` (`runs/release_1_3.rst`). `make signoff` on a clean clone of it,
with an empty build folder, home and environment and 8 threads, took 80 minutes and gave SIGNOFF PASS under the
release bars for the base, the final and the ECO revision (29, 30 and 31 checks, every record check 18 of 18), the
ECO revision's frozen check against the final of release 1.2 passing with its base layers kept, and every own check
passing but the base's utilization target (17 passed, 1 failed). `signoff run --release` on the three
configurations in the working tree of that commit also gave SIGNOFF PASS for each. The final's DEF came out byte
for byte the final of release 1.2.

The final's ECO revision (release 1.3) adds `MODE` bit 2, forward disable. Its specification and
two reviews are in (the interface description, section Forward disable (ECO revision); design review R33 to R50),
with `eco/eco1.patch` (RTL), `make eco1_tree` and the final's Murphi model with the bit free in every cycle (`make
model` passes, and its two new broken copies fail). `make eco1_tree` also applies its bench patch
`eco/eco1_bench.patch`, whose twelve runs pass in Verilator and in the four-state simulator, with 30 of 30 and 20 of
20 mutants, 100% of lines and branches, and three faults of the gate planted by hand (`runs/eco1_bench_01.rst`).
The change itself is a metal-only stage (`make eco1_layout`) on the routed final of release 1.2, which `make
eco1_start` builds from the tag `v1.2` byte for byte as released. It wires ten spares and routes 19 nets again with
every other wire held, and adds, removes, resizes or moves no cell (`runs/eco1_01_forward_disable.rst`). Its
sign-off configuration `fantail_l1d_final_eco1` gives SIGNOFF PASS with 30 checks, faults included, and equivalence
of the routed netlist with the patched RTL. The own checks pass on its database (layout check with the spares in
use, clock report, scan shift through all 8 chains, four-state run), and its hand-off views pass `make
eco1-handoff_check`. `make signoff` builds and signs off the ECO revision after the final, and CI runs its bench,
mutants, coverage and planted faults.

The speed grade `fantail_l1d_final_1ghz` (the specification, section Speed grade of 1 GHz; design review R51 to
R56) is the ECO revision's RTL synthesized as ordinary logic and laid out again for `clk` at 1.0 ns, with the port
times of 800 MHz, in the final's outline, pins and pin order. Its constraints, flow settings and own checks are its
own (`ghz/`), so the released layouts come out as before. The first layout met timing but held 49.1% of the free
core (`runs/ghz_01_first_layout.rst`); a branch floor of 150 ps for hold delay, slack given back to area and a
clock tree built without timing took it to 48.6% (`runs/ghz_02_area.rst`, commit e9927cb). Its whole sign-off run
(`runs/ghz_03_signoff.rst`) passed every check of the layout: setup +21.1 ps at SS, hold +12.0 ps at FF, the
port paths, the frozen outline and pins, equivalence, LVS, DRC, IR drop and the planted faults. It ended SIGNOFF
OPEN then, because the testbench's `test=maint` failed at 1.0 ns on its own check that its stream of 512 hits
outlasts six maintenance reads: each read takes ten maintenance cycles at either period, so the six end 600 ns after
the stream starts, while 512 hits last 512 ns at 1.0 ns and 640 ns at 800 MHz (`runs/ghz_05_maint_read_times.rst`;
design review R56). `make signoff` under the release bars then gave SIGNOFF FAIL for the speed grade on that check
alone (`runs/ghz_04_release_attempt.rst`, commit 6328b3a), and the same run without the bars on a fresh build folder
the same verdicts (`runs/ghz_06_signoff_again.rst`, commit 19ddc9e).

The testbench now holds a stream of 1,024 hits under `test=maint`, which outlasts the six reads at any core period
above about 0.59 ns; nothing else in it changed. The speed grade's five pending rows are gone and its stand-in copy
of the testbench is retired. At commit e102ea8 all four configurations were signed off again on their unchanged
layouts (`runs/tb_01_maint_stream.rst`): SIGNOFF PASS for the base (29 checks), the final (30), the ECO revision (31)
and the speed grade (31), each record check 18 of 18 with every figure as recorded, bench 16 of 16, gate level 24
of 24, 100% of lines and branches and 30 of 30 and 20 of 20 mutants on each, and the released layouts byte for byte
those of release 1.2. Releases 1.0 to 1.3 were signed off with the stream of 512 hits at their commits, where it
passed at 1.25 ns, and their records stand.

Closed: the specification, interface description and design review (R1 to R50, forwarding reviewed before its
RTL, the outline of 359 rows reviewed with its first layout); Murphi models of the L2 link and the pipeline of both
revisions (`make model`); the base RTL (frozen as of commit 8f37af4) and the final's patch; the testbench of twelve
runs for each revision, with every mutant caught; constraints by mode; the flow to GDS for both revisions in one
floorplan; the hand-off views with a stand-alone SDC of each mode (`make handoff`, `make final-handoff`, `make
handoff_check`, passing on both); the integration notes; CI for both revisions; release 1.2 (`v1.2`); the ECO
revision with `MODE` bit 2 and release 1.3 (`v1.3`); the speed grade at 1.0 ns signed off with the testbench's
longer stream under `test=maint` (design review R56) and release 1.4 (`v1.4`).

Open:
- The base fills 46.8% of the free core area against the requirements' "about 44%", so the base is signed off by
  the sign-off command but not against every target. No outline meets both utilization targets with the drop as
  built, since the final has only 1.016 times the base's cell area where 48% and 44% need 1.091. The outline is
  sized for the final, as the requirements size the block, and nothing is added or removed to move either figure,
  so the miss stands in `tb/pending` (`base_utilization`) and the base's own layout check fails that one item.
  The choice between the two outlines is the block owner's.
- The IR drop is an estimate until the tile's landing points on the M7 straps are known.
- A second access to a line whose miss is open waits for it (design review R16, accepted).
- The replay-timing and read-window checks of the testbench have run on the RTL and in the gate-level runs of
  sign-off only.
- The global router leaves 50 (base) and 72 (final) edges one or two tracks over its reserve, none short of tracks;
  the detailed router finishes clean on both.
- A review draw of the ECO revision's mutants (`--seed 2`) leaves two survivors in the pseudo-LRU clear, which no
  port shows. The same draw found gaps (a GSID bit of a segment entry, an early fall of `mnt_ack`) that the ECO
  bench now covers and the base's and final's benches, which are frozen, still have.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing, for the base and then the final (sign-off's function checks with mutants and coverage, the four-state simulation, the flow through global placement, the layout check, the equivalence proof and the early sign-off), then the ECO revision (bench, mutants, coverage, the planted faults of its gate and the four-state simulation), then the speed grade (its bench, mutants and coverage at 1.0 ns, the bench in the four-state simulator, the four-state simulation, the flow through global placement at 1.0 ns, the layout check, the equivalence proof and the early sign-off), and beside these the derivative with 256-bit data SRAMs (its bench, mutants, coverage and planted faults, the four-state simulation, the flow through global placement, the layout check and the early sign-off); ends with `N passed, N failed` |
| `make synth` | synthesis into `build/synth/` |
| `make place_global`, `make place` | the layout flow through global or detailed placement, into `build/flow/` |
| `make layout_check` | the placed design held to the floorplan and scan targets |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | sign-off's early run on the placed DEF |
| `make fourstate` | four-state simulation: no control output unknown after reset |
| `make model` | the Murphi models of the L2 link and the pipeline (not in CI; needs the Debian package rumur) |
| `make model-broken` | broken copies of the final's pipeline model, each of which must fail with its error |
| `make image`, `make image_routed` | `doc/layout.png` from the placed DEF, `doc/layout_routed.png` from the routed one |
| `make image_spares` | `doc/spares.png`, the spare clusters of the routed final (needs `PYTHON_EXE` with the klayout module) |
| `make eco1_tree`, `make eco1-TARGET` | the final's ECO revision: `eco/eco1.patch` and `eco/eco1_bench.patch` applied on top of the final's tree in `build/eco1/tree/` |
| `make eco1_start` | the routed final of release 1.2, built from the tag `v1.2` in `build/eco1/release_1_2/`, with its database, DEF and constraints in `build/eco1/start/` |
| `make eco1_layout` | the ECO stage on that database: spares wired by `eco/eco1_layout.tcl`, the touched nets routed with every other wire held, and the layout in `build/eco1/flow/final/`; then `make eco1-final_check`, `eco1-clock_report`, `eco1-scan_shift`, `eco1-handoff` |
| `make eco1_import_fault` | plants a short on a touched net and requires the ECO stage's rule check to stop |
| `make bench_sim`, `make eco1-bench_sim` | every bench run in the four-state simulator, for the base or the ECO revision (`BENCH_EXTRA` adds plusargs, see `tools/README.rst`) |
| `make cts`, `make route`, `make final` | clock tree, routing, fill, GDS and the final DEF in `build/flow/final/` |
| `make final_check`, `make clock_report`, `make scan_shift` | own checks of the routed design |
| `make scan_en_tree` | how many nets of the routed `scan_en` tree reach clock gates and how many of those also drive other pins (the count behind the shift hand-off SDC's held pins) |
| `make handoff` | hand-off views of the routed base in `build/handoff/`: GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, a stand-alone SDC of each mode, the pin order |
| `make handoff_check` | each hand-off SDC read back on the hand-off netlist and SPEF at SS and FF, failing on any warning or unconstrained endpoint, and the SS, TT and FF timing models held to their own corners |
| `make final_tree`, `make final-TARGET` | the final revision: `eco/final.patch` applied to a copy in `build/final/tree/`, then any target above run on it into `build/final/` (for example `make final-final`, `make final-handoff`) |
| `make final-layout_check`, `make final-final_check`, `make final-early` | the final's layout check (macros held to the base's places) and early sign-off |
| `make ghz_tree`, `make ghz-TARGET` | the speed grade: the ECO revision's tree with the constraints of `ghz/constraints/` and the settings of `ghz/flow.patch`, in `build/ghz/tree/`, then any target above run on it into `build/ghz/` (for example `make ghz-final`, `make ghz-handoff`, `make ghz-path_classes`) |
| `make ghz-early`, `make ghz-layout_check`, `make ghz-final_check`, `make ghz-clock_report` | the speed grade's early sign-off, layout checks against the final's targets and clock report at 5% of 1.0 ns |
| `make ghz-maint_read_times` | the testbench's `test=maint` at 1.0 and 1.25 ns from a copy that prints the end of each of its six reads of `LOADS`: each read's length, the hits still queued, and the fewest hits whose stream would outlast the reads |
| `make ghz-bench_sim` | the testbench's twelve runs at 1.0 ns in the four-state simulator |
| `make w256_tree`, `make w256-TARGET` | the derivative with 256-bit data SRAMs: the ECO revision's tree with `w256/rtl.patch`, `w256/bench.patch`, `w256/flow.patch`, `tools/w256.patch` and the constraints of `w256/constraints/`, in `build/w256/tree/`, then any target above run on it into `build/w256/` (for example `make w256-final`) |
| `make w256-early`, `make w256-final_check`, `make w256-bench_sim`, `make w256-image_routed`, `make w256_frozen_start` | the derivative's early sign-off, layout check at 48%, bench runs in the four-state simulator, routed picture, and the start of its frozen check |
| `make path_classes` | worst setup slack of each path class on a stage's database (`PATH_CLASSES_STAGE`, `PATH_CLASSES_PARASITICS`) |
| `make signoff` | both revisions from the sources to GDS, then the ECO revision on the final of release 1.2 rebuilt from its tag, then the speed grade, then the derivative with 256-bit data SRAMs, the whole sign-off run of each and their own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars); 110 to 125 minutes on 8 cores for all four (`runs/ghz_06_signoff_again.rst`, `runs/ghz_04_release_attempt.rst`) |

`build/` is where every result goes. It may be a link to a folder elsewhere, and nothing in it is committed.

The project needs the installed sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis tool, the router, the simulator and the
equivalence checker that the flow uses, with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). Everything that names them is in `tools/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the base RTL, one module per file (frozen) |
| `eco/` | the final revision: its patch of the RTL, testbench and reference model, its make include and design description |
| `ghz/` | the speed grade: its make include, constraints at 1.0 ns, flow settings patch and design description |
| `w256/` | the derivative with 256-bit data SRAMs: its make include, RTL, bench and flow patches, constraints and design description |
| `tb/`, `model/` | the self-checking testbench, the SRAM and clock-gate models, and the reference model |
| `murphi/` | protocol models of the L2 link and of the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, taps, scan, clock tree, routing |
| `tools/` | synthesis, the layout driver, equivalence, simulation scripts and their README |
| `scripts/` | own checks (layout check, layout picture, CI steps) |
| `signoff/` | sign-off configurations of the base, the final, the ECO revision and the speed grade, and the locked limits |
| `doc/` | specification, interface, pipeline, segment buffer and maintenance unit, verification, models, constraints, flow, integration notes, design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
| `tests/cases/` | test inputs written here (four-state and scan benches, Murphi counterexample scenarios) |
