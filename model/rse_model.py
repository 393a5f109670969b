# Kitimat-RSE reference model

from dataclasses import dataclass, field
from enum import IntEnum
from typing import NamedTuple

FP32 = 0
BF16 = 1

ENTRIES = 64
LINES = 1024
MAX_RANKS = 64
DIMS = 4
DEST_MASK = (1 << 58) - 1
COUNTER_MAX = (1 << 32) - 1

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_NEG_ZERO = 0x80000000
BF16_NEG_ZERO = 0x8000


# Floating-point addition

def _add(a, b, exp_bits, frac_bits):
    sign_shift = exp_bits + frac_bits
    exp_max = (1 << exp_bits) - 1
    frac_mask = (1 << frac_bits) - 1
    infinity = exp_max << frac_bits
    quiet_nan = infinity | 1 << (frac_bits - 1)

    sign_a, exp_a, frac_a = a >> sign_shift, a >> frac_bits & exp_max, a & frac_mask
    sign_b, exp_b, frac_b = b >> sign_shift, b >> frac_bits & exp_max, b & frac_mask

    # handle NaN and infinity
    if (exp_a == exp_max and frac_a) or (exp_b == exp_max and frac_b):
        return quiet_nan
    if exp_a == exp_max and exp_b == exp_max:
        return a if sign_a == sign_b else quiet_nan
    if exp_a == exp_max:
        return a
    if exp_b == exp_max:
        return b

    # scale both operands to the smallest subnormal step and add exactly
    def scaled(sign, exponent, fraction):
        magnitude = (fraction | 1 << frac_bits) << (exponent - 1) if exponent else fraction
        return -magnitude if sign else magnitude

    total = scaled(sign_a, exp_a, frac_a) + scaled(sign_b, exp_b, frac_b)

    # An exact zero is +0 unless both operands are -0.
    if total == 0:
        return (sign_a & sign_b) << sign_shift
    sign = int(total < 0)
    magnitude = abs(total)

    # round to nearest even at the result's precision
    shift = max(magnitude.bit_length() - (frac_bits + 1), 0)
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = (1 << shift) >> 1
    if shift and (rest > half or (rest == half and kept & 1)):
        kept += 1
    if kept >> (frac_bits + 1):
        kept >>= 1
        shift += 1

    # encode, with overflow to infinity
    exponent = shift + 1 if kept >> frac_bits else 0
    if exponent >= exp_max:
        return sign << sign_shift | infinity
    return sign << sign_shift | exponent << frac_bits | (kept & frac_mask)


def fp32_add(a, b):
    return _add(a, b, 8, 23)


def bf16_add(a, b):
    return _add(a, b, 8, 7)


FORMATS = {
    FP32: (32, fp32_add, FP32_NEG_ZERO),
    BF16: (16, bf16_add, BF16_NEG_ZERO),
}


