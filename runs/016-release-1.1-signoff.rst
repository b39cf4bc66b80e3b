Run 016: clean sign-off of release 1.0 and ECO 1
================================================

``make signoff`` on a clean checkout of commit 6a93282 with an empty build
folder, 8 threads for the flow and ``-j 4`` for each sign-off run. It rebuilt
release 1.0 from synthesis, ran its whole sign-off and every project script,
rebuilt the ECO on that routed block, and ran the ECO's sign-off and the same
scripts on its layout. The ECO stage ran beside release 1.0's sign-off run,
and release 1.0's scripts beside the ECO's run. It took 10,036 s and ended
with status 1, as it must while the ECO is open::

   SIGNOFF PASS pyrrhotite_ec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff/pyrrhotite_ec.toml project scripts failed: none
   SIGNOFF OPEN pyrrhotite_ec_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   signoff/pyrrhotite_ec_eco1.toml project scripts failed: none
   make signoff: FAIL (release 1.0 and ECO 1) after 10036 s

The ECO's only open items are its two goals, which ``signoff/pending`` lists::

   OPEN  goals        6 of 8 items passed, 0 s
         fail cells_resized: 513 (at most 500) [open: ...]
         fail nets_rerouted: 12606 (at most 10000) [open: ...]

Release 1.0's lock check read N/A, because the clean checkout stood in a
folder beside which the sign-off command found no locked limits to compare. With them found, ``signoff run signoff/pyrrhotite_ec.toml --only
lock`` on the same checkout passed (2 of 2 items), and the ECO's run, which
started later, passed its lock check in the run itself. The ECO's
configuration was not run with ``--release``, because the release bars fail
on any open item and two stand.

Every project script passed on both layouts: gate, floorplan check, cell
report, scan shift through all ten chains, four-state reset, random-start
resets, lane clocks, IR estimate, clock and stage reports, and equivalence.
``make handoff`` on the same build followed (below).

Figures
-------

Both routed DEFs are byte for byte those of the development build of runs
012 (release 1.0) and 015 (ECO), so every layout figure repeats. The
differences come from the bench and from where the run stood.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 016 (run 012)
     - ECO 1, run 016 (run 015)
   * - verdict
     - SIGNOFF PASS, 28 passed (29)
     - SIGNOFF OPEN on goals, 29 passed (FAIL, 28 passed)
   * - setup, hold over every mode and corner
     - +48.0 ps, +7.4 ps (same)
     - +20.5 ps, +5.2 ps at FF on ``ctx_in_data[39]`` (same)
   * - power in the workload, TT
     - 258.2 mW (same)
     - 258.8 mW (same)
   * - static IR drop, worst rail (sign-off)
     - 1.61% (same)
     - 1.61% (same)
   * - coverage, lines and branches
     - 99.8%, 98.1% (same)
     - 99.8%, 98.1% (same)
   * - mutants caught, all and control
     - 29 of 30, 19 of 20 (same)
     - 29 of 30, 19 of 20 (29 of 30, 18 of 20)
   * - cells added, removed, resized, moved
     -
     - 3,603, 1,750, 513, 53 (same)
   * - nets rerouted
     -
     - 12,606 (same)
   * - SLVT share, removed masters
     - 21.98%, 0 (same)
     - 22.37%, 0 (same)
   * - IR estimate of the flow, VDD and VSS
     - 1.65%, 1.74%
     - 1.66%, 1.74%

The ECO's sign-off passed one check more than in run 015: record, which run
015 failed only on its own stale pending row. Release 1.0 passed one fewer,
lock, for the reason above. The ECO's control mutants rose from 18 to 19 of
20, because the short carry run below catches lane 3's ``carry_zero[3]``
stuck at 0 in the bench run ``test=vp9_merge,count_near``. Its two survivors
are those of release 1.0 (``doc/design_review.rst``).

The short carry run
-------------------

The patched bench's ``count_near`` test writes the eight in-row counts of
row 310 on every lane one to three below a carry by backdoor into the CDF
macros' simulation models, once the tile-start load has cleared them, and
then carries each with three bools (49,503 cycles, 0.6 s, joined to the
``vp9_merge`` run, since the bench has its twelve runs). Before the clean
run, ``signoff run signoff/pyrrhotite_ec_eco1.toml --only
gatesim,mutants,coverage`` on the development build of run 015 with the new
bench (commit e3c94c9) gave gatesim 24 of 24 and the same mutant result as
this run, against 29 of 30 and 18 of 20 in run 015.

