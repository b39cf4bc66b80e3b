Run 012: release 1.0 again under the current sign-off command
==============================================================

The sign-off command on this machine is version 1.6d, whose notes on closing
have new items on timing views. Run 011's log does not name the command's
version, so run 012 repeats the release checks under 1.6d.
On a clean checkout of commit e923a76, beside the locked limits and with an
empty build folder, ``make signoff`` rebuilt the block from synthesis to GDS
in about 12 minutes (floorplan 1 s, place 22 s, clock tree 22 s, route
165 s, final 7 s, views 6 to 8 s a corner, the rest synthesis, the cell list
and the GDS), ran ``signoff run -j 4`` (4,651 s) and then every project
script. The whole took 89 minutes and ended with status 0::

  signoff 1.6d: pyrrhotite_ec (block, asap7)
  PASS  drc          3 of 3 items passed, 4635 s
  PASS  mutants      2 of 2 items passed, 4616 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... setup_slack_ns=0.048015 hold_slack_ns=0.007369 ...
  SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  project scripts failed: none

``signoff run signoff/pyrrhotite_ec.toml -j 4 --release`` followed on the
same build, with an output folder of its own (4,678 s). The release bars
held, with nothing open among the command's items::

  PASS  drc          3 of 3 items passed, 4568 s
  PASS  mutants      2 of 2 items passed, 4661 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF and the synthesized netlist are byte for byte those of run
011, since the flow repeats exactly at 8 threads and no stage input changed
after 469cbd5. Every figure of runs 009 and 011 therefore stands, and the
record check found them within 2% of ``runs/signoff.csv``. ``make handoff``
on the same build gave the same result as in run 011: every view loads, and
the same seven timing-model arcs (4 at SS, 1 at TT, 2 at FF) are pessimistic
by more than 5 ps, so the check ended OPEN on the rows of
``signoff/pending``.

The seven arcs were traced in this run. The model reads the same in both
timers, so the difference lies in the routed block's timing. The router that
writes the model shortens a gate's minimum delay where several of its inputs
can switch together, and OpenSTA, which the sign-off uses, does not. On the
minimum path to ``bs_in_ready[3]`` at SS the router takes 16 ps off an
AO32x1's B1 to Y fall, and its shortest path then starts at a different
register (485.5 ps against 494.3 ps in OpenSTA). The hold paths from
``rsp_ready[2]`` run through two AOI221xp5 gates that lose 7 to 12 ps each
in the same way. The hand-off check now also times the routed block in the
router, and against that timing the model is within the 5 ps tolerance at
every arc:

======  ==================  ===================  ===================
corner  arcs beyond 5 ps    largest difference   largest difference
        against OpenSTA     against OpenSTA      against the router
======  ==================  ===================  ===================
SS      4 of 132            9.07 ps              4.56 ps
TT      1 of 132            6.97 ps              3.27 ps
FF      2 of 132            6.25 ps              2.59 ps
======  ==================  ===================  ===================

Every one of the seven is on the pessimistic side for the parent, so they
stay as open rows of the hand-off check with this cause. The check was seen
to fail with the SS view put in place of the FF view (129 arcs beyond 5 ps in
both comparisons) and with an open row that lists fewer arcs than miss.

The corrected notes ask for two things of the timing views, and the flow
already did both: each corner's Liberty view is written by its own router
session with only that corner's libraries loaded, and the views are written
from the constraints without the input driving cell, so no arc counts the
clock port's driver. The hand-off check compares each view with the routed
block's timing at its own corner, which would show a fast view carrying the
slow corner's clock-to-output.

The command's netlist comparison (its rtl check) leaves 760 of its 41,059
compare points to 20,000 random cycles, as in runs 009 and 011. They are lane
0's range products (``gen_lane[0].u_lane.u_coder.s3_bound_q``). The project's
equivalence proof of the routed netlist, with ``scan_en`` held at 0, covers
them in full (33 s in this run). ``012-signoff.txt`` holds the command's
items, the project scripts and the hand-off check as rerun with the router's
timing on the same build (commit 4c9ed1a).

Not done in this run: no ECO was needed, and the Liberty views were still
not checked against a flat timing of a parent, which does not exist yet.
