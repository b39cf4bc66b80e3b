Runs
====

Each row is one run of the flow at full size (LANES = 4). Slack is at the SS corner with the flow's constraints, ideal clocks and estimated wires.

===  ====================  ============  ==========  =========  ==========  ========  =========  ======================
Run  Stage reached         WNS (ps)      TNS (ns)    Hold (ps)  Overflow    DRC       Cells      L area (um2)
===  ====================  ============  ==========  =========  ==========  ========  =========  ======================
001  global route          -188 placed,  -28.4,      +16 worst  0           not run   112,902    71,980
                           -350 routed   -50.2       (placed)
===  ====================  ============  ==========  =========  ==========  ========  =========  ======================

Records: ``001-first-placement.rst``.
