Runs
====

Each row is one run of the flow at full size (LANES = 4). Up to run 003 slack is at the SS corner with the flow's constraints, ideal clocks and estimated wires. From run 004 it is the sign-off command's, over every mode and corner on its own extraction, unless marked "flow" (the flow's own extraction at SS and FF). Cells from run 004 on are the routed logic cells without fillers and taps; "deck" counts the DRC deck's markers in the sampled windows.

===  ====================  ============  ==========  =========  ==========  ========  ==========  ======================
Run  Stage reached         WNS (ps)      TNS (ns)    Hold (ps)  Overflow    DRC       Cells       L area (um2)
===  ====================  ============  ==========  =========  ==========  ========  ==========  ======================
001  global route          -188 placed,  -28.4,      +16 worst  0           not run   112,902     71,980
                           -350 routed   -50.2       (placed)
002  global route          -196 placed,  -41.0,      +22 worst  0           not run   113,929     71,907
                           -207 routed   -55.6       (placed)
003  global route          -28 placed,   -0.30,      +22 worst  0           not run   111,940     71,907
                           -149 routed   -2.38       (placed)
004  sign-off (routed)     +17.0         0           +8.1       0           0 router  105,622     71,831
                                                                            188 deck
005  sign-off (routed)     +20.3         0           +9.2       0           0 router  107,120     71,831
                                                                            171 deck
006  IR check (routed)     +23.0 flow    0           +8.3 flow  0           0 router  106,093     71,831
007  sign-off (routed)     +20.9         0           +7.6       0           0 router  106,093     71,831
                                                                            198 deck
008  sign-off timing,      +48.0         0           +7.4       0           0 router  109,566     71,831
     power, IR (routed)                                                     0 deck,
                                                                            008a, 70
                                                                            windows
009  sign-off (routed)     +48.0         0           +7.4       0           0 router  109,566     71,831
                                                                            0 deck
010  flow, scripts,        +39.0 flow    0           +15.0      0           0 router  109,566     71,831
     hand-off                                                   flow
011  release sign-off      +48.0         0           +7.4       0           0 router  109,566     71,831
     (routed), hand-off                                                     0 deck
012  release sign-off      +48.0         0           +7.4       0           0 router  109,566     71,831
     again (routed),                                                        0 deck
     hand-off
013  ECO 1 trial, sign-    +26.6         0           +11.8      1,534       0 router  112,228     71,831
     off (routed), not                                          (global)    0 deck
     equivalent
014  ECO 1 second try:     +14.5 flow    0           +15.0      1,534       0 router  112,239     71,831
     equiv, rtl, gatesim,                            flow       (global)
     power, IR pass
015  ECO 1 third try,      +20.5         0           +5.2       6           0 router  111,419     71,831
     sign-off (routed):                                         (global)    0 deck
     all but two ECO
     goals
016  clean sign-off of     +48.0,        0, 0        +7.4,      0, 6        0 router  109,566,    71,831
     1.0 (PASS) and ECO 1  +20.5                     +5.2       (global)    0 deck    111,419
     (OPEN), hand-off
017  hold sort of 1.1      +20.5         0           +5.2       6           0 router  111,419     71,831
     (routed, run 016's                                         (global)
     ECO layout)
018  1.2 closure steps     +22.3 flow    0           +8.1 flow  1           0 router  105,879     71,831
     a to m (routed),                                           (global)
     partial sign-off
019  clean sign-off of     +22.5         0           +6.7       1           0 router  105,879     71,831
     1.2 with --record                                          (global)    0 deck
     (PASS), hand-off
020  clean sign-off of     +22.5         0           +6.7       1           0 router  105,879     71,831
     1.2, release bars                                          (global)    0 deck
     (PASS)
021  sign-off of the       +31.9         0           +1.1       not kept    0 router  106,533     71,831
     spare layout (FAIL:                                                    0 deck
     hold goal, record)
022  ECO 2 trials a to f   +20.9 flow    0           +6.5 flow  none        0 router  the base's  71,831
     (gate, on the base                                         (held
     of run 021)                                                wires)
023  sign-off of ECO 2     +32.0         0           +1.8       none        0 router  the base's  71,831
     on run 021's base                                          (held       0 deck
     (FAIL: 4 checks)                                           wires)
