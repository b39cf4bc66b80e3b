diff --git a/model/block.py b/model/block.py
index 246b212..7c987cf 100644
--- a/model/block.py
+++ b/model/block.py
@@ -66,13 +66,16 @@ def frame_mask(tiles):
     return tiles[0].start.addr & ((1 << LANES) - 1)
 
 
-def run(requests, bs_in, ctx_in, ring=(), preloads=None):
+def run(requests, bs_in, ctx_in, ring=(), preloads=None, modes=None):
     """requests and bs_in per lane (lists of Request or Repeat, and of (last, bytes, data)),
     ctx_in beats, ring bytes. preloads maps (frame, lane) to in-row counts
     (row, prob, bit, value) that a bench writes into the lane's CDF store by
-    backdoor after the frame's tile-start load. Returns the expected outputs."""
+    backdoor after the frame's tile-start load. modes gives each frame's mode
+    byte where a bench changes it between frames, as the engine latches it at
+    the frame's first tile start. Returns the expected outputs."""
     preloads = preloads or {}
-    config = Config.from_ring(ring)
+    ring_config = Config.from_ring(ring)
+    config = ring_config
     lanes = [Lane(index) for index in range(LANES)]
     pending = []
     for index, lane in enumerate(lanes):
@@ -88,13 +91,24 @@ def run(requests, bs_in, ctx_in, ring=(), preloads=None):
     while any(pending):
         if CONTEXT_BEATS * (frame + 1) > len(ctx_in):
             raise CaseError(f"frame {frame} has no frame context")
+        if modes is not None:
+            if frame >= len(modes):
+                raise CaseError(f"frame {frame} has no mode byte")
+            config = Config(modes[frame], ring_config.enables, ring_config.setup)
         context = rows_from_beats(ctx_in[CONTEXT_BEATS * frame:CONTEXT_BEATS * (frame + 1)])
 
         # The frame's lanes must be exactly those with frames left, all
         # naming one mask, or which lane joins which frame would depend on
-        # the order of tile starts.
+        # the order of tile starts. A bench that sets the mode byte frame by
+        # frame may also disable a lane for a frame, and that lane waits
+        # outside the mask with its next frame.
         waiting = {index for index in range(LANES) if pending[index]}
         masks = {frame_mask(pending[index][0]) for index in waiting}
+        if modes is not None:
+            masks = {mask for mask in masks
+                     if all(index in waiting and frame_mask(pending[index][0]) == mask
+                            for index in range(LANES) if mask >> index & 1)}
+            waiting = {index for index in waiting if masks and next(iter(masks)) >> index & 1}
         if len(masks) != 1:
             raise CaseError(f"frame {frame}: lanes name different masks {sorted(masks)}")
         mask = masks.pop()
@@ -108,7 +122,7 @@ def run(requests, bs_in, ctx_in, ring=(), preloads=None):
             for tile in pending[index].pop(0):
                 loads = not config.vp9 or tile.start.symbol & 1
                 lane.begin_tile(tile.start, config.vp9, config.setup[index],
-                                context if loads else None)
+                                context if loads else None, config.counts_off)
                 if loads:
                     for row, prob, bit, value in preloads.pop((frame, index), ()):
                         lane.preload_count(row, prob, bit, value)
@@ -129,6 +143,8 @@ def run(requests, bs_in, ctx_in, ring=(), preloads=None):
             ctx_out.extend(stream(context))
         frame += 1
 
+    if modes is not None and len(modes) != frame:
+        raise CaseError(f"{len(modes)} mode bytes for {frame} frames")
     if preloads:
         raise CaseError(f"preloads for frames and lanes that never load: {sorted(preloads)}")
     for lane in lanes:
@@ -137,6 +153,6 @@ def run(requests, bs_in, ctx_in, ring=(), preloads=None):
     return Result(lanes, ctx_out)
 
 
