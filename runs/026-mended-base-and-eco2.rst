Run 026: the mended base, and ECO 2 rebuilt on it (trials 026a to 026f)
=======================================================================

Two function faults of release 1.2's RTL are mended in the base of release
1.3 (design review rows R13-6 and R13-7): the ring now registers the chain
at ``ring_update`` and commits that copy, and the engine begins a frame only
with the oldest waiting first tile start. The ring gains 48 flops in the
RTL (14 kept by synthesis, as for the committed registers), the engine 20
flops of age order and each lane one flag. Run 026 is the flow at eight
threads on a development checkout of commit b2aef17 with every stage from
synthesis, then ``signoff run --only slack,electrical`` on it, then ECO 2
rebuilt on that base until it met its gate (trials a to f). The whole sign-off
of both layouts is run 027.

The base
--------

The first placement stopped in the spare groups: the centroid of lane 2's
count registers fell where no row had room for a group, because those
registers now stand in two clusters with a macro between them. A region
group whose centroid has no room now goes beside the registers nearest to
it. With that, the flow ran through:

.. code-block:: text

   routed_setup_slack         pass       21.2 ps worst setup slack at SS
   routed_hold_slack          pass       11.1 ps worst hold slack over SS and FF
   router_violations          pass       0 router violations
   route      SLVT 22.44% of 105718 logic cells
   hold_buffers 2091 (1358 ending at logic, 733 at registers, none at macros)
   spare_report: PASS 85 groups, 1360 spare cells
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.023929 hold_slack_ns=0.009781

The macro lead report (``make macro-lead``) on this layout finds five
macros above 112 ps at SS (largest 121.7 ps) and one at 26.9 ps at FF, under
the window's 27 ps, whose inputs still hold by +45.3 ps without a buffer.
The row ``macro_lead`` in ``signoff/pending`` now names both, and the
script holds it to those counts and figures.

ECO 2 on the mended base
------------------------

ECO 2's patches needed only their context moved, except where noted below.
The new base gives ECO 2 eight new registers, one more than before, because
the ring's held copy of bit 6 is new as well.

=====  =====================================================  ==============  ==========================================
trial  change                                                 router setup    outcome
=====  =====================================================  ==============  ==========================================
026a   as on the release 1.2 base                             none            the edit stopped on a held cell: a new flop
                                                                              stitched after another reused flop of one
                                                                              group, whose hold was already set again
026b   a move on a reused spare lifts its hold for the edit   -111.1 ps       ``cfg_mode[5]``: the mask of bits 5:2 at
                                                                              the core's capture follows the core
                                                                              reset's buffer tree (12 levels, 1,127 ps
                                                                              at SS), then a tap buffer and a group
                                                                              18 um off
026c   the assignment weighs each wire by the levels behind   -102.0 ps       the nearest groups were already taken by
       its net                                                                other cells
026d   the mask moved to the ring's move into its committed   +9.2 ps         gate passed; the core's copy of bit 6 sat
       registers (``ring_clk``, 10 ns)                                        24 um from ``cfg_mode`` behind a tap buffer
026e   a new register sits by the register it is clocked      -5.9 ps         the ring's mask logic still took the
       like; cells with the latest nets go first                              groups beside ``cfg_mode`` first
026f   the order judged by the levels of placed nets only     +22.9 ps        gate passed (hold +6.7 ps)
=====  =====================================================  ==============  ==========================================

In 026e the first order counted every net of a cell, so cells were placed
early on a deep output net with only one input placed, and lane 3's
``counts_off`` went about 110 um from its lane (-304.5 ps); 026f orders by the
placed nets alone. The trial 026f layout, with its configuration part
renewed (``make eco-config``):

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   nets_routed 173
   routed_setup_slack         pass       22.9 ps worst setup slack at SS
   routed_hold_slack          pass       6.7 ps worst hold slack over SS and FF
   equiv: PASS on build/eco/final/pyrrhotite_ec.v, eqcheck exit 0 after 35 s
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.023272 hold_slack_ns=0.009977

The router's worst hold (+6.7 ps at FF on ``bs_out_data[100]``) is a port
path of lane 1, not an ECO path; the sign-off's own figure is +10.0 ps.
``make eco-function`` on the patched copy passed: model tests 154, the
sign-off's lock, design, bench (16 of 16), coverage and mutants (2 of 2),
``eco-reset-random`` at eight seeds and ``eco-lane-clocks``; 1333 symbols per
1000 cycles and 5 cycles of decode latency.

``make eco-mutants`` on the same copy caught all seven hand-made mutants,
``merge_unmasked`` (the mask at the ring's move left out) among them, in
about 15 minutes. No whole sign-off was run here; that is run 027.
