"""Tests of the reference model and of its case files."""

import pathlib
import random
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY))

from model import av1_symbol, block, carry, engine, gen_cases, lane, program, vp9_bool  # noqa: E402
from model.lane import (ABOVE_READ, ABOVE_WRITE, DECODE_BOOL, DECODE_SYMBOL,  # noqa: E402
                        ENCODE_BOOL, ENCODE_SYMBOL, MARKER, CaseError, Lane, Request,
                        field, set_field, tile_end, tile_start)

CASES_DIR = REPOSITORY / "tests" / "cases"


def random_entries(rnd, symbols):
    return gen_cases.random_cdf(rnd, symbols, rnd.choice(("random", "uniform", "edge")))


# AV1 symbol coder

@pytest.mark.parametrize("adapt", [True, False], ids=["adapt", "fixed"])
@pytest.mark.parametrize("symbols", range(2, 17))
def test_av1_round_trip(symbols, adapt):
    rnd = random.Random(1000 * symbols + adapt)
    for trial in range(40):
        cdfs = [[random_entries(rnd, symbols), 0] for _ in range(3)]
        start = [(list(entries), count) for entries, count in cdfs]
        sequence = []
        for _ in range(rnd.randint(0, 120)):
            choice = rnd.randrange(len(cdfs))
            if rnd.random() < 0.5:
                symbol = rnd.randrange(symbols)
            else:
                symbol = gen_cases.sample_symbol(rnd, cdfs[choice][0], symbols)
            sequence.append((choice, symbol))

        encoder = av1_symbol.SymbolEncoder()
        reference = av1_symbol.ReferenceEncoder()
        for choice, symbol in sequence:
            entries, count = cdfs[choice]
            encoder.encode(entries, symbols, symbol)
            reference.encode(entries, symbols, symbol)
            if adapt:
                cdfs[choice] = list(av1_symbol.adapt(entries, count, symbol, symbols))
        data = encoder.finish()
        assert data == reference.finish()

        decoder = av1_symbol.SymbolDecoder(data)
        cdfs_decoded = [[list(entries), count] for entries, count in start]
        for choice, symbol in sequence:
            entries, count = cdfs_decoded[choice]
            assert decoder.decode(entries, symbols) == symbol
            if adapt:
                cdfs_decoded[choice] = list(av1_symbol.adapt(entries, count, symbol, symbols))
        assert cdfs_decoded == [list(item) for item in cdfs]
        assert decoder.exit_conforms()


def test_av1_bools_with_symbols():
    rnd = random.Random(7)
    for trial in range(200):
        sequence = []
        for _ in range(rnd.randint(1, 200)):
            if rnd.random() < 0.6:
                sequence.append(("bool", rnd.randrange(2)))
            else:
                symbols = rnd.randint(2, 16)
                entries = random_entries(rnd, symbols)
                sequence.append((entries, rnd.randrange(symbols)))
        encoder = av1_symbol.SymbolEncoder()
        for entries, value in sequence:
            if entries == "bool":
                encoder.encode_bool(value)
            else:
                encoder.encode(entries, len(entries) + 1, value)
        data = encoder.finish()
        decoder = av1_symbol.SymbolDecoder(data)
        for entries, value in sequence:
            if entries == "bool":
                assert decoder.decode_bool() == value
            else:
                assert decoder.decode(entries, len(entries) + 1) == value
        assert decoder.exit_conforms()


class CountingSink(carry.CarrySink):
    carries_over_run = 0

    def push(self, value):
        if value >> 8 and self.pending:
            CountingSink.carries_over_run += 1
        super().push(value)


def test_av1_carry_over_pending_bytes():
    rnd = random.Random(11)
    CountingSink.carries_over_run = 0
    entries = gen_cases.random_cdf(rnd, 16, "uniform")
    for trial in range(60):
        encoder, reference = av1_symbol.SymbolEncoder(), av1_symbol.ReferenceEncoder()
        encoder.sink.__class__ = CountingSink
        for symbol in [rnd.randrange(16) for _ in range(500)]:
            encoder.encode(entries, 16, symbol)
            reference.encode(entries, 16, symbol)
        assert encoder.finish() == reference.finish()
    assert CountingSink.carries_over_run > 0


def straddling_bools(rnd, boundary, steps):
    """Bools that keep the interval around one first-byte boundary, then step over it."""
    reference = vp9_bool.ReferenceBoolEncoder()
    sequence = []
    while True:
        scaled = boundary << reference.shift
        splits = {probability: 1 + (((reference.range - 1) * probability) >> 8)
                  for probability in range(1, 256)}
        over = [probability for probability, split in splits.items()
                if reference.low + split > scaled]
        if len(sequence) >= steps and over:
            sequence.append((rnd.choice(over), 1))
            return sequence
        probability = rnd.choice([probability for probability, split in splits.items()
                                  if reference.low + split != scaled])
        bit = int(reference.low + splits[probability] < scaled)
        sequence.append((probability, bit))
        reference.encode(bit, probability)


def test_vp9_carry_over_pending_bytes():
    # Random data carries about once in 2^16 bytes, so the carry is made on purpose.
    rnd = random.Random(12)
    CountingSink.carries_over_run = 0
    for trial in range(20):
        sequence = straddling_bools(rnd, 64, rnd.randint(40, 120))
        sequence += [(rnd.randint(1, 255), rnd.randrange(2)) for _ in range(50)]
        encoder, reference = vp9_bool.BoolEncoder(), vp9_bool.ReferenceBoolEncoder()
        encoder.sink.__class__ = CountingSink
        for probability, bit in sequence:
            encoder.encode(bit, probability)
            reference.encode(bit, probability)
        data = encoder.finish()
        assert data == reference.finish()
        assert data[0] == 0x40
        decoder = vp9_bool.BoolDecoder(data)
        assert [decoder.decode(probability) for probability, _ in sequence] == \
            [bit for _, bit in sequence]
    assert CountingSink.carries_over_run >= 10


