Pyrrhotite-EC release 1.0
=========================

Release 1.0 is the routed, flat ``pyrrhotite_ec`` block with four lanes, as
``make signoff`` builds it from commit 469cbd5 (tag ``v1.0``). The RTL is the
one frozen at commit c557fe3, and the outline is frozen at 333.396 x 256.5 um
with the notch corner at (200.016, 153.9) um.

Verdict
-------

The block is signed off. In run 011, ``make signoff SIGNOFF_ARGS=--release``
on a clean checkout of the release commit gave ``SIGNOFF PASS pyrrhotite_ec:
29 passed`` under the release bars, with frozen, antenna (none in the kit),
rebuilt, levels and faults not applicable. Every project script of the
sign-off passed: the flow's gate, the floorplan check, the cell report, the
scan shift through all ten chains, the four-state reset simulation, the
random-start resets, the lane clock probe, the IR-drop estimate, the clock
and SLVT reports and the equivalence proof. ``make handoff`` on the same
build built and loaded every view; its timing-model comparison ended OPEN on
the three rows of ``signoff/pending`` named below.

Run 012 repeated the release checks under version 1.6d of the sign-off
command, on a clean checkout of commit e923a76, whose flow inputs are those
of the release commit. ``make signoff`` and ``signoff run --release`` on its
build both gave SIGNOFF PASS with 29 checks passed, the routed DEF was byte
for byte that of run 011, and ``make handoff`` gave the same result.

What the release contains
-------------------------

* The RTL, the Python reference model and the self-checking testbench, with
  the runs that the sign-off takes, the random-start reset runs and the
  probe bench of the gated lane clocks.
* The constraints for the functional, shift and flow modes, and the flow
  from synthesis to GDS, with M1 and M2 rails under the M5 to M9 grid.
* The hand-off views that ``make handoff`` builds (GDS, abstract LEF with the
  L outline, Liberty at SS, TT and FF, the routed netlist with and without
  supply pins, SPEF, a standalone parent SDC and the cell-list report), and
  the integration notes.
* The specification, the interface, the design review and the run records.

Main figures (run 011)
----------------------

================================  ==========================================
Figure                            Value
================================  ==========================================
symbols per 1000 cycles           1333 (four lanes)
uncontended decode latency        5 cycles (limit 7)
cells                             85,700 synthesized, 109,566 routed logic
setup, every mode and corner      +48.0 ps (SS)
hold, every mode and corner       +7.4 ps (FF)
static IR drop, worst rail        1.61% (11.3 mV), an estimate
power in the workload             258 mW, 218 mW of it in the SRAMs
SLVT share, removed masters       21.98%, none
DRC, LVS, router violations       clean, clean, 0
coverage                          99.8% lines, 98.1% branches
================================  ==========================================

Known limitations
-----------------

* Seven arcs of the timing model are up to 9.1 ps pessimistic against the
  routed block's own timing, and no arc is optimistic by more than 2.7 ps.
  The router that writes the model shortens minimum delays where a gate's
  inputs can switch together, and the sign-off's timer does not (run 012).
  They stand as open items of the hand-off check.
* Every timing, power and IR figure through an SRAM rests on the
  typical-only SRAM views and the specification's SRAM power, so it is an
  estimate, and the parent merges the SRAM layouts into the GDS.
* The worst hold path (+7.4 ps) runs from the request port ``req_mode[8]``,
  so the parent should time the request interface flat before it trusts the
  Liberty view there.
* VP9 counts cannot saturate up to 1,048,575 pixels of a lane in one frame;
  a larger tile can merge some probabilities differently from the standard.
* VP9 probabilities that the context does not adapt are coded through the
  ladder of constant fields that software writes into every VP9 context.
* No test patterns are delivered; the chains are checked by shift
  simulation only.
* Two mutants survive the sign-off's mutation check. The design review shows
  why neither can be seen at the ports and which test shows each.
