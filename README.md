# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

<img src="runs/pyrrhotite_ec_routed.png" alt="Routed layout of the release 1.3 base" width="420">

Main builds release 1.3. Its base is release 1.2's design with two function faults mended (a `ring_update` given during a core reset is now committed as the chain stood at that edge, and frames begin in the order of their first tile starts on `req`; design review rows R13-6 and R13-7) and with 85 groups of spare cells in the layout, so that a later change of function can be made in metal and vias alone. ECO 2 is such a change, made on the base's routed database: R0 bit 6, reserved until now, becomes "VP9 counts off" (`doc/interface.rst`, section VP9 counts off (ECO 2)). `make` builds both layouts, the ECO's in `build/eco`. The picture is the base's routed layout (run 027). Release 1.2 is signed off and rebuilds from a checkout of its commit (below).

## Release 1.3: targets and measured results

Release 1.3 is signed off at both levels. Run 029, `make signoff ECO_SIGNOFF_ARGS=--record` on a clean checkout of commit b510a62 with an empty build folder, gave SIGNOFF PASS for the base (29 passed, record 19 of 19 against run 027's figures) and for ECO 2 (29 passed), with every project script passing on both layouts (`make signoff: PASS after 15548 s`). Its base layout is byte for byte run 027's. The base also passed under the release bars (`signoff run --release` on run 029's build: SIGNOFF PASS, 29 passed); ECO 2 was not run under them. The ECO is metal-only on the base ([frozen] passed: no cell added, removed, moved or resized).

| target | goal | base | ECO 2 | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS at both levels, every project script passing | SIGNOFF PASS, 29 passed, record 19 of 19 (runs 028 and 029); every project script passed | SIGNOFF PASS, 29 passed (run 029); every ECO script passed | `signoff run`, `make signoff` |
| worst setup, worst hold | at least +20 ps, at least +5 ps | +23.9 ps, +9.8 ps | +25.0 ps, +10.0 ps | sign-off slack, goals |
| power in the workload, TT | at most 180 mW; SRAM Liberty at most 50, standard cells at most 36 | 155.7 mW; 32.4 and 31.4 mW, estimates | 155.8 mW; 32.4 and 31.4 mW, estimates | sign-off power, goals |
| hold buffers | at most 4,000, under 300 at macro inputs | 2,091, none at macro inputs | the base's | `make hold-sort` |
| SLVT share, removed masters | at most 25%, 0 | 22.59% of logic cells (22.44% with spares), 0 | the base's cells | cell report |
| static IR drop | at most 2% per rail | 0.93% on VDD, 1.00% on VSS (7.0 mV), an estimate | 1.00% on the worse rail (7.0 mV), an estimate; the estimate script 1.04% and 0.99% | sign-off ir |
| DRC, LVS, routing | no class beyond a stock block's, clean | pass, 0 violations | pass, 0 violations | sign-off drc, lvs, routing |
| spare groups, reach | about 70 to 90 groups; every standard-cell site within 25 um of a spare of each kind | 85 groups, 1,360 cells | 85 spares reused (8 flops), 1,275 left tied | `make spare-check` |
| cells added, removed, moved, resized by the ECO | 0 | | 0 of each (the ECO stage and the sign-off's goals; frozen 6 of 6) | the ECO stage, sign-off frozen and goals |
| nets rerouted by the ECO | at most 500 | | 186 in the sign-off's count; 173 routed by the ECO stage | the ECO stage, sign-off goals |
| scan | ten chains; every ECO flop in a chain of its own clock | ten chains pass | ten chains pass; the eight new flops joined chains 1, 2, 5 and 6 (one each), 8 (two) and the `ring_clk` chain 9 (two) | scan shift simulation |
| throughput, decode latency | no worse than 1333 per 1000 cycles, 5 cycles | 1333, 5 | 1333, 5 | sign-off bench |
| coverage, mutants | the sign-off's bars | 99.8% lines, 97.6% branches; 29 of 30, 19 of 20 | 99.8%, 97.6%; 29 of 30, 19 of 20; 7 of 7 hand-made mutants of the new logic caught (`make eco-mutants`, run 027) | sign-off coverage and mutants; `make eco-mutants` |
| equivalence | proved | proved (sign-off equiv and rtl; the flow's proof in 30 s) | proved against the patched RTL (sign-off equiv and rtl; the flow's proof in 32 s, reused flops renamed after their registers) | `make equiv`, `make eco-gate` |
| ports, pins, outline | as release 1.2 | equal to release 1.2's abstract: size, L outline, 1,002 pins, pin order and shapes (run 029) | equal to release 1.2's abstract (run 029); the base's under [frozen] | `make lef-compare`, sign-off frozen |
| SRAM clock lead | within [27, 112] ps at SS and FF | 5 macros above 112 ps at SS (up to 121.7 ps), one at 26.9 ps at FF (open) | the base's | `make macro-lead` |
| hand-off views | each loads; the timing model within 5 ps of the routed block | all load; 8, 4 and 3 pessimistic hold arcs beyond 5 ps at SS, TT and FF (open); no optimistic arc, after 22, 32 and 23 setup tables were raised to the block's own timing (run 029) | the same | `make handoff` |

Every base figure is from run 027 (`make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record` on a clean checkout of commit c0f9d83, `runs/027-release-1.3-signoff.rst`), which run 029 repeats on the same layout to the last digit, and every ECO 2 figure from run 029 (`runs/029-release-1.3-whole-signoff.rst`), unless the row says otherwise. `doc/release-1.3.rst` has the release notes. Figures that rest on the typical-only SRAM views and on the specification's stated SRAM access power (2 and 6 mW a macro) are estimates: power, the macros' share of it, IR drop and every path through a macro.

## Release 1.2: targets and measured results

Release 1.2 is signed off: run 019, `make signoff` on a clean checkout of commit 24a8177, gave SIGNOFF PASS, and run 020, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit 107d1e0, gave SIGNOFF PASS under the release bars with every project script passing (`make signoff: PASS after 6629 s`). It landed as commit a36bb9c; `git checkout 107d1e0 && make signoff` rebuilds it, and `make handoff` there builds its views. `doc/release-1.2.rst` has its release notes.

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

`signoff/pending` lists the project's own open checks, each with its figure and cause:

- `macro_lead`: five of the 42 SRAMs lead their feeding registers by more than the window's 112 ps at SS (up to 121.7 ps, lane 3), and one by 26.9 ps at FF, under the window's 27 ps, whose inputs still hold by +45.3 ps without a buffer (run 027). The flow aims each lead on placement wires, and three aims (run 018) left 2 to 6 macros above 112 ps because the routed lead differs from the estimate by up to about 20 ps. No macro input has a hold buffer.
- `handoff_arcs_SS`, `handoff_arcs_TT`, `handoff_arcs_FF` and ECO 2's `eco2_handoff_arcs_*`: 8, 4 and 3 of the 132 timing-model arcs per corner lie more than 5 ps from the routed block's timing in the sign-off's timer, up to 11.9 ps, all pessimistic, because the router that writes the model shortens a multi-input gate's minimum delay where its inputs can switch together; on these arcs the router's own timing equals the model.

These rows begin with their figures in a fixed form (count, bound and largest value), which `flow/macro_lead.py` and `flow/handoff_check.py` read as bounds. More misses or a larger one than a row states fail, as do an optimistic model arc and every fault that the row does not name.

The router writes timing models whose setup and hold values at zero slew are not always its own timing of the same path: on release 1.3's layout the setup of lane 0 and 1's bitstream inputs came out up to 8.9 ps below it at SS, on paths through full adders (run 029). The views therefore raise each setup or hold table that lies below the block's own timing, timed at every input port in the same session, to that timing (`flow/model_calibrate.py`); the hand-off check then finds no optimistic arc in either layout. The cause inside the model writer was not found; `tools/README.rst` says what was seen.

Hold inside the block can read 4 to 6 ps worse in flat timing at the parent than alone, so the parent must time the context interface flat (`doc/integration.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests and builds the cell list and ECO 2's patched copy of the sources, and then three lanes side by side. The function lane runs `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the resets at their minimum lengths from eight random start states, the probe bench (every lane, register and SRAM clock gate against the conditions that must open it) and `make count-carry`. The ECO function lane runs the same sign-off checks on the patched copy (`signoff/pyrrhotite_ec_eco2.toml`, with the `counts_off` tests joined to its bench runs) and its random-start resets and probe bench. The flow lane runs the flow at full size from synthesis through detailed routing, fill, the final views and the GDS, the flow's own gate (negative slack, router violations, unconstrained endpoints, constraints that match nothing, illegal macros, open supplies or unrouted nets that `signoff/pending` does not list), the floorplan and scan check on the placed and the routed DEF, the cell-list report, the clock and SLVT reports, the scan shift simulation and the equivalence proof of the routed netlist, the IR-drop estimate on the routed block, the hold-buffer sort with its targets, the macro clock lead report, `signoff run --early` on the placed DEF and the spare report. Once the flow is done and the patched copy is synthesized, it runs ECO 2's stage on the base it routed (`make eco-gate`): the patch over the routed netlist, the spare assignment, the edits, routing of the touched nets, the ECO's final views, the gate and the spare report on the ECO layout, the committed spare names, and the equivalence proof against the patched RTL. The flow runs at 8 threads, and a layout repeats exactly at a fixed thread count.

`make signoff` rebuilds the block from a clean build folder, runs the whole `signoff run` and every project script of the sign-off (gate, floorplan check, cell report, scan shift, four-state reset, random-start resets, clock-gate probe, IR drop, clock figures and SLVT per stage, equivalence, hold-buffer sort, macro clock lead, the SRAM clock checker on the routed netlist and the spare report) and the power split (`flow/power_split.py`), and then does the same for ECO 2 on that base (`make signoff-eco2`, the ECO's scripts with the spare report's ECO checks). The ECO stage runs beside the base's sign-off run, and the base's scripts beside the ECO's, so that one sign-off run is active at a time. It ends with status 0 only on SIGNOFF PASS at both levels with every script passing. `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass `--record` or `--release` to each run. It runs outside CI. `make eco-mutants` runs the hand-made mutants of the counts-off logic against the tests that must catch them; `make count-limit` and `make count-every` carry VP9 counts to 2^23 - 1 and past 2^20 on every count, by traffic alone. All three run outside CI.

`make handoff` builds the views that chip integration takes into `build/handoff/`, and ECO 2's into `build/eco/handoff/`: GDS, abstract LEF with the L outline, Liberty at SS, TT and FF, the routed netlist with and without supply pins, SPEF, a standalone SDC for the parent and the cell-list report. Each corner's timing model is written with the block's own timing at every input port, and each setup or hold table that lies below that timing is raised to it (`build/final/model_calibrate_<corner>.rpt`). The target then checks that each view loads in a fresh OpenROAD or OpenSTA session and that the timing model matches the routed block at 33 ports, timed both by OpenSTA and by the router that wrote the model. `make lef-compare LEF_REFERENCE=FILE` holds the abstract's size, outline, pins, pin order and pin shapes to an earlier release's. `doc/integration.rst` is written for the parent. `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, KLayout's Python module, Python 3 with pytest and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate and prove the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros and their backdoor for testbenches |
| tb/ | the self-checking top-level testbench, its probe of every clock gate, the SRAM clock checker, the scan shift and the four-state reset benches |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement, scan, clock tree, routing, final and hand-off views, GDS and check scripts |
| tools/ | make includes, the synthesis script and the router's hooks |
| signoff/ | sign-off configuration, locked limits, goals and open items |
| doc/ | specification, interface, design review, integration notes and release notes of 1.0, 1.1 and 1.2 |
| runs/ | the table of runs, their records and the sign-off figures |
