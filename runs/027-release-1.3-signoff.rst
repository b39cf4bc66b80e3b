Runs 027 and 028: sign-off of release 1.3 (the mended base and ECO 2)
=====================================================================

Run 027 is ``make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record``
on a clean checkout of commit c0f9d83 with an empty build folder, standing
where the locked files are found, at eight threads. Its routed DEF is byte
for byte run 026's development layout, and its ECO stage repeated run 026's
assignment, so the committed ECO configuration part matched.

The base
--------

.. code-block:: text

   PASS  lock, size, design, structure, crossings, equiv, coverage, placement,
         bench, lvs, power, grid, ir, parasitics, electrical, slack, corners,
         macros, rtl, exceptions, clocks, constrained, sdc, gatesim (24 of 24),
         routing, mutants, goals (8 of 8)
   FAIL  record       0 of 2 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row pyrrhotite_ec:record:cell_area_um2: remove the row
           fail pending/standard_cell_power_mw: nothing fails under the pending row pyrrhotite_ec:record:standard_cell_power_mw: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=88779 cell_area_um2=12681 power_mw=155.74 setup_slack_ns=0.023929
            hold_slack_ns=0.009781 macro_liberty_power_mw=32.392 standard_cell_power_mw=31.351
   SIGNOFF FAIL pyrrhotite_ec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the layout or the function passed, and every goal
with it: setup +23.9 ps at SS, hold +9.8 ps at FF, 155.7 mW in the workload
(SRAM Liberty 32.4 mW, standard cells 31.4 mW), IR drop 0.93% on VDD and
1.00% on VSS, no DRC violation, 24 of 24 gate-level runs (the new
``frame_order`` and ``reset_core_update`` among them, on both netlists),
coverage 99.83% of lines and 97.58% of branches, mutants 29 of 30 and 19 of
20. The record check failed only on its own bookkeeping: the two rows that
release 1.2's record had called for were still in ``signoff/pending``, and a
run with ``--record`` writes the figures without comparing them, so nothing
failed under the rows and the check failed them. The rows were removed and
the new figures committed with ``runs/signoff.csv`` (commit ede927b). The
ECO's own record row would have failed the same way, so its run was stopped
a minute in and started again on commit ede927b (below).

The project scripts passed: floorplan check, cell report (0 removed masters,
SLVT 22.59% of logic cells, 22.44% with spares), scan shift through ten
chains, four-state reset (every control output known at all 199 judged
edges after the release and through one handshake), random-start resets at
eight seeds, the clock-gate probe, IR estimate (168.0 mW, 1.04% and 0.99%),
clock figures, equivalence, hold sort (2,091 buffers, none at macro inputs),
macro lead (open on its row: 5 macros above 112 ps at SS, one at 26.9 ps at
FF), the SRAM clock checker on the routed netlist and the spare report (85
groups, 1,360 cells). The gate and the floorplan check first stopped on a
stage stamp (``mv: cannot stat 'build/lib/inputs.sha256.new'``): the ECO
stage's make, started beside the base's scripts, checked the same stamps at
the same moment. Both passed when run again on the same build after the ECO
stage had ended. ``make signoff`` now runs the ECO's scripts after the
base's (commit 7bfde26).

A second base run, ``signoff run signoff/pyrrhotite_ec.toml`` without
``--record`` on the same build and commit ede927b, compares the figures with
the new record:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 5181 s
   PASS  drc          3 of 3 items passed, 6110 s
   PASS  mutants      2 of 2 items passed, 6385 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 027's to the last digit. The base of release 1.3 is
signed off: SIGNOFF PASS with every project script passing on the same
layout.

ECO 2
-----

The ECO stage of run 027 passed its gate (router +22.9 ps, +6.7 ps; 0 cells
added, removed, moved or resized; 173 nets routed), the spare report, the
committed configuration part and equivalence (33 s). Its sign-off run was
stopped a minute in, as said above. The ECO's scripts, started by the same
``make signoff`` while that run was being stopped, found what equivalence
cannot see, since it holds ``scan_en`` at 0:

.. code-block:: text

   scan_shift: chain 1 on clk, 1263 flops, 1327 bits compared, 369 wrong, 4 unknown
   FAIL scan chains: 10 chains, 11379 flops on them of 12404, 162 tied spare flops outside them, broken: chain 1

The patch of lane 0's stage 1 bit had moved every load of the patched net
onto its new AO22, a hold buffer on chain 1 among them, so the chain shifted
through the patch. The patch now keeps a gate that only feeds scan pins on
its net, and ``make eco-gate`` runs the scan shift simulation of the ECO
netlist (commits cf99b93 and 54b7492). The rebuilt ECO moved 12 pins where
the first moved 13, with the same cells, and passed its gate, the spare
report, the scan shift simulation (ten chains) and equivalence (39 s).

Run 028 is the ECO's whole sign-off, ``make signoff-eco2-run
ECO_SIGNOFF_ARGS=--record``, on a clean checkout of commit 67e11a6 whose
build is run 027's with the ECO stage rebuilt. Its first start, on commit
54b7492, failed crossings within four minutes on the configuration part that
the ECO script writes:

.. code-block:: text

   fail qualified/spare_r01c02_flop1: u_config.cfg_mode: matches no crossing that an earlier entry has not taken

With the mask of bits 5:2 at the ring's move, the reused flop of committed
bit 6 reaches only the core's copy of the bit, so the entry now names that
flop alone (commit 67e11a6, the assignment unchanged). When this record was written the run had passed 20 checks (lock, size, structure, design, bench, crossings, equiv, coverage, frozen, placement, grid, lvs, power, electrical, parasitics, slack, corners, ir, macros, rtl) and failed none; exceptions, clocks, constrained, sdc, gatesim, routing, mutants, drc, goals, record were still running, and the run ended with the session, so ECO 2 is not signed off yet.

Every ECO script passed on run 028's layout: gate, floorplan check, cell
report, scan shift (ten chains), four-state reset, random-start resets,
clock-gate probe, IR estimate (1.04% and 0.99%), clock figures,
equivalence, hold sort (2,091 buffers), macro lead (on its row), the SRAM
clock checker and the spare report with its ECO checks (85 reused, 1,275
left tied). A copy of that build rebuilt the ECO stage once more with the
final assignment script and passed ``make eco-gate``, the committed
configuration part included.

Pins and outline
----------------

A floorplan built from commit 107d1e0 (release 1.2's sign-off) and run
027's floorplan have the same DIEAREA polygon and the same 1,002 PINS
entries (name, direction, layer, shape and place), compared line by line.
``make lef-compare`` against release 1.2's abstract was not run, because
that abstract would need release 1.2's whole layout; the ECO keeps the
base's pins under [frozen].

Hand-off
--------

``make handoff`` built and loaded every view of both layouts. The timing
model's comparison failed at SS and TT on two optimistic setup arcs of
``bs_in_valid[1]`` (model -10.86 ps against -2.79 ps in the sign-off's timer
at SS, -20.58 against -15.15 at TT), where the model is also 8.4 and 5.4 ps
below the router's own timing of the same path, which ends at a register
behind lane 1's clock gate. The pessimistic arcs beyond 5 ps (8, 4 and 3 at
SS, TT and FF, up to 11.9 ps) are the rows ``handoff_arcs_*`` and
``eco2_handoff_arcs_*``. The optimistic arcs stay a failing check; the
parent must time ``bs_in_valid[1]`` from the netlist and SPEF or keep 9 ps
of margin on it (``doc/integration.rst``).