def test_av1_figures():
    # EC_PROB_SHIFT, EC_MIN_PROB and the read_bool CDF of the AV1 specification
    assert (av1_symbol.EC_PROB_SHIFT, av1_symbol.EC_MIN_PROB) == (6, 4)
    assert av1_symbol.BOOL_ENTRIES == (1 << 14,)

    # rate = 3 + (count > 15) + (count > 31) + Min(FloorLog2(N), 2)
    assert av1_symbol.adaptation_rate(0, 2) == 4
    assert av1_symbol.adaptation_rate(15, 3) == 4
    assert av1_symbol.adaptation_rate(16, 4) == 6
    assert av1_symbol.adaptation_rate(32, 16) == 7

    # An entry of 16384 moves by 1024 at count 0 and by 256 at count 32.
    assert av1_symbol.adapt([16384], 0, 0, 2) == ([16384 + 1024], 1)
    assert av1_symbol.adapt([16384], 32, 1, 2) == ([16384 - 256], 32)

    # init_symbol of a one-byte tile reads 8 bits and leaves SymbolMaxBits = -7.
    decoder = av1_symbol.SymbolDecoder(b"\x5a")
    assert decoder.max_bits == -7
    assert decoder.value == ((1 << 15) - 1) ^ (0x5A << 7)
    assert decoder.range == 1 << 15

    # An empty tile is the single terminating byte.
    assert av1_symbol.SymbolEncoder().finish() == b"\x80"


def test_av1_exit_check_fails_on_padding():
    encoder = av1_symbol.SymbolEncoder()
    for symbol in (1, 0, 1, 1):
        encoder.encode_bool(symbol)
    data = encoder.finish()
    decoder = av1_symbol.SymbolDecoder(data + b"\x01")
    for _ in range(4):
        decoder.decode_bool()
    assert not decoder.exit_conforms()


# VP9 bool coder

def test_vp9_round_trip():
    rnd = random.Random(9)
    for trial in range(400):
        sequence = []
        for _ in range(rnd.randint(0, 300)):
            probability = rnd.choice((1, 255, 128, rnd.randint(1, 255)))
            bit = gen_cases.sample_bit(rnd, probability) if rnd.random() < 0.7 else rnd.randrange(2)
            sequence.append((probability, bit))
        encoder = vp9_bool.BoolEncoder()
        reference = vp9_bool.ReferenceBoolEncoder()
        for probability, bit in sequence:
            encoder.encode(bit, probability)
            reference.encode(bit, probability)
        data = encoder.finish()
        assert data == reference.finish()
        decoder = vp9_bool.BoolDecoder(data)
        assert decoder.marker == 0
        assert [decoder.decode(probability) for probability, _ in sequence] == \
            [bit for _, bit in sequence]


def test_vp9_figures():
    # init_bool: BoolValue = f(8), BoolRange = 255, then the marker bool at 128.
    assert vp9_bool.BoolDecoder(b"\x7f").marker == 0
    assert vp9_bool.BoolDecoder(b"\x80").marker == 1
    # Constants of the VP9 adaptation process
    assert (vp9_bool.COEF_COUNT_SAT, vp9_bool.COEF_MAX_UPDATE_FACTOR) == (24, 112)
    assert vp9_bool.COEF_MAX_UPDATE_FACTOR_AFTER_KEY == 128
    assert (vp9_bool.MODE_MV_COUNT_SAT, vp9_bool.MODE_MV_MAX_UPDATE_FACTOR) == (20, 128)
    # An empty tile: marker and flush give two zero bytes.
    assert vp9_bool.BoolEncoder().finish() == b"\x00\x00"


def test_merge_examples():
    # Saved 128, current 200, twelve zeros and twelve ones, factor 112.
    assert vp9_bool.merge_prob(128, 12, 12, 24, 112) == 128
    assert vp9_bool.merge_prob(200, 12, 12, 24, 112) == 169
    config = engine.Config(mode=0x01 | 0x04)
    assert engine.merge_field((128 << 8) | 200, 12, 12, engine.COEFFICIENT, config) == 0x8080

    # Rounding of the count ratio: (7 * 256 + 10) // 21 = 85, then (101 + 85) / 2
    assert vp9_bool.merge_prob(101, 7, 14, 20, 128) == 93

    # No counts: the saved probability stays.
    assert vp9_bool.merge_prob(77, 0, 0, 20, 128) == 77
    # Saturated count, all zeros: prob 255 with the full factor.
    assert vp9_bool.merge_prob(1, 1000, 0, 20, 128) == (1 * 128 + 255 * 128 + 128) >> 8
    # All ones clips to probability 1.
    assert vp9_bool.merge_prob(255, 0, 100_000, 24, 112) == (255 * 144 + 1 * 112 + 128) >> 8

    # Disabled class keeps the current probability in both halves.
    assert engine.merge_field((128 << 8) | 200, 12, 12, engine.MODE, config) == (200 << 8) | 200
    # After key frame the coefficient factor is 128.
    after_key = engine.Config(mode=0x01 | 0x02 | 0x04)
    assert engine.merge_field((100 << 8) | 9, 24, 0, engine.COEFFICIENT, after_key) == \
        ((((100 * 128 + 255 * 128) + 128) >> 8) * 0x101)


def vp9_lane(rows=None):
    unit = Lane(0)
    context = rows or [int.from_bytes(b"\x80" * 32, "big")] * lane.ROWS
    unit.begin_tile(tile_start(True, encode=True), True, 0, context)
    return unit


def test_count_saturation():
    unit = vp9_lane()
    unit.store[3] = lane.set_in_row_count(unit.store[3], 2, 1, (1 << 23) - 2)
    for _ in range(3):
        unit.request(Request(ENCODE_BOOL, (3 << 4) | 2, 1, 1))
    assert unit.vp9_counts(3, 2) == (0, (1 << 23) - 1)

    unit.counts[16 * 4 + 9] = (1 << 32) - 2
    for _ in range(3):
        unit.request(Request(ENCODE_BOOL, (500 << 4) | 9, 1, 0))
    assert unit.vp9_counts(500, 9) == ((1 << 32) - 1, 0)

    # Past 2^16 on a count-macro probability, and 32-bit halves kept apart
    unit.counts[16 * 4 + 10] = (1 << 16) - 1
    unit.request(Request(ENCODE_BOOL, (500 << 4) | 10, 1, 0))
    unit.request(Request(ENCODE_BOOL, (500 << 4) | 10, 1, 1))
    assert unit.counts[16 * 4 + 10] == (1 << 32) | (1 << 16)

    # AV1 counts stop at 32
    assert av1_symbol.adapt([100], 31, 0, 2)[1] == 32
    assert av1_symbol.adapt([100], 32, 0, 2)[1] == 32


