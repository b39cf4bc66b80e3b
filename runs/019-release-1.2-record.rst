Run 019: whole sign-off of release 1.2 with --record
====================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 24a8177
with an empty build folder, standing where the locked files are found, 6,019 s
in all (signoff run 4,751 s at ``-j 4``, with a CI run of 8d15955 beside it
for its first 16 minutes). The routed DEF is byte for byte that of run 018's
last step (018m).

::

  PASS  lock         3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pyrrhotite_ec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every goal passed on the sign-off's own figures: power 157.8 mW (at most
180), the SRAMs' Liberty power 33.5 mW (at most 50), the standard cells 32.3
mW (at most 36), setup +22.5 ps at SS (at least +20), hold +6.7 ps at FF (at
least +5), 1333 symbols per 1000 cycles and 5 cycles of decode latency. The
gate-level runs passed all 24, among them ``tiles`` (R12-1) and
``vp9_merge,count_near`` (the backdoor preload) on both netlists with every
gate in. The mutant draw caught 29 of 30 and 19 of 20 in control logic; the
two survivors are release 1.0's (design review, section Surviving mutants).

Every project script passed but one. The IR estimate failed::

  FAIL ir_check: estimate power 259.0 mW is +64.2% from the recorded 157.8 mW

because the run had just recorded release 1.2's power, and the estimate
still charged each gated macro its Liberty power for an edge in every cycle.
Its drop, 1.66% on VDD and 1.74% on VSS, is high for the same reason. The
estimate now takes the share of that power that the macros drew in the
workload (0.27, commit 0521caf): 167.0 mW, 1.22% and 1.00% on the same
layout. The sign-off's own drop is 0.94% (6.6 mV). Run 020 repeats the
whole sign-off with that fix and the release bars.

Power by group, in mW (``flow/power_split.py``, TT, the workload):

::

  group                  release 1.1 (run 016)   release 1.2 (run 019)
  clock tree                     8.37                   6.66
  registers                     19.15                  12.78
  combinational logic           12.43                  12.79
  hold buffers                   0.65                   0.03
  SRAM Liberty power           126.20                  33.52
  SRAM access, stated           92.00                  92.00
  total                        258.80                 157.78

Hold buffers by class (``make hold-sort``), before and after:

::

  class            release 1.1 (run 017)   release 1.2 (run 019)
  macro inputs             3,581                     0
  scan inputs              3,265                   256
  register inputs          1,099                 1,476
  other                      441                   197
  total                    8,386                 1,929

The macro clock lead (``make macro-lead``) is 31.9 to 67.4 ps at FF and
67.9 to 130.9 ps at SS; four macros stand above the window's 112 ps at SS,
which ``signoff/pending`` lists as ``macro_lead``. Every gate's enable meets
setup and hold at SS and FF. The SLVT share is 22.62% placed, 22.50% after
the tree and 22.48% routed, no removed master.

The hand-off views of this layout (``make handoff`` on run 018m's build,
whose routed DEF is this run's) loaded in fresh sessions, and their
comparison ended OPEN on 7, 4 and 3 pessimistic arcs at SS, TT and FF, up to
18.2 ps (``rsp_ready[2]`` hold), with the router's own timing within 4.6 ps;
``signoff/pending`` lists them. ``make lef-compare`` against release 1.1's
abstract passed: 1,002 pins, size and outline unchanged.

Run 020
-------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
107d1e0, which carries the mended estimate and this run's record. The routed
DEF is byte for byte this run's.

::

  PASS  record       19 of 19 items passed
  SIGNOFF PASS pyrrhotite_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed (gate, floorplan, cells, scan shift, four-state
reset, random-start resets, clock-gate probe, IR estimate at 167.0 mW and
1.22% / 1.00%, clocks, equivalence, hold sort, macro lead with its pending
row, the SRAM clock checker on the routed netlist), and the target ended
``make signoff: PASS after 6629 s``.
