Design review
=============

Before design work started, the block's plan was read against the
requirements by reviewers who had no part in writing it. They worked concrete
cases through it from three sides (ordinary operation, limits and mode
changes, and budgets), recomputed its budgets and reported only faults they
could show with a failing case. A second reading of the revised plan against
the requirements added the SR cases. Nothing was run for either reading. Each
fix below is now part of the specification, and the last column names the
testbench run (``+test=``) or flow run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP-1
     - With one CDF per row a lane holds 512 CDFs, but an AV1 frame context
       has about 1,470, and coeff_base with coeff_br alone need 588.
     - high
     - CDFs packed in aligned slots of 2, 4, 8 or 16 fields, addressed by row
       and first field (13 bits), with a slot rotate before the multipliers
       and a merge before the write-back. The context fits in 434 rows.
     - ``av1_slots``: every alphabet size in every slot position, two CDFs of
       one row back to back
   * - OP-2
     - A symbol on row 40 issued in cycle 1 writes back in cycle 6. A symbol
       on the same row issued in cycle 5 reads the old row, and one issued in
       cycle 6 meets the write-back on the single port.
     - high
     - A second forwarding source (the write-back register), and a one-cycle
       wait for an issue that meets its bank's write-back. Uncontended
       latency stays within 6.
     - ``latency``: same-row and same-bank symbols at gaps of 3 to 6 cycles,
       and the decode latency figure. ``bool_timing``: AV1 bools 3 to 6
       cycles behind symbols of their own and of the other bank
   * - OP-3
     - When a decode tile is followed at once by the next one, the input
       buffer prefetches the next tile's words and the tile-end flush drops
       them, so every later tile decodes from the wrong bit.
     - high
     - ``bs_in_last`` and ``bs_in_bytes``, tiles starting on a word boundary,
       and no word taken past a last word before the next tile start.
     - ``tiles``: back-to-back decode tiles of odd byte lengths with gaps in
       ``bs_in_valid``
   * - OP-4
     - The count macro gives about 5 bits to each of VP9's roughly 3,100
       counts, while a 1080p tile drives common contexts into the thousands,
       so the merged probabilities come out wrong.
     - high
     - Coefficient counts of 20 bits in their own rows on the write-back
       path, mode counts of 32 bits in the count macro. The specification
       derives the largest tile that cannot saturate a count.
     - ``vp9_merge``: a count-macro probability counted past 2^16
   * - OP-5
     - Nine address bits reach 512 above-row fields, but a tile 4096 pixels
       wide needs 2,048.
     - medium
     - 2,048 five-bit fields addressed by ``req_addr[10:0]``, with write
       data from ``req_symbol``.
     - ``above``: fields 0, 1023 and 2047 written and read back
   * - LM-1
     - Without an end mark the lane either waits forever for word 513 of a
       4,096-byte tile, because the last renormalizations want padding bits,
       or pads zeros during a short gap in the input.
     - high
     - As OP-3, and zeros are read only after the last valid byte.
     - ``tiles``, and ``stalls`` with ``bs_in`` starved for 50 cycles in
       mid-tile and near the end
   * - LM-2
     - The first VP9 frame after reset merges whatever the count memory
       holds, and later frames merge running totals.
     - high
     - Counts cleared by a lane's first tile start of each frame, widths as
       OP-4.
     - ``vp9_tiles``: consecutive VP9 frames on the same lanes
   * - LM-3
     - A 320x240 frame is one tile, so three lanes never end a tile and the
       merge never runs. Eight tiles on four lanes merge after four tiles or
       never.
     - high
     - First-tile and last-tile-of-frame flags on the tile requests. The
       engine merges once every lane of the frame has ended a tile flagged
       last.
     - ``vp9_tiles``: one tile on each of four lanes, and eight tiles on four
       lanes
   * - LM-4
     - After a core reset alone nothing restarts the ring handshake, a second
       ``ring_update`` during a handshake is lost or mixed with the first,
       and a ring reset clears the committed registers while the core still
       sees the request.
     - high
     - A pending flag for ``ring_update`` with the chain held as it stood at
       the update (R13-6), the request raised a cycle after
       the copy, committed registers outside the ring reset, the whole bus
       captured under the synchronized request, and a config-wanted level
       from the core.
     - ``reset_core``, ``reset_ring`` (a ring reset in every cycle of a
       handshake, two updates in quick succession) and ``reset_both``.
       ``reset_handshake``: a ring reset in every ring cycle and a core reset
       in every core cycle of a transfer. ``reset_ports``: each reset alone
       while every port transfers. ``reset_min``: both resets at their
       minimum lengths
   * - LM-5
     - A lane disabled after coding the context-update tile stops its clock
       while the engine streams its rows or while ``bs_out`` still holds its
       last word, and a gated lane's ``req_ready`` freezes high and swallows
       a request.
     - high
     - The gate's enable is the lane enable, the core reset, the lane busy or
       engine work with the lane. A disable waits for the lane to be idle,
       and a disabled lane holds ``req_ready`` and ``bs_in_ready`` low.
     - ``disable``: a lane disabled during its final-CDF stream and during
       traffic, then enabled again. ``clock_gate``: every lane disabled with
       results and a last word held at its port, and reset while stopped. The
       gated clocks themselves are checked by the probe bench
       (``make lane-clocks``)
   * - BU-1
     - Lane 0, lane 1 and the engine stacked as 84 um macro blocks across the
       west part leave about 2 um at the top, only M6 crosses them, the
       bitstream nets need about 94% of it, and eight of each lane's ten
       macros face closed channels.
     - high
     - Bank strips whose pin edges face open bands, no macro wall between a
       port edge and its logic, corridors counted per layer, and the 256x256
       pair moved to the south edge between lanes 1 and 2.
     - first placement and global route: congestion map and per-layer
       overflow; detailed routing with no violation (runs 004 and 005)
   * - BU-2
     - Three 84 um stacks in one column need 252 um of a 254 um height with
       no halo, and H falls below that if the cells come in under about
       9,300 um2. Rotating the macros gains nothing.
     - high
     - H is checked against every stack and channel as well as the area, and
       no macro is rotated. Strips are two or three macros tall, and two
       three-tall strips never share a column.
     - the floorplan script's stack-height check, seen to fail on a
       too-small outline
   * - BU-3
     - Scaling the kit's measured 1.3% drop at 1.6 W/mm2 (bumps 50 um apart,
       16 um straps) to about 2.5 W/mm2 gives about 2.0% before any hot spot,
       and the macros alone are 1.3 W/mm2.
     - medium
     - Bumps at most 45 um apart per rail, each over a strap at least 16 um
       long, and the drop checked on the first placed layout.
     - IR-drop analysis on the first placed layout, then the sign-off IR
       check on the routed layout. Run 004 found 2.49% on VDD at the east
       edge, where the regular bump pitch stopped 29 um short, and the bump
       plan now adds a VDD column there (run 005)
   * - BU-4
     - A 12 um west strip and 5.5 um channels beside macros are rows that get
       no taps, while every cell needs a tap within 30 um.
     - medium
     - Strips and cell channels at least 16 um wide, or taps placed by
       script in narrower rows.
     - ``signoff run --early`` on the placed layout
   * - BU-5
     - The LVT scan flop's clock to output and setup at SS take about 122 ps
       (RVT 160 ps), and OCV on data and clock about 55 ps, so a stage has
       about 745 ps of logic, not 780.
     - medium
     - LVT flops and clock gates, and stages sized to 745 ps.
     - first placement: timing at SS with scan flops, clock gates, OCV and
       uncertainty
   * - SR-1
     - In a two-lane VP9 frame, lane 0 codes a short tile and ends it as its
       last before lane 1's tile start arrives. Every started lane has ended,
       so the engine merges lane 0's counts alone and replaces the context.
       Lane 1 then loads merged probabilities, and its counts are missing
       from the result.
     - high
     - The frame's lane mask travels in the first tile start. The merge waits
       for every lane of the mask, and the next frame's tile starts are held
       until it is done.
     - ``vp9_tiles``: a two-lane frame in which lane 1 can start after lane 0
       has ended
   * - SR-2
     - VP9 adapts from the probabilities saved before the header's updates,
       but the plan keeps only the updated ones. With a saved 128, a header
       update to 200 and 12 zeros and 12 ones, VP9 gives 128 and the plan
       169.
     - high
     - Each VP9 field holds the saved probability in bits 15:8 and the
       current one in bits 7:0. The merge starts from the saved value, and a
       disabled class keeps the current one.
     - ``vp9_merge``: contexts with header updates, including this example
   * - SR-3
     - While the first four tiles of an eight-tile AV1 frame code, the DMA
       offers the next frame's context and nothing holds ``ctx_in_ready``
       low, so tiles 4 to 7 load the wrong CDFs. A tile start before beat
       1024 loads a mixture of two contexts.
     - high
     - ``ctx_in_ready`` is high only while the context is empty, and tile
       starts are held until a context is completely loaded.
     - ``tiles`` and ``vp9_tiles``, whose contexts are offered back to back
       from the start, and ``stalls``
   * - SR-4
     - The context that the DMA returns for the next AV1 frame still holds
       the counts of the context-update tile. A binary CDF at count 32 then
       adapts at rate 6 instead of 4, so an entry of 16384 moves by 256
       instead of 1024, and decoding diverges.
     - high
     - Count fields carry a marker in bit 15, and the lane zeroes the count
       of every marked field while it writes an AV1 tile-start load.
     - ``tiles``: a second frame loaded from the first frame's
       context-update stream
   * - SR-5
     - VP9 counts decisions that it does not code, such as a partition
       inferred at the frame's bottom edge (a 1 at the tree's first node) or
       the high-precision bit of a motion vector without high precision. The
       lane never sees them, so the merged probabilities are wrong.
     - high
     - A count-only form of the bool request (``req_size[0]`` = 1), which the
       syntax engine sends for every counted but uncoded decision.
     - ``vp9_merge`` and ``vp9_tiles``, which mix count-only requests into
       their tiles
   * - SR-6
     - At power-up the committed registers hold random values. When both
       resets end, the core asks for a configuration and the ring answers
       with those registers, so lanes may take traffic in a random codec mode
       with random enables.
     - high
     - A committed-valid flag, cleared by the ring reset and set at every
       copy. The ring answers config-wanted only while it is set, and the
       core ignores the ring's request for 63 cycles after its reset.
     - ``reset_both``: resets from a random start state with no ring
       configuration, where the core must keep its defaults. ``reset_min``:
       both resets at their minimum lengths from a random start of every
       register (``make reset-random`` repeats it from eight seeds)

