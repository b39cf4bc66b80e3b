Run 029: the whole sign-off of release 1.3 (base and ECO 2), and calibrated timing views
=========================================================================================

Run 029 is ``make signoff ECO_SIGNOFF_ARGS=--record`` on a clean checkout
of commit b510a62 with an empty build folder, standing where the locked
files are found, at eight threads. The base's run compares its figures with
``runs/signoff.csv`` (run 027's); the ECO's run writes its own.

The base
--------

The routed DEF and the SPEF are byte for byte run 027's (sha256 58cb02b1...
and 5e5da295...), so the flow repeats exactly at eight threads from a clean
checkout.

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, placement, bench,
         grid, lvs, coverage, electrical, parasitics, slack, corners, power,
         macros, rtl, ir, exceptions, clocks, constrained, sdc,
         gatesim (24 of 24), routing, drc, mutants, goals (8 of 8)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/pyrrhotite_ec.toml: exit 0 after 7015 s

Every project script passed on the base (gate, floorplan check, cell report,
scan shift, four-state reset, random-start resets, clock-gate probe, IR
estimate, clock figures, equivalence, hold sort, macro lead on its row, the
SRAM clock checker and the spare report), and the power split equals the
run's 155.74 mW (SRAM Liberty 32.39 mW, clock tree 6.69, registers 12.71,
combinational logic 11.93, stated SRAM access 92.00).

ECO 2
-----

The ECO stage, beside the base's run, passed its gate (router +22.9 ps
setup, +6.7 ps hold; 0 cells added, removed, resized or moved; 173 nets
routed, 31 more moved by the router), the spare report (85 groups, 1,360
cells), the scan shift simulation (ten chains) and equivalence against the
patched RTL (32 s). Its routed DEF equals, byte for byte, the one that a
copy of run 027's build gave when its ECO stage was rebuilt with the final
assignment script at the end of run 028 (sha256 a3ca7c10...). It differs
from the ECO DEF that run 028's unfinished sign-off read (cc17ddc6...); that
folder was deleted to make room before the difference was examined.

The ECO's whole sign-off then ran to its end:

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings (5 of 5),
         frozen (6 of 6), equiv, bench (16 of 16), coverage, grid, lvs,
         power, electrical, parasitics, slack (36 of 36), corners, macros,
         ir, rtl, exceptions, constrained, clocks, sdc, gatesim (24 of 24),
         routing, drc, mutants
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=87807 cell_area_um2=12681 power_mw=155.76 setup_slack_ns=0.025041
            hold_slack_ns=0.009977 macro_liberty_power_mw=32.392 standard_cell_power_mw=31.372
   SIGNOFF PASS pyrrhotite_ec_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals: cells added, removed, moved and resized 0 of each, 186 nets
