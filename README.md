# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

<img src="runs/pyrrhotite_ec_routed.png" alt="Routed layout" width="420">

The block is signed off. Release 1.0 (tag `v1.0`, commit 469cbd5) gave SIGNOFF PASS under the release bars from `make signoff` on a clean checkout, and every project script of the sign-off passed (run 011). Run 012 repeated the whole sign-off, with and without the release bars, on a clean checkout of commit e923a76 under version 1.6d of the sign-off command, with the same layout and the same verdict. The RTL is frozen at commit c557fe3 and the outline at 333.396 x 256.5 um. The picture is the routed layout, the same in runs 009 to 012; `doc/release-1.0.rst` has the release notes and `doc/integration.rst` the notes for chip integration.

## Targets and measured results

Every figure is from run 011, `make signoff` on a clean checkout of commit 469cbd5 (release 1.0), unless the row names another run.

| target | specification | measured | source |
|---|---|---|---|
| symbols per 1000 cycles, four lanes | at least 1333 | 1333 | sign-off bench |
| decode latency, uncontended | at most 7 cycles | 5 | sign-off bench |
| cells (LANES = 4) | about 84,000 | 85,700 synthesized; 109,566 routed without fillers and taps | sign-off size, cell report |
| outline | L, 1.3:1, notch 40% x 40% | 333.396 x 256.5 um (85,516 um2, goal at most 85,650), L 71,831 um2, frozen | floorplan check, sign-off goals |
| utilization | 62% at start | 64.9% placed, 66.3% routed | floorplan check |
| setup at SS, 0.952 ns | no negative slack | +48.0 ps (+39.0 ps by the flow's extraction) | sign-off slack, every mode and corner |
| hold at SS and FF | no negative slack | +7.4 ps at FF (+15.0 ps by the flow's extraction) | sign-off slack, every mode and corner |
| DRC | no class beyond a stock block's | no marker beyond a stock block's (198 V1.S.3 markers in run 007, cured by M2 rails) | sign-off drc (177 of 884 windows) |
| LVS, routing | clean | pass, 0 router violations | sign-off lvs, routing |
| static IR drop | at most 2% per rail | 1.61% (11.3 mV) worst rail, an estimate (SRAM power is the specification's) | sign-off ir |
| removed masters | 0 | 0 | cell report, routed netlist |
| SLVT share | at most 25% | 21.98% of routed logic cells (22.12% synthesized, 21.19% after the clock tree) | cell report, stage report |
| port edges and lane order | as the floorplan rules | all on their edges, lanes in order | floorplan check, routed DEF |
| scan | full scan, chains by location | ten chains, shift simulation passes on the routed netlist | scan shift simulation |
| equivalence, routed netlist against RTL | proved | proved (scan_en = 0); the sign-off's own comparison leaves 760 of 41,059 points to 20,000 random cycles | equivalence proof, sign-off rtl |
| coverage | 90% lines and branches | 99.8% lines, 98.1% branches | sign-off coverage |
| mutants | as the sign-off bars | 2 survivors among 50 scored mutants (29 of 30 and 19 of 20 of the control set caught; 7 others proved equivalent); `doc/design_review.rst` shows why neither is visible at the ports and the test that shows each | sign-off mutants |

## Release 1.1 (functional ECO 1), not signed off

Release 1.1 is not signed off and is not tagged. It widens the VP9 in-row counts from 20 to 23 bits, so that every count stays exact through a 3840x2160 4:2:0 frame on one lane (`doc/specification.rst`, section Counts of 23 bits). The released RTL, model and bench stay as they are, and `make signoff` still rebuilds release 1.0 first. The change is the patches in `eco/`, which `make eco-source` applies to a copy in `build/eco/src`. `make eco` runs the ECO stage on the released routed database (cone comparison `flow/eco_cones.py`; first session `flow/eco.tcl`; routing of the touched nets only, with every other net's wires held, `flow/eco_route.tcl` and `flow/eco_splice.py`; last session `flow/eco_finish.tcl`) and writes the ECO's final views and GDS into `build/eco/final`. Its sign-off configuration is `signoff/pyrrhotite_ec_eco1.toml`, with the locked limits of release 1.0 and a [frozen] table generated from the two routed DEFs.

Three attempts were made (records `runs/013` to `runs/015`). The first left 124 registers of the ECO's routed netlist unlike the patched RTL; the second fixed that by comparing the cones with the routed database's own netlist, but the router moved about 8,000 untouched nets and the hold repair padded released ends, for 18,115 rerouted nets. The third holds every other net's wires while the touched nets are routed, and repairs without padding. Its ECO targets against run 015 (development build on release 1.0's layout, not a clean checkout):

| ECO target (goal in the configuration) | goal | run 015 |
|---|---|---|
| cells added | at most 5,000 | 3,603 |
| cells removed | at most 2,000 | 1,750 |
| cells resized | at most 500 | 513 (open) |
| cells moved | at most 100 | 53 released cells moved, all listed under [frozen] except |
| nets rerouted | at most 10,000 | 12,606 (open) |
| setup, hold | not negative | +20.5 ps, +5.2 ps (sign-off) |

The whole `signoff run signoff/pyrrhotite_ec_eco1.toml` on run 015's layout passed 28 checks, among them frozen (ports, pins, pin order, outline, placement and clock tree, 1,803 listed changes), DRC, LVS, slack, electrical, power (258.8 mW), IR, routing, equiv, rtl, gatesim, coverage and mutants, and failed the two goals above and the record check, the latter only on a pending row that the run's own `--record` made stale and that was then removed; the SLVT share is 22.37% and no removed master is used. Those two goals stand in `signoff/pending`, so the ECO reads SIGNOFF OPEN at best: release 1.1 is not signed off. Every project script of the sign-off passed on the ECO's layout. The hold at the request ports (`req_*`, router) is +7.82 ps before the ECO and +8.58 ps after; the sign-off's worst hold is +5.2 ps at FF on `ctx_in_data[39]`, against +7.4 ps for release 1.0. One new mutant in the ECO's carry logic survives the sign-off's draw; `make count-every` (outside CI) catches it (`doc/design_review.rst`).

The patched bench passes its twelve runs; `make count-carry` (counts past 2^20 on one lane and on four, in CI) passes on the patched RTL and fails on the released one; `make count-limit` (to 2^23 - 1 and beyond, outside CI) passed in run 015 (32,028,951 cycles), and `make count-every` (every count of a row past 2^20 on every lane, outside CI) passed (28,366,374 cycles). `make handoff` with the ECO's views, the clean-checkout `make signoff` of both configurations and the `--release` run have not been made for 1.1, because the ECO does not meet its goals.

## Open items

Release 1.0's sign-off has no open item. For the ECO, `signoff/pending` lists its two goals above (nets rerouted, cells resized), each with its cause. It also lists three open items of the project's own hand-off check: 7 of the 396 timing-model arcs compared (4 at SS, 1 at TT, 2 at FF) differ from the routed block's own timing by more than 5 ps, up to 9.1 ps, all on the pessimistic side, because the router that writes the model shortens a multi-input gate's minimum delay where its inputs can switch together (by up to 16 ps on one gate), and the sign-off's timer does not. The router's own timing of the routed block agrees with the model within 4.6 ps (run 012). Figures that rest on the typical-only SRAM views and the specification's SRAM power are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests; then, side by side, release 1.0's checks and the ECO's function checks; then the ECO stage and its gate beside the early sign-off. Release 1.0's part: `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the resets at their minimum lengths from eight random start states, the probe bench at every lane's clock-gate output, the flow at full size from synthesis through detailed routing, fill, the final views and the GDS, the flow's own gate (negative slack, router violations, unconstrained endpoints, constraints that match nothing, illegal macros, open supplies or unrouted nets that `signoff/pending` does not list), the floorplan and scan check on the placed and the routed DEF, the cell-list report, the clock and SLVT reports, the scan shift simulation and the equivalence proof of the routed netlist, the IR-drop estimate on the routed block (within 8% of the sign-off's figure on its worse rail, run 012's layout), and `signoff run --early` on the placed DEF. The ECO's part: the patches applied to a copy, the patched model's tests, `signoff run signoff/pyrrhotite_ec_eco1.toml --only lock,design,bench,mutants,coverage`, `make count-carry`, synthesis of the patched RTL, the ECO stage on the routed block that the flow just built, its final views, the flow's gate on them, the [frozen] table's match and the equivalence proof of the ECO's routed netlist. On this machine, on clean clones with an empty HOME, it passed in 40 minutes (2,386 s, 9f3e7ae) and 36 minutes (2,183 s, 2550f61), over the 30-minute aim: the two halves side by side took about 27 minutes, and the ECO's cone comparison, stage (about 12.5 minutes, most of it the two routing passes and the routed repair), final views and gate about 17 more after the flow. The ECO stage in CI gave the same layout as run 015, so the committed [frozen] table matched.

`make signoff` rebuilds release 1.0 from a clean build folder, runs its whole `signoff run` (about 80 minutes at `-j 4`) and every project script of the sign-off (gate, floorplan check, cell report, scan shift, four-state reset, random-start resets, lane clocks, IR drop, clock figures and SLVT per stage, equivalence); then it rebuilds the ECO on that routed block, runs `signoff run signoff/pyrrhotite_ec_eco1.toml` and the same scripts on the ECO's layout (`make signoff-release` and `make signoff-eco1` run each half). It ends with status 0 only on SIGNOFF PASS for both with every script passing. `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass `--release` or `--record` to each run; the command refuses the two together (run 010). It runs outside CI.

`make handoff` builds the views that chip integration takes into `build/handoff/`: GDS, abstract LEF with the L outline, Liberty at SS, TT and FF, the routed netlist with and without supply pins, SPEF, a standalone SDC for the parent and the cell-list report, and then checks that each loads in a fresh OpenROAD or OpenSTA session and that the timing model matches the routed block at 33 ports, timed both by OpenSTA and by the router that wrote the model. `doc/integration.rst` is written for the parent. `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, KLayout's Python module, Python 3 with pytest and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate and prove the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros |
| tb/ | the self-checking top-level testbench, its probe of the gated lane clocks, the scan shift and the four-state reset benches |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement, scan, clock tree, routing, final and hand-off views, GDS and check scripts |
| tools/ | make includes, the synthesis script and the router's hooks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes and release notes |
| runs/ | the table of runs, their records and the sign-off figures |
