Pyrrhotite-EC integration notes
===============================

Pyrrhotite-EC is a hard block of the streaming SoC, built flat as
``pyrrhotite_ec`` in ASAP7 at 1.05 GHz. Its outline is an L whose northeast
notch holds the syntax engine, which drives the four lanes through the request
and result pins on the two notch edges. The codec DMA sits below the south
edge, where the frame-context port stands at the foot of the block's 256x256
SRAM pair, and the bitstream ports of the four lanes are on the west edge.
Every figure below names the run in the run table that produced it.

Deliverables
------------

``make handoff`` collects the views of release 1.2 in ``build/handoff/``.
Releases 1.0 and 1.1 build the same set from their own commits (469cbd5 with
``make handoff``, bd343fd with ``make eco-handoff`` into
``build/eco/handoff/``).

=====================  ======================================================
View                   Contents
=====================  ======================================================
GDS                    routed layout with the standard cells merged in. The
                       42 SRAMs are abstracts, so their cells are empty and
                       the parent merges the SRAM layouts
abstract LEF           outline, pins and supply straps. Every layer the block
                       occupies is blocked over its whole area
Liberty SS, TT, FF     timing model of the routed block per corner, from its
                       extracted wires, without input drivers; each setup
                       or hold table that lay below the block's own timing
                       at zero slew is raised to it
netlist                the routed netlist, without and with supply pins
SPEF                   the block's extracted parasitics
parent SDC             standalone constraints for the parent with the
                       clocks, port budgets and clock crossings
cell-list report       routed logic cells by flavour, SLVT share and removed
                       masters
=====================  ======================================================

Outline and pins
----------------

The outline is frozen: the bounding box is 333.396 x 256.5 um (85,516 um2)
and the L covers 71,831 um2. The die polygon runs from (0, 0) east to
(333.396, 0), north to (333.396, 153.9), west along the horizontal notch edge
to the inner corner at (200.016, 153.9), north along the vertical notch edge
to (200.016, 256.5) and west to (0, 256.5). The notch is 133.38 x 102.6 um,
and the block's rows stop 1.08 um inside every edge. The abstract LEF of the
hand-off carries the same polygon.

Every pin is 0.24 um long and 0.024 um wide, at a pitch of 0.48 um within its
group. The request and result pins of lanes 0 and 1 are M4 pins on the
vertical notch edge, lane 0 to the north, and those of lanes 2 and 3 are M5
pins on the horizontal notch edge, lane 2 to the west. Each lane's 34 pins
form one group with its results beside its requests. These pins end 80 nm
inside the notch edge, because the block's router keeps the wide-metal
spacing from the notch, so the syntax engine reaches them from above (M5 onto
the vertical edge, M6 onto the horizontal edge) or across the gap. The
bitstream ports are M4 pins on the west edge in lane order from the north.
The south edge carries M5 pins only. The ring, ``ring_clk``, ``ring_rst_n``
and scan ports sit west of the SRAM pair, and the context ports in front of
it with ``clk``, ``rst_n`` and ``scan_en`` in their middle. The groups lie about
here.

==============================  =====  =======================================
Group                           Layer  Position (um)
==============================  =====  =======================================
lane 0 requests and results     M4     x = 199.816, y = 221 to 237
lane 1 requests and results     M4     x = 199.816, y = 174 to 189
lane 2 requests and results     M5     y = 153.700, x = 227 to 243
lane 3 requests and results     M5     y = 153.700, x = 290 to 306
bitstream ports, lanes 0 to 3   M4     x = 0.120, y = 252 down to 4
ring, ring reset and scan       M5     y = 0.120, x = 62 to 76
context, clock, reset           M5     y = 0.120, x = 78 to 154, with
                                       ``clk``, ``rst_n``, ``scan_en`` at
                                       x = 115 to 117
==============================  =====  =======================================

The exact position of every pin, taken from the routed DEF, follows.

.. include:: integration_pins.rst

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are the M8
and M9 straps of its mesh. Inside, M1 and M2 rails run along every row
boundary and join the M5, M6 and M7 straps. The mesh is made of M8 (horizontal) and M9 (vertical)
straps, 2.0 um wide, at a pitch of 10 um per net. VDD straps are centred on
5 + 10k um and VSS straps on 10k um in die coordinates, so the nets alternate
every 5 um with 3 um between neighbouring straps.