def test_vp9_in_row_counts_layout():
    unit = vp9_lane()
    for prob in range(4):
        for _ in range(prob + 1):
            unit.request(Request(ENCODE_BOOL, (7 << 4) | prob, 0, 0))
        for _ in range(2 * prob + 1):
            unit.request(Request(ENCODE_BOOL, (7 << 4) | prob, 1, 1))
    row = unit.store[7]
    for prob in range(4):
        assert (row >> (64 + 40 * prob)) & 0xFFFFF == prob + 1
        assert (row >> (84 + 40 * prob)) & 0xFFFFF == 2 * prob + 1
    assert row & 0xFFFF_FFFF_FFFF_FFFF == 0x8080_8080_8080_8080
    # the load cleared the upper count bits 249:226 and kept the rest of fields 14 and 15
    assert row >> 224 == 0x8080_8080 & ~(0xFF_FFFF << 2)
    with pytest.raises(CaseError):
        unit.request(Request(ENCODE_BOOL, (7 << 4) | 4, 0, 0))


def test_vp9_load_clears_counts():
    rows = [(1 << 256) - 1 - 0xFFFF] * lane.ROWS
    rows = [set_field(row, 0, 0x4040) for row in rows]
    unit = Lane(0)
    unit.counts = [123] * lane.COUNT_WORDS
    unit.begin_tile(tile_start(True, encode=True), True, 0, rows)
    assert unit.counts == [0] * lane.COUNT_WORDS
    assert unit.store[0] & lane.IN_ROW_COUNTS == 0
    assert unit.store[0] >> 224 == 0xFFFF_FFFF & ~(0xFF_FFFF << 2)
    assert unit.vp9_counts(0, 3) == (0, 0)
    assert unit.store[lane.VP9_COUNT_ROW] == rows[lane.VP9_COUNT_ROW]
    # A later tile of the frame keeps rows and counts.
    unit.request(Request(ENCODE_BOOL, 0, 0, 1))
    unit.end_tile()
    unit.begin_tile(tile_start(False, encode=True), True, 0, None)
    assert unit.vp9_counts(0, 0) == (0, 1)


# 23-bit in-row counts

COUNT_MAX = (1 << 23) - 1


def count_only(row_index, prob, bit):
    return Request(ENCODE_BOOL, (row_index << 4) | prob, 1, bit)


def low_position(prob, bit):
    return 64 + 40 * prob + 20 * bit


def high_position(prob, bit):
    return 226 + 6 * prob + 3 * bit


def place_count(row, prob, bit, value):
    """A 23-bit count put into a row by the layout: low 20 bits in fields 4 to 13,
    upper 3 bits in bits 249:226."""
    row &= ~(((1 << 20) - 1) << low_position(prob, bit))
    row &= ~(7 << high_position(prob, bit))
    return row | ((value & 0xFFFFF) << low_position(prob, bit)) | ((value >> 20) << high_position(prob, bit))


def test_count_carries_past_two_to_the_twenty():
    unit = vp9_lane()
    unit.store[9] = place_count(unit.store[9], 1, 0, (1 << 20) - 3)
    unit.store[9] = place_count(unit.store[9], 1, 1, 1000)
    for _ in range(6):
        unit.request(count_only(9, 1, 0))
        unit.request(count_only(9, 1, 1))
        unit.request(count_only(9, 0, 0))
    assert unit.vp9_counts(9, 1) == ((1 << 20) + 3, 1006)
    assert unit.vp9_counts(9, 0) == (6, 0)
    row = unit.store[9]
    assert (row >> low_position(1, 0)) & 0xFFFFF == 3
    assert (row >> high_position(1, 0)) & 7 == 1
    assert row >> 226 & ((1 << 24) - 1) == 1 << 6

    # further carries, up to the top bit
    unit._count(9, 1, 0, 3 << 20)
    assert unit.vp9_counts(9, 1) == ((1 << 22) + 3, 1006)
    assert (unit.store[9] >> high_position(1, 0)) & 7 == 4
    unit._count(9, 1, 0, COUNT_MAX - (1 << 22) - 4)
    assert unit.vp9_counts(9, 1) == (COUNT_MAX - 1, 1006)


def test_count_stops_at_two_to_the_twenty_three():
    unit = vp9_lane()
    unit.store[12] = place_count(unit.store[12], 3, 0, COUNT_MAX - 1)
    unit.store[12] = place_count(unit.store[12], 3, 1, 5)
    unit.request(count_only(12, 3, 0))
    assert unit.vp9_counts(12, 3) == (COUNT_MAX, 5)
    full = unit.store[12]
    assert (full >> low_position(3, 0)) & 0xFFFFF == 0xFFFFF
    assert (full >> high_position(3, 0)) & 7 == 7

    # one more, a coded one and a long run change nothing
    unit.request(count_only(12, 3, 0))
    assert unit.store[12] == full
    unit.request(Request(ENCODE_BOOL, (12 << 4) | 3, 0, 0))
    assert unit.store[12] == full
    unit._count(12, 3, 0, 1 << 24)
    assert unit.store[12] == full

    # the other half still counts
    unit.request(count_only(12, 3, 1))
    assert unit.vp9_counts(12, 3) == (COUNT_MAX, 6)


@pytest.mark.parametrize("prob", range(4))
@pytest.mark.parametrize("bit", (0, 1))
def test_upper_count_bits_in_the_row(prob, bit):
    unit = vp9_lane()
    before = place_count(unit.store[20], prob, bit, (1 << 20) - 1)
    unit.store[20] = before
    unit.request(count_only(20, prob, bit))
    expected = before & ~(((1 << 20) - 1) << low_position(prob, bit))
    expected |= 1 << high_position(prob, bit)
    assert unit.store[20] == expected

    # every upper bit of every count: field 14 bits 15:2 and field 15 bits 9:0
    for other_prob in range(4):
        for other_bit in (0, 1):
            unit._count(20, other_prob, other_bit, COUNT_MAX)
    row = unit.store[20]
    assert field(row, 14) == 0xFFFC | field(before, 14) & 3
    assert field(row, 15) == 0x03FF | field(before, 15) & 0xFC00
    assert field(row, 3) == field(before, 3)


