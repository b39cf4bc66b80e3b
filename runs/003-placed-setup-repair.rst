Run 003: setup repair after placement
=====================================

Runs 001 and 002 placed the design with design repair only, so the timing of run 002 (worst slack -196 ps, TNS -41.0 ns) is what synthesis left, with placed wires on top. Synthesis had met the S2 path (row register, slot rotate, scale products, ``u_coder.s3_bound_q``) with 2 ps to spare, and every lane's worst path was that one.

The placement stage now repairs setup on the placed wires (``repair_timing -setup``) and legalizes again. Nothing else changed, on the same netlist (commit ee32d06).

=======================  =============  =============
Figure                   Run 002        Run 003
=======================  =============  =============
placed WNS at SS         -196 ps        -28 ps
placed TNS at SS         -41.0 ns       -0.30 ns
WNS after global route   -207 ps        -149 ps
TNS after global route   -55.6 ns       -2.38 ns
placed cells             113,929        111,940
SLVT share               14.7%          17.4%
overflow                 0              0
static drop VDD / VSS    1.04 / 0.82%   1.04 / 0.82%
=======================  =============  =============

The worst placed path is still the S2 path of lane 3 (``stage[2][12]`` to ``u_coder.s3_bound_q[222]``). Global route's parasitics take it to -149 ps, so the RTL change that moves the slot rotate into S1 is still wanted before the clock tree and routing. Hold at the placed stage is met (+22 ps worst, ideal clocks). Not run: clock tree, detailed routing, the fast corner.