-def run_words(request_words, bs_in, ctx_in, ring=()):
+def run_words(request_words, bs_in, ctx_in, ring=(), modes=None):
     return run([[Request.from_word(word) for word in words] for words in request_words],
-               bs_in, ctx_in, ring)
+               bs_in, ctx_in, ring, modes=modes)
diff --git a/model/engine.py b/model/engine.py
index 3ed4d61..68f2f84 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -29,8 +29,13 @@ class Config:
     def after_key(self):
         return bool(self.mode & 2)
 
+    @property
+    def counts_off(self):
+        """VP9 counts off (ECO 2): no lane counts, and the merge adapts no class."""
+        return bool(self.mode & 0x40)
+
     def adapts(self, cls):
-        return bool(self.mode & (4 << cls))
+        return not self.counts_off and bool(self.mode & (4 << cls))
 
     @classmethod
     def from_ring(cls, ring_bytes, lanes=LANES):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6c7d8b8..b4a7229 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,7 @@ ADAPT_COEFFICIENT = 0x04
 ADAPT_MODE = 0x08
 ADAPT_MOTION_VECTOR = 0x10
 ADAPT_HIGH_PRECISION = 0x20
+COUNTS_OFF = 0x40
 ALL_LANES = (1 << LANES) - 1
 
 
@@ -218,8 +219,9 @@ def encoded_bytes(tile, context, vp9, setup):
 
 
 class FrameSpec:
-    def __init__(self, rows):
+    def __init__(self, rows, mode=None):
         self.rows = list(rows)
+        self.mode = mode
         self.tiles = {index: [] for index in range(LANES)}
 
     def tile(self, lane, rnd, encode, **options):
@@ -238,11 +240,18 @@ class Case:
         self.config = Config.from_ring(ring or ())
         self.frames = []
 
-    def frame(self, rows):
-        frame = FrameSpec(rows)
+    def frame(self, rows, mode=None):
+        """A frame, with its own mode byte where the bench changes it before the frame."""
+        frame = FrameSpec(rows, mode)
         self.frames.append(frame)
         return frame
 
+    @property
+    def modes(self):
+        if all(frame.mode is None for frame in self.frames):
+            return None
+        return [self.config.mode if frame.mode is None else frame.mode for frame in self.frames]
+
     def build(self):
         requests = [[] for _ in range(LANES)]
         bs_in = [[] for _ in range(LANES)]
@@ -264,8 +273,8 @@ class Case:
                         continue
                     data = tile.data
                     if data is None:
-                        data = encoded_bytes(tile, frame.rows, self.config.vp9,
-                                             self.config.setup[index])
+                        vp9 = self.config.vp9 if frame.mode is None else bool(frame.mode & VP9)
+                        data = encoded_bytes(tile, frame.rows, vp9, self.config.setup[index])
                     words = pack_words(data)
                     # Bytes past bs_in_bytes carry junk, which the lane must read as zeros.
                     if tile.garbage and len(data) % 8:
@@ -274,7 +283,7 @@ class Case:
                         words[-1] = (last, valid, value | junk)
                     bs_in[index].extend(words)
 
-        result = block.run(requests, bs_in, ctx_in, self.ring or ())
+        result = block.run(requests, bs_in, ctx_in, self.ring or (), modes=self.modes)
         for index in range(LANES):
             got = result.responses[index]
             if len(got) != len(expected[index]):
@@ -410,6 +419,9 @@ def write_case(case, out_dir):
     folder.mkdir(parents=True, exist_ok=True)
     lengths = {}
     lengths["ring.hex"] = write_hex(folder / "ring.hex", case.name, list(case.ring or ()), 2)
+    modes = getattr(case, "modes", None)
+    if modes is not None:
+        lengths["modes.hex"] = write_hex(folder / "modes.hex", case.name, modes, 2)
     lengths["ctx_in.hex"] = write_hex(folder / "ctx_in.hex", case.name, ctx_in, 32)
     if case.program is not None:
         with open(folder / "program.txt", "w") as handle:
@@ -1118,6 +1130,102 @@ def case_count_limit():
     return case
 
 
