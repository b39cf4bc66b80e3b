# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

<img src="runs/pyrrhotite_ec_routed.png" alt="Routed layout of release 1.2" width="420">

Release 1.2 is what main builds. It is release 1.1's function (the 23-bit VP9 counts of ECO 1, now in the RTL) and interface, re-implemented for power and clock quality: every SRAM is clocked through a gate of its own only when it is accessed, the macro clocks run ahead of the registers that feed them, 43 register clock gates stand in the RTL, and hold is repaired on extracted wires. Release 1.2 is signed off: run 019, `make signoff` on a clean checkout of commit 24a8177 with an empty build folder, gave SIGNOFF PASS with every locked limit and every goal, and every project script passed but the IR estimate, mended since (commit 0521caf). Run 020, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit 107d1e0, which carries that mend and run 019's record, gave SIGNOFF PASS under the release bars (29 passed, record among them, the same routed DEF) with every project script passing: `make signoff: PASS after 6629 s`. Release 1.2 is signed off. `doc/release-1.2.rst` has the release notes and `doc/integration.rst` the notes for chip integration. The picture is release 1.2's routed layout (run 019).

## Release 1.2: targets and measured results

Every figure is from run 019 (`make signoff` on a clean checkout of commit 24a8177 with an empty build folder, `runs/019-release-1.2-record.rst`) unless the row names another run. The release 1.1 column is run 016.