Functional ECO 1: 23-bit VP9 counts
-----------------------------------

The plan of the first change after release 1.0 (in-row VP9 counts of 23
bits, the upper three bits in row bits 249:226, no new register) was read
against the requirements and the specification by a reviewer who had no part
in it, before the patch was written. Nothing was run for the reading. The
rows below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The planned largest-frame table counted visible pixels, but VP9 codes
       every position of a transform block that starts inside the frame. In
       a 3840x1092 4:4:4 frame the chroma planes are coded over 1,120 rows,
       and node 1 of one 32x32 chroma context can take 8,475,600 increments,
       above 2^23 - 1. With 82,729 zeros and 8,392,871 ones the merged value
       comes out 4 instead of 3.
     - medium
     - The table counts coded positions, each plane's height rounded up to
       32, and at most 1,009 of every 1,024 positions of a 32x32 block on
       one probability (specification, section Largest tile).
     - the table itself; no run
   * - EC-2
     - Counts are seen only through the merged probability. 1,048,580
       zeros on one coefficient probability merge to 184 with exact and with
       20-bit saturating counts alike, so a test of one value cannot tell
       1.1 from 1.0, and one context exercises one of the eight counters.
     - medium
     - The tests mix both values on one probability and give the lanes
       different probabilities, with counts chosen so that 20-bit counts, a
       lost carry and a wrap each give another merged value.
     - ``count_carry`` (``make count-carry``) and ``count_limit`` (``make
       count-limit``); both fail on the released RTL
   * - EC-3
     - The specification gives the three-cycle issue spacing only for
       symbols. By its words a count-only bool on row 41 could issue one
       cycle after a bool on row 40 and reload the row register during the
       first bool's S3, so the S4 carry would read the wrong row.
     - low
     - The specification states the spacing for every request of the
       symbol class, and that only an op in S1 or an engine read after a
       drained tile end loads the row register. The RTL already works so.
     - ``stalls``, ``latency`` (gaps of 3 to 6 cycles)

