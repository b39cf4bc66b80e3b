Pyrrhotite-EC block specification
=================================

Pyrrhotite-EC is the shared entropy codec of the streaming SoC. It codes AV1
multi-symbol streams and VP9 boolean streams for the syntax engine, which sits
in the notch of the block's L outline. The block holds ``LANES`` independent
coding lanes (4 as built, 2 to 5 accepted) and one context engine. Each lane is
a range coder over its own adaptive CDF store and codes one symbol every three
cycles. The engine moves frame contexts between the codec DMA and the lanes,
and at the end of a VP9 frame it merges the lanes' counts into new
probabilities. A small register ring on its own clock carries the
configuration.

The block is built flat as one level, ``pyrrhotite_ec``, in ASAP7 at 1.05 GHz
under the restricted cell list. What is visible at the ports and registers is
specified in the interface specification (doc/interface.rst).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Job
   * - lane
     - ``gen_lane[n].u_lane``
     - request queue, CDF store with row forwarding, slot rotate and merge,
       count unit, above-row store, result queue
   * - range coder
     - ``gen_lane[n].u_lane.u_coder``
     - multipliers, select, renormalization, adaptation, bit-in window,
       byte-out carry unit, word packer
   * - context engine
     - ``u_engine``
     - frame-context store, tile-start broadcast, context-update stream,
       VP9 frame-end merge
   * - ring
     - ``u_ring``
     - register ring on ``ring_clk`` and the ring side of the crossing
   * - configuration
     - ``u_config``
     - core side of the crossing, the applied configuration and lane enable
       sequencing
   * - clock gates
     - ``gen_lane[n].u_clock_gate``, ``u_clock_gate`` in every SRAM wrapper
     - gate each lane's copy of ``clk``, and each macro's clock by its chip
       enable
   * - register clock gates
     - ``u_*_gate`` beside their registers
     - gate the clocks of wide registers between their loads
   * - reset pipelines
     - ``u_core_reset``, ``u_ring_reset``
     - two-stage synchronous pipelines for ``rst_n`` and ``ring_rst_n``

Every lane owns ten 256x64 macros: eight for the CDF store, one for VP9 mode
counts and one for the above-row context. The engine owns the two 256x256
macros of the frame context. At ``LANES`` = 4 that is 42 macros. The instance
paths of the macros are fixed because the floorplan finds them by name:

* ``gen_lane[n].u_lane.u_store.gen_bank[b].gen_word[w].u_cdf_sram.u_macro``
* ``gen_lane[n].u_lane.u_count_sram.u_macro``
* ``gen_lane[n].u_lane.u_above_sram.u_macro``
* ``u_engine.gen_frame[k].u_frame_sram.u_macro``

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x256``) and is
single ported, with the read data in the cycle after the read and no write
mask.

Lane pipeline
-------------

A lane takes requests in order from its queue and runs symbol-class requests
(symbols, bools, count-only bools and above-row accesses) through five stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0 issue
     - queue head to the bank address, forwarding compare against the rows in
       flight
   * - S1 read
     - bank output, or a forwarded row, into the row register
   * - S2 scale
     - slot rotate to field 0, fifteen products (rng >> 8) * (f >> 6),
       registered
   * - S3 select
     - add the EC_MIN_PROB terms, compare with the code value (decode) or pick
       the symbol's interval (encode), symbol out
   * - S4 renormalize
     - new range and code value or low, leading-zero count, shift and refill,
       adapt the slot and merge it back into the row

The range recurrence runs S2, S3, S4 and back to S2, so a lane can issue a
symbol at most every third cycle, and it can do so without a stall. A VP9 bool
uses one product of the same array. The row is 256 bits from the four macros
of one bank. The CDF store has two banks, and row ``r`` lives in bank ``r[0]``
at bank address ``r[8:1]``.

The adapted row has to reach the next symbol on the same row without a stall.
A symbol issued in cycle ``s`` reads its bank in cycle ``s`` and writes its row
back in cycle ``s + 5``. Two forwarding sources cover the gap:

* the merged row leaving S4, for a symbol issued at ``s + 3``,
* the write-back register, for a symbol issued at ``s + 4``.

A symbol issued at ``s + 5`` would read its bank in the cycle of that bank's
write-back, so it waits one cycle and then reads the updated row from the
macro. A symbol on the other bank does not wait. From ``s + 6`` on the macro
holds the new row.

The example below issues four symbols on row 40 (bank 0) at gaps of 3, 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 16

   * - Symbol
     - Issue cycle
     - Row enters S1 from
     - Write-back cycle
   * - A
     - 1
     - bank 0
     - 6
   * - B
     - 4
     - A's merged row leaving S4 (cycle 5)
     - 9
   * - C
     - 8
     - B's write-back register (cycle 9)
     - 13
   * - D
     - 14 (wanted 13, the cycle of C's write-back)
     - bank 0, after C's write
     - 19

Counts in the count macro (VP9 rows 496 to 511) are read in S2 and written in
S4, so a second bool on the same count word issued three cycles later reads
the updated word. An above-row request takes one issue slot, as a read, or as a
read-modify-write of the 64-bit word for a write.

Decode latency
~~~~~~~~~~~~~~

Latency is counted from the clock edge at which the request is taken (cycle 0)
to the edge at which the result is taken. Cycle ``k`` below is the cycle that
begins at edge ``k``. An empty queue passes its new request straight to the
issue stage, so without contention a decode takes 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - What happens
   * - 0
     - S0
     - the request, written into the queue at edge 0, issues at once: bank
       address and forwarding compare
   * - 1
     - S1
     - the row enters the row register
   * - 2
     - S2
     - slot rotate, fifteen products registered
   * - 3
     - S3
     - select, the symbol enters the result register
   * - 4
     - S4
     - renormalize and adapt, ``rsp_valid`` is high
   * - 5
     -
     - the result is taken, and the adapted row is written back
       (``s + 5`` with ``s`` = 0)

We guarantee at most 6 cycles without contention, one more than the design
needs, and the specification's limit is 7. "Without contention" means that
nothing else of the lane is in flight, its tile is loaded, its input window
holds enough bits and ``rsp_ready`` is high. A request behind other work
waits for the three-cycle spacing and for the bank write-back, so its latency
is not bounded by the limit.

CDF store, AV1 layout
---------------------

A 256-bit row holds sixteen 16-bit fields, field ``f`` in bits
``16f+15:16f``. An AV1 CDF of ``N`` symbols (2 to 16) takes an aligned slot of
``S`` fields, with ``S`` the smallest of 2, 4, 8 and 16 that is at least ``N``.
The slot starts at a field that is a multiple of ``S``, and ``req_addr[3:0]``
names that field.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Slot field
     - Contents
   * - 0 to N-2
     - ``cdf[i]`` as in the CDF arrays of the AV1 Bitstream and Decoding
       Process Specification, increasing 15-bit values with bit 15 = 0
   * - N-1 to S-2
     - unused, written back unchanged
   * - S-1
     - count field: bit 15 = 1 (marker), bits 5:0 the adaptation count
       (0 to 32), bits 14:6 = 0

The slot rotate brings the addressed slot to field 0 before the multipliers,
and the slot merge puts the adapted slot back into the full row for the
write-back, because the macros have no write mask. Coding follows the AV1
Bitstream and Decoding Process Specification, section 8.2, with the
adaptation rate ``3 + (count > 15) + (count > 31) + min(FloorLog2(N), 2)`` and
``count += (count < 32)``. Adaptation is skipped when the lane's tile setup
bit 0 (``disable_cdf_update``) is set. AV1 bools are the specification's
equiprobable ``read_bool`` and are not adapted.

Every AV1 tile starts with all counts at zero. The context that the DMA hands
back to the block for the next frame comes from a context-update tile, so its
count fields hold the counts that tile reached. Neither the engine nor the DMA
can find those fields, because their positions depend on each row's mix of
slot sizes. The marker bit solves this. While a lane writes an AV1 tile-start
load into its store, it zeroes bits 14:0 of every field whose bit 15 is set.
CDF entries never have bit 15 set, so only counts are cleared. As an example,
a binary CDF that ended the previous frame with count 32 starts the next tile
at count 0 and rate 4, so an entry of 16384 moves by 1024 on its first update
and not by 256.

Row budget
~~~~~~~~~~

The AV1 frame context has 1,465 CDFs: 817 for coefficients and 648 for modes,
motion vectors and the rest. The coeff_br CDFs are selected with the transform
size context clamped to 32x32, so we keep 168 of them (four size contexts),
not the five sets of the specification's default tables. Packed from the
largest slot size down, every size but the smallest fills whole rows.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Slot size
     - Alphabets
     - CDFs
     - Fields
     - Rows
   * - 2
     - 2
     - 467
     - 934
     - 58.4
   * - 4
     - 3 and 4
     - 724
     - 2,896
     - 181
   * - 8
     - 5 to 8
     - 160
     - 1,280
     - 80
   * - 16
     - 9 to 16
     - 114
     - 1,824
     - 114
   * - total
     -
     - 1,465
     - 6,934
     - 434

The whole context needs 434 of the 512 rows and leaves 78 free. The two
largest families are coeff_base (420 CDFs of 4 symbols) and coeff_br (168 of
4), which alone take 147 rows. The assignment of CDFs to rows and slots is the
syntax engine's address map, and the block only requires the alignment above.

CDF store, VP9 layout
---------------------

VP9 probabilities are 8 bits. Its frame-end adaptation starts from the
probabilities saved before the frame header's updates, while the tiles are
coded with the updated ones (VP9 Bitstream and Decoding Process
Specification, section 8.4). Every probability field therefore carries both.
Bits 15:8 hold the saved probability and bits 7:0 the current one, each the
probability of a 0. Coding uses the current probability (section 9.2).

VP9 counts must be exact over a whole frame, so every count has one home.

* Rows 0 to 495 hold four probabilities in fields 0 to 3. Their counts stand
  in the same row, in fields 4 to 13, and probability ``j`` has ``ct0`` in bits
  ``64+40j+19:64+40j`` and ``ct1`` in bits ``64+40j+39:64+40j+20``, 20 bits
  each. Field 14 bits 1:0 give the row's class (0 coefficient, 1 mode, 2
  motion vector, 3 motion-vector high precision), and field 15 is unused. The
  counts are updated on the write-back path that AV1 adaptation uses.
