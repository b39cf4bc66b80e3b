"""Writes the testbench cases under tests/cases from the reference model."""

import argparse
import pathlib
import random
import sys
import zlib

from . import av1_symbol
from . import block
from .engine import CONTEXT_BEATS, Config, beats_from_rows, rows_from_beats
from .lane import (ABOVE_READ, ABOVE_WRITE, DECODE_BOOL, DECODE_SYMBOL, ENCODE_BOOL,
                   ENCODE_SYMBOL, FIELDS, LANES, MARKER, ROWS, VP9_COUNT_ROW, VP9_ROW_PROBS,
                   CaseError, Lane, Request, field, pack_words, set_field, tile_end,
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
    for index in range(LANES):
        lengths[f"lane{index}_req.hex"] = write_hex(
            folder / f"lane{index}_req.hex", case.name,
            [request.word for request in requests[index]], 8)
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


CASES = {
    "basic": case_basic,
    "latency": case_latency,
    "workload": case_workload,
    "av1_slots": case_av1_slots,
    "tiles": case_tiles,
    "vp9_merge": case_vp9_merge,
    "vp9_tiles": case_vp9_tiles,
    "above": case_above,
    "streams": case_streams,
    "bool_timing": case_bool_timing,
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