The block expects one bump per rail every 40 um, each a 16 um pad over a strap
of its own net, fed at points 4 um apart along the 16 um of M9 under the pad.
No bump sits over the notch or within 10 um of the die and notch edges. The
plan has 46 VDD and 39 VSS bumps.

====  ==========================================  ===========================
Rail  Bump columns, x (um)                        Bump rows, y (um)
====  ==========================================  ===========================
VDD   15 to 295 in steps of 40, and 315 (the      15 to 215 in steps of 40
      east column of run 005). Rows above the
      inner corner stop at 175
VSS   30 to 310 in steps of 40. Rows above the    35 to 235 in steps of 40
      inner corner stop at 190
====  ==========================================  ===========================

With ideal sources at these feed points the static drop is 0.94% (6.6 mV)
on the worst rail (run 019), against the specification's limit of 2%
per rail. The drop rests on the SRAM power that the specification states
(2 mW per 256x64 and 6 mW per 256x256 macro while accessed), so it is an
estimate. The workload takes 157.8 mW, of which 125.5 mW is macro power,
which is about 225 mA at 0.7 V. Release 1.1 took 258.8 mW and dropped 1.61%.

The IR check computes its percentages of 0.7 V. In the chip the drop of the
parent's grid, from its bumps to the block's feed points, adds to the
block's own. If the chip holds each rail to 2% from the bump to the cell,
the block's grid takes 0.94% and the parent keeps 1.06%, which is 7.4 mV at
0.7 V. With a bump directly over each feed point the parent's share is only
its bump and via resistance.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Each lane runs on its own
gated copy of ``clk``, and the engine, the configuration and the reset
pipelines run on ``clk`` directly.

============  ==================  ===========================  ===============
Clock         Frequency           Insertion delay at SS         Skew at SS
============  ==================  ===========================  ===============
``clk``       1.05 GHz (952 ps)   284 to 333 ps at registers,  49 ps registers,
                                  335 to 369 ps at SRAMs       22 ps at port
                                                               registers
``ring_clk``  100 MHz             78 to 79 ps                  1 ps
============  ==================  ===========================  ===============

The domains meet only through two-flop synchronizers and a bus that is held
stable under a four-phase handshake. The block's constraints bound these
paths to one ``clk`` period and cut hold between the clocks, and the parent
must treat the clocks as asynchronous. The insertion delays are the late
arrivals at SS on the routed layout (run 011, ``flow/clock_report.py``);
the skew at port registers is the sign-off's figure of the same run.

Both resets are active low and synchronous, so each clock must run while its
reset is low. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles. At power-up ``ring_rst_n``
must be asserted no later than ``rst_n`` is released, because the ring's
request can start high from its power-up state and the core ignores it only
for 63 ``clk`` cycles after its own reset. After both resets the core runs on
its defaults (AV1, all lanes enabled) until software commits a configuration
with ``ring_update``.

A reset of one domain leaves the other running. ``rst_n`` alone clears the
lanes and the engine, loses any open tile, pending result and context stream,
empties the frame context and returns the core to its defaults. If software
has committed a configuration since the last ring reset, the ring applies it
again within 16 ``ring_clk`` cycles, and traffic that depends on it must wait
that long. ``ring_rst_n`` alone clears the ring's chain, its held update, its pending
flag and its committed-valid flag, while the core keeps the configuration it
applied last and the lanes keep coding. A ``ring_update`` given during a core
reset is applied after it. A transfer at the first two edges of a reset may
still be taken and is then lost. A lane's ready and valid outputs are low
from the third edge, and only the shared context ports can still transfer
there. The ports of the domain
follow their normal rules again from the second edge after the first one
that samples the reset high.

Scan
----

The block has full scan with ten chains stitched by location, and no chain
crosses a clock domain. The scan flops have only an inverted output and every
chain has an odd length, so every chain inverts. The shift simulation of the
routed netlist passed through all ten chains (run 011).

