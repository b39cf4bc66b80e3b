"""Writes the testbench cases under tests/cases from the reference model."""

import argparse
import pathlib
import random
import sys
import zlib

from . import av1_symbol
from . import block
from . import program
from . import vp9_bool
from .engine import (COEFFICIENT, CONTEXT_BEATS, MODE, MOTION_VECTOR, Config, beats_from_rows, merge_field,
                     rows_from_beats)
from .lane import (ABOVE_READ, ABOVE_WRITE, DECODE_BOOL, DECODE_SYMBOL, ENCODE_BOOL,
                   ENCODE_SYMBOL, FIELDS, LANES, MARKER, ROWS, VP9_COUNT_ROW, VP9_ROW_PROBS,
                   CaseError, Lane, Request, field, pack_words, set_field, set_in_row_count, tile_end,
                   tile_start)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"

VP9 = 0x01
AFTER_KEY = 0x02
ADAPT_COEFFICIENT = 0x04
ADAPT_MODE = 0x08
ADAPT_MOTION_VECTOR = 0x10
ADAPT_HIGH_PRECISION = 0x20
ALL_LANES = (1 << LANES) - 1


# frame contexts

def random_cdf(rnd, symbols, kind="random"):
    """N - 1 increasing entries in 1..32767."""
    if kind == "uniform":
        return [min(32767, max(1, (32768 * (index + 1)) // symbols)) for index in range(symbols - 1)]
    if kind == "edge":
        return sorted(rnd.choice((1, 1, 2, 32766, 32767, 32767, rnd.randint(1, 32767)))
                      for _ in range(symbols - 1))
    # Integer weights only, so that the cases come out the same on every host
    weights = [rnd.randrange(1, 64) ** 3 for _ in range(symbols)]
    total = sum(weights)
    entries = []
    running = 0
    for weight in weights[:-1]:
        running += weight
        entries.append(min(32767, max(1, 32768 * running // total)))
    return entries


def random_layout(rnd):
    """Slots of one row as (first field, alphabet size), aligned and packed."""
    slots = []

    def place(first, width):
        whole = {2: 1.0, 4: 0.6, 8: 0.5, 16: 0.4}[width]
        if rnd.random() < whole:
            slots.append((first, rnd.randint(width // 2 + 1, width) if width > 2 else 2))
        else:
            place(first, width // 2)
            place(first + width // 2, width // 2)

    place(0, FIELDS)
    return slots


def slot_row(rnd, slots, cdf_kind, dirty_counts):
    row = 0
    for first, symbols in slots:
        size = av1_symbol.slot_size(symbols)
        entries = random_cdf(rnd, symbols, cdf_kind(rnd) if callable(cdf_kind) else cdf_kind)
        for index in range(size - 1):
            value = entries[index] if index < symbols - 1 else rnd.randrange(1 << 15)
            row = set_field(row, first + index, value)
        count = MARKER
        if dirty_counts:
            count |= rnd.randrange(1 << 15)
        row = set_field(row, first + size - 1, count)
    return row


class Av1Context:
    """An AV1 frame context with the slot layout that made it."""

    def __init__(self, rnd, layout, cdf_kind="random", dirty_counts=False):
        self.layout = layout
        self.rows = [rnd.getrandbits(256) for _ in range(ROWS)]
        for row_index, slots in layout.items():
            self.rows[row_index] = slot_row(rnd, slots, cdf_kind, dirty_counts)
        self.slots = [(row_index, first, symbols)
                      for row_index, slots in sorted(layout.items())
                      for first, symbols in slots]

    def entries(self, row_index, first, symbols):
        return [field(self.rows[row_index], first + index) for index in range(symbols - 1)]

    @classmethod
    def random(cls, rnd, rows=range(ROWS), **options):
        return cls(rnd, {row: random_layout(rnd) for row in rows}, **options)


def mixed_kind(rnd):
    return rnd.choice(("random", "random", "random", "uniform", "edge"))


def vp9_context(rnd, updates=0.3):
    """VP9 rows: {saved, current} probabilities, classes and spare fields."""
    rows = []
    for row_index in range(ROWS):
        row = 0
        probs = VP9_ROW_PROBS if row_index < VP9_COUNT_ROW else FIELDS
        for prob in range(probs):
            saved = rnd.choice((1, 255, rnd.randint(1, 255), rnd.randint(1, 255), rnd.randint(100, 250)))
            current = saved
            if rnd.random() < updates:
                current = rnd.randint(1, 255)
            row = set_field(row, prob, (saved << 8) | current)
        if row_index < VP9_COUNT_ROW:
            row = set_field(row, 14, (rnd.randrange(1 << 14) << 2) | rnd.randrange(4))
            row = set_field(row, 15, rnd.randrange(1 << 16))
        rows.append(row)
    return rows


def vp9_next_context(rnd, merged, updates=0.3):
    """The next frame's context: merged probabilities saved, some updated by the header."""
    rows = []
    for row_index, row in enumerate(merged):
        probs = VP9_ROW_PROBS if row_index < VP9_COUNT_ROW else FIELDS
        for prob in range(probs):
            saved = field(row, prob) >> 8
            current = saved
            if rnd.random() < updates:
                current = rnd.randint(1, 255)
            row = set_field(row, prob, (saved << 8) | current)
        rows.append(row)
    return rows


def set_vp9_class(rows, row_index, cls):
    rows[row_index] = set_field(rows[row_index], 14, (field(rows[row_index], 14) & ~3) | cls)


# tiles

class TileSpec:
    def __init__(self, rnd, encode, update=False, data=None, garbage=False):
        self.rnd = rnd
        self.encode = encode
        self.update = update
        self.data = data
        self.garbage = rnd.getrandbits(64) | 1 if garbage else 0
        self.ops = []

    def symbol(self, row_index, first, symbols, symbol):
        mode = ENCODE_SYMBOL if self.encode else DECODE_SYMBOL
        value = symbol if self.encode else 0
        self.ops.append((Request(mode, (row_index << 4) | first, symbols - 1, value), symbol))

    def decode_symbol(self, row_index, first, symbols):
        """Decode with no intended symbol (tiles of random bytes)."""
        assert not self.encode
        self.ops.append((Request(DECODE_SYMBOL, (row_index << 4) | first, symbols - 1, 0), None))

    def av1_bool(self, bit, addr=0):
        mode = ENCODE_BOOL if self.encode else DECODE_BOOL
        self.ops.append((Request(mode, addr, 0, bit if self.encode else 0), bit))

    def vp9_bool(self, row_index, prob, bit):
        mode = ENCODE_BOOL if self.encode else DECODE_BOOL
        self.ops.append((Request(mode, (row_index << 4) | prob, 0, bit if self.encode else 0), bit))

    def count_only(self, row_index, prob, bit):
        mode = ENCODE_BOOL if self.encode else DECODE_BOOL
        self.ops.append((Request(mode, (row_index << 4) | prob, 1, bit), None))

    def above_write(self, index, value):
        self.ops.append((Request(ABOVE_WRITE, index, 0, value), None))

    def above_read(self, index):
        self.ops.append((Request(ABOVE_READ, index, 0, 0), None))

    def expected(self):
        """Intended result of each result-bearing request, None where the model decides."""
        results = []
        for request, intended in self.ops:
            count_only = request.mode == DECODE_BOOL and request.size & 1
            if request.mode in (DECODE_SYMBOL, DECODE_BOOL, ABOVE_READ) and not count_only:
                results.append(intended)
        return results


def sample_symbol(rnd, entries, symbols):
    point = rnd.randrange(1 << 15)
    for index, entry in enumerate(entries[:symbols - 1]):
        if point < entry:
            return index
    return symbols - 1


def sample_bit(rnd, probability):
    return int(rnd.randrange(256) >= probability)


def encoded_bytes(tile, context, vp9, setup):
    """Bytes of a decode tile: the same requests run on an encoding lane."""
    lane = Lane(0)
    lane.begin_tile(tile_start(True, encode=True), vp9, setup, context)
    for request, intended in tile.ops:
        if request.mode in (ABOVE_READ, ABOVE_WRITE):
            continue
        if request.mode in (DECODE_SYMBOL, DECODE_BOOL):
            symbol = request.symbol if request.size & 1 and request.mode == DECODE_BOOL else intended
            request = Request(request.mode + 1, request.addr, request.size, symbol)
        lane.request(request)
    return lane.coder.finish()


class FrameSpec:
    def __init__(self, rows):
        self.rows = list(rows)
        self.tiles = {index: [] for index in range(LANES)}

    def tile(self, lane, rnd, encode, **options):
        tile = TileSpec(rnd, encode, **options)
        self.tiles[lane].append(tile)
        return tile


class Case:
    program = None

    def __init__(self, name, ring=None):
        self.name = name
        self.rnd = random.Random(zlib.crc32(name.encode()))
        self.ring = ring
        self.config = Config.from_ring(ring or ())
        self.frames = []

    def frame(self, rows):
        frame = FrameSpec(rows)
        self.frames.append(frame)
        return frame

    def build(self):
        requests = [[] for _ in range(LANES)]
        bs_in = [[] for _ in range(LANES)]
        expected = [[] for _ in range(LANES)]
        ctx_in = []
        for frame in self.frames:
            ctx_in.extend(beats_from_rows(frame.rows))
            mask = sum(1 << index for index in range(LANES) if frame.tiles[index])
            for index in range(LANES):
                tiles = frame.tiles[index]
                for number, tile in enumerate(tiles):
                    first = number == 0
                    last = number == len(tiles) - 1
                    requests[index].append(tile_start(first, tile.update, tile.encode, mask))
                    requests[index].extend(request for request, _ in tile.ops)
                    requests[index].append(tile_end(last))
                    expected[index].extend(tile.expected())
                    if tile.encode:
                        continue
                    data = tile.data
                    if data is None:
                        data = encoded_bytes(tile, frame.rows, self.config.vp9,
                                             self.config.setup[index])
                    words = pack_words(data)
                    # Bytes past bs_in_bytes carry junk, which the lane must read as zeros.
                    if tile.garbage and len(data) % 8:
                        last, valid, value = words[-1]
                        junk = tile.garbage & ((1 << (8 * (8 - valid))) - 1)
                        words[-1] = (last, valid, value | junk)
                    bs_in[index].extend(words)

        result = block.run(requests, bs_in, ctx_in, self.ring or ())
        for index in range(LANES):
            got = result.responses[index]
            if len(got) != len(expected[index]):
                raise CaseError(f"{self.name}: lane {index} gives {len(got)} results, "
                                f"{len(expected[index])} expected")
            for position, (value, intended) in enumerate(zip(got, expected[index])):
                if intended is not None and value != intended:
                    raise CaseError(f"{self.name}: lane {index} result {position} is {value}, "
                                    f"encoded {intended}")
        return requests, bs_in, ctx_in, result


class ProgramCase:
    """VP9 frames of count-only bools, one tile a lane, kept as a request program."""

    def __init__(self, name, ring):
        self.name = name
        self.rnd = random.Random(zlib.crc32(name.encode()))
        self.ring = ring
        self.config = Config.from_ring(ring)
        self.contexts = []
        self.program = []
        self.bs_in = [[] for _ in range(LANES)]
        self.tallies = []
        self.preloads = {}

    def frame(self, rows, tiles, preloads=None):
        """tiles maps a lane to (encode, runs), a run being (times, [(row, prob, bit, count), ...]).
        preloads maps a lane to in-row counts (row, prob, bit, value) set by
        backdoor after the tile-start load, in the first frame only."""
        if preloads and self.contexts:
            raise CaseError(f"{self.name}: preloads in a frame after the first")
        for lane, counts in (preloads or {}).items():
            self.preloads[(0, lane)] = list(counts)
        self.contexts.append(list(rows))
        mask = sum(1 << lane for lane in tiles)
        tally = {}
        for lane, (encode, runs) in sorted(tiles.items()):
            mode = ENCODE_BOOL if encode else DECODE_BOOL
            self.program.append(program.Line(lane, 1, [(tile_start(True, encode=encode, mask=mask), 1)]))
            for times, steps in runs:
                requests = [(Request(mode, (row << 4) | prob, 1, bit), count) for row, prob, bit, count in steps]
                self.program.append(program.Line(lane, times, requests))
                for row, prob, bit, count in steps:
                    counts = tally.setdefault((row, prob), [[0, 0] for _ in range(LANES)])
                    counts[lane][bit] += times * count
            self.program.append(program.Line(lane, 1, [(tile_end(True), 1)]))
            if not encode:
                self.bs_in[lane].extend(pack_words(vp9_bool.BoolEncoder().finish()))
        self.tallies.append(tally)

    def build(self):
        ctx_in = [beat for rows in self.contexts for beat in beats_from_rows(rows)]
        requests = program.lane_requests(self.program)
        result = block.run(requests, self.bs_in, ctx_in, self.ring, dict(self.preloads))
        return requests, self.bs_in, ctx_in, result

    def counts(self, number, row_index, prob):
        """Each lane's (ct0, ct1) of one probability in frame number, as preloaded and counted by the program."""
        pairs = [list(pair) for pair in self.tallies[number][(row_index, prob)]]
        for (frame, lane), counts in self.preloads.items():
            for row, preload_prob, bit, value in counts:
                if frame == number and (row, preload_prob) == (row_index, prob):
                    pairs[lane][bit] += value
        return [tuple(pair) for pair in pairs]

    def preload_lines(self):
        """One line a preloaded row: lane, row, then the row's mask and value in 64 hex digits."""
        rows = {}
        for (_, lane), counts in sorted(self.preloads.items()):
            for row, prob, bit, value in counts:
                mask, data = rows.get((lane, row), (0, 0))
                full = (1 << 23) - 1
                mask = set_in_row_count(mask, prob, bit, full)
                data = set_in_row_count(data, prob, bit, value)
                rows[(lane, row)] = (mask, data)
        return [f"{lane} {row} {mask:064x} {data:064x}" for (lane, row), (mask, data) in sorted(rows.items())]

    def merged(self, number, row_index, prob, lane_count=None, total=None):
        """The merged field from the program's counts, each lane's count passed through
        lane_count and the sums through total."""
        rows = self.contexts[number]
        lane_count = lane_count or (lambda count: count)
        total = total or (lambda count: count)
        sums = [total(sum(lane_count(pair[bit]) for pair in self.counts(number, row_index, prob)))
                for bit in (0, 1)]
        cls = field(rows[row_index], 14) & 3
        return merge_field(field(rows[row_index], prob), sums[0], sums[1], cls, self.config)

    def streamed(self, result, number, row_index, prob):
        beats = [data for _, data in result.ctx_out[CONTEXT_BEATS * number:CONTEXT_BEATS * (number + 1)]]
        return field(rows_from_beats(beats)[row_index], prob)


def saturating(bits):
    return lambda count: min(count, (1 << bits) - 1)


def wrapping(bits):
    return lambda count: count % (1 << bits)


def counted_row(rows, row_index, cls, prob, saved, current):
    """A VP9 row of the given class with one probability set and every spare bit of
    fields 14 and 15 set, which the tile-start load has to clear."""
    row = set_field(rows[row_index], prob, (saved << 8) | current)
    row = set_field(row, 14, 0xFFFC | cls)
    rows[row_index] = set_field(row, 15, 0xFFFF)


# file output

def header(name):
    return f"// generated by model/gen_cases.py {name}\n"


def write_hex(path, name, values, digits):
    with open(path, "w") as handle:
        handle.write(header(name))
        for value in values:
            handle.write(f"{value:0{digits}x}\n")
    return len(values)


def word68(word):
    last, valid, data = word
    return (last << 67) | (valid << 64) | data


def write_case(case, out_dir):
    requests, bs_in, ctx_in, result = case.build()
    folder = out_dir / case.name
    folder.mkdir(parents=True, exist_ok=True)
    lengths = {}
    lengths["ring.hex"] = write_hex(folder / "ring.hex", case.name, list(case.ring or ()), 2)
    lengths["ctx_in.hex"] = write_hex(folder / "ctx_in.hex", case.name, ctx_in, 32)
    if case.program is not None:
        with open(folder / "program.txt", "w") as handle:
            handle.write(header(case.name))
            for line in case.program:
                handle.write(line.text() + "\n")
        lengths["program.txt"] = len(case.program)
    preloads = case.preload_lines() if hasattr(case, "preload_lines") else []
    if preloads:
        with open(folder / "preload.txt", "w") as handle:
            handle.write(header(case.name))
            for line in preloads:
                handle.write(line + "\n")
        lengths["preload.txt"] = len(preloads)
    for index in range(LANES):
        words = [] if case.program is not None else [request.word for request in requests[index]]
        lengths[f"lane{index}_req.hex"] = write_hex(
            folder / f"lane{index}_req.hex", case.name, words, 8)
        lengths[f"lane{index}_bsin.hex"] = write_hex(
            folder / f"lane{index}_bsin.hex", case.name, [word68(w) for w in bs_in[index]], 17)
        lengths[f"lane{index}_rsp.hex"] = write_hex(
            folder / f"lane{index}_rsp.hex", case.name, result.responses[index], 2)
        lengths[f"lane{index}_bsout.hex"] = write_hex(
            folder / f"lane{index}_bsout.hex", case.name,
            [word68(w) for w in result.bs_out[index]], 17)
    lengths["ctx_out.hex"] = write_hex(
        folder / "ctx_out.hex", case.name,
        [(last << 128) | data for last, data in result.ctx_out], 33)
    with open(folder / "counts.txt", "w") as handle:
        handle.write(header(case.name))
        for name, items in lengths.items():
            handle.write(f"{name} {items}\n")
    return lengths


def read_lengths(folder):
    lengths = {}
    for line in (folder / "counts.txt").read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        name, items = line.split()
        lengths[name] = int(items)
    return lengths


# cases

def av1_mixed_tile(case, tile, context, count, bools=0, spread=0.2):
    """Symbols drawn from the slots' CDFs, a share of them uniformly."""
    rnd = case.rnd
    for _ in range(count):
        if bools and rnd.random() < bools:
            tile.av1_bool(rnd.randrange(2))
            continue
        row_index, first, symbols = rnd.choice(context.slots)
        if rnd.random() < spread:
            symbol = rnd.randrange(symbols)
        else:
            symbol = sample_symbol(rnd, context.entries(row_index, first, symbols), symbols)
        tile.symbol(row_index, first, symbols, symbol)


def case_basic():
    """Short AV1 decode and encode tiles on every lane, lane 0 streaming its final CDFs."""
    case = Case("basic")
    rnd = case.rnd
    context = Av1Context.random(rnd, rows=range(0, 64), cdf_kind=mixed_kind)
    frame = case.frame(context.rows)
    for lane in range(LANES):
        decode = frame.tile(lane, rnd, encode=False)
        av1_mixed_tile(case, decode, context, 40, bools=0.1, spread=0.6)
        decode.above_write(17 + lane, lane + 1)
        decode.above_read(17 + lane)
        encode = frame.tile(lane, rnd, encode=True, update=lane == 0)
        av1_mixed_tile(case, encode, context, 40, bools=0.1, spread=0.6)
        encode.above_read(17 + lane)
    return case


def case_latency():
    """One short AV1 decode tile on lane 0, for the latency figure."""
    case = Case("latency")
    rnd = case.rnd
    context = Av1Context.random(rnd, rows=range(0, 32))
    frame = case.frame(context.rows)
    tile = frame.tile(0, rnd, encode=False)
    av1_mixed_tile(case, tile, context, 40)
    return case


def case_workload():
    """One long AV1 tile a lane (decode on lanes 0 and 1, encode on 2 and 3)."""
    case = Case("workload")
    rnd = case.rnd
    context = Av1Context.random(rnd, rows=range(0, 432), cdf_kind=mixed_kind)
    frame = case.frame(context.rows)
    for lane in range(LANES):
        tile = frame.tile(lane, rnd, encode=lane >= 2)
        av1_mixed_tile(case, tile, context, 3000, bools=0.02)
    return case


def every_slot_layout():
    """Rows that put every alphabet size at every aligned position."""
    layout = {}
    row = 8
    layout[row] = [(first, 2) for first in range(0, 16, 2)]
    row += 1
    for sizes in ((3, 4, 3, 4), (4, 3, 4, 3)):
        layout[row] = [(4 * position, size) for position, size in enumerate(sizes)]
        row += 1
    for pair in ((5, 6), (6, 5), (7, 8), (8, 7)):
        layout[row] = [(0, pair[0]), (8, pair[1])]
        row += 1
    for symbols in range(9, 17):
        layout[row] = [(0, symbols)]
        row += 1
    layout[row] = [(0, 2), (2, 2), (4, 3), (8, 5)]
    row += 1
    layout[row] = [(0, 8), (8, 4), (12, 2), (14, 2)]
    # same bank as the rows above, two rows apart
    layout[row + 2] = [(0, 4), (4, 4), (8, 16 // 2)]
    return layout


def case_av1_slots():
    """Every alphabet size at every slot position, neighbouring slots and one hot context.

    Lane 3 runs with disable_cdf_update set, and lane 0 streams its final CDFs.
    """
    setup = [0, 0, 0, 1]
    case = Case("av1_slots", ring=Config.ring_bytes(0, ALL_LANES, setup))
    rnd = case.rnd
    context = Av1Context(rnd, every_slot_layout(), cdf_kind=mixed_kind)
    frame = case.frame(context.rows)

    def fill(tile):
        for row_index, first, symbols in context.slots:
            entries = context.entries(row_index, first, symbols)
            for _ in range(2):
                tile.symbol(row_index, first, symbols, sample_symbol(rnd, entries, symbols))
        for row_index, slots in sorted(context.layout.items()):
            for first, symbols in slots:
                tile.symbol(row_index, first, symbols, rnd.randrange(symbols))
        row_index, first, symbols = rnd.choice(context.slots)
        for _ in range(40):
            tile.symbol(row_index, first, symbols, rnd.choice((0, symbols - 1, rnd.randrange(symbols))))
        row_index = 8
        for _ in range(12):
            tile.symbol(row_index, 0, 2, rnd.randrange(2))
            tile.symbol(row_index, 2, 2, rnd.randrange(2))
        for _ in range(30):
            row_index, first, symbols = rnd.choice(context.slots)
            tile.symbol(row_index, first, symbols, rnd.randrange(symbols))
            if rnd.random() < 0.2:
                tile.av1_bool(rnd.randrange(2), addr=rnd.randrange(1 << 13))

    for lane in range(LANES):
        first_encode = lane % 2 == 1
        fill(frame.tile(lane, rnd, encode=first_encode))
        fill(frame.tile(lane, rnd, encode=not first_encode, update=lane == 0))
    return case


def exact_size_tile(case, frame, lane, context, target):
    """A decode tile of 16-symbol CDFs whose bitstream is exactly target bytes."""
    rnd = case.rnd
    slots = [slot for slot in context.slots if slot[2] == 16]
    while True:
        tile = TileSpec(rnd, encode=False)
        coder_lane = Lane(0)
        coder_lane.begin_tile(tile_start(True, encode=True), False, 0, frame.rows)
        while coder_lane.coder.size < target:
            row_index, first, symbols = rnd.choice(slots)
            symbol = rnd.randrange(symbols)
            tile.symbol(row_index, first, symbols, symbol)
            coder_lane.request(Request(ENCODE_SYMBOL, (row_index << 4) | first, symbols - 1, symbol))
        if coder_lane.coder.size == target:
            frame.tiles[lane].append(tile)
            return tile


def case_tiles():
    """Back-to-back AV1 decode tiles of odd lengths, a context-update tile, two frames.

    The first frame context has junk in every count field. The 517-byte tile is
    random data with junk after its last valid byte, and its symbols read past the
    end of the data.
    """
    case = Case("tiles")
    rnd = case.rnd
    layout = {row: random_layout(rnd) for row in range(0, 48)}
    for row in range(48, 56):
        layout[row] = [(0, 16)]
    context = Av1Context(rnd, layout, cdf_kind="uniform", dirty_counts=True)
    frame = case.frame(context.rows)

    exact_size_tile(case, frame, 0, context, 1003)

    noise = frame.tile(0, rnd, encode=False, data=rnd.randbytes(517), garbage=True)
    for _ in range(1300):
        noise.decode_symbol(rnd.randrange(48, 56), 0, 16)

    short = frame.tile(0, rnd, encode=False)
    short.symbol(50, 0, 16, 5)
    short.av1_bool(1)
    frame.tile(0, rnd, encode=False)

    update = frame.tile(1, rnd, encode=True, update=True)
    av1_mixed_tile(case, update, context, 300, bools=0.05)

    # The second frame starts from the first frame's streamed context, so
    # its count fields hold real counts that the load must clear.
    _, _, _, result = case.build()
    second = Av1Context.__new__(Av1Context)
    second.layout = layout
    second.slots = context.slots
    second.rows = [last_data for last_data in
                   rows_from_beats([data for _, data in result.ctx_out])]
    frame = case.frame(second.rows)
    decode = frame.tile(0, rnd, encode=False)
    av1_mixed_tile(case, decode, second, 200, bools=0.05)
    update = frame.tile(1, rnd, encode=True, update=True)
    av1_mixed_tile(case, update, second, 200)
    return case


ORDER_ROWS = range(0, 16)


def order_contexts():
    """Two AV1 contexts of one slot layout with different CDFs, one for each
    frame of the frame order run."""
    rnd = random.Random(zlib.crc32(b"frame order"))
    layout = {row: random_layout(rnd) for row in ORDER_ROWS}
    return [Av1Context(rnd, layout, cdf_kind=mixed_kind) for _ in range(2)]


def order_case(name, lanes, number):
    """One short tile on each of the given lanes, a frame of their own.

    The bench joins the two cases into one run, so each lane must code with
    its own frame's context. Every lane's outputs are checked to differ under
    the other context, which a lane that joins the wrong frame would use.
    """
    contexts = order_contexts()
    context = contexts[number]
    case = Case(name)
    rnd = case.rnd
    frame = case.frame(context.rows)
    for lane in lanes:
        tile = frame.tile(lane, rnd, encode=lane % 2 == 1)
        av1_mixed_tile(case, tile, context, 18, spread=0.3)
        tile.above_write(40 + lane, 3 * lane + 1)
        tile.above_read(40 + lane)

    requests, bs_in, _, result = case.build()
    wrong = block.run(requests, bs_in, beats_from_rows(contexts[1 - number].rows))
    for lane in lanes:
        require(case, (result.responses[lane], result.bs_out[lane]) != (wrong.responses[lane], wrong.bs_out[lane]),
                f"lane {lane} codes alike under the other frame's context")
    return case


def case_order_upper():
    """Lanes 2 and 3 alone (mask 1100), decode and encode, with the first order context."""
    return order_case("order_upper", (2, 3), 0)


def case_order_lower():
    """Lanes 0 and 1 alone (mask 0011), decode and encode, with the second order context."""
    return order_case("order_lower", (0, 1), 1)


def vp9_tile_ops(case, tile, rows, count, lanes_rows, count_only=0.05):
    rnd = case.rnd
    for _ in range(count):
        row_index = rnd.choice(lanes_rows)
        prob = rnd.randrange(VP9_ROW_PROBS if row_index < VP9_COUNT_ROW else FIELDS)
        bit = sample_bit(rnd, field(rows[row_index], prob) & 0xFF)
        if rnd.random() < count_only:
            tile.count_only(row_index, prob, bit)
        else:
            tile.vp9_bool(row_index, prob, bit)


VP9_EXAMPLE_ROW = 5


def case_vp9_merge():
    """Two VP9 frames on four lanes with header-updated probabilities and count-only bools."""
    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR
    case = Case("vp9_merge", ring=Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd
    rows = vp9_context(rnd)

    # Header update example: saved 128, current 200, twelve zeros and twelve ones.
    rows[VP9_EXAMPLE_ROW] = set_field(rows[VP9_EXAMPLE_ROW], 0, (128 << 8) | 200)
    set_vp9_class(rows, VP9_EXAMPLE_ROW, 0)
    coded_rows = [row for row in range(0, 40) if row != VP9_EXAMPLE_ROW] + list(range(496, 512))

    frame = case.frame(rows)
    first = frame.tile(0, rnd, encode=False)
    for bit in [0] * 12 + [1] * 12:
        first.vp9_bool(VP9_EXAMPLE_ROW, 0, bit)
    vp9_tile_ops(case, first, rows, 300, coded_rows)

    # Over 2^16 zeros on one count-macro probability, mostly count-only.
    burst = frame.tile(0, rnd, encode=True)
    for number in range(65_600):
        burst.count_only(500, 3, 0)
        if number % 128 == 0:
            burst.vp9_bool(500, 3, sample_bit(rnd, field(rows[500], 3) & 0xFF))
    for _ in range(40):
        burst.count_only(500, 3, 1)
    vp9_tile_ops(case, burst, rows, 100, coded_rows, count_only=0.3)

    for lane in range(1, LANES):
        tile = frame.tile(lane, rnd, encode=lane % 2 == 0)
        vp9_tile_ops(case, tile, rows, 200, coded_rows, count_only=0.1)

    _, _, _, result = case.build()
    merged = rows_from_beats([data for _, data in result.ctx_out])
    rows = vp9_next_context(rnd, merged)
    frame = case.frame(rows)
    for lane in range(LANES):
        tile = frame.tile(lane, rnd, encode=lane % 2 == 1)
        vp9_tile_ops(case, tile, rows, 250, coded_rows, count_only=0.1)
    return case


def case_vp9_tiles():
    """VP9 frames of one tile a lane, two tiles a lane, and two lanes with a late second lane."""
    mode = VP9 | AFTER_KEY | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
    case = Case("vp9_tiles", ring=Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd
    coded_rows = list(range(0, 24)) + list(range(496, 512))

    def next_rows(rows):
        _, _, _, result = case.build()
        beats = [data for _, data in result.ctx_out][-CONTEXT_BEATS:]
        return vp9_next_context(rnd, rows_from_beats(beats))

    # one tile on each of four lanes
    rows = vp9_context(rnd)
    frame = case.frame(rows)
    for lane in range(LANES):
        tile = frame.tile(lane, rnd, encode=lane >= 2)
        vp9_tile_ops(case, tile, rows, 300, coded_rows)

    # eight tiles on four lanes
    rows = next_rows(rows)
    frame = case.frame(rows)
    for lane in range(LANES):
        for number in range(2):
            tile = frame.tile(lane, rnd, encode=(lane + number) % 2 == 1)
            vp9_tile_ops(case, tile, rows, 200, coded_rows)

    # two lanes, the second one able to start after the first has ended
    rows = next_rows(rows)
    frame = case.frame(rows)
    for lane in range(2):
        tile = frame.tile(lane, rnd, encode=lane == 1)
        vp9_tile_ops(case, tile, rows, 250, coded_rows)
    return case


def case_above():
    """Above-row writes and reads, edge fields and neighbours in one word, across two tiles."""
    case = Case("above")
    rnd = case.rnd
    context = Av1Context.random(rnd, rows=range(0, 16))
    frame = case.frame(context.rows)
    for lane in range(LANES):
        written = {}
        first = frame.tile(lane, rnd, encode=lane % 2 == 1)

        def write(index, value):
            first.above_write(index, value)
            written[index] = value

        for index in (0, 1023, 2047, 1, 7, 8, 1024, 2040):
            write(index, rnd.randrange(32))
        for index in (0, 1023, 2047):
            first.above_read(index)
        write(300 + lane, 31)
        first.above_read(300 + lane)
        write(16, 21)
        write(17, 10)
        first.above_read(16)
        first.above_read(17)
        write(16, 5)
        first.above_read(16)
        for _ in range(60):
            choice = rnd.random()
            if choice < 0.3:
                write(rnd.randrange(2048), rnd.randrange(32))
            elif choice < 0.6:
                first.above_read(rnd.choice(sorted(written)))
            else:
                av1_mixed_tile(case, first, context, 1)
        second = frame.tile(lane, rnd, encode=lane % 2 == 0)
        for index in sorted(written):
            second.above_read(index)
        av1_mixed_tile(case, second, context, 10)
    return case


def case_streams():
    """Four AV1 frames, the final CDFs of one lane streamed in each.

    Every frame context has junk in its count fields, so each lane's stream
    shows whether its tile-start load cleared them.
    """
    case = Case("streams")
    rnd = case.rnd
    for streaming in range(LANES):
        context = Av1Context.random(rnd, rows=range(0, 24), cdf_kind=mixed_kind, dirty_counts=True)
        frame = case.frame(context.rows)
        for lane in range(LANES):
            tile = frame.tile(lane, rnd, encode=(lane + streaming) % 2 == 1, update=lane == streaming)
            av1_mixed_tile(case, tile, context, 30, bools=0.1, spread=0.5)
    return case


def case_bool_timing():
    """AV1 bools behind adapting symbols of both banks, on lane 0.

    Each symbol is followed by an AV1 bool whose unused address names the
    symbol's row or a row of the other bank. The bench places the bool 3 to 6
    cycles behind its symbol, so that one of them issues in the cycle of the
    symbol's write-back.
    """
    case = Case("bool_timing")
    rnd = case.rnd
    layout = {40: [(0, 4), (4, 4), (8, 8)], 41: [(0, 2), (2, 2), (4, 3), (8, 16 // 2)]}
    context = Av1Context(rnd, layout, cdf_kind=mixed_kind)
    frame = case.frame(context.rows)
    tile = frame.tile(0, rnd, encode=False)
    for _ in range(2):
        for row_index in (40, 41):
            for bool_row in (row_index, row_index ^ 1):
                for _ in range(4):
                    first, symbols = rnd.choice(layout[row_index])
                    entries = context.entries(row_index, first, symbols)
                    tile.symbol(row_index, first, symbols, sample_symbol(rnd, entries, symbols))
                    tile.av1_bool(rnd.randrange(2), addr=(bool_row << 4) | rnd.randrange(16))
    return case


def require(case, condition, claim):
    if not condition:
        raise CaseError(f"{case.name}: {claim}")


CARRY_ROW = 37
CARRY_PROB = 2
CARRY_MERGE_ROW = 130
CARRY_MERGE_PROB = 1


def case_count_carry():
    """In-row VP9 counts carried past 2^20, four lanes merged and then one lane alone.

    In the first frame every lane counts row 130 probability 1 (mode class),
    lanes 0 and 2 past 2^20 zeros and lanes 1 and 3 past 2^20 ones, with 41 of
    the main value to one of the other, so that each carry into the upper
    count bits comes right after a count of the other half. The exact sums
    merge to a probability of 131, against 128 from counts saturated at
    2^20 - 1, and the merged field is 104 against 103. Lanes 1 and 3 decode,
    lanes 0 and 2 encode.

    In the second frame lane 0 alone counts 1,149,000 zeros and 230,900 ones
    on row 37 probability 2 (coefficient class), five zeros to a one. The
    merged probability is 213, where counts saturated at 2^20 - 1 would give
    210, and the merged field is 144 against 143. Lanes 1 to 3 sit the frame
    out, so that the merge takes lane 0 alone.
    """
    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
    case = ProgramCase("count_carry", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd

    rows = vp9_context(rnd)
    counted_row(rows, CARRY_MERGE_ROW, MODE, CARRY_MERGE_PROB, 77, 77)
    row, prob = CARRY_MERGE_ROW, CARRY_MERGE_PROB
    tiles = {}
    for lane in range(LANES):
        main = lane % 2
        other = 1 - main
        runs = [(100, [(row, 0, 0, 1), (row, 3, 1, 1), (row + 1, prob, other, 1)])]
        runs.append((26_940 if main == 0 else 25_600, [(row, prob, main, 41), (row, prob, other, 1)]))
        runs.append((500, [(row, 0, 1, 1), (row, 2, 0, 1), (row + 1, prob, main, 1)]))
        tiles[lane] = (lane % 2 == 0, runs)
    case.frame(rows, tiles)

    _, _, _, result = case.build()
    rows = vp9_next_context(rnd, rows_from_beats([data for _, data in result.ctx_out]))
    counted_row(rows, CARRY_ROW, COEFFICIENT, CARRY_PROB, 90, 160)
    row, prob = CARRY_ROW, CARRY_PROB
    case.frame(rows, {0: (True, [
        (100, [(row, 0, 0, 1), (row, 3, 1, 1), (row - 1, prob, 1, 1), (row, prob, 1, 1)]),
        (229_800, [(row, prob, 0, 5), (row, prob, 1, 1)]),
        (1_000, [(row, prob, 1, 1), (row, 1, 0, 1), (row, 3, 1, 1)]),
    ])})

    _, _, _, result = case.build()
    for number, row, prob in ((0, CARRY_MERGE_ROW, CARRY_MERGE_PROB), (1, CARRY_ROW, CARRY_PROB)):
        counts = case.counts(number, row, prob)
        lanes = range(LANES) if number == 0 else range(1)
        require(case, all(max(counts[lane]) > 1 << 20 for lane in lanes), "a lane stays below 2^20")
        exact = case.merged(number, row, prob)
        require(case, case.streamed(result, number, row, prob) == exact, "the model does not merge exactly")
        require(case, case.merged(number, row, prob, lane_count=saturating(20)) != exact,
                "20-bit counts would merge alike")
    require(case, 200_000 <= case.counts(1, CARRY_ROW, CARRY_PROB)[0][1] < 1 << 20, "ones of lane 0")
    return case


EVERY_ROW = 300
EVERY_REPEATS = 262_200


def case_count_every():
    """Every in-row VP9 count of a row carried past 2^20, on every lane.

    Each lane counts row 300 (coefficient class), five zeros and four ones
    a probability in each of 262,200 rounds, first on probabilities 0 and 1,
    then on 2 and 3:
    1,311,000 zeros and 1,048,800 ones each, so that every one of the eight
    counts of every lane carries into its upper bits once. A carry lost on
    any one count of any one lane changes that probability's merged field,
    and so do counts saturated at 2^20 - 1. Lanes 0 and 2 encode, lanes 1
    and 3 decode.
    """
    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
    case = ProgramCase("count_every", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd
    rows = vp9_context(rnd)
    row = EVERY_ROW
    for prob, saved in enumerate((70, 110, 150, 190)):
        counted_row(rows, row, COEFFICIENT, prob, saved, saved)
    pattern = [step for prob in range(4) for step in ((row, prob, 0, 5), (row, prob, 1, 4))]
    runs = [(EVERY_REPEATS, pattern[:4]), (EVERY_REPEATS, pattern[4:])]
    case.frame(rows, {lane: (lane % 2 == 0, runs) for lane in range(LANES)})

    _, _, _, result = case.build()
    config = case.config
    cls = field(case.contexts[0][row], 14) & 3
    for prob in range(4):
        counts = case.counts(0, row, prob)
        require(case, all(1 << 20 < count < 1 << 21 for pair in counts for count in pair),
                "a count is not between 2^20 and 2^21")
        exact = case.merged(0, row, prob)
        require(case, case.streamed(result, 0, row, prob) == exact, "the model does not merge exactly")
        require(case, case.merged(0, row, prob, lane_count=saturating(20)) != exact,
                "20-bit counts would merge alike")
        saved = field(case.contexts[0][row], prob)
        for lane in range(LANES):
            for bit in (0, 1):
                # the lane's count wrapped at 2^20: 2^20 less in the sum
                sums = [sum(pair[half] for pair in counts) for half in (0, 1)]
                sums[bit] -= 1 << 20
                require(case, merge_field(saved, sums[0], sums[1], cls, config) != exact,
                        f"a lost carry of lane {lane}'s count {bit} of probability {prob} would merge alike")
    return case


NEAR_ROW = 310


def near_count(lane, prob, bit):
    """A preloaded count one to three below a carry: zeros of two lanes a
    probability below 2^21, every other count below 2^20."""
    carry = 2 if bit == 0 and (lane + prob) % 2 == 0 else 1
    return (carry << 20) - 1 - (lane + prob + bit) % 3


def case_count_near():
    """Every in-row VP9 count of a row carried past 2^20 on every lane, from counts
    preloaded just below a carry.

    The bench writes the eight counts of row 310 (coefficient class) into each
    lane's CDF store by backdoor once the tile-start load has cleared them,
    one to three below 2^20, or below 2^21 for the zeros of two lanes a
    probability, and each lane then counts three zeros and three ones on each
    probability. Every count of every lane so carries into its upper bits
    within a few hundred cycles. A carry lost on any one of them changes that
    probability's merged field, and so do counts saturated at 2^20 - 1, since
    the zeros sum to about 6 x 2^20 against 4 x 2^20 ones. Lanes 0 and 2
    encode, lanes 1 and 3 decode.
    """
    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
    case = ProgramCase("count_near", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd
    rows = vp9_context(rnd)
    row = NEAR_ROW
    for prob, saved in enumerate((80, 120, 160, 200)):
        counted_row(rows, row, COEFFICIENT, prob, saved, saved)
    preloads = {lane: [(row, prob, bit, near_count(lane, prob, bit))
                       for prob in range(4) for bit in (0, 1)] for lane in range(LANES)}
    steps = [(row, prob, bit, 3) for prob in range(4) for bit in (0, 1)]
    runs = [(1, steps[:4]), (1, steps[4:])]
    case.frame(rows, {lane: (lane % 2 == 0, runs) for lane in range(LANES)}, preloads)

    _, _, _, result = case.build()
    config = case.config
    cls = field(case.contexts[0][row], 14) & 3
    for prob in range(4):
        counts = case.counts(0, row, prob)
        require(case, all(count % (1 << 20) < 3 for pair in counts for count in pair),
                "a count does not end just past a multiple of 2^20")
        exact = case.merged(0, row, prob)
        require(case, case.streamed(result, 0, row, prob) == exact, "the model does not merge exactly")
        require(case, case.merged(0, row, prob, lane_count=saturating(20)) != exact,
                "20-bit counts would merge alike")
        saved = field(case.contexts[0][row], prob)
        for lane in range(LANES):
            for bit in (0, 1):
                sums = [sum(pair[half] for pair in counts) for half in (0, 1)]
                sums[bit] -= 1 << 20
                require(case, merge_field(saved, sums[0], sums[1], cls, config) != exact,
                        f"a lost carry of lane {lane}'s count {bit} of probability {prob} would merge alike")
    return case


LIMIT_ROW = 400
LIMIT_PROB = 3
LIMIT_MERGE_ROW = 201
LIMIT_MERGE_PROB = 0
LIMIT_BEYOND = 3001


def limit_ones(saved):
    """Ones beside 2^23 - 1 + LIMIT_BEYOND zeros for which the merged field tells
    saturation at 2^23 - 1 from no saturation and from a wrap (motion-vector class)."""
    config = Config(mode=VP9 | ADAPT_MOTION_VECTOR)
    zeros = (1 << 23) - 1 + LIMIT_BEYOND
    for ones in range(116_000, 160_000):
        merged = [merge_field((saved << 8) | saved, zeros_counted, ones, MOTION_VECTOR, config)
                  for zeros_counted in (saturating(23)(zeros), zeros, wrapping(23)(zeros))]
        if len(set(merged)) == 3:
            return ones
    raise CaseError("no count of ones separates saturation from no saturation")


def case_count_limit():
    """An in-row VP9 count taken to 2^23 - 1 and past it, and four lanes past 2^21.

    The single frame runs on every lane. Lane 0 counts 2^23 - 1 + 3001 zeros
    and 150,095 ones on row 400 probability 3 (motion-vector class, saved 101),
    which no other lane counts. The merged probability is 251 with the zeros
    saturated at 2^23 - 1, 252 with 2^23 + 3000 zeros and 5 with the count
    wrapped to 3000, giving merged fields of 176, 177 and 53. Row 201
    probability 0 (coefficient class) is counted by all four lanes, each past
    2^21, and lane 3 also counts more than 2^21 ones. Its zeros sum to
    8,840,320, past 2^23, and its merged probability is 190 (field 117)
    against 202 (field 122) from counts saturated at 2^20 - 1 and 187
    (field 116) from sums saturated at 2^23 - 1.
    """
    mode = VP9 | ADAPT_COEFFICIENT | ADAPT_MODE | ADAPT_MOTION_VECTOR | ADAPT_HIGH_PRECISION
    case = ProgramCase("count_limit", Config.ring_bytes(mode, ALL_LANES, [0] * LANES))
    rnd = case.rnd
    rows = vp9_context(rnd)
    saved = 101
    counted_row(rows, LIMIT_ROW, MOTION_VECTOR, LIMIT_PROB, saved, 230)
    counted_row(rows, LIMIT_MERGE_ROW, COEFFICIENT, LIMIT_MERGE_PROB, 60, 60)
    row, prob = LIMIT_ROW, LIMIT_PROB
    other, other_prob = LIMIT_MERGE_ROW, LIMIT_MERGE_PROB

    extra_ones = limit_ones(saved) - 116_000
    lane_zeros = (1 << 21) + 1000 - 116_000 * 17 - extra_ones
    tiles = {0: (True, [
        (100, [(row, 0, 1, 1), (row, 2, 0, 1), (row + 1, prob, 1, 1), (other, 1, 1, 1)]),
        (116_000, [(row, prob, 0, 72), (other, other_prob, 0, 17), (row, prob, 1, 1)]),
        (extra_ones, [(row, prob, 1, 1), (other, other_prob, 0, 1)]),
        (9_902, [(row, prob, 0, 4), (other, other_prob, 1, 1), (row, 2, 1, 1)]),
        (lane_zeros, [(other, other_prob, 0, 1)]),
    ])}
    for lane in (1, 2):
        tiles[lane] = (lane == 2, [
            (100, [(other, 1, 0, 1), (other, 3, 1, 1), (other - 1, other_prob, 0, 1)]),
            (30_000, [(other, other_prob, 0, 74), (other, other_prob, 1, 1)]),
            (27_152, [(other, other_prob, 0, 1)]),
        ])
    tiles[3] = (False, [(749_288, [(other, other_prob, 0, 3), (other, other_prob, 1, 4)])])
    case.frame(rows, tiles)

    _, _, _, result = case.build()
    limit = case.counts(0, row, prob)
    require(case, limit[0][0] == (1 << 23) - 1 + LIMIT_BEYOND and not any(map(any, limit[1:])),
            "lane 0 alone takes the zeros past 2^23 - 1")
    streamed = case.streamed(result, 0, row, prob)
    require(case, streamed == case.merged(0, row, prob, lane_count=saturating(23)), "the count does not stop")
    require(case, streamed != case.merged(0, row, prob), "saturation at 2^23 - 1 would not show")
    require(case, streamed != case.merged(0, row, prob, lane_count=wrapping(23)), "a wrap would not show")

    merge = case.counts(0, other, other_prob)
    require(case, all(max(pair) > 1 << 21 for pair in merge), "a lane stays below 2^21")
    require(case, sum(pair[0] for pair in merge) > 1 << 23, "the zeros sum below 2^23")
    exact = case.merged(0, other, other_prob)
    require(case, case.streamed(result, 0, other, other_prob) == exact, "the model does not merge exactly")
    require(case, case.merged(0, other, other_prob, lane_count=saturating(20)) != exact,
            "20-bit counts would merge alike")
    require(case, case.merged(0, other, other_prob, total=saturating(23)) != exact,
            "23-bit sums would merge alike")
    return case


CASES = {
    "basic": case_basic,
    "latency": case_latency,
    "workload": case_workload,
    "av1_slots": case_av1_slots,
    "tiles": case_tiles,
    "order_upper": case_order_upper,
    "order_lower": case_order_lower,
    "vp9_merge": case_vp9_merge,
    "vp9_tiles": case_vp9_tiles,
    "above": case_above,
    "streams": case_streams,
    "bool_timing": case_bool_timing,
    "count_carry": case_count_carry,
    "count_limit": case_count_limit,
    "count_every": case_count_every,
    "count_near": case_count_near,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--lengths", action="store_true",
                        help="print the lengths of the written cases instead")
    options = parser.parse_args(argv)
    names = options.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        if options.lengths:
            lengths = read_lengths(options.out / name)
        else:
            lengths = write_case(CASES[name](), options.out)
        summary = " ".join(f"{file}={items}" for file, items in lengths.items() if items)
        print(f"{name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
