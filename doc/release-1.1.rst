Pyrrhotite-EC release 1.1
=========================

Release 1.1 is release 1.0 with functional ECO 1: the VP9 in-row counts grow
from 20 to 23 bits, so that every count stays exact through a 3840x2160
4:2:0 frame coded on one lane (specification, section Counts of 23 bits).
The released RTL, model, bench and layout scripts stay as they are. The
change is the three patches in ``eco/``, which ``make eco-source`` applies to
a copy, and the ECO stage that ``make eco`` runs on release 1.0's routed
database. Ports, pins, pin order, outline, placement of every released cell
but 53, and the clock tree are those of release 1.0, as the sign-off's
[frozen] check shows.

The release is not signed off. Its sign-off reads SIGNOFF OPEN, with two of
the ECO's own goals as its only open items, after three attempts (runs 013
to 015). Release 1.0 stays buildable and signed off, and ``make signoff``
rebuilds it first.

Verdict
-------

Run 016 is ``make signoff`` on a clean checkout of commit 6a93282 with an
empty build folder (``runs/016-release-1.1-signoff.rst``). The tag ``v1.1``
holds the same flow, ECO and sign-off inputs, and the commits after 6a93282
change only the README, ``doc/`` and ``runs/``. The run rebuilt release 1.0,
which gave ``SIGNOFF PASS pyrrhotite_ec: 28 passed``, and then rebuilt the
ECO on that routed block, which gave ``SIGNOFF OPEN pyrrhotite_ec_eco1 (not
signed off): 29 passed; open: goals``. The two open items are the goals
that ``signoff/pending`` lists:

* nets rerouted, 12,606 against at most 10,000. The change itself accounts for
  8,047 of them (the nets of the swept logic, the new nets and the released
  nets that gained or lost pins), which the goal, set from the cone estimate
  before the first ECO run, did not count.
* cells resized, 513 against at most 500. The routed repair closed setup on
  the new nets by resizing released drivers.

Every project script of the sign-off passed on both layouts. The ECO's
configuration was not run with ``--release``: the release bars fail on any
open item, and two stand. ``make handoff`` built and checked the views of
both layouts.

What software must do
---------------------

The frame-context format is unchanged except for bits 249:226 of VP9 rows 0
to 495 (field 14 bits 15:2 and field 15 bits 9:0), which now hold the upper
three bits of the eight in-row counts. Software must write 0 there and must
not keep its own data in those bits. The merged context returns them as
loaded. Nothing else changes for software, the syntax engine or the DMA.
AV1 rows, the count macro and every port behave as in release 1.0.

Main figures (run 016)
----------------------

================================  ==========================================
Figure                            Value
================================  ==========================================
symbols per 1000 cycles           1333 (four lanes)
uncontended decode latency        5 cycles (limit 7)
cells                             86,426 synthesized, 111,419 routed logic
ECO size                          3,603 cells added, 1,750 removed, 513
                                  resized, 53 moved; 12,606 nets rerouted
setup, every mode and corner      +20.5 ps (SS)
hold, every mode and corner       +5.2 ps (FF, ``ctx_in_data[39]``)
static IR drop, worst rail        1.61% (11.3 mV), an estimate
power in the workload             258.8 mW, 218.2 mW of it in the SRAMs,
                                  an estimate
SLVT share, removed masters       22.37%, none
DRC, LVS, router violations       clean, clean, 0
coverage                          99.8% lines, 98.1% branches
mutants                           29 of 30, 19 of 20 in control logic
================================  ==========================================

Known limitations
-----------------

* Hold margin. The worst hold is +5.2 ps at FF on ``ctx_in_data[39]`` into
  ``u_engine.half_row[39]``, against +7.4 ps in release 1.0. Hold inside a
  block can read 4 to 6 ps worse in flat timing at the parent than alone, so
  the parent must time the context interface flat with the ECO's netlist
  and SPEF, and add hold delay on its side of ``ctx_in_data`` if flat timing
  shows a miss.
* Timing model. As in release 1.0, seven arcs of the Liberty views differ
  from the routed block's own timing by more than 5 ps, up to 9.1 ps, all
  pessimistic, for the same cause (``signoff/pending``, rows
  ``eco1_handoff_arcs_*``).
* Estimates. Every timing, power and IR figure through an SRAM rests on the
  typical-only SRAM views and the specification's SRAM power.
* VP9 counts are exact up to 8,388,607 per probability. A 4096x2160 4:2:0 or
  a 3840x2160 4:4:4 frame on one lane can exceed that on its busiest
  probabilities.
* The two mutants that survive the sign-off's draw are those of release 1.0,
  which no port shows (``doc/design_review.rst``).
