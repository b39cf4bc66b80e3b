Runs
====

Each row is one run of the flow at full size (LANES = 4). Slack is at the SS corner with the flow's constraints, ideal clocks and estimated wires.

===  ====================  ============  ==========  =========  ==========  ========  =========  ======================
Run  Stage reached         WNS (ps)      TNS (ns)    Hold (ps)  Overflow    DRC       Cells      L area (um2)
===  ====================  ============  ==========  =========  ==========  ========  =========  ======================
001  global route          -188 placed,  -28.4,      +16 worst  0           not run   112,902    71,980
                           -350 routed   -50.2       (placed)
002  global route          -196 placed,  -41.0,      +22 worst  0           not run   113,929    71,907
                           -207 routed   -55.6       (placed)
003  global route          -28 placed,   -0.30,      +22 worst  0           not run   111,940    71,907
                           -149 routed   -2.38       (placed)
===  ====================  ============  ==========  =========  ==========  ========  =========  ======================

Records: ``001-first-placement.rst``, ``003-placed-setup-repair.rst``. Run 002 is the flow as continuous integration runs it, on a clean checkout of commit 5076db5 (86,453 synthesized cells, static drop 1.04% on VDD and 0.82% on VSS, SLVT 14.7%, no removed master). It decided nothing new and has no record of its own.
