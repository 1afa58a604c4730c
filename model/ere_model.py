#!/usr/bin/env python3
"""Reference model of the reduce engine: bit-exact sums, transaction-level order."""

import argparse
import random
import sys
from pathlib import Path

BUCKETS = 256
LANES = 8
QNAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

HASH_MASK = (
    0xF60D0366, 0xC50F00F6, 0xE1A99611, 0x5AD23E48,
    0x1B565069, 0x5044D9DC, 0xB61DF80D, 0xF019E077,
    0x3A896338, 0xA4271DE8, 0x0EA9BA7C, 0x09EA91FA,
    0xDB65580A, 0x074DC9B3, 0x336CB23F, 0xD6D65209,
    0x50336AF3, 0xF10117F0, 0x4FAA210E, 0x55F81D0C,
    0x0ADD3E1E, 0x5FA939C0, 0xF414C01F, 0x1E2D229D,
)


# Arithmetic

def widen(bf16):
    return (bf16 & 0xFFFF) << 16


def _decode(bits):
    # Magnitudes are counted in units of 2**-149, so every finite value is an
    # integer and a sum of two is exact before rounding.
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign, "nan" if fraction else "inf", 0
    if exponent == 0:
        return sign, "zero", 0
    return sign, "finite", (fraction | 0x800000) << (exponent - 1)


def _round(magnitude):
    if magnitude < 1 << 23:
        return 0
    shift = max(magnitude.bit_length() - 24, 0)
    kept = magnitude >> shift
    if shift:
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    exponent = shift + 1
    if exponent >= 0xFF:
        return POSITIVE_INFINITY
    return exponent << 23 | (kept & 0x7FFFFF)


def fp32_add(a, b):
    """Sum of two binary32 words as one lane adds them."""
    sign_a, kind_a, magnitude_a = _decode(a)
    sign_b, kind_b, magnitude_b = _decode(b)
    if "nan" in (kind_a, kind_b):
        return QNAN
    if kind_a == "inf" and kind_b == "inf":
        return a if sign_a == sign_b else QNAN
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b

    total = (-magnitude_a if sign_a else magnitude_a) + (-magnitude_b if sign_b else magnitude_b)
    if total == 0:
        return 0x80000000 if sign_a and sign_b else 0
    sign = 1 if total < 0 else 0
    return sign << 31 | _round(abs(total))


def lane_add(sum_bits, bf16):
    return fp32_add(sum_bits, widen(bf16))


# Hash and bank selection

def key_hash(key):
    result = 0
    for i, mask in enumerate(HASH_MASK):
        result |= (bin(key & mask).count("1") & 1) << i
    return result


def bucket_of(key):
    return key_hash(key) >> 16


def bank_of(key, active):
    """Bank of a key with the banks in mask ``active`` enabled."""
    banks = [b for b in range(8) if active >> b & 1]
    selector = key_hash(key) & 0xFFFF
    return banks[(selector * len(banks)) >> 16]


# Gradient packing