======================  ======================================  ============  ==========
Chain (scan bit)        Flops                                   Clock         Length
======================  ======================================  ============  ==========
2n and 2n+1 (0 to 7)    lane ``n``, in two halves by location   ``clk``       1,261 each
8                       engine and the rest of the core domain  ``clk``       2,197
9                       ring                                    ``ring_clk``  73
======================  ======================================  ============  ==========

To shift, the tester holds ``scan_en`` at 1 and runs both clocks at 100 MHz.
``scan_en`` is also the test enable of every lane clock gate, so the gates are
open. Chain 8 sets the load time (2,197 cycles, about 22 us). Only the
functional and the shift modes are timed, and the equivalence proof holds
``scan_en`` at 0.

Constraints for the parent
--------------------------

Each interface has the specification's outside share of its clock period, and
the block meets timing in the rest. The minimum delay on every port is 0.

============================================  ============  =======  ============  ===========
Ports                                         Clock         Outside  Outside (ps)  Inside (ps)
============================================  ============  =======  ============  ===========
``req_*``, ``rsp_*``                          ``clk``       35%      333           619
``bs_*``                                      ``clk``       45%      428           524
``ctx_*``                                     ``clk``       50%      476           476
``rst_n``, ``scan_en``, scan bits 0 to 8      ``clk``       50%      476           476
``ring_*`` ports other than ``ring_clk``      ``ring_clk``  40%      4,000         6,000
``scan_in[9]``, ``scan_out[9]``               ``ring_clk``  50%      5,000         5,000
every port in scan shift (10 ns)              both          40%      4,000         6,000
============================================  ============  =======  ============  ===========

The budgets count from the mean arrival of the clock at the block's
registers. The block therefore assumes that the parent's flops on these
interfaces are clocked together with its own registers, about one insertion
delay after the ``clk`` pin. The Liberty views are written with the block's
clock tree propagated, so a parent timed with them sees that delay. The block
was timed with a BUFx2_ASAP7_75t_R driving every input and 5 fF on every
output, with 30 ps of setup and 10 ps of hold uncertainty on both clocks and
5% on-chip variation. Every signal port has a buffer of its own next to its
pin.

The SRAM macros have a typical view only, and the constraints derate their
delays by 10% either way at every corner. Every timing figure of a path
through a macro is therefore an estimate. That holds for the sign-off slack of
run 011 (+48.0 ps setup, +7.4 ps hold over every mode and corner) and for
the Liberty views.
The power and the static drop above are estimates for the same reason.

Changes in release 1.3
----------------------

Release 1.3 has two layouts. The base is release 1.2's design with two
function faults mended and spare cells in its layout; ECO 2 is the base's
routed layout with R0 bit 6 given a meaning, made in metal and vias alone.
What the parent sees change from release 1.2:

* Unchanged at the edge. The ports and their budgets are release 1.2's.
  Both layouts' abstracts equal release 1.2's, built from commit 107d1e0, in
  size, L outline, all 1,002 pins, pin order and pin shapes (``make
  lef-compare``, run 029). The ECO keeps the base's ports, pins, pin order
  and outline, which its sign-off checks under [frozen].
* A ``ring_update`` is now committed as the chain stood at that edge. The
  chain may be shifted again from the next ring cycle, and an update given
  while ``rst_n`` is low is applied after the core's reset, whatever is
  shifted meanwhile. Software that waited 16 ring cycles after each update,
  as release 1.2 required, sees no change.
* Frames begin in the order of the first tile starts' ``req`` handshakes
  (``doc/interface.rst``, sections Requests and Ordering and shared
  resources). A syntax engine that sends the next frame's first tile starts
  before the current frame has begun now gets each frame on its own lanes;
  release 1.2 could merge the two frames.
* Spare cells. The core holds 85 groups of 16 spare cells (1,360 cells,
  named ``spare_<group>_<kind><n>``), every input tied low and every output
  open. They draw leakage only. They are in no scan chain and on no clock
  tree.
* The new bit (ECO 2 layout only). R0 bit 6 becomes "VP9 counts off"
  (``doc/interface.rst``, section VP9 counts off (ECO 2)). Software that
  writes it as 0, as release 1.2 requires, sees no change. With it set for
  a VP9 frame the block writes back no CDF row and accesses no count macro
  for VP9 bools, so the frame's power drops, and the frame context comes back
  with the probabilities that the header set.
