Pyrrhotite-EC interface
=======================

This is what the syntax engine, the codec DMA and software see of the block at
its ports and registers. Per-lane ports are packed vectors indexed by lane, so
lane ``n`` owns bit ``n`` of ``req_valid`` and slice ``n`` of ``req_addr``
(bits ``13n+12:13n``). Widths are given for one lane and multiply by ``LANES``
(4 as built). The specification (doc/specification.rst) explains how the
block works behind these ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.05 GHz (952 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate but the
       SRAM gates
   * - ``scan_in``
     - in
     - 10
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - south
     - scan chain outputs, low until the chains are stitched
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1 each
     - ``clk``
     - notch
     - request handshake
   * - ``req_mode``
     - in
     - 3
     - ``clk``
     - notch
     - request mode
   * - ``req_addr``
     - in
     - 13
     - ``clk``
     - notch
     - row and field, above-row field, or lane mask
   * - ``req_size``
     - in
     - 4
     - ``clk``
     - notch
     - alphabet size minus one, or bool flags
   * - ``req_symbol``
     - in
     - 5
     - ``clk``
     - notch
     - symbol, bit, above-row data or tile flags
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1 each
     - ``clk``
     - notch
     - result handshake
   * - ``rsp_symbol``
     - out
     - 5
     - ``clk``
     - notch
     - decoded symbol or bit, or above-row field
   * - ``bs_in_valid``, ``bs_in_ready``
     - in, out
     - 1 each
     - ``clk``
     - west
     - compressed input handshake (decode)
   * - ``bs_in_data``
     - in
     - 64
     - ``clk``
     - west
     - input word, first stream byte in bits 63:56
   * - ``bs_in_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of the tile
   * - ``bs_in_bytes``
     - in
     - 3
     - ``clk``
     - west
     - valid bytes of the last word, 0 means 8
   * - ``bs_out_valid``, ``bs_out_ready``
     - out, in
     - 1 each
     - ``clk``
     - west
     - compressed output handshake (encode)
   * - ``bs_out_data``
     - out
     - 64
     - ``clk``
     - west
     - output word, first stream byte in bits 63:56
   * - ``bs_out_last``
     - out
     - 1
     - ``clk``
     - west
     - last word of the tile
   * - ``bs_out_bytes``
     - out
     - 3
     - ``clk``
     - west
     - valid bytes of the last word, 0 means 8, and 0 on other words
   * - ``ctx_in_valid``, ``ctx_in_ready``
     - in, out
     - 1 each
     - ``clk``
     - south
     - frame context load from the DMA (shared)
   * - ``ctx_in_data``
     - in
     - 128
     - ``clk``
     - south
     - context beat
   * - ``ctx_out_valid``, ``ctx_out_ready``
     - out, in
     - 1 each
     - ``clk``
     - south
     - frame context stream to the DMA (shared)
   * - ``ctx_out_data``
     - out
     - 128
     - ``clk``
     - south
     - context beat
   * - ``ctx_out_last``
     - out
     - 1
     - ``clk``
     - south
     - beat 1023 of a stream
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring data in
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - shift the chain by one byte
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - south
     - commit the chain
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - south
     - last register of the chain

Request and result ports stand on the two inner notch edges in lane order,
bitstream ports on the west edge and all shared ports on the south edge.

Handshakes
----------

Every valid/ready pair follows the same rules, on the block's outputs and on
its inputs alike.

* A transfer takes place at a rising ``clk`` edge at which valid and ready are
  both high.
* Valid, once high, holds with its data until the transfer.
* Ready depends on nothing combinationally from the valid of its own port. It
  may be high while valid is low.
* Either side may hold off for any number of cycles. No transfer is ever lost
  or repeated because of a wait.

Each lane is independent of the others, except where the ordering rules below
say otherwise.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 24 20

   * - Mode
     - ``req_addr``
     - ``req_size``
     - ``req_symbol``
     - Result
   * - 0 decode symbol
     - [12:4] row, [3:0] first field of the slot
     - N - 1 (1 to 15)
     - unused
     - symbol 0 to N-1
   * - 1 encode symbol
     - as mode 0
     - N - 1
     - symbol 0 to N-1
     - none
   * - 2 decode bool
     - VP9: [12:4] row, [3:0] field of the probability. AV1: unused
     - [0] count-only (VP9), [3:1] reserved 0
     - count-only: [0] the value counted
     - the bit in [0], none when count-only
   * - 3 encode bool
     - as mode 2
     - as mode 2
     - [0] the bit, or the value counted
     - none
   * - 4 above-row read
     - [10:0] field 0 to 2047
     - unused
     - unused
     - the 5-bit field
   * - 5 above-row write
     - [10:0] field
     - unused
     - data
     - none
   * - 6 tile start
     - [LANES-1:0] lane mask of the frame, read on a first tile
     - unused
     - [0] first tile of the frame, [1] context-update tile (AV1), [2]
       encode tile
     - none
   * - 7 tile end
     - unused
     - unused
     - [0] last tile of the frame for this lane
     - none

Unused fields are ignored. A result appears on ``rsp_symbol`` with the unused
upper bits at 0. Results return in request order, one for every decode
symbol, every decode bool that is not count-only and every above-row read.

An AV1 symbol of ``N`` symbols uses the slot of ``S`` fields at
``req_addr[3:0]``, where ``S`` is the smallest of 2, 4, 8 and 16 that is at
least ``N``. An AV1 bool is equiprobable and reads no row. A VP9 bool codes
with the current probability of its field and adds one to the count of the
coded bit. A count-only bool adds one to the count of ``req_symbol[0]``,
codes nothing and returns nothing. It uses mode 2 in a decode tile and mode 3
in an encode tile. The syntax engine sends one for every decision that VP9
counts but does not code.

A VP9 bool whose probability the frame context does not adapt (a literal bit
at 128, a token category or tail node, a segmentation or key-frame
probability) goes to the field that holds its value in the probability
ladder. Software writes the ladder, value ``p`` as ``{p, p}``, into every VP9
context it loads (Pyrrhotite-EC block specification, section Fixed
probabilities). A ladder field is counted and merged like any other, so its
value in the merged context is never used.

A tile start's codec is the applied codec mode at the moment the lane takes
the tile start. The tile's lane mask names every lane that codes a tile of
the frame. A frame is begun by the oldest first tile start that is not yet
part of a frame, in the order of the ``req`` handshakes that took them, and
first tile starts taken at the same edge count in lane order, lowest lane
first. The engine takes the mask of that tile start. A later first tile start
from a lane in the mask that has not yet ended its last tile of the frame
joins the frame, and its own mask is ignored. One from
a lane outside the mask waits for the next frame, where it again takes its
turn by age. The order holds however long the requests ahead of each first
tile start in its lane take.

Protocol errors
~~~~~~~~~~~~~~~

The outcome of the following is not defined, and the testbench never sends
them.

* an encode request (modes 1, 3) in a decode tile, or a decode request
  (modes 0, 2) in an encode tile
* a symbol request (modes 0, 1) in a VP9 tile, or a count-only bool in an AV1
  tile
* an AV1 slot whose first field is not a multiple of ``S``
* a VP9 bool to a row below 496 that names a field above 3
* a symbol or bool request outside a tile (before the first tile start after
  a reset, or between a tile end and the next tile start)
* a tile start while the lane's tile is still open
* a tile start that is not a first tile from a lane that has not yet started
  the frame, or a first tile whose mask leaves out its own lane
* two context-update tiles in one frame, or tiles of one frame in different
  codec modes

Above-row accesses are allowed at any time, inside or outside a tile. The
above-row store is not cleared by a tile start or a reset, and a field never
written since power-up reads an undefined value.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A lane codes one symbol-class request every three cycles in steady state, so
four lanes code 1333 symbols per 1000 cycles when requests, results and
bitstream words keep up. A decode taken at edge 0 by an otherwise idle lane
with a loaded tile, a full input window and ``rsp_ready`` high returns its
result at edge 5, and never later than edge 6. The specification's limit is
7.

Beyond that, the cycle in which a result appears is free. A request behind
other work of its lane waits for it, and an issue that meets its bank's
write-back waits one cycle, whatever the request's mode. An AV1 bool reads no
row, but whether it waits behind a same-bank symbol is left to the design, so
a verifier may check its value and order, not its cycle. Fields of a row that
no request addresses never change when or what a lane returns.

Bitstream words
---------------

Every tile's stream starts on a word boundary. A 64-bit word carries eight
bytes, the first in bits 63:56.

Decode. The lane takes words on ``bs_in`` as its coder needs them. The word
with ``bs_in_last`` ends the tile, and ``bs_in_bytes`` gives its valid bytes
from the top (0 means 8). ``bs_in_bytes`` is ignored on other words. The
decoder reads zero bits after the last valid byte. The lane takes no word
before its decode tile has started, after a reset as well as after an earlier
tile, and none past a last word before its next decode tile has started. At a
tile end it drops any words of the tile that it has not used, up to and
including the last one. AV1 decoding follows the AV1 Bitstream and Decoding
Process Specification, section 8.2. For VP9 the lane performs ``init_bool``
and reads the marker bool itself (VP9 Bitstream and Decoding Process
Specification, section 9.2).

Encode. The lane emits words on ``bs_out`` as they fill. At a tile end the
coder terminates the stream and the lane emits the last word with
``bs_out_last`` and its valid byte count in ``bs_out_bytes``. Bytes past the
last valid byte are zero. The AV1 termination is that of the reference
encoder's ``od_ec_enc_done``, and carries are resolved with a count of pending
0xFF bytes. A VP9 tile starts with the marker bool 0 and ends with 32 zero
bools at probability 128, as the reference encoder's ``vpx_stop_encode``
does. Note that the lane does not append the zero byte that
``vpx_stop_encode`` adds after a last byte of the form 110xxxxx, so such a
tile ends on that byte. An empty encode tile still emits its terminating
bytes.

Frame context
-------------

A frame context is 512 rows of 256 bits, moved as 1024 beats of 128 bits.
Beat ``2r`` carries bits 127:0 of row ``r`` and beat ``2r+1`` bits 255:128.

``ctx_in`` takes exactly 1024 beats and has no last flag. The block raises
``ctx_in_ready`` only while its frame context is empty, which is after a reset
and after each frame has ended. A frame has ended once the engine has read
the last row of its VP9 merge or AV1 context-update stream, or at once when an
AV1 frame has no context-update tile. Up to five beats of the stream can then
still wait on ``ctx_out``, so the next context may start to load before they
are taken. The DMA may offer the next context at any time, and the beats
wait.

``ctx_out`` carries streams of 1024 beats, with ``ctx_out_last`` on beat 1023
only. There are two kinds.

* AV1 context-update stream: at the end of the tile flagged as the
  context-update tile, the lane's 512 rows as they stand, counts included.
* VP9 merged context: at the end of every VP9 frame, the merged frame context.

Row formats
~~~~~~~~~~~

AV1. Field ``f`` is bits ``16f+15:16f``. A CDF of ``N`` symbols in a slot of
``S`` fields has ``cdf[0]`` to ``cdf[N-2]`` in its first fields (15-bit
values, bit 15 = 0), unused fields up to ``S-2``, and in field ``S-1`` its
count field: bit 15 = 1, bits 5:0 the count, bits 14:6 = 0. The block zeroes
the count of every marked field when it loads a tile, so the counts in a
loaded context do not matter.

VP9, rows 0 to 495. Fields 0 to 3 are probabilities, each with the saved
probability in bits 15:8 and the current one in bits 7:0. Fields 4 to 13 hold
the counts in the block and should be loaded as 0. Field 14 bits 1:0 give the
class (0 coefficient, 1 mode, 2 motion vector, 3 high precision). Field 15 is
unused. From release 1.1 (ECO 1) the counts are 23 bits, and bits 249:226 (field
14 bits 15:2 and field 15 bits 9:0) hold their upper three bits in the block,
so software must load them as 0 too. Probability ``j`` has the upper bits of
``ct0`` in bits ``226+6j+2:226+6j`` and those of ``ct1`` in bits
``229+6j+2:229+6j``. The merged context returns these bits as loaded.

VP9, rows 496 to 511. Sixteen probabilities of class mode, in the same format.

The merged VP9 context has ``{new, new}`` in every probability of an enabled
class, ``{cur, cur}`` in every other one, zeros in fields 4 to 13, and fields
14 and 15 as loaded. For example, a coefficient probability loaded as
``0x80C8`` (saved 128, current 200) whose frame counts are 12 zeros and 12
ones comes back as ``0x8080`` with coefficient adaptation enabled and update
factor 112.

Configuration registers
-----------------------

The ring is a chain of ``LANES`` + 2 byte registers on ``ring_clk``. At each
edge with ``ring_shift`` high, R0 takes ``ring_in`` and R(k) takes R(k-1).
``ring_out`` shows R(LANES+1). To load a configuration, software shifts
``LANES`` + 2 bytes, the tile setup of the highest lane first and the mode
byte last, and then raises ``ring_update`` for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Register
     - Bits
     - Meaning
   * - R0 mode
     - 0
     - codec: 0 AV1, 1 VP9
   * -
     - 1
     - VP9 coefficient update factor 128 (the frame after a key frame)
   * -
     - 2
     - VP9: adapt coefficient probabilities at frame end
   * -
     - 3
     - VP9: adapt mode probabilities
   * -
     - 4
     - VP9: adapt motion-vector probabilities
   * -
     - 5
     - VP9: adapt high-precision probabilities
   * -
     - 7:6
     - reserved, write 0
   * - R1 enables
     - n
     - lane ``n`` enabled (bits at and above ``LANES`` ignored)
   * - R(2+n) tile setup
     - 0
     - ``disable_cdf_update`` for lane ``n`` (AV1)
   * -
     - 7:1
     - reserved, write 0

After a reset the core uses its defaults: AV1, all lanes enabled, tile setup 0
and mode bits 0.

``ring_update`` commits the chain. At the ``ring_clk`` edge at which it is
high, the ring takes the chain as it stands after that edge into a held copy,
so a byte shifted in at the same edge is part of it. Software may shift the
chain again from the next ring cycle. The ring moves the held copy into its
committed registers at the first ring cycle with no handshake running and
hands them to the core. While the core is out of reset this happens, and the
configuration is applied, within 16 ``ring_clk`` cycles of ``ring_update``.
A later ``ring_update`` replaces the held copy, so the configuration
committed last is the one applied, and one given during a handshake is served
after it.

An update given while ``rst_n`` is low is applied after the core's reset and
its wait, whatever is shifted into the chain meanwhile. If the ring has
already begun to hand the core the configuration committed before, as after
any core reset, the held update follows that handshake.

The core applies a configuration as follows.

* Codec mode and tile setup take effect for a lane at its next tile start.
* The mode byte takes effect for the next frame, at its first tile start.
* An enable takes effect at once.
* A disable takes effect in the first cycle in which the lane is idle
  (nothing queued or in flight, and no result or word waiting for ``rsp`` or
  ``bs_out``), takes no request, and has no engine work pending: no load pass
  or tile handshake, no AV1 context-update tile whose rows the engine has not
  yet read, and no VP9 frame that it takes part in whose merge is not done.
  From then on the lane holds ``req_ready`` and ``bs_in_ready`` low, and it
  resumes where it stopped when it is enabled again. A lane can be disabled
  between the requests of an open encode tile. Bytes of that tile that wait
  for later symbols stay in the lane while it is disabled, and the tile goes
  on with them after the enable.

The committed configuration cannot be read back. ``ring_out`` only shows the
chain.

VP9 counts off (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~

ECO 2 gives R0 bit 6 a meaning in the ECO 2 layout. The base layout keeps it
reserved, as the table above says.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Register
     - Bits
     - Meaning (ECO 2 layout)
   * - R0 mode
     - 6
     - VP9 counts off: the frame counts nothing, and its merge adapts no
       class

A VP9 stream coded with frame-parallel decoding or error resilience does no
backward adaptation, so its counts are never used. In a VP9 frame with bit 6
set, VP9 bools and count-only bools change no count. The lane codes and
returns every bool as it would with the bit clear, so ``rsp_symbol`` and
``bs_out`` do not change, but for these requests it writes back no CDF row
and does not access its count macro. The counts stay as the frame's first
tile start cleared them.

The frame-end merge of such a frame adapts no class, whatever bits 2 to 5
say. Every probability comes back as ``{cur, cur}``, with zeros in fields 4
to 13 and fields 14 and 15 as loaded, so the frame context keeps the
probabilities that the frame header set. Take the coefficient probability
loaded as ``0x80C8`` (saved 128, current 200) from the example above, coded
with 12 zeros and 12 ones. With bits 2 and 6 set it comes back as ``0xC8C8``.
With bit 2 alone it comes back as ``0x8080``, and merging zero counts would
also give ``0x8080`` because the merge starts from the saved probability.

Like the rest of the mode byte, the bit takes effect for the next frame. The
engine latches it when it accepts the frame's first tile start. Each lane
takes the engine's copy when its own first load pass of the frame begins and
keeps it for its later tiles of the frame. A lane never takes the bit from
the applied configuration, which may already be the next frame's. So a mode
byte applied while the previous frame merges acts on the next frame only,
and a lane that starts a frame after software has applied the next frame's
mode byte still counts as the frame does. A lane that sits out a frame takes
the bit of the next frame it codes.

The core reset clears the bit with the rest of the mode byte, and the
committed configuration then comes back as for any core reset. A ring reset
clears the chain, so the bit is 0 in a later commit that shifts nothing new,
but the core keeps the bit that it applied last. AV1 frames ignore the bit.

Resets
------

Each reset acts on its own domain only. If a reset is first sampled low at
edge ``e`` and first sampled high again at edge ``f``, the logic of its domain
takes the reset at the edges ``e+2`` to ``f+1``. No port of that domain
transfers at the edges ``e+3`` to ``f+1``. A transfer at edge ``e`` or
``e+1`` may still be taken, and it is lost with the reset. A lane's ready and
valid outputs (``req_ready``, ``rsp_valid``, ``bs_in_ready`` and
``bs_out_valid``) are low from edge ``e+2``, so a result or word still waiting
then is withdrawn without a transfer. The shared ports may still transfer at
edge ``e+2`` (``ctx_out`` keeps a waiting beat up to that edge), and such a
transfer is lost as well. From edge ``f+2`` on, the ports follow their normal
rules, and an offer in the first cycle after the reset is taken as soon as
ready is high. The design may raise a ready at any edge from ``f+2`` on. The
minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles
for ``ring_rst_n``, and ``ring_rst_n`` must be asserted at power-up no later
than ``rst_n`` is released.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Ports
     - In ``rst_n``
     - After ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - ``req_*``, ``rsp_*``
     - ``req_ready`` and ``rsp_valid`` low
     - queues empty, no tile open, pending results lost
     - unaffected
   * - ``bs_in_*``, ``bs_out_*``
     - ``bs_in_ready`` and ``bs_out_valid`` low
     - a tile in progress is lost
     - unaffected
   * - ``ctx_in_*``, ``ctx_out_*``
     - ``ctx_in_ready`` and ``ctx_out_valid`` low
     - context empty, ``ctx_in_ready`` high, a stream in progress is lost
     - unaffected
   * - ``ring_*``
     - unaffected
     - unaffected
     - in reset: shifts and updates ignored, ``ring_out`` 0 from edge
       ``e+3``. After it: chain and held copy 0, nothing pending,
       committed-valid clear
   * - applied configuration
     - defaults
     - defaults, then the committed configuration again within 16
       ``ring_clk`` cycles if one was committed since the last ring reset,
       and any update given during the reset after it
     - kept

After both resets the core keeps its defaults until the next ``ring_update``.
A ``ring_update`` given after a ring reset with no new shift commits the
cleared chain, which is codec mode 0 with every lane disabled.
After ``rst_n`` alone, traffic that depends on the configuration must wait the
16 ``ring_clk`` cycles for it to be applied again.

Ordering and shared resources
-----------------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is free and every order gives the same results.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two symbols on one CDF, back to back
     - the second codes with the CDF as adapted by the first, at any spacing,
       exactly as coding one after the other
   * - two VP9 bools on one probability, back to back
     - the second's count includes the first, in a row or in the count macro
   * - two CDFs of one row, back to back
     - both adaptations are kept in the row
   * - above-row write, then read of the same field
     - the read returns the written value. A read before a write returns the
       old value, and writes to two fields of one word both stay
   * - tile start while another lane loads
     - the lane waits for the next broadcast pass and then loads the whole
       frame context. Only the timing differs
   * - engine reads a lane (context-update stream or VP9 merge)
     - only between that lane's accepted tile end and its next tile start.
       The lane's next tile start is held until the read is done, and later
       requests queue behind it
   * - configuration update during a tile
     - the lane keeps its latched codec and tile setup to the end of the
       tile, and the engine keeps the frame's mode byte. A disable waits for
       the lane to be idle. To control which tile takes a new setting,
       software waits for it to be applied before the tile start
   * - ``rst_n`` or ``ring_rst_n`` against any port
     - as in the reset table. A reset of one domain never stops or corrupts a
       transfer of the other
   * - DMA offers ``ctx_in`` while tiles are coding
     - held: ``ctx_in_ready`` stays low from the load of a context until its
       frame has ended. The beats are taken afterwards
   * - tile start before the frame context is loaded
     - held until all 1024 beats are written
   * - next frame's tile start during the current frame's merge or stream
     - held until the frame has ended and the next context is loaded. The same
       holds for a lane that has ended its last tile, or is not in the
       frame's mask, while the frame runs
   * - first tile starts of two frames waiting together
     - the one taken first on ``req`` begins the next frame, even if the other
       reaches the engine earlier. A first tile start from a lane outside the
       frame's mask is held for the frame after it
   * - first tile starts taken on ``req`` at the same edge
     - they count in lane order, lowest lane first, so the lowest lane's mask
       is the frame's when no older first tile start waits
   * - lanes ending their last tiles in the same cycle
     - order free
   * - ``rsp_ready``, ``bs_out_ready`` or ``ctx_out_ready`` held low
     - the lane or stream pauses, nothing is lost, and a tile end completes
       only once its last word has been taken
