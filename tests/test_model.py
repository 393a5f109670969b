# Reference model tests

import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.rse_model import (  # noqa: E402
    BF16, BF16_NAN, FP32, FP32_NAN, Engine, Flit, Push, State,
    bf16_add, descriptor_words, fp32_add, join_line, pack_fields, split_line, sum_line,
)

CASES = ROOT / "tests" / "cases"

FP32_FORMAT = dict(exp_bits=8, frac_bits=23, nan=FP32_NAN, add=fp32_add, width=32)
BF16_FORMAT = dict(exp_bits=8, frac_bits=7, nan=BF16_NAN, add=bf16_add, width=16)


def read_cases(name):
    rows = []
    for text in (CASES / name).read_text().splitlines():
        if text.strip() and not text.startswith("#"):
            rows.append(tuple(int(word, 16) for word in text.split()))
    print(f"{name}: {len(rows)} cases")
    return rows


# Exact-rational reference

def value(bits, exp_bits, frac_bits):
    exp_max = (1 << exp_bits) - 1
    bias = exp_max >> 1
    exponent = bits >> frac_bits & exp_max
    fraction = bits & ((1 << frac_bits) - 1)
    significand = Fraction(fraction, 1 << frac_bits) + (1 if exponent else 0)
    magnitude = significand * Fraction(2) ** (max(exponent, 1) - bias)
    return -magnitude if bits >> (exp_bits + frac_bits) else magnitude


def reference_add(a, b, exp_bits, frac_bits, nan, **_):
    exp_max = (1 << exp_bits) - 1
    sign_bit = 1 << (exp_bits + frac_bits)
    infinity = exp_max << frac_bits

    # treat specials by their plain rules
    def is_nan(x):
        return (x & ~sign_bit) > infinity

    if is_nan(a) or is_nan(b):
        return nan
    if (a & ~sign_bit) == infinity and (b & ~sign_bit) == infinity:
        return a if a == b else nan
    if (a & ~sign_bit) == infinity:
        return a
    if (b & ~sign_bit) == infinity:
        return b

    exact = value(a, exp_bits, frac_bits) + value(b, exp_bits, frac_bits)
    if exact == 0:
        return sign_bit if a & b & sign_bit else 0
    target = abs(exact)

    # Find the largest pattern not above the sum, taking the infinity pattern as 2**(bias+1) so that
    # round to nearest even sends anything from the largest finite value plus half an ulp to infinity.
    def pattern_value(p):
        return Fraction(2) ** (exp_max >> 1) * 2 if p == infinity else value(p, exp_bits, frac_bits)

    low, high = 0, infinity
    while low < high:
        middle = (low + high + 1) // 2
        if pattern_value(middle) <= target:
            low = middle
        else:
            high = middle - 1
    nearest = low
    if low < infinity:
        below = target - pattern_value(low)
        above = pattern_value(low + 1) - target
        if above < below or (above == below and low & 1):
            nearest = low + 1
    return nearest | (sign_bit if exact < 0 else 0)


# Operand generators

def random_operands(width, exp_bits, frac_bits, count, seed):
    generator = random.Random(seed)
    exp_max = (1 << exp_bits) - 1
    frac_mask = (1 << frac_bits) - 1
    edges = [0, 1, frac_mask, frac_mask + 1, exp_max - 1 << frac_bits | frac_mask, exp_max << frac_bits,
             (exp_max >> 1) << frac_bits, (exp_max << frac_bits) | 1 << (frac_bits - 1)]

    def pattern(sign, exponent, fraction):
        return sign << (width - 1) | exponent << frac_bits | fraction

    pairs = []
    for index in range(count):
        kind = index % 5
        a = generator.getrandbits(width)
        exp_a = a >> frac_bits & exp_max

        # uniform patterns
        if kind == 0:
            b = generator.getrandbits(width)

        # close exponents for cancellation and ties
        elif kind == 1:
            exp_b = min(max(exp_a + generator.randint(-frac_bits - 3, frac_bits + 3), 0), exp_max - 1)
            b = pattern(generator.getrandbits(1), exp_b, generator.getrandbits(frac_bits))

        # subnormal and smallest normal operands
        elif kind == 2:
            a = pattern(generator.getrandbits(1), generator.randint(0, 2), generator.getrandbits(frac_bits))
            b = pattern(generator.getrandbits(1), generator.randint(0, 2), generator.getrandbits(frac_bits))

        # near overflow
        elif kind == 3:
            a = pattern(generator.getrandbits(1), generator.randint(exp_max - 3, exp_max - 1), generator.getrandbits(frac_bits))
            b = pattern(generator.getrandbits(1), generator.randint(exp_max - frac_bits - 4, exp_max - 1), generator.getrandbits(frac_bits))

        # edge values against anything
        else:
            b = generator.choice(edges) | generator.getrandbits(1) << (width - 1)
        pairs.append((a, b) if generator.getrandbits(1) else (b, a))
    return pairs


