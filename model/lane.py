"""One coding lane as seen at its ports: requests in order, tile framing,
CDF store rows, VP9 counts and the above-row store.

Requests run one after another, since results never depend on timing. The
lane raises CaseError for a request stream whose outcome the block does not
define, so that no test case can rely on one.
"""

from . import av1_symbol
from . import vp9_bool

LANES = 4
ROWS = 512
FIELDS = 16
COUNT_WORDS = 256
ABOVE_FIELDS = 2048
VP9_COUNT_ROW = 496
VP9_ROW_PROBS = 4
IN_ROW_COUNT_BITS = 23
IN_ROW_LOW_BITS = 20
IN_ROW_HIGH_BITS = IN_ROW_COUNT_BITS - IN_ROW_LOW_BITS
COUNT_WORD_BITS = 32
WORD_BYTES = 8

DECODE_SYMBOL = 0
ENCODE_SYMBOL = 1
DECODE_BOOL = 2
ENCODE_BOOL = 3
ABOVE_READ = 4
ABOVE_WRITE = 5
TILE_START = 6
TILE_END = 7

MARKER = 0x8000
COUNT_MASK = 0x3F
IN_ROW_COUNTS = ((1 << 160) - 1) << 64
IN_ROW_HIGH_COUNTS = ((1 << 24) - 1) << 226


class CaseError(Exception):
    pass


def field(row, index):
    return (row >> (16 * index)) & 0xFFFF


