Run 004: first detailed route and the first whole sign-off
==========================================================

Commit 82647ea took the flow past global route for the first time: scan stitched after global placement, the clock tree with the SRAM clock pins hung on it afterwards, repair at SS and FF, detailed routing, fillers, final views and the GDS. The RTL is the frozen one but for ``ctx_out_last`` (commit c557fe3 came just before).

Getting there
-------------

The first detailed route left 274 violations, all on pins and macro edges:

::

  violation type: Lef58SpacingEndOfLine  srcs: net:rsp_symbol[5] obstruction:  on Layer M4
  violation type: Metal Spacing  srcs: inst:...gen_bank[1].gen_word[0]... inst:u_engine.gen_frame[1]...  on Layer M4

The router takes the notch for an obstruction, and the 136 request and result pins ended on it. Pulling them 48 nm in was not enough, because the notch counts as wide metal (72 nm spacing), so they now end 80 nm inside the notch edge. The frame pair and lane 2's bank strip stood 68 nm apart, because macro widths are no whole number of sites; strips now keep a 0.2 um gap. The route then closed with no violation.

The final stage first timed the layout with no parasitics at all, because the router's session reads extracted wires only through a SPEF. With ``read_spef`` per corner the hold figure moved from -52 ps (meaningless) to -8.6 ps at FF, on input ports. The router's own repair on extracted wires now runs after detailed routing (``tools/hooks``), with a 10 ps hold margin.

Sign-off
--------

``signoff run`` (all checks, ``-j 4``) on this layout failed these items::

  FAIL  crossings   unlisted/func: 17 crossings with no [[crossing]] entry: u_config.cfg_ack (clk) to u_ring.u_ack_sync.meta ...
  FAIL  electrical  port_buffers: 2 ports meet logic with no buffer or pad between: bs_in_last[3], bs_in_valid[3]
  FAIL  ir          drop/VDD: 2.4857 % (at most 2), 17.4 mV at gen_lane[3]...gen_word[2].u_cdf_sram.u_macro (323.72, 66.528)

An earlier partial run of timing, clocks and electrical on a layout without port buffers and with the SRAMs hung straight on leaf nets also failed::

  fail port_skew/func/SS/clk: 0.054611 ns (at most 0.0476) ... 8 of 2511 port registers over
  fail slew/func/TT: 122.63 ps (at most 60) ... 458 of 12358 pins over
  fail hold/func/FF: -0.009794 ns (at least 0), ctx_in_data[59] to u_engine.half_row[59] ...

Each SRAM now gets a clock buffer of its own off the parent of its nearest leaf, which took both clock items to a pass; every port gets a buffer, and the router's hold margin after detailed routing is 25 ps. The full run above had those fixes and passed slack, clocks, sdc, constrained, exceptions, equiv, rtl, gatesim, structure, size, placement, grid, macros, routing, lvs, parasitics, corners, power, bench and coverage.

The three remaining misses were fixed for run 005: buffer_ports had passed over 31 inputs and repair had merged two port buffers into logic, so every signal port now gets a held buffer; the ring's handshake and held bus are listed as crossings; and the bump plan adds a VDD column near the east edge, where the regular 40 um pitch stopped 29 um short of lane 3's SRAMs.

A trial RTL change
------------------

The plan was to move the slot rotate into S1 before routing. It was built on a branch from the run 003 netlist and measured with the same flow through global route:

=====================================  ================  ==================
Figure                                 Run 003 RTL       Rotate in S1
=====================================  ================  ==================
synthesized cells / registers          86,453 / 12,358   86,643 / 13,518
placed WNS / TNS at SS                 -27.7 ps / -0.30  -37.5 ps / -0.54
after global route, before repair      -149 ps / -2.38   -45 ps / -0.75
=====================================  ================  ==================

The -149 ps after global route in run 003 was not the S2 path, as its record says, but the tile-start load into ``write_row`` (``u_engine.bc_valid_q`` to lane 3 ``write_row[145]``); the S2 path was at -48 ps there. The trial needed 1,160 more registers, a registered count pair and load mask, and a new one-cycle stall for nested slots of one row, while the routed flow with repair after the clock tree and after global route met setup without it (+9.8 ps). It was not taken.

Not run here: the ECO flow, the hand-off timing views (Liberty per corner), ``make signoff`` from a clean checkout.
