diff --git a/model/block.py b/model/block.py
index 8379a1b..ea1015c 100644
--- a/model/block.py
+++ b/model/block.py
@@ -7,7 +7,7 @@ with the AV1 context-update stream or the VP9 merge and its stream.
 """
 
 from .engine import CONTEXT_BEATS, Config, merge, rows_from_beats, stream
-from .lane import LANES, TILE_END, TILE_START, CaseError, Lane, Request
+from .lane import LANES, TILE_END, TILE_START, CaseError, Lane, Repeat, Request
 
 
 class Tile:
@@ -31,7 +31,13 @@ def lane_frames(index, requests):
     tiles = []
     tile = None
     for request in requests:
-        if request.mode == TILE_START:
+        if isinstance(request, Repeat):
+            if tile is None:
+                raise CaseError(f"lane {index}: {request} outside a tile")
+            if any(item.mode in (TILE_START, TILE_END) for item in request.requests):
+                raise CaseError(f"lane {index}: tile framing inside a repeat")
+            tile.body.append(request)
+        elif request.mode == TILE_START:
             if tile is not None:
                 raise CaseError(f"lane {index}: tile start inside a tile")
             first = bool(request.symbol & 1)
@@ -61,7 +67,7 @@ def frame_mask(tiles):
 
 
 def run(requests, bs_in, ctx_in, ring=()):
-    """requests and bs_in per lane (Request lists, (last, bytes, data) lists),
+    """requests and bs_in per lane (lists of Request or Repeat, and of (last, bytes, data)),
     ctx_in beats, ring bytes. Returns the expected outputs."""
     config = Config.from_ring(ring)
     lanes = [Lane(index) for index in range(LANES)]
@@ -101,7 +107,10 @@ def run(requests, bs_in, ctx_in, ring=()):
                 lane.begin_tile(tile.start, config.vp9, config.setup[index],
                                 context if loads else None)
                 for request in tile.body:
-                    lane.request(request)
+                    if isinstance(request, Repeat):
+                        lane.repeat(request)
+                    else:
+                        lane.request(request)
                 lane.end_tile()
                 if not config.vp9 and tile.start.symbol & 2:
                     update_streams += 1
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 99d6c6e..e61f533 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,10 @@ import zlib
 
 from . import av1_symbol
 from . import block
