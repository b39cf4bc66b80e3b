Run 014: second attempt of functional ECO 1
===========================================

Run 013 left 124 registers of the ECO's routed netlist unlike the patched RTL. The cone comparison had proved new nets equal to nets of the released *synthesized* netlist, and the ECO stage then found those nets in the routed database by the names of their drivers. Release 1.0's routed repair had rebuilt part of that logic under the same instance names, so some of the reused nets carried other functions.

The fix compares the patched cones with the routed database's own netlist (``build/final/pyrrhotite_ec.v``) instead, so that every net taken from the database is proved equal in the database itself. Hold buffers are read as buffers, and the scan outputs, which synthesis ties off and the chains drive, are left out of the comparison. Same build and start as run 013, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - endpoints whose logic changed
     - 474
     - 473
   * - cells in the new cones
     - 2,813
     - 2,656
   * - cells added, removed, resized, moved (ECO stage)
     - 4,448, 1,786, 13, 51
     - 4,423, 1,750, 17, 60
   * - nets rerouted, before the routed repair
     - 8,189
     - 8,156
   * - setup, hold after the ECO (router, extracted)
     - +11.5 ps, +15.0 ps
     - +14.5 ps, +15.0 ps
   * - ``req_*`` hold in the router, before and after
     - +7.82 ps, +20.51 ps
     - +7.82 ps, +20.49 ps
   * - sign-off equiv (ECO netlist against the patched synthesis)
     - FAIL, 124 registers
     - PASS

::

   PASS  equiv        6 of 7 items passed, 66 s
         fail pending/*: nothing fails under the pending row pyrrhotite_ec_eco1:equiv: remove the row

Then ``signoff run signoff/pyrrhotite_ec_eco1.toml --only rtl,gatesim,power,ir,goals`` on the same layout: rtl (the routed netlist against the patched RTL), gatesim (all 25 runs, on the patched synthesis and on the final netlist), power (258.7 mW) and IR (1.61%, 11.3 mV) pass, each reporting only that its open row must go, so the rows of equiv, rtl, gatesim, power and IR were removed. Goals could not be judged by a partial run (no bench or frozen figures in it).

Not run on run 014's layout: the whole sign-off, so frozen, slack, DRC, LVS, routing, electrical, coverage, mutants and the goals of the ECO's size are still those of run 013's layout, which differs from this one by the second cone comparison. The GDS of run 014's layout was not built. The goal of 10,000 rerouted nets and the record row stay open.
