Pyrrhotite-EC release 1.3
=========================

Release 1.3 is release 1.2's function and interface with two function
faults mended and spare cells in the layout (the base), and ECO 2, a
metal-only change of function made on the base's routed database: R0 bit
6, reserved until now, becomes "VP9 counts off" (interface specification,
section VP9 counts off (ECO 2)). Ports, pin positions, pin order, outline,
port budgets and limits are release 1.2's, so the parent takes either
layout's views without any change to its own files (section Changes in
release 1.3 of the integration notes). Releases 1.0, 1.1 and 1.2 rebuild
from their own commits, 469cbd5, bd343fd and 107d1e0.

Verdict
-------

Run 029 is ``make signoff ECO_SIGNOFF_ARGS=--record`` on a clean checkout
of commit b510a62 with an empty build folder, standing where the locked
files are found (``runs/029-release-1.3-whole-signoff.rst``). Its base
layout is byte for byte run 027's, whose figures ``runs/signoff.csv``
holds, and it gave ``SIGNOFF PASS pyrrhotite_ec: 29 passed`` with the
record check passing (19 of 19) and ``SIGNOFF PASS pyrrhotite_ec_eco2: 29
passed`` for ECO 2, whose figures it wrote to ``runs/signoff.csv``. Every
project script passed on both layouts, and the target ended ``make signoff:
PASS after 15548 s``. Release 1.3 is signed off at both levels.

The base was also judged under the release bars: ``signoff run
signoff/pyrrhotite_ec.toml --release`` on a copy of run 029's build at
commit 9627497 (same layout and configuration) gave ``SIGNOFF PASS
pyrrhotite_ec: 29 passed`` with record 19 of 19. ECO 2 was not run under
the release bars: its run with ``--record`` above is its sign-off.

``make handoff`` on run 029's layouts built and loaded every view of both;
the timing-model comparison ended OPEN on the rows named below, with no
optimistic arc, and ``make lef-compare`` held the base's abstract, and
``flow/lef_compare.py`` the ECO's, to release 1.2's (size, outline, 1,002
pins, pin order and pin shapes).

What changed
------------

* A ``ring_update`` during a core reset. The ring registers the chain at
  the ``ring_update`` edge into a held copy, which moves into the committed
  registers when no handshake runs, so the configuration committed last is
  the one applied after the reset, whatever is shifted meanwhile
  (specification, section Configuration ring; design review R13-6). Release
  1.2 copied the chain only when the handshake could start, after the core's
  reset and wait.
* Frame order. Each lane flags its first tile start one cycle after its
  ``req`` handshake, and the engine admits in LOADED only the oldest, lower
  lane first at one edge; its mask becomes the frame's lanes (specification,
  section Frame ordering; design review R13-7). Release 1.2 could merge the
  first tile starts of two frames into one frame.
* Spare cells. 85 groups of 16 (1,360 cells: scan flops, NAND2, NOR2,
  inverters, AO22, AOI21, OAI21, XOR2, buffers and a delay cell), every
  input tied, on a 30 um grid with groups in gaps and beside the lane
  control and configuration registers (specification, section Spare cells).
* ECO 2 (its layout only). The counts-off bit, made by reusing 8 spare
  flops and 77 spare gates, 173 nets routed, no cell added, removed, moved
  or resized (specification, section The metal-only ECO stage).
* Checks. ``flow/macro_lead.py`` and ``flow/handoff_check.py`` hold their
  open rows to what the rows state, and the four-state reset simulation
  judges the control outputs after both resets are released, through the
  core's wait and one ring handshake.
* Timing views. Each setup or hold table of the timing model that lies
  below the routed block's own timing at zero slew is raised to it (22, 32
  and 23 of 2,168 tables at SS, TT and FF, all setup arcs of bitstream
  inputs and ``ctx_out_ready``, up to 8.9 ps), since the model writer's
  values fell below it on paths through full adders (run 029).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Base (runs 027 and 029)
     - ECO 2 (run 029)
   * - sign-off verdict
     - SIGNOFF PASS, every locked limit
     - SIGNOFF PASS, 29 passed, record 19 of 19
     - SIGNOFF PASS, 29 passed
   * - worst setup, worst hold
     - at least +20 ps, at least +5 ps
     - +23.9 ps, +9.8 ps
     - +25.0 ps, +10.0 ps
   * - power in the workload at TT (estimate)
     - at most 180 mW; SRAM Liberty at most 50, standard cells at most 36
     - 155.7 mW; 32.4 and 31.4 mW
     - 155.8 mW; 32.4 and 31.4 mW
   * - hold buffers
     - at most 4,000, under 300 at macro inputs
     - 2,091, none at macro inputs
     - the base's
   * - SLVT share, removed masters
     - at most 25%, 0
     - 22.59% of logic cells (22.44% with spares), 0
     - the base's cells
   * - static IR drop (estimate)
     - at most 2% per rail
     - 0.93% on VDD, 1.00% on VSS
     - 1.00% on the worse rail
   * - cells added, removed, moved, resized by the ECO; nets rerouted
     - 0; at most 500
     -
     - 0 of each; 186 in the sign-off's count (173 routed by the ECO stage)
   * - throughput, decode latency
     - 1333 per 1000 cycles, 5 cycles
     - 1333, 5
     - 1333, 5
   * - coverage, mutants
     - the sign-off's bars, each survivor explained
     - 99.8%, 97.6%; 29 of 30, 19 of 20 (release 1.0's two survivors)
     - 99.8%, 97.6%; 29 of 30, 19 of 20; 7 of 7 hand-made mutants of
       the new logic caught (``make eco-mutants``)
   * - SRAM clock lead
     - within [27, 112] ps at SS and FF
     - 5 macros above 112 ps at SS (up to 121.7 ps), one at 26.9 ps at FF
       (open)
     - the base's
   * - ports, pins, outline
     - as release 1.2
     - equal to release 1.2's abstract (``make lef-compare``, run 029)
     - equal to release 1.2's abstract (run 029)

Open items
----------

* ``macro_lead``: five SRAMs lead their feeding registers by more than the
  window's 112 ps at SS (up to 121.7 ps) and one by 26.9 ps at FF, under
  the window's 27 ps, whose inputs still hold by +45.3 ps without a buffer.
* ``handoff_arcs_*`` and ``eco2_handoff_arcs_*``: 8, 4 and 3 timing-model
  arcs are more than 5 ps pessimistic against the routed block in the
  sign-off's timer, up to 11.9 ps, because the router that writes the model
  shortens a multi-input gate's minimum delay where its inputs can switch
  together; the router's own timing equals the model there.
* The cause inside the model writer of the optimistic setup values that the
  views now raise was not found (``tools/README.rst``).

Not done: no flat timing of the block inside a parent was run, and the
SRAMs' own timing and power views, which would replace the typical-only
views and stated power, are not on this machine.
