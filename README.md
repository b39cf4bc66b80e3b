# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

<img src="runs/pyrrhotite_ec_routed.png" alt="Routed layout" width="420">

Release 1.0 is signed off. Release 1.1 adds functional ECO 1 and is not signed off: its sign-off reads SIGNOFF OPEN on two of the ECO's own goals, which three attempts missed. Both are tagged (`v1.0` on commit 469cbd5, `v1.1`), and `make signoff` still rebuilds release 1.0 first, then the ECO on it. Run 016 is `make signoff` on a clean checkout of commit 6a93282, whose flow, ECO and sign-off inputs are those of the tag `v1.1`; the commits after it change only the README, `doc/` and `runs/`. In that run release 1.0 gave SIGNOFF PASS and the ECO SIGNOFF OPEN, and every project script of the sign-off passed on both layouts. The picture is release 1.0's routed layout (runs 009 to 016); the ECO's is `runs/pyrrhotite_ec_eco1_routed.png`. `doc/release-1.0.rst` and `doc/release-1.1.rst` have the release notes and `doc/integration.rst` the notes for chip integration.

## Targets and measured results

Every figure is from run 016 (`make signoff` on a clean checkout of commit 6a93282, `runs/016-release-1.1-signoff.rst`) unless the row names another run. Both layouts are byte for byte those of runs 011 and 012 (release 1.0) and 015 (ECO).

| target | specification | release 1.0 | release 1.1 (ECO 1) | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed; lock N/A in this run, passed alone, see the record) | SIGNOFF OPEN, 29 passed, open: goals | `signoff run` |
| symbols per 1000 cycles, four lanes | at least 1333 | 1333 | 1333 | sign-off bench |
| decode latency, uncontended | at most 7 cycles | 5 | 5 | sign-off bench |
| cells (LANES = 4) | about 84,000 | 85,700 synthesized, 109,566 routed without fillers and taps | 86,426 synthesized, 111,419 routed | sign-off size and placement |
| outline | L, 1.3:1, notch 40% x 40% | 333.396 x 256.5 um (85,516 um2), L 71,831 um2 | unchanged ([frozen]) | floorplan check, sign-off goals and frozen |
| utilization | 62% at start | 64.9% placed, 66.3% routed | 66.5% routed | floorplan check |
| setup at SS, 0.952 ns | no negative slack | +48.0 ps | +20.5 ps | sign-off slack, every mode and corner |
| hold at SS and FF | no negative slack | +7.4 ps at FF | +5.2 ps at FF (`ctx_in_data[39]`) | sign-off slack, every mode and corner |
| DRC | no class beyond a stock block's | none beyond a stock block's | none beyond a stock block's | sign-off drc |
| LVS, routing | clean | pass, 0 router violations | pass, 0 router violations | sign-off lvs, routing |
| static IR drop | at most 2% per rail | 1.61% (11.3 mV), an estimate | 1.61% (11.3 mV), an estimate | sign-off ir |
| power in the workload, TT | none | 258.2 mW, an estimate (218 mW in the SRAMs) | 258.8 mW, an estimate | sign-off power, `flow/power_split.py` |
| removed masters | 0 | 0 | 0 | cell report, routed netlist |
| SLVT share | at most 25% | 21.98% | 22.37% | cell report |
| port edges and lane order | as the floorplan rules | all on their edges, lanes in order | unchanged ([frozen]) | floorplan check, routed DEF |
| scan | full scan, chains by location | ten chains pass the shift simulation | ten chains pass | scan shift simulation |
| equivalence, routed netlist against RTL | proved | proved (35 s) | proved against the patched RTL (26 s) | equivalence proof, sign-off equiv and rtl |
| coverage | 90% lines and branches | 99.8%, 98.1% | 99.8%, 98.1% | sign-off coverage |
| mutants | as the sign-off bars | 29 of 30, 19 of 20 in control | 29 of 30, 19 of 20 in control | sign-off mutants |

The two surviving mutants are the same in both, and neither is visible at the ports; `doc/design_review.rst` shows why and which test shows each.

## Release 1.1 (functional ECO 1), not signed off

