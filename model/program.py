"""Request programs: long request streams written as repeated runs, one run a line.

A line is 'lane times word count [word count ...]' with at most four pairs.
It stands for the request words in order, each taken count times, and the
whole taken times over. Lane, times and counts are decimal and the words are
request words in hex, as in the lane request files.
"""

from .lane import LANES, CaseError, Repeat, Request

MAX_STEPS = 4


class Line:
    __slots__ = ("lane", "times", "steps")

    def __init__(self, lane, times, steps):
        if not 0 <= lane < LANES:
            raise CaseError(f"program line for lane {lane}")
        if times < 1 or not 1 <= len(steps) <= MAX_STEPS or any(count < 1 for _, count in steps):
            raise CaseError(f"program line {times} x {steps} is empty or too long")
        self.lane = lane
        self.times = times
        self.steps = [(request, count) for request, count in steps]

    @property
    def requests(self):
        return self.times * sum(count for _, count in self.steps)

    def run(self):
        requests = [request for request, count in self.steps for _ in range(count)]
        return Repeat(requests, self.times)

    def text(self):
        steps = " ".join(f"{request.word:08x} {count}" for request, count in self.steps)
        return f"{self.lane} {self.times} {steps}"

    @classmethod
    def parse(cls, text):
        items = text.split()
        if len(items) < 4 or len(items) % 2:
            raise CaseError(f"program line '{text}' is not 'lane times word count ...'")
        steps = [(Request.from_word(int(items[index], 16)), int(items[index + 1]))
                 for index in range(2, len(items), 2)]
        return cls(int(items[0]), int(items[1]), steps)


def lane_requests(lines):
    """Each lane's requests, a single request as itself and a longer run as a Repeat."""
    requests = [[] for _ in range(LANES)]
    for line in lines:
        if line.times == 1 and line.steps[0][1] == 1 and len(line.steps) == 1:
            requests[line.lane].append(line.steps[0][0])
        else:
            requests[line.lane].append(line.run())
    return requests


def request_totals(lines):
    totals = [0] * LANES
    for line in lines:
        totals[line.lane] += line.requests
    return totals


def read(text):
    return [Line.parse(line) for line in text.splitlines()
            if line.strip() and not line.startswith("//")]
