"""Context engine: configuration, frame-context beats and the VP9 frame-end merge."""

from . import vp9_bool
from .lane import LANES, ROWS, FIELDS, VP9_COUNT_ROW, VP9_ROW_PROBS, IN_ROW_COUNTS, field, set_field

CONTEXT_BEATS = 2 * ROWS
BEAT_BITS = 128
CLASS_FIELD = 14

COEFFICIENT = 0
MODE = 1
MOTION_VECTOR = 2
HIGH_PRECISION = 3


class Config:
    """Applied configuration: core defaults, or the ring's committed bytes."""

    def __init__(self, mode=0, enables=(1 << LANES) - 1, setup=None):
        self.mode = mode
        self.enables = enables
        self.setup = list(setup) if setup is not None else [0] * LANES

    @property
    def vp9(self):
        return bool(self.mode & 1)

    @property
    def after_key(self):
        return bool(self.mode & 2)

    def adapts(self, cls):
        return bool(self.mode & (4 << cls))

    @classmethod
    def from_ring(cls, ring_bytes, lanes=LANES):
        """Chain R0..R(lanes+1) after shifting the bytes in, first byte first."""
        if not ring_bytes:
            return cls()
        chain = [0] * (lanes + 2)
        for value in ring_bytes:
            chain = [value & 0xFF] + chain[:-1]
        return cls(chain[0], chain[1], chain[2:2 + lanes])

    @staticmethod
    def ring_bytes(mode, enables, setup):
        """Bytes to shift in so that the chain holds this configuration."""
        chain = [mode, enables] + list(setup)
        return list(reversed(chain))


def rows_from_beats(beats):
    assert len(beats) == CONTEXT_BEATS
    return [beats[2 * row] | (beats[2 * row + 1] << BEAT_BITS) for row in range(ROWS)]


def beats_from_rows(rows):
    assert len(rows) == ROWS
    beats = []
    for row in rows:
        beats.append(row & ((1 << BEAT_BITS) - 1))
        beats.append(row >> BEAT_BITS)
    return beats


def stream(rows):
    """ctx_out beats as (last, data)."""
    beats = beats_from_rows(rows)
    return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


def merge_parameters(cls, config):
    if cls == COEFFICIENT:
        if config.after_key:
            return vp9_bool.COEF_COUNT_SAT, vp9_bool.COEF_MAX_UPDATE_FACTOR_AFTER_KEY
        return vp9_bool.COEF_COUNT_SAT, vp9_bool.COEF_MAX_UPDATE_FACTOR
    return vp9_bool.MODE_MV_COUNT_SAT, vp9_bool.MODE_MV_MAX_UPDATE_FACTOR


def merge_field(value, ct0, ct1, cls, config):
    """One probability field {saved, current} after the frame-end merge."""
    saved = value >> 8
    current = value & 0xFF
    if not config.adapts(cls):
        return (current << 8) | current
    count_sat, update_factor = merge_parameters(cls, config)
    new = vp9_bool.merge_prob(saved, ct0, ct1, count_sat, update_factor)
    return (new << 8) | new


def merge(context, lanes, config):
    """Frame context after the VP9 frame-end merge of the given lanes' counts.

    Count bits that the frame context itself carries take no part, and go
    back as zero.
    """
    merged = []
    for row_index, row in enumerate(context):
        if row_index < VP9_COUNT_ROW:
            cls = field(row, CLASS_FIELD) & 3
            probs = VP9_ROW_PROBS
        else:
            cls = MODE
            probs = FIELDS
        for prob in range(probs):
            ct0 = ct1 = 0
            for lane in lanes:
                lane_ct0, lane_ct1 = lane.vp9_counts(row_index, prob)
                ct0 += lane_ct0
                ct1 += lane_ct1
            row = set_field(row, prob, merge_field(field(row, prob), ct0, ct1, cls, config))
        if row_index < VP9_COUNT_ROW:
            row &= ~IN_ROW_COUNTS
        merged.append(row)
    return merged