Release 1.1 widens the VP9 in-row counts from 20 to 23 bits, so that every count stays exact through a 3840x2160 4:2:0 frame on one lane (`doc/specification.rst`, section Counts of 23 bits). Software must write 0 into bits 249:226 of VP9 rows 0 to 495 of every frame context; nothing else changes at the ports. The released RTL, model and bench stay as they are. The change is the patches in `eco/`, which `make eco-source` applies to a copy in `build/eco/src`. `make eco` runs the ECO stage on the released routed database (cone comparison `flow/eco_cones.py`; first session `flow/eco.tcl`; routing of the touched nets only, with every other net's wires held, `flow/eco_route.tcl` and `flow/eco_splice.py`; last session `flow/eco_finish.tcl`) and writes the ECO's final views and GDS into `build/eco/final`. Its sign-off configuration is `signoff/pyrrhotite_ec_eco1.toml`, with the locked limits of release 1.0, a [frozen] table generated from the two routed DEFs, and goals for the ECO's size set from the cone estimate before the first ECO run.

It is not signed off because two of those goals were missed by three different attempts (records `runs/013` to `runs/015`), and the goals are not relaxed. The ECO's figures in run 016:

| ECO target (goal in the configuration) | goal | run 016 |
|---|---|---|
| cells added | at most 5,000 | 3,603 |
| cells removed | at most 2,000 | 1,750 |
| cells resized | at most 500 | 513 (open) |
| cells moved | at most 100 | 53, each listed under [frozen] except |
| nets rerouted | at most 10,000 | 12,606 (open) |
| ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged but for the 1,803 listed changes |

Of the 12,606 rerouted nets the change itself accounts for 8,047 (swept, new and re-pinned nets), which the goal did not count; the 513 resized cells are released drivers that the routed repair resized to close setup on the new nets. The ECO's configuration was not run with `--release`, since its bars fail on any open item. The short bench run `count_near` (backdoor-loaded counts just below a carry on every lane) lets the sign-off's own draw catch a lost carry; `make count-carry` (in CI), `make count-limit` and `make count-every` (outside CI) carry counts past 2^20 and to 2^23 - 1 by traffic alone. The worst hold, +5.2 ps at FF on `ctx_in_data[39]`, is 2.2 ps below release 1.0's, and `doc/integration.rst` says what the parent must do about it.

## Open items

Release 1.0's sign-off has no open item. `signoff/pending` lists, each with its figure and cause:

- `pyrrhotite_ec_eco1:goals:nets_rerouted`, 12,606 against 10,000 (run 016);
- `pyrrhotite_ec_eco1:goals:cells_resized`, 513 against 500 (run 016);
- `handoff_arcs_SS`, `handoff_arcs_TT`, `handoff_arcs_FF`: release 1.0's hand-off check finds 4, 1 and 2 of the 132 timing-model arcs per corner more than 5 ps from the routed block's own timing, up to 9.1 ps, all pessimistic, because the router that writes the model shortens a multi-input gate's minimum delay where its inputs can switch together and the sign-off's timer does not; the router's own timing agrees with the model within 4.6 ps;
- `eco1_handoff_arcs_SS`, `eco1_handoff_arcs_TT`, `eco1_handoff_arcs_FF`: the same 4, 1 and 2 arcs on the ECO's views, with the same cause.

Figures that rest on the typical-only SRAM views and the specification's SRAM power are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, builds the cell list and the ECO's patched copy, and then runs four lanes side by side: release 1.0's function checks, the ECO's function checks, release 1.0's flow, and the ECO's synthesis. Once the flow and the ECO's synthesis are done, the ECO stage and its gate run beside the early sign-off. Release 1.0's part: `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the resets at their minimum lengths from eight random start states, the probe bench at every lane's clock-gate output, the flow at full size from synthesis through detailed routing, fill, the final views and the GDS, the flow's own gate (negative slack, router violations, unconstrained endpoints, constraints that match nothing, illegal macros, open supplies or unrouted nets that `signoff/pending` does not list), the floorplan and scan check on the placed and the routed DEF, the cell-list report, the clock and SLVT reports, the scan shift simulation and the equivalence proof of the routed netlist, the IR-drop estimate on the routed block (within 8% of the sign-off's figure on its worse rail, run 012's layout), and `signoff run --early` on the placed DEF. The ECO's part: the patches applied to a copy, the patched model's tests, `signoff run signoff/pyrrhotite_ec_eco1.toml --only lock,design,bench,mutants,coverage`, `make count-carry`, synthesis of the patched RTL, the ECO stage on the routed block that the flow just built, its final views, the flow's gate on them, the [frozen] table's match and the equivalence proof of the ECO's routed netlist.

On this machine, on a clean clone of 8420d68 with an empty HOME and nothing else running, CI passed in 1,692 s (28.2 minutes), within the 30-minute aim; with the earlier order it took 2,183 s (2550f61). The critical path is the flow lane (9.0 minutes to the release's routed block and its checks) and then the ECO part: cone comparison 4.7 minutes, the ECO's three routing sessions 10.9, its final views 3.0 and its proof 0.5. The function checks of both releases end beside them after 12.5 minutes. With a sign-off run beside it, CI took 1,981 s (6a93282). The thread counts that fix both layouts stay pinned (`runs/016-release-1.1-signoff.rst`, section Continuous integration). The ECO stage in CI gives the same layout as runs 015 and 016, so the committed [frozen] table matches.

`make signoff` rebuilds release 1.0 from a clean build folder, runs its whole `signoff run` (78 minutes at `-j 4` in run 016) and every project script of the sign-off (gate, floorplan check, cell report, scan shift, four-state reset, random-start resets, lane clocks, IR drop, clock figures and SLVT per stage, equivalence). The ECO stage runs beside that sign-off run, on the routed block just built; then `signoff run signoff/pyrrhotite_ec_eco1.toml` runs beside release 1.0's scripts, and the same scripts follow on the ECO's layout. It ends with the power split of both layouts (`flow/power_split.py`), took 10,036 s in run 016, and ends with status 0 only on SIGNOFF PASS for both with every script passing (`make signoff-release` and `make signoff-eco1` run each half alone). `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass `--release` or `--record` to each run; the command refuses the two together (run 010). It runs outside CI.

`make handoff` builds the views that chip integration takes into `build/handoff/` for release 1.0 and into `build/eco/handoff/` for release 1.1 (`make eco-handoff` alone): GDS, abstract LEF with the L outline, Liberty at SS, TT and FF, the routed netlist with and without supply pins, SPEF, a standalone SDC for the parent and the cell-list report, and then checks that each loads in a fresh OpenROAD or OpenSTA session and that the timing model matches the routed block at 33 ports, timed both by OpenSTA and by the router that wrote the model. `doc/integration.rst` is written for the parent. `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, KLayout's Python module, Python 3 with pytest and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate and prove the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros (the ECO's copy adds a backdoor for the bench) |
| tb/ | the self-checking top-level testbench, its probe of the gated lane clocks, the scan shift and the four-state reset benches |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement, scan, clock tree, routing, final and hand-off views, GDS and check scripts |
| tools/ | make includes, the synthesis script and the router's hooks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes and release notes of 1.0 and 1.1 |
| runs/ | the table of runs, their records and the sign-off figures |