def numpy_fp32_add(a, b):
    left = np.array(a, dtype=np.uint32).view(np.float32)
    right = np.array(b, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        return (left + right).view(np.uint32)


def numpy_bf16_add(a, b):
    # Round the float64 sum to float32 and then to BF16. Each step keeps more than twice the bits of the
    # next plus two, so the double rounding of a sum of two narrower values equals one correct rounding.
    with np.errstate(all="ignore"):
        left = (np.array(a, dtype=np.uint32) << 16).view(np.float32).astype(np.float64)
        right = (np.array(b, dtype=np.uint32) << 16).view(np.float32).astype(np.float64)
        single = (left + right).astype(np.float32)
    bits = single.view(np.uint32)
    rounded = (bits + 0x7FFF + (bits >> 16 & 1)) >> 16
    return np.where(np.isnan(single), BF16_NAN, rounded).astype(np.uint32)


# Number format cases

@pytest.mark.parametrize("name, fmt", [("fp32_add.txt", FP32_FORMAT), ("bf16_add.txt", BF16_FORMAT)])
def test_typed_cases_match_model_and_reference(name, fmt):
    for a, b, expected in read_cases(name):
        assert fmt["add"](a, b) == expected, f"model {a:x} + {b:x}"
        assert reference_add(a, b, **fmt) == expected, f"reference {a:x} + {b:x}"


def test_typed_fp32_cases_match_numpy():
    cases = read_cases("fp32_add.txt")
    a, b, expected = (np.array(column, dtype=np.uint32) for column in zip(*cases))
    result = numpy_fp32_add(a, b)
    nan = np.isnan(result.view(np.float32))
    assert np.all(expected[nan] == FP32_NAN)
    assert np.array_equal(result[~nan], expected[~nan])


def test_numpy_keeps_subnormals():
    assert int(numpy_fp32_add(np.uint32(1), np.uint32(1))) == 2
    assert int(numpy_fp32_add(np.uint32(0x00800000), np.uint32(0x80000001))) == 0x007FFFFF
    assert int(numpy_bf16_add(np.uint32(0x0080), np.uint32(0x8001))) == 0x007F


def test_fp32_random_against_numpy():
    pairs = random_operands(32, 8, 23, 100_000, seed=1)
    a, b = (np.array(column, dtype=np.uint32) for column in zip(*pairs))
    expected = numpy_fp32_add(a, b)
    nan = np.isnan(expected.view(np.float32))
    model = np.array([fp32_add(x, y) for x, y in pairs], dtype=np.uint32)
    assert np.all(model[nan] == FP32_NAN)
    mismatches = np.flatnonzero((model != expected) & ~nan)
    assert mismatches.size == 0, [f"{pairs[i][0]:08x} + {pairs[i][1]:08x}" for i in mismatches[:5]]
    print(f"fp32: {len(pairs)} random pairs match numpy, {int(nan.sum())} of them NaN")


def test_fp32_random_against_rational_reference():
    pairs = random_operands(32, 8, 23, 5_000, seed=2)
    for a, b in pairs:
        assert fp32_add(a, b) == reference_add(a, b, **FP32_FORMAT), f"{a:08x} + {b:08x}"
    print(f"fp32: {len(pairs)} random pairs match the rational reference")


def test_bf16_random_against_rational_reference():
    pairs = random_operands(16, 8, 7, 20_000, seed=3)
    for a, b in pairs:
        assert bf16_add(a, b) == reference_add(a, b, **BF16_FORMAT), f"{a:04x} + {b:04x}"
    print(f"bf16: {len(pairs)} random pairs match the rational reference")


def test_bf16_every_operand_against_numpy():
    operands = np.arange(1 << 16, dtype=np.uint32)
    partners = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF81, 0x3B80, 0xBB00,
                0x4380, 0x7F7F, 0xFB80, 0x7F80, 0xFF80, 0x7FC0]
    for b in partners:
        expected = numpy_bf16_add(operands, np.full_like(operands, b))
        model = np.array([bf16_add(int(a), b) for a in operands], dtype=np.uint32)
        mismatches = np.flatnonzero(model != expected)
        assert mismatches.size == 0, [f"{int(operands[i]):04x} + {b:04x}" for i in mismatches[:5]]
        print(f"bf16: every operand + {b:04x} matches numpy")