| target | specification or goal | release 1.1 (run 016) | release 1.2 (run 019) | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, every locked limit | SIGNOFF OPEN (two ECO goals) | SIGNOFF PASS, 28 passed (lock passed in the run) | `signoff run` |
| power in the workload, TT | at most 180 mW | 258.8 mW | 157.8 mW, an estimate | sign-off power, goal `power_mw` |
| of it, the SRAMs' Liberty power | at most 50 mW | 126.2 mW | 33.5 mW, an estimate | goal `macro_liberty_power_mw` |
| of it, standard cells | at most 36 mW | 40.6 mW | 32.3 mW | goal `standard_cell_power_mw`, `flow/power_split.py` |
| hold buffers in the routed block | at most 4,000, under 300 at macro inputs | 8,386 (3,581 at macro inputs) | 1,929, none at macro inputs | `make hold-sort` (`hold_buffers`, `hold_buffers_macro`) |
| SRAM clock lead over the registers that feed it | within [27, 112] ps at SS and FF | 39 to 54 ps behind at FF, 77 to 104 ps at SS | 31.9 to 67.4 ps ahead at FF, 67.9 to 130.9 ps at SS: four macros above 112 ps (open) | `make macro-lead` (`macro_lead`) |
| worst setup, every mode and corner | at least +20 ps | +20.5 ps | +22.5 ps at SS | sign-off slack, goal |
| worst hold, every mode and corner | at least +5 ps | +5.2 ps | +6.7 ps at FF (`ctx_in_data[20]`) | sign-off slack, goal |
| SLVT share, removed masters | at most 25%, 0 | 22.37%, 0 | 22.48%, 0 (22.62% placed, 22.50% after the tree) | cell report per stage |
| throughput, decode latency | no worse than 1333 per 1000 cycles, 5 cycles | 1333, 5 | 1333, 5 | sign-off bench |
| coverage, mutants | the sign-off's bars | 99.8%, 98.1%; 29 of 30, 19 of 20 | 99.8%, 97.5%; 29 of 30, 19 of 20 (release 1.0's two survivors) | sign-off coverage and mutants |
| cells (LANES = 4) | about 84,000 | 86,426 synthesized | 87,358 synthesized, 105,879 routed without fillers and taps | sign-off size, cell report |
| outline, ports, pins, pin order | as release 1.1 | 333.396 x 256.5 um, L 71,831 um2 | unchanged (`make lef-compare` against release 1.1's abstract) | floorplan check, `flow/lef_compare.py` |
| utilization | 62% at start | 66.5% routed | 65.2% placed, 66.0% routed | floorplan check |
| static IR drop | at most 2% per rail | 1.61% | 0.94% (6.6 mV), an estimate | sign-off ir |
| DRC, LVS, routing | no class beyond a stock block's, clean | pass | pass, 0 router violations | sign-off drc, lvs, routing |
| scan | full scan, chains by location | ten chains pass | ten chains pass | scan shift simulation |
| equivalence, routed netlist against RTL | proved | proved | proved (31 s) | equivalence proof, sign-off equiv and rtl |
| clock gates | every gate checked at its output | lane gates | 4 lane, 42 SRAM and 43 register gates, each against the conditions that must open it, on RTL; SRAM gates on the routed netlist too | probe bench, `make macro-clocks-netlist` |

Figures that rest on the typical-only SRAM views and on the specification's stated SRAM access power (2 and 6 mW a macro) are estimates: power, the macros' share of it, IR drop and every path through a macro.

## Earlier releases

| | release 1.0 | release 1.1 (ECO 1) |
|---|---|---|
| commit | 469cbd5 (tag `v1.0`) | bd343fd (tag `v1.1`) |
| verdict | SIGNOFF PASS (runs 011, 012, 016) | SIGNOFF OPEN on two ECO size goals (run 016) |
| setup, hold | +48.0 ps, +7.4 ps | +20.5 ps, +5.2 ps |
| power in the workload, TT | 258.2 mW | 258.8 mW |
| hold buffers | 8,294 | 8,386 |
| SLVT share | 21.98% | 22.37% |
| coverage, mutants | 99.8%, 98.1%; 29 of 30, 19 of 20 | the same |

Each rebuilds from a checkout of its commit, not from main: `git checkout 469cbd5 && make signoff` gives release 1.0 and its views (`make handoff`), and `git checkout bd343fd && make signoff` gives release 1.0 and then ECO 1 on it, where `make handoff` builds both releases' views, release 1.1's in `build/eco/handoff`. A tag is not carried by every clone, so the commit is what counts. The functional ECO stage and its scripts stay in bd343fd; main has none, because release 1.2 carries the change in its RTL.

## Open items

Release 1.2's sign-off has no open item. `signoff/pending` lists the project's own, each with its figure and cause:

- `macro_lead`: four of the 42 SRAMs lead their feeding registers by more than the window's 112 ps at SS (up to 130.9 ps, lane 3), after three aims (run 018). Every lead at FF lies in the window and no macro input has a hold buffer; above the bound only a macro's read paths may need hold buffers, which the routed repair adds.
- `handoff_arcs_SS`, `handoff_arcs_TT`, `handoff_arcs_FF`: the hand-off check finds 7, 4 and 3 of the 132 timing-model arcs per corner more than 5 ps from the routed block's own timing, up to 18.2 ps, all pessimistic, because the router that writes the model shortens a multi-input gate's minimum delay where its inputs can switch together and the sign-off's timer does not; the router's own timing agrees with the model within 4.6 ps.

Hold inside the block can read 4 to 6 ps worse in flat timing at the parent than alone, and the worst hold is +6.7 ps, so the parent must time the context interface flat (`doc/integration.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests and builds the cell list, and then two lanes side by side. The function lane runs `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the resets at their minimum lengths from eight random start states, the probe bench (every lane, register and SRAM clock gate against the conditions that must open it) and `make count-carry`. The flow lane runs the flow at full size from synthesis through detailed routing, fill, the final views and the GDS, the flow's own gate (negative slack, router violations, unconstrained endpoints, constraints that match nothing, illegal macros, open supplies or unrouted nets that `signoff/pending` does not list), the floorplan and scan check on the placed and the routed DEF, the cell-list report, the clock and SLVT reports, the scan shift simulation and the equivalence proof of the routed netlist, the IR-drop estimate on the routed block, the hold-buffer sort with its targets, the macro clock lead report, and `signoff run --early` on the placed DEF. On this machine, on a clean clone of commit 8d15955 with an empty HOME, CI passed in 977 s (16.3 minutes), within the 30-minute aim, with run 019's sign-off run beside it; the flow lane sets the time. The flow runs at 8 threads, and a layout repeats exactly at a fixed thread count (runs 019 and 020 gave the same routed DEF as run 018's last step).

`make signoff` rebuilds the block from a clean build folder, runs the whole `signoff run` and every project script of the sign-off (gate, floorplan check, cell report, scan shift, four-state reset, random-start resets, clock-gate probe, IR drop, clock figures and SLVT per stage, equivalence, hold-buffer sort, macro clock lead, and the SRAM clock checker on the routed netlist), and ends with the power split (`flow/power_split.py`). It ends with status 0 only on SIGNOFF PASS with every script passing. `SIGNOFF_ARGS` passes `--record` or `--release`; the command refuses the two together. It runs outside CI. `make count-limit` and `make count-every` carry VP9 counts to 2^23 - 1 and past 2^20 on every count, by traffic alone, outside CI.

`make handoff` builds the views that chip integration takes into `build/handoff/`: GDS, abstract LEF with the L outline, Liberty at SS, TT and FF, the routed netlist with and without supply pins, SPEF, a standalone SDC for the parent and the cell-list report. It then checks that each loads in a fresh OpenROAD or OpenSTA session and that the timing model matches the routed block at 33 ports, timed both by OpenSTA and by the router that wrote the model. `make lef-compare LEF_REFERENCE=FILE` holds the abstract's size, outline, pins, pin order and pin shapes to an earlier release's. `doc/integration.rst` is written for the parent. `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, KLayout's Python module, Python 3 with pytest and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate and prove the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros and their backdoor for testbenches |
| tb/ | the self-checking top-level testbench (locked), its probe of every clock gate, the SRAM clock checker, the scan shift and the four-state reset benches |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement, scan, clock tree, routing, final and hand-off views, GDS and check scripts |
| tools/ | make includes, the synthesis script and the router's hooks |
| signoff/ | sign-off configuration, locked limits, goals and open items |
| doc/ | specification, interface, design review, integration notes and release notes of 1.0, 1.1 and 1.2 |
| runs/ | the table of runs, their records and the sign-off figures |