+# VP9 counts off (ECO 2)
+
+COUNTS_ON_MODE = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
+COUNTS_OFF_MODE = COUNTS_ON_MODE | COUNTS_OFF
+COUNTS_OFF_ROWS = [row for row in range(0, 24) if row != VP9_EXAMPLE_ROW] + list(range(496, 512))
+HEADER_FIELD = (128 << 8) | 200
+
+
+def counts_off_tile(case, frame, lane, rows, encode, header=False):
+    """Bools on in-row and count-macro probabilities, a fifth of them count-only."""
+    rnd = case.rnd
+    tile = frame.tile(lane, rnd, encode=encode)
+    for row_index in (lane, 496 + lane):
+        tile.vp9_bool(row_index, 1, sample_bit(rnd, field(rows[row_index], 1) & 0xFF))
+    if header:
+        for bit in [0] * 12 + [1] * 12:
+            tile.vp9_bool(VP9_EXAMPLE_ROW, 0, bit)
+    vp9_tile_ops(case, tile, rows, 60, COUNTS_OFF_ROWS, count_only=0.2)
+    return tile
+
+
+def header_updated(rows):
+    """Field 0 of the example row set by the frame header: saved 128, current 200, coefficient class."""
+    rows[VP9_EXAMPLE_ROW] = set_field(rows[VP9_EXAMPLE_ROW], 0, HEADER_FIELD)
+    set_vp9_class(rows, VP9_EXAMPLE_ROW, 0)
+
+
+def streamed_field(result, number, row_index, prob):
+    beats = [data for _, data in result.ctx_out[CONTEXT_BEATS * number:CONTEXT_BEATS * (number + 1)]]
+    return field(rows_from_beats(beats)[row_index], prob)
+
+
+# Frames of the counts_off case: mode byte, tiles a lane, and whether lane 0
+# codes the header-updated field. The bench changes the mode byte while the
+# previous frame merges (frames 1 and 2), while some lanes have started the
+# frame and others not (frames 3 and 4), disables lane 3 for frame 4, and
+# resets the ring alone before frame 6.
+COUNTS_OFF_FRAMES = [
+    (COUNTS_ON_MODE, {0: 1, 1: 1, 2: 1, 3: 1}, False),
+    (COUNTS_OFF_MODE, {0: 2, 1: 2, 2: 1, 3: 1}, True),
+    (COUNTS_ON_MODE, {0: 1, 1: 1, 2: 1, 3: 1}, True),
+    (COUNTS_ON_MODE, {0: 2, 1: 2, 2: 1, 3: 1}, False),
+    (COUNTS_OFF_MODE, {0: 2, 1: 2, 2: 1}, True),
+    (COUNTS_ON_MODE, {0: 1, 1: 1, 2: 1, 3: 1}, False),
+    (COUNTS_OFF_MODE, {0: 1, 1: 1, 2: 1, 3: 1}, True),
+]
+
+
+def case_counts_off():
+    """VP9 frames with counts off and on in turn, on every lane.
+
+    A counts-off frame with coefficient adaptation enabled keeps the header's
+    probability of the example field (saved 128, current 200) as 0xC8C8,
+    where its twelve zeros and twelve ones merge to 0x8080 in a counts-on
+    frame. Lane 3 sits out frame 4.
+    """
+    case = Case("counts_off", ring=Config.ring_bytes(COUNTS_ON_MODE, ALL_LANES, [0] * LANES))
+    rnd = case.rnd
+    rows = vp9_context(rnd)
+    for number, (mode, tiles, header) in enumerate(COUNTS_OFF_FRAMES):
+        if number:
+            _, _, _, result = case.build()
+            beats = [data for _, data in result.ctx_out][-CONTEXT_BEATS:]
+            rows = vp9_next_context(rnd, rows_from_beats(beats))
+        if header:
+            header_updated(rows)
+        frame = case.frame(rows, mode)
+        for lane, count in tiles.items():
+            for tile in range(count):
+                counts_off_tile(case, frame, lane, rows, (lane + tile + number) % 2 == 1,
+                                header=header and lane == 0 and tile == 0)
+
+    _, _, _, result = case.build()
+    for number, (mode, _, header) in enumerate(COUNTS_OFF_FRAMES):
+        if header:
+            expected = HEADER_FIELD if mode & COUNTS_OFF else 0x8080
+            merged = streamed_field(result, number, VP9_EXAMPLE_ROW, 0)
+            require(case, merged == (expected & 0xFF) * 0x101,
+                    f"frame {number} merges the header field to {merged:#06x}")
+    return case
+
+
+def case_counts_off_short():
+    """One VP9 frame with counts off on every lane, the header-updated field kept as 0xC8C8."""
+    case = Case("counts_off_short", ring=Config.ring_bytes(COUNTS_OFF_MODE, ALL_LANES, [0] * LANES))
+    rnd = case.rnd
+    rows = vp9_context(rnd)
+    header_updated(rows)
+    frame = case.frame(rows)
+    for lane in range(LANES):
+        counts_off_tile(case, frame, lane, rows, lane % 2 == 1, header=lane == 0)
+    _, _, _, result = case.build()
+    require(case, streamed_field(result, 0, VP9_EXAMPLE_ROW, 0) == 0xC8C8, "the header field is not kept")
+    return case
+
+
 CASES = {
     "basic": case_basic,
     "latency": case_latency,
@@ -1135,6 +1243,8 @@ CASES = {
     "count_limit": case_count_limit,
     "count_every": case_count_every,
     "count_near": case_count_near,
+    "counts_off": case_counts_off,
+    "counts_off_short": case_counts_off_short,
 }
 
 
diff --git a/model/lane.py b/model/lane.py
index b0b2eed..41de21e 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -179,6 +179,7 @@ class Lane:
         self.store = [0] * ROWS
         self.counts = [0] * COUNT_WORDS
         self.above = [None] * ABOVE_FIELDS
+        self.counts_off = False
         self.bs_in = []
         self.responses = []
         self.bs_out = []
@@ -186,8 +187,11 @@ class Lane:
 
     # tile framing
 
-    def begin_tile(self, request, vp9, setup, context):
-        """Starts a tile; context is the frame's rows when the tile loads."""
+    def begin_tile(self, request, vp9, setup, context, counts_off=False):
+        """Starts a tile; context is the frame's rows when the tile loads.
+
+        A loading tile takes the frame's counts-off bit, and the lane keeps it
+        for its later tiles of the frame."""
         if self.in_tile:
             raise CaseError(f"lane {self.index}: tile start inside a tile")
         self.in_tile = True
@@ -195,6 +199,8 @@ class Lane:
         self.adapt = not (setup & 1)
         self.encode = bool(request.symbol & 4)
 
+        if context is not None:
+            self.counts_off = counts_off
         if not vp9:
             self.store = [av1_load_row(row) for row in context]
         elif request.symbol & 1:
@@ -344,6 +350,8 @@ class Lane:
 
     def _count(self, row_index, prob_index, bit, times=1):
         """Adds times to one count, which stops at its maximum."""
+        if self.counts_off:
+            return
         if row_index < VP9_COUNT_ROW:
             row = self.store[row_index]
             value = min(in_row_count(row, prob_index, bit) + times, (1 << IN_ROW_COUNT_BITS) - 1)
diff --git a/tests/test_model.py b/tests/test_model.py
index 7b169c3..1c79e2c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -982,6 +982,8 @@ def test_case_lengths(name):
         assert all(lengths[f"lane{index}_req.hex"] == 0 for index in range(lane.LANES))
     if (folder / "preload.txt").exists():
         expected_files.add("preload.txt")
+    if (folder / "modes.hex").exists():
+        expected_files.add("modes.hex")
     expected_files |= {f"lane{index}_{kind}.hex" for index in range(lane.LANES)
                        for kind in ("req", "bsin", "rsp", "bsout")}
     assert set(lengths) == expected_files
@@ -1013,12 +1015,13 @@ def test_case_replays_through_model(name):
                 for bit in (0, 1):
                     if lane.in_row_count(int(mask, 16), prob, bit):
                         counts.append((int(row), prob, bit, lane.in_row_count(int(data, 16), prob, bit)))
+    modes = values("modes.hex") if (folder / "modes.hex").exists() else None
     if (folder / "program.txt").exists():
         lines = program.read((folder / "program.txt").read_text())
         result = block.run(program.lane_requests(lines), bs_in, values("ctx_in.hex"), values("ring.hex"), preloads)
     else:
         result = block.run_words([values(f"lane{index}_req.hex") for index in range(lane.LANES)],
-                                 bs_in, values("ctx_in.hex"), values("ring.hex"))
+                                 bs_in, values("ctx_in.hex"), values("ring.hex"), modes)
     for index in range(lane.LANES):
         assert result.responses[index] == values(f"lane{index}_rsp.hex")
         assert result.bs_out[index] == words68(f"lane{index}_bsout.hex")