* Rows 496 to 511 hold sixteen probabilities each, all of class mode. Their
  counts stand in the lane's count macro, where field ``f`` of row ``496+k`` has
  count word ``16k+f``, with ``ct1`` in bits 63:32 and ``ct0`` in bits 31:0,
  32 bits each. They are updated by a read-modify-write per bool.

A VP9 tile-start load zeroes bits 223:64 of rows 0 to 495 and clears all 256
count words. Every coded bool, in decode and in encode, adds one to ``ct0`` or
``ct1`` of its probability. VP9 also counts some decisions that it does not
code, namely a partition inferred at the bottom or right frame edge (which
counts a 1 at the partition tree's first node) and the high-precision bit of a
motion vector coded without high precision (counted as 1). The syntax engine
sends a count-only bool for each of them, which adds one to the named count
and codes nothing. A count that reaches its maximum stays there.

Rows and count words used
~~~~~~~~~~~~~~~~~~~~~~~~~

VP9 has 1,584 coefficient probabilities (4 transform sizes, 2 plane types,
2 reference types, 33 band and context pairs, 3 nodes) and 311 mode and
motion-vector probabilities. Of the latter, 65 are motion-vector
probabilities (joints 3, and per component 31: sign, 10 classes, class0, 10
bits, 6 class0 fractions and 3 fractions), 4 are the high-precision bits
(class0_hp and hp of each component) and 242 are mode probabilities. A row
has one class, so motion vectors cannot share the mode rows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - Class
     - Probabilities
     - Rows
     - Counts
   * - coefficient
     - 1,584
     - 0 to 395 (396 rows)
     - in the row, 20 bits
   * - motion vector
     - 65
     - 396 to 412 (17 rows, 3 fields unused)
     - in the row, 20 bits
   * - high precision
     - 4
     - 413
     - in the row, 20 bits
   * - free
     -
     - 414 to 495 (82 rows)
     -
   * - mode
     - 242
     - 496 to 511 (16 rows, 14 fields unused)
     - count macro, 32 bits, words 0 to 241 used

Four probabilities of 40 bits of counts fill fields 4 to 13 exactly (160
bits), and a 64-bit count word holds two 32-bit counts, so every count fits
its macro. The context uses 430 of 512 rows and 242 of 256 count words. The
242 mode probabilities are y_mode 36, uv_mode 90, partition 48, interpolation
filter 8, inter_mode 21, intra_inter 4, comp_inter 5, single_ref 10, comp_ref
5, transform size 12 and skip 3.

Largest tile
~~~~~~~~~~~~

A coefficient probability is one node of one context, and each coefficient of
a transform block visits each node of its context at most once. A plane has
one coefficient per pixel, so a luma coefficient probability gets at most one
increment per pixel. The two chroma planes share their probabilities, which in
4:2:0 gives at most one increment per two luma pixels. Motion-vector
probabilities get at most one increment per motion vector component, and an
8x8 block carries at most eight motion vectors (four sub-blocks, two
references), so at most one per 8 pixels. Mode probabilities get at most one
per 16 pixels.

A lane's counts are cleared at its first tile of a frame and then run over all
its tiles of that frame, so the limit applies to the pixels a lane codes in
one frame.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

   * - Counts
     - Maximum
     - Increments per pixel
     - Pixels before saturation
   * - coefficient, in the row
     - 2^20 - 1
     - 1
     - 1,048,575
   * - motion vector, in the row
     - 2^20 - 1
     - 1/8
     - 8,388,600
   * - mode, count macro
     - 2^32 - 1
     - 1/16
     - beyond any frame

No count can saturate while a lane codes at most 1,048,575 pixels of a 4:2:0
frame. For a tile 4096 pixels wide that is 255 lines (1,044,480 pixels). In
4:4:4 the chroma probabilities get two increments per pixel and the limit
halves to 127 lines. Beyond it a saturated count keeps its maximum, and the
merged probability of that context can differ from the standard's.

Counts of 23 bits (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

A 3840x2160 frame may be one VP9 tile on one lane, which is far beyond the
bound above. The first functional ECO after release 1.0 therefore makes every
in-row count 23 bits (maximum 8,388,607). The low 20 bits stay where they
are, and the upper three bits of the eight counts of a row go into bits
249:226, which release 1.0 left unused (field 14 bits 15:2 and field 15 bits
9:0). Probability ``j`` has the upper bits of ``ct0`` in bits
``226+6j+2:226+6j`` and those of ``ct1`` in bits ``229+6j+2:229+6j``. The
tile-start load clears them with the rest of the counts. The count unit
increments the 23-bit value in S3 and lets the low part wrap to 0, and the
slot merge in S4 adds the carry to the upper bits. It knows a carry from the
row register, which still holds the op's row in S4, and the pair register:
the low part went from all ones to 0. No register is added. The engine sums
the 23-bit counts of the lanes into its 35-bit accumulators, which is exact
for five lanes. The count macro, the AV1 rows and the ports do not change.
Release 1.1 made this change as a functional ECO, and release 1.2 carries it
in its RTL.

The S4 carry relies on the row register holding one op's row from S2 to S4.
Every request of the symbol class (symbols, bools, count-only bools) issues
at least three cycles after the previous one, and only an op in S1, or an
engine read after a drained tile end, loads that register. Above-row
requests do not touch it.

The bound counts coded positions, not pixels, because VP9 codes every
position of a transform block that starts inside the frame. A plane's coded
positions are its width and height, each rounded up to a multiple of 32 (the
largest transform). Within a 32x32 transform at most 1,009 of the 1,024
positions share one band, and so one probability.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Frame on one lane
     - Largest count on one probability
     - Exact with 23 bits
   * - 3840x2160 4:2:0
     - luma 3840 x 2176 = 8,355,840
     - yes
   * - 3840x2160 4:2:2
     - chroma 2 x 1920 x 2176 = 8,355,840
     - yes
   * - 4096x2048 4:2:0
     - luma 8,388,608 positions, at most 8,265,728 in one band
     - yes
   * - 4096x2160 4:2:0
     - luma 4096 x 2176 x 1009 / 1024 = 8,782,336
     - no
   * - 1920x1080 4:4:4
     - chroma 2 x 1920 x 1088 = 4,177,920
     - yes
   * - 3840 wide 4:4:4
     - chroma 2 x 3840 x 1088 x 1009 / 1024 = 8,233,440 at 1088 lines
     - up to 1088 lines
   * - 3840x2160 4:4:4
     - chroma about 16.5 million
     - no

Software must write 0 into bits 249:226 of rows 0 to 495 and must not keep
its own data there, because a lane uses them as count bits. The merged
context returns those bits as loaded, since it is built from the engine's
copy of the frame context. Nothing else changes for software between 1.0
and 1.1.

Fixed probabilities
~~~~~~~~~~~~~~~~~~~

Some VP9 bools are coded with a probability that the frame context does not
adapt. These are the literal bits at probability 128 (the coefficient sign,
for example), the token category bits, the segmentation tree and prediction
probabilities, the key-frame mode and partition tables, and the token tail.
The tail is the eight nodes of the coefficient token tree below the pivot
node, and VP9 looks their probabilities up in the Pareto table with the
context's current pivot probability. All of these are coded with the present
request set.

A bool only needs some field that holds its probability value, and there are
just 255 values. Software therefore writes a ladder of all 255 into every VP9
context it loads, value ``p`` as ``{p, p}`` in a field of its own. We put
value ``p`` in row ``414 + (p - 1) / 4``, field ``(p - 1) mod 4``, which fills
rows 414 to 477 and leaves the last field of row 477 spare, and we mark the
ladder rows class mode. The syntax engine codes a bool of fixed probability
``p`` as an ordinary VP9 bool on the field of ``p``. A VP9 lane loads its
probabilities once per frame and its bools change only the counts, so it codes
with exactly ``p``. The ladder's counts stay in its own fields and never reach
an adapted probability. A ladder field may saturate its count, which changes
nothing but its own merged value.

The syntax engine has to know each value it sends. It holds the constant
tables (990 key-frame mode and 48 key-frame partition probabilities, the token
categories and the Pareto table), and for every frame it takes the
segmentation probabilities of the frame header and the current pivot
probability of each of the 528 coefficient contexts. Software has all of them
when it builds the context.

The frame-end merge treats a ladder field like any probability of its row's
class.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ladder field ``{p, p}``
     - Class adapted at frame end
     - Class not adapted
   * - neither coded nor counted in the frame
     - ``{p, p}``, because merge_prob returns the saved probability when its
       counts are zero
     - ``{p, p}``
   * - coded or counted
     - the merged probability
     - ``{p, p}``

After an inter frame the coded ladder fields come back merged. After an intra
frame VP9 adapts only the coefficient probabilities, so the ladder comes back
as it was loaded. Software never takes the ladder from the merged context and
writes it again into every context it loads.

The ladder leaves 72 free fields in rows 478 to 495, 14 in the count-macro
rows and 3 in the motion-vector rows. No class of fixed probability is left
that the present requests cannot code, so the request set stays as it is. A
bool that carried its probability in the request would free the ladder's 64
rows, but the context has no other use for them.

Requests
--------

The syntax engine drives each lane with requests over valid/ready. The field
positions, results and protocol errors are in the interface specification,
and the modes are summarized here.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Mode
     - Purpose
   * - 0
     - decode symbol
     - AV1 symbol from the CDF at a row and slot, returns the symbol
   * - 1
     - encode symbol
     - AV1 symbol into the stream
   * - 2
     - decode bool
     - VP9 bool at a row and field, or an AV1 equiprobable bool, returns the
       bit. With the count-only flag it counts a VP9 decision without coding
   * - 3
     - encode bool
     - as 2, for encode tiles
   * - 4
     - above-row read
     - one 5-bit field of the above-row store, returns it
   * - 5
     - above-row write
     - writes one 5-bit field
   * - 6
     - tile start
     - flags for the first tile of the frame, the context-update tile and an
       encode tile, and the frame's participating lane mask
   * - 7
     - tile end
     - flag for the lane's last tile of the frame

A lane latches its codec mode and tile setup at each tile start. The tile
start asks the engine for the starting context. The lane accepts and queues
further requests while the load runs, but it issues none until the load is
done. At a tile end an encoding lane flushes its coder and emits its last word
with ``bs_out_last``, and a decoding lane drops its remaining input up to and
including the word marked ``bs_in_last``.

Context engine
--------------

The engine owns the frame context: 512 rows of 256 bits in the two 256x256
macros (macro ``row[8]``, address ``row[7:0]``). It runs four flows.

Frame context load
  The DMA writes 1024 beats of 128 bits on ``ctx_in``, two beats a row
  (beat ``2r`` is bits 127:0 of row ``r``, beat ``2r+1`` bits 255:128).

Tile-start load
  The engine reads one row a cycle and broadcasts it on a shared 256-bit bus to
  every lane that was waiting when the pass began, so lanes that start
  together share one 512-cycle pass. A lane that arrives during a pass waits
  for the next one. An AV1 tile always loads. A VP9 lane loads only for its
  first tile of the frame, because VP9 probabilities do not change within a
  frame, and its later tiles get their load done at once and keep their
  counts.

Context-update stream (AV1)
  At the end of the tile flagged as the context-update tile, the engine reads
  that lane's 512 rows back and streams them on ``ctx_out`` as 1024 beats,
  rows as stored and counts included, with ``ctx_out_last`` on the last beat.
  The lane's next tile start waits until the engine has read the lane's rows,
  and not for the last beats to leave on ``ctx_out``.

Frame-end merge (VP9)
  When every lane of the frame has ended a tile flagged last of frame, the
  engine merges the lanes' counts into the frame context row by row, writes
  the result back into its macros and streams it on ``ctx_out``.

The engine reads a lane only after that lane's tile end has been accepted and
before its next tile start, so a read never meets the lane's own traffic.

Frame ordering
~~~~~~~~~~~~~~

The engine orders the DMA and the lanes with a frame state machine.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Behaviour
     - Leaves when
   * - EMPTY
     - ``ctx_in_ready`` is high and the engine takes the 1024 beats of a
       context, tile starts are held
     - the last beat is written
   * - LOADED
     - ``ctx_in_ready`` is low. Only the oldest waiting first tile start is
       admitted, once it reaches the engine, and younger ones are held even
       if they reach the engine earlier
     - the oldest first tile start is accepted and begins the frame, its lane
       mask becomes the frame's lanes
   * - FRAME
     - the frame's lanes code their tiles. A first tile start from a lane of
       the mask joins the frame and its own mask is ignored. A tile start
       from a lane that has already ended its last tile, or from a lane
       outside the mask, is held for the next frame
     - every lane of the mask has ended a tile flagged last of frame
   * - END
     - VP9: merge and stream. AV1: any context-update stream runs until the
       engine has read the lane's rows
     - the engine has read the stream's last row (at once for an AV1 frame
       without one)

END returns to EMPTY. Because ``ctx_in_ready`` is low from the frame's first
tile start until the engine has read the last row of its merge or stream, the
DMA can never replace the context under tiles that still need it, and a new
frame's tile start never sees half a context. The last beats need not have
left by then. Up to five of them (four in the output buffer and one in the
output register) can still wait on ``ctx_out`` while the next context loads,
because the load writes only the frame macros. Because the merge waits for
every lane of the mask, a lane that starts late still loads the frame's own
probabilities and its counts are part of the merge. The engine latches the
configuration's mode byte when it accepts the tile start that begins the frame
and uses that copy for the frame's merge.

The engine keeps the order in which the lanes took their first tile starts on
``req``, and first tile starts taken at the same edge count in lane order,
lowest lane first. A first tile start waits from that handshake until the
engine accepts it. It reaches the engine only once the requests ahead of it in
its lane are done, so a younger one can arrive first, and it is then held. A
first tile start from a lane outside the frame's mask is held for the next
frame, whether it arrived before the frame began or while the frame runs, and
it then takes its turn by age again. The syntax engine cannot see when a frame
begins, but it sets the order of the frames, and so their masks, by the order
of its ``req`` handshakes.

Each lane flags a first tile start to the engine one cycle after its ``req``
handshake, and the engine's age registers take the flag at the next edge. A
tile start always passes through the lane's request queue (the queue's
bypass serves only symbol and above-row requests), so it reaches the engine
no earlier than that edge, and the order is in place when it is judged.
That margin is exactly one cycle, so a tile start must never take the bypass.

