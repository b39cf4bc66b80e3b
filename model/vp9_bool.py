"""VP9 boolean decoder and encoder, and the frame-end probability merge.

The decoder is the boolean decoder of the VP9 Bitstream and Decoding Process
Specification, section 9.2, and reads the marker bool itself. The encoder
has the arithmetic of libvpx's vpx_writer (marker 0 first, a flush of 32
zero bools at probability 128) with carries resolved by a count of pending
0xFF bytes. merge_prob is section 8.4.2 of the same specification.
"""

from .carry import CarrySink

COEF_COUNT_SAT = 24
COEF_MAX_UPDATE_FACTOR = 112
COEF_MAX_UPDATE_FACTOR_AFTER_KEY = 128
MODE_MV_COUNT_SAT = 20
MODE_MV_MAX_UPDATE_FACTOR = 128
FLUSH_BOOLS = 32


def _split(rng, probability):
    return 1 + (((rng - 1) * probability) >> 8)


def _norm(rng):
    return 7 - (rng.bit_length() - 1)


class BoolDecoder:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.value = self._read_bits(8)
        self.range = 255
        self.max_bits = 8 * len(self.data) - 8
        self.marker = self.decode(128)

    def _read_bits(self, count):
        value = 0
        for _ in range(count):
            bit = 0
            if self.position < 8 * len(self.data):
                bit = (self.data[self.position >> 3] >> (7 - (self.position & 7))) & 1
            value = (value << 1) | bit
            self.position += 1
        return value

    def decode(self, probability):
        assert 1 <= probability <= 255
        split = _split(self.range, probability)
        if self.value < split:
            self.range = split
            bit = 0
        else:
            self.range -= split
            self.value -= split
            bit = 1

        while self.range < 128:
            new_bit = 0
            if self.max_bits > 0:
                new_bit = self._read_bits(1)
                self.max_bits -= 1
            self.range *= 2
            self.value = (self.value << 1) + new_bit
        return bit


class BoolEncoder:
    def __init__(self):
        self.low = 0
        self.range = 255
        self.count = -24
        self.sink = CarrySink()
        self.encode(0, 128)

    def encode(self, bit, probability):
        assert 1 <= probability <= 255
        split = _split(self.range, probability)
        low = self.low
        rng = split
        if bit:
            low += split
            rng = self.range - split

        shift = _norm(rng)
        rng <<= shift
        count = self.count + shift
        if count >= 0:
            offset = shift - count
            value = low >> (24 - offset)
            assert value < 0x200
            self.sink.push(value)
            low = (low << offset) & 0xFFFFFF
            shift = count
            count -= 8

        self.low = low << shift
        self.range = rng
        self.count = count

    def finish(self):
        for _ in range(FLUSH_BOOLS):
            self.encode(0, 128)
        return self.sink.finish()


class ReferenceBoolEncoder:
    """Same coding with the whole of low kept as one integer, for checks."""

    def __init__(self):
        self.low = 0
        self.range = 255
        self.shift = 0
        self.encode(0, 128)

    def encode(self, bit, probability):
        split = _split(self.range, probability)
        if bit:
            self.low += split
            self.range -= split
        else:
            self.range = split
        shift = _norm(self.range)
        self.low <<= shift
        self.range <<= shift
        self.shift += shift

    def finish(self):
        for _ in range(FLUSH_BOOLS):
            self.encode(0, 128)
        size = max(0, (self.shift - 16) // 8)
        value = self.low >> (self.shift + 8 - 8 * size)
        return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def merge_prob(pre_prob, ct0, ct1, count_sat, max_update_factor):
    den = ct0 + ct1
    if den == 0:
        prob = 128
    else:
        prob = min(255, max(1, (ct0 * 256 + (den >> 1)) // den))
    count = min(den, count_sat)
    factor = max_update_factor * count // count_sat
    return round2(pre_prob * (256 - factor) + prob * factor, 8)