024  base after the        +26.0         0           +7.6       not kept    not run   106,724     71,831
     routing changes
     (slack, electrical)
025  ECO 2 on run 024's    sign-off      0           +7.3       none        not run   the base's  71,831
     base (slack,          slack passed
     electrical, clocks,
     frozen)
026  mended base (slack,   +23.9         0           +9.8       not kept    0 router  105,718     71,831
     electrical), ECO 2
     trials a to f
027  clean sign-off of     +23.9         0           +9.8       not kept    0 router  105,718     71,831
     1.3 with --record                                                      0 deck
     (base FAIL: stale
     record rows), ECO 2
     stage (scan broken)
028  sign-off of ECO 2     sign-off      0           sign-off   none        not       the base's  71,831
     rebuilt (not ended),  slack passed              slack                  ended
     and the base again    (36 of 36)                passed
029  clean sign-off of     +23.9 base,   0           +9.8 base  not kept    0 router  105,718     71,831
     1.3, both levels      +25.0 ECO 2               +10.0 ECO              0 deck
     (PASS), calibrated
     views
===  ====================  ============  ==========  =========  ==========  ========  ==========  ======================

Records: ``001-first-placement.rst``, ``003-placed-setup-repair.rst``, ``004-first-route-and-signoff.rst``, ``005-routed-signoff.rst`` (runs 005 and 006), ``007-clean-signoff-and-v1-cause.rst``, ``008-m2-rails-and-margins.rst`` (with the route-stage trials 008a to 008d), ``009-first-signoff-pass.rst`` (runs 009 and 010), ``011-release.rst``, ``012-current-command.rst``, ``013-eco1-first-trial.rst``, ``014-eco1-second-attempt.rst``, ``015-eco1-third-attempt.rst`` (with the trials 015a to 015i), ``016-release-1.1-signoff.rst``, ``017-hold-sort-release-1.1.rst``, ``018-gated-clocks-and-hold.rst`` (with the steps 018a to 018m) ``019-release-1.2-record.rst`` (with run 020, the release run), ``021-spare-cells.rst``, ``022-eco2-attempts.rst`` (trials 022a to 022f), ``023-eco2-first-signoff.rst`` (with runs 024 and 025), ``026-mended-base-and-eco2.rst`` (trials 026a to 026f) ``027-release-1.3-signoff.rst`` (with run 028) and ``029-release-1.3-whole-signoff.rst``. ``signoff.csv`` holds the base's figures of run 027 and ECO 2's of run 029 for release 1.3; those of run 019 for release 1.2 are in its history (commit 107d1e0), and those of runs 009 and 015 for releases 1.0 and 1.1 are in its history (commit bd343fd). Run 002 is the flow as continuous integration runs it, on a clean checkout of commit 5076db5 (86,453 synthesized cells, static drop 1.04% on VDD and 0.82% on VSS, SLVT 14.7%, no removed master). It decided nothing new and has no record of its own. Runs 007, 009, 011, 012, 016, 019, 027 and 029 are ``make signoff`` on clean checkouts of commits c84b0b7, 8392591, 469cbd5, e923a76, 6a93282, 24a8177, c0f9d83 and b510a62; run 016 also built the ECO on release 1.0's routed block. Its ECO figures ([frozen] and goals): 3,603 cells added, 1,750 removed, 513 resized, 53 moved, 12,606 nets rerouted, ports, pins, outline, placement and clock tree otherwise unchanged. In run 016 both layouts' figures lie within 2% of ``signoff.csv`` (record passed), so the file was not renewed.
