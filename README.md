# Fantail-L1D

Fantail-L1D is the L1 data cache of a 16-core server chip: 64 KB in 8 ways of 128 sets with 64-byte lines,
store-through to the L2, and tagged by a 74-bit global virtual address that a 40-entry segment buffer makes from the
core's 64-bit effective address. One load or store is taken per cycle and a load hit is answered 4 cycles later,
pin to pin. The block is built flat in ASAP7 at 800 MHz as one level, `fantail_l1d`, a strip of 432 x 101 um between
the load-store unit (north) and the L2 slice (south), with 16 data SRAMs (256x128) and 8 tag SRAMs (128x64).

![Placed design: four data ways on each side of the spine, which holds the tag SRAMs](doc/layout.png)

## Targets and results

Figures from the whole sign-off run on the frozen outline (`runs/signoff_02_frozen.rst`, layout of commit 02a9504,
RTL of commit 8f37af4) unless the row names another run. That run ended **SIGNOFF PASS**, and the own checks of the
routed design (layout targets, clock report, scan shift, four-state simulation) passed on the same layout.
`runs/signoff.csv` holds its recorded figures.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 800 MHz, 0.63 V, 100 C | +174 ps worst slack, TNS 0 (func) | signoff_02 |
| hold at SS, TT and FF | met | +34, +21, +14 ps, both modes | signoff_02 |
| scan shift, both clocks | 100 MHz | setup +462 ps, hold +14 ps at the worst corner | signoff_02 |
| maintenance clock | 100 MHz, asynchronous | timed, crossings pass | signoff_02 |
| uncertainty, OCV, port delays | 40/8 ps; 5%, 10% on SRAMs; LSU 500, L2 625, mnt 4,500 ps | sdc check passes, port skew 12 ps | signoff_02 |
| load hit | at most 4 cycles pin to pin | 4 cycles (checked on every uncontended hit) | bench `test=basic` |
| throughput | access_rate_pct at least 99.5 | 99.98 (load_gbps 3.2 at half loads) | bench `test=workload` |
| SLVT share | at most 35% of cells | 2.9% | layout check on the routed DEF |
| utilization | about 44% base, 48% final | 44.3% routed base (final estimated at 47.8%) | layout check, route_02 |
| outline | strip of about 4:1 | core 430.056 x 99.09 um, die 432.216 x 101.25 um (4.3:1), frozen | route_02 |
| pin sides | LSU north, L2 south, rest east | 287 north, 490 south, 96 east, from `flow/pin_order.txt` | layout check |
| signal layers | M1 to M7 | M2 to M7 | signoff_02 routing |
| static IR drop | 3% per rail (2% for the block) | 0.74% (estimate: fed at every M7 pin shape) | signoff_02 |
| modes, scan | func and shift, full scan, clock gating | 8 chains, 10,623 scan flops, shift simulation passes | scan_shift |
| clock tree | port registers and SRAMs near the mean arrival | latency 385 ps, skew 24 ps; offsets at most 26 ps (limit 62.5) | signoff_02, clock_report |
| router violations, DRC, LVS | none | 0; DRC 0 beyond stock; LVS passes | signoff_02 |
| cells | about 47,000 base | 35,573 synthesized, 47,938 after layout | signoff_02 |

## Status

The base design is signed off: `make signoff` on a clean clone of commit 53296e6 (layout as of 02a9504) rebuilt it
from the sources to GDS in 39 minutes on 8 cores, the sign-off run gave SIGNOFF PASS with 29 checks passed, and
every own check passed. The RTL is frozen as of commit 8f37af4, together with the
outline and the pin order (`flow/pin_order.txt`), which the final RTL will share.

Closed: the specification, interface description and review table; Murphi models of the L2 link and the pipeline;
the RTL at full size (SEG_ENTRIES = 40); the reference model and a testbench of twelve runs (coverage 100% of lines
and branches, mutants 30 of 30 and 20 of 20); constraints by mode; the flow to a routed GDS; CI.

Open: the locked cell figure (94,000) is twice the requirements' 47,000 and stands as an own row in
`signoff/pending`. The base synthesizes to 35,573 cells, below the requirements' estimate, because nothing is added
to reach a size. The testbench's checks of replay timing and of the maintenance read window, which catch the last
two mutants, have run on the RTL only, not yet on the netlists. Global routing leaves 2 edges one track over its
reserve since the M5 VDD straps moved 2.7 um away from the VSS straps (run record "Global-route edges over the
reserve"). The IR drop is an estimate until the tile's landing points are known. A second access to a line whose
miss is open waits for it (design review R16).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (sign-off's function checks with mutants and coverage, the four-state simulation, the flow through global placement, the layout check, the equivalence proof and the early sign-off); ends with `N passed, N failed` |
| `make synth` | synthesis into `build/synth/` |
| `make place_global`, `make place` | the layout flow through global or detailed placement, into `build/flow/` |
| `make layout_check` | the placed design held to the floorplan and scan targets |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | sign-off's early run on the placed DEF |
| `make fourstate` | four-state simulation: no control output unknown after reset |
| `make model` | the Murphi models of the L2 link and the pipeline (not in CI; needs the Debian package rumur) |
| `make model-broken` | broken copies of the final's pipeline model, each of which must fail with its error |
| `make image` | `doc/layout.png` from the placed DEF |
| `make cts`, `make route`, `make final` | clock tree, routing, fill, GDS and the final DEF in `build/flow/final/` |
| `make final_check`, `make clock_report`, `make scan_shift` | own checks of the routed design |
| `make handoff` | hand-off views of the routed layout in `build/handoff/`: GDS, abstract LEF, Liberty for SS and FF, netlist, SPEF, a stand-alone SDC of each mode |
| `make handoff_check` | each hand-off SDC read back on the hand-off netlist and SPEF at SS and FF; fails on any warning or unconstrained endpoint |
| `make signoff` | every level from the sources to GDS, the whole sign-off run and the own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`); about 35 minutes on 8 cores |

`build/` is where every result goes. It may be a link to a folder elsewhere, and nothing in it is committed.

The project needs the installed sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, KLayout and Verilator. The synthesis tool, the router, the simulator and the
equivalence checker that the flow uses, with their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). Everything that names them is in `tools/`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the self-checking testbench, the SRAM and clock-gate models, and the reference model |
| `murphi/` | protocol models of the L2 link and of the pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, taps, scan, clock tree, routing |
| `tools/` | synthesis, the layout driver, equivalence, simulation scripts and their README |
| `scripts/` | own checks (layout check, layout picture, CI steps) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, pipeline, segment buffer and maintenance unit, verification, models, constraints, flow, integration notes, design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
| `tests/cases/` | test inputs written here (four-state and scan benches, Murphi counterexample scenarios) |
