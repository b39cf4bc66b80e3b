"""AV1 symbol decoder and its inverse encoder.

The decoder is the symbol decoder of the AV1 Bitstream and Decoding Process
Specification, section 8.2, and the encoder has the arithmetic of libaom's
od_ec encoder (od_ec_encode_q15, od_ec_enc_normalize, od_ec_enc_done). A CDF
is passed as its N - 1 stored entries with the alphabet size N, and the
caller keeps the adaptation count.
"""

from .carry import CarrySink

EC_PROB_SHIFT = 6
EC_MIN_PROB = 4
CDF_TOP = 1 << 15
BOOL_ENTRIES = (1 << 14,)


def floor_log2(value):
    return value.bit_length() - 1


def slot_size(symbols):
    """Fields taken by a CDF of the given alphabet size in a row."""
    size = 2
    while size < symbols:
        size *= 2
    return size


def adaptation_rate(count, symbols):
    return 3 + (count > 15) + (count > 31) + min(floor_log2(symbols), 2)


def adapt(entries, count, symbol, symbols):
    """CDF update after a symbol; returns the new entries and count."""
    rate = adaptation_rate(count, symbols)
    target = 0
    updated = []
    for index in range(symbols - 1):
        if index == symbol:
            target = CDF_TOP
        value = entries[index]
        if target < value:
            value -= (value - target) >> rate
        else:
            value += (target - value) >> rate
        updated.append(value)
    return updated, count + (count < 32)


def _boundary(rng, entry, symbols, index):
    scaled = ((rng >> 8) * ((CDF_TOP - entry) >> EC_PROB_SHIFT)) >> (7 - EC_PROB_SHIFT)
    return scaled + EC_MIN_PROB * (symbols - index - 1)


class SymbolDecoder:
    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        size = len(self.data)
        first_bits = min(size * 8, 15)
        buffer = self._read_bits(first_bits)
        padded = buffer << (15 - first_bits)
        self.value = ((1 << 15) - 1) ^ padded
        self.range = 1 << 15
        self.max_bits = 8 * size - 15

    def _bit(self, position):
        if position < 0 or position >= 8 * len(self.data):
            return 0
        return (self.data[position >> 3] >> (7 - (position & 7))) & 1

    def _read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self._bit(self.position)
            self.position += 1
        return value

    def decode(self, entries, symbols):
        """Returns the decoded symbol; the caller adapts the CDF."""
        assert 2 <= symbols <= 16 and len(entries) >= symbols - 1
        cur = self.range
        symbol = -1
        while True:
            symbol += 1
            prev = cur
            entry = entries[symbol] if symbol < symbols - 1 else CDF_TOP
            cur = _boundary(self.range, entry, symbols, symbol)
            if self.value >= cur:
                break
        self.range = prev - cur
        self.value -= cur

        # renormalise
        bits = 15 - floor_log2(self.range)
        self.range <<= bits
        new_bits = min(bits, max(0, self.max_bits))
        new_data = self._read_bits(new_bits)
        padded = new_data << (bits - new_bits)
        self.value = padded ^ (((self.value + 1) << bits) - 1)
        self.max_bits -= bits
        return symbol

    def decode_bool(self):
        return self.decode(BOOL_ENTRIES, 2)

    def exit_conforms(self):
        """Padding check of exit_symbol: a one bit, then zeros."""
        if self.max_bits < -14:
            return False
        trailing = self.position - min(15, self.max_bits + 15)
        padding_end = self.position + max(0, self.max_bits)
        if self._bit(trailing) != 1:
            return False
        return all(self._bit(p) == 0 for p in range(trailing + 1, padding_end))


class SymbolEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0x8000
        self.count = -9
        self.shift = 0
        self.sink = CarrySink()

    def encode(self, entries, symbols, symbol):
        assert 2 <= symbols <= 16 and 0 <= symbol < symbols
        rng = self.range
        upper = _boundary(rng, entries[symbol], symbols, symbol) if symbol < symbols - 1 else 0
        low = self.low
        if symbol > 0 and entries[symbol - 1] > 0:
            lower = _boundary(rng, entries[symbol - 1], symbols, symbol - 1)
            low += rng - lower
            rng = lower - upper
        else:
            rng -= upper
        self._normalize(low, rng)

    def encode_bool(self, bit):
        self.encode(BOOL_ENTRIES, 2, bit & 1)

    def _normalize(self, low, rng):
        shift = 16 - rng.bit_length()
        count = self.count
        ready = count + shift
        if ready >= 0:
            count += 16
            mask = (1 << count) - 1
            if ready >= 8:
                self.sink.push(low >> count)
                low &= mask
                count -= 8
                mask >>= 8
            self.sink.push(low >> count)
            ready = count + shift - 24
            low &= mask
        self.low = low << shift
        self.range = rng << shift
        self.count = ready
        self.shift += shift

    @property
    def size(self):
        """Bytes that finish() would return now."""
        return (self.shift + 8) // 8

    def finish(self):
        """Terminates the tile and returns all of its bytes."""
        count = self.count
        mask = 0x3FFF
        end = ((self.low + mask) & ~mask) | (mask + 1)
        remaining = count + 10
        if remaining > 0:
            keep = (1 << (count + 16)) - 1
            while True:
                self.sink.push(end >> (count + 16))
                end &= keep
                remaining -= 8
                count -= 8
                keep >>= 8
                if remaining <= 0:
                    break
        return self.sink.finish()


class ReferenceEncoder:
    """Same coding with the whole of low kept as one integer, for checks."""

    def __init__(self):
        self.low = 0
        self.range = 0x8000
        self.shift = 0

    def encode(self, entries, symbols, symbol):
        rng = self.range
        upper = _boundary(rng, entries[symbol], symbols, symbol) if symbol < symbols - 1 else 0
        if symbol > 0 and entries[symbol - 1] > 0:
            lower = _boundary(rng, entries[symbol - 1], symbols, symbol - 1)
            self.low += rng - lower
            rng = lower - upper
        else:
            rng -= upper
        shift = 16 - rng.bit_length()
        self.low <<= shift
        self.range = rng << shift
        self.shift += shift

    def finish(self):
        mask = 0x3FFF
        end = ((self.low + mask) & ~mask) | (mask + 1)
        size = (self.shift + 8) // 8
        value = end >> (self.shift + 15 - 8 * size)
        return value.to_bytes(size, "big")
