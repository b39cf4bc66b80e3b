Run 021: spare cells in the base layout, and its first whole sign-off
======================================================================

Release 1.2's flow with the spare groups of ``flow/spares.tcl`` placed after
global placement (development build, 8 threads, three layouts), then
``signoff run signoff/pyrrhotite_ec.toml -j 4`` on the third, in the
development checkout of commit 9dbb5fa (5,717 s).

First layouts
-------------

The first layout had 79 groups (64 on the 30 um grid, 15 in gaps), but the
flops' clock pins were left open: the script tied only pins of signal type,
and a clock pin is of type clock. The floorplan check then counted 158 spare
flops as lost from the chains, the gate found 158 unclocked register pins,
and the sign-off's structure check failed on 158 undriven pins
(``spare_e01_flop0.CLK`` and 153 more). Every input but the supplies is now
tied, the floorplan check leaves tied spare flops out of the chains, and the
gate passes unclocked registers only where each is a spare flop's clock.

The spare report on the second layout passed the reach for every kind
(worst 20.9 um for flops to 23.7 um for delay cells) but failed four regions
with one group within reach: lane 1's and lane 2's control registers, lane
3's count unit and the configuration logic beside the ring. The third layout
adds two groups beside each region's centroid where fewer stand there.

.. code-block:: text

   spares: 84 groups (64 on the 30 um grid, 15 in gaps, 5 beside control registers), 1344 cells, worst centre distance 21.3 um
   spare_report: PASS 84 groups, 1344 spare cells
   spare cells: 1344 (SLVT 117)
   SLVT share: 22.65% of logic cells, 22.47% with spares (limit 25%)

The sign-off run
----------------

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail hold_slack_ns: 0.00112 (at least 0.005)
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 12893, recorded as 12557 (within 251)
           fail standard_cell_power_mw: 33.019, recorded as 32.257 (within 0.645)
   SIGNOFF FAIL pyrrhotite_ec (not signed off): 27 passed; failed: goals, record

Every other check passed, among them structure with no allowance for the
tied spares, equiv, rtl, gatesim (24 of 24), crossings, DRC, LVS, routing,
slack and mutants (29 of 30, 19 of 20: release 1.0's two survivors).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (run 019)
     - this run
   * - worst setup, SS
     - +22.5 ps
     - +31.9 ps
   * - worst hold
     - +6.7 ps (``ctx_in_data[20]``)
     - +1.1 ps at FF (``ctx_in_data[44]`` into ``u_engine.half_row[44]``)
   * - power in the workload, TT
     - 157.8 mW
     - 158.5 mW (standard cells 33.0 mW, SRAM Liberty 33.5 mW)
   * - cell area
     - 12,557 um2
     - 12,893 um2 (spares 1.26% of the cells)
   * - IR drop
     - 0.94%
     - 1.35% (9.5 mV), an estimate

The record fails because the spares add area and leakage, which a new
record takes in. The hold miss is the flow's: its routed repair aims hold at
+8 ps, and its own report read +8.2 ps on this layout, but the constraints'
port budgets count from the register nearest the mean clock arrival, and the
flow read the constraints before any clock net had wires. It then measured
the input ports from another register than the sign-off does. Timed with
the parasitics read first, the same router gives +4.3 ps on the path that the
sign-off reads +1.1 ps at FF. The routing stage and the final views now read
the constraints again after extraction, so the repair works from the
sign-off's register; the next run tells whether that brings hold past +5
ps.