def pack_grads(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def unpack_grads(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def pack_sums(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * lane)
    return word


# Engine

class Engine:
    """Buckets and egress rows of the whole engine.

    Updates must be given in acceptance order. Rows are kept per bank in the
    order they leave that bank; the order between banks is free.
    """

    def __init__(self, banks=8):
        self.banks = banks
        self.active = (1 << banks) - 1
        self.enable = self.active
        self.owner_shift = 0
        self.owner_map = [i & 7 for i in range(64)]
        self.buckets = {}
        self.rows = []

    def place(self, key):
        return bank_of(key, self.active), bucket_of(key)

    def package(self, key):
        return self.owner_map[(key >> self.owner_shift) & 63]

    def _leave(self, bank, key, sums):
        self.rows.append((bank, key, list(sums), self.package(key)))

    def update(self, key, grads):
        place = self.place(key)
        row = self.buckets.get(place)
        if row is not None and row[0] != key:
            self._leave(place[0], *row)
            row = None
        sums = row[1] if row is not None else [0] * LANES
        sums = [lane_add(s, g) for s, g in zip(sums, grads)]
        self.buckets[place] = (key, sums)

    def accept(self, updates):
        """Updates as (cycle, stream, key, grads), taken in acceptance order."""
        for _, _, key, grads in sorted(updates, key=lambda u: (u[0], u[1])):
            self.update(key, grads)

    def flush(self):
        for place in sorted(self.buckets):
            self._leave(place[0], *self.buckets[place])
        self.buckets.clear()
        if self.enable:
            self.active = self.enable

    def lose(self, bank, bucket):
        """A row lost to an uncorrectable error."""
        self.buckets.pop((bank, bucket), None)

    def reset(self):
        self.__init__(self.banks)


# Test vectors

def _bf16_corners():
    values = [0x0000, 0x8000, 0x3F80, 0xBF80, 0x4B80, 0xCB80, 0x7F80, 0xFF80,
              0x7FC0, 0xFFC1, 0x7F81, 0x0001, 0x8001, 0x007F, 0x0080, 0x8080,
              0x7F7F, 0xFF7F, 0x3F81, 0x3400, 0x3380, 0x3300, 0x4000, 0x0100]
    return values


def _fp32_corners():
    return [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x4B800000, 0xCB800000,
            0x4B7FFFFF, 0xCB7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
            0xFFFFFFFF, 0x00000001, 0x80000001, 0x007FFFFF, 0x00800000, 0x80800000,
            0x00800001, 0x80800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800001,
            0x3F7FFFFF, 0x33800000, 0x4B800001, 0x01000000, 0x81000000]


def fp32_vectors(rng, count):
    pairs = [(s, g) for s in _fp32_corners() for g in _bf16_corners()]
    while len(pairs) < count:
        exponent = rng.randrange(0, 256)
        sum_bits = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        near = min(max(exponent + rng.randrange(-26, 27), 0), 255)
        grad = rng.getrandbits(1) << 15 | near << 7 | rng.getrandbits(7)
        pairs.append((sum_bits, grad))
    return [(s, g, lane_add(s, g)) for s, g in pairs]


def hash_vectors(rng, count):
    keys = [0, 0xFFFFFFFF] + [1 << i for i in range(32)]
    keys += [rng.getrandbits(32) for _ in range(count - len(keys))]
    return [(k, key_hash(k), bank_of(k, 0xFF), bank_of(k, 0x7F), bank_of(k, 0x3F)) for k in keys]


def _colliding_keys(rng, count, active=0xFF):
    """Distinct keys that all fall in one bucket of one bank."""
    first = rng.getrandbits(32)
    target = (bank_of(first, active), bucket_of(first))
    keys = [first]
    while len(keys) < count:
        key = rng.getrandbits(32)
        if key not in keys and (bank_of(key, active), bucket_of(key)) == target:
            keys.append(key)
    return keys


def sequence_vectors(rng):
    """An update sequence that hits every arithmetic case and evicts, then a flush."""
    corners = _bf16_corners()
    order = [0x3F80, 0x4B80, 0xCB80, 0x3F80, 0xCB80, 0x4B80]
    updates = []

    # first updates into empty buckets, one corner gradient a lane
    for start in range(0, len(corners), LANES):
        lanes = [corners[(start + i) % len(corners)] for i in range(LANES)]
        updates.append((rng.getrandbits(32), lanes))

    # repeat hits where the order of additions shows
    hot = rng.getrandbits(32)
    for step in range(24):
        lanes = [order[(step + lane) % len(order)] for lane in range(LANES)]
        updates.append((hot, lanes))

    # colliding keys in one bucket, each evicting the other
    keys = _colliding_keys(rng, 3)
    for step in range(12):
        lanes = [rng.choice(corners) for _ in range(LANES)]
        updates.append((keys[step % 3 if step < 6 else rng.randrange(3)], lanes))

    # results below 2**-126 in magnitude, which become zero of their sign
    tiny = rng.getrandbits(32)
    updates.append((tiny, [0x0081, 0x8081, 0x0080, 0x8080, 0x00FF, 0x80FF, 0x0100, 0x8100]))
    updates.append((tiny, [0x8080, 0x0080, 0x8081, 0x0081, 0x80FE, 0x00FE, 0x80FF, 0x00FF]))

    # sums that overflow to infinity and then meet the opposite infinity
    big = rng.getrandbits(32)
    for step in range(6):
        value = 0x7F7F if step < 4 else 0xFF7F
        updates.append((big, [value] * 4 + [0xFF80 if step == 5 else 0x7F00] * 4))

    # random traffic over a few keys
    pool = [rng.getrandbits(32) for _ in range(16)]
    for _ in range(64):
        lanes = [rng.choice(corners) if rng.random() < 0.3 else rng.getrandbits(16) for _ in range(LANES)]
        updates.append((rng.choice(pool), lanes))

    engine = Engine()
    for key, lanes in updates:
        engine.update(key, lanes)
    engine.flush()
    return updates, engine.rows


def _write(path, title, columns, records):
    with open(path, "w") as out:
        out.write(f"// Generated by model/ere_model.py ({title}); do not edit\n")
        out.write(f"// {columns}\n")
        for record in records:
            out.write(record + "\n")


def write_vectors(directory, seed):
    rng = random.Random(seed)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    vectors = fp32_vectors(rng, 2048)
    _write(directory / "fp32_add.hex", f"fp32 vectors, seed {seed}",
           "first word: count; then sum, gradient, result",
           [f"{len(vectors):020x}"] + [f"{s:08x}{g:04x}{r:08x}" for s, g, r in vectors])

    hashes = hash_vectors(rng, 256)
    _write(directory / "hash.hex", f"hash vectors, seed {seed}",
           "first word: count; then key, hash, bank with 8, 7 and 6 banks active",
           [f"{len(hashes):020x}"]
           + [f"{k:08x}{h:06x}{b8:02x}{b7:02x}{b6:02x}" for k, h, b8, b7, b6 in hashes])

    updates, rows = sequence_vectors(rng)
    _write(directory / "sequence.hex", f"update sequence, seed {seed}",
           "first word: count; then key and gradients, lane 7 first, in acceptance order",
           [f"{len(updates):040x}"] + [f"{k:08x}{pack_grads(g):032x}" for k, g in updates])
    _write(directory / "sequence_rows.hex", f"rows of the update sequence and a flush, seed {seed}",
           "first word: count; then key and sums, lane 7 first, in the order of each bank",
           [f"{len(rows):072x}"] + [f"{k:08x}{pack_sums(s):064x}" for _, k, s, _ in rows])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the bench's vectors")
    vectors.add_argument("--out", default="tests/cases")
    vectors.add_argument("--seed", type=int, default=1)
    add = commands.add_parser("add", help="add a BF16 gradient to an FP32 sum (hex)")
    add.add_argument("sum")
    add.add_argument("grad")
    place = commands.add_parser("place", help="hash, bank and bucket of a key (hex)")
    place.add_argument("key")
    place.add_argument("--active", default="ff")
    args = parser.parse_args(argv)

    if args.command == "vectors":
        write_vectors(args.out, args.seed)
    elif args.command == "add":
        print(f"{lane_add(int(args.sum, 16), int(args.grad, 16)):08x}")
    else:
        key = int(args.key, 16)
        active = int(args.active, 16)
        print(f"hash {key_hash(key):06x} bank {bank_of(key, active)} bucket {bucket_of(key)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