* Timing model. The model as written put the setup of lane 0 and 1's
  bitstream inputs (``bs_in_valid``, ``bs_in_last``, ``bs_in_bytes``), whose
  paths run through the bit input's byte counter, up to 8.9 ps below the
  routed block's own timing at SS (6.7 ps at TT, 4.9 ps at FF; run 029).
  The views now raise every setup or hold table that lies below the block's
  own timing at the model's nominal point (zero slew at the ports) by the
  difference, and lower none: 22, 32 and 23 of 2,168 tables at SS, TT and
  FF, all of them setup arcs. The report of each corner lists them
  (``build/final/model_calibrate_<corner>.rpt``). Against OpenSTA the
  model's remaining differences beyond 5 ps are pessimistic hold arcs.
* ECO 2's scan chains. Its eight new flops join the chains of their own
  clock, so four ``clk`` chains grow by one flop, chain 8 by two and the
  ``ring_clk`` chain by two; a tester's pattern set must take the ECO
  layout's chain file (``build/eco/place/scan_chains.txt``).

Changes in release 1.2
----------------------

Release 1.2 carries release 1.1's function, with the 23-bit counts of ECO 1
in its RTL, and is re-implemented for power and clock quality
(``doc/release-1.2.rst``). What the parent sees change from release 1.1:

* Unchanged. Ports, pin positions, pin order, pin shapes and the L outline
  are release 1.1's: ``make lef-compare`` holds the new abstract to release
  1.1's (built from commit 6a93282, whose flow and ECO are those of bd343fd)
  and passes on all 1,002 pins, the size and the outline polygon (run 019).
  The frame-context rule of release 1.1 (bits 249:226 of VP9 rows 0 to 495)
  stands, and the bump plan and supply straps are the same.
* Power. The workload takes 157.8 mW against 258.8 mW, because each
  SRAM is clocked only when it is accessed and 43 register clock gates stop
  the clocks of wide registers between loads. The static drop falls to
  0.94% (6.6 mV, run 019) of the 2% limit, so the parent's share grows to 1.06%, 7.4 mV at 0.7 V.
* Hold. The worst hold is +6.7 ps at FF (``ctx_in_data[20]`` into ``u_engine.half_row[20]``, run 019), against +5.2 ps in
  release 1.1 (run 016). Hold inside a block can read 4 to 6 ps worse in flat
  timing at the parent than alone, so the parent must time the block flat
  with its netlist and SPEF before it trusts the Liberty views for hold.
* Clocks. Every SRAM is clocked through its own clock gate in its wrapper,
  and the macros are clocked 32 to 67 ps ahead of their registers at FF. The
  insertion delay of ``clk`` at the registers is about 90 ps longer than in
  release 1.1 (444.5 to 518.9 ps at SS, against 284 to 333 ps in release 1.0), because a buffer chain below the root makes
  room for the macro clocks ahead of it. The port budgets count from the
  registers' mean arrival as before, and the Liberty views carry the new
  latency. In flat timing the gated macro clocks need no clock definition of
  their own: each is ``clk`` through a clock gate, whose enable is timed as
  a clock-gating check.
* Timing model. The views differ from the routed block at 7, 4 and 3 arcs
  at SS, TT and FF by more than 5 ps, up to 18.2 ps, all pessimistic, for
  the cause that release 1.0's rows name. The router's own timing of the
  routed block agrees with the model within 4.6 ps. They stand as the open
  rows ``handoff_arcs_*``.

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with functional ECO 1, which makes the VP9
in-row counts 23 bits wide. It is not signed off: its sign-off reads
SIGNOFF OPEN on two of the ECO's own size goals (run 016,
``doc/release-1.1.rst``). What the parent sees change:

* Frame context. Bits 249:226 of VP9 rows 0 to 495 (field 14 bits 15:2 and
  field 15 bits 9:0) now hold the upper bits of the in-row counts. Software
  must write 0 there in every VP9 frame context and keep no data of its own
  in them. The merged context returns them as loaded. AV1 contexts and
  every other row are unchanged.