def test_bf16_random_against_numpy():
    pairs = random_operands(16, 8, 7, 200_000, seed=4)
    a, b = (np.array(column, dtype=np.uint32) for column in zip(*pairs))
    expected = numpy_bf16_add(a, b)
    model = np.array([bf16_add(x, y) for x, y in pairs], dtype=np.uint32)
    mismatches = np.flatnonzero(model != expected)
    assert mismatches.size == 0, [f"{pairs[i][0]:04x} + {pairs[i][1]:04x}" for i in mismatches[:5]]
    print(f"bf16: {len(pairs)} random pairs match numpy")


# Line layout and fold order

def test_line_layout():
    values = list(range(0x3F800000, 0x3F800010))
    data = join_line(values, 32)
    assert data >> 32 * 5 & 0xFFFFFFFF == values[5]
    assert split_line(data, 32) == values
    assert split_line(data, 16)[11] == data >> 16 * 11 & 0xFFFF
    assert pack_fields((1, 2, 3, 4)) == 4 << 48 | 3 << 32 | 2 << 16 | 1


def test_line_sum_is_left_fold_from_negative_zero():
    two_24, one = 0x4B800000, 0x3F800000
    line = lambda value: join_line([value] * 16, 32)
    assert split_line(sum_line(FP32, [line(two_24), line(one), line(one)]), 32)[0] == 0x4B800000
    assert split_line(sum_line(FP32, [line(one), line(one), line(two_24)]), 32)[0] == 0x4B800001
    assert split_line(sum_line(FP32, [line(0x80000000)]), 32)[0] == 0x80000000
    assert split_line(sum_line(FP32, [line(0)]), 32)[0] == 0
    assert split_line(sum_line(BF16, [join_line([0x8000] * 32, 16)]), 16)[7] == 0x8000


# Engine helpers

def words(tile, ranks=2, base=0, dest=0x1000, counts=(4, 1, 1, 1), strides=(1, 0, 0, 0), fmt=FP32):
    return descriptor_words(tile, fmt, ranks, base, dest, counts, strides)


def fp32_data(value):
    return join_line([value] * 16, 32)


# Push codes

def test_push_accepts_and_counts():
    engine = Engine()
    assert engine.push(words(7)) == Push.ACCEPTED
    assert engine.queued == 1
    assert engine.status() == 1 << 1 | 1 << 8
    assert engine.push_result == Push.ACCEPTED


@pytest.mark.parametrize("ranks", [0, 65, 127])
def test_push_rejects_rank_count(ranks):
    engine = Engine()
    assert engine.push(words(1, ranks=ranks)) == Push.BAD_RANKS
    assert engine.queued == 0
    assert engine.flit(1, 0, 0) == Flit.DROPPED_UNKNOWN


@pytest.mark.parametrize("ranks", [1, 64])
def test_push_accepts_rank_limits(ranks):
    assert Engine().push(words(1, ranks=ranks)) == Push.ACCEPTED


def test_push_rejects_zero_count():
    assert Engine().push(words(1, counts=(4, 0, 1, 1))) == Push.ZERO_COUNT


def test_push_rejects_span():
    engine = Engine()
    assert engine.push(words(1, counts=(2048, 1, 1, 1))) == Push.SPAN
    assert engine.push(words(2, counts=(1025, 1, 1, 1))) == Push.SPAN
    assert engine.push(words(3, counts=(1024, 1, 1, 1))) == Push.ACCEPTED


def test_push_rejects_aliasing():
    engine = Engine()
    assert engine.push(words(1, counts=(16, 16, 1, 1), strides=(1, 8, 0, 0))) == Push.ALIAS
    assert engine.push(words(2, counts=(2, 2, 1, 1), strides=(1, 1, 0, 0))) == Push.ALIAS
    assert engine.push(words(3, counts=(4, 1, 1, 1), strides=(0, 0, 0, 0))) == Push.ALIAS
    assert engine.push(words(4, counts=(16, 16, 1, 1), strides=(16, 1, 0, 0))) == Push.ACCEPTED


def test_push_rejects_duplicate_tile():
    engine = Engine()
    engine.push(words(9, base=0))
    assert engine.push(words(9, base=100)) == Push.DUPLICATE