rerouted in the sign-off's count (at most 500; the stage routed 173 and the
router moved the wires of 31 more), power 155.76 mW (SRAM Liberty
32.39, standard cells 31.37), setup +25.0 ps, hold +10.0 ps, throughput
1333 and decode latency 5. IR drop 1.00% on the worse rail, no DRC
violation, coverage 99.83% of lines and 97.61% of branches, mutants 29 of
30 and 19 of 20 (release 1.0's two survivors). Every ECO script passed
(gate, floorplan check, cell report, scan shift through ten chains,
four-state reset, random-start resets, clock-gate probe, IR estimate 1.04%
and 0.99%, clock figures, equivalence, hold sort, macro lead on its row,
the SRAM clock checker and the spare report with its ECO checks), and the
target ended:

.. code-block:: text

   signoff/pyrrhotite_ec_eco2.toml verdict: SIGNOFF PASS pyrrhotite_ec_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff/pyrrhotite_ec_eco2.toml project scripts failed: none
   make signoff: PASS after 15548 s

Both levels of release 1.3 are signed off. The run took 4.3 hours because
the hand-off work below, local CI and a release run shared the machine with
it. Its 17 ECO figures are ``runs/signoff.csv``'s (commit 72ca300).

Hand-off views, calibrated
--------------------------

Run 027's hand-off check failed on two optimistic setup arcs of
``bs_in_valid[1]``, where the model lay 8.4 ps below the router's own timing
of the same path. Timing every input port of run 027's layout in the
model-writing session at the model's nominal point (zero slew at the ports,
clocks propagated, the constraints' derates, no uncertainty) showed more of
the same: 22 setup tables at SS lay below the block's timing, up to 8.92 ps
(``bs_in_bytes[2]``), all of them bitstream inputs of lanes 0 and 1
(``bs_in_valid``, ``bs_in_last``, ``bs_in_bytes``) and ``ctx_out_ready``;
no hold table lay below it. The worst path of ``bs_in_valid[1]`` runs
through lane 1's byte counter in the bit input, three full adders, the
last of them through its ``CON`` to ``SN`` arc, then two hold buffers to
``bytes_q[2]``; the router's report of it equals the hand-off check's own
session (-2.43 ps setup), and an unclocked input delay, as the model writer
uses, gives the same path.

A seven-cell netlist at SS isolates it. Port ``a`` drives a buffer and a
flop; ports ``b`` and ``c`` drive a full adder whose ``SN`` feeds a flop and
whose ``CON`` feeds an inverter and a flop; one buffer drives the clock. The
model's setup and hold of ``a`` equal the router's timing within 0.01 ps;
the setup of ``b`` and ``c`` is 38.13 and 38.42 ps in the model against
34.03 and 34.04 ps timed, 4.1 ps above it. So the model writer's values at
zero slew are not the path timing where a non-unate full adder output lies
on the path: on the layout they fell below it, on the small netlist above
it.
The cause inside the model writer was not found further.

The views now carry the block's own timing where the model is optimistic:
``flow/views.tcl`` times every input port against each clock in the same
session, and ``flow/model_calibrate.py`` raises each setup or hold table
whose zero-slew entry lies below that timing by the difference (every entry
of the table), and lowers none (commit ced9d9c). On run 029's layouts
(a copy of its build at commit 9627497, ``make handoff``):

.. code-block:: text

   base SS  model_calibrate: 22 of 2168 setup and hold tables raised, largest 8.92 ps
   base TT  model_calibrate: 32 of 2168 setup and hold tables raised, largest 6.71 ps
   base FF  model_calibrate: 23 of 2168 setup and hold tables raised, largest 4.88 ps
   ECO  SS  model_calibrate: 22 of 2168 setup and hold tables raised, largest 8.92 ps
   ECO  TT  model_calibrate: 32 of 2168 setup and hold tables raised, largest 6.71 ps
   ECO  FF  model_calibrate: 23 of 2168 setup and hold tables raised, largest 4.87 ps

   PASS  model_writer_SS: 132 arcs, largest difference 1.29 ps between the model and the routed block timed by the router that wrote it
   PASS  model_writer_TT: 132 arcs, largest difference 1.66 ps ...
   PASS  model_writer_FF: 132 arcs, largest difference 0.87 ps ...
   OPEN  arcs_SS: listed in signoff/pending, 8 pessimistic arcs beyond 5 ps, up to 11.86 ps
   OPEN  arcs_TT: listed in signoff/pending, 4 pessimistic arcs beyond 5 ps, up to 10.44 ps
   OPEN  arcs_FF: listed in signoff/pending, 3 pessimistic arcs beyond 5 ps, up to 7.08 ps
   handoff_check: OPEN (arcs_SS, arcs_TT, arcs_FF), see build/handoff/check.rpt

Every other item of the check passed in both layouts (views present, LEF
size, notch, obstructions, supply pins, pin edges, pin sets, parent SDC,
pin map, cell report, GDS, loading, linking, SDC and SPEF in both timers);
in the ECO layout the rows' arcs reach 11.85, 10.44 and 7.08 ps. The
check's 33 ports are a sample; the calibration covers all 541 inputs.
What stays open are the pessimistic hold arcs of the rows
``handoff_arcs_*`` and ``eco2_handoff_arcs_*``, where the router's own
timing equals the model and the sign-off's timer differs.

The base under the release bars
-------------------------------

``signoff run signoff/pyrrhotite_ec.toml -j 4 --release`` on a copy of run
029's build (its routed layout and every view, at commit 9627497, whose
sign-off configuration and locked files are b510a62's):

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, crossings, equiv,
         coverage, grid, lvs, macros, parasitics, electrical, slack, corners,
         power, ir, rtl, exceptions, constrained, clocks, sdc, gatesim,
         routing, drc, mutants, goals (8 of 8)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 2 was not run under the release bars (not started, for time); its run
with ``--record`` above is its sign-off.

Pins and outline
----------------

Release 1.2's abstract was built from a clean checkout of commit 107d1e0
(``make build/handoff/pyrrhotite_ec.lef`` at four threads, since the pins,
outline and whole-layer obstructions do not depend on routing). ``make
lef-compare`` against it passed on run 029's base abstract, and
``flow/lef_compare.py`` on its ECO abstract:

.. code-block:: text

   lef_compare: 1002 pins, size 333.396 by 256.5 um, 1 outline polygon(s)
   lef_compare: PASS

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 1eae216 with an empty HOME failed in
the ECO function lane: the patched copy of the sources holds no ``flow/``,
so ``tests/test_model_calibrate.py`` could not import its script there. It
joined the other flow-script tests that the copy leaves out (commit
9627497), and ``.ci/run`` on a clean clone of 9627497 passed in 2,443 s, on
eight cores beside the ECO's sign-off run. Its flow lane's views raised the
same 22 tables at SS as the base above.