* Hold. The worst hold is +5.2 ps at FF, from ``ctx_in_data[39]`` into
  ``u_engine.half_row[39]``, against +7.4 ps in release 1.0 (run 016). Hold
  inside a block can read 4 to 6 ps worse in flat timing at the parent than
  alone, so this margin may not survive there. The parent must time the
  context interface flat with the ECO's netlist and SPEF, and add hold delay
  on its side of ``ctx_in_data`` where that shows a miss.
* Power. The workload takes 258.8 mW against 258.2 mW, 0.6 mW more,
  almost all switching power in the new count logic (specification,
  section Power by group). The static drop and the bump plan are unchanged.
* Timing model. The ECO's views differ from its routed block at the same
  seven arcs as release 1.0's, up to 9.1 ps and all pessimistic, for the
  same cause. They stand as open rows ``eco1_handoff_arcs_*``.
* Unchanged. Ports, pins, pin order, outline, the placement of every
  released cell but 53, the clock tree and the scan chains are those of
  release 1.0, as the sign-off's [frozen] check shows, and the pin map in
  this document matches the ECO's routed DEF.

Known limitations
-----------------

* Sign-off. Release 1.2 is signed off: ``make signoff`` gave SIGNOFF PASS
  on a clean checkout of commit 24a8177 (run 019, with ``--record``) and
  every project script passed but the IR estimate, which has been mended
  since. With the release bars, ``make signoff`` on a clean checkout of
  commit 107d1e0 gave SIGNOFF PASS as well (run 020).
* Hold. The block's worst hold is +6.7 ps at FF, from ``ctx_in_data[20]``
  into ``u_engine.half_row[20]`` (run 019). Hold inside a block can read a
  few picoseconds worse in flat timing at the parent than alone, so the
  parent should time the context interface flat with the block's netlist
  and SPEF before it trusts the Liberty view there.
* Timing model. The Liberty views agree with the routed block's own timing
  within 5 ps at all but 14 of the 396 arcs compared at 33 ports (7 at SS, 4
  at TT, 3 at FF), all of them pessimistic, up to 18.2 ps on the hold of
  ``rsp_ready[2]`` at SS. The router that writes the views shortens a
  multi-input gate's minimum delay where several of its inputs can switch
  together, and OpenSTA, which the sign-off uses, does not. Timed by the
  router, the routed block agrees with the views within 4.4 ps at SS, 4.6 ps
  at TT and 3.1 ps at FF (``make handoff`` on run 019's layout). A parent
  timed by OpenSTA with these views therefore sees hold at these ports a few
  picoseconds worse than flat timing would. The arcs stand as open items of
  the hand-off check.
* Macro clock lead. Four SRAMs lead their feeding registers by up to 130.9
  ps at SS, above the 112 ps that the specification's window allows for
  their read paths to need no hold buffer; the routed repair has covered
  those read paths, and the lead at FF is within the window for every macro.
* The SRAMs are abstracts with typical timing and stated power. The parent
  merges the SRAM layouts into the GDS, and the timing, power and drop need
  checking again with the SRAMs' own views.
* The SLVT share is 22.48% of the routed logic cells against a cap of 25%
  (run 019), which leaves about 2,700 cells of room for an ECO.
* VP9 probabilities that the frame context does not adapt (literals, token
  categories and tails, segmentation and key-frame tables) are coded through a
  ladder of constant fields. Software must write the ladder into rows 414 to
  477 of every VP9 context, and the syntax engine needs the constant tables,
  the frame's segmentation probabilities and the current pivot probability of
  each of the 528 coefficient contexts. No VP9 bool is left that the block
  cannot code.
* VP9 counts cannot saturate while a lane codes at most 1,048,575 pixels of a
  4:2:0 frame, which is 255 lines of a tile 4096 pixels wide (127 lines in
  4:4:4). Beyond that bound the merged probabilities of a heavily used
  context can differ from the standard's. Four lanes cover about 4.2 million
  pixels with certainty, so a 3840 x 2160 frame (8.3 million) is beyond the
  guarantee.
* No test patterns are delivered. The chains are checked by a zero-delay
  shift simulation, and pattern generation is left to the chip.
