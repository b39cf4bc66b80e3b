"""The whole block at its ports, frame by frame.

Each lane's request stream is cut into its frames (a first tile start up to
a tile end flagged last). Frames then run in order: the frame's lanes take
their tiles one after another against the frame context, and the frame ends
with the AV1 context-update stream or the VP9 merge and its stream.
"""

from .engine import CONTEXT_BEATS, Config, merge, rows_from_beats, stream
from .lane import LANES, TILE_END, TILE_START, CaseError, Lane, Repeat, Request


class Tile:
    def __init__(self, start):
        self.start = start
        self.body = []
        self.end = None


class Result:
    def __init__(self, lanes, ctx_out):
        self.responses = [lane.responses for lane in lanes]
        self.bs_out = [lane.bs_out for lane in lanes]
        self.ctx_out = ctx_out
        self.lanes = lanes


def lane_frames(index, requests):
    """Splits one lane's requests into frames, each a list of tiles."""
    frames = []
    tiles = []
    tile = None
    for request in requests:
        if isinstance(request, Repeat):
            if tile is None:
                raise CaseError(f"lane {index}: {request} outside a tile")
            if any(item.mode in (TILE_START, TILE_END) for item in request.requests):
                raise CaseError(f"lane {index}: tile framing inside a repeat")
            tile.body.append(request)
        elif request.mode == TILE_START:
            if tile is not None:
                raise CaseError(f"lane {index}: tile start inside a tile")
            first = bool(request.symbol & 1)
            if first != (not tiles):
                raise CaseError(f"lane {index}: first-tile flag out of place")
            tile = Tile(request)
        elif request.mode == TILE_END:
            if tile is None:
                raise CaseError(f"lane {index}: tile end outside a tile")
            tile.end = request
            tiles.append(tile)
            tile = None
            if request.symbol & 1:
                frames.append(tiles)
                tiles = []
        elif tile is None:
            raise CaseError(f"lane {index}: {request} outside a tile")
        else:
            tile.body.append(request)
    if tile is not None or tiles:
        raise CaseError(f"lane {index}: request stream ends inside a frame")
    return frames


def frame_mask(tiles):
    return tiles[0].start.addr & ((1 << LANES) - 1)


def run(requests, bs_in, ctx_in, ring=(), preloads=None):
    """requests and bs_in per lane (lists of Request or Repeat, and of (last, bytes, data)),
    ctx_in beats, ring bytes. preloads maps (frame, lane) to in-row counts
    (row, prob, bit, value) that a bench writes into the lane's CDF store by
    backdoor after the frame's tile-start load. Returns the expected outputs."""
    preloads = preloads or {}
    config = Config.from_ring(ring)
    lanes = [Lane(index) for index in range(LANES)]
    pending = []
    for index, lane in enumerate(lanes):
        lane.bs_in = list(bs_in[index])
        pending.append(lane_frames(index, requests[index]))
        if pending[index] and not config.enables >> index & 1:
            raise CaseError(f"lane {index} is disabled but has requests")

    if len(ctx_in) % CONTEXT_BEATS:
        raise CaseError("ctx_in is not a whole number of frame contexts")
    ctx_out = []
    frame = 0
    while any(pending):
        if CONTEXT_BEATS * (frame + 1) > len(ctx_in):
            raise CaseError(f"frame {frame} has no frame context")
        context = rows_from_beats(ctx_in[CONTEXT_BEATS * frame:CONTEXT_BEATS * (frame + 1)])

        # The frame's lanes must be exactly those with frames left, all
        # naming one mask, or which lane joins which frame would depend on
        # the order of tile starts.
        waiting = {index for index in range(LANES) if pending[index]}
        masks = {frame_mask(pending[index][0]) for index in waiting}
        if len(masks) != 1:
            raise CaseError(f"frame {frame}: lanes name different masks {sorted(masks)}")
        mask = masks.pop()
        members = {index for index in range(LANES) if mask >> index & 1}
        if members != waiting:
            raise CaseError(f"frame {frame}: mask {mask:#x} against lanes {sorted(waiting)}")

        update_streams = 0
        for index in sorted(members):
            lane = lanes[index]
            for tile in pending[index].pop(0):
                loads = not config.vp9 or tile.start.symbol & 1
                lane.begin_tile(tile.start, config.vp9, config.setup[index],
                                context if loads else None)
                if loads:
                    for row, prob, bit, value in preloads.pop((frame, index), ()):
                        lane.preload_count(row, prob, bit, value)
                for request in tile.body:
                    if isinstance(request, Repeat):
                        lane.repeat(request)
                    else:
                        lane.request(request)
                lane.end_tile()
                if not config.vp9 and tile.start.symbol & 2:
                    update_streams += 1
                    ctx_out.extend(stream(lane.store))
        if update_streams > 1:
            raise CaseError(f"frame {frame}: more than one context-update tile")

        if config.vp9:
            context = merge(context, [lanes[index] for index in sorted(members)], config)
            ctx_out.extend(stream(context))
        frame += 1

    if preloads:
        raise CaseError(f"preloads for frames and lanes that never load: {sorted(preloads)}")
    for lane in lanes:
        if lane.bs_in:
            raise CaseError(f"lane {lane.index}: bs_in words left over")
    return Result(lanes, ctx_out)


def run_words(request_words, bs_in, ctx_in, ring=()):
    return run([[Request.from_word(word) for word in words] for words in request_words],
               bs_in, ctx_in, ring)
