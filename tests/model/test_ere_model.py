"""Tests of the reference model."""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ere_model as m  # noqa: E402

ONE = 0x3F80
TWO_24 = 0x4B80
MINUS_TWO_24 = 0xCB80


def numpy_add(sum_bits, grad):
    """The same sum through numpy's float32, with the engine's flushes around it."""

    def flush(bits):
        return bits & 0x80000000 if (bits >> 23) & 0xFF == 0 else bits

    a = np.array([flush(sum_bits)], dtype=np.uint32).view(np.float32)
    b = np.array([flush(grad << 16)], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        result = int((a + b).view(np.uint32)[0])
    if (result >> 23) & 0xFF == 0xFF and result & 0x7FFFFF:
        return m.QNAN
    return flush(result)


# Arithmetic corners

@pytest.mark.parametrize("sum_bits, grad, expected", [
    (0x00000000, 0x3F80, 0x3F800000),   # widened exactly
    (0x3F800000, 0x3F80, 0x40000000),   # 1 + 1
    (0x3F800000, 0x4B80, 0x4B800000),   # 1 + 2^24 rounds to even
    (0x4B800000, 0x3F80, 0x4B800000),
    (0x4B800000, 0xCB80, 0x00000000),   # exact zero is +0
    (0x80000000, 0x8000, 0x80000000),   # -0 + -0
    (0x80000000, 0x0000, 0x00000000),   # -0 + +0
    (0x00000000, 0x8000, 0x00000000),   # a new row with a -0 gradient
    (0x00000000, 0x0001, 0x00000000),   # subnormal gradient reads as zero
    (0x00000000, 0x8001, 0x00000000),   # ... of its sign, plus +0
    (0x80000000, 0x8001, 0x80000000),   # -subnormal + -0 is -0
    (0x00000001, 0x3F80, 0x3F800000),   # subnormal sum reads as zero
    (0x807FFFFF, 0x8000, 0x80000000),
    (0x00800001, 0x8080, 0x00000000),   # tiny difference flushed to +0
    (0x80800001, 0x0080, 0x80000000),   # ... keeping its sign
    (0x01000000, 0x8080, 0x00800000),   # 2^-125 - 2^-126 is normal
    (0x7F7FFFFF, 0x7F7F, 0x7F800000),   # overflow to infinity
    (0xFF7FFFFF, 0xFF7F, 0xFF800000),
    (0x7F800000, 0x3F80, 0x7F800000),   # infinity plus finite
    (0x3F800000, 0xFF80, 0xFF800000),
    (0x7F800000, 0x7F80, 0x7F800000),
    (0x7F800000, 0xFF80, 0x7FC00000),   # opposite infinities
    (0xFF800000, 0x7F80, 0x7FC00000),
    (0x7FC00000, 0x3F80, 0x7FC00000),   # NaN operands
    (0xFFFFFFFF, 0x0000, 0x7FC00000),
    (0x3F800000, 0x7F81, 0x7FC00000),
    (0x3F800000, 0xFFC1, 0x7FC00000),
    (0x7F800001, 0xFF80, 0x7FC00000),
    (0x3F800001, 0x3380, 0x3F800002),   # ties to even, round up
    (0x3F800000, 0x3380, 0x3F800000),   # ties to even, stay
    (0x3F800000, 0x3381, 0x3F800001),   # above half
    (0x4B7FFFFF, 0x3F80, 0x4B800000),   # carry into a new exponent
    (0x3F800000, 0xBF80, 0x00000000),
    (0xBF800000, 0x3F80, 0x00000000),
])
def test_lane_add_corners(sum_bits, grad, expected):
    assert m.lane_add(sum_bits, grad) == expected


def test_lane_add_matches_numpy():
    rng = random.Random(7)
    for _ in range(20000):
        sum_bits = rng.getrandbits(32)
        exponent = (sum_bits >> 23) & 0xFF
        near = min(max(exponent + rng.randrange(-28, 29), 0), 255)
        grad = rng.getrandbits(1) << 15 | near << 7 | rng.getrandbits(7)
        assert m.lane_add(sum_bits, grad) == numpy_add(sum_bits, grad), (hex(sum_bits), hex(grad))


def test_widen():
    assert m.widen(0xABCD) == 0xABCD0000


# Hash and bank selection

def test_hash_single_bits():
    for bit in range(32):
        column = sum(((mask >> bit) & 1) << i for i, mask in enumerate(m.HASH_MASK))
        assert m.key_hash(1 << bit) == column


def test_hash_is_linear():
    rng = random.Random(3)
    for _ in range(200):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert m.key_hash(a ^ b) == m.key_hash(a) ^ m.key_hash(b)


def test_hash_known_values():
    assert m.key_hash(0) == 0
    assert m.key_hash(0x12345678) == 0xA67374
    assert m.bucket_of(0x12345678) == 0xA6


@pytest.mark.parametrize("active, banks", [(0xFF, 8), (0x7F, 7), (0x3F, 6), (0xF5, 6)])
def test_bank_selection_spreads(active, banks):
    rng = random.Random(11)
    counts = {}
    for _ in range(24000):
        bank = m.bank_of(rng.getrandbits(32), active)
        counts[bank] = counts.get(bank, 0) + 1
    assert sorted(counts) == [b for b in range(8) if active >> b & 1]
    for count in counts.values():
        assert abs(count - 24000 / banks) < 0.08 * 24000 / banks


def test_bank_selection_formula():
    for selector, expected in [(0, 0), (0x1FFF, 0), (0x2000, 1), (0xFFFF, 7)]:
        key = _key_with_selector(selector)
        assert m.bank_of(key, 0xFF) == expected
    key = _key_with_selector(0xAAAA)
    assert m.bank_of(key, 0x3F) == (0xAAAA * 6) >> 16
    assert m.bank_of(key, 0xF5) == [0, 2, 4, 5, 6, 7][(0xAAAA * 6) >> 16]


def _key_with_selector(selector):
    rng = random.Random(selector)
    while True:
        key = rng.getrandbits(32)
        if m.key_hash(key) & 0xFFFF == selector:
            return key


# Buckets, eviction and flush

def grads(value):
    return [value] * m.LANES


def test_order_example():
    engine = m.Engine()
    engine.update(5, grads(ONE))
    engine.accept([(12, 1, 5, grads(MINUS_TWO_24)), (11, 0, 5, grads(TWO_24))])
    engine.flush()
    assert [row[1:3] for row in engine.rows] == [(5, [0] * 8)]


def test_order_other_way():
    engine = m.Engine()
    engine.update(5, grads(ONE))
    engine.accept([(11, 1, 5, grads(TWO_24)), (11, 0, 5, grads(MINUS_TWO_24))])
    engine.flush()
    assert engine.rows[0][2] == [0x3F800000] * 8


def test_same_cycle_stream_zero_first():
    engine = m.Engine()
    engine.update(9, grads(ONE))
    engine.accept([(3, 1, 9, grads(MINUS_TWO_24)), (3, 0, 9, grads(TWO_24))])
    engine.flush()
    assert engine.rows[0][2] == [0] * 8


def test_new_row_starts_from_plus_zero():
    engine = m.Engine()
    engine.update(1, grads(0x8000))
    engine.update(2, grads(0x8001))
    engine.flush()
    assert all(row[2] == [0] * 8 for row in engine.rows)


def test_eviction_and_restart():
    keys = m._colliding_keys(random.Random(2), 2)
    engine = m.Engine()
    engine.update(keys[0], grads(ONE))
    engine.update(keys[0], grads(ONE))
    engine.update(keys[1], grads(ONE))
    assert [row[1:3] for row in engine.rows] == [(keys[0], [0x40000000] * 8)]
    engine.update(keys[0], grads(ONE))
    assert engine.rows[-1][1:3] == (keys[1], [0x3F800000] * 8)
    engine.flush()
    assert engine.rows[-1][1:3] == (keys[0], [0x3F800000] * 8)
    assert len(engine.rows) == 3


def test_flush_empties_and_second_sends_nothing():
    engine = m.Engine()
    for key in range(100):
        engine.update(key, grads(ONE))
    engine.flush()
    count = len(engine.rows)
    engine.flush()
    assert len(engine.rows) == count
    assert engine.buckets == {}


def test_flush_applies_bank_enable():
    engine = m.Engine()
    engine.enable = 0x3F
    engine.flush()
    assert engine.active == 0x3F
    engine.enable = 0
    engine.flush()
    assert engine.active == 0x3F


def test_lost_row_restarts():
    engine = m.Engine()
    engine.update(77, grads(ONE))
    engine.lose(*engine.place(77))
    engine.update(77, grads(ONE))
    engine.flush()
    assert engine.rows == [(engine.place(77)[0], 77, [0x3F800000] * 8, 77 & 7)]


def test_package_from_owner_map():
    engine = m.Engine()
    engine.owner_shift = 31
    engine.owner_map[1] = 5
    assert engine.package(0x80000000) == 5
    assert engine.package(0x7FFFFFFF) == 0


def test_sequence_vectors_cover_cases():
    updates, rows = m.sequence_vectors(random.Random(1))
    sums = {value for row in rows for value in row[2]}
    assert m.QNAN in sums and 0x7F800000 in sums and 0 in sums
    assert len(rows) > len({key for key, _ in updates})


def test_vectors_written(tmp_path):
    assert m.main(["vectors", "--out", str(tmp_path), "--seed", "1"]) == 0
    lines = (tmp_path / "fp32_add.hex").read_text().splitlines()
    assert lines[0].startswith("// Generated by model/ere_model.py")
    count = int(lines[2], 16)
    assert count == len(lines) - 3
    for line in lines[3:50]:
        assert m.lane_add(int(line[:8], 16), int(line[8:12], 16)) == int(line[12:], 16)


def test_committed_vectors_are_current(tmp_path):
    m.main(["vectors", "--out", str(tmp_path), "--seed", "1"])
    for name in ["fp32_add.hex", "hash.hex", "sequence.hex", "sequence_rows.hex"]:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text(), name