def split_line(data, width):
    mask = (1 << width) - 1
    return [data >> (width * i) & mask for i in range(512 // width)]


def join_line(values, width):
    return sum(value << (width * i) for i, value in enumerate(values))


def sum_line(fmt, contributions):
    width, add, neg_zero = FORMATS[fmt]
    sums = [neg_zero] * (512 // width)
    for data in contributions:
        sums = [add(s, x) for s, x in zip(sums, split_line(data, width))]
    return join_line(sums, width)


# Descriptor words

def pack_fields(values):
    return sum((value & 0xFFFF) << (16 * d) for d, value in enumerate(values))


def unpack_fields(word):
    return tuple(word >> (16 * d) & 0xFFFF for d in range(DIMS))


def descriptor_words(tile, fmt, ranks, base, dest, counts, strides):
    control = (tile & 0xFFFF) | (fmt & 1) << 16 | (ranks & 0x7F) << 17 | (base & 0x3FF) << 24
    return [control, dest & DEST_MASK, pack_fields(counts), pack_fields(strides)]


class Push(IntEnum):
    ACCEPTED = 0
    BAD_RANKS = 1
    ZERO_COUNT = 2
    SPAN = 3
    ALIAS = 4
    DUPLICATE = 5
    OVERLAP = 6
    FULL = 7
    NOT_ACCEPTING = 8


class Flit(IntEnum):
    ACCEPTED = 0
    DROPPED_UNKNOWN = 1
    DROPPED_RANGE = 2


class State(IntEnum):
    ON = 0
    DRAIN = 1
    OFF = 2
    RESTORE = 3
    BIST = 4
    RESET = 5


class Line(NamedTuple):
    tile: int
    addr: int
    data: int
    line: int


@dataclass
class Entry:
    tile: int
    fmt: int
    ranks: int
    base: int
    dest: int
    counts: tuple
    strides: tuple
    span: int
    lines: int
    delivered: int = 0
    sums: dict = field(default_factory=dict)

    def buffer_lines(self):
        return {(self.base + i) % LINES for i in range(self.span)}


def _span(counts, strides):
    return 1 + sum((count - 1) * stride for count, stride in zip(counts, strides))


def _aliases(counts, strides):
    covered = 1
    for stride, count in sorted((s, c) for c, s in zip(counts, strides) if c > 1):
        if stride < covered:
            return True
        covered += (count - 1) * stride
    return False


def _count_up(counter):
    return min(counter + 1, COUNTER_MAX)


# Engine at transaction level

class Engine:
    def __init__(self):
        self.push_result = 0
        self.core_reset()

    def core_reset(self, off_requested=False):
        self.entries = {}
        self.pending = []
        self.drop_unknown = 0
        self.drop_range = 0
        self.aborted = 0
        self.done = 0
        self.state = State.OFF if off_requested else State.ON

    def apb_reset(self):
        self.push_result = 0

    @property
    def queued(self):
        return len(self.entries)

    def status(self):
        return (int(not self.entries)
                | int(self.state == State.ON) << 1
                | int(self.state == State.OFF) << 2
                | int(self.state == State.BIST) << 3
                | len(self.entries) << 8)

    def find(self, tile):
        return next((tag for tag, entry in self.entries.items() if entry.tile == tile), None)

    def push(self, words):
        control, dest, count_word, stride_word = words
        counts = unpack_fields(count_word)
        strides = unpack_fields(stride_word)
        entry = Entry(tile=control & 0xFFFF, fmt=control >> 16 & 1, ranks=control >> 17 & 0x7F,
                      base=control >> 24 & 0x3FF, dest=dest & DEST_MASK, counts=counts, strides=strides,
                      span=_span(counts, strides), lines=0)

        code = self._check(entry)
        if code == Push.ACCEPTED:
            entry.lines = counts[0] * counts[1] * counts[2] * counts[3]
            tag = min(set(range(ENTRIES)) - self.entries.keys())
            self.entries[tag] = entry
        self.push_result = code
        return code

    def _check(self, entry):
        # A core in reset cannot evaluate the descriptor, so the APB side answers code 8 at once.
        if self.state == State.RESET:
            return Push.NOT_ACCEPTING
        if not 1 <= entry.ranks <= MAX_RANKS:
            return Push.BAD_RANKS
        if 0 in entry.counts:
            return Push.ZERO_COUNT
        if entry.span > LINES:
            return Push.SPAN
        if _aliases(entry.counts, entry.strides):
            return Push.ALIAS
        if self.find(entry.tile) is not None:
            return Push.DUPLICATE
        lines = entry.buffer_lines()
        if any(lines & other.buffer_lines() for other in self.entries.values()):
            return Push.OVERLAP
        if len(self.entries) == ENTRIES:
            return Push.FULL
        if self.state not in (State.ON, State.OFF):
            return Push.NOT_ACCEPTING
        return Push.ACCEPTED

    def flit(self, tile, coord, data):
        if self.state != State.ON:
            raise RuntimeError(f"in_ready is low in state {self.state.name}")
        if isinstance(coord, int):
            coord = unpack_fields(coord)

        # look up the tile and check coordinates
        tag = self.find(tile)
        if tag is None:
            self.drop_unknown = _count_up(self.drop_unknown)
            return Flit.DROPPED_UNKNOWN
        entry = self.entries[tag]
        if any(c >= n for c, n in zip(coord, entry.counts)):
            self.drop_range = _count_up(self.drop_range)
            return Flit.DROPPED_RANGE

        # map to a buffer line
        offset = sum(c * s for c, s in zip(coord, entry.strides))
        line = (entry.base + offset) % LINES

        # add in arrival order, starting from -0
        width, add, neg_zero = FORMATS[entry.fmt]
        count, sums = entry.sums.get(line, (0, [neg_zero] * (512 // width)))
        sums = [add(s, x) for s, x in zip(sums, split_line(data, width))]

        # The count holds contributions already summed, so a 64-rank line ends at 63.
        if count == entry.ranks - 1:
            entry.sums.pop(line, None)
            addr = (entry.dest + (line - entry.base) % LINES) & DEST_MASK
            self.pending.append(Line(entry.tile, addr, join_line(sums, width), line))
        else:
            entry.sums[line] = (count + 1, sums)
        return Flit.ACCEPTED

    def deliver(self, tile=None, addr=None):
        matches = [i for i, line in enumerate(self.pending) if tile is None or (line.tile, line.addr) == (tile, addr)]
        if not matches:
            raise LookupError(f"no finished line for tile {tile} at {addr}")
        line = self.pending.pop(matches[0])

        # count the delivery and free the entry after its last line
        tag = self.find(line.tile)
        entry = self.entries[tag]
        entry.delivered += 1
        if entry.delivered < entry.lines:
            return line, None
        del self.entries[tag]
        self.done = _count_up(self.done)
        return line, entry.tile

    def power_off(self):
        if self.state not in (State.ON, State.DRAIN):
            raise RuntimeError(f"power-off request in state {self.state.name}")

        # A line already presented on eg_* may still be delivered, so return the discarded lines to the caller.
        discarded = self.pending
        self.pending = []
        self.aborted = min(self.aborted + len(self.entries), COUNTER_MAX)
        self.entries = {}
        self.state = State.OFF
        return discarded

    def power_on(self):
        if self.state not in (State.OFF, State.RESTORE):
            raise RuntimeError(f"power-on request in state {self.state.name}")
        self.state = State.ON