def test_push_rejects_overlap_including_wrap():
    engine = Engine()
    engine.push(words(1, base=1020, counts=(8, 1, 1, 1)))
    assert engine.push(words(2, base=2, counts=(4, 1, 1, 1))) == Push.OVERLAP
    assert engine.push(words(3, base=4, counts=(4, 1, 1, 1))) == Push.ACCEPTED


def test_push_rejects_full_pool():
    engine = Engine()
    for tile in range(64):
        assert engine.push(words(tile, base=tile, counts=(1, 1, 1, 1))) == Push.ACCEPTED
    assert engine.push(words(100, base=64, counts=(1, 1, 1, 1))) == Push.FULL


@pytest.mark.parametrize("state", [State.DRAIN, State.RESTORE, State.BIST, State.RESET], ids=lambda state: state.name)
def test_push_not_accepting(state):
    engine = Engine()
    engine.state = state
    assert engine.push(words(1)) == Push.NOT_ACCEPTING
    assert engine.queued == 0


def test_push_priority():
    engine = Engine()
    engine.push(words(5, base=0, counts=(16, 1, 1, 1)))
    assert engine.push(words(1, ranks=0, counts=(0, 1, 1, 1))) == Push.BAD_RANKS
    assert engine.push(words(1, counts=(0, 2048, 1, 1))) == Push.ZERO_COUNT
    assert engine.push(words(1, counts=(2048, 2, 1, 1), strides=(1, 1, 0, 0))) == Push.SPAN
    assert engine.push(words(5, base=0, counts=(2, 2, 1, 1), strides=(1, 1, 0, 0))) == Push.ALIAS
    assert engine.push(words(5, base=0)) == Push.DUPLICATE
    engine.state = State.DRAIN
    assert engine.push(words(1, ranks=65)) == Push.BAD_RANKS
    assert engine.push(words(6, base=8)) == Push.OVERLAP
    engine.state = State.RESET
    assert engine.push(words(1, ranks=65)) == Push.NOT_ACCEPTING


def test_push_overlap_before_full():
    engine = Engine()
    for tile in range(64):
        engine.push(words(tile, base=16 * tile, counts=(16, 1, 1, 1)))
    assert engine.push(words(100, base=0, counts=(1, 1, 1, 1))) == Push.OVERLAP
    engine.state = State.DRAIN
    assert engine.push(words(100, base=0, counts=(1, 1, 1, 1))) == Push.OVERLAP


def test_apb_reset_clears_push_result_only():
    engine = Engine()
    engine.push(words(1))
    engine.push(words(1))
    assert engine.push_result == Push.DUPLICATE
    engine.apb_reset()
    assert engine.push_result == 0
    assert engine.queued == 1


# Flit lookup and drops

def test_flit_drops_unknown_and_range():
    engine = Engine()
    engine.push(words(3, counts=(4, 2, 1, 1), strides=(1, 4, 0, 0)))
    assert engine.flit(4, 0, 0) == Flit.DROPPED_UNKNOWN
    assert engine.flit(3, pack_fields((4, 0, 0, 0)), 0) == Flit.DROPPED_RANGE
    assert engine.flit(3, (0, 2, 0, 0), 0) == Flit.DROPPED_RANGE
    assert engine.flit(3, (0, 0, 1, 0), 0) == Flit.DROPPED_RANGE
    assert engine.flit(3, (3, 1, 0, 0), 0) == Flit.ACCEPTED
    assert (engine.drop_unknown, engine.drop_range) == (1, 3)


def test_flit_refused_while_not_on():
    engine = Engine()
    engine.push(words(1))
    engine.state = State.DRAIN
    with pytest.raises(RuntimeError):
        engine.flit(1, 0, 0)


# Line delivery

def test_egress_address_with_base():
    engine = Engine()
    engine.push(words(2, ranks=1, base=100, dest=0x40000, counts=(3, 2, 1, 1), strides=(1, 8, 0, 0)))
    engine.flit(2, (2, 1, 0, 0), fp32_data(0x3F800000))
    line, done = engine.deliver()
    assert (line.tile, line.line, line.addr) == (2, 110, 0x40000 + 10)
    assert split_line(line.data, 32) == [0x3F800000] * 16
    assert done is None


