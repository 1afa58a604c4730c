#!/usr/bin/env python3
"""Write the lane test vectors: directed cases, then a seeded random stream."""

import argparse
import collections
import random
import sys

import numpy as np

QUIET_NAN = 0x7FC00000
SIGN = 0x80000000
RANDOM_COUNT = 200_000
SEED = 7

SUM_SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
]
GRAD_SPECIALS = [
    0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFF81, 0x7F81, 0x0001, 0x807F,
    0x0040, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80,
]


def exponent(bits):
    return (bits >> 23) & 0xFF


def fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent(bits) == 0xFF and fraction(bits) != 0


def is_infinity(bits):
    return exponent(bits) == 0xFF and fraction(bits) == 0


def flush(bits):
    return bits & SIGN if exponent(bits) == 0 else bits


def as_float(bits):
    return np.array(bits, dtype=np.uint32).view(np.float32)


def lane_add(sum_bits, grad):
    """Lane arithmetic: binary32 addition with the engine's flush rules.

    Returns the result bits and a class name used for coverage counts."""
    a = flush(sum_bits)
    b = flush(grad << 16)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN, "nan"
    if is_infinity(a) and is_infinity(b) and (a ^ b) & SIGN:
        return QUIET_NAN, "nan"
    with np.errstate(over="ignore"):
        total = as_float(a) + as_float(b)
    bits = int(np.array(total, dtype=np.float32).view(np.uint32))
    if is_infinity(a) or is_infinity(b):
        return bits, "infinity"
    if is_infinity(bits):
        return bits, "overflow"
    if exponent(bits) == 0 and fraction(bits) != 0:
        return bits & SIGN, "flushed result"
    if bits & 0x7FFFFFFF == 0:
        return bits, "zero"
    return bits, "normal"


class Stream:
    """Operations in issue order, with the A3 and W registers as the lane sees them.

    An operation in C at edge t finds in a3_sum the result of the latest
    operation that was in C at edge t-3 or earlier, and in w_sum that of the
    latest one at t-4 or earlier."""

    def __init__(self):
        self.lines = []
        self.cycle = 0
        self.history = collections.deque(maxlen=16)
        self.classes = collections.Counter()

    def forwarded(self, cycle, distance):
        for issued, result in reversed(self.history):
            if issued <= cycle - distance:
                return result
        return None

    def operand(self, cycle, select, sram_sum):
        if select == 0:
            return sram_sum
        if select == 1:
            return self.forwarded(cycle, 3)
        if select == 2:
            return self.forwarded(cycle, 4)
        return 0

    def issue(self, gap, select, sram_sum, grad, expected=None):
        cycle = self.cycle + 1 + gap
        old_sum = self.operand(cycle, select, sram_sum)
        if old_sum is None:
            raise ValueError(f"select {select} at cycle {cycle} has no earlier result")
        result, name = lane_add(old_sum, grad)
        if expected is not None and result != expected:
            raise ValueError(f"{old_sum:08x} + {grad:04x} gives {result:08x}, expected {expected:08x}")
        self.classes[name] += 1
        self.history.append((cycle, result))
        self.cycle = cycle
        self.lines.append(f"{gap} {select} {sram_sum:08x} {grad:04x} {old_sum:08x} {result:08x}")
        return result


