Run 005: the whole sign-off on the routed block, and run 006 for IR drop
========================================================================

Run 005 is commit 19a9a9c: the misses of run 004 fixed (a held buffer at every port, the ring crossings listed, a VDD bump column at the east edge), RTL as frozen. The flow's own gate passed (setup +15.2 ps at SS, hold +9.6 ps, 0 router violations), and so did the floorplan check, the scan shift simulation through all ten chains and the equivalence proof of the routed netlist (34 s). The whole ``signoff run`` (``-j 4``, 67 minutes) gave::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  crossings    4 of 4 items passed
  FAIL  ir           drop/VSS: 2.0174 % (at most 2), 14.1 mV at hold32275 (132.354, 206.28)
  FAIL  drc          rule/V1.S.3: 171 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...; stock blocks have none
  figures: setup_slack_ns=0.020283 hold_slack_ns=0.00918 power_mw=257.88 synth_cells=85700 wire_length_um=1.2113e+06
  SIGNOFF FAIL pyrrhotite_ec (not signed off): 25 passed; failed: ir, drc

All other checks passed: size, structure, design, equiv, rtl (760 of 41,059 points rest on random runs, a note of the command), bench, gatesim, coverage (99.8% lines, 97.7% branches), mutants (2 survivors), grid, placement, macros, routing, lvs, parasitics, corners, power, sdc, constrained, exceptions and goals. ``runs/signoff.csv`` holds its figures. The lock check was not applicable in this run only because it ran from a second checkout; run 004 passed it.

IR drop
-------

The east-edge column of run 004 took VDD under the limit, and VSS came up 0.02% over it between bumps, above lane 0 and 1's logic. The M8 and M9 straps went from 1.6 um to 2.0 um, the widest that M8 allows (commit 53c7986, run 006). ``signoff run --only power,ir`` on that layout::

  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=257.76  ir_drop_pct=1.626  ir_drop_mv=11.383

The drop rests on the SRAM power that the specification states, so it is an estimate. Of the 258 mW, 218 mW is macro power.

DRC
---

The router places V1 cuts corner to corner closer than 30 nm where no M2 end-cap covers them. The technology LEF gives V1 only an 18 nm spacing, so the router never sees the rule. A rule LEF that set the V1 spacing to 30 nm was tried (the router's own ``read_rule_lef``): the route ended with 91,326 violations, because a plain spacing also forbids cuts on neighbouring tracks, and it was dropped. The deck ran on 177 of 884 windows, so the whole die holds about 850 such markers. The miss stands in ``signoff/pending``; the next try is a corner-only cut spacing rule for the router.

Not done
--------

The whole sign-off was not repeated on run 006; its timing by the flow's own extraction is +23.0 ps setup and +8.3 ps hold, with 0 router violations and 24.6% SLVT (near the 25% cap). No ECO was needed for timing.