def test_egress_address_wraps_past_last_line():
    engine = Engine()
    engine.push(words(8, ranks=1, base=1000, dest=0x2000, counts=(8, 8, 1, 1), strides=(1, 8, 0, 0)))
    for row in range(8):
        for column in range(8):
            engine.flit(8, (column, row, 0, 0), fp32_data(0x40000000))
    lines = [engine.deliver()[0] for _ in range(64)]
    assert [line.line for line in lines] == [(1000 + i) % 1024 for i in range(64)]
    assert [line.addr for line in lines] == [0x2000 + i for i in range(64)]
    assert lines[30].line == 6 and lines[30].line & 3 == 2 and lines[30].line >> 2 == 1
    assert engine.queued == 0 and engine.done == 1


def test_bf16_line():
    engine = Engine()
    engine.push(words(4, ranks=2, fmt=BF16, counts=(1, 1, 1, 1)))
    values = [0x3F80 + j for j in range(32)]
    engine.flit(4, 0, join_line(values, 16))
    engine.flit(4, 0, join_line([0x3B80] * 32, 16))
    line, done = engine.deliver()
    assert split_line(line.data, 16) == [bf16_add(bf16_add(0x8000, v), 0x3B80) for v in values]
    assert split_line(line.data, 16)[:2] == [0x3F80, 0x3F82]
    assert done == 4


def test_sixty_four_ranks():
    engine = Engine()
    engine.push(words(64, ranks=64, counts=(1, 1, 1, 1)))
    for rank in range(63):
        engine.flit(64, 0, fp32_data(0x3F800000))
    assert engine.pending == []
    assert engine.entries[0].sums[0][0] == 63
    engine.flit(64, 0, fp32_data(0x3F800000))
    line, done = engine.deliver()
    assert split_line(line.data, 32)[15] == 0x42800000
    assert done == 64


def test_tile_done_after_last_delivery():
    engine = Engine()
    engine.push(words(11, ranks=2, counts=(4, 1, 1, 1)))
    for rank in range(2):
        for x in range(4):
            engine.flit(11, (x, 0, 0, 0), fp32_data(0x3F800000 if rank else 0x40000000))
    assert len(engine.pending) == 4 and engine.done == 0
    delivered = [engine.deliver(11, 0x1000 + x) for x in (2, 0, 3)]
    assert [done for _, done in delivered] == [None, None, None]
    assert engine.queued == 1
    line, done = engine.deliver(11, 0x1001)
    assert done == 11 and engine.done == 1 and engine.queued == 0
    assert split_line(line.data, 32)[0] == 0x40400000
    assert engine.flit(11, 0, 0) == Flit.DROPPED_UNKNOWN


def test_deliver_unknown_line_fails():
    engine = Engine()
    engine.push(words(1))
    with pytest.raises(LookupError):
        engine.deliver(1, 0x1000)


# Power and reset

def test_power_off_aborts_queued_tiles():
    engine = Engine()
    engine.push(words(1, ranks=1, counts=(2, 1, 1, 1)))
    engine.push(words(2, base=64))
    engine.flit(1, 0, fp32_data(0x3F800000))
    engine.state = State.DRAIN
    assert engine.push(words(3, base=128)) == Push.NOT_ACCEPTING

    discarded = engine.power_off()
    assert [line.tile for line in discarded] == [1]
    assert (engine.aborted, engine.done, engine.queued) == (2, 0, 0)
    assert engine.status() == 1 | 1 << 2
    assert engine.push(words(3, base=128)) == Push.ACCEPTED

    engine.state = State.RESTORE
    assert engine.push(words(4, base=256)) == Push.NOT_ACCEPTING
    engine.power_on()
    assert engine.flit(1, (1, 0, 0, 0), 0) == Flit.DROPPED_UNKNOWN
    assert engine.flit(2, 0, 0) == Flit.DROPPED_UNKNOWN
    assert engine.flit(3, 0, 0) == Flit.ACCEPTED
    assert engine.drop_unknown == 2 and engine.aborted == 2


def test_core_reset_empties_pool_and_counters():
    engine = Engine()
    engine.push(words(1))
    engine.flit(9, 0, 0)
    engine.flit(1, (5, 0, 0, 0), 0)
    engine.power_off()
    engine.power_on()
    engine.push(words(2))
    engine.core_reset()
    assert (engine.queued, engine.drop_unknown, engine.drop_range, engine.aborted, engine.done) == (0, 0, 0, 0, 0)
    assert engine.state == State.ON
    assert engine.flit(2, 0, 0) == Flit.DROPPED_UNKNOWN
    engine.core_reset(off_requested=True)
    assert engine.state == State.OFF and engine.drop_unknown == 0
