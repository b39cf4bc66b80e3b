# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

![Routed layout](runs/pyrrhotite_ec_routed.png)

The design is not signed off. The block is routed at full size and the whole sign-off has run on it (run 005): it fails DRC on one deck rule (V1 corner spacing, listed in `signoff/pending`) and IR drop, which the wider mesh straps of run 006 bring within the limit. The RTL is frozen at commit c557fe3. The picture is the routed layout of run 005.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| symbols per 1000 cycles, four lanes | at least 1333 | 1333 | sign-off bench, run 005, 19a9a9c |
| decode latency, uncontended | at most 7 cycles | 5 | sign-off bench, run 005, 19a9a9c |
| cells (LANES = 4) | about 84,000 | 85,742 synthesized; 107,120 routed without fillers and taps | run 005, 19a9a9c |
| outline | L, 1.3:1, notch 40% x 40% | 333.5 x 256.8 um, L area 71,831 um2 | run 005, 19a9a9c |
| utilization | 62% at start | 64.9% placed, 66.0% routed | run 005, 19a9a9c |
| setup at SS, 0.952 ns | no negative slack | +20.3 ps (sign-off); +23.0 ps in run 006 by the flow's own extraction | run 005, 19a9a9c; run 006, 53c7986 |
| hold at SS and FF | no negative slack | +9.2 ps (sign-off, all modes and corners); +8.3 ps in run 006 by the flow | run 005, 19a9a9c; run 006, 53c7986 |
| router violations | none | 0 | run 005, 19a9a9c |
| DRC | no class beyond a stock block's | fails: 171 V1.S.3 markers (V1 corner spacing) in 177 of 884 windows; LVS passes | sign-off, run 005, 19a9a9c |
| static IR drop | at most 2% per rail | 1.63% worst rail with 2.0 um mesh straps (run 006); 2.02% on VSS with 1.6 um straps (run 005); an estimate, as the SRAM power is the specification's | sign-off, run 006, 53c7986 |
| removed masters | 0 | 0 | cell report, routed DEF, run 005 |
| SLVT share | at most 25% | 23.8% (run 005), 24.6% (run 006) of routed logic cells | cell report, routed DEF |
| port edges and lane order | as the floorplan rules | all on their edges, lanes in order | floorplan check, routed DEF, run 005 |
| scan | full scan, chains by location | ten chains, shift simulation passes on the routed netlist | run 005, 19a9a9c |
| equivalence, routed netlist against RTL | proved | proved (scan_en = 0) | run 005, 19a9a9c |
| coverage | 90% lines and branches | 99.8% lines, 97.7% branches | sign-off, run 005 |
| mutants | as the sign-off bars | 2 survivors of 50, both shown to change nothing that the specification fixes | sign-off, run 005 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the flow at full size from synthesis through detailed routing, fill, the final views and the GDS, the flow's own gate (negative slack, router violations, unconstrained endpoints, constraints that match nothing, illegal macros, open supplies or unrouted nets that `signoff/pending` does not list), the floorplan and scan check on the placed and the routed DEF, the cell-list report, the scan shift simulation and the equivalence proof of the routed netlist, the IR-drop estimate, and `signoff run --early` on the placed DEF. On this machine it takes about 15 minutes.

`make signoff` rebuilds the block from a clean build folder and runs the whole `signoff run` (about 70 minutes at `-j 4`). It runs outside CI, and what fails in it is the next work. `make views` writes the Liberty views per corner, and `make picture-routed` the layout picture. `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, KLayout's Python module, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate and prove the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros |
| tb/ | the self-checking top-level testbench, the scan shift and the four-state reset benches |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement, scan, clock tree, routing, final views, GDS and check scripts |
| tools/ | make includes, the synthesis script and the router's hooks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | the table of runs, their records and the sign-off figures |
