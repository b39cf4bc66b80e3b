Run 011: release 1.0
====================

Run 011 is the release run. On a clean checkout of commit 469cbd5, beside
the locked limits and with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the block from synthesis to GDS in about 6
minutes (floorplan 2 s, place 29 s, clock tree 31 s, route 179 s, final 8 s,
views 19 s), ran ``signoff run -j 4 --release`` (4,412 s) and then every
project script. ``make handoff`` followed on the same build (9.5 minutes).
The whole took 95 minutes::

  PASS  drc          3 of 3 items passed, 4298 s
  PASS  mutants      2 of 2 items passed, 4396 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... setup_slack_ns=0.048015 hold_slack_ns=0.007369 ...
  SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  verdict: SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  project scripts failed: none
  handoff_check: OPEN (arcs_SS, arcs_TT, arcs_FF)

The release bars held, with nothing open in the command's own items, and the
record check found the run's figures within 2% of run 009's. The layout is
the same as in runs 008d, 009 and 010: the flow repeats exactly at 8
threads, and its stage inputs did not change between those commits. The
bench now holds the new clock-gate, bool, port-reset, handshake and
minimum-length reset runs; coverage rose to 98.1% of branches (99.8% of
lines) and the same two mutants survive. ``011-signoff.txt`` holds every
item of the command, the project scripts and the hand-off check.

``make handoff`` built every view and each loaded in a fresh OpenROAD or
OpenSTA session. Its timing-model comparison left the seven pessimistic arcs
of run 010 (9.1 ps at most), which stand in ``signoff/pending`` as open items
of the hand-off check, so the check ended OPEN and the target with status 0.

Not done in this run: no ECO was needed, and the Liberty views were not
checked against a flat timing of a parent, which does not exist yet.