def set_field(row, index, value):
    shift = 16 * index
    return (row & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def set_bits(value, low, width, new):
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | ((new << low) & mask)


def av1_load_row(row):
    """Clears the adaptation count of every marked field."""
    for index in range(FIELDS):
        if field(row, index) & MARKER:
            row = set_field(row, index, MARKER)
    return row


def vp9_load_row(row_index, row):
    if row_index < VP9_COUNT_ROW:
        row &= ~(IN_ROW_COUNTS | IN_ROW_HIGH_COUNTS)
    return row


def in_row_count_low(prob, bit):
    return 64 + 40 * prob + IN_ROW_LOW_BITS * bit


def in_row_count_high(prob, bit):
    return 226 + 6 * prob + IN_ROW_HIGH_BITS * bit


def in_row_count(row, prob, bit):
    """One 23-bit in-row count, its upper bits in field 14 bits 15:2 and field 15."""
    high = bits(row, in_row_count_high(prob, bit), IN_ROW_HIGH_BITS)
    return (high << IN_ROW_LOW_BITS) | bits(row, in_row_count_low(prob, bit), IN_ROW_LOW_BITS)


def set_in_row_count(row, prob, bit, value):
    row = set_bits(row, in_row_count_low(prob, bit), IN_ROW_LOW_BITS, value)
    return set_bits(row, in_row_count_high(prob, bit), IN_ROW_HIGH_BITS, value >> IN_ROW_LOW_BITS)


class Request:
    __slots__ = ("mode", "addr", "size", "symbol")

    def __init__(self, mode, addr=0, size=0, symbol=0):
        assert 0 <= mode < 8 and 0 <= addr < (1 << 13)
        assert 0 <= size < 16 and 0 <= symbol < 32
        self.mode = mode
        self.addr = addr
        self.size = size
        self.symbol = symbol

    @property
    def word(self):
        return (self.mode << 22) | (self.addr << 9) | (self.size << 5) | self.symbol

    @classmethod
    def from_word(cls, word):
        return cls((word >> 22) & 7, (word >> 9) & 0x1FFF, (word >> 5) & 0xF, word & 0x1F)

    @property
    def row(self):
        return self.addr >> 4

    @property
    def first_field(self):
        return self.addr & 0xF

    def __repr__(self):
        return f"Request(mode={self.mode}, addr={self.addr:#x}, size={self.size}, symbol={self.symbol})"


class Repeat:
    """A run of requests taken times over, in order."""

    __slots__ = ("requests", "times")

    def __init__(self, requests, times):
        assert requests and times >= 1
        self.requests = list(requests)
        self.times = times

    def __len__(self):
        return len(self.requests) * self.times

    def __repr__(self):
        return f"Repeat({self.requests}, times={self.times})"


def tile_start(first, update=False, encode=False, mask=(1 << LANES) - 1):
    return Request(TILE_START, mask, 0, int(first) | (int(update) << 1) | (int(encode) << 2))


def tile_end(last):
    return Request(TILE_END, 0, 0, int(last))


def pack_words(data):
    """Bytes of one tile as (last, bytes, data) words, zeros after the end."""
    assert data, "a tile has at least one byte"
    words = []
    count = (len(data) + WORD_BYTES - 1) // WORD_BYTES
    for index in range(count):
        chunk = data[WORD_BYTES * index:WORD_BYTES * (index + 1)]
        last = index == count - 1
        valid = len(chunk) % WORD_BYTES if last else 0
        value = int.from_bytes(chunk.ljust(WORD_BYTES, b"\x00"), "big")
        words.append((int(last), valid, value))
    return words


def unpack_words(words):
    """Tile bytes from its words; bytes past bs_in_bytes of the last word are dropped."""
    data = bytearray()
    for last, valid, value in words:
        chunk = value.to_bytes(WORD_BYTES, "big")
        if last and valid:
            chunk = chunk[:valid]
        data.extend(chunk)
    return bytes(data)


class Lane:
    def __init__(self, index):
        self.index = index
        self.store = [0] * ROWS
        self.counts = [0] * COUNT_WORDS
        self.above = [None] * ABOVE_FIELDS
        self.bs_in = []
        self.responses = []
        self.bs_out = []
        self.in_tile = False

    # tile framing

    def begin_tile(self, request, vp9, setup, context):
        """Starts a tile; context is the frame's rows when the tile loads."""
        if self.in_tile:
            raise CaseError(f"lane {self.index}: tile start inside a tile")
        self.in_tile = True
        self.vp9 = vp9
        self.adapt = not (setup & 1)
        self.encode = bool(request.symbol & 4)

        if not vp9:
            self.store = [av1_load_row(row) for row in context]
        elif request.symbol & 1:
            self.store = [vp9_load_row(index, row) for index, row in enumerate(context)]
            self.counts = [0] * COUNT_WORDS

        if self.encode:
            self.coder = vp9_bool.BoolEncoder() if vp9 else av1_symbol.SymbolEncoder()
            return

        words = []
        while True:
            if not self.bs_in:
                raise CaseError(f"lane {self.index}: decode tile without its bs_in words")
            words.append(self.bs_in.pop(0))
            if words[-1][0]:
                break
        data = unpack_words(words)
        self.coder = vp9_bool.BoolDecoder(data) if vp9 else av1_symbol.SymbolDecoder(data)

    def preload_count(self, row, prob, bit, value):
        """One in-row count set by backdoor, as a bench does before any traffic."""
        if not (self.vp9 and row < VP9_COUNT_ROW and 0 <= prob < 4 and value < 1 << 23):
            raise CaseError(f"lane {self.index}: no in-row count at row {row} probability {prob}")
        self.store[row] = set_in_row_count(self.store[row], prob, bit, value)

    def end_tile(self):
        if not self.in_tile:
            raise CaseError(f"lane {self.index}: tile end outside a tile")
        self.in_tile = False
        if self.encode:
            self.bs_out.extend(pack_words(self.coder.finish()))
        self.coder = None

    # requests inside a tile

    def request(self, request):
        if not self.in_tile:
            raise CaseError(f"lane {self.index}: {request} outside a tile")
        mode = request.mode
        if mode in (ENCODE_SYMBOL, ENCODE_BOOL) and not self.encode:
            raise CaseError(f"lane {self.index}: {request} in a decode tile")
        if mode in (DECODE_SYMBOL, DECODE_BOOL) and self.encode:
            raise CaseError(f"lane {self.index}: {request} in an encode tile")

        if mode in (DECODE_SYMBOL, ENCODE_SYMBOL):
            if self.vp9:
                raise CaseError(f"lane {self.index}: symbol request in a VP9 tile")
            self._av1_symbol(request)
        elif mode in (DECODE_BOOL, ENCODE_BOOL):
            if self.vp9:
                self._vp9_bool(request)
            else:
                self._av1_bool(request)
        elif mode == ABOVE_READ:
            value = self.above[request.addr & (ABOVE_FIELDS - 1)]
            if value is None:
                raise CaseError(f"lane {self.index}: above-row read of an unwritten field")
            self.responses.append(value)
        elif mode == ABOVE_WRITE:
            self.above[request.addr & (ABOVE_FIELDS - 1)] = request.symbol
        else:
            raise CaseError(f"lane {self.index}: {request} is not a coding request")

    def repeat(self, run):
        """A Repeat, its first pass request by request.

        When the run holds only count-only bools, the later passes are added
        to the counts at once. Every count saturates on its own, so the order
        of the increments cannot change the result.
        """
        for request in run.requests:
            self.request(request)
        if run.times == 1:
            return
        if not all(request.mode in (DECODE_BOOL, ENCODE_BOOL) and request.size & 1
                   for request in run.requests):
            for _ in range(run.times - 1):
                for request in run.requests:
                    self.request(request)
            return
        tally = {}
        for request in run.requests:
            key = (request.row, request.first_field, request.symbol & 1)
            tally[key] = tally.get(key, 0) + 1
        for (row_index, prob_index, bit), count in tally.items():
            self._count(row_index, prob_index, bit, count * (run.times - 1))

    def _av1_symbol(self, request):
        symbols = request.size + 1
        if symbols < 2:
            raise CaseError(f"lane {self.index}: alphabet of one symbol")
        slot = av1_symbol.slot_size(symbols)
        first = request.first_field
        if first % slot:
            raise CaseError(f"lane {self.index}: slot at field {first} not aligned to {slot}")
        row = self.store[request.row]
        entries = [field(row, first + index) for index in range(symbols - 1)]
        count_field = field(row, first + slot - 1)
        if any(entry & MARKER for entry in entries) or not count_field & MARKER:
            raise CaseError(f"lane {self.index}: row {request.row} field {first} is not a CDF slot")
        count = count_field & COUNT_MASK

        if self.encode:
            symbol = request.symbol
            if symbol >= symbols:
                raise CaseError(f"lane {self.index}: symbol {symbol} outside alphabet {symbols}")
            self.coder.encode(entries, symbols, symbol)
        else:
            symbol = self.coder.decode(entries, symbols)
            self.responses.append(symbol)

        if self.adapt:
            entries, count = av1_symbol.adapt(entries, count, symbol, symbols)
            for index, entry in enumerate(entries):
                row = set_field(row, first + index, entry)
            row = set_field(row, first + slot - 1, MARKER | count)
            self.store[request.row] = row

    def _av1_bool(self, request):
        if request.size & 1:
            raise CaseError(f"lane {self.index}: count-only request in an AV1 tile")
        if self.encode:
            self.coder.encode_bool(request.symbol & 1)
        else:
            self.responses.append(self.coder.decode_bool())

    def _vp9_bool(self, request):
        row_index = request.row
        prob_index = request.first_field
        if row_index < VP9_COUNT_ROW and prob_index >= VP9_ROW_PROBS:
            raise CaseError(f"lane {self.index}: VP9 row {row_index} has no probability {prob_index}")
        probability = field(self.store[row_index], prob_index) & 0xFF
        if probability == 0 and not request.size & 1:
            raise CaseError(f"lane {self.index}: VP9 probability 0 at row {row_index}")

        if request.size & 1:
            bit = request.symbol & 1
        elif self.encode:
            bit = request.symbol & 1
            self.coder.encode(bit, probability)
        else:
            bit = self.coder.decode(probability)
            self.responses.append(bit)

        self._count(row_index, prob_index, bit)

    def _count(self, row_index, prob_index, bit, times=1):
        """Adds times to one count, which stops at its maximum."""
        if row_index < VP9_COUNT_ROW:
            row = self.store[row_index]
            value = min(in_row_count(row, prob_index, bit) + times, (1 << IN_ROW_COUNT_BITS) - 1)
            self.store[row_index] = set_in_row_count(row, prob_index, bit, value)
        else:
            address = 16 * (row_index - VP9_COUNT_ROW) + prob_index
            low = COUNT_WORD_BITS * bit
            word = self.counts[address]
            value = min(bits(word, low, COUNT_WORD_BITS) + times, (1 << COUNT_WORD_BITS) - 1)
            self.counts[address] = set_bits(word, low, COUNT_WORD_BITS, value)

    # engine reads

    def vp9_counts(self, row_index, prob_index):
        """(ct0, ct1) of one VP9 probability in this lane."""
        if row_index < VP9_COUNT_ROW:
            row = self.store[row_index]
            return in_row_count(row, prob_index, 0), in_row_count(row, prob_index, 1)
        word = self.counts[16 * (row_index - VP9_COUNT_ROW) + prob_index]
        return bits(word, 0, COUNT_WORD_BITS), bits(word, COUNT_WORD_BITS, COUNT_WORD_BITS)
