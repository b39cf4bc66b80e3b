# Pyrrhotite-EC

Pyrrhotite-EC is the shared AV1/VP9 entropy codec block of the streaming SoC. It holds four range-coding lanes, each with an adaptive CDF store of eight 256x64 SRAMs, a count SRAM and an above-row SRAM, and a context engine that moves frame contexts between the codec DMA and the lanes through two 256x256 SRAMs. It is implemented flat as `pyrrhotite_ec` in ASAP7 at 1.05 GHz, under a restricted cell list, in an L-shaped outline whose notch holds the syntax engine.

![Placed layout](runs/pyrrhotite_ec_placed.png)

The design is not signed off. Placement and global route run at full size, and the open items are listed in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| symbols per 1000 cycles, four lanes | at least 1333 | 1333 | bench `+test=workload`, 5076db5 |
| decode latency, uncontended | at most 7 cycles | 5 | bench `+test=latency`, 5076db5 |
| cells (LANES = 4) | about 84,000 | 86,453 synthesized, 113,929 placed with taps and repair | run 002, 5076db5 |
| outline | L, 1.3:1, notch 40% x 40% | 333.5 x 256.8 um, L area 71,907 um2 | run 002, 5076db5 |
| utilization | 62% at start | 64.9% placed | run 001, tree before the commit of the RTL |
| setup at SS, 0.952 ns | no negative slack | -28 ps placed, -149 ps after global route | run 003, ee32d06 |
| hold at SS and FF | no negative slack | not measured yet (no clock tree) | none |
| global route overflow | none | 0 on M2 to M7 | run 002, 5076db5 |
| static IR drop | at most 2% per rail | 1.04% VDD, 0.82% VSS (placed, flat activity, an estimate) | run 002, 5076db5 |
| removed masters | 0 | 0 | run 002, 5076db5 |
| SLVT share | at most 25% | 17.4% placed | run 003, ee32d06 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit tests, `signoff run signoff/pyrrhotite_ec.toml --only lock,design,bench,mutants`, the flow at full size through placement, global route and the IR-drop analysis, `signoff run --early` on the placed DEF, the floorplan check and the cell-list report. `make flow`, `make ir` and `make picture` run the layout stages alone; `build/` should be a link to a folder outside the checkout.

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed off. It also needs Verilator, OpenROAD, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts. The tools that synthesize and place the design, and which step each runs, are described in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the SRAM macros |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | the constraints for the func, shift and flow modes |
| flow/ | cell list, floorplan, pins, power grid, placement and check scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface and design review |
| runs/ | the table of runs and their records |
