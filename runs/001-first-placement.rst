Run 001: first full-size placement and global route
===================================================

The RTL was synthesized at LANES = 4 to 87,287 cells (42 macros, 12,358 registers), against 67,323 at LANES = 3 and 104,026 at LANES = 5, so LANES stays at 4. The RTL of this run differs from the committed one only in the coder's busy output, which changed afterwards to let a lane be disabled inside a tile.

The floorplan script sized the L from 10,056 um2 of cells plus the scan swap and 33,676 um2 of macros at 62%, giving a die of 333.83 x 256.77 um and an L of 71,980 um2. Placement reached 64.9% over the L. The stack-height check was seen to fail at 75% utilization ("lane 1 banks 0 and 1: the stacks and a 16 um channel need 233.9 um and the core gives 231.4 um").

Placed timing misses::

  worst slack max -187.798
  tns max -28399.165
  Startpoint: gen_lane[3].u_lane.row[12]
  Endpoint:   gen_lane[3].u_lane.u_coder.s3_bound_q[127]

Every lane's worst path runs from the row register through the slot rotate and the fifteen scale products into the S3 bound register. Synthesis had met this path with 2 ps to spare, so the placed wires alone take it out. The fix belongs in the RTL: rotate the slot in S1 into a register of its own, with the adapted slot forwarded directly when the next symbol uses the same slot. It has not been made yet, and the miss stands in ``signoff/pending``.

Floorplan changes judged in this run, by comparing the four identical lanes: banks next to the open end of their band took lane 2 from -202 to -124 ps; the tall bank strip of lanes 2 and 3 under their own pins took the placed slack from -96 to -66 ps on those lanes; the frame-context pair was raised onto a 16 um strip of rows because the context pins were behind it.

Global route has no overflow (M2 16.9%, M3 26.1%, M4 22.7%, M5 14.6%, M6 24.4%, M7 19.3%; one gcell at 122%, 7.3% of the die above 100%). The static drop at TT with 135 mW, from bumps 40 um apart per rail, is 1.29% on VDD and 0.91% on VSS, with a flat activity of 0.2 and no clock tree, so it is an estimate. The cell report on the placed DEF gives 0 removed masters and 5.7% SLVT. ``signoff run --early`` on the placed DEF passed lock, taps, sdc, constrained and exceptions (PARTIAL, its best verdict).

Not run: clock tree, detailed routing, hold at FF, DRC, LVS, equivalence.
