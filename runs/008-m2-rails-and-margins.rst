Run 008: M2 rails, the SLVT return and the routed repair's margins
==================================================================

Run 008 is the flow on the layout with M2 rails over the M1 rails (the fix
of run 007), the SLVT return after each repair and the frozen outline. The
DRC deck ran on the first layout with rails (008a) until 70 of its 177
windows were done, and then was stopped to free the machine for the whole
run 009. In the same 70 windows run 007 had 113 V1.S.3 markers and 008a had
none; the other rules kept their counts of run 007 within a few markers.

Routed repair
-------------

On 008a the routed repair after detailed routing, still aimed at 25 ps of
hold, kept every round for the first time. It took hold from +8.1 to +25.1
ps, added 10,000 hold buffers and lowered setup from +16.1 to +7.7 ps. In
runs 004 to 007 its rounds had been undone, so the 25 ps aim had never acted.
The flow's hold at FF has stood within 1 ps of the sign-off's since each
corner reads its own parasitics, so the aim went to 15 ps, with 10 ps of
setup kept (008b). Setup was still 7 ps short of run 007. Without the SLVT
return (008c) it was +18.6 ps, so the rails cost about 4 ps and the return
about 2.5 ps. Setup repair on the global routes then kept 15 ps in hand
(008d, commit 14f631a): the estimate on the global routes read +10.3 ps, and
the routed layout +39.0 ps.

All figures are the flow's own, at SS and FF on extracted wires after the
routed repair.

=====  ==========  ===========  ==========  ========  ========  ======  =======  ========
Run    grid        setup aim    hold aim    setup     hold      SLVT    logic    hold
       rails       on global    after       (ps)      (ps)      share   cells    buffers
                   routes (ps)  route (ps)
=====  ==========  ===========  ==========  ========  ========  ======  =======  ========
007    M1          0            25          +22.9     +8.3      24.63%  106,093  6,307
008a   M1 and M2   0            25          +7.7      +25.1     20.46%  116,242  16,284
008b   M1 and M2   0            15          +16.1     +15.0     21.97%  108,267  8,309
008c   M1 and M2   0, no SLVT   15          +18.6     +15.0     24.07%  108,279  8,321
                   return
008d   M1 and M2   15           15          +39.0     +15.0     21.98%  109,566  8,294
=====  ==========  ===========  ==========  ========  ========  ======  =======  ========

On 008d the sign-off's own timing, power and IR checks (``signoff run --only
slack,electrical,clocks,power,ir,parasitics,corners``) passed:

.. include:: 008-partial-signoff.txt
   :literal:

Against the sign-off of run 007 on the landed layout:

==========================  ============  ============
Figure (sign-off)           run 007       run 008d
==========================  ============  ============
setup, SS                   +20.9 ps      +48.0 ps
hold, FF                    +7.6 ps       +7.4 ps
static drop, worst rail     1.63%         1.61%
power                       257.8 mW      258.2 mW
SLVT share (cell report)    24.63%        21.98%
V1.S.3 markers              198           none in 70 windows (008a)
==========================  ============  ============

Hold at sign-off is 7.6 ps short of the flow's +15.0 ps. Its worst path runs
from the input port ``req_mode[8]`` into lane 2's request stage at FF, where
the sign-off's port delay follows the tree's arrival at a lane 3 register,
not the mean that the flow's constraints take. Hold stays positive in both
modes at every corner, but 0.2 ps below run 007.

SLVT by stage on 008d: 22.12% of 85,700 cells after the floorplan, 20.27%
placed, 21.19% after the clock tree, 21.98% routed. The return acted on the
global routes only (4,336 cells, 16 kept SLVT for their slack), since the
share after the clock tree was already under 22.5%.

The 8,294 hold buffers end at SRAM inputs (2,179 write data, 528 address,
66 chip enable, 66 write enable), at registers (3,726) and in logic before a
register (1,729); 58 chains start at an input port. The project's IR-drop
estimate on the placed layout went from 0.86% to 0.60% on VDD with the
rails.