def directed(stream):
    add = stream.issue

    # Zeros of both signs
    add(0, 0, 0x00000000, 0x0000, 0x00000000)
    add(0, 0, 0x00000000, 0x8000, 0x00000000)
    add(0, 0, 0x80000000, 0x0000, 0x00000000)
    add(0, 0, 0x80000000, 0x8000, 0x80000000)
    add(0, 3, 0xDEADBEEF, 0x8000, 0x00000000)
    add(0, 3, 0x12345678, 0x3F80, 0x3F800000)
    add(0, 0, 0x80000000, 0x3F80, 0x3F800000)
    add(0, 0, 0x3F800000, 0x8000, 0x3F800000)

    # Cancellation to zero
    add(0, 0, 0x3F800000, 0xBF80, 0x00000000)
    add(0, 0, 0xC0200000, 0x4020, 0x00000000)
    add(0, 0, 0x7F7F0000, 0xFF7F, 0x00000000)
    add(0, 0, 0x00800000, 0x8080, 0x00000000)
    add(0, 0, 0x80800000, 0x0080, 0x00000000)

    # Subnormal inputs become zeros of their sign
    add(0, 0, 0x00000001, 0x0000, 0x00000000)
    add(0, 0, 0x807FFFFF, 0x8000, 0x80000000)
    add(0, 0, 0x807FFFFF, 0x807F, 0x80000000)
    add(0, 0, 0x00400000, 0x8040, 0x00000000)
    add(0, 0, 0x00000001, 0x3F80, 0x3F800000)
    add(0, 0, 0x3F800001, 0x0001, 0x3F800001)
    add(0, 0, 0x807FFFFF, 0x0080, 0x00800000)
    add(0, 0, 0x00800000, 0x807F, 0x00800000)

    # Subnormal results become zeros of their sign
    add(0, 0, 0x00C00000, 0x8080, 0x00000000)
    add(0, 0, 0x80C00000, 0x0080, 0x80000000)
    add(0, 0, 0x00800001, 0x8080, 0x00000000)
    add(0, 0, 0x80FFFFFF, 0x0080, 0x80000000)
    add(0, 0, 0x00FFFFFF, 0x8080, 0x00000000)

    # Results at and just above 2^-126
    add(0, 0, 0x01000000, 0x8080, 0x00800000)
    add(0, 0, 0x81000000, 0x0080, 0x80800000)
    add(0, 0, 0x01000001, 0x8080, 0x00800002)
    add(0, 0, 0x00800000, 0x0080, 0x01000000)
    add(0, 0, 0x00800001, 0x0000, 0x00800001)
    add(0, 0, 0x01400000, 0x8100, 0x00800000)

    # Overflow to infinity
    add(0, 0, 0x7F7FFFFF, 0x7F7F, 0x7F800000)
    add(0, 0, 0xFF7FFFFF, 0xFF7F, 0xFF800000)
    add(0, 0, 0x7F7FFFFF, 0x7300, 0x7F800000)
    add(0, 0, 0x7F7FFFFE, 0x7300, 0x7F7FFFFE)
    add(0, 0, 0x7F7FFFFF, 0x7280, 0x7F7FFFFF)
    add(0, 0, 0x7F000000, 0x7F00, 0x7F800000)

    # Infinities
    add(0, 0, 0x7F800000, 0x3F80, 0x7F800000)
    add(0, 0, 0xFF800000, 0x7F7F, 0xFF800000)
    add(0, 0, 0x3F800000, 0xFF80, 0xFF800000)
    add(0, 0, 0x7F800000, 0x7F80, 0x7F800000)
    add(0, 0, 0xFF800000, 0xFF80, 0xFF800000)
    add(0, 0, 0x7F800000, 0xFF80, QUIET_NAN)
    add(0, 0, 0xFF800000, 0x7F80, QUIET_NAN)
    add(0, 0, 0x00000001, 0xFF80, 0xFF800000)
    add(0, 3, 0x00000000, 0x7F80, 0x7F800000)

    # NaNs
    add(0, 0, 0x7FC00001, 0x3F80, QUIET_NAN)
    add(0, 0, 0xFFFFFFFF, 0x0000, QUIET_NAN)
    add(0, 0, 0x7F800001, 0x7F80, QUIET_NAN)
    add(0, 0, 0x3F800000, 0x7FC1, QUIET_NAN)
    add(0, 0, 0x7F800000, 0xFF81, QUIET_NAN)
    add(0, 0, 0xFF800000, 0x7F81, QUIET_NAN)
    add(0, 3, 0x00000000, 0xFFC0, QUIET_NAN)

    # Rounding ties, to even and to odd
    add(0, 0, 0x3F800000, 0x3380, 0x3F800000)
    add(0, 0, 0x3F800001, 0x3380, 0x3F800002)
    add(0, 0, 0x3F800001, 0xB380, 0x3F800000)
    add(0, 0, 0x3F800003, 0xB380, 0x3F800002)
    add(0, 0, 0x3F800002, 0xB380, 0x3F800002)
    add(0, 0, 0x4B000001, 0x3F00, 0x4B000002)
    add(0, 0, 0x4B000000, 0x3F00, 0x4B000000)
    add(0, 0, 0x4B7FFFFF, 0x3F80, 0x4B800000)
    add(0, 0, 0x4B7FFFFF, 0x4B7F, 0x4BFF8000)
    add(0, 0, 0x4B7FFFFE, 0x4B7F, 0x4BFF7FFF)
    add(0, 0, 0x4B7FFFFD, 0x4B7F, 0x4BFF7FFE)
    add(0, 0, 0x3F800000, 0x3381, 0x3F800001)
    add(0, 0, 0x3F800000, 0xB381, 0x3F7FFFFF)
    add(0, 0, 0x3F800000, 0xB300, 0x3F800000)
    add(0, 0, 0x3F800000, 0xB301, 0x3F7FFFFF)

    # Large exponent differences, up to and beyond the 27-bit field
    add(0, 0, 0x3F800000, 0x3300, 0x3F800000)
    add(0, 0, 0x3F800000, 0x3280, 0x3F800000)
    add(0, 0, 0x3F800000, 0x3200, 0x3F800000)
    add(0, 0, 0x3F800000, 0xB280, 0x3F800000)
    add(0, 0, 0x3F800000, 0x1F80, 0x3F800000)
    add(0, 0, 0x3F800000, 0x0080, 0x3F800000)
    add(0, 0, 0x3F800000, 0x7F00, 0x7F000000)
    add(0, 0, 0x00800000, 0x7F7F, 0x7F7F0000)
    add(0, 0, 0x7F7FFFFF, 0x8080, 0x7F7FFFFF)
    add(0, 0, 0x33800000, 0x3F80, 0x3F800000)
    add(0, 0, 0x33800001, 0x3F80, 0x3F800001)
    add(0, 0, 0xB3800001, 0x3F80, 0x3F7FFFFF)

    # Carries out of the top bit
    add(0, 0, 0x3FC00000, 0x3FC0, 0x40400000)
    add(0, 0, 0x3FFFFFFF, 0x3FFF, 0x407F8000)
    add(0, 0, 0x3FFFFFFF, 0x3F80, 0x40400000)
    add(0, 0, 0x3FFFFFFF, 0x3380, 0x40000000)
    add(0, 0, 0xBFFFFFFF, 0xBF80, 0xC0400000)
    add(0, 0, 0x3F7FFFFF, 0x3380, 0x3F800000)

    # Long cancellation
    add(0, 0, 0x3F800001, 0xBF80, 0x34000000)
    add(0, 0, 0x3F810001, 0xBF81, 0x34000000)
    add(0, 0, 0x40000001, 0xBFFF, 0x3C000100)

    # Loop forwarding at spacing 3 (A3 register)
    add(0, 0, 0x3F800000, 0x3F80, 0x40000000)
    add(0, 0, 0x00000000, 0x4120, 0x41200000)
    add(0, 0, 0xC0000000, 0x3F80, 0xBF800000)
    add(0, 1, 0x11111111, 0x3F80, 0x40400000)
    add(0, 1, 0x22222222, 0x4120, 0x41A00000)
    add(0, 1, 0x33333333, 0x3F80, 0x00000000)
    add(0, 1, 0x44444444, 0x3F80, 0x40800000)
    add(0, 1, 0x55555555, 0xC1A0, 0x00000000)
    add(0, 1, 0x66666666, 0x8000, 0x00000000)

    # Loop forwarding at spacing 4 (write-stage copy)
    add(0, 0, 0x3F800000, 0x3F80, 0x40000000)
    add(0, 0, 0x40400000, 0x3F80, 0x40800000)
    add(0, 0, 0x40A00000, 0x3F80, 0x40C00000)
    add(0, 0, 0x40E00000, 0x3F80, 0x41000000)
    add(0, 2, 0x77777777, 0x3F80, 0x40400000)
    add(0, 2, 0x88888888, 0x3F80, 0x40A00000)
    add(0, 2, 0x99999999, 0x3F80, 0x40E00000)
    add(0, 2, 0xAAAAAAAA, 0x3F80, 0x41100000)
    add(0, 2, 0xBBBBBBBB, 0x3F80, 0x40800000)

    # Mixed forwarding, with the W copy held over idle cycles
    add(0, 0, 0x3F800000, 0x4000, 0x40400000)
    add(2, 1, 0xCCCCCCCC, 0x4000, 0x40A00000)
    add(0, 0, 0x7F7FFFFF, 0x7F7F, 0x7F800000)
    add(3, 2, 0xDDDDDDDD, 0xFF80, QUIET_NAN)
    add(0, 3, 0xEEEEEEEE, 0x3F80, 0x3F800000)
    add(3, 2, 0xFFFFFFFF, 0x3F80, 0x40000000)
    add(0, 1, 0x01234567, 0x3F80, 0x40000000)
    add(6, 1, 0x89ABCDEF, 0x3F80, 0x40400000)
    add(0, 2, 0xFEDCBA98, 0x3F80, 0x40400000)