@@ -1031,3 +1034,123 @@ def test_vp9_merge_case_passes_two_to_the_sixteen():
                 if request.mode in (DECODE_BOOL, ENCODE_BOOL) and request.addr == (500 << 4) | 3
                 and request.size & 1 and request.symbol == 0)
     assert zeros > 1 << 16
+
+
+# VP9 counts off (ECO 2)
+
+COUNTS_ON = 0x3D
+COUNTS_OFF = 0x7D
+
+
+def counts_off_frame(rnd, rows, lanes=range(lane.LANES), header=False):
+    """Requests of one VP9 frame on the given lanes, bools and count-only bools."""
+    requests = [[] for _ in range(lane.LANES)]
+    mask = sum(1 << index for index in lanes)
+    for index in lanes:
+        requests[index].append(tile_start(True, encode=True, mask=mask))
+        if header and index == 0:
+            for bit in [0] * 12 + [1] * 12:
+                requests[index].append(Request(ENCODE_BOOL, (gen_cases.VP9_EXAMPLE_ROW << 4), 0, bit))
+        for _ in range(80):
+            row = rnd.choice(gen_cases.COUNTS_OFF_ROWS)
+            prob = rnd.randrange(4 if row < lane.VP9_COUNT_ROW else 16)
+            requests[index].append(Request(ENCODE_BOOL, (row << 4) | prob, rnd.randrange(2), rnd.randrange(2)))
+        requests[index].append(tile_end(True))
+    return requests
+
+
+def header_rows(rnd):
+    rows = gen_cases.vp9_context(rnd)
+    gen_cases.header_updated(rows)
+    return rows
+
+
+def test_counts_off_merge_keeps_header_value():
+    config = engine.Config(COUNTS_OFF)
+    for cls in range(4):
+        assert not config.adapts(cls)
+        assert engine.merge_field(gen_cases.HEADER_FIELD, 12, 12, cls, config) == 0xC8C8
+    assert engine.merge_field(gen_cases.HEADER_FIELD, 12, 12, 0, engine.Config(COUNTS_ON)) == 0x8080
+    assert engine.Config.from_ring(engine.Config.ring_bytes(COUNTS_OFF, 0xF, [0] * lane.LANES)).counts_off
+
+
+def test_counts_off_lane_counts_nothing():
+    rnd = random.Random(61)
+    rows = header_rows(rnd)
+    requests = counts_off_frame(rnd, rows, header=True)
+    beats = engine.beats_from_rows(rows)
+    counted = block.run(requests, [[]] * lane.LANES, beats, engine.Config.ring_bytes(COUNTS_ON, 0xF, [0] * 4))
+    quiet = block.run(requests, [[]] * lane.LANES, beats, engine.Config.ring_bytes(COUNTS_OFF, 0xF, [0] * 4))
+    # coding unchanged, no count and no row changed
+    assert quiet.bs_out == counted.bs_out
+    for index in range(lane.LANES):
+        assert quiet.lanes[index].counts == [0] * lane.COUNT_WORDS
+        assert quiet.lanes[index].store == [lane.vp9_load_row(row, value) for row, value in enumerate(rows)]
+        assert counted.lanes[index].store != quiet.lanes[index].store
+    merged = engine.rows_from_beats([data for _, data in quiet.ctx_out])
+    assert field(merged[gen_cases.VP9_EXAMPLE_ROW], 0) == 0xC8C8
+    for row_index, row in enumerate(merged):
+        for prob in range(4 if row_index < lane.VP9_COUNT_ROW else 16):
+            current = field(rows[row_index], prob) & 0xFF
+            assert field(row, prob) == current * 0x101
+    assert field(engine.rows_from_beats([data for _, data in counted.ctx_out])[gen_cases.VP9_EXAMPLE_ROW], 0) == 0x8080
+
+
+def test_counts_off_ignored_by_av1():
+    rnd = random.Random(62)
+    context = gen_cases.Av1Context.random(rnd, rows=range(0, 16))
+    requests = [[tile_start(True, update=True, encode=True, mask=1)], [], [], []]
+    for _ in range(200):
+        row_index, first, symbols = rnd.choice(context.slots)
+        requests[0].append(Request(ENCODE_SYMBOL, (row_index << 4) | first, symbols - 1, rnd.randrange(symbols)))
+    requests[0].append(tile_end(True))
+    beats = engine.beats_from_rows(context.rows)
+    results = [block.run(requests, [[]] * lane.LANES, beats, engine.Config.ring_bytes(mode, 0xF, [0] * 4))
+               for mode in (0x00, 0x40)]
+    assert results[0].bs_out == results[1].bs_out
+    assert results[0].ctx_out == results[1].ctx_out
+
+
+def test_counts_off_frame_by_frame():
+    """Each frame takes its own mode byte: a lane counts again after a counts-off frame."""
+    rnd = random.Random(63)
+    rows = header_rows(rnd)
+    requests = [[] for _ in range(lane.LANES)]
+    frames = 3
+    for _ in range(frames):
+        for index, items in enumerate(counts_off_frame(rnd, rows, header=True)):
+            requests[index].extend(items)
+    beats = engine.beats_from_rows(rows) * frames
+    ring = engine.Config.ring_bytes(COUNTS_ON, 0xF, [0] * 4)
+    modes = [COUNTS_ON, COUNTS_OFF, COUNTS_ON]
+    result = block.run(requests, [[]] * lane.LANES, beats, ring, modes=modes)
+    for number, expected in enumerate((0x8080, 0xC8C8, 0x8080)):
+        assert gen_cases.streamed_field(result, number, gen_cases.VP9_EXAMPLE_ROW, 0) == expected
+    with pytest.raises(CaseError):
+        block.run(requests, [[]] * lane.LANES, beats, ring, modes=modes[:2])
+
+
+def test_counts_off_lane_sits_out_a_frame():
+    """A lane left out of a frame's mask waits with its next frame, where modes are given."""
+    rnd = random.Random(64)
+    rows = gen_cases.vp9_context(rnd)
+    first = counts_off_frame(rnd, rows, lanes=range(3))
+    second = counts_off_frame(rnd, rows)
+    requests = [first[index] + second[index] for index in range(lane.LANES)]
+    beats = engine.beats_from_rows(rows) * 2
+    ring = engine.Config.ring_bytes(COUNTS_ON, 0xF, [0] * 4)
+    with pytest.raises(CaseError):
+        block.run(requests, [[]] * lane.LANES, beats, ring)
+    result = block.run(requests, [[]] * lane.LANES, beats, ring, modes=[COUNTS_OFF, COUNTS_ON])
+    assert len(result.ctx_out) == 2 * engine.CONTEXT_BEATS
+
+
+def test_counts_off_case_frames():
+    case = gen_cases.case_counts_off()
+    assert [frame.mode for frame in case.frames] == [mode for mode, _, _ in gen_cases.COUNTS_OFF_FRAMES]
+    assert {bool(mode & gen_cases.COUNTS_OFF) for mode in case.modes} == {False, True}
+    for frame in case.frames:
+        for index, tiles in frame.tiles.items():
+            for tile in tiles:
+                rows = {request.row for request, _ in tile.ops}
+                assert any(row < lane.VP9_COUNT_ROW for row in rows) and any(row >= lane.VP9_COUNT_ROW for row in rows)
