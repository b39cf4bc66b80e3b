Run 022: ECO 2 on the spare layout, four trials to a met layout
================================================================

ECO 2 makes R0 bit 6 "VP9 counts off" with metal alone on the base's routed
database (run 021's layout; trial 022a ran on the first spare layout, with
79 groups and the spare flops' clock pins not yet tied). Each trial ran the stage by hand in a scratch
folder on the development build, 8 threads: the patch over the routed netlist
(``flow/eco_patch.py``), the spare assignment (``flow/eco_assign.py``), the
edits (``flow/eco.tcl``), routing of the touched nets with every other net's
wires held (``flow/eco_route.tcl``, ``flow/eco_splice.py``) and the extracted
timing at SS and FF (``flow/eco_finish.tcl``). Setup and hold are the
router's, on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 14 32

   * - Trial
     - Change
     - Spares, nets
     - Setup, hold (ps)
     - What it showed
   * - 022a
     - the first RTL patch: gates at the head decode of each lane (S0) and
       on the engine's frame copy of bits 5:2
     - 42, 112 routed and 16 moved
     - -268.2, +4.3
     - the gates sat on the frame-begin path into ``frame_mode`` (-268 ps,
       an AO22 55 um away) and on the request ports' paths into S0 (-72 ps);
       the engine's bit reached lane 3 over 170 um from one weak flop (-216
       ps, 1,022 ps slew)
   * - 022b
     - RTL patch moved off those paths: the applied mode byte masks bits 5:2
       at the core's capture, the engine's bit follows the applied byte until
       the frame begins, the lanes clear the updates from S0 to S1; spare
       buffers on new nets with loads beyond 40 um
     - 62, 143 and 22
     - -216.3, +4.5
     - lane 0's ``counts_off`` took its load condition from a net 20 levels
       behind ``req_mode`` that the patch search had found equal to a pair of
       its inputs
   * - 022c
     - a new register's logic from nets within three levels of registers;
       an endpoint patched at the shallowest net that costs no more cells
     - 66, 149 and 31
     - -136.2, +4.5
     - every lane path met; ``cfg_mode[4]`` and ``[5]`` failed, because each
       group has one AO22 and the patch used 23 of them as ANDs, the nearest
       free ones 30 um and more from the configuration registers
   * - 022d
     - an AO22 used as an AND or as A & (B | C) is split into a NAND2 or
       OAI21 and an inverter of one group nearer by, where that is shorter
     - 66, 150 and 26
     - +20.9, +4.0
     - met: the worst path is the base's own; the gate (final views) read
       +20.6 ps and +7.5 ps, ``make eco-gate`` passed, equivalence with the
       patched RTL proved in 30 s

Every trial added, removed, moved and resized no cell (the stage's own count
and, in 022d, the spare report with ``--eco``: every reused spare off its tie
and every unused one on it). The worst hold of the router's extraction, on
the ``req_addr`` inputs of lane 1's request queue, moved from +8.2 ps on the
base to +4.0 ps after the ECO. The port budgets count from the register
nearest the mean clock arrival, and the seven new flops on five clock leaves
move that register. The sign-off judges hold on its own extraction; the
ECO's sign-off run is the figure that counts.

The first equivalence proof of 022d's layout was still searching after 480 s
of its 900 s budget, because the reused flops keep their spare names while
the proof matches registers by name. The ECO stage now writes the pairs of
spare and register (``equiv_map.txt``), and the proof renames the copy's
instances before it starts; it then took 30 s.

``make eco-mutants`` on the patch of 022d caught seven of eight hand-made
mutants. The eighth left ``in_row`` uncleared: with the update bit cleared
the merged row is neither written back nor forwarded, so that bit changes no
output. The RTL patch no longer clears it, which saves a gate in each lane.

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 14 32

   * - Trial
     - Change
     - Spares, nets
     - Setup, hold (ps)
     - What it showed
   * - 022e
     - the RTL patch without the ``in_row`` gate (``make eco-gate``)
     - (not kept), 134 and 25
     - +3.2, +6.7 (gate)
     - the patch read a reset net, driven by an ``INVx1``, at a spare far
       from the net's own pins; the wire slowed the base's path through that
       inverter into ``u_engine.frame_vp9`` by 160 ps
   * - 022f
     - a base net that a new gate reads farther than 15 um from its own pins
       is tapped by a spare buffer beside its nearest pin (17 taps)
     - 79, 157 and 29
     - +20.1, +6.5 (gate)
     - met; ``make eco-gate`` passed on run 021's base (run 023 is its
       sign-off) and, after the routing change of run 021's record, on the
       new base with +20.9 ps and +6.5 ps and the same spare names

Project scripts on 022d's layout (in its own build folder, as ``make
signoff`` runs them): gate, floorplan check, cell report, scan shift
simulation (ten chains, 1,262, 2,199 and 74 flops in the chains that gained
one), four-state reset, random-start resets, lane clocks, IR estimate, clock
report, equivalence, hold sort, macro lead, macro clocks on the netlist and
the spare report all passed (792 s).
