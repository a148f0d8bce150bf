#!/usr/bin/env python3
"""Write the testbench's custom table words and their expected results from the bit-exact model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sfu  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent

BEGIN = "// BEGIN custom table words and results"
END = "// END custom table words and results"

C0_MAX = (1 << sfu.C0_BITS) - 1
C1_MAX = (1 << (sfu.C1_BITS - 1)) - 1
C1_MIN = -(1 << (sfu.C1_BITS - 1))
C2_MAX = (1 << (sfu.C2_BITS - 1)) - 1
C2_MIN = -(1 << (sfu.C2_BITS - 1))
ONE_AND_HALF = 3 << (sfu.C0_FRAC - 1)
Y_TWO = 2 << sfu.Y_FRAC

# Entry, word, and the side of [0, 2) that y leaves it by, or "top" for LOG2 at
# exponent 127 with y of 1 or more. The two EXP2 words and entry 128 (C0 = 1.5)
# are the cases that found the faults.
CUSTOM = [
    (5, sfu.pack_entry(C0_MAX, C1_MAX, C2_MAX), "above"),
    (40, sfu.pack_entry(0, C1_MIN, C2_MIN), "below"),
    (70, sfu.pack_entry(63 << (sfu.C0_FRAC - 5), C1_MAX, 0), "above"),
    (110, sfu.pack_entry(1 << (sfu.C0_FRAC - 7), C1_MIN, C2_MIN), "below"),
    (128, sfu.pack_entry(ONE_AND_HALF, 0, 0), "top"),
    (150, sfu.pack_entry(C0_MAX, C1_MAX // 2, C2_MAX), "above"),
    (185, sfu.pack_entry(1 << (sfu.C0_FRAC - 6), C1_MIN, 0), "below"),
    (201, 0x000E92D30B91FD27, "below"),
    (223, 0xFE6869EB6E327F6D, "above"),
    (230, sfu.pack_entry(127 << (sfu.C0_FRAC - 6), C1_MAX, C2_MAX), "above"),
    (245, sfu.pack_entry(0, C1_MIN // 2, C2_MIN), "below"),
]

# Results that the model must give in those cases
KNOWN = [
    (sfu.EXP2, 0x414FF414, 0x4601E5D1),
    (sfu.EXP2, 0x3E9ACBEF, 0x3D0A20AA),
    (sfu.LOG2, 0x7F000000, 0x43008000),
]

PER_CASE = 4
LOG2_TOP_EXPONENT = 254


def bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.int64)


def mantissas(rng, index, index_bits, count):
    """Mantissas inside one interval, both ends included."""
    low_bits = 23 - index_bits
    low = rng.integers(0, 1 << low_bits, count, dtype=np.int64)
    low[0] = 0
    low[1] = (1 << low_bits) - 1
    return (np.int64(index) << low_bits) | low


def candidates(rng, func, entry):
    """Arguments of func that may index entry."""
    count = 4000
    if func == sfu.RCP:
        exponents = rng.integers(1, 255, count, dtype=np.int64)
        signs = rng.integers(0, 2, count, dtype=np.int64) << 31
        return signs | (exponents << 23) | mantissas(rng, entry, 6, count)
    if func == sfu.RSQ:
        odd = (entry - sfu.BASE[sfu.RSQ]) >> 5
        exponents = 2 * rng.integers(0, 127, count, dtype=np.int64) + 1 + odd
        return (exponents << 23) | mantissas(rng, (entry - sfu.BASE[sfu.RSQ]) & 31, 5, count)
    if func == sfu.LOG2:
        exponents = rng.integers(1, 255, count, dtype=np.int64)
        exponents[:8] = LOG2_TOP_EXPONENT
        return (exponents << 23) | mantissas(rng, entry - sfu.BASE[sfu.LOG2], 6, count)
    if func == sfu.EXP2:
        return bits(rng.uniform(-20.0, 20.0, 64 * count))
    return bits(rng.uniform(-4.0, 4.0, 64 * count))


def pick(rng, func, entry, side, table):
    """Arguments whose y leaves [0, 2) on the given side, extremes first."""
    args = candidates(rng, func, entry)
    reduced = sfu.reduce(np.full(len(args), func), args)
    c0, c1, c2 = sfu.split_entry(table[reduced["addr"]])
    y = sfu.polynomial(c0, c1, c2, reduced["dx"])
    usable = (reduced["addr"] == entry) & (reduced["special"] == sfu.SPECIAL_NONE)
    if side == "above":
        chosen = usable & (y > Y_TWO)
        order = np.argsort(-y)
    elif side == "below":
        chosen = usable & (y < 0)
        order = np.argsort(y)
    else:
        chosen = usable & (reduced["scale"] == LOG2_TOP_EXPONENT - 127) & (y >= 1 << sfu.Y_FRAC)
        order = np.arange(len(args))
    order = [i for i in order if chosen[i]]
    if len(order) < PER_CASE:
        raise SystemExit(f"entry {entry}: only {len(order)} arguments of function {func} leave [0, 2) {side}")
    picked = [order[0]] + list(rng.choice(order[1:], PER_CASE - 1, replace=False))
    words = [int(args[i]) for i in picked]

    # LOG2 at exponent 127 for every custom LOG2 entry
    if func == sfu.LOG2 and side != "top":
        top = [i for i in range(len(args)) if chosen[i] and reduced["scale"][i] == LOG2_TOP_EXPONENT - 127]
        words += [int(args[i]) for i in top[:2]]
    return words


def build(table, seed):
    rng = np.random.default_rng(seed)
    custom = table.copy()
    for entry, word, _ in CUSTOM:
        custom[entry] = np.uint64(word)

    vectors = {}
    for entry, word, side in CUSTOM:
        if entry < sfu.BASE[sfu.RSQ]:
            functions = [sfu.RCP]
        elif entry < sfu.BASE[sfu.LOG2]:
            functions = [sfu.RSQ]
        elif entry < sfu.BASE[sfu.EXP2]:
            functions = [sfu.LOG2]
        elif entry < sfu.BASE[sfu.SIN]:
            functions = [sfu.EXP2]
        else:
            functions = [sfu.SIN, sfu.COS]
        for func in functions:
            for arg in pick(rng, func, entry, side, custom):
                vectors[(func, arg)] = int(sfu.evaluate(custom, func, arg))
    for func, arg, expected in KNOWN:
        vectors[(func, arg)] = int(sfu.evaluate(custom, func, arg))
        if vectors[(func, arg)] != expected:
            raise SystemExit(f"the model gives {sfu.NAMES[func]}({arg:08x}) = {vectors[(func, arg)]:08x}, "
                             f"not {expected:08x}")
    return [(func, arg, result) for (func, arg), result in sorted(vectors.items())]


def block(vectors):
    lines = [
        BEGIN,
        "  // Generated by model/gen_sfu_custom.py with model/sfu.py from model/sfu_table.hex, do not edit",
        f"  localparam int CUSTOM_WORDS = {len(CUSTOM)};",
        f"  localparam int CUSTOM_VECTORS = {len(vectors)};",
        "  localparam logic [71:0] CUSTOM_TABLE [CUSTOM_WORDS] = '{",
    ]
    for n, (entry, word, _) in enumerate(CUSTOM):
        comma = "," if n + 1 < len(CUSTOM) else ""
        lines.append(f"    {{8'd{entry}, 64'h{word:016X}}}{comma}")
    lines.append("  };")
    lines.append("  localparam logic [66:0] CUSTOM_VECTOR [CUSTOM_VECTORS] = '{")
    for n, (func, arg, result) in enumerate(vectors):
        comma = "," if n + 1 < len(vectors) else ""
        lines.append(f"    {{3'd{func}, 32'h{arg:08X}, 32'h{result:08X}}}{comma}")
    lines.append("  };")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(HERE / "sfu_table.hex"))
    parser.add_argument("--bench", default=str(ROOT / "tb" / "opc_tb.sv"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    vectors = build(sfu.load_table(args.table), args.seed)
    bench = Path(args.bench).read_text().splitlines()
    starts = [n for n, line in enumerate(bench) if line.strip() == BEGIN]
    ends = [n for n, line in enumerate(bench) if line.strip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise SystemExit(f"{args.bench}: expected one pair of marker lines '{BEGIN}' and '{END}'")
    indent = bench[starts[0]][:len(bench[starts[0]]) - len(bench[starts[0]].lstrip())]
    lines = [indent + line if line in (BEGIN, END) else line for line in block(vectors)]
    bench[starts[0]:ends[0] + 1] = lines
    Path(args.bench).write_text("\n".join(bench) + "\n")
    print(f"{len(CUSTOM)} table words and {len(vectors)} results written to {args.bench}")


if __name__ == "__main__":
    main()