def test_repeat_equals_single_requests():
    rnd = random.Random(31)
    for trial in range(30):
        runs = []
        for _ in range(rnd.randint(1, 4)):
            requests = [count_only(rnd.choice((5, 6, 500)), rnd.randrange(4), rnd.randrange(2))
                        for _ in range(rnd.randint(1, 4))]
            runs.append(lane.Repeat(requests, rnd.randint(1, 40)))
        start = [COUNT_MAX - rnd.randrange(100), (1 << 20) - rnd.randrange(100), rnd.randrange(1 << 23)]
        single, repeated = vp9_lane(), vp9_lane()
        for unit in (single, repeated):
            for prob in range(4):
                unit.store[5] = place_count(unit.store[5], prob, prob & 1, start[0])
                unit.store[6] = place_count(unit.store[6], prob, 1 - (prob & 1), start[1 + prob % 2])
            unit.counts[64] = ((1 << 32) - 10) << 32
        for run in runs:
            repeated.repeat(run)
            for _ in range(run.times):
                for request in run.requests:
                    single.request(request)
        assert single.store == repeated.store
        assert single.counts == repeated.counts


def spec_merge(saved, ct0, ct1, sat, upd):
    """merge_prob as the VP9 merge section of the block specification states it."""
    den = ct0 + ct1
    prob = 128 if den == 0 else min(255, max(1, (ct0 * 256 + (den >> 1)) // den))
    count = min(den, sat)
    factor = upd * count // sat
    return (saved * (256 - factor) + prob * factor + 128) >> 8


MERGE_CASES = {
    "one lane": [((1 << 20) + 12_345, 3 * (1 << 20) + 7)],
    "one lane full": [(COUNT_MAX, (1 << 21) + 1)],
    "four lanes": [((1 << 20) + 1, (1 << 21) + 5),
                   ((1 << 21) + 99, 3 * (1 << 20)),
                   (COUNT_MAX, 17),
                   (5 * (1 << 20) + 3, (1 << 20) + 1)],
}


@pytest.mark.parametrize("after_key", (False, True), ids=("inter", "after_key"))
@pytest.mark.parametrize("name", sorted(MERGE_CASES))
def test_merge_sums_23_bit_counts(name, after_key):
    counts = MERGE_CASES[name]
    mode = 0x01 | 0x04 | 0x08 | 0x10 | 0x20 | (0x02 if after_key else 0)
    config = engine.Config(mode=mode)
    rnd = random.Random(len(counts))

    # rows 0 to 3 of classes 0 to 3, spare bits of fields 14 and 15 all ones
    context = [0x4040_4040_4040_4040] * lane.ROWS
    for cls in range(4):
        row = 0
        for prob in range(4):
            row = set_field(row, prob, (rnd.randint(1, 255) << 8) | rnd.randint(1, 255))
        context[cls] = set_field(set_field(row, 14, 0xFFFC | cls), 15, 0xFFFF)

    lanes = []
    for index, (ct0, ct1) in enumerate(counts):
        unit = Lane(index)
        unit.store = list(context)
        for cls in range(4):
            for prob in range(4):
                shift = (cls + prob) % 4
                unit.store[cls] = place_count(unit.store[cls], prob, 0, ct0 >> shift)
                unit.store[cls] = place_count(unit.store[cls], prob, 1, ct1 >> (3 - shift))
        lanes.append(unit)

    ct0_sum = sum(ct0 for ct0, _ in counts)
    assert all(max(pair) > 1 << 20 for pair in counts)
    if len(counts) == 4:
        assert ct0_sum > 1 << 22

    merged = engine.merge(context, lanes, config)
    differs = 0
    for cls in range(4):
        if cls == 0:
            sat, upd = 24, 128 if after_key else 112
        else:
            sat, upd = 20, 128
        for prob in range(4):
            shift = (cls + prob) % 4
            ct0 = sum(pair[0] >> shift for pair in counts)
            ct1 = sum(pair[1] >> (3 - shift) for pair in counts)
            saved = field(context[cls], prob) >> 8
            new = spec_merge(saved, ct0, ct1, sat, upd)
            assert field(merged[cls], prob) == new * 0x101, (cls, prob)
            narrow = spec_merge(saved, sum(min(pair[0] >> shift, (1 << 20) - 1) for pair in counts),
                                sum(min(pair[1] >> (3 - shift), (1 << 20) - 1) for pair in counts), sat, upd)
            differs += narrow != new
        # counts go back as zero, fields 14 and 15 as the context had them
        assert merged[cls] & lane.IN_ROW_COUNTS == 0
        assert merged[cls] >> 224 == context[cls] >> 224
    assert differs > 0


def test_merge_in_a_frame_of_long_runs():
    """Four lanes past 2^21 zeros on one probability, run as count-only repeats."""
    rows = [0x5050] * lane.ROWS
    rows[7] = set_field(set_field(0, 2, (90 << 8) | 200), 14, 0xFFFC)
    ring = engine.Config.ring_bytes(0x01 | 0x04, 0xF, [0] * 4)
    requests = []
    for index in range(lane.LANES):
        zeros = (1 << 21) + 1000 * index
        requests.append([tile_start(True, encode=True),
                         lane.Repeat([count_only(7, 2, 0)] * 4 + [count_only(7, 2, 1)], zeros // 4),
                         tile_end(True)])
    result = block.run(requests, [[], [], [], []], engine.beats_from_rows(rows), ring)
    merged = engine.rows_from_beats([data for _, data in result.ctx_out])
    ct0 = sum(((1 << 21) + 1000 * index) // 4 * 4 for index in range(lane.LANES))
    ct1 = sum(((1 << 21) + 1000 * index) // 4 for index in range(lane.LANES))
    assert ct0 > 1 << 23
    assert field(merged[7], 2) == spec_merge(90, ct0, ct1, 24, 112) * 0x101
    assert merged[7] >> 224 == rows[7] >> 224


# request programs

def test_program_lines():
    line = program.Line(2, 7, [(count_only(40, 1, 1), 3), (tile_end(False), 1)])
    again = program.Line.parse(line.text())
    assert again.text() == line.text() == "2 7 00c50221 3 01c00000 1"
    assert again.requests == 28
    with pytest.raises(CaseError):
        program.Line.parse("4 1 00c50221 1")
    with pytest.raises(CaseError):
        program.Line.parse("0 0 00c50221 1")
    with pytest.raises(CaseError):
        program.Line.parse("0 1 " + "00c50221 1 " * 5)
    requests = program.lane_requests([program.Line(1, 1, [(tile_start(True), 1)]), line])
    assert requests[1][0].mode == lane.TILE_START
    assert len(requests[2][0]) == 28


def test_count_carry_case():
    case = gen_cases.case_count_carry()
    result = case.build()[3]

    # four lanes, each past 2^20 in one half of row 130 probability 1
    counts = case.counts(0, gen_cases.CARRY_MERGE_ROW, gen_cases.CARRY_MERGE_PROB)
    assert [max(pair) > 1 << 20 for pair in counts] == [True] * lane.LANES
    # lane 0 alone, past 2^20 zeros and a few hundred thousand ones
    counts = case.counts(1, gen_cases.CARRY_ROW, gen_cases.CARRY_PROB)
    assert counts[0][0] > 1 << 20 and 200_000 <= counts[0][1] < 1 << 20
    assert not any(map(any, counts[1:]))

    for number, row, prob in ((0, gen_cases.CARRY_MERGE_ROW, gen_cases.CARRY_MERGE_PROB),
                              (1, gen_cases.CARRY_ROW, gen_cases.CARRY_PROB)):
        rows = case.contexts[number]
        saved = field(rows[row], prob) >> 8
        sat, upd = (24, 112) if field(rows[row], 14) & 3 == engine.COEFFICIENT else (20, 128)
        pairs = case.counts(number, row, prob)
        exact = spec_merge(saved, sum(p[0] for p in pairs), sum(p[1] for p in pairs), sat, upd)
        narrow = spec_merge(saved, sum(min(p[0], (1 << 20) - 1) for p in pairs),
                            sum(min(p[1], (1 << 20) - 1) for p in pairs), sat, upd)
        assert case.streamed(result, number, row, prob) == exact * 0x101 != narrow * 0x101
        # the load has to clear the upper count bits that the context carries
        assert field(rows[row], 14) >> 2 == 0x3FFF and field(rows[row], 15) == 0xFFFF


def test_count_near_case():
    case = gen_cases.case_count_near()
    result = case.build()[3]
    row = gen_cases.NEAR_ROW
    rows = case.contexts[0]
    for prob in range(4):
        pairs = case.counts(0, row, prob)
        # every count one to three past a carry of its low 20 bits
        assert all(0 <= count % (1 << 20) < 3 and count >= 1 << 20 for pair in pairs for count in pair)
        saved = field(rows[row], prob) >> 8
        ct0, ct1 = sum(p[0] for p in pairs), sum(p[1] for p in pairs)
        streamed = case.streamed(result, 0, row, prob)
        assert streamed == spec_merge(saved, ct0, ct1, 24, 112) * 0x101
        assert streamed != spec_merge(saved, ct0 - (1 << 20), ct1, 24, 112) * 0x101
        assert streamed != spec_merge(saved, ct0, ct1 - (1 << 20), 24, 112) * 0x101

    # the preload file holds each lane's row with exactly the in-row counts under its mask
    lines = case.preload_lines()
    assert len(lines) == lane.LANES
    index, row_index, mask, data = lines[0].split()
    assert (int(index), int(row_index)) == (0, row)
    assert int(mask, 16) == lane.IN_ROW_COUNTS | lane.IN_ROW_HIGH_COUNTS
    assert lane.in_row_count(int(data, 16), 0, 0) == gen_cases.near_count(0, 0, 0)


def test_preload_outside_a_loading_frame():
    with pytest.raises(lane.CaseError):
        block.run([[] for _ in range(lane.LANES)], [[] for _ in range(lane.LANES)], [], (),
                  {(0, 0): [(310, 0, 0, 1)]})


def test_count_limit_case():
    case = gen_cases.case_count_limit()
    result = case.build()[3]
    row, prob = gen_cases.LIMIT_ROW, gen_cases.LIMIT_PROB
    (zeros, ones), *others = case.counts(0, row, prob)
    assert zeros > COUNT_MAX and not any(map(any, others))
    saved = field(case.contexts[0][row], prob) >> 8
    streamed = case.streamed(result, 0, row, prob)
    assert streamed == spec_merge(saved, COUNT_MAX, ones, 20, 128) * 0x101
    assert streamed != spec_merge(saved, zeros, ones, 20, 128) * 0x101
    assert streamed != spec_merge(saved, zeros % (1 << 23), ones, 20, 128) * 0x101

    row, prob = gen_cases.LIMIT_MERGE_ROW, gen_cases.LIMIT_MERGE_PROB
    pairs = case.counts(0, row, prob)
    assert all(max(pair) > 1 << 21 for pair in pairs)
    saved = field(case.contexts[0][row], prob) >> 8
    ct0, ct1 = sum(p[0] for p in pairs), sum(p[1] for p in pairs)
    assert ct0 > 1 << 23
    streamed = case.streamed(result, 0, row, prob)
    assert streamed == spec_merge(saved, ct0, ct1, 24, 112) * 0x101
    assert streamed != spec_merge(saved, min(ct0, COUNT_MAX), min(ct1, COUNT_MAX), 24, 112) * 0x101


# slot packing

def slot_row(rnd, first, symbols, count):
    size = av1_symbol.slot_size(symbols)
    row = rnd.getrandbits(256)
    for index in range(lane.FIELDS):
        row = set_field(row, index, field(row, index) & 0x7FFF)
    for index, entry in enumerate(random_entries(rnd, symbols)):
        row = set_field(row, first + index, entry)
    return set_field(row, first + size - 1, MARKER | count)


@pytest.mark.parametrize("symbols", range(2, 17))
def test_slot_packing(symbols):
    rnd = random.Random(symbols)
    size = av1_symbol.slot_size(symbols)
    for first in range(0, lane.FIELDS, size):
        for encode in (True, False):
            row = slot_row(rnd, first, symbols, 0)
            context = [row] * lane.ROWS
            entries = [field(row, first + index) for index in range(symbols - 1)]
            symbol = rnd.randrange(symbols)

            coder = av1_symbol.SymbolEncoder()
            coder.encode(entries, symbols, symbol)
            data = coder.finish()

            unit = Lane(0)
            unit.bs_in = lane.pack_words(data)
            unit.begin_tile(tile_start(True, encode=encode), False, 0, context)
            mode = ENCODE_SYMBOL if encode else DECODE_SYMBOL
            unit.request(Request(mode, (5 << 4) | first, symbols - 1, symbol if encode else 0))
            unit.end_tile()
            if encode:
                assert lane.unpack_words(unit.bs_out) == data
            else:
                assert unit.responses == [symbol]

            adapted, count = av1_symbol.adapt(entries, 0, symbol, symbols)
            expected = row
            for index, entry in enumerate(adapted):
                expected = set_field(expected, first + index, entry)
            expected = set_field(expected, first + size - 1, MARKER | count)
            assert unit.store[5] == expected
            assert unit.store[4] == row

    if size > 2:
        unit = Lane(0)
        unit.begin_tile(tile_start(True, encode=True), False, 0, [slot_row(rnd, 0, symbols, 0)] * lane.ROWS)
        with pytest.raises(CaseError):
            unit.request(Request(ENCODE_SYMBOL, (5 << 4) | (size // 2), symbols - 1, 0))


def test_av1_load_clears_marked_fields():
    row = 0
    for index in range(lane.FIELDS):
        row = set_field(row, index, 0x8000 | (index * 0x111) if index % 3 == 0 else index * 0x777)
    loaded = lane.av1_load_row(row)
    for index in range(lane.FIELDS):
        assert field(loaded, index) == (0x8000 if index % 3 == 0 else index * 0x777)


def test_disable_cdf_update_keeps_row():
    rnd = random.Random(3)
    row = slot_row(rnd, 4, 4, 0)
    unit = Lane(0)
    unit.begin_tile(tile_start(True, encode=True), False, 1, [row] * lane.ROWS)
    for symbol in (0, 3, 3, 1):
        unit.request(Request(ENCODE_SYMBOL, (9 << 4) | 4, 3, symbol))
    assert unit.store[9] == row


# framing

def test_word_packing():
    for size in range(1, 30):
        data = bytes(range(1, size + 1))
        words = lane.pack_words(data)
        assert len(words) == (size + 7) // 8
        assert [last for last, _, _ in words] == [0] * (len(words) - 1) + [1]
        assert [valid for _, valid, _ in words[:-1]] == [0] * (len(words) - 1)
        assert words[-1][1] == size % 8
        assert words[0][2] >> 56 == 1
        assert lane.unpack_words(words) == data
        last, valid, value = words[-1]
        if valid:
            junk = (1 << (8 * (8 - valid))) - 1
            assert value & junk == 0
            assert lane.unpack_words(words[:-1] + [(last, valid, value | junk)]) == data


def test_request_word_fields():
    request = Request(DECODE_BOOL, 0x1ABC, 0x9, 0x15)
    assert request.word == (2 << 22) | (0x1ABC << 9) | (0x9 << 5) | 0x15
    again = Request.from_word(request.word)
    assert (again.mode, again.addr, again.size, again.symbol) == (2, 0x1ABC, 9, 0x15)
    start = tile_start(True, update=True, encode=True, mask=0b0101)
    assert (start.mode, start.addr, start.symbol) == (6, 0b0101, 0b111)


def test_above_row_store():
    unit = Lane(0)
    unit.begin_tile(tile_start(True, encode=True), False, 0, [0] * lane.ROWS)
    for index, value in ((0, 3), (1023, 31), (2047, 17), (8, 1), (9, 2)):
        unit.request(Request(ABOVE_WRITE, index, 0, value))
    for index in (0, 1023, 2047, 9, 8):
        unit.request(Request(ABOVE_READ, index))
    unit.request(Request(ABOVE_WRITE, 8, 0, 30))
    unit.request(Request(ABOVE_READ, 8))
    assert unit.responses == [3, 31, 17, 2, 1, 30]
    with pytest.raises(CaseError):
        unit.request(Request(ABOVE_READ, 100))


def test_protocol_errors_are_refused():
    unit = Lane(0)
    unit.begin_tile(tile_start(True, encode=True), False, 0, [0x8000 << 16] * lane.ROWS)
    with pytest.raises(CaseError):
        unit.request(Request(DECODE_SYMBOL, 0, 1, 0))
    with pytest.raises(CaseError):
        unit.request(Request(ENCODE_SYMBOL, 0, 1, 2))


# configuration and frames

def test_ring_configuration():
    assert vars(engine.Config.from_ring(())) == vars(engine.Config())
    config = engine.Config.from_ring(engine.Config.ring_bytes(0x3D, 0x0B, [1, 0, 1, 0]))
    assert (config.mode, config.enables, config.setup) == (0x3D, 0x0B, [1, 0, 1, 0])
    assert config.vp9 and not config.after_key
    assert [config.adapts(cls) for cls in range(4)] == [True, True, True, True]
    assert not engine.Config.from_ring([0, 0, 0, 0, 0x0F, 0x25]).adapts(engine.MODE)
    # Shift order: the first byte shifted ends in the last stage.
    assert engine.Config.ring_bytes(1, 2, [3, 4, 5, 6]) == [6, 5, 4, 3, 2, 1]


def test_frames_need_one_mask():
    rnd = random.Random(5)
    beats = engine.beats_from_rows(gen_cases.Av1Context.random(rnd, rows=range(8)).rows)
    empty_tile = lane.pack_words(av1_symbol.SymbolEncoder().finish())
    words = [empty_tile, empty_tile, [], []]

    def frame(first_mask, second_mask):
        return [[tile_start(True, mask=first_mask), tile_end(True)],
                [tile_start(True, mask=second_mask), tile_end(True)], [], []]

    with pytest.raises(CaseError):
        block.run(frame(0b0011, 0b0111), words, beats)
    with pytest.raises(CaseError):
        block.run(frame(0b0111, 0b0111), words, beats)
    with pytest.raises(CaseError):
        block.run(frame(0b0011, 0b0011), words, [])
    assert block.run(frame(0b0011, 0b0011), words, beats).ctx_out == []


def test_update_stream_and_count_restart():
    rnd = random.Random(6)
    row = slot_row(rnd, 0, 2, 32)
    row = set_field(row, 0, 16384)
    rows = [row] * lane.ROWS
    beats = engine.beats_from_rows(rows)
    requests = [[tile_start(True, update=True, encode=True, mask=1),
                 Request(ENCODE_SYMBOL, 3 << 4, 1, 0), tile_end(True)], [], [], []]
    result = block.run(requests, [[], [], [], []], beats)
    assert len(result.ctx_out) == engine.CONTEXT_BEATS
    assert [last for last, _ in result.ctx_out] == [0] * 1023 + [1]
    streamed = engine.rows_from_beats([data for _, data in result.ctx_out])
    # count 32 in the context was cleared, so the first update moves 1024
    assert field(streamed[3], 0) == 16384 + 1024
    assert field(streamed[3], 1) == MARKER | 1
    assert streamed[4] == lane.av1_load_row(row)


def test_vp9_frame_merge_sums_lanes():
    rows = [0] * lane.ROWS
    rows[5] = set_field(set_field(0, 0, (128 << 8) | 200), 14, 0)
    rows[5] = lane.set_bits(rows[5], lane.in_row_count_low(0, 0), 20, 2)
    rows = [row if row else 0x5050 for row in rows]
    beats = engine.beats_from_rows(rows)
    mode = 0x01 | 0x04
    ring = engine.Config.ring_bytes(mode, 0xF, [0] * 4)
    requests = [[], [], [], []]
    bits = [[0] * 5 + [1] * 6, [0] * 5 + [1] * 6]
    for index in range(2):
        requests[index] = [tile_start(True, encode=True, mask=0b0011)]
        requests[index] += [Request(ENCODE_BOOL, 5 << 4, 0, bit) for bit in bits[index]]
        requests[index] += [Request(ENCODE_BOOL, 500 << 4, 1, 1)]
        requests[index] += [tile_end(True)]
    result = block.run(requests, [[], [], [], []], beats, ring)
    merged = engine.rows_from_beats([data for _, data in result.ctx_out])
    # ten zeros and twelve ones from the lanes, the frame context's own two zeros left out
    assert field(merged[5], 0) == 0x101 * vp9_bool.merge_prob(128, 10, 12, 24, 112)
    assert merged[5] & lane.IN_ROW_COUNTS == 0
    # mode class disabled: current probability kept
    assert field(merged[500], 0) == 0x5050


def test_streams_case_clears_counts_on_every_lane():
    case = gen_cases.case_streams()
    streaming = [[index for index in range(lane.LANES) if any(tile.update for tile in frame.tiles[index])]
                 for frame in case.frames]
    assert streaming == [[index] for index in range(lane.LANES)]
    result = case.build()[3]
    for number, frame in enumerate(case.frames):
        loaded = [field(row, index) for row in frame.rows for index in range(lane.FIELDS)]
        assert any(value & MARKER and value & 0x7FC0 for value in loaded)
        beats = result.ctx_out[engine.CONTEXT_BEATS * number:engine.CONTEXT_BEATS * (number + 1)]
        rows = engine.rows_from_beats([data for _, data in beats])
        streamed = [field(row, index) for row in rows for index in range(lane.FIELDS)]
        assert not any(value & MARKER and value & 0x7FC0 for value in streamed)


# fixed probabilities

INTER_FRAME = 0x01 | 0x04 | 0x08 | 0x10 | 0x20
INTRA_FRAME = 0x01 | 0x04
LADDER_ROW = 414


def constant_row(probabilities, cls):
    row = 0
    for index, probability in enumerate(probabilities):
        row = set_field(row, index, probability * 0x101)
    if len(probabilities) <= lane.VP9_ROW_PROBS:
        row = set_field(row, 14, cls)
    return row


def ladder_address(probability):
    return ((LADDER_ROW + (probability - 1) // 4) << 4) | (probability - 1) % 4


def ladder_context(rnd, ladder_class):
    """Random adapted rows, and probability p as {p, p} at its ladder address."""
    rows = [constant_row([rnd.randint(1, 255) for _ in range(4)], engine.COEFFICIENT)
            for _ in range(lane.ROWS)]
    for row in range(lane.VP9_COUNT_ROW, lane.ROWS):
        rows[row] = constant_row([rnd.randint(1, 255) for _ in range(16)], engine.MODE)
    for first in range(1, 256, 4):
        values = [value if value < 256 else 128 for value in range(first, first + 4)]
        rows[ladder_address(first) >> 4] = constant_row(values, ladder_class)
    return rows


def bool_frame(mode, rows, bools):
    """Lane 0 encodes the (address, bit) bools and lane 1 decodes its bytes."""
    encoder = vp9_bool.BoolEncoder()
    for address, bit in bools:
        encoder.encode(bit, field(rows[address >> 4], address & 0xF) & 0xFF)
    data = encoder.finish()
    requests = [[tile_start(True, encode=True, mask=0b0011)]
                + [Request(ENCODE_BOOL, address, 0, bit) for address, bit in bools]
                + [tile_end(True)],
                [tile_start(True, mask=0b0011)]
                + [Request(DECODE_BOOL, address) for address, _ in bools]
                + [tile_end(True)], [], []]
    ring = engine.Config.ring_bytes(mode, 0xF, [0] * 4)
    result = block.run(requests, [[], lane.pack_words(data), [], []],
                       engine.beats_from_rows(rows), ring)
    assert lane.unpack_words(result.bs_out[0]) == data
    assert result.responses[1] == [bit for _, bit in bools]
    return engine.rows_from_beats([beat for _, beat in result.ctx_out])


def test_merge_keeps_uncounted_probability():
    # merge_probs with no counts has factor 0, so the saved probability comes back.
    for saved in range(1, 256):
        for count_sat, update_factor in ((24, 112), (24, 128), (20, 128)):
            assert vp9_bool.merge_prob(saved, 0, 0, count_sat, update_factor) == saved

    # saved equal to current: unchanged in every class, adapted or not
    for mode in (INTER_FRAME, INTRA_FRAME, 0x01):
        config = engine.Config(mode=mode)
        for cls in range(4):
            for probability in (1, 128, 159, 254, 255):
                value = probability * 0x101
                assert engine.merge_field(value, 0, 0, cls, config) == value

    # A header update of an uncounted field is dropped by an adapting class.
    config = engine.Config(mode=INTER_FRAME)
    assert engine.merge_field((159 << 8) | 40, 0, 0, engine.MODE, config) == 159 * 0x101


def test_ladder_codes_any_probability():
    rnd = random.Random(21)
    rows = ladder_context(rnd, engine.MODE)
    adapted_rows = (3, 130, 500)
    literals = [(ladder_address(128), rnd.randrange(2)) for _ in range(150)]
    fixed = [(ladder_address(rnd.randint(1, 255)), rnd.randrange(2)) for _ in range(400)]
    adapted = [(((row << 4) | rnd.randrange(4)), rnd.randrange(2))
               for row in rnd.choices(adapted_rows, k=120)]
    bools = literals + fixed + adapted
    rnd.shuffle(bools)
    merged = bool_frame(INTER_FRAME, rows, bools)

    # The ladder's counts stay in its own fields, so the adapted rows merge as
    # if the fixed-probability bools had not been coded.
    alone = bool_frame(INTER_FRAME, rows, [item for item in bools if item in adapted])
    for row in adapted_rows:
        assert merged[row] == alone[row] != rows[row]

    # Uncoded fields come back as loaded, and most coded ladder fields do not.
    coded = {address for address, _ in bools}
    for row in range(lane.ROWS):
        for prob in range(lane.VP9_ROW_PROBS if row < lane.VP9_COUNT_ROW else lane.FIELDS):
            if (row << 4) | prob not in coded:
                assert field(merged[row], prob) == field(rows[row], prob), (row, prob)
    ladder = {address for address, _ in literals + fixed}
    moved = {address for address in ladder
             if field(merged[address >> 4], address & 0xF) != field(rows[address >> 4], address & 0xF)}
    assert len(moved) > len(ladder) // 2
    assert all(merged[row] >> 224 == rows[row] >> 224 for row in range(lane.VP9_COUNT_ROW))


def test_ladder_in_an_intra_frame():
    rnd = random.Random(22)
    rows = ladder_context(rnd, engine.MODE)
    bools = [(ladder_address(rnd.randint(1, 255)), rnd.randrange(2)) for _ in range(500)]
    bools += [(((3 << 4) | rnd.randrange(4)), rnd.randrange(2)) for _ in range(60)]
    rnd.shuffle(bools)
    merged = bool_frame(INTRA_FRAME, rows, bools)

    # Only coefficient rows adapt after an intra frame, so the counted ladder
    # rows of class mode come back unchanged.
    for row in range(LADDER_ROW, LADDER_ROW + 64):
        assert merged[row] == rows[row], row
    assert merged[3] != rows[3]


# case files

def case_files(folder):
    return sorted(path.name for path in folder.iterdir())


def read_items(path):
    lines = path.read_text().splitlines()
    return lines[0], [line for line in lines[1:] if line.strip()]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_match_generator(name, tmp_path):
    folder = CASES_DIR / name
    assert folder.is_dir(), f"{folder} is missing: run python3 -m model.gen_cases"
    gen_cases.write_case(gen_cases.CASES[name](), tmp_path)
    assert case_files(folder) == case_files(tmp_path / name)
    for file in case_files(folder):
        assert (folder / file).read_text() == (tmp_path / name / file).read_text(), file


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_lengths(name):
    folder = CASES_DIR / name
    lengths = gen_cases.read_lengths(folder)
    expected_files = {"ring.hex", "ctx_in.hex", "ctx_out.hex"}
    if (folder / "program.txt").exists():
        expected_files.add("program.txt")
        assert all(lengths[f"lane{index}_req.hex"] == 0 for index in range(lane.LANES))
    if (folder / "preload.txt").exists():
        expected_files.add("preload.txt")
    expected_files |= {f"lane{index}_{kind}.hex" for index in range(lane.LANES)
                       for kind in ("req", "bsin", "rsp", "bsout")}
    assert set(lengths) == expected_files
    for file, items in lengths.items():
        first, lines = read_items(folder / file)
        assert first == f"// generated by model/gen_cases.py {name}"
        assert len(lines) == items, file
    assert lengths["ctx_in.hex"] % engine.CONTEXT_BEATS == 0


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_replays_through_model(name):
    folder = CASES_DIR / name

    def values(file):
        return [int(line, 16) for line in read_items(folder / file)[1]]

    def words68(file):
        return [(value >> 67, (value >> 64) & 7, value & ((1 << 64) - 1)) for value in values(file)]

    bs_in = [words68(f"lane{index}_bsin.hex") for index in range(lane.LANES)]
    preloads = {}
    if (folder / "preload.txt").exists():
        # each preloaded row back to its in-row counts, all in the first frame
        for line in read_items(folder / "preload.txt")[1]:
            index, row, mask, data = line.split()
            counts = preloads.setdefault((0, int(index)), [])
            for prob in range(4):
                for bit in (0, 1):
                    if lane.in_row_count(int(mask, 16), prob, bit):
                        counts.append((int(row), prob, bit, lane.in_row_count(int(data, 16), prob, bit)))
    if (folder / "program.txt").exists():
        lines = program.read((folder / "program.txt").read_text())
        result = block.run(program.lane_requests(lines), bs_in, values("ctx_in.hex"), values("ring.hex"), preloads)
    else:
        result = block.run_words([values(f"lane{index}_req.hex") for index in range(lane.LANES)],
                                 bs_in, values("ctx_in.hex"), values("ring.hex"))
    for index in range(lane.LANES):
        assert result.responses[index] == values(f"lane{index}_rsp.hex")
        assert result.bs_out[index] == words68(f"lane{index}_bsout.hex")
    assert [(last << 128) | data for last, data in result.ctx_out] == values("ctx_out.hex")


def test_vp9_merge_case_passes_two_to_the_sixteen():
    case = gen_cases.case_vp9_merge()
    zeros = sum(1 for tile in case.frames[0].tiles[0] for request, _ in tile.ops
                if request.mode in (DECODE_BOOL, ENCODE_BOOL) and request.addr == (500 << 4) | 3
                and request.size & 1 and request.symbol == 0)
    assert zeros > 1 << 16