def random_sum(rng):
    pick = rng.random()
    if pick < 0.6:
        return rng.getrandbits(1) << 31 | rng.randint(1, 254) << 23 | rng.getrandbits(23)
    if pick < 0.7:
        return rng.getrandbits(1) << 31 | rng.randint(1, 3) << 23 | rng.getrandbits(23)
    if pick < 0.8:
        return rng.getrandbits(1) << 31 | rng.randint(250, 254) << 23 | rng.getrandbits(23)
    if pick < 0.9:
        return rng.getrandbits(32)
    return rng.choice(SUM_SPECIALS)


def random_grad(rng, old_sum):
    """A gradient that meets old_sum in an interesting way most of the time."""
    base = exponent(old_sum)
    if base in (0, 0xFF):
        base = rng.randint(1, 254)
    sign = rng.getrandbits(1) << 15
    pick = rng.random()
    if pick < 0.45:
        grad_exponent = min(max(base + rng.randint(-30, 30), 1), 254)
        return sign | grad_exponent << 7 | rng.getrandbits(7)
    if pick < 0.6:
        flipped = ((old_sum >> 16) ^ 0x8000) & 0xFFFF
        if exponent(flipped << 16) in (0, 0xFF):
            return flipped
        return (flipped + rng.randint(-2, 2)) & 0xFFFF
    if pick < 0.68:
        return sign | rng.randint(1, 4) << 7 | rng.getrandbits(7)
    if pick < 0.74:
        return sign | rng.randint(248, 254) << 7 | rng.getrandbits(7)
    if pick < 0.82:
        return rng.getrandbits(16)
    if pick < 0.9:
        return rng.choice(GRAD_SPECIALS)
    offset = rng.choice([-1, 1]) * rng.randint(20, 40)
    grad_exponent = min(max(base + offset, 1), 254)
    return sign | grad_exponent << 7 | rng.getrandbits(7)