-from .engine import CONTEXT_BEATS, Config, beats_from_rows, rows_from_beats
+from . import program
+from . import vp9_bool
+from .engine import (COEFFICIENT, CONTEXT_BEATS, MODE, MOTION_VECTOR, Config, beats_from_rows, merge_field,
+                     rows_from_beats)
 from .lane import (ABOVE_READ, ABOVE_WRITE, DECODE_BOOL, DECODE_SYMBOL, ENCODE_BOOL,
                    ENCODE_SYMBOL, FIELDS, LANES, MARKER, ROWS, VP9_COUNT_ROW, VP9_ROW_PROBS,
                    CaseError, Lane, Request, field, pack_words, set_field, tile_end,
@@ -226,6 +229,8 @@ class FrameSpec:
 
 
 class Case:
+    program = None
+
     def __init__(self, name, ring=None):
         self.name = name
         self.rnd = random.Random(zlib.crc32(name.encode()))
@@ -282,6 +287,79 @@ class Case:
         return requests, bs_in, ctx_in, result
 
 
+class ProgramCase:
+    """VP9 frames of count-only bools, one tile a lane, kept as a request program."""
+
+    def __init__(self, name, ring):
+        self.name = name
+        self.rnd = random.Random(zlib.crc32(name.encode()))
+        self.ring = ring
+        self.config = Config.from_ring(ring)
+        self.contexts = []
+        self.program = []
+        self.bs_in = [[] for _ in range(LANES)]
+        self.tallies = []
+
+    def frame(self, rows, tiles):
+        """tiles maps a lane to (encode, runs), a run being (times, [(row, prob, bit, count), ...])."""
+        self.contexts.append(list(rows))
+        mask = sum(1 << lane for lane in tiles)
+        tally = {}
+        for lane, (encode, runs) in sorted(tiles.items()):
+            mode = ENCODE_BOOL if encode else DECODE_BOOL
+            self.program.append(program.Line(lane, 1, [(tile_start(True, encode=encode, mask=mask), 1)]))
+            for times, steps in runs:
+                requests = [(Request(mode, (row << 4) | prob, 1, bit), count) for row, prob, bit, count in steps]
+                self.program.append(program.Line(lane, times, requests))
+                for row, prob, bit, count in steps:
+                    counts = tally.setdefault((row, prob), [[0, 0] for _ in range(LANES)])
+                    counts[lane][bit] += times * count
+            self.program.append(program.Line(lane, 1, [(tile_end(True), 1)]))
+            if not encode:
+                self.bs_in[lane].extend(pack_words(vp9_bool.BoolEncoder().finish()))
+        self.tallies.append(tally)
+
+    def build(self):
+        ctx_in = [beat for rows in self.contexts for beat in beats_from_rows(rows)]
+        requests = program.lane_requests(self.program)
+        return requests, self.bs_in, ctx_in, block.run(requests, self.bs_in, ctx_in, self.ring)
+
+    def counts(self, number, row_index, prob):
+        """Each lane's (ct0, ct1) of one probability in frame number, as counted by the program."""
+        return [tuple(pair) for pair in self.tallies[number][(row_index, prob)]]
+
+    def merged(self, number, row_index, prob, lane_count=None, total=None):
+        """The merged field from the program's counts, each lane's count passed through
+        lane_count and the sums through total."""
+        rows = self.contexts[number]
+        lane_count = lane_count or (lambda count: count)
+        total = total or (lambda count: count)
+        sums = [total(sum(lane_count(pair[bit]) for pair in self.counts(number, row_index, prob)))
+                for bit in (0, 1)]
+        cls = field(rows[row_index], 14) & 3
+        return merge_field(field(rows[row_index], prob), sums[0], sums[1], cls, self.config)
+
+    def streamed(self, result, number, row_index, prob):
+        beats = [data for _, data in result.ctx_out[CONTEXT_BEATS * number:CONTEXT_BEATS * (number + 1)]]
+        return field(rows_from_beats(beats)[row_index], prob)
+
+
+def saturating(bits):
+    return lambda count: min(count, (1 << bits) - 1)
+
+
+def wrapping(bits):
+    return lambda count: count % (1 << bits)
+
+
+def counted_row(rows, row_index, cls, prob, saved, current):
+    """A VP9 row of the given class with one probability set and every spare bit of
+    fields 14 and 15 set, which the tile-start load has to clear."""
+    row = set_field(rows[row_index], prob, (saved << 8) | current)
+    row = set_field(row, 14, 0xFFFC | cls)
+    rows[row_index] = set_field(row, 15, 0xFFFF)
+
+
 # file output
 
 def header(name):
@@ -308,10 +386,16 @@ def write_case(case, out_dir):
     lengths = {}
     lengths["ring.hex"] = write_hex(folder / "ring.hex", case.name, list(case.ring or ()), 2)
     lengths["ctx_in.hex"] = write_hex(folder / "ctx_in.hex", case.name, ctx_in, 32)
+    if case.program is not None:
+        with open(folder / "program.txt", "w") as handle:
+            handle.write(header(case.name))
+            for line in case.program:
+                handle.write(line.text() + "\n")
+        lengths["program.txt"] = len(case.program)
     for index in range(LANES):
+        words = [] if case.program is not None else [request.word for request in requests[index]]
         lengths[f"lane{index}_req.hex"] = write_hex(
-            folder / f"lane{index}_req.hex", case.name,
-            [request.word for request in requests[index]], 8)
+            folder / f"lane{index}_req.hex", case.name, words, 8)
         lengths[f"lane{index}_bsin.hex"] = write_hex(
             folder / f"lane{index}_bsin.hex", case.name, [word68(w) for w in bs_in[index]], 17)
         lengths[f"lane{index}_rsp.hex"] = write_hex(
@@ -697,6 +781,206 @@ def case_bool_timing():
     return case
 
 
+def require(case, condition, claim):
+    if not condition:
+        raise CaseError(f"{case.name}: {claim}")
+
+
+CARRY_ROW = 37
+CARRY_PROB = 2
+CARRY_MERGE_ROW = 130
+CARRY_MERGE_PROB = 1
+
+
+def case_count_carry():
+    """In-row VP9 counts carried past 2^20, four lanes merged and then one lane alone.
+
+    In the first frame every lane counts row 130 probability 1 (mode class),
+    lanes 0 and 2 past 2^20 zeros and lanes 1 and 3 past 2^20 ones, with 41 of
+    the main value to one of the other, so that each carry into the upper
+    count bits comes right after a count of the other half. The exact sums
+    merge to a probability of 131, against 128 from counts saturated at
+    2^20 - 1, and the merged field is 104 against 103. Lanes 1 and 3 decode,
+    lanes 0 and 2 encode.
+
+    In the second frame lane 0 alone counts 1,149,000 zeros and 230,900 ones
+    on row 37 probability 2 (coefficient class), five zeros to a one. The
+    merged probability is 213, where counts saturated at 2^20 - 1 would give
+    210, and the merged field is 144 against 143. Lanes 1 to 3 sit the frame
+    out, so that the merge takes lane 0 alone.
+    """
+    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
+    case = ProgramCase("count_carry", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
+    rnd = case.rnd
+
+    rows = vp9_context(rnd)
+    counted_row(rows, CARRY_MERGE_ROW, MODE, CARRY_MERGE_PROB, 77, 77)
+    row, prob = CARRY_MERGE_ROW, CARRY_MERGE_PROB
+    tiles = {}
+    for lane in range(LANES):
+        main = lane % 2
+        other = 1 - main
+        runs = [(100, [(row, 0, 0, 1), (row, 3, 1, 1), (row + 1, prob, other, 1)])]
+        runs.append((26_940 if main == 0 else 25_600, [(row, prob, main, 41), (row, prob, other, 1)]))
+        runs.append((500, [(row, 0, 1, 1), (row, 2, 0, 1), (row + 1, prob, main, 1)]))
+        tiles[lane] = (lane % 2 == 0, runs)
+    case.frame(rows, tiles)
+
+    _, _, _, result = case.build()
+    rows = vp9_next_context(rnd, rows_from_beats([data for _, data in result.ctx_out]))
+    counted_row(rows, CARRY_ROW, COEFFICIENT, CARRY_PROB, 90, 160)
+    row, prob = CARRY_ROW, CARRY_PROB
+    case.frame(rows, {0: (True, [
+        (100, [(row, 0, 0, 1), (row, 3, 1, 1), (row - 1, prob, 1, 1), (row, prob, 1, 1)]),
+        (229_800, [(row, prob, 0, 5), (row, prob, 1, 1)]),
+        (1_000, [(row, prob, 1, 1), (row, 1, 0, 1), (row, 3, 1, 1)]),
+    ])})
+
+    _, _, _, result = case.build()
+    for number, row, prob in ((0, CARRY_MERGE_ROW, CARRY_MERGE_PROB), (1, CARRY_ROW, CARRY_PROB)):
+        counts = case.counts(number, row, prob)
+        lanes = range(LANES) if number == 0 else range(1)
+        require(case, all(max(counts[lane]) > 1 << 20 for lane in lanes), "a lane stays below 2^20")
+        exact = case.merged(number, row, prob)
+        require(case, case.streamed(result, number, row, prob) == exact, "the model does not merge exactly")
+        require(case, case.merged(number, row, prob, lane_count=saturating(20)) != exact,
+                "20-bit counts would merge alike")
+    require(case, 200_000 <= case.counts(1, CARRY_ROW, CARRY_PROB)[0][1] < 1 << 20, "ones of lane 0")
+    return case
+
+
+EVERY_ROW = 300
+EVERY_REPEATS = 262_200
+
+
+def case_count_every():
+    """Every in-row VP9 count of a row carried past 2^20, on every lane.
+
+    Each lane counts row 300 (coefficient class), five zeros and four ones
+    a probability in each of 262,200 rounds, first on probabilities 0 and 1,
+    then on 2 and 3:
+    1,311,000 zeros and 1,048,800 ones each, so that every one of the eight
+    counts of every lane carries into its upper bits once. A carry lost on
+    any one count of any one lane changes that probability's merged field,
+    and so do counts saturated at 2^20 - 1. Lanes 0 and 2 encode, lanes 1
+    and 3 decode.
+    """
+    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
+    case = ProgramCase("count_every", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
+    rnd = case.rnd
+    rows = vp9_context(rnd)
+    row = EVERY_ROW
+    for prob, saved in enumerate((70, 110, 150, 190)):
+        counted_row(rows, row, COEFFICIENT, prob, saved, saved)
+    pattern = [step for prob in range(4) for step in ((row, prob, 0, 5), (row, prob, 1, 4))]
+    runs = [(EVERY_REPEATS, pattern[:4]), (EVERY_REPEATS, pattern[4:])]
+    case.frame(rows, {lane: (lane % 2 == 0, runs) for lane in range(LANES)})
+
+    _, _, _, result = case.build()
+    config = case.config
+    cls = field(case.contexts[0][row], 14) & 3
+    for prob in range(4):
+        counts = case.counts(0, row, prob)
+        require(case, all(1 << 20 < count < 1 << 21 for pair in counts for count in pair),
+                "a count is not between 2^20 and 2^21")
+        exact = case.merged(0, row, prob)
+        require(case, case.streamed(result, 0, row, prob) == exact, "the model does not merge exactly")
+        require(case, case.merged(0, row, prob, lane_count=saturating(20)) != exact,
+                "20-bit counts would merge alike")
+        saved = field(case.contexts[0][row], prob)
+        for lane in range(LANES):
+            for bit in (0, 1):
+                # the lane's count wrapped at 2^20: 2^20 less in the sum
+                sums = [sum(pair[half] for pair in counts) for half in (0, 1)]
+                sums[bit] -= 1 << 20
+                require(case, merge_field(saved, sums[0], sums[1], cls, config) != exact,
+                        f"a lost carry of lane {lane}'s count {bit} of probability {prob} would merge alike")
+    return case
+
+
+LIMIT_ROW = 400
+LIMIT_PROB = 3
+LIMIT_MERGE_ROW = 201
+LIMIT_MERGE_PROB = 0
+LIMIT_BEYOND = 3001
+
+
+def limit_ones(saved):
+    """Ones beside 2^23 - 1 + LIMIT_BEYOND zeros for which the merged field tells
+    saturation at 2^23 - 1 from no saturation and from a wrap (motion-vector class)."""
+    config = Config(mode=VP9 | ADAPT_MOTION_VECTOR)
+    zeros = (1 << 23) - 1 + LIMIT_BEYOND
+    for ones in range(116_000, 160_000):
+        merged = [merge_field((saved << 8) | saved, zeros_counted, ones, MOTION_VECTOR, config)
+                  for zeros_counted in (saturating(23)(zeros), zeros, wrapping(23)(zeros))]
+        if len(set(merged)) == 3:
+            return ones
+    raise CaseError("no count of ones separates saturation from no saturation")
+
+
+def case_count_limit():
+    """An in-row VP9 count taken to 2^23 - 1 and past it, and four lanes past 2^21.
+
+    The single frame runs on every lane. Lane 0 counts 2^23 - 1 + 3001 zeros
+    and 150,095 ones on row 400 probability 3 (motion-vector class, saved 101),
+    which no other lane counts. The merged probability is 251 with the zeros
+    saturated at 2^23 - 1, 252 with 2^23 + 3000 zeros and 5 with the count
+    wrapped to 3000, giving merged fields of 176, 177 and 53. Row 201
+    probability 0 (coefficient class) is counted by all four lanes, each past
+    2^21, and lane 3 also counts more than 2^21 ones. Its zeros sum to
+    8,840,320, past 2^23, and its merged probability is 190 (field 117)
+    against 202 (field 122) from counts saturated at 2^20 - 1 and 187
+    (field 116) from sums saturated at 2^23 - 1.
+    """
+    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
+    case = ProgramCase("count_limit", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
+    rnd = case.rnd
+    rows = vp9_context(rnd)
+    saved = 101
+    counted_row(rows, LIMIT_ROW, MOTION_VECTOR, LIMIT_PROB, saved, 230)
+    counted_row(rows, LIMIT_MERGE_ROW, COEFFICIENT, LIMIT_MERGE_PROB, 60, 60)
+    row, prob = LIMIT_ROW, LIMIT_PROB
+    other, other_prob = LIMIT_MERGE_ROW, LIMIT_MERGE_PROB
+
+    extra_ones = limit_ones(saved) - 116_000
+    lane_zeros = (1 << 21) + 1000 - 116_000 * 17 - extra_ones
+    tiles = {0: (True, [
+        (100, [(row, 0, 1, 1), (row, 2, 0, 1), (row + 1, prob, 1, 1), (other, 1, 1, 1)]),
+        (116_000, [(row, prob, 0, 72), (other, other_prob, 0, 17), (row, prob, 1, 1)]),
+        (extra_ones, [(row, prob, 1, 1), (other, other_prob, 0, 1)]),
+        (9_902, [(row, prob, 0, 4), (other, other_prob, 1, 1), (row, 2, 1, 1)]),
+        (lane_zeros, [(other, other_prob, 0, 1)]),
+    ])}
+    for lane in (1, 2):
+        tiles[lane] = (lane == 2, [
+            (100, [(other, 1, 0, 1), (other, 3, 1, 1), (other - 1, other_prob, 0, 1)]),
+            (30_000, [(other, other_prob, 0, 74), (other, other_prob, 1, 1)]),
+            (27_152, [(other, other_prob, 0, 1)]),
+        ])
+    tiles[3] = (False, [(749_288, [(other, other_prob, 0, 3), (other, other_prob, 1, 4)])])
+    case.frame(rows, tiles)
+
+    _, _, _, result = case.build()
+    limit = case.counts(0, row, prob)
+    require(case, limit[0][0] == (1 << 23) - 1 + LIMIT_BEYOND and not any(map(any, limit[1:])),
+            "lane 0 alone takes the zeros past 2^23 - 1")
+    streamed = case.streamed(result, 0, row, prob)
+    require(case, streamed == case.merged(0, row, prob, lane_count=saturating(23)), "the count does not stop")
+    require(case, streamed != case.merged(0, row, prob), "saturation at 2^23 - 1 would not show")
+    require(case, streamed != case.merged(0, row, prob, lane_count=wrapping(23)), "a wrap would not show")
+
+    merge = case.counts(0, other, other_prob)
+    require(case, all(max(pair) > 1 << 21 for pair in merge), "a lane stays below 2^21")
+    require(case, sum(pair[0] for pair in merge) > 1 << 23, "the zeros sum below 2^23")
+    exact = case.merged(0, other, other_prob)
+    require(case, case.streamed(result, 0, other, other_prob) == exact, "the model does not merge exactly")
+    require(case, case.merged(0, other, other_prob, lane_count=saturating(20)) != exact,
+            "20-bit counts would merge alike")
+    require(case, case.merged(0, other, other_prob, total=saturating(23)) != exact,
+            "23-bit sums would merge alike")
+    return case
+
+
 CASES = {
     "basic": case_basic,
     "latency": case_latency,
@@ -708,6 +992,9 @@ CASES = {
     "above": case_above,
     "streams": case_streams,
     "bool_timing": case_bool_timing,
+    "count_carry": case_count_carry,
+    "count_limit": case_count_limit,
+    "count_every": case_count_every,
 }
 
 
diff --git a/model/lane.py b/model/lane.py
index 5253b5f..1dbd540 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -16,7 +16,9 @@ COUNT_WORDS = 256
 ABOVE_FIELDS = 2048
 VP9_COUNT_ROW = 496
 VP9_ROW_PROBS = 4
-IN_ROW_COUNT_BITS = 20
+IN_ROW_COUNT_BITS = 23
+IN_ROW_LOW_BITS = 20
+IN_ROW_HIGH_BITS = IN_ROW_COUNT_BITS - IN_ROW_LOW_BITS
 COUNT_WORD_BITS = 32
 WORD_BYTES = 8
 
@@ -32,6 +34,7 @@ TILE_END = 7
 MARKER = 0x8000
 COUNT_MASK = 0x3F
 IN_ROW_COUNTS = ((1 << 160) - 1) << 64
+IN_ROW_HIGH_COUNTS = ((1 << 24) - 1) << 226
 
 
 class CaseError(Exception):
@@ -66,12 +69,27 @@ def av1_load_row(row):
 
 def vp9_load_row(row_index, row):
     if row_index < VP9_COUNT_ROW:
-        row &= ~IN_ROW_COUNTS
+        row &= ~(IN_ROW_COUNTS | IN_ROW_HIGH_COUNTS)
     return row
 
 
 def in_row_count_low(prob, bit):
-    return 64 + 40 * prob + IN_ROW_COUNT_BITS * bit
+    return 64 + 40 * prob + IN_ROW_LOW_BITS * bit
+
+
+def in_row_count_high(prob, bit):
+    return 226 + 6 * prob + IN_ROW_HIGH_BITS * bit
+
+
+def in_row_count(row, prob, bit):
+    """One 23-bit in-row count, its upper bits in field 14 bits 15:2 and field 15."""
+    high = bits(row, in_row_count_high(prob, bit), IN_ROW_HIGH_BITS)
+    return (high << IN_ROW_LOW_BITS) | bits(row, in_row_count_low(prob, bit), IN_ROW_LOW_BITS)
+
+
+def set_in_row_count(row, prob, bit, value):
+    row = set_bits(row, in_row_count_low(prob, bit), IN_ROW_LOW_BITS, value)
+    return set_bits(row, in_row_count_high(prob, bit), IN_ROW_HIGH_BITS, value >> IN_ROW_LOW_BITS)
 
 
 class Request:
@@ -105,6 +123,23 @@ class Request:
         return f"Request(mode={self.mode}, addr={self.addr:#x}, size={self.size}, symbol={self.symbol})"
 
 
+class Repeat:
+    """A run of requests taken times over, in order."""
+
+    __slots__ = ("requests", "times")
+
+    def __init__(self, requests, times):
+        assert requests and times >= 1
+        self.requests = list(requests)
+        self.times = times
+
+    def __len__(self):
+        return len(self.requests) * self.times
+
+    def __repr__(self):
+        return f"Repeat({self.requests}, times={self.times})"
+
+
 def tile_start(first, update=False, encode=False, mask=(1 << LANES) - 1):
     return Request(TILE_START, mask, 0, int(first) | (int(update) << 1) | (int(encode) << 2))
 
@@ -218,6 +253,30 @@ class Lane:
         else:
             raise CaseError(f"lane {self.index}: {request} is not a coding request")
 
+    def repeat(self, run):
+        """A Repeat, its first pass request by request.
+
+        When the run holds only count-only bools, the later passes are added
+        to the counts at once. Every count saturates on its own, so the order
+        of the increments cannot change the result.
+        """
+        for request in run.requests:
+            self.request(request)
+        if run.times == 1:
+            return
+        if not all(request.mode in (DECODE_BOOL, ENCODE_BOOL) and request.size & 1
+                   for request in run.requests):
+            for _ in range(run.times - 1):
+                for request in run.requests:
+                    self.request(request)
+            return
+        tally = {}
+        for request in run.requests:
+            key = (request.row, request.first_field, request.symbol & 1)
+            tally[key] = tally.get(key, 0) + 1
+        for (row_index, prob_index, bit), count in tally.items():
+            self._count(row_index, prob_index, bit, count * (run.times - 1))
+
     def _av1_symbol(self, request):
         symbols = request.size + 1
         if symbols < 2:
@@ -277,17 +336,17 @@ class Lane:
 
         self._count(row_index, prob_index, bit)
 
-    def _count(self, row_index, prob_index, bit):
+    def _count(self, row_index, prob_index, bit, times=1):
+        """Adds times to one count, which stops at its maximum."""
         if row_index < VP9_COUNT_ROW:
-            low = in_row_count_low(prob_index, bit)
             row = self.store[row_index]
-            value = min(bits(row, low, IN_ROW_COUNT_BITS) + 1, (1 << IN_ROW_COUNT_BITS) - 1)
-            self.store[row_index] = set_bits(row, low, IN_ROW_COUNT_BITS, value)
+            value = min(in_row_count(row, prob_index, bit) + times, (1 << IN_ROW_COUNT_BITS) - 1)
+            self.store[row_index] = set_in_row_count(row, prob_index, bit, value)
         else:
             address = 16 * (row_index - VP9_COUNT_ROW) + prob_index
             low = COUNT_WORD_BITS * bit
             word = self.counts[address]
-            value = min(bits(word, low, COUNT_WORD_BITS) + 1, (1 << COUNT_WORD_BITS) - 1)
+            value = min(bits(word, low, COUNT_WORD_BITS) + times, (1 << COUNT_WORD_BITS) - 1)
             self.counts[address] = set_bits(word, low, COUNT_WORD_BITS, value)
 
     # engine reads
@@ -296,7 +355,6 @@ class Lane:
         """(ct0, ct1) of one VP9 probability in this lane."""
         if row_index < VP9_COUNT_ROW:
             row = self.store[row_index]
-            return (bits(row, in_row_count_low(prob_index, 0), IN_ROW_COUNT_BITS),
-                    bits(row, in_row_count_low(prob_index, 1), IN_ROW_COUNT_BITS))
+            return in_row_count(row, prob_index, 0), in_row_count(row, prob_index, 1)
         word = self.counts[16 * (row_index - VP9_COUNT_ROW) + prob_index]
         return bits(word, 0, COUNT_WORD_BITS), bits(word, COUNT_WORD_BITS, COUNT_WORD_BITS)
diff --git a/model/program.py b/model/program.py
new file mode 100644
index 0000000..21d8ab0
--- /dev/null
+++ b/model/program.py
@@ -0,0 +1,68 @@
+"""Request programs: long request streams written as repeated runs, one run a line.
+
+A line is 'lane times word count [word count ...]' with at most four pairs.
+It stands for the request words in order, each taken count times, and the
+whole taken times over. Lane, times and counts are decimal and the words are
+request words in hex, as in the lane request files.
+"""
+
+from .lane import LANES, CaseError, Repeat, Request
+
+MAX_STEPS = 4
+
+
+class Line:
+    __slots__ = ("lane", "times", "steps")
+
+    def __init__(self, lane, times, steps):
+        if not 0 <= lane < LANES:
+            raise CaseError(f"program line for lane {lane}")
+        if times < 1 or not 1 <= len(steps) <= MAX_STEPS or any(count < 1 for _, count in steps):
+            raise CaseError(f"program line {times} x {steps} is empty or too long")
+        self.lane = lane
+        self.times = times
+        self.steps = [(request, count) for request, count in steps]
+
+    @property
+    def requests(self):
+        return self.times * sum(count for _, count in self.steps)
+
+    def run(self):
+        requests = [request for request, count in self.steps for _ in range(count)]
+        return Repeat(requests, self.times)
+
+    def text(self):
+        steps = " ".join(f"{request.word:08x} {count}" for request, count in self.steps)
+        return f"{self.lane} {self.times} {steps}"
+
+    @classmethod
+    def parse(cls, text):
+        items = text.split()
+        if len(items) < 4 or len(items) % 2:
+            raise CaseError(f"program line '{text}' is not 'lane times word count ...'")
+        steps = [(Request.from_word(int(items[index], 16)), int(items[index + 1]))
+                 for index in range(2, len(items), 2)]
+        return cls(int(items[0]), int(items[1]), steps)
+
+
+def lane_requests(lines):
+    """Each lane's requests, a single request as itself and a longer run as a Repeat."""
+    requests = [[] for _ in range(LANES)]
+    for line in lines:
+        if line.times == 1 and line.steps[0][1] == 1 and len(line.steps) == 1:
+            requests[line.lane].append(line.steps[0][0])
+        else:
+            requests[line.lane].append(line.run())
+    return requests
+
+
+def request_totals(lines):
+    totals = [0] * LANES
+    for line in lines:
+        totals[line.lane] += line.requests
+    return totals
+
+
+def read(text):
+    return [Line.parse(line) for line in text.splitlines()
+            if line.strip() and not line.startswith("//")]
diff --git a/tests/test_model.py b/tests/test_model.py
index 5ae937e..e0c204c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -9,7 +9,7 @@ import pytest
 REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(REPOSITORY))
 
-from model import av1_symbol, block, carry, engine, gen_cases, lane, vp9_bool  # noqa: E402
+from model import av1_symbol, block, carry, engine, gen_cases, lane, program, vp9_bool  # noqa: E402
 from model.lane import (ABOVE_READ, ABOVE_WRITE, DECODE_BOOL, DECODE_SYMBOL,  # noqa: E402
                         ENCODE_BOOL, ENCODE_SYMBOL, MARKER, CaseError, Lane, Request,
                         field, set_field, tile_end, tile_start)
@@ -257,11 +257,10 @@ def vp9_lane(rows=None):
 
 def test_count_saturation():
     unit = vp9_lane()
-    low = lane.in_row_count_low(2, 1)
-    unit.store[3] = lane.set_bits(unit.store[3], low, 20, (1 << 20) - 2)
+    unit.store[3] = lane.set_in_row_count(unit.store[3], 2, 1, (1 << 23) - 2)
     for _ in range(3):
         unit.request(Request(ENCODE_BOOL, (3 << 4) | 2, 1, 1))
-    assert unit.vp9_counts(3, 2) == (0, (1 << 20) - 1)
+    assert unit.vp9_counts(3, 2) == (0, (1 << 23) - 1)
 
     unit.counts[16 * 4 + 9] = (1 << 32) - 2
     for _ in range(3):
@@ -291,7 +290,8 @@ def test_vp9_in_row_counts_layout():
         assert (row >> (64 + 40 * prob)) & 0xFFFFF == prob + 1
         assert (row >> (84 + 40 * prob)) & 0xFFFFF == 2 * prob + 1
     assert row & 0xFFFF_FFFF_FFFF_FFFF == 0x8080_8080_8080_8080
-    assert row >> 224 == 0x8080_8080
+    # the load cleared the upper count bits 249:226 and kept the rest of fields 14 and 15
+    assert row >> 224 == 0x8080_8080 & ~(0xFF_FFFF << 2)
     with pytest.raises(CaseError):
         unit.request(Request(ENCODE_BOOL, (7 << 4) | 4, 0, 0))
 
@@ -304,7 +304,8 @@ def test_vp9_load_clears_counts():
     unit.begin_tile(tile_start(True, encode=True), True, 0, rows)
     assert unit.counts == [0] * lane.COUNT_WORDS
     assert unit.store[0] & lane.IN_ROW_COUNTS == 0
-    assert unit.store[0] >> 224 == 0xFFFF_FFFF
+    assert unit.store[0] >> 224 == 0xFFFF_FFFF & ~(0xFF_FFFF << 2)
+    assert unit.vp9_counts(0, 3) == (0, 0)
     assert unit.store[lane.VP9_COUNT_ROW] == rows[lane.VP9_COUNT_ROW]
     # A later tile of the frame keeps rows and counts.
     unit.request(Request(ENCODE_BOOL, 0, 0, 1))
@@ -313,6 +314,283 @@ def test_vp9_load_clears_counts():
     assert unit.vp9_counts(0, 0) == (0, 1)
 
 
+# 23-bit in-row counts
+
+COUNT_MAX = (1 << 23) - 1
+
+
+def count_only(row_index, prob, bit):
+    return Request(ENCODE_BOOL, (row_index << 4) | prob, 1, bit)
+
+
+def low_position(prob, bit):
+    return 64 + 40 * prob + 20 * bit
+
+
+def high_position(prob, bit):
+    return 226 + 6 * prob + 3 * bit
+
+
+def place_count(row, prob, bit, value):
+    """A 23-bit count put into a row by the layout: low 20 bits in fields 4 to 13,
+    upper 3 bits in bits 249:226."""
+    row &= ~(((1 << 20) - 1) << low_position(prob, bit))
+    row &= ~(7 << high_position(prob, bit))
+    return row | ((value & 0xFFFFF) << low_position(prob, bit)) | ((value >> 20) << high_position(prob, bit))
+
+
+def test_count_carries_past_two_to_the_twenty():
+    unit = vp9_lane()
+    unit.store[9] = place_count(unit.store[9], 1, 0, (1 << 20) - 3)
+    unit.store[9] = place_count(unit.store[9], 1, 1, 1000)
+    for _ in range(6):
+        unit.request(count_only(9, 1, 0))
+        unit.request(count_only(9, 1, 1))
+        unit.request(count_only(9, 0, 0))
+    assert unit.vp9_counts(9, 1) == ((1 << 20) + 3, 1006)
+    assert unit.vp9_counts(9, 0) == (6, 0)
+    row = unit.store[9]
+    assert (row >> low_position(1, 0)) & 0xFFFFF == 3
+    assert (row >> high_position(1, 0)) & 7 == 1
+    assert row >> 226 & ((1 << 24) - 1) == 1 << 6
+
+    # further carries, up to the top bit
+    unit._count(9, 1, 0, 3 << 20)
+    assert unit.vp9_counts(9, 1) == ((1 << 22) + 3, 1006)
+    assert (unit.store[9] >> high_position(1, 0)) & 7 == 4
+    unit._count(9, 1, 0, COUNT_MAX - (1 << 22) - 4)
+    assert unit.vp9_counts(9, 1) == (COUNT_MAX - 1, 1006)
+
+
+def test_count_stops_at_two_to_the_twenty_three():
+    unit = vp9_lane()
+    unit.store[12] = place_count(unit.store[12], 3, 0, COUNT_MAX - 1)
+    unit.store[12] = place_count(unit.store[12], 3, 1, 5)
+    unit.request(count_only(12, 3, 0))
+    assert unit.vp9_counts(12, 3) == (COUNT_MAX, 5)
+    full = unit.store[12]
+    assert (full >> low_position(3, 0)) & 0xFFFFF == 0xFFFFF
+    assert (full >> high_position(3, 0)) & 7 == 7
+
+    # one more, a coded one and a long run change nothing
+    unit.request(count_only(12, 3, 0))
+    assert unit.store[12] == full
+    unit.request(Request(ENCODE_BOOL, (12 << 4) | 3, 0, 0))
+    assert unit.store[12] == full
+    unit._count(12, 3, 0, 1 << 24)
+    assert unit.store[12] == full
+
+    # the other half still counts
+    unit.request(count_only(12, 3, 1))
+    assert unit.vp9_counts(12, 3) == (COUNT_MAX, 6)
+
+
+@pytest.mark.parametrize("prob", range(4))
+@pytest.mark.parametrize("bit", (0, 1))
+def test_upper_count_bits_in_the_row(prob, bit):
+    unit = vp9_lane()
+    before = place_count(unit.store[20], prob, bit, (1 << 20) - 1)
+    unit.store[20] = before
+    unit.request(count_only(20, prob, bit))
+    expected = before & ~(((1 << 20) - 1) << low_position(prob, bit))
+    expected |= 1 << high_position(prob, bit)
+    assert unit.store[20] == expected
+
+    # every upper bit of every count: field 14 bits 15:2 and field 15 bits 9:0
+    for other_prob in range(4):
+        for other_bit in (0, 1):
+            unit._count(20, other_prob, other_bit, COUNT_MAX)
+    row = unit.store[20]
+    assert field(row, 14) == 0xFFFC | field(before, 14) & 3
+    assert field(row, 15) == 0x03FF | field(before, 15) & 0xFC00
+    assert field(row, 3) == field(before, 3)
+
+
+def test_repeat_equals_single_requests():
+    rnd = random.Random(31)
+    for trial in range(30):
+        runs = []
+        for _ in range(rnd.randint(1, 4)):
+            requests = [count_only(rnd.choice((5, 6, 500)), rnd.randrange(4), rnd.randrange(2))
+                        for _ in range(rnd.randint(1, 4))]
+            runs.append(lane.Repeat(requests, rnd.randint(1, 40)))
+        start = [COUNT_MAX - rnd.randrange(100), (1 << 20) - rnd.randrange(100), rnd.randrange(1 << 23)]
+        single, repeated = vp9_lane(), vp9_lane()
+        for unit in (single, repeated):
+            for prob in range(4):
+                unit.store[5] = place_count(unit.store[5], prob, prob & 1, start[0])
+                unit.store[6] = place_count(unit.store[6], prob, 1 - (prob & 1), start[1 + prob % 2])
+            unit.counts[64] = ((1 << 32) - 10) << 32
+        for run in runs:
+            repeated.repeat(run)
+            for _ in range(run.times):
+                for request in run.requests:
+                    single.request(request)
+        assert single.store == repeated.store
+        assert single.counts == repeated.counts
+
+
+def spec_merge(saved, ct0, ct1, sat, upd):
+    """merge_prob as the VP9 merge section of the block specification states it."""
+    den = ct0 + ct1
+    prob = 128 if den == 0 else min(255, max(1, (ct0 * 256 + (den >> 1)) // den))
+    count = min(den, sat)
+    factor = upd * count // sat
+    return (saved * (256 - factor) + prob * factor + 128) >> 8
+
+
+MERGE_CASES = {
+    "one lane": [((1 << 20) + 12_345, 3 * (1 << 20) + 7)],
+    "one lane full": [(COUNT_MAX, (1 << 21) + 1)],
+    "four lanes": [((1 << 20) + 1, (1 << 21) + 5),
+                   ((1 << 21) + 99, 3 * (1 << 20)),
+                   (COUNT_MAX, 17),
+                   (5 * (1 << 20) + 3, (1 << 20) + 1)],
+}
+
+
+@pytest.mark.parametrize("after_key", (False, True), ids=("inter", "after_key"))
+@pytest.mark.parametrize("name", sorted(MERGE_CASES))
+def test_merge_sums_23_bit_counts(name, after_key):
+    counts = MERGE_CASES[name]
+    mode = 0x01 | 0x04 | 0x08 | 0x10 | 0x20 | (0x02 if after_key else 0)
+    config = engine.Config(mode=mode)
+    rnd = random.Random(len(counts))
+
+    # rows 0 to 3 of classes 0 to 3, spare bits of fields 14 and 15 all ones
+    context = [0x4040_4040_4040_4040] * lane.ROWS
+    for cls in range(4):
+        row = 0
+        for prob in range(4):
+            row = set_field(row, prob, (rnd.randint(1, 255) << 8) | rnd.randint(1, 255))
+        context[cls] = set_field(set_field(row, 14, 0xFFFC | cls), 15, 0xFFFF)
+
+    lanes = []
+    for index, (ct0, ct1) in enumerate(counts):
+        unit = Lane(index)
+        unit.store = list(context)
+        for cls in range(4):
+            for prob in range(4):
+                shift = (cls + prob) % 4
+                unit.store[cls] = place_count(unit.store[cls], prob, 0, ct0 >> shift)
+                unit.store[cls] = place_count(unit.store[cls], prob, 1, ct1 >> (3 - shift))
+        lanes.append(unit)
+
+    ct0_sum = sum(ct0 for ct0, _ in counts)
+    assert all(max(pair) > 1 << 20 for pair in counts)
+    if len(counts) == 4:
+        assert ct0_sum > 1 << 22
+
+    merged = engine.merge(context, lanes, config)
+    differs = 0
+    for cls in range(4):
+        if cls == 0:
+            sat, upd = 24, 128 if after_key else 112
+        else:
+            sat, upd = 20, 128
+        for prob in range(4):
+            shift = (cls + prob) % 4
+            ct0 = sum(pair[0] >> shift for pair in counts)
+            ct1 = sum(pair[1] >> (3 - shift) for pair in counts)
+            saved = field(context[cls], prob) >> 8
+            new = spec_merge(saved, ct0, ct1, sat, upd)
+            assert field(merged[cls], prob) == new * 0x101, (cls, prob)
+            narrow = spec_merge(saved, sum(min(pair[0] >> shift, (1 << 20) - 1) for pair in counts),
+                                sum(min(pair[1] >> (3 - shift), (1 << 20) - 1) for pair in counts), sat, upd)
+            differs += narrow != new
+        # counts go back as zero, fields 14 and 15 as the context had them
+        assert merged[cls] & lane.IN_ROW_COUNTS == 0
+        assert merged[cls] >> 224 == context[cls] >> 224
+    assert differs > 0
+
+
+def test_merge_in_a_frame_of_long_runs():
+    """Four lanes past 2^21 zeros on one probability, run as count-only repeats."""
+    rows = [0x5050] * lane.ROWS
+    rows[7] = set_field(set_field(0, 2, (90 << 8) | 200), 14, 0xFFFC)
+    ring = engine.Config.ring_bytes(0x01 | 0x04, 0xF, [0] * 4)
+    requests = []
+    for index in range(lane.LANES):
+        zeros = (1 << 21) + 1000 * index
+        requests.append([tile_start(True, encode=True),
+                         lane.Repeat([count_only(7, 2, 0)] * 4 + [count_only(7, 2, 1)], zeros // 4),
+                         tile_end(True)])
+    result = block.run(requests, [[], [], [], []], engine.beats_from_rows(rows), ring)
+    merged = engine.rows_from_beats([data for _, data in result.ctx_out])
+    ct0 = sum(((1 << 21) + 1000 * index) // 4 * 4 for index in range(lane.LANES))
+    ct1 = sum(((1 << 21) + 1000 * index) // 4 for index in range(lane.LANES))
+    assert ct0 > 1 << 23
+    assert field(merged[7], 2) == spec_merge(90, ct0, ct1, 24, 112) * 0x101
+    assert merged[7] >> 224 == rows[7] >> 224
+
+
+# request programs
+
+def test_program_lines():
+    line = program.Line(2, 7, [(count_only(40, 1, 1), 3), (tile_end(False), 1)])
+    again = program.Line.parse(line.text())
+    assert again.text() == line.text() == "2 7 00c50221 3 01c00000 1"
+    assert again.requests == 28
+    with pytest.raises(CaseError):
+        program.Line.parse("4 1 00c50221 1")
+    with pytest.raises(CaseError):
+        program.Line.parse("0 0 00c50221 1")
+    with pytest.raises(CaseError):
+        program.Line.parse("0 1 " + "00c50221 1 " * 5)
+    requests = program.lane_requests([program.Line(1, 1, [(tile_start(True), 1)]), line])
+    assert requests[1][0].mode == lane.TILE_START
+    assert len(requests[2][0]) == 28
+
+
+def test_count_carry_case():
+    case = gen_cases.case_count_carry()
+    result = case.build()[3]
+
+    # four lanes, each past 2^20 in one half of row 130 probability 1
+    counts = case.counts(0, gen_cases.CARRY_MERGE_ROW, gen_cases.CARRY_MERGE_PROB)
+    assert [max(pair) > 1 << 20 for pair in counts] == [True] * lane.LANES
+    # lane 0 alone, past 2^20 zeros and a few hundred thousand ones
+    counts = case.counts(1, gen_cases.CARRY_ROW, gen_cases.CARRY_PROB)
+    assert counts[0][0] > 1 << 20 and 200_000 <= counts[0][1] < 1 << 20
+    assert not any(map(any, counts[1:]))
+
+    for number, row, prob in ((0, gen_cases.CARRY_MERGE_ROW, gen_cases.CARRY_MERGE_PROB),
+                              (1, gen_cases.CARRY_ROW, gen_cases.CARRY_PROB)):
+        rows = case.contexts[number]
+        saved = field(rows[row], prob) >> 8
+        sat, upd = (24, 112) if field(rows[row], 14) & 3 == engine.COEFFICIENT else (20, 128)
+        pairs = case.counts(number, row, prob)
+        exact = spec_merge(saved, sum(p[0] for p in pairs), sum(p[1] for p in pairs), sat, upd)
+        narrow = spec_merge(saved, sum(min(p[0], (1 << 20) - 1) for p in pairs),
+                            sum(min(p[1], (1 << 20) - 1) for p in pairs), sat, upd)
+        assert case.streamed(result, number, row, prob) == exact * 0x101 != narrow * 0x101
+        # the load has to clear the upper count bits that the context carries
+        assert field(rows[row], 14) >> 2 == 0x3FFF and field(rows[row], 15) == 0xFFFF
+
+
+def test_count_limit_case():
+    case = gen_cases.case_count_limit()
+    result = case.build()[3]
+    row, prob = gen_cases.LIMIT_ROW, gen_cases.LIMIT_PROB
+    (zeros, ones), *others = case.counts(0, row, prob)
+    assert zeros > COUNT_MAX and not any(map(any, others))
+    saved = field(case.contexts[0][row], prob) >> 8
+    streamed = case.streamed(result, 0, row, prob)
+    assert streamed == spec_merge(saved, COUNT_MAX, ones, 20, 128) * 0x101
+    assert streamed != spec_merge(saved, zeros, ones, 20, 128) * 0x101
+    assert streamed != spec_merge(saved, zeros % (1 << 23), ones, 20, 128) * 0x101
+
+    row, prob = gen_cases.LIMIT_MERGE_ROW, gen_cases.LIMIT_MERGE_PROB
+    pairs = case.counts(0, row, prob)
+    assert all(max(pair) > 1 << 21 for pair in pairs)
+    saved = field(case.contexts[0][row], prob) >> 8
+    ct0, ct1 = sum(p[0] for p in pairs), sum(p[1] for p in pairs)
+    assert ct0 > 1 << 23
+    streamed = case.streamed(result, 0, row, prob)
+    assert streamed == spec_merge(saved, ct0, ct1, 24, 112) * 0x101
+    assert streamed != spec_merge(saved, min(ct0, COUNT_MAX), min(ct1, COUNT_MAX), 24, 112) * 0x101
+
+
 # slot packing
 
 def slot_row(rnd, first, symbols, count):
@@ -668,6 +946,9 @@ def test_case_lengths(name):
     folder = CASES_DIR / name
     lengths = gen_cases.read_lengths(folder)
     expected_files = {"ring.hex", "ctx_in.hex", "ctx_out.hex"}
+    if (folder / "program.txt").exists():
+        expected_files.add("program.txt")
+        assert all(lengths[f"lane{index}_req.hex"] == 0 for index in range(lane.LANES))
     expected_files |= {f"lane{index}_{kind}.hex" for index in range(lane.LANES)
                        for kind in ("req", "bsin", "rsp", "bsout")}
     assert set(lengths) == expected_files
@@ -688,9 +969,13 @@ def test_case_replays_through_model(name):
     def words68(file):
         return [(value >> 67, (value >> 64) & 7, value & ((1 << 64) - 1)) for value in values(file)]
 
-    result = block.run_words([values(f"lane{index}_req.hex") for index in range(lane.LANES)],
-                             [words68(f"lane{index}_bsin.hex") for index in range(lane.LANES)],
-                             values("ctx_in.hex"), values("ring.hex"))
+    bs_in = [words68(f"lane{index}_bsin.hex") for index in range(lane.LANES)]
+    if (folder / "program.txt").exists():
+        lines = program.read((folder / "program.txt").read_text())
+        result = block.run(program.lane_requests(lines), bs_in, values("ctx_in.hex"), values("ring.hex"))
+    else:
+        result = block.run_words([values(f"lane{index}_req.hex") for index in range(lane.LANES)],
+                                 bs_in, values("ctx_in.hex"), values("ring.hex"))
     for index in range(lane.LANES):
         assert result.responses[index] == values(f"lane{index}_rsp.hex")
         assert result.bs_out[index] == words68(f"lane{index}_bsout.hex")
