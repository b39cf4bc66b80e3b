Run 018: gated SRAM clocks, the macro clock lead and hold recovery
==================================================================

Development builds of main at 8 threads (the first two rows at 6), each judged
on the flow's own figures after routing (SS and FF, extracted), with
``make hold-sort`` and ``make macro-lead`` on the routed block. The lead is
the window's measure (earliest feeding register's clock early less the
macro's clock late, section Clock tree of the specification). Rows a to c
were judged after the clock tree on placement wires.

.. list-table::
   :header-rows: 1
   :widths: 6 34 15 15 30

   * - Step
     - Change
     - Setup, hold (flow, ps)
     - Hold buffers
     - What it showed
   * - 018a
     - ECO 1 in the source, release 1.0's clock plan (c34e38c)
     - +27.7, +15.0
     - 8,541 (3,770 at macro inputs)
     - the starting point; the sort as in run 017
   * - 018b
     - SRAM gates in the wrappers, each hung through a buffer from the branch
       above its nearest register leaf
     - placed only
     - 2,903 at the tree
     - ICGx1 drove its macro pin with a 308 ps edge, so the flow sizes the
       gates ICGx4; even at the top of a lane's branch the macro was clocked
       0 to 60 ps after its registers, because the branch starts at the lane
       gate
   * - 018c
     - lane gates moved to the root net, with a chain below each back to its
       registers' arrival
     - placed only
     - about 2,000 at the tree
     - leads of -44 to +55 ps at FF: the root's wire to a lane gate took up to
       122 ps, the same at every corner
   * - 018d
     - a 110 ps chain below the root for every register, lane gates above it,
       macro gates tuned per macro
     - placed only
     - 3,917 at the tree
     - leads of 33 to 67 ps at FF, but the lanes' registers came 40 to 100 ps
       after the engine's at FF, since the chains were balanced at SS and the
       long wires to the lane gates do not scale: repeaters every 60 um
   * - 018e
     - repeaters; routed
     - +13.0, +15.0
     - 7,980, none at macro inputs
     - register inputs 4,275 and scan inputs 3,177 remain; 2,053 of the
       2,439 register chains were not needed on the extracted wires
   * - 018f
     - hold aims 5, 5 and 8 ps (tree, global route, routed) instead of 10, 10
       and 15
     - +26.7, +8.1
     - 4,870
     - the global-route repair had added 2,696, most of them not needed
       once extracted
   * - 018g
     - no hold repair at global route, aim 0 at the tree
     - +15.9, +8.1
     - 1,907
     - macro leads up to 126.8 ps at SS against the window's 112
   * - 018h
     - lower lead aim (d5fdde9)
     - +25.9, +8.1
     - 1,803
     - 2 macros above 112 ps at SS
   * - 018i
     - register gates in the RTL
     - -212.7, +8.0
     - 4,737
     - the engine's register gates had moved above the core chain with the
       lane gates; their enables come from input ports
   * - 018j
     - only the lane gates move (66bf4b2)
     - +13.5, +8.1
     - 2,777 (982 at scan inputs)
     - frame macros 18.9 ps at FF; sign-off slack and power on this layout
       below
   * - 018k
     - routed repair keeps 20 ps of setup instead of 10
     - +22.0, +8.1
     - 2,777
     - the range loop gains 8.5 ps
   * - 018l
     - scan chains walk each gate's flops together; frame macros aim higher
       (7997678)
     - +20.9, +8.1
     - 2,045 (255 at scan inputs)
     - 6 macros above 112 ps at SS, FF all above 27
   * - 018m
     - the lead estimated with the feeding clock early (24a8177)
     - +22.3, +8.1
     - 1,929, none at macro inputs
     - leads 31.9 to 67.4 ps at FF, 67.9 to 130.9 ps at SS, 4 macros above
       112 ps at SS

The macro lead was aimed three ways (018h, 018l, 018m) and each left 2 to 6
macros above the window's upper bound at SS, because the placed estimate and
the routed lead differ by up to about 20 ps. ``macro_lead`` stands in
``signoff/pending`` with 018m's figure. Above the bound only the macro's read
paths may need hold buffers, and the routed repair adds them. Every FF lead is
inside the window, and no macro input has a hold buffer.

Hold buffers of 018m by class (``make hold-sort``): scan inputs 256, register
inputs 1,476, other 197; all bind at FF but 142, which bind at SS.

The sign-off's power check on 018j's layout (``signoff run --only
slack,electrical,power``) gave, in mW at TT: SRAM Liberty power 33.5 (126.2 in
release 1.1), registers 12.8 (19.2), clock tree with every gate 6.7 (8.4),
combinational logic 12.8 (12.4), hold buffers 0.05 (0.65), total 157.8 with
the stated 92 mW of access (258.8). Slack and electrical passed there. The
clock check of that run was stopped after 30 minutes; the whole sign-off of
run 019 runs it.

Not judged here: DRC, LVS, coverage, mutants and the gate-level runs, which
run 019 covers.
