#!/usr/bin/env python3
"""Generate special-function test vectors from the bit-exact model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sfu  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent

RANDOM_PER_FUNCTION = 400
BLOCK = 4


def bits(values):
    """FP32 words of float values."""
    return np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.int64)


def with_signs(words):
    words = np.asarray(words, dtype=np.int64)
    return np.concatenate([words, words | 0x80000000])


def common_specials():
    """Zeros, denormals, limits, infinities and NaNs of both signs."""
    words = [0x00000000, 0x00000001, 0x007FFFFF, 0x00400000, 0x00800000, 0x00800001,
             0x7F7FFFFF, 0x7F000000, 0x7F800000, 0x7FC00000, 0x7F800001, 0x7FFFFFFF,
             0x3F800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000]
    return with_signs(words)


def powers_of_two():
    return bits(np.exp2(np.arange(-126, 128, dtype=np.float64)))


def entry_edges(rng, count, index_bits, exponents):
    """Arguments at both ends of every interval, with a random exponent each."""
    words = []
    for index in range(count):
        top = index << (23 - index_bits)
        last = top | ((1 << (23 - index_bits)) - 1)
        for mantissa in (top, last):
            exponent = int(rng.choice(exponents))
            words.append((exponent << 23) | mantissa)
    return np.array(words, dtype=np.int64)


def rcp_cases(rng):
    edges = entry_edges(rng, 64, 6, np.arange(1, 255))
    domain = bits([2.0 ** 126, 2.0 ** 126 * 1.0000001, 2.0 ** 127, 1.9999999 * 2.0 ** 126,
                   2.0 ** -126, 1.5 * 2.0 ** -126, 3.0, 0.1, 10.0, 1.0 / 3.0])
    return np.concatenate([edges, with_signs(domain), powers_of_two()])


def rsq_cases(rng):
    odd = entry_edges(rng, 32, 5, np.arange(2, 255, 2))
    even = entry_edges(rng, 32, 5, np.arange(1, 255, 2))
    domain = bits([2.0 ** -126, 2.0 ** -125, 1.9999999 * 2.0 ** -126, 3.4e38, 4.0, 2.0,
                   0.25, 3.0, 1e-20, 1e20])
    return np.concatenate([odd, even, with_signs(domain), powers_of_two()])


def log2_cases(rng):
    edges = entry_edges(rng, 64, 6, np.arange(1, 255))
    near_one = np.arange(0x3F800000 - 16, 0x3F800000 + 16, dtype=np.int64)
    domain = bits([0.5, 0.75, 1.5, 2.0, 3.0, 2.0 ** 127, 3.4e38, 2.0 ** -126, 10.0, 0.1])
    return np.concatenate([edges, near_one, with_signs(domain), powers_of_two()])


def exp2_cases(rng):
    words = []
    for index in range(32):
        for end in (0.0, 1.0 - 2.0 ** -18):
            whole = int(rng.integers(-126, 127))
            words.append(whole + (index + end) / 32.0)
    domain = [127.0, 127.99999, 128.0, 129.0, -126.0, -126.5, -127.0, -127.99999, -128.0,
              -128.5, -149.0, -150.0, 1000.0, -1000.0, 2.0 ** -24, 2.0 ** -25, 2.0 ** -30,
              2.0 ** -23, 0.5, 0.999999, 1.0, 1.5, 63.5, -63.5, 2.0 ** -126]
    tiny = bits(domain)
    return np.concatenate([bits(words), with_signs(tiny)])


def trig_cases(rng):
    words = []
    for quadrant in range(4):
        for index in range(32):
            for end in (0.0, 1.0 - 2.0 ** -16):
                whole = int(rng.integers(-1000, 1000))
                words.append(whole + quadrant / 4.0 + (index + end) / 128.0)
    eighths = np.arange(-16, 17) / 8.0
    domain = [2.0 ** 22, 2.0 ** 22 + 0.5, 2.0 ** 23, 2.0 ** 24, 3.0e38, 2.0 ** -24, 2.0 ** -25,
              2.0 ** -26, 2.0 ** -27, 2.0 ** -40, 0.25 - 2.0 ** -26, 0.25 + 2.0 ** -25,
              0.5 - 2.0 ** -25, 1.0 - 2.0 ** -24, 1.0 / 3.0, 1.0 / 6.0, 1.0 / 12.0]
    return np.concatenate([bits(words), bits(eighths), with_signs(bits(domain))])


def random_cases(rng, low, high):
    """Random words over every FP32 value and random values in a useful range."""
    count = RANDOM_PER_FUNCTION // 2
    anything = rng.integers(0, 1 << 32, count, dtype=np.int64)
    useful = bits(rng.uniform(low, high, count))
    return np.concatenate([anything, useful])


def build(table, seed):
    rng = np.random.default_rng(seed)
    groups = {
        sfu.RCP: (rcp_cases(rng), -8.0, 8.0),
        sfu.RSQ: (rsq_cases(rng), 0.0, 16.0),
        sfu.LOG2: (log2_cases(rng), 0.0, 4.0),
        sfu.EXP2: (exp2_cases(rng), -130.0, 130.0),
        sfu.SIN: (trig_cases(rng), -4.0, 4.0),
        sfu.COS: (trig_cases(rng), -4.0, 4.0),
    }
    blocks = []
    for func, (cases, low, high) in groups.items():
        args = np.concatenate([common_specials(), cases, random_cases(rng, low, high)])
        args = args & 0xFFFFFFFF
        padding = (-len(args)) % BLOCK
        args = np.concatenate([args, args[:padding]])
        for start in range(0, len(args), BLOCK):
            blocks.append((func, args[start:start + BLOCK]))
    for func in (6, 7):
        blocks.append((func, with_signs(bits([1.0, 0.0]))))
    order = rng.permutation(len(blocks))

    lines = []
    for position in order:
        func, args = blocks[position]
        results = sfu.evaluate(table, np.full(len(args), func), args)
        for arg, result in zip(args, results):
            lines.append(f"{func:x} {int(arg):08x} {int(result):08x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(HERE / "sfu_table.hex"))
    parser.add_argument("-o", "--output", default=str(ROOT / "tests" / "cases" / "sfu_vectors.hex"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    table = sfu.load_table(args.table)
    lines = build(table, args.seed)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as output:
        output.write("// Generated by model/gen_sfu_vectors.py from model/sfu_table.hex, do not edit\n")
        output.write("// function argument expected, in runs of four with one function\n")
        for line in lines:
            output.write(line + "\n")
    print(f"{len(lines)} vectors written to {args.output}")


if __name__ == "__main__":
    main()
