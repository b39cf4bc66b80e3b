Run 015: third attempt of functional ECO 1
==========================================

Run 014's ECO netlist passed every functional check, but the sign-off counted
18,115 rerouted nets on its layout against the goal of 10,000. Its own
DEF comparison (start against ECO, net by net) split them as follows:

- 1,760 nets of the swept logic, 4,431 new nets and 3,772 released nets with
  other pins: the change, and its repair;
- of these, 1,036 new hold buffers and their nets came from the hold repair
  on global routes, which padded 983 released ends that met hold "too
  narrowly" (a repair margin of 0 pads them; just under 0 does not);
- 8,162 nets whose pins were unchanged but whose wires differed. The router
  loads the wires that it finds sound but moves them to make way for new
  ones, and the incremental global route took wires off 2,741 nets around
  its congestion (692 and 2,049 in its two sessions).

The third attempt removes each cause that the flow controls. Commit
7b1b983 (ECO stage) with 78c1a6f ([frozen] table), same development build
as runs 013 and 014 (release 1.0's layout of run 012), 8 threads:

- Repair before routing runs with released cells and unchanged released
  nets held (``dont_touch``), so it changes only the ECO's cells and nets,
  and pads no released end (hold margin just under 0). Released cells on the
  ECO's nets may then change threshold voltage, which keeps their footprint.
- No incremental global route: the new and changed nets are timed on the
  estimates of a whole global route, which leaves the detailed wires as they
  are, and every unchanged net on its extracted parasitics from the start
  (``flow/eco_spef.py`` drops the changed nets from the start's SPEF). Three
  rounds of repair: -104, -58 and -12 ps on these estimates.
- Only the touched nets are routed. In a session of its own
  (``flow/eco_route.tcl``) every other net's wires become special wires,
  shape for shape, which the router only routes around. Nets with M1 or M2
  wires over a new, resized or moved cell stay ordinary, so that the router
  may move them to reach the pins. The first pass left 1,547 violations; the
  second also freed the 359 nets that the router named in them, and every
  net with a shape in one of their boxes, and ended with none.
  ``flow/eco_splice.py`` puts the routed and freed nets into the first
  session's DEF, and a third session (``flow/eco_finish.tcl``) reads it,
  repairs on extracted wires with the release's hook, and buffers the few
  held nets left past a slew limit.

Trials that chose the settings
------------------------------

Each trial ran the changed scripts by hand on the same build; the counts are
from the same DEF comparison, which read 18,125 on run 014's layout where the
sign-off read 18,115. They are development trials, not clean runs.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 015a
     - hold padding off, released nets held, incremental global route kept
     - 15,825 nets (8,162 moved by the router); setup -33 ps after the
       routed repair, which could not size the held released driver of a new
       long net
   * - 015b
     - 015a with no congestion passes in the incremental global route
     - 7,963 nets moved by the router; not pursued
   * - 015c
     - held wires, nets within 0.2 um of the ECO's cells on M1 to M3 free
     - 8,557 nets free, 4,665 of them moved, 50 violations left
   * - 015d, 015e
     - free nets only over the cells (0.05 um and 0 um halo, M1 to M2)
     - 3,303 and 2,282 nets free; 1,165 and 1,830 violations left
   * - 015f, 015g
     - second pass freeing the nets named in the first pass's violations
       (and those within 0.3 um or 0 um of them)
     - 0 violations; 4,023 and 2,563 nets moved
   * - 015h
     - the 015g routing, with all nets movable instead (same pre-route state)
     - setup -453 ps: the repair before routing had timed new nets on
       placement estimates, too short by up to four times in the lane strips
   * - 015i
     - repair on whole global-route estimates for changed nets, SPEF for the
       rest, three rounds (as committed)
     - all-movable routing -72.5 ps; held routing -191.8 ps, then +10.6 ps
       setup, +6.1 ps hold after the routed repair, with 5 pins over a slew
       limit; the limits pass was added for run 015

Run 015
-------

``make eco``: 15 min 36 s (cone comparison cached from run 014; first
session 54 s, routing passes 109 s and 310 s, last session 263 s, final
views and GDS the rest).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - cells added, removed, resized (ECO stage's count)
     - 4,423, 1,750, 17
     - 3,603, 1,750, 513
   * - released cells moved ([frozen] except, resized cells included)
     - 60
     - 53
   * - nets routed by the ECO, nets freed for it
     - 8,156 (all nets movable)
     - 7,037, 3,742
   * - nets rerouted (sign-off goal, at most 10,000)
     - 18,115
     - 12,606
   * - setup, hold (sign-off)
     - not run whole
     - +20.5 ps, +5.2 ps (``ctx_in_data[39]`` to ``u_engine.half_row[39]``, FF)
   * - ``req_*`` hold in the router, before and after
     - +7.82 ps, +20.49 ps
     - +7.82 ps, +8.58 ps

The 12,606 rerouted nets (DEF comparison 12,615): 1,760 of the swept logic,
3,613 new, 2,674 released with other pins, 776 touched on resized or moved
cells, 2,747 of the 3,742 freed nets that the router moved, and 1,045
changed by the routed repair's rounds, which route with every wire ordinary.
The change itself therefore costs 8,047, and the goal of 10,000, set from
the cone estimate of touched nets, counted neither the swept nets nor the
router's moves. Holding the wires cost timing: new nets took detours of up
to four times their span in the lane strips, and the routed repair closed
setup by resizing released drivers of the ECO's nets, which made 513
resized cells against the goal of 500. Both goals stay open in
``signoff/pending``.

``req_*`` hold no longer rises to +20 ps, because the repair no longer pads
released ends; the sign-off's worst hold, +5.2 ps at FF on a ``ctx_in_data``
input, is 2.2 ps under release 1.0's +7.4 ps and above 0.

``make count-limit`` on the patched bench (counts to 2^23 - 1 and beyond):
BENCH PASS, 32,028,951 cycles, 296 s (Verilator, one thread).

Whole sign-off
--------------

``signoff run signoff/pyrrhotite_ec_eco1.toml -j 4 --record`` on this layout:

``SIGNOFF FAIL``, 28 checks passed, 4 not applicable (76 min)::

   PASS  frozen       7 of 7 items passed, 475 s   (1,803 listed changes)
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  power        4 of 4 items passed, 796 s   (258.8 mW)
   PASS  electrical   13 of 13 items passed, 1063 s
   PASS  slack        36 of 36 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1155 s
   PASS  rtl          7 of 7 items passed, 1956 s
   PASS  routing      6 of 6 items passed, 3468 s
   PASS  gatesim      24 of 24 items passed, 3598 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  mutants      2 of 2 items passed, 4551 s
   FAIL  goals        6 of 8 items passed, 0 s
         fail cells_resized: 513 (at most 500)
         fail nets_rerouted: 12606 (at most 10000)
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row pyrrhotite_ec_eco1:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=258.8 period_ns=0.952 setup_slack_ns=0.020516 hold_slack_ns=0.005222 ...

Lock, size, structure, bench, placement, crossings, design, equiv,
coverage (99.8% lines, 98.1% branches), grid, parasitics, corners, macros,
exceptions, constrained, clocks and sdc passed too. Mutants: 29 of 30
caught (control 18 of 20); the one new survivor, lane 3's ``carry_zero[3]``
stuck at 0 in the slot merge, got a test of its own after the run: ``make
count-every`` passes on the patched RTL (28,366,374 cycles, 212 s) and fails
on a copy with that carry held at 0 (``doc/design_review.rst``, section
Surviving mutants). The record row of the ECO now stands in
``runs/signoff.csv``, and its pending row was removed; the two goals are
listed in ``signoff/pending``, so the same layout would read SIGNOFF OPEN.
That was not run again.

Every project script of the sign-off passed on this layout, run through the
ECO's build folder as ``make signoff-eco1`` runs them: gate, floorplan
check, cell report (SLVT 22.37%), scan shift on the routed netlist,
four-state reset, random-start resets, lane clocks, IR estimate (1.74% on
VSS, power 257.0 mW against 258.2 mW recorded for 1.0), clock and stage
reports, and the equivalence proof of the ECO's routed netlist against the
patched RTL (31 s).

``.ci/run`` on a clean clone of 9f3e7ae (empty HOME) passed in 2,386 s, over the
30-minute aim; its ECO stage gave the same figures as this run (the same
7,037 routed and 3,742 freed nets, 513 resized cells), and the committed
[frozen] table matched. The picture of the ECO's routed layout is
``pyrrhotite_ec_eco1_routed.png``.

Not done: ``make signoff`` and ``make handoff`` from a clean checkout, and
the ``--release`` run, since the ECO misses two of its goals.