Release 1.2: gated SRAM clocks and register gates
-------------------------------------------------

The plan for release 1.2 (SRAM clock gates, a macro clock ahead of its
registers, register clock gates, ECO 1's counts in the source) was read by one
reviewer with the requirements and the design it lands in. The findings, and
one found while writing the plan:

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - A gate enabled by "S4 valid or core reset" passes no edge during tile
       2's tile-start load, which sets the range to 32768 and fills the code
       window, so tile 2's first AV1 decode symbol uses tile 1's final range
       and window. A write-back data register that the broadcast rows pass
       through has the same hazard.
     - medium
     - Every gate's enable is its register's whole load condition, every
       writer and the core reset, listed per register in the specification
       (section Register clock gates).
     - ``tiles``: lane 0's tile 1 ends with range 0x9AA0, and tile 2's
       tile-start load follows 1,971 write-backs and sets 0x8000 before the
       first decode. It passes on RTL and on both netlists in the sign-off's
       gate-level runs, and fails with the range gate enabled by S4 valid or
       reset alone ("BENCH FAIL lane 0 rsp 0: got 0f, expected 08"). The
       probe bench fails the same copy ("gate gave 0 clock pulses where its
       writers asked for 1").
   * - R12-2
     - The plan's pipeline made a macro's enable issue logic with up to
       150 um of wire into a gate clocked ahead of the macro.
     - medium
     - As built, every macro's chip enable, write enable and address are
       registers beside it, loaded in the cycle before the access, so the
       gate's enable is a register output. The plan says so.
     - ``make macro-lead``: the setup and hold slack at the enable of all 42
       SRAM gates, routed, at SS and FF (runs 018 and 019)
   * - R12-3
     - The macros' typical-only view asks 50 ps of hold on every input, so
       with the macro clock balanced to its registers most of the 2,839
       macro-input buffers stay, and the other 5,455 would have to fall by 65
       to 80%.
     - medium
     - The macro clocks lead the registers that feed them by a window that
       the specification derives (section Clock tree), and the hold buffers
       were sorted by mode, corner and path kind before any hold change. The
       scan class stood for the routed repair's 15 ps aim alone, and the aim
       now follows the +5 ps target.
     - run 017 (the sort of release 1.1's 8,386 buffers), ``make
       macro-lead`` and ``make hold-sort`` on the routed layout (runs 018
       and 019)
   * - R12-4
     - The SLVT share rises by itself from 22.4% towards 24.3% as hold
       buffers and enable multiplexers leave.
     - low
     - The share is counted at every stage, and register-to-macro paths are
       fixed by the clock plan rather than by SLVT.
     - the SLVT share per stage in the clock and stage report, and the
       sign-off's SLVT figure (run 019)
   * - R12-5
     - 92 mW of stated access, 63 mW of macro Liberty power and 36 mW of
       standard cells make 191 mW against a 190 mW total.
     - low
     - Macro Liberty power at most 50 mW and the total at most 180 mW, as
       goals of the sign-off configuration.
     - the sign-off's power figures and goals, and ``flow/power_split.py``
       (run 019)
   * - R12-6
     - With gated macro clocks, the model's backdoor, which wrote only at the
       model's own clock edges, would lose the bench's preload into idle
       macros, and the model's fixed read pattern after an edge without an
       access could no longer appear.
     - medium
     - The model merges a backdoor write without a clock edge, and the
       specification says that read data holds the last word read between
       accesses (section SRAM clock gates).
     - ``vp9_merge,count_near`` on RTL and on both netlists in the
       sign-off's gate-level runs. With the gates and the old model it fails
       ("BENCH FAIL ctx_out 620").

A gate whose enable is forced on changes no output of the block, so the
sign-off's benches cannot catch such a mutant. The probe bench can: it
checks every SRAM gate against its macro's ``ce_in`` (``make lane-clocks``,
and ``make macro-clocks-netlist`` on a netlist) and every register gate
against its writers' own conditions, and fails a copy with an SRAM gate's or
the row gate's enable tied on ("1 macro clock edges with ce_in low", "gate
gave 1 clock pulses where its writers asked for 0"). A survivor of that kind
in the sign-off's draw is explained by this paragraph.

Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

The plan for release 1.3 (spare cells in the base layout, and ECO 2, R0 bit
6 "VP9 counts off", made on the base's routed database with metal alone) was
read by one reviewer with the requirements, the plan, and the specification
and interface of the built design.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - A coefficient field loaded as saved 128, current 200, in a frame with
       bits 6 and 2 set: no lane counts, the merge gets zero counts and
       factor 0 and writes 128 from the saved value, so the header's 200 is
       lost.
     - high
     - With bit 6 set the applied mode byte enables no class, so the merge
       adapts nothing and writes every field as ``{cur, cur}``
       (specification, section VP9 counts off (ECO 2)).
     - ``counts_off`` in the patched bench: the field merges to 0xC8C8 with
       bits 2 and 6 set and to 0x8080 with bit 2 alone, checked against the
       patched model. It fails with the mask left out (mutant
       ``merge_unmasked``, ``make eco-mutants``).
   * - R13-2
     - A lane that copies the engine's bit at its tile start can take it
       while the engine still merges the previous frame (case A), and one
       that copies the applied byte can take the next frame's value (case
       B). Either way a lane counts nothing in a frame whose merge needs its
       counts.
     - high
     - Each lane takes the engine's frame copy in every cycle of the load
       pass of its first tile of the frame, and keeps it for its later
       tiles.
     - ``counts_off`` (cases A and B both ways, lanes starting at different
       times, a lane disabled across a counts-off frame, a ring reset alone)
       and ``counts_off_reset`` (a core reset alone). The mutants
       ``taken_at_tile_start``, ``lane_takes_ring_bit`` and
       ``engine_bit_unheld`` fail them.
   * - R13-3
     - The ring's committed bit and the core's copy sit where the ring and
       configuration logic meet, so the nearest chain can be of the other
       clock, which crosses ``clk`` and ``ring_clk`` in shift.
     - medium
     - The ECO stitches each new flop into the chain of the register whose
       clock leaf it shares, right after it, so a ``ring_clk`` flop joins
       the ``ring_clk`` chain.
     - The scan shift simulation of the ECO netlist through every chain, and
       the sign-off's shift-mode timing of the ECO layout.
   * - R13-4
     - Reused flops keep their spare names, so the crossing entry for the
       committed bits misses the new ring-to-core bit, and an allowance by
       spare pattern would also hide a reused gate left with one input on its
       tie.
     - medium
     - The ECO script writes the part of the configuration that names
       reused spares (``signoff/pyrrhotite_ec_eco2.spares.toml``, a
       qualified crossing entry for the new bit), and ``make eco-gate``
       fails while the committed part differs. The sign-off's structure
       check passes the base with every spare tied and no allowance, since
       a tied spare drives nothing, so the ECO lists none either. A reused
       spare with an input left on its tie is caught by the spare report
       (``--eco``), which fails a spare with some inputs tied and some not.
     - ``make eco-gate``, the ECO's sign-off (crossings, structure, equiv),
       and the spare report's test with a half-tied spare.
   * - R13-5
     - At a 35 um pitch the middle of a grid square is 24.75 um from the
       nearest points, and a group's single AO22, AOI21, OAI21 and XOR2 sit a
       few um off the point, so the 25 um reach fails in open rows.
     - low
     - The pitch is set from the reach to the nearest cell of each kind: 30
       um, with groups added in the gaps that macros leave and beside the
       control registers (specification, section Spare cells).
     - ``make spare-check`` on the routed DEF in CI, which fails on a
       layout with a group removed (its test).

Two faults of release 1.2's function were found by testing after that
reading and are mended in the base of release 1.3. A reviewer who had no
part in the mend then worked both rules through the RTL cycle by cycle and
in directed simulation, and found the documents' order of events for an
update during a core reset wrong in one case, which is corrected.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-6
     - A configuration committed while ``rst_n`` is low waits out the reset
       and is then copied from the chain as it stands, so a following
       configuration shifted in meanwhile (all but its mode byte) gives every
       lane disabled and its enable byte as the mode byte.
     - high
     - The ring registers the chain at the ``ring_update`` edge into a held
       copy and commits that copy when no handshake runs (specification,
       section Configuration ring).
     - ``reset_core_update``, joined to the run
       ``reset_ring,reset_handshake``; it fails on release 1.2's RTL.
   * - R13-7
     - Lanes 2 and 3 take frame 0's first tile starts (mask 1100) and lanes 0
       and 1 frame 1's (mask 0011) two cycles later, before frame 0's context
       is loaded. The engine admits all four at once, lanes 0 and 1 code
       frame 1 with frame 0's context, and the frame's lanes become 1111.
     - high
     - The engine keeps the order in which the lanes took their first tile
       starts on ``req`` (lowest lane first at one edge) and admits only the
       oldest in LOADED. Its mask becomes the frame's lanes, and others wait
       (specification, section Frame ordering).
     - ``frame_order``, joined to the run ``tiles``; it fails on release
       1.2's RTL.

Surviving mutants
-----------------

The sign-off's mutation check leaves two mutants alive. Both change nothing
that a port shows, so no bench that the sign-off runs can catch them, and the
design is not changed to remove them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why the ports cannot tell
     - Test that shows it
   * - lane 2's ``lane_hold`` inverted in its clock-gate enable
     - The lane enable drops only when the lane is idle and ``lane_hold`` is
       low. The one case in which ``lane_hold`` rises on a disabled lane, a
       VP9 frame whose lane mask names it, never needs that lane's clock. The
       gated clock itself then runs while the lane is disabled and idle.
     - ``make lane-clocks`` (probe bench at the gate outputs) fails on it
       with "clock running while disabled and idle"; the port bench
       ``clock_gate`` passes on it
   * - AV1 bools read a row of the CDF store (the ``vp9`` term of
       ``row_read`` stuck at 1)
     - The extra read delays an AV1 bool issued five cycles behind a
       same-bank symbol by one cycle, with the same result and order. The
       interface leaves that cycle free (section Throughput and latency).
     - ``bool_timing`` checks every value and the order of bools three to
       six cycles behind symbols on both banks

On the patched RTL of ECO 1 the sign-off's draw left three mutants alive in
run 015: the two above, on the same expressions, and one in the ECO's own
logic. A short bench run now catches the third, and the draw of run 016
leaves only the two above (29 of 30 over all modules, 19 of 20 in control
logic, against 29 of 30 and 18 of 20 before).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why the sign-off's benches missed it
     - Test that shows it
   * - lane 3's ``carry_zero[3]`` stuck at 0 in the slot merge (the carry
       of probability 3's zero count into its upper bits)
     - A carry needs a count past 2^20, which no sign-off bench reached.
       ``make count-carry`` carries probabilities 1 and 2 on every lane and
       ``make count-limit`` carries probability 3's zeros on lane 0 only, so
       lane 3's probability 3 was never carried.
     - The patched bench's ``count_near`` test, which joins the
       ``vp9_merge`` run (49,503 cycles, 0.6 s), writes all eight counts of
       row 310 of every lane one to three below a carry by backdoor into the
       CDF macros' simulation models, once the tile-start load has cleared
       them, and then carries each with three bools. Its case generator
       checks that a lost carry on any one count of any one lane, and counts
       saturated at 2^20 - 1, change the merged field. It passes on the
       patched RTL, on both netlists in the sign-off's gate-level runs, and
       fails with ``carry_zero[3]`` held at 0 in every lane ("BENCH FAIL
       ctx_out 620") and on the released RTL. The sign-off's draw now
       catches the mutant in that run. ``make count-every`` (outside CI,
       28,366,374 cycles) still carries the same counts by traffic alone.
