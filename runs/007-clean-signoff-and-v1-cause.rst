Run 007: the whole sign-off from a clean checkout, and the cause of V1.S.3
==========================================================================

Run 007 is ``make signoff`` on a clean checkout of commit c84b0b7 with an
empty build folder, as the target stood then (the flow, then ``signoff run
-j 4``). The checkout did not sit beside the locked limits, so the lock check
printed N/A in this run only. Synthesis to the final views took about 6
minutes (floorplan 2 s, place 32 s, clock tree 34 s, route 192 s, final 9 s,
views 23 s) and the sign-off 78 minutes, most of it DRC (3,957 s) and mutants
(4,054 s, run side by side). The flow's gate, floorplan check, scan shift
simulation and equivalence proof passed inside the flow::

  OPEN  drc          3 of 4 items passed, 3957 s
        fail rule/V1.S.3: 198 of 'Min. corner-to-corner spacing between two V1 instances—both
        without a 5 nm M2 end-cap : 30nm' at (181.18, 125.30) ... and 195 more; stock blocks have none
  PASS  mutants      2 of 2 items passed, 4054 s
  figures: ... die_area_um2=85516 ... power_mw=257.76 ... setup_slack_ns=0.020935 hold_slack_ns=0.007576
  SIGNOFF OPEN pyrrhotite_ec (not signed off): 27 passed; open: drc; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

The target then exited 0, because the command exits 0 on SIGNOFF OPEN and the
target ignored its status anyway. The other 27 checks passed, among them
slack (+20.9 ps setup at SS, +7.6 ps hold at FF), ir (1.63%), power
(258 mW), routing, lvs, coverage (99.8% lines, 97.7% branches) and mutants
(the same two survivors as in run 005). The die is 333.396 x 256.5 um
(85,516 um2); the earlier records quoted 333.5 x 256.8 um by mistake, which
was the outline of runs 002 and 003.

Where the markers are
---------------------

``flow/drc_markers.py`` lists each marker of the sign-off's DRC windows with
the V1 cuts and M2 shapes around it. All 237 markers of the 157 windows read
(198 once the windows' overlaps are counted once) pair two cuts, one of which
sits on a row boundary, where the supply rails run. A typical one (window
10)::

  marker (35.385, 165.2310) / (35.379, 165.2040) beside a rail
    V1 (35.361,165.186;35.379,165.204)     signal cut, first M2 track below the rail
    V1 (35.385,165.231;35.403,165.249)     grid cut on the rail, first of three
    M2 (35.28,165.186;35.384,165.204)      signal wire, ends 5 nm past its cut
    M2 (35.38,165.231;35.48,165.249)       grid M2, 2 nm past its outer cuts

The grid had M1 rails only, joined to the M5 straps by stacked vias, and the
stack's M2 ran 2 nm past its outer V1 cuts. The deck counts an M2 end-cap only
where M2 reaches more than 5 nm past a cut, so neither cut had one, and their
corners stood 27.7 nm apart (6 nm across, 27 nm up) against the 30 nm of
V1.S.3. The router saw only the technology LEF's 18 nm cut spacing and
placed the signal cut legally by its rules. Every marker sat at one of these
stacks, under the M5 straps every 2.7 um.

The suspects of the closure plan were ruled out by the same listing: no
marker lies away from a rail, so neither the repair after detailed routing
(its rounds were all undone in this run, so the routed wires are the detailed
router's), nor the cells' pin access, nor the abutment of cells after
legalization, nor the held port buffers are the cause. The kit's stock grid
lays M2 rails over the M1 rails, which covers every grid cut, and that is why
stock blocks have no V1.S.3 marker.

Fix
---

``flow/pdn.tcl`` now lays M2 followpins over the M1 rails and joins M1 to M2
and M2 to M5 (commit 33739dd). The rail takes the M2 track that the kit's
track plan keeps on each row boundary, which held 7.5 mm of the 139 mm of
signal M2 in run 007. The figures of the layout with the rails are in run
008.
