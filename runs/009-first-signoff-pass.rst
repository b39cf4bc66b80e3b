Runs 009 and 010: the first SIGNOFF PASS
========================================

Run 009 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 8392591, beside the locked limits, with an empty build folder. It took
83 minutes: about 6 minutes from synthesis to the final views (floorplan 1 s,
place 22 s, clock tree 24 s, route 173 s, final 9 s, views 24 s) and 77
minutes of ``signoff run -j 4``, most of it DRC (4,330 s) and mutants
(4,406 s, side by side). The layout is that of run 008d. The command gave
SIGNOFF PASS and every project script passed, so the target ended with
status 0::

  PASS  drc          3 of 3 items passed, 4330 s
  PASS  mutants      2 of 2 items passed, 4406 s
  figures: ... cell_area_um2=12750 wire_length_um=1.2103e+06 power_mw=258.21 period_ns=0.952
  setup_slack_ns=0.048015 hold_slack_ns=0.007369 ...
  SIGNOFF PASS pyrrhotite_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 177 of the 884 windows and found no
V1.S.3 marker (198 in run 007). ``--record`` wrote ``runs/signoff.csv`` from
this run, so its record check printed N/A. The whole log of the command's
items and the project scripts is in ``009-signoff.txt``. The mutation check
left the same two survivors as before; the design review gives the reason
for each. This commit's bench did not yet hold the new reset, clock-gate and
bool runs.

Run 010 is ``make signoff SIGNOFF_ARGS="--release --record"`` on commit
7bb4202, which adds those runs. The command refused the pair of options
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``) and exited 2, so the target failed, as it should. The
project scripts on its build all passed, the new ``reset-random`` and
``lane-clocks`` among them, and ``make handoff`` on the same build found 7 of
396 model arcs more than 5 ps off the routed timing, all pessimistic; these
stand in ``signoff/pending``. The release run repeats the whole sign-off
with the release bars on a later commit.