As an example, lane 2 takes a first tile start with mask 1100 (lanes 2 and 3)
at edge 10, and lane 0 one with mask 0011 at edge 12. Lane 2 still has symbols
queued, so lane 0's tile start reaches the engine first, and it is held. Lane
2's tile start then begins the frame with lanes 2 and 3, lane 3's first tile
start joins it whenever it comes, and lane 0's begins the next frame.

VP9 merge
~~~~~~~~~

For each row the engine takes the frame-context row (saved and current
probabilities, class) and the sum of the participating lanes' counts: the
in-row counts of rows 0 to 495 (two beats of the lane's row) and the count
words of rows 496 to 511. The sum is exact. For each probability whose class
is enabled by the mode byte (bits 2 to 5), following merge_prob in the VP9
Bitstream and Decoding Process Specification, section 8.4.2:

.. code-block:: text

   den    = ct0 + ct1
   prob   = den == 0 ? 128 : clip(1, 255, (ct0 * 256 + (den >> 1)) / den)
   count  = min(den, sat)
   factor = upd * count / sat
   new    = Round2(saved * (256 - factor) + prob * factor, 8)

``sat`` and ``upd`` are 24 and 112 for coefficients (24 and 128 when mode bit
1, the frame after a key frame, is set) and 20 and 128 for modes and motion
vectors. The merged field is ``{new, new}``. A probability of a disabled class
keeps its current value as ``{cur, cur}``. Count fields are written back as 0,
and fields 14 and 15 are unchanged.

As an example, a coefficient probability saved as 128 is changed to 200 by
the frame header, and the frame counts 12 zeros and 12 ones. Then
``prob`` = (3072 + 12) / 24 = 128, ``count`` = 24 and ``factor`` = 112, so
``new`` = (128 * 144 + 128 * 112 + 128) >> 8 = 128. Merging from the current
200 would give 169, which is wrong.

VP9 counts off (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~

ECO 2 gives R0 bit 6 the meaning "VP9 counts off" (interface specification,
section VP9 counts off (ECO 2)). The base RTL keeps the bit reserved. The
change is a patch in eco/ that make applies to a copy of the sources, and it
sits at register boundaries so that spare cells can carry it in a metal-only
change. The ring and the core already pass the whole mode byte, but nothing
reads bit 6 in the base, so synthesis keeps none of the registers below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 28 18

   * - Register
     - Instance
     - Clock
     - Loads
     - Reset
   * - held copy, bit 6
     - ``u_ring``
     - ``ring_clk``
     - at a ``ring_update``, from the chain
     - ring reset, to 0
   * - ``committed[6]``
     - ``u_ring``
     - ``ring_clk``
     - when the ring moves its held copy in
     - none, as for the other committed bits
   * - ``cfg_mode[6]``
     - ``u_config``
     - ``clk``
     - when the core captures the committed bus
     - core reset, to 0
   * - ``frame_mode[6]``
     - ``u_engine``
     - ``clk``
     - in every cycle of ``LOADED``, so last when the engine accepts the
       frame's first tile start
     - core reset, to 0
   * - ``counts_off``
     - ``gen_lane[n].u_lane``, one per lane
     - lane clock
     - in every cycle of ``START_LOAD`` of a first tile
     - core reset, to 0

When the ring moves a held copy with bit 6 set into its committed registers,
it commits bits 5:2 as 0, so the core's ``cfg_mode`` and the engine's frame
copy of a counts-off byte enable no class. Every field of the merge then
finds its class disabled and takes ``{cur, cur}``, which is the path that a
disabled class already takes, so the merge itself does not change. It still
gathers the lanes' counts, which are all zero. The mask sits on the ring's
move, a ``ring_clk`` path with most of a 10 ns period, and not at the core's
capture, where ``cfg_mode``'s load and reset logic follows the core reset's
buffer tree with too little slack for a spare gate and its wire.

The engine's bit 6 follows ``cfg_mode[6]`` while the engine waits for a
frame (state ``LOADED``) and holds from the frame's first accepted tile start
to the frame's end. Its last load is therefore the one in the cycle that
begins the frame, as for the other bits, but its own load condition is a
state decode, again off the frame-begin paths. No lane reads it before its
frame has begun.

With ``counts_off`` set, an op leaves S0 without its ``counts`` bit, and
its ``update`` bit keeps only the AV1 adaptation. A VP9 bool then carries no
update from S1 on, so S4 writes back no row, the forwarding compares and the
bank-busy check never see it, and the count unit gets neither a word read in
S1 nor an update in S3. Its ``in_row`` bit stays, so the slot merge still adds
the bool to the row register's counts in S3, but that row is neither written
back nor forwarded, so nothing sees it. Clearing ``in_row`` as well would take
a gate in each lane that changes no output. The bool still reads its row in
S1 for its probability, so coding is unchanged. The bit changes only in
a tile-start load, when every stage is empty, so it makes no difference
whether it acts at S0 or S1. Acting at S1 keeps the new gates off the request
paths into S0, which start at the ports.

The lane takes ``frame_counts_off`` (the engine's ``frame_mode[6]``) in
``START_LOAD``. It reaches that state only after the engine has accepted its
tile start, so for a first tile the engine has already latched this frame's
mode byte. A later VP9 tile of the frame passes ``START_LOAD`` with
``first_tile`` low and keeps the copy. Two other places were rejected. The
lane's tile start can leave its queue while the engine still merges the
previous frame, and it then waits in ``START_REQUEST``, so a copy taken there
would be the previous frame's. ``cfg_mode[6]`` can already hold the next
frame's byte when a lane starts the frame late. Either way a lane could count
nothing in a frame whose merge needs its counts. The testbench tests both
cases (tests ``counts_off`` and ``counts_off_reset``).

``frame_counts_off`` runs from the engine to every lane. It changes only
while the engine waits for a frame, and a lane samples it in every cycle of
its load pass, so a full cycle is enough and no timing exception is needed.

Configuration ring
------------------

The ring is a chain of 8-bit registers R0 to R(LANES+1) on ``ring_clk``. On
each cycle with ``ring_shift``, R0 takes ``ring_in`` and every later register
takes its predecessor, and ``ring_out`` is the last register.

The registers are R0 (mode byte: codec, VP9 coefficient factor after a key
frame, and which VP9 classes adapt at frame end), R1 (lane enables) and
R(2+n) (tile setup of lane ``n``, ``disable_cdf_update``). The bit map and the
shift order are in the interface specification.

At the edge at which ``ring_update`` is high, the ring loads a held copy of
the chain as it stands after that edge, a byte shifted in at the same edge
included, and sets a pending flag. The chain is free again from the next ring
cycle, so software can shift the next configuration while the last one is
still on its way to the core. When no handshake is running, the ring moves the
held copy into its committed registers, clears the pending flag, sets
committed-valid and raises its request one ring cycle later. The committed
registers change only at that move, so they are stable for the whole
handshake, and the core can take them as one bus. The crossing is a
four-phase handshake. Each control goes through a two-flop synchronizer
(``sync_2ff``), and there is no other path between the clocks.

1. The ring raises its request.
2. The core sees the synchronized request, captures the committed bus into its
   applied configuration and raises its acknowledge.
3. The ring sees the acknowledge and drops its request.
4. The core sees the request low and drops its acknowledge. The ring starts a
   new handshake only after it has seen the acknowledge low.

A later ``ring_update`` replaces the held copy before it has moved, so the
configuration committed last is the one applied. One given during a
handshake stays pending and is served by the next handshake. The core drives
a config-wanted level from its reset until it has taken a configuration. The
ring answers it with a request of the committed registers, but only while
committed-valid is set. A ring reset clears the chain, the held copy, the
pending flag, committed-valid and the request, but not the committed
registers. At power-up the committed registers hold random values, and
committed-valid keeps the core on its defaults until software has committed a
first configuration.

A core reset leaves the held copy and the pending flag alone. An update given
while ``rst_n`` is low is applied after the core's reset and its 63-cycle wait
(section Resets), whatever is shifted into the chain meanwhile. Where the
ring has already answered config-wanted with the committed registers, the
held update follows in a second handshake. Where the update comes first, the
ring moves it at once and the core takes it alone.

The chain, the held copy and the committed registers have ``8 * (LANES + 2)``
flops each in the RTL, 48 at ``LANES`` = 4. Synthesis keeps the whole chain,
which ``ring_out`` shows, but of the held copy and the committed registers only
the bits that the core reads: R0 bits 5:0, the ``LANES`` enables and bit 0 of
each tile setup, which is 14 bits each at ``LANES`` = 4. ECO 2 adds bit 6 to
both.

The core defaults are AV1, all lanes enabled, tile setup 0 and mode bits 0.

New configuration during coding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coding lane is not disturbed by a new configuration. It keeps the codec mode
and tile setup that it latched at its tile start and takes the new ones at its
next tile start. The engine keeps the mode byte it latched for the current
frame. Enabling a lane takes effect at once. A disable takes effect in the
first cycle in which the lane is idle (nothing queued or in the pipeline, no
result waiting for ``rsp`` and no word waiting for ``bs_out``, not loading and
not being read by the engine), takes no request, and the engine holds no work
for it. Engine work covers a load pass or tile handshake in progress, an AV1
context-update tile from its start until the engine has read the lane's rows
for its final-CDF stream, and a VP9 frame that the lane takes part in until
the frame's merge is done, because the engine reads the lane's rows and counts
then. So a lane disabled between two tiles of a VP9 frame stays enabled to the
end of that frame. Until then the lane works normally. A disabled lane holds
``req_ready`` and ``bs_in_ready`` low, and its clock is stopped with its state
kept, so after a new enable it continues where it stopped.

A lane can also be disabled between the requests of an open encode tile. Its
coder may then hold bytes that wait for later symbols, in the carry unit (the
newest byte and its run of 0xFF bytes, which a carry can still reach) or in
the packer's current word, which leaves only with a later byte or at the tile
end. They stay in the lane while it is disabled, and the tile goes on with
them after the enable.

Clocks and clock gating
-----------------------

``clk`` runs at 1.05 GHz (952 ps) and ``ring_clk`` at 100 MHz, asynchronous
to it. In scan shift both run at 100 MHz with ``scan_en`` high.

Each lane runs on its own gated copy of ``clk`` from one ``clock_gate``
wrapper on ICGx1_ASAP7_75t_L, which the flow sizes up to ICGx8DC for the
lane's SRAM gates hanging from it (section Clock tree). The gate's enable is the applied lane enable,
or the core reset, or the lane busy, or engine work pending with the lane
(a stream or count read). So a synchronous reset reaches a disabled lane, and
a disable never stops work in flight, such as a final-CDF stream or a last
``bs_out`` word. The enable stays on for two cycles after the lane enable
falls, so that the lane registers the disable and drops its ready outputs
before its clock stops. The gate's test enable is ``scan_en``, so shift clocks
every flop. The engine, the configuration's core side and the reset pipelines
run on ``clk`` directly, and the ring runs on ``ring_clk``. Wide registers in
the lanes and the engine have gates of their own below these clocks (section
Register clock gates).

SRAM clock gates
~~~~~~~~~~~~~~~~

Every macro has a clock gate of its own in its wrapper (``u_clock_gate`` in
``sram_256x64`` and ``sram_256x256``), the same ``clock_gate`` that the
lanes use, which the flow sizes up to ICGx4 (section Clock tree). Its enable is the macro's chip enable
``ce``, which a register beside the macro loads in the cycle before the
access. A macro therefore receives an edge exactly at the edges at which it
sees ``ce_in`` high, that is at its own reads and writes, and none while it
is idle. A lane's macros are gated from the lane clock and the engine's two
frame-context macros from ``clk``. The gates save power, because a macro
draws its internal power at every edge that reaches it (section Power by
group).

Read data is valid in the cycle after a read and holds that word until the
macro's next access. A write to a 256x64 macro also reads the old word at its
address, so that word is what the read data holds after a write. After a
256x256 write the read data is undefined, and the model shows a fixed
pattern. The design samples read data only in the cycle after a read. The
models used to drive that pattern after an edge without an access as well, to
catch a late sample, but such an edge no longer reaches a macro, so they now
hold the last word as the macros do.

The gates' test enable is tied low. In scan shift the chip-enable registers
carry shift data, so a macro is clocked at the shift edges at which its
``ce`` happens to be high. This is harmless because no macro is in a scan
chain. Note that the macros' contents are not kept across a shift.

The top-level testbench preloads rows into idle macros through the 256x64
model's backdoor (package ``sram_backdoor``). An idle macro receives no edge,
so the model merges a backdoor write as soon as the testbench sets the flag,
and again whenever the address, mask or data change while the flag is set,
without waiting for a clock edge. Clocked accesses behave as before.

The probe bench checks every SRAM gate with a checker bound into both macro
models, on the RTL (``make lane-clocks``) and on a netlist (``make
macro-clocks-netlist``, the synthesized one unless ``NETLIST`` names
another). At every rising edge of ``clk`` after the core's first reset, each
macro's clock pin must pulse once if its ``ce_in`` was high and not at all
otherwise. A gate whose enable is stuck on changes no functional output, so
only this check catches it. Every run ends with a line that gives the macros
checked, the pulses and the accesses, and a run without that line, with
other than 42 macros or with no access fails.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and synchronous.
Each passes a two-stage reset pipeline in its own domain, so the logic takes
the reset from the second edge after the first low sample to the first edge
after the first high sample. Every register that holds control state has a
synchronous reset.

A core reset alone clears the lanes, the engine and the applied
configuration, which returns to the defaults. The ring keeps running, keeps
its committed registers, committed-valid and any update that it holds, and
answers the core's config-wanted level, so the committed configuration is
applied again without software, followed by an update held or given during
the core reset. A ring reset alone clears the chain, the held copy, the
pending flag, committed-valid and the request. The core keeps the
configuration it applied last and the lanes keep coding. With both resets the core stays on its
defaults until the next ``ring_update``. No port accepts a transfer while the
logic behind it is in reset (the interface specification gives the cycles).

The core ignores the ring's request for 63 ``clk`` cycles (60 ns) after its
reset ends. When both resets start together at power-up, the ring's request
can be high from the ring's power-up state until the ring reset has cleared it,
three ring cycles later (30 ns), and this wait keeps the core from taking the
random committed registers. For the same reason ``ring_rst_n`` must be
asserted at power-up no later than ``rst_n`` is released.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. The edges are
counted from the first one that samples it low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1, 2
     - the low level passes the two stages of the ring reset pipeline
   * - 3
     - the chain, held copy, pending flag, committed-valid, request and the
       ring's synchronizers of acknowledge and config-wanted take their reset
       values
   * - 4
     - the core has seen the request fall through its two synchronizer flops
       and cleared its acknowledge one ``clk`` edge later, within 3 ns of edge
       3, so the acknowledge line is low and settled

After the release the ring's acknowledge synchronizer samples only that
settled low level, and a new request can never be answered by the
acknowledge of the handshake that the reset cut.

``rst_n`` must be low for at least 8 ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1, 2
     - the low level passes the two stages of the core reset pipeline
   * - 3
     - every ungated register takes its reset value. The internal reset is a
       term of every lane's clock-gate enable, and the gate's enable latch
       passes it while ``clk`` is low, so each lane, a disabled one too,
       receives this edge and is cleared on it
   * - 4, 5
     - the two flops of the core's synchronizer of the ring's request stay
       cleared, so the first value they pass on after the release was sampled
       after the reset
   * - 6 to 8
     - the capture, acknowledge and config-wanted registers stay at their
       reset values for the three edges of the core's handshake path, from a
       synchronized request to the acknowledge

The logic itself needs only edge 3, because every control register has a
synchronous reset and the lane gates open within the same cycle. The other
five edges are margin that keeps the specified minimum longer than the core
side of the handshake. The four-phase handshake survives a reset of either
side in any of its phases, because the committed registers stay stable and
each side restarts from idle.

Register clock gates
--------------------

Wide registers that load only now and then get a clock gate of their own,
written in the RTL as a ``clock_gate`` instance beside the register, so the
netlist keeps them and the constraints see every one. There are 43 of them,
eight per lane and eleven in the engine, in front of 5,662 flops. Release 1.2
adds them because the power split of run 016 (section Power by group) put
19.2 mW in the registers and 8.4 mW in the clock tree, while the wide
registers took a clock edge in every cycle and loaded in about a third of
the cycles or far fewer.

A gate's enable is the register's whole load condition, which is every
writer in the table below, or the core reset. The reset is there so that a
synchronous reset still reaches every flop behind the gate. The register
keeps its load condition in its own data path too, so an edge in a cycle
without a load changes nothing. The test enable is ``scan_en``, as for the
lane gates. A gate in a lane is clocked by the lane clock, so those
registers sit two gates below ``clk``.

Every enable is decoded from registers in at most about seven gates, and
four of them also from a port within its budget (``ctx_in_valid`` for the
half row and the row buffer, ``bs_in_valid`` for the input words and
``ctx_out_ready`` for the output register). None comes from the range
recurrence (S2, S3, S4) or from the S4-to-S1 row forwarding, because an
enable has a setup to the gate's own clock edge, which arrives early in the
tree. Registers whose load is decided late stay ungated. The carry unit's
byte queue is one, because its load depends on the bytes that S4 emits in
the same cycle. The packer's word and output registers (64 bits each) are
the others, because they load when the carry unit passes a byte, which it
decides from the head of its byte queue about a dozen gates into the cycle.

The loads per 1000 cycles are from the bench run ``+test=workload``
(10,719 cycles from power-up), where lanes 0 and 1 decode and lanes 2 and 3
encode. Where the two kinds differ, the decode figure comes first. The lane
registers are named from ``gen_lane[n].u_lane`` and the others from
``u_engine``. The reset is listed among the writers where it sets the
register, and it is in every enable either way.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 29 30 12

   * - Register
     - Width
     - Clock
     - Writers
     - Enable
     - Loads per 1000 cycles
   * - ``row`` (row register)
     - 256
     - lane
     - S1 of a symbol-class op that reads its row, from the bank or a
       forwarding source. An engine read returning a row or a count word
     - ``!rst_n || (stage_valid[1] && stage[1].row_read) || engine_valid[2]``
     - 274
   * - ``write_row`` (write-back register)
     - 256
     - lane
     - a broadcast row of the tile-start load. The merged row of an
       updating op in S4
     - ``!rst_n || load_write || (stage_valid[4] && stage[4].update)``
     - 322
   * - ``u_coder.range_q``, ``value_q``, ``low_q``, ``count_q``
     - 61
     - lane
     - the tile start (range 32768). The window load of a decode tile (range
       and code value). S4 of every coded op. The reset
     - ``!rst_n || tile_begin || (state_q == LOAD && window_ready) || s4_valid_q``
     - 280
   * - ``u_coder.u_bitin.word_q`` (input words)
     - 128
     - lane
     - a bitstream word taken from ``bs_in``
     - ``!rst_n || (take && !drop)``
     - 8, 0
   * - ``u_coder.u_bitin.window_q``, ``window_bits_q``
     - 38
     - lane
     - the clear at the tile start and end. Bits consumed by S4 or the
       window load. A refill. The reset
     - ``!rst_n || clear || consume || refill``
     - 341, 0.2
   * - ``u_counts.sram_wdata``
     - 64
     - lane
     - the clear of the 256 count words at a VP9 frame's first tile start.
       The update of a count word in S3
     - ``!rst_n || clearing || word_update``
     - 0
   * - ``u_above.word``
     - 64
     - lane
     - the macro word of an above-row access
     - ``!rst_n || stage_valid[1]``
     - 0
   * - ``u_above.sram_wdata``
     - 64
     - lane
     - the merged word of an above-row write
     - ``!rst_n || (stage_valid[2] && stage_write[2])``
     - 0
   * - ``half_row``
     - 128
     - ``clk``
     - an even beat of the context load. An even beat of a merge gather
     - ``!rst_n || (load_take && !load_beat[0]) || (ret_q_valid && !beat_odd)``
     - 48
   * - ``rdata_q`` (broadcast bus)
     - 256
     - ``clk``
     - every frame-macro read, of a broadcast pass or of the merge
     - ``!rst_n || read_q2``
     - 48
   * - ``row_buffer`` (frame-macro write data)
     - 256
     - ``clk``
     - a context-load row. In the merge, the row read, each field kept or
       merged, and the row written back
     - ``!rst_n || (frame_state == EMPTY ? sram_write : (merge_state == M_WAIT && rdata_valid) ||
       (merge_state == M_FIELD && !field_enabled) || (merge_state == M_BLEND && merge_done) ||
       merge_write)``
     - 48
   * - ``ret_q``
     - 128
     - ``clk``
     - a beat returned by a lane read
     - ``!rst_n || (|ret_valid)``
     - 0
   * - ``fifo_mem`` (output buffer, four entries)
     - 516
     - ``clk``
     - a stream beat. A merged half row
     - ``!rst_n || push``
     - 0
   * - ``out_data``, ``out_last``
     - 129
     - ``clk``
     - an entry moved to ``ctx_out``
     - ``!rst_n || pop``
     - 0
   * - ``acc_zero``, ``acc_one`` (count sums)
     - 280
     - ``clk``
     - the clear before a gather. A gathered count beat
     - ``!rst_n || sum_clear || sum_add``
     - 0
   * - ``u_merge`` operands (``saved_q``, ``zero_q``, ``one_q``,
       ``coefficient_q``, ``after_key_q``)
     - 80
     - ``clk``
     - the start of a field's merge
     - ``!rst_n || start``
     - 0
   * - ``u_merge.total``
     - 36
     - ``clk``
     - the count sum step
     - ``!rst_n || sum_step``
     - 0
   * - ``u_merge.saved_part``, ``observed_part``
     - 32
     - ``clk``
     - the end of the division
     - ``!rst_n || divide_done``
     - 0
   * - ``u_merge.u_divider.remainder``, ``divisor``, ``quotient``
     - 97
     - ``clk``
     - the start and each of the nine steps of a division
     - ``!rst_n || start || (steps != 0)``
     - 0

Each writer is in its enable because it is a load that the register would
otherwise miss:

* The row register also carries the engine's reads of a lane's rows and
  count words, so without the engine return the final-CDF stream and the VP9
  merge would read a stale row.
* The tile-start load writes the broadcast rows into the store through the
  write-back register. Without ``load_write`` a load after a write-back
  would write the last merged row into every row of the store.
* The tile start and the window load both write the range and the code
  value. Without them the first decode symbol of tile 2 would use tile 1's
  final range and window.
* The input words load only from ``bs_in``.
* The bit window is emptied at every tile start and end and would otherwise
  start a tile with the last tile's bits. Consumption and refill are its
  normal traffic.
* The count write data carries the zeros of the count clear, without which
  the clear would write the last updated word into all 256 count words, and
  the incremented word of each count update.
* The above-row word takes every access's read data, and its write data
  only a write's merged word.
* The half row takes the low beat both for a context load and for a merge
  gather, and the row buffer every row and field on its way into the frame
  macros.
* The broadcast register, the return register and the output register each
  have one writer, and the output buffer takes both the stream's beats and
  the merge's half rows.
* The count sums are cleared before each gather and add each gathered beat.
* Each register of the merge unit and its divider loads in one step of the
  merge, which is its only writer.

As an example, lane 0 in the bench run ``+test=tiles`` ends its first AV1
decode tile with the range at 0x9AA0. Its second tile-start load follows
1,971 write-backs of that tile. The tile start then sets the range to
0x8000 and the window load sets it again and fills the code value from the
window, before the first symbol of the tile reaches S3.

The probe bench checks at every ``clk`` edge that each gated clock pulses
exactly when its parent clock pulses and a writer or the reset asks for a
load (``make lane-clocks``). It computes the expectation from the writers'
own signals and never reads the gate's enable, and it prints the pulses
that each gate gave.

Wide registers that load in every cycle have no load enable and are not
gated. These are the coder's S3 and S4 data registers (``s3_bound_q``,
``s3_entries_q``, ``adp_entries`` and the smaller ones beside them, about
750 flops a lane), the op registers of the lane pipeline (``stage``, five of
34 bits), the request queue, whose free entry loads in every cycle, the slot
merge's ``pair_q`` and the above-row store's field pipeline. Registers of
fewer than 32 flops are not gated, nor are the configuration's applied
registers, which are the receiving end of the ring crossing, or the ring,
whose clock runs at a tenth of ``clk``.

Scan
----

The block has full scan with synchronous resets. Scan flops (SDFHx*, which
have only an inverted output) are swapped in after the floorplan, and the
chains are stitched by location right after global placement. There are ten
chains, and a chain never crosses a clock domain. The stitch finds each
flop's domain by tracing the clock nets through buffers and clock gates, and
checks it against the instance names. Every gate in front of a scan flop must
open with ``scan_en``; the SRAM gates, which drive only macros, are exempt.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Chain (``scan_in``/``scan_out`` bit)
     - Flops
     - Length
   * - 2n and 2n+1
     - lane ``n``, split in two halves by location
     - 1,261 each
   * - 8
     - engine and the rest of the core domain
     - 2,197
   * - 9
     - ring (``ring_clk``)
     - 73

Every chain has an odd length, so every chain inverts. A synchronizer's first
stage is always followed in its chain by its own second stage, so its output
feeds nothing else and no chain ends on it. Within a chain the flops behind
one clock gate are walked together, gate after gate, each group in serpentine
strips that start where the last group ended, so that a shift path seldom
joins two gated branches of the tree. The first walk from the ``scan_in`` pin
ignored the register gates, and their skew at FF then cost 982 hold buffers
at scan inputs (run 018). The last flop drives the
``scan_out`` port buffer, which the RTL ties low. The lengths are from the
placed layout of the routed run in the run table. Chain 8 sets the shift time
(2,197 cycles at 100 MHz, about 22 us a load).

The scan shift simulation loads and unloads a pseudo-random pattern through
every chain of the placed and of the routed netlist, with cells at zero delay
and the macros as their models (``make scan-sim``).

Clock tree
----------

The register tree is built once scan is stitched. The tree builder is given
neither the SRAM clock gates nor, later, the place of the lane gates, because
it would balance every gate with the registers, and a macro clocked with its
registers misses the macro's 50 ps input hold at FF on every pin. In release
1.0 this cost 2,839 hold buffers at macro inputs (run 017). Clock wires are
estimated on M5, and from the tree on every repair sees the SS and FF corners
together.

After the tree is built, the flow makes room for the macros ahead of the
registers:

* A chain of buffers below the root buffer delays every register by about
  90 ps (SS). It is common to both ends of every register path, so register
  timing is as before, and the port budgets count from the mean arrival.
* Each lane gate moves above that chain, on the root net, with repeaters every
  60 um so that the way there is mostly buffer delay and scales with the
  corner as the core chain does. A chain of buffers below the gate takes the
  lane's registers back to the median arrival that the tree builder gave them,
  plus the core chain's delay. The gate is sized ICGx8DC for its wires.
* Each SRAM gate is sized ICGx4, placed at its macro's clock pin, and driven
  by a BUFx12f of its own from a net of the branch above the register leaf
  nearest to the macro. The buffer stands beside that net's driver, so the
  long wire loads the buffer. For a lane's macro the branch runs up through
  the lane chain to the lane gate, and for a frame-context macro up through
  the core chain to the root. The flow moves each buffer along its branch
  until its lead, estimated at SS on placement wires with the feeding
  register's clock early (its late arrival times 0.95/1.05), is 65 to 105 ps
  for a lane's macro and 88 to 112 ps for a frame-context macro, whose
  feeding registers spread wider. That aims at the window below; the
  estimate and the routed figure differ by up to about 20 ps.

The macro clock lead
~~~~~~~~~~~~~~~~~~~~

We measure a macro's lead as the earliest clock arrival at the registers that
feed its pins (early derate) less the latest arrival at its clock pin (late
derate), so the 5% OCV is inside the figure. Its window follows from the two
hold checks around the macro, each taken with no hold buffer:

* Input hold binds at FF. A feeding path delivers its data at least a flop's
  clock-to-output (26.6 ps at FF, the fastest LVT scan flop) plus the wire to
  the pin (at least 4.9 ps) after its clock, and the macro needs it stable for
  its 50 ps hold plus the 10 ps uncertainty after its own clock. So the lead
  must be at least 60 - 32.8 = 27.2 ps, without the credit of the common clock
  path (10 to 22 ps on the worst paths), which we keep as margin. The window's
  lower bound is 27 ps at every corner.
* Read-data hold binds at SS. The macro's view gives 218 ps from clock to
  ``rd_out`` at every corner, 196.2 ps with the early derate, and the shortest
  read path to a capturing flop adds 23.2 ps. The capturing flop, clocked
  about the lead later than the macro and further by the spread of its
  registers, needs at most 9.2 ps of hold plus the 10 ps uncertainty. Taken
  per macro, with the spread between its feeding and its capturing registers
  (up to 129 ps at SS), this allows a lead of at most 112 ps at SS.

So every macro's lead must lie in [27, 112] ps at SS and at FF. ``make
macro-lead`` reports each macro's lead, the registers' spread and its gate's
enable slack at SS and FF, each corner in a session of its own with the
routed parasitics, and fails (key ``macro_lead``) when a lead leaves the
window or an enable misses. The derivation's figures are measured on release
1.1's routed block (run 017).

The gate's enable is the macro's chip-enable register beside it, launched
on the register tree, and the gate is clocked the lead earlier, so its hold
is met by the lead and its setup loses it from a full cycle. The enable
slacks of all 42 gates are in the same report.

The tree's figures for the routed layout are in the run record. The
sign-off command measures the skew at port registers against the
specification's bar of 5% of the period from the mean arrival.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a stage has 952 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 952
   * - setup uncertainty
     - 30
   * - LVT scan flop, clock to output plus setup
     - 120
   * - 5% OCV on the data path
     - 40
   * - 5% OCV on the unshared clock path
     - 15
   * - left for logic and wire
     - about 745

Flops and clock gates are LVT, because RVT flops would cost another 35 ps and
SLVT sequential cells are removed. A macro read takes about 220 ps from clock
to output in its typical-only view, and sign-off adds 10% for the missing
corners, so we budget 240 ps. SRAM paths are register to macro and macro to
register, each with a full cycle, which leaves about 500 ps for the wire and
the logic behind the macro, so we keep every macro within about 150 um of the
logic it feeds. Hold at the fast corner takes 10 ps of uncertainty and needs
about 50 ps of repair into every macro input. All timing that rests on the
macro views is an estimate.

Ports are constrained with the outside share of the period below, and the
inside has what is left.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside share
     - Outside (ps)
     - Inside (ps)
   * - ``req_*``, ``rsp_*``
     - 35%
     - 333
     - 619
   * - ``bs_*``
     - 45%
     - 428
     - 524
   * - ``ctx_*``, ``clk``/``rst_n`` and other core ports
     - 50%
     - 476
     - 476
   * - ``ring_*`` (ring period)
     - 40%
     - 4,000
     - 6,000
   * - any port in scan shift (10 ns)
     - 40%
     - 4,000
     - 6,000

Floorplan
---------

The outline is an L. Its bounding box is W x H with W:H = 1.3, and the
syntax engine fills a notch of 0.4W x 0.4H at the northeast corner, so the L
covers 0.84 WH. Cells and macros take 62% of it at the start. We estimate
10,000 um2 of cells after scan and repair. The macros are 40 x 16.72 x 42 um
plus 2 x 33.25 x 84 um, which is 33,676 um2.

.. code-block:: text

   L  = (10,000 + 33,676) / 0.62 = 70,445 um2
   WH = L / 0.84                 = 83,863 um2
   H  = sqrt(WH / 1.3)           = 254.0 um
   W  = 1.3 H                    = 330.2 um

The notch is 132.1 x 101.6 um, so the inner corner lies at (198.1, 152.4). The
die is drawn as a polygon and the notch has no rows. Macros are 48% of the L,
so the floorplan is mainly macro planning. Up to the RTL freeze the floorplan
script derived the outline from the synthesized cell area in this way, and
the frozen netlist's 9,944 um2 of cells and 901 um2 of scan swap gave a
bounding box of 333.396 x 256.5 um (85,516 um2), an L of 71,831 um2 and the
inner corner at (200.016, 153.9). From the freeze on these are fixed
dimensions of the floorplan script, with the 1.08 um core margins, and the
floorplan check fails if the routed DEF's outline differs from them. The
script still prints the outline that 62% of the netlist would give, so a
drift of the netlist shows.

The request and result pins on the two notch edges end 80 nm inside the
notch edge, not on it. The router treats the notch as an obstruction and
holds metal to the wide-metal spacing of 72 nm from it, so a pin drawn up to
the edge could not be routed clean. The syntax engine reaches these pins from
above (M5 onto the M4 pins of the vertical edge, M6 onto the M5 pins of the
horizontal edge) or across the 80 nm gap. Neighbouring bank strips keep a
0.2 um gap, because macro widths are no whole number of sites and a sliver
between two macro edges broke the same spacing rule.

Macro stacks
~~~~~~~~~~~~

A macro has all its pins on one long edge (M4) and blocks M1 to M4 over its
whole area, so only M5 to M7 cross it. Macros stack with no gap and are never
rotated. They may be mirrored about the vertical axis, which is how a pin edge
is turned to face its band.

The unit of placement is a bank strip, made of two macro columns whose pin
edges face a central band that holds the bank's row register, the forwarding muxes and
as much of the lane as fits. Each lane has two strips, one per bank of four
macros. The bank 0 strip also carries the lane's count and above-row macros,
so it is three macros tall (126 um) and the bank 1 strip two (84 um). The
256x256 pair forms one more strip, 84 um tall.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Where
     - Height available
     - Stacks
   * - west part, full height
     - 254 um
     - a three-tall and a two-tall strip one above the other with a 16 um
       channel (126 + 16 + 84 = 226 um), never two three-tall strips
       (126 + 16 + 126 = 268 um)
   * - under the notch
     - 152.4 um
     - one strip of at most three (126 um, 26 um left for the lane's pins
       and rows)

The floorplan script checks every stack and channel against the height before
the floorplan is frozen and fails when one does not fit.

Along the south edge, from west to east, stand a 16 um west strip for the
bitstream ports, lane 1's bank 0 strip, a channel of at least 16 um, the
256x256 pair with the engine above it, and the four strips of lanes 2 and 3.
That row carries ten 256x64 columns (167.2 um) and the pair (66.5 um), so of
the 328 um between the core margins about 62 um are left for the six bands,
about 10 um each at the estimated outline. Bands under 16 um get their taps by
script, because rows under 14 um beside a macro get none and every cell needs
a tap within 30 um. The north row of the west part holds lane 1's bank 1
strip and lane 0's two strips, so lane 0 sits at the north end of the
vertical inner edge and lane 1 next to the inner corner.

The topology follows the data flow. Request and result ports sit on the two
inner notch edges in lane order: lanes 0 and 1 on the vertical edge from north
to south, lanes 2 and 3 on the horizontal edge from west to east, each lane's
result beside its request. The bitstream ports sit on the west edge in lane
order from the north. The context, ring, clock, reset and scan ports sit on
the south edge, the context port at the foot of the pair. The inner corner is
where lanes 1 and 2 and their pins meet, so it holds no macros. No macro
may reach into the box that runs from 40 um west to 40 um east of the corner
and from 16 um below it to 40 um above it. Standard-cell
corridors carry the bitstream and engine links, and their crossing demand is
counted per layer at the first global route.

Spare cells
~~~~~~~~~~~

From release 1.3 the layout carries spare cells, so that a later change of
function can be made in metal and vias alone. They are not logic of the
design: every input of a spare is held low by a tie cell of its group, and
its output is open. They draw leakage only. A group holds these cells in one
row:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Kind
     - Master
     - Count and use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - two, the design's own scan flop, never SLVT
   * - ``nand``, ``nor``, ``inv``
     - ``NAND2xp5``, ``NOR2xp67``, ``INVx1``
     - two of each
   * - ``ao``, ``aoi``, ``oai``, ``xor``
     - ``AO22x1``, ``AOI21xp5``, ``OAI21xp5``, ``XOR2xp5``
     - one of each (the library has no mux cell, so ``AO22`` serves)
   * - ``buf``
     - ``BUFx4``
     - two, for long new nets
   * - ``delay``
     - ``HB1xp67``
     - one, for hold on a new path
   * - ``tie``
     - ``TIELOx1``
     - one, holding every input of the group low, clock, scan-in and scan
       enable included

The gates take the threshold flavour that is most common among the
combinational cells within about 20 um, so a reused gate is as fast as the
logic that it joins. Instances are named ``spare_<group>_<kind><n>`` (for
example ``spare_r03c07_nand1``), and scripts and the sign-off configuration
find them by that pattern. The gates and tie cells are held against repair.
The flops are not, because a held flop stops the clock tree builder; they
have no timing arcs to repair, since their clocks are tied. Spares are in no
scan chain and on no clock tree in the base.

A change should find a spare of each kind within 25 um of any standard-cell
site, which keeps a new gate's wire to a few picoseconds at SS. On a square
grid of pitch p the farthest point from the grid lies at the middle of a
square, p / sqrt(2) from its corners. A group spans about 7 um of one row, so
its cells lie within 3.5 um of its centre, and

.. code-block:: text

   p / sqrt(2) + 3.5 um <= 25 um   gives   p <= 30.4 um

We use a 30 um grid. ``flow/spares.tcl`` runs in placement after global
placement and before legalization. It puts a group at each grid point that
has rows within half a pitch, in the free sites of the nearest row that fit
the whole group, and fixes it there, so that legalization and every later step
work around it. Macros leave rows without a grid point nearby, so the script
then samples every fourth row at 1 um and adds a group at the point farthest
from any group centre until every point lies within 21.5 um of one (25 um
less the group's half width). Last, each lane's control and count registers
and the configuration logic beside the ring get two groups within reach of
their centroid, because a change of function most often lands there.

``flow/spare_report.py`` (``make spare-check``, in CI on the routed DEF)
reports each group's place, contents and distance to the nearest register of
each clock and gated branch, and the worst distance from a standard-cell site
to a spare of each kind. It fails when that distance passes 25 um, when a
region has fewer than two groups, and, with ``--eco``, when a spare has some
inputs tied and some not.

The metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 is made on the base's routed database, and no cell of the base may be
added, removed, moved or resized. ``make eco`` runs these steps, each a
script of its own:

#. ``flow/eco_patch.py`` compares the patched RTL's synthesized netlist with
   the base's, register by register, and lists the changed endpoints and new
   registers. For each it searches the patched cone for nets that the routed
   netlist already has (random patterns, then a SAT proof of every patched
   cone), and builds what is left from the spare kinds alone. A new
   register's logic starts from nets within three gate levels of registers,
   so that it stays off the port paths, and a changed endpoint is patched at
   the shallowest net that costs no more cells. The result,
   ``build/eco/patch/patch.json``, is the ECO's list of new cells, nets and
   moved pins.
#. ``flow/eco_assign.py`` gives each new cell the free spare of its kind
   that is nearest, summed over the pins that it joins. An AO22 used as an
   AND is split into a NAND2 or OAI21 and an inverter of one nearer group,
   since a group has one AO22 but two of the small gates. New nets with loads
   beyond 40 um get spare buffers next to their loads, and a base net that a
   new gate reads farther than 15 um from the net's own pins is tapped by a
   spare buffer beside its nearest pin, so that no base driver takes the
   long wire. Each new flop takes the clock leaf net of a register of its own
   clock and always block (``clock_like``) and is stitched into that
   register's chain right after it, so a chain keeps one clock. The script
   writes the edits, the ECO build's scan chain file, the lists of reused and
   unused spares, and the part of the sign-off configuration that names
   reused spares (``signoff/pyrrhotite_ec_eco2.spares.toml``).
#. ``flow/eco.tcl`` makes the edits in the routed database and removes the
   wires of every net whose pins changed: the new nets, the nets that gain or
   lose a pin, and the tie nets of the reused spares.
#. ``flow/eco_route.tcl`` routes those nets alone. Every other net holds its
   wires as special wires, which the router only routes around; nets with a
   shape on M1 to M2 over a reused spare keep ordinary wires, because the
   spare's output pin had no access before. ``flow/eco_splice.py`` puts the
   routed nets into the base's DEF, so every other net keeps its wires exactly.
#. ``flow/eco_finish.tcl`` extracts and times the result at SS and FF and
   fails if any cell was added, removed, moved or resized. The final views
   then come from the base's own final stage in ``build/eco``.

Repair may use only free spares (buffers and delay cells) and wires. No
repair has been needed so far: the ECO of run 022 met setup and hold on the
flow's figures as placed.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry a power mesh fed from bumps at most
45 um apart per rail, each feed point a strap at least 16 um long under its
bump. Over the bounding box that is about eight by six bumps per rail, less
the notch. Static IR drop may be at most 2% of the supply per rail. The sign-off
analysis runs at the typical corner, so that is 14 mV of 0.7 V. The analysis takes 2 mW for each 256x64 and 6 mW for each 256x256
macro while accessed. The macros alone give 92 mW, or 1.3 W/mm2 over the L,
and with the cells we expect about 2.5 W/mm2, so the drop is checked on the
first placed layout and the mesh pitch is set by that analysis.

The flow's own drop estimate (``make ir``, which CI gates at 2%) once read
0.60% on the placed layout, 2.7 times below the sign-off's 1.61%. Most of
the gap was macro power: the estimate gave each macro only its access power,
while the sign-off adds that to the macro's Liberty power (about 3 mW each),
so the grid carried 136 mW instead of 258 mW. Single 16 um feed squares in
place of the sign-off's points along each strap took off another 0.2 points.
Placed against routed, the corner (both are TT) and the activity moved it by
less than 0.03 points. The estimate now runs on the routed block at TT, with
each macro at its Liberty power plus its access power, the bump file's feed
points, and a flat activity of 0.1, which gives the cells the 40 mW of the
sign-off workload (257 mW in all against 258 mW). It reads 1.65% on VDD and
1.74% on VSS against the sign-off's 1.61% and 1.36% on the layout of run 012.
The rest is the solver, which models the grid with fewer resistors. So the
estimate leaves 0.26 points to the limit on its worse rail, against 0.39 at
sign-off, and it fails when its power strays more than 10% from the recorded
sign-off power.

Power by group
~~~~~~~~~~~~~~

The sign-off computes power at TT with the activity of the workload run
(258 mW for release 1.0). ``flow/power_split.py`` splits it by group of
cells and by kind from the run's own instance table, and ``make signoff``
ends with it. The SRAMs' share rests on their typical
Liberty view and on the access power that this section states (2 and 6 mW a
macro), which the sign-off adds as a figure of its own, so it is an estimate,
and so is the total. Run 016 gave, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1 (ECO 1)
     - Release 1.2 (run 019)
   * - clock tree (buffers and every clock gate)
     - 8.29
     - 8.37
     - 6.66
   * - registers
     - 19.06
     - 19.15
     - 12.78
   * - combinational logic
     - 12.06
     - 12.43
     - 12.79
   * - hold buffers
     - 0.64
     - 0.65
     - 0.03
   * - SRAM macros, Liberty power (estimate)
     - 126.16
     - 126.20
     - 33.52
   * - SRAM access, stated (estimate)
     - 92.00
     - 92.00
     - 92.00
   * - total (estimate)
     - 258.21
     - 258.80
     - 157.78
   * - internal, switching, leakage (cells and SRAM Liberty)
     - 142.50, 18.08, 5.63
     - 142.57, 18.58, 5.64
     - 44.44, 15.71, 5.63
   * - SLVT cells' leakage
     - 0.167 (76.9% of the standard cells')
     - 0.176 (77.7%)
     - 0.162 (74.8%)

SRAM access is more than a third of the total, and the SRAMs' Liberty power
(internal power at every clock edge, 2.8 mW a 256x64 macro) almost half.
The clock tree and the registers take about 11%. Leakage is 2.2% at TT, and
the SLVT cells, which are about a fifth of the logic cells, give over three
quarters of the standard cells' leakage. Physical cells (taps and fill) draw
nothing. The ECO adds 0.59 mW, most of it switching power in the new and
rebuffered logic of the counts.

Release 1.2 gates every SRAM clock by its chip enable, so a macro's Liberty
power follows its accesses (about a quarter of the cycles in the workload),
and gates the clocks of 5,662 flops between their loads. The SRAMs' Liberty
power falls by 92.7 mW and the standard cells' by 8.3 mW, to 32.3 mW. The
stated access power is the same constant, and is now 58% of the total. The
sign-off configuration holds the total to at most 180 mW, the SRAMs' Liberty
power (the macros' power less the stated 92 mW) to at most 50 mW and the
standard cells to at most 36 mW, as goals on its own figures.

Port timing in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The constraints measure every port budget from the register nearest the mean
clock arrival, and that register is picked when the constraints are read. The
sign-off reads its parasitics first and picks ``gen_lane[3].u_lane.u_coder.low_q[15]``.
The flow's stages read the constraints straight after the database, with no
wire parasitics, and pick ``gen_lane[2].u_lane.u_above.sram_wdata[13]``, whose
wired clock arrives 8.9 ps later than the mean at FF. Every ``clk`` input
then launches about 8.7 ps later in the flow, so input hold reads better
there (``req_mode[8]`` +16.6 ps in the router against +7.4 ps at sign-off;
the +15 ps once quoted was the block's worst hold, on a scan path) and output
hold worse. The released stages are left as they are, so that release 1.0
rebuilds. The ECO stage reads the extracted parasitics before the
constraints, so its figures are those that the sign-off will see. Its
routed hold repair aims 15 ps past them on the ECO's own paths, and leaves
released ends and nets that the ECO did not change as they were: ``req_*``
+7.8 ps before the ECO and +8.6 ps after, in the router; the sign-off's worst
hold after the ECO is +5.2 ps at FF, on ``ctx_in_data[39]`` (run 015). The
repair of runs 013 and 014 had padded released ends too (``req_*`` +20.5 ps,
with 1,036 hold buffers in run 014).

Flat implementation
~~~~~~~~~~~~~~~~~~~

The block is one flat level. Lanes are kept together by placement regions,
not by hardening, so there is no timing across a hierarchy to close inside
it. In the SoC the block's drop and that of the parent's grid above its bumps
add, so the 2% is shared between the two levels. The integration notes give
the block's share as measured and what it leaves for the parent.

RTL freeze
----------

The RTL is frozen at commit c557fe3. The last changes before the freeze had
a reason each: the field writes of the above-row store and of the engine's
merge row buffer became loops over constant fields, because the mutation
check's re-emitted RTL read the variable part-select writes wrongly, and
``ctx_out_last`` became qualified by ``ctx_out_valid``, because the four-state
reset simulation found it unknown after reset. A later RTL change needs a
reason from a report, a review or a failing test, and the run that shows it.
The register clock gates of release 1.2 have theirs in the power split of
run 016 (section Register clock gates).

A change that moves the slot rotate into S1 was built and measured on the
routed flow's predecessor and not taken. The run records give its figures.

Measured figures
----------------

These figures come from runs and are entered when the run has been made.
Run 019 is ``make signoff`` on a clean checkout of commit 24a8177, with the
RTL and layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Value
   * - cell count at ``LANES`` = 4
     - synthesis
     - 87,358 cells by the sign-off's count, 12,358 registers, 89 clock
       gates (run 019)
   * - logic cells routed, SLVT share, removed masters
     - cell report on the routed DEF
     - 105,879 cells, SLVT 22.62% placed, 22.50% after the tree, 22.48%
       routed, no removed master (run 019)
   * - worst setup and hold slack, routed
     - flow's own extraction, SS and FF
     - +22.3 ps setup at SS, +8.1 ps hold (run 019)
   * - clock tree, ``clk``, late insertion at SS
     - clock report on the routed layout
     - 444.5 to 518.9 ps at the registers, 272.8 to 356.2 ps at the SRAM
       clock pins (run 019)
   * - SRAM clock lead over the feeding registers
     - ``make macro-lead``
     - 31.9 to 67.4 ps at FF, 67.9 to 130.9 ps at SS, four macros above the
       window's 112 ps at SS (run 019)
   * - hold buffers
     - ``make hold-sort``
     - 1,929, none at macro inputs: 256 at scan inputs, 1,476 at register
       inputs, 197 other (run 019)
   * - sign-off slack, every mode and corner
     - whole sign-off
     - +22.5 ps setup at SS, +6.7 ps hold at FF (run 019)
   * - power in the workload
     - sign-off power
     - 157.8 mW, of which 33.5 mW SRAM Liberty power and 92 mW stated SRAM
       access, an estimate (run 019)
   * - static IR drop, worst rail
     - sign-off IR check from the bumps
     - 0.94% (6.6 mV), an estimate (run 019)
   * - coverage and mutants
     - sign-off
     - 99.8% lines, 97.5% branches; 29 of 30 and 19 of 20 in control
       caught, the two survivors of release 1.0 (run 019)

Run 009 is ``make signoff`` on a clean checkout of commit 8392591, with the
RTL as frozen and the layout that release 1.0 carries.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Value
   * - cell count at ``LANES`` = 4
     - synthesis
     - 85,700 cells by the sign-off's count, 12,358 registers (run 009);
       86,453 in run 002
   * - outline W x H
     - floorplan script
     - 333.396 x 256.5 um (85,516 um2), L of 71,831 um2, inner corner at
       (200.016, 153.9), frozen (runs 004 to 009)
   * - utilization over the L
     - floorplan check
     - 64.9% placed, 66.3% routed (run 009)
   * - logic cells routed, SLVT share, removed masters
     - cell report on the routed DEF
     - 109,566 cells (without 729,326 fillers and taps), 21.98% SLVT, no
       removed master (run 009)
   * - worst setup and hold slack, routed
     - flow's own extraction, SS and FF
     - +39.0 ps setup at SS, +15.0 ps hold (run 009)
   * - router violations
     - detailed route
     - 0 (run 009)
   * - clock tree, ``clk``, late insertion at SS
     - clock report on the routed layout
     - 284 to 333 ps at the registers, 335 to 369 ps at the SRAMs; 22 ps
       skew at port registers by the sign-off (run 009)
   * - hold buffers
     - final stage
     - 8,294: 2,839 end at SRAM inputs, 3,726 at registers, 1,729 in logic
       before a register; 58 start at an input port (run 009)
   * - scan chains
     - scan shift simulation on the routed netlist
     - ten chains pass (run 009)
   * - equivalence with the RTL
     - equivalence check on the routed netlist
     - proved, 34 s (run 009). The sign-off's own netlist comparison leaves
       760 of its 41,059 compare points (lane 0's range products in
       ``u_coder.s3_bound_q``) to 20,000 random cycles (runs 009 to 012),
       so this proof is the one that covers them
   * - sign-off slack, every mode and corner
     - whole sign-off
     - +48.0 ps setup, +7.4 ps hold (run 009)
   * - static IR drop, worst rail
     - sign-off IR check from the bumps
     - 1.61% (11.3 mV) (run 009). An estimate, since the SRAM power is the
       stated 2 and 6 mW
   * - power in the workload
     - sign-off power
     - 258 mW, of which 218 mW in the macros (run 009), an estimate
   * - DRC
     - sign-off deck
     - no marker beyond a stock block's in 177 of 884 windows (run 009)
   * - coverage and mutants
     - sign-off
     - 99.8% lines, 97.7% branches; two mutants survive (run 009)
   * - symbols per 1000 cycles (goal 1333)
     - testbench, workload
     - 1333 (bench +test=workload)
   * - worst uncontended decode latency (at most 6, limit 7)
     - testbench, latency
     - 5 cycles (bench +test=latency)
