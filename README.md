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
not yet released. Each of the four is delivered as a repair revision, in which the maintenance unit's held fields
and, from the final on, the store queue's invalidation mark are mended, laid out again in its own floorplan:
`fantail_l1d_eco1` (base), `fantail_l1d_final_eco2` (final, on the ECO revision), `fantail_l1d_final_1ghz_eco1`
(speed grade) and `fantail_l1d_final_w256_eco1` (derivative).

![Routed base: four data ways on each side of the spine, which holds the tag SRAMs](doc/layout_routed.png)

![Spare clusters of the routed final (red) between the SRAMs (blue)](doc/spares.png)

![Routed speed grade at 1.0 ns, in the final's floorplan (make ghz-image_routed)](doc/layout_1ghz_routed.png)

![Routed derivative with 256-bit data SRAMs: four facing pairs of ways around the final's spine (make w256-image_routed)](doc/layout_w256_routed.png)

## Targets and results

The figures come from the whole sign-off runs of the four repair revisions with `--record`, on the layouts and at
the commits named in `runs/repair_01_held_fields_mark.rst` (layouts of commits 992206d, 6c2d4f0 and 2ad2939, and
nothing that builds them has changed since). Each run ended **SIGNOFF PASS**, with the frozen check of ports, pins, pin order
and outline against the layout that the repair replaces and the planted faults of the repair caught, and
`runs/signoff.csv` holds the recorded figures. The speed grade's targets are those of 800 MHz but for the 1.0 ns
period (the specification, section Speed grade of 1 GHz), and the derivative's those of the final in its own
outline (the specification, section Derivative with 256-bit data SRAMs). The frozen configurations that the repairs
replace keep the figures of their records: release 1.4 (`runs/release_1_4.rst`) for the base, the final, the ECO
revision and the speed grade, and the RTL freeze of the derivative (`runs/w256_07_rtl_freeze.rst`).

| target | required | base, repaired (`fantail_l1d_eco1`) | final, repaired (`fantail_l1d_final_eco2`) | speed grade, repaired (1.0 ns) | derivative, repaired (256-bit data SRAMs) |
|---|---|---|---|---|---|
| core clock, setup at SS | 800 MHz, 0.63 V, 100 C | +169.5 ps, TNS 0 | +116.0 ps, TNS 0 | +1.2 ps at 1.0 ns, TNS 0 | +81.2 ps, TNS 0 |
| setup at TT and FF (func) | met | +293.0, +353.9 ps | +283.3, +346.1 ps | +100.6, +145.5 ps | +241.0, +327.6 ps |
| hold at SS, TT and FF (func and shift) | met | +24.3, +21.7, +12.5 ps | +27.4, +18.6, +11.9 ps | +31.5, +15.7, +9.2 ps | +11.2, +11.2, +10.3 ps |
| scan shift, both clocks | 100 MHz | setup +345.3 ps at SS | setup +547.0 ps at SS | setup +233.2 ps at SS | setup +484.6 ps at SS |
| maintenance clock | 100 MHz, asynchronous | timed, crossings pass | timed, crossings pass | timed, crossings pass | timed, crossings pass |
| uncertainty, OCV, port delays | 40/8 ps; 5%, 10% on SRAMs; LSU 500, L2 625, mnt 4,500 ps | sdc check passes, port skew 10.6 ps | sdc check passes, port skew 22.4 ps | sdc check passes, port skew 18.7 ps | sdc check passes, port skew 19.8 ps |
| load hit, forwarded load | at most 4 cycles pin to pin | 4 cycles on every uncontended hit | 4 cycles, forwarded loads included (`MODE` bit 2 clear), a store sent in an invalidation's cycle included | as the final, repaired | 4 cycles, as the final; a load waiting for chunk 0 or 2 is answered a cycle later |
| throughput | access_rate_pct at least 99.5 | 99.98 (load_gbps 3.2) | 99.98 (load_gbps 3.2) | 99.91 at 1.0 ns | access_rate_pct 103.17, word_access_rate_pct 99.98 |
| SLVT share | at most 35% of cells | 1.6% | 1.1% | 15.5% | 7.5% |
| utilization | about 44% base, 48% final | **47.2%, missed** (pending) | 48.8% | 48.5% (against 48% within a point) | 48.2% (against 48% within a point) |
| outline | strip of about 4:1, die at most 42,829 um² | die 432.216 x 99.09 um (4.4:1), 42,828 um², frozen check against the routed base passes | the same, frozen check against the final of release 1.2 passes | the same, frozen check against the final of release 1.2 passes | die 432.216 x 102.87 um (4.2:1), 44,462 um², frozen check against the derivative at RTL freeze passes |
| pin sides | LSU north, L2 south, rest east | 287 north, 490 south, 96 east, pin order unchanged | the same | the same | the same, at the final's north and south x positions |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | 3% per rail, 2% for the block | 0.74% (estimate) | 0.74% (estimate) | 0.92% (estimate, SRAMs at 5 and 2.5 mW) | 0.73% (estimate, SRAMs at 8 and 2 mW) |
| modes, scan | func and shift, full scan, clock gating | 8 chains, 10,713 flops (90 spare) | 8 chains, 10,787 flops (90 spare) | 8 chains, 10,787 flops (90 spare) | 8 chains, 12,066 flops (90 spare) |
| router violations, DRC, LVS | none | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass | 0; 0 beyond stock; pass |
| global-route edges over the reserve | (flow) | 17, none short of tracks | 18, none short of tracks | 101, none short of tracks | 332, none short of tracks |
| mutants, coverage, planted faults | (sign-off bars) | 30 of 30, 20 of 20; 100%; 2 of 2 | 30 of 30, 20 of 20; 100%; 6 of 6 | 30 of 30, 20 of 20; 100%; 6 of 6 | 30 of 30, 20 of 20; 100%; 7 of 7 |
| power at TT over the workload | (no target; recorded) | 146.2 mW | 146.0 mW | 181.3 mW (SRAMs at 5 and 2.5 mW) | 129.2 mW (SRAMs at 8 and 2 mW) |
| cells, from synthesis | planned 35,573 base, about 38,500 final | 35,639 | 37,937 | 36,773 | 41,107 |
| spare cells | clusters reaching every logic cell within about 20 um, under 1% of cell area | 45 clusters, 630 cells, 75.5 um², farthest cell 21.0 um | the same, farthest cell 21.0 um | the same, farthest cell 21.1 um | the same, farthest cell 21.4 um |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make base_eco1-handoff`, check passes | `make eco2-handoff`, check passes | `make ghz_eco1-handoff`, check passes | `make w256_eco1-handoff`, check passes |

Cells after layout (taps, clock tree, hold and port buffers and spares added) are 48,693 for the base, 51,564 for the
final, 51,341 for the speed grade and 55,747 for the derivative, all repaired; they are not compared with the plan. The requirements' first estimate of about 47,000 cells was not reached with the
segment buffer at its largest size, so the plan was corrected to the synthesized count and nothing was added or cut.
Timing on SRAM paths rests on typical-only SRAM views and the IR drop on a feed along every M7 strap, so both are
estimates.

## Status

The design is delivered as four repair revisions (the flow description, section Repair revisions). In each, the
held write enable, address and data of the maintenance unit load only at an edge at which the `mnt_req` pin
register and the launch register were both low and have no reset, so a request abandoned by a maintenance reset is
performed with the master's fields or not at all (`eco/maint_fields.patch`, with the assertion `a_held_steady`;
design review R49). From the final on, an invalidation marks only the stores that have been on `l2_st_valid` in or
before its cycle, so a store sent after it still forwards (`eco/forward_mark.patch`). The faults that these mend,
and the runs, are in `runs/repair_01_held_fields_mark.rst`.

Each frozen configuration keeps its RTL, scripts and layout, and its repair is a copy of its tree with the patches
on top, laid out again in its own floorplan and signed off with its own configuration: `fantail_l1d_eco1` for the
base, `fantail_l1d_final_eco2` for the final's line (on the ECO revision, so `MODE` bit 2 is kept),
`fantail_l1d_final_1ghz_eco1` for the speed grade and `fantail_l1d_final_w256_eco1` for the derivative. Each
frozen check holds ports, pins, pin order and outline to the layout the repair replaces. The repair's bench patches
(`eco/maint_fields_bench.patch`, `eco/forward_mark_bench.patch`) add the cases to `test=reset_mnt` and
`test=invalidate`, since the bench keeps its twelve runs, and every case failed on the unrepaired RTL and passes on
the repaired one. Three planted faults, each putting back one cause (`tests/cases/repair_*.patch`), are caught by
sign-off's fault check in every repair that holds them. The base's repair needed its maintenance spare cluster in
narrower rows (`eco/base_eco1_flow.patch`), and the derivative's a buffer put back on `l2_miss_ready`
(`eco/w256_eco1_flow.patch`). A new layout was chosen over a fix in metal, since the repair changes the reset and
enable of 41 flops and the mark term of eight store-queue entries.

CI runs the repairs' checks alone, and passed on a clean clone of b601981 with an empty home: 28 of 28 steps in 21
minutes on 15 cores. `make signoff` on a clean clone of 63c7f24, with an empty build folder, home and environment
and 8 threads, took 117 minutes and gave SIGNOFF PASS for all four repairs with 31 checks each, every record check
finding the recorded figures again. Of its own checks it failed the base's listed utilization and the comparison
of the released layouts, which looked for a final that the script no longer built; it builds it first since
2480b38, and `make final-final released_layouts` then passed (base and final byte for byte as in release 1.2). The frozen configurations' CI steps and own sign-off runs are left out, since their RTL and
layouts are those of their records.

The documents now state the repaired behaviour, and also the reset edges of the L2 inputs, `SEG_ENTRIES` of 40,
the inputs that pass through logic before their first register, the kept low bits of the fault address, a missed
load's answer 4 cycles after its beat, `l2_inv_ready` in the acknowledge cycle and when `clk_mnt` may stop.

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
release 1.4). CI then ran the derivative's function checks with its planted faults, four-state run, placement,
layout check and early run beside the other steps: on a clean clone of 1f91b9f with an empty home, 30 of 30 steps
in 30 minutes on 15 cores. `make model` passes its eight runs and `make
model-broken` fails each of its seven copies with its error.

Open for the derivative:
- Its own equivalence proof of the placed netlist against the RTL (`make w256-equivalence`, and the same for its
  repair) ends undecided (the equivalence checker reports INCONCLUSIVE, no relation found between the registers,
  also in its reset mode), so it is not in CI. Sign-off's equivalence of the routed netlist with the synthesized one
  passes.
- The die area joins the derivative's limits as a goal only when the block owner locks it.
- Release: the repair's hold margin at FF is +10.3 ps and its IR drop an estimate. Its hand-off views are written
  and pass `make w256_eco1-handoff_check`, and no release has been cut.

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
longer stream under `test=maint` (design review R56) and release 1.4 (`v1.4`); the repair revisions of all four,
each signed off with SIGNOFF PASS, its own checks and its hand-off views checked.

Open:
- The base's repair fills 47.2% of the free core area against the requirements' "about 44%" (the frozen base
  46.8%), so it is signed off by the sign-off command but not against every target. No outline meets both utilization targets with the drop as
  built, since the final has only 1.016 times the base's cell area where 48% and 44% need 1.091. The outline is
  sized for the final, as the requirements size the block, and nothing is added or removed to move either figure,
  so the miss stands in `tb/pending` (`base_utilization`) and the base's layout check fails that one item.
  The choice between the two outlines is the block owner's.
- The IR drop is an estimate until the tile's landing points on the M7 straps are known.
- A second access to a line whose miss is open waits for it (design review R16, accepted).
- The replay-timing and read-window checks of the testbench have run on the RTL and in the gate-level runs of
  sign-off only.
- The global router leaves edges over its reserve in every repair (17 base, 18 final, 101 speed grade, 332
  derivative), none short of tracks; the detailed router finishes clean on all four.
- The speed grade's repair meets setup at SS by 1.2 ps, on the bound of one `clk` period that the held maintenance
  fields get into the core domain (the specification, section Clocks, takes any bound under 2.5 ns as enough).
- The reference model of the testbench still counts a store sent in the cycle after an invalidation as possibly
  marked, so only the directed case of `test=invalidate` would catch the mark fault again, not the random runs.
- The case of `test=reset_mnt` with the request raised in the first cycle after the previous `mnt_ack` fell takes
  the same path as the fresh one, since the handshake has already cleared by then. A write performed with part of
  its fields cleared can't show in simulation, where the bits clear together, so that case shows only through the
  assertion `a_held_steady`. The assertion is in the RTL, since the sign-off's bench rules keep the testbench from
  looking inside the block.
- A review draw of the ECO revision's mutants (`--seed 2`) leaves two survivors in the pseudo-LRU clear, which no
  port shows. The same draw found gaps (a GSID bit of a segment entry, an early fall of `mnt_ack`) that the ECO
  bench now covers and the base's and final's benches, which are frozen, still have.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing, for the repairs of the base, the final and the speed grade in turn (sign-off's function checks with mutants, coverage and the planted faults, the four-state simulation, the flow through global placement, the layout check, the equivalence proof and the early sign-off, and for the speed grade also the bench in the four-state simulator), and beside these the derivative's repair (the same but the equivalence proof); ends with `N passed, N failed` |
| `make base_eco1_tree`, `make eco2_tree`, `make ghz_eco1_tree`, `make w256_eco1_tree` | the repair revisions: a copy of the frozen tree of the base, the ECO revision, the speed grade or the derivative with `eco/maint_fields.patch`, `eco/forward_mark.patch` (not the base), their bench patches and the repair's flow patch, in `build/base_eco1/tree/`, `build/eco2/tree/`, `build/ghz_eco1/tree/`, `build/w256_eco1/tree/` |
| `make base_eco1-TARGET`, `eco2-TARGET`, `ghz_eco1-TARGET`, `w256_eco1-TARGET` | any target below on a repair, for example `make eco2-final`, `make eco2-final_check`, `make eco2-handoff`, `make eco2-handoff_check`, `make w256_eco1-bench_sim` |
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
| `make eco1_layout` | the ECO revision's metal-only stage on that database: spares wired by `eco/eco1_layout.tcl`, the touched nets routed with every other wire held, and the layout in `build/eco1/flow/final/`. No delivered configuration needs it since the repairs, so it is outside `make signoff` and CI; it runs as at commit 2f1d2fc (release 1.4 is ee719c8) |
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
| `make signoff` | the frozen base from the sources to GDS, then the repairs of the base, of the final (on the final of release 1.2 rebuilt from its tag), of the speed grade and of the derivative (after the frozen derivative), the whole sign-off run of each and their own checks, and the released layouts of release 1.2 compared (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars) |

`build/` is where every result goes. It may be a link to a folder elsewhere, and nothing in it is committed.

The project needs the installed sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis tool, the router, the simulator and the
equivalence checker that the flow uses, with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). Everything that names them is in `tools/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the base RTL, one module per file (frozen) |
| `eco/` | the final revision, the ECO revision and the repair revisions: their patches of the RTL, testbench, reference model and flow, make includes and design descriptions |
| `ghz/` | the speed grade: its make include, constraints at 1.0 ns, flow settings patch and design description |
| `w256/` | the derivative with 256-bit data SRAMs: its make include, RTL, bench and flow patches, constraints and design description |
| `tb/`, `model/` | the self-checking testbench, the SRAM and clock-gate models, and the reference model |
| `murphi/` | protocol models of the L2 link and of the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, taps, scan, clock tree, routing |
| `tools/` | synthesis, the layout driver, equivalence, simulation scripts and their README |
| `scripts/` | own checks (layout check, layout picture, CI steps) |
| `signoff/` | sign-off configurations of the base, the final, the ECO revision, the speed grade, the derivative and the four repair revisions, and the locked limits |
| `doc/` | specification, interface, pipeline, segment buffer and maintenance unit, verification, models, constraints, flow, integration notes, design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
| `tests/cases/` | test inputs written here (four-state and scan benches, Murphi counterexample scenarios, planted faults) |
