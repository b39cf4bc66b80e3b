Run 023: ECO 2's first whole sign-off, and the base after two routing changes (run 024)
======================================================================================

Run 023 is ``signoff run signoff/pyrrhotite_ec_eco2.toml -j 4`` on the ECO
layout of trial 022f, built by ``make eco-gate`` on run 021's base in a
development checkout of commit a673957. Run 024
is ``signoff run signoff/pyrrhotite_ec.toml --only slack`` and then
``--only slack,electrical`` on the base rebuilt after two changes that run
021's hold miss called for.

Run 023
-------

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst gen_lane[2].u_lane.stage[3][28]$_DFF_P_/SI 0.418 ns (at most 0.32), spare_r04c07_ao0/B1 0.4083 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 68.473 ps (at most 60), spare_e15_flop1/CLK; 1 of 12365 pins over

The [frozen] table held: placement, base layers (every cell and its place,
fill included), ports, pins, pin order and outline are the base's. The
structure check passed with every unused spare tied and no allowance, the
crossing entry that the ECO script writes for the reused flop of committed
bit 6 took the new ring-to-core crossing, and the sign-off's own equivalence
matched the reused flops to their registers without a map.

Two electrical faults were the ECO's. Lane 2's ``counts_off`` sat on a spare
flop whose QN, a small stage, drove its scan successor and four gates about
20 um away with a 0.41 ns edge; every reused flop's loads now take a spare
buffer beside it. The same flop took its register's clock leaf 20 um from
the leaf's sinks, and its clock edge was 68.5 ps at TT against 60 ps; a new
flop now takes the leaf of its register's gated branch whose sinks lie
nearest, and is stitched after the nearest chained register on that leaf.
The run ended after 5,534 s with SIGNOFF FAIL: 26 passed; failed clocks,
electrical (above), goals and record.

.. code-block:: text

   FAIL  goals        12 of 13 items passed
           fail hold_slack_ns: 0.001756 (at least 0.005)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pyrrhotite_ec_eco2: run once with --record, and commit it
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=164
            power_mw=158.58 setup_slack_ns=0.031963 hold_slack_ns=0.001756

The worst hold, +1.8 ps at FF, is the base's ``ctx_in_data[44]`` path, which
run 024 addresses. The record has no row for the ECO until a release run
with ``--record`` writes one. DRC, LVS, routing, gatesim (24 of 24 on the ECO
netlist with the patched bench), rtl, IR (1.36%), mutants (29 of 30, 19 of
20, release 1.0's two survivors) and the ECO's own goals (no cell added,
removed, moved or resized; 164 nets rerouted against at most 500) passed.

Run 025 is ``signoff run signoff/pyrrhotite_ec_eco2.toml --only
slack,electrical,clocks,frozen`` on the ECO as main now builds it, on run
024's base (commit c413242): frozen passed (6 of 6), electrical passed (13 of
13), slack passed with hold +7.3 ps at SS and +8.2 ps at FF. Its clocks
check, which took 48 minutes in run 023, had not ended after 75 minutes when
this record was written, so the mended clock edge of run 023 is not yet
confirmed at sign-off.

Run 024
-------

Run 021 had found the base's worst hold at +1.1 ps. The routing stage now
reads the constraints again once the parasitics are in, so that the port
budgets count from the register that the sign-off takes (run 021's record).
On that layout ``--only slack`` gave setup +24.8 ps and hold +5.1 ps. An ECO
on it then lost up to 2 ps of hold in the router (022f: +8.2 to +6.5 ps),
because it moves the ports' reference register, so the routed repair now
aims hold 11 ps past the uncertainty instead of 8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 021
     - first change
     - both changes
   * - worst setup (sign-off)
     - +31.9 ps
     - +24.8 ps
     - +26.0 ps
   * - worst hold (sign-off)
     - +1.1 ps
     - +5.1 ps
     - +7.6 ps
   * - worst hold (router, sign-off's register)
     - +4.3 ps
     - +8.2 ps
     - +11.0 ps
   * - hold buffers
     - not counted
     - not counted
     - 2,462, none at macro inputs

With both changes the electrical check passed too. The rest of the sign-off
was not run on this layout; a whole run is the next step, with ECO 2 rebuilt
on it.
