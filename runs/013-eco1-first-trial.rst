Run 013: first trial of functional ECO 1
========================================

Functional ECO 1 widens the VP9 in-row counts from 20 to 23 bits (doc/specification.rst, section Largest tile). The released RTL, model and bench stay as they are, and the patches in ``eco/`` are applied to a copy in ``build/eco/src``. This run is the ECO stage (``make eco``) on the routed database of run 012's layout, followed by ``signoff run signoff/pyrrhotite_ec_eco1.toml``. It is a development build, not a clean checkout, and it was not ``make signoff``.

Cone comparison
---------------

Synthesis of the patched RTL gives 86,426 cells. Of the 28,719 endpoints (register, macro and port inputs), 11,336 have a fan-in cone of another structure than in the released netlist, because synthesis restructures far beyond the change. A miter of both cone sets, swept by SAT (ABC's fraig), leaves 474 endpoints whose logic really differs: 352 in the lanes (``pair_q``, ``row`` and ``write_row`` bits 226 to 249) and 120 in the engine's count accumulators. eqcheck, run first on the released netlist against the patched RTL, stopped at the first difference (``wd_in[55]`` of a lane-3 CDF macro), so it could not give the list. The sweep also shows 47,132 nets of the new cones equal to released nets, and those are taken from the database, which leaves 2,813 new cells.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - cells added by the cones, dead released cells swept
     - 2,813 and 1,786
   * - new cells placed by the placer with every released cell locked
     - incremental global route overflow 2,955, then 1,534 after repair
   * - repair on global routes, released cells held
     - setup -1,135 ps to +14.8 ps, hold +11.0 ps
   * - detailed route of the touched nets, routed repair (hold aim 15 ps)
     - 0 router violations, setup +11.5 ps, hold +15.0 ps (flow)
   * - request-port hold, router, constraints read after the parasitics
     - ``req_*`` +7.82 ps before, +20.51 ps after
   * - stage time, 8 threads
     - 416 s

A first placement at the mean of each cell's neighbours alone left 28 fF wires between consecutive new gates and a setup miss of 3.9 ns, and repair on those estimates then resized 37,502 released cells. The fix was the placer's incremental mode with the released cells locked, and holding the released cells out of the estimate-based repair.

Sign-off
--------

``SIGNOFF FAIL``, 23 checks passed. Lock, frozen (with 1,837 listed changes), placement, routing, DRC (0 beyond stock), LVS, slack (setup +26.6 ps, hold +11.8 ps at FF), electrical, clocks, coverage (99.8% lines, 98.1% branches) and mutants (96.7%, control 90%) pass.

::

   FAIL  equiv        5 of 6 items passed, 567 s
         fail registers: 124 of 12362 registers' next states differ from the synthesised netlist: gen_lane[0].u_lane.row[226], ...
   FAIL  rtl          5 of 6 items passed, 2020 s
   FAIL  gatesim      12 of 24 items passed, 2120 s
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  goals        fail nets_rerouted: 18008 (at most 10000)

The ECO's netlist is wrong on 124 of the 474 changed registers. The suspected cause is the reuse of released nets: a reused net is looked up in the database by the synthesized name of its driver, with only the cell function compared, and the routed repair of release 1.0 had rebuilt some of that logic under the same names. The next attempt compares the patched cones with the routed database's own netlist, so that every reused net is proved in the database itself. The goal of 10,000 rerouted nets was missed because the router laid again 2,067 nets whose wires the incremental global route had taken off, on top of the 8,189 touched ones.

Not run: ``make signoff`` from a clean checkout, ``make handoff`` on the ECO and the release run. ``make count-carry`` passed on the patched RTL (counts past 2^20 on one lane and on four).