def random_stream(stream, rng, count):
    for _ in range(count):
        pick = rng.random()
        gap = 0 if pick < 0.8 else rng.randint(1, 3) if pick < 0.95 else rng.randint(4, 8)
        cycle = stream.cycle + 1 + gap
        choices = [0, 3]
        weights = [55, 10]
        if stream.forwarded(cycle, 3) is not None:
            choices.append(1)
            weights.append(20)
        if stream.forwarded(cycle, 4) is not None:
            choices.append(2)
            weights.append(15)
        select = rng.choices(choices, weights)[0]
        sram_sum = random_sum(rng) if select == 0 else rng.getrandbits(32)
        old_sum = stream.operand(cycle, select, sram_sum)
        stream.issue(gap, select, sram_sum, random_grad(rng, old_sum))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--count", type=int, default=RANDOM_COUNT, help="random operations")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    stream = Stream()
    directed(stream)
    directed_count = len(stream.lines)
    random_stream(stream, random.Random(arguments.seed), arguments.count)

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by tests/lane/lane_vectors.py (seed {arguments.seed}, "
                     f"{directed_count} directed and {arguments.count} random operations). Do not edit.\n")
        output.write("# gap select sram_sum grad old_sum expected_sum, hex except gap and select\n")
        output.write("\n".join(stream.lines) + "\n")

    for name, count in sorted(stream.classes.items()):
        print(f"{name:16} {count}", file=sys.stderr)


if __name__ == "__main__":
    main()