Power split
-----------

``flow/power_split.py`` on each run's instance table, at the sign-off's
power corner (TT), in mW. The SRAM figures rest on the SRAMs' typical view
and stated access power, so they and the totals are estimates::

   group                  release 1.0   ECO 1
   clock tree                    8.29    8.37
   registers                    19.06   19.15
   combinational logic          12.06   12.43
   hold buffers                  0.64    0.65
   SRAM macros (Liberty)       126.16  126.20
   SRAM access, stated          92.00   92.00
   total                       258.21  258.80
   internal                    142.50  142.57
   switching                    18.08   18.58
   leakage                       5.63    5.64   (SLVT cells 0.167 and 0.176)

The script checks that its groups add up to the run's own power figure; it
was seen to fail on its first version, which left out the stated access
power ("the instances add up to 166.80 mW, the run says 258.80 mW").

Hand-off
--------

``make handoff`` on the same build, after ``make signoff``, built both sets
of views (``build/handoff`` and ``build/eco/handoff``) and checked them. Each
check ended OPEN on its three listed rows and nothing else::

   build/handoff/check.rpt:      result: OPEN (arcs_SS, arcs_TT, arcs_FF)
   build/eco/handoff/check.rpt:  result: OPEN (arcs_SS, arcs_TT, arcs_FF)
   FAIL  arcs_SS: 4 arcs beyond 5.0 ps, such as rsp_ready[2] hold_rise model 204.80 routed 197.59
   FAIL  arcs_TT: 1 arcs beyond 5.0 ps, such as bs_in_ready[3] clock_to_output_min_fall model 357.98 routed 364.90
   FAIL  arcs_FF: 2 arcs beyond 5.0 ps, such as bs_in_bytes[11] hold_rise model 94.57 routed 88.61

(the last three lines from the ECO's report). Every view loads in a fresh
session, the parent netlist links the block with all 1,000 ports, the pins
match the committed pin map (so ports, pins and their order are those of
release 1.0), and the cell report reads no removed master and 22.37% SLVT.
The ECO's seven arcs beyond 5 ps are at the same ports as release 1.0's,
all pessimistic, and the router that wrote the views agrees with its own
timing of the routed block within 4.54, 3.26 and 2.59 ps at SS, TT and FF.
They stand as the rows ``eco1_handoff_arcs_*`` in ``signoff/pending``.

Continuous integration
----------------------

``.ci/run`` on clean clones with an empty HOME. The lanes of ebf0103 and
later start the release's flow at once instead of after its function checks;
from 6a93282 the ECO's synthesis also starts at once.

.. list-table::
   :header-rows: 1

   * - Commit
     - Total
     - Release flow ends
     - ECO stage, from its cone comparison to its equivalence proof
     - Load beside it
   * - 2550f61 (before)
     - 2,183 s
     - 16.8 min
     - 19.6 min, from 16.8 min
     - none
   * - ebf0103
     - 2,013 s
     - 8.8 min
     - 19.8 min, from 13.8 min (held by the ECO's function checks)
     - during the ECO part, a partial sign-off run at ``-j 4`` and a
       hand-off check
   * - 6a93282
     - 1,981 s
     - 11.4 min
     - 21.6 min, from 11.5 min
     - release 1.0's sign-off run at ``-j 4`` throughout
   * - 8420d68 (documents only after 6a93282)
     - 1,692 s
     - 9.0 min
     - 19.1 min, from 9.1 min
     - none

On an idle machine (8420d68) CI takes 28.2 minutes, within the 30-minute
aim. The flow lane and the ECO stage are the whole critical path: 9.0
minutes to the release's routed block and its checks, then 4.7 for the cone
comparison (about half of it building the miter), 10.9 for the ECO's three
routing sessions, 3.0 for its final views and GDS and 0.5 for its proof. The
function checks of both configurations end beside them after 12.5 minutes.
A sign-off run beside CI stretched it to 1,981 s (6a93282). The thread counts that fix the layouts are unchanged, so the
ECO's routing, the longest part, cannot be shortened without changing its
layout.
