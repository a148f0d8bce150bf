"""Bit-exact model of the special-function unit (numpy, vectorized over lanes)."""

import numpy as np

RCP, RSQ, LOG2, EXP2, SIN, COS = range(6)
NAMES = ("rcp", "rsq", "log2", "exp2", "sin", "cos")
QNAN = 0x7FC00000

# Coefficient word: C0 unsigned in [63:37], C1 signed in [36:16], C2 signed in [15:0]
C0_BITS = 27
C1_BITS = 21
C2_BITS = 16
C0_FRAC = 26
C1_FRAC = 24
C2_FRAC = 24

# Interval offset and polynomial value
DX_BITS = 20
Y_FRAC = 28
SUM_FRAC = C1_FRAC + DX_BITS

# First table entry of each function (SIN and COS share one quarter wave)
BASE = {RCP: 0, RSQ: 64, LOG2: 128, EXP2: 192, SIN: 224}

# Special results
SPECIAL_NONE = 0
SPECIAL_NAN = 1
SPECIAL_PLUS_ZERO = 2
SPECIAL_MINUS_ZERO = 3
SPECIAL_PLUS_INF = 4
SPECIAL_MINUS_INF = 5
SPECIAL_PLUS_ONE = 6
SPECIAL_MINUS_ONE = 7
SPECIAL_VALUE = np.array([0, QNAN, 0x00000000, 0x80000000, 0x7F800000,
                          0xFF800000, 0x3F800000, 0xBF800000], dtype=np.int64)


def split_entry(word):
    """Coefficient fields of table words, as signed integers."""
    word = np.asarray(word, dtype=np.uint64)
    c0 = (word >> np.uint64(37)).astype(np.int64)
    c1 = ((word >> np.uint64(16)) & np.uint64((1 << C1_BITS) - 1)).astype(np.int64)
    c2 = (word & np.uint64((1 << C2_BITS) - 1)).astype(np.int64)
    c1 = np.where(c1 >= 1 << (C1_BITS - 1), c1 - (1 << C1_BITS), c1)
    c2 = np.where(c2 >= 1 << (C2_BITS - 1), c2 - (1 << C2_BITS), c2)
    return c0, c1, c2


def pack_entry(c0, c1, c2):
    """Table word from coefficient integers."""
    c1 = int(c1) & ((1 << C1_BITS) - 1)
    c2 = int(c2) & ((1 << C2_BITS) - 1)
    return (int(c0) << (C1_BITS + C2_BITS)) | (c1 << C2_BITS) | c2


def reduce(func, arg):
    """Range reduction: table address, interval offset, exponent and sign terms.

    Returns a dict of arrays: addr, dx, scale (exponent added to the result, or the
    integer part for LOG2), sign, special code.
    """
    func = np.asarray(func, dtype=np.int64)
    arg = np.asarray(arg, dtype=np.int64) & 0xFFFFFFFF
    func, arg = np.broadcast_arrays(func, arg)
    sign = (arg >> 31) & 1
    bexp = (arg >> 23) & 0xFF
    man = arg & 0x7FFFFF
    zero = bexp == 0
    inf = (bexp == 255) & (man == 0)
    nan = (bexp == 255) & (man != 0)
    sig = man | (1 << 23)
    unbiased = bexp - 127

    # Fixed point with 25 fraction bits, magnitude truncated, then negated
    shift = 150 - bexp
    in_range = (shift >= 1) & (shift <= 49)
    safe_shift = np.where(in_range, shift, 1)
    magnitude = np.where(in_range, (sig << 25) >> safe_shift, 0) & ((1 << 33) - 1)
    fixed = np.where(sign == 1, -magnitude, magnitude) & ((1 << 33) - 1)
    integer = fixed >> 25
    integer = np.where(integer >= 128, integer - 256, integer)
    fraction = fixed & ((1 << 25) - 1)

    # Quarter wave for SIN and COS
    quadrant = ((fraction >> 23) + (func == COS)) & 3
    rest = fraction & ((1 << 23) - 1)
    mirror = (quadrant & 1) == 1
    phase = np.where(mirror, ((1 << 23) - rest) & ((1 << 23) - 1), rest)
    unit = mirror & (rest == 0)

    addr = np.zeros_like(arg)
    dx = np.zeros_like(arg)
    scale = np.zeros_like(arg)
    out_sign = np.zeros_like(arg)

    is_rcp = func == RCP
    addr = np.where(is_rcp, BASE[RCP] + (man >> 17), addr)
    dx = np.where(is_rcp, (man & 0x1FFFF) << 3, dx)
    scale = np.where(is_rcp, -unbiased, scale)
    out_sign = np.where(is_rcp, sign, out_sign)

    is_rsq = func == RSQ
    odd = unbiased & 1
    addr = np.where(is_rsq, BASE[RSQ] + (odd << 5) + (man >> 18), addr)
    dx = np.where(is_rsq, (man & 0x3FFFF) << 2, dx)
    scale = np.where(is_rsq, -(unbiased >> 1), scale)

    is_log = func == LOG2
    addr = np.where(is_log, BASE[LOG2] + (man >> 17), addr)
    dx = np.where(is_log, (man & 0x1FFFF) << 3, dx)
    scale = np.where(is_log, unbiased, scale)

    is_exp = func == EXP2
    addr = np.where(is_exp, BASE[EXP2] + (fraction >> 20), addr)
    dx = np.where(is_exp, fraction & 0xFFFFF, dx)
    scale = np.where(is_exp, integer, scale)

    is_trig = (func == SIN) | (func == COS)
    addr = np.where(is_trig, BASE[SIN] + (phase >> 18), addr)
    dx = np.where(is_trig, (phase & 0x3FFFF) << 2, dx)
    out_sign = np.where(is_trig, quadrant >> 1, out_sign)

    # Special cases, last rule wins
    special = np.full_like(arg, SPECIAL_NONE)
    neg_zero = np.where(sign == 1, SPECIAL_MINUS_ZERO, SPECIAL_PLUS_ZERO)
    neg_inf = np.where(sign == 1, SPECIAL_MINUS_INF, SPECIAL_PLUS_INF)
    special = np.where(is_rcp & zero, neg_inf, special)
    special = np.where(is_rcp & inf, neg_zero, special)
    special = np.where(is_rsq & zero, neg_inf, special)
    special = np.where(is_rsq & inf, SPECIAL_PLUS_ZERO, special)
    special = np.where(is_rsq & (sign == 1) & ~zero, SPECIAL_NAN, special)
    special = np.where(is_log & zero, SPECIAL_MINUS_INF, special)
    special = np.where(is_log & inf, SPECIAL_PLUS_INF, special)
    special = np.where(is_log & (sign == 1) & ~zero, SPECIAL_NAN, special)
    big = (unbiased >= 7) & ~zero
    special = np.where(is_exp & big, np.where(sign == 1, SPECIAL_PLUS_ZERO, SPECIAL_PLUS_INF), special)
    special = np.where(is_exp & zero, SPECIAL_PLUS_ONE, special)
    trig_unit = np.where(quadrant >> 1 == 1, SPECIAL_MINUS_ONE, SPECIAL_PLUS_ONE)
    special = np.where(is_trig & unit, trig_unit, special)
    special = np.where((func == SIN) & zero, neg_zero, special)
    special = np.where(is_trig & inf, SPECIAL_NAN, special)
    special = np.where(nan | (func > COS), SPECIAL_NAN, special)

    return {"func": func, "addr": addr, "dx": dx, "scale": scale,
            "sign": out_sign, "special": special}


def square(dx):
    """Truncated square of the interval offset, 20 bits."""
    return (dx * dx) >> DX_BITS


def polynomial(c0, c1, c2, dx):
    """C0 + C1*dx + C2*dx*dx in fixed point, 28 fraction bits, truncated."""
    total = (c0 << (SUM_FRAC - C0_FRAC)) + c1 * dx + c2 * square(dx)
    return total >> (SUM_FRAC - Y_FRAC)


def normalize(func, y, scale, sign, special):
    """Normalization, rounding, flushing and special results."""
    y = np.asarray(y, dtype=np.int64)
    is_log = func == LOG2
    total = np.where(is_log, (scale << Y_FRAC) + y, y)
    sign = np.where(is_log, (total < 0).astype(np.int64), sign)
    value = np.abs(total)

    # Wide enough for LOG2's integer part at exponent 127 with y up to 2.07
    width = 36
    lead = np.zeros_like(value)
    for bit in range(width):
        lead = np.where(value >> bit != 0, bit, lead)
    nonzero = value != 0
    leading_zeros = np.where(nonzero, width - 1 - lead, width)
    normal = (value << np.minimum(leading_zeros, width - 1)) & ((1 << width) - 1)
    mantissa = normal >> (width - 24)
    round_bit = (normal >> (width - 25)) & 1
    exponent = 127 + width - 1 - Y_FRAC - leading_zeros + np.where(is_log, 0, scale)

    rounded = mantissa + round_bit
    carry = rounded >> 24
    exponent = exponent + carry
    fraction = rounded & 0x7FFFFF
    result = (sign << 31) | (exponent << 23) | fraction
    result = np.where(exponent >= 255, (sign << 31) | 0x7F800000, result)
    result = np.where(exponent <= 0, sign << 31, result)
    result = np.where(nonzero, result, 0)
    result = np.where(special != SPECIAL_NONE, SPECIAL_VALUE[special], result)
    return result & 0xFFFFFFFF


def evaluate(table, func, arg, table_valid=True):
    """Results of the unit for arrays of function codes and FP32 argument words."""
    reduced = reduce(func, arg)
    words = np.asarray(table, dtype=np.uint64)[reduced["addr"]]
    c0, c1, c2 = split_entry(words)
    y = polynomial(c0, c1, c2, reduced["dx"])
    result = normalize(reduced["func"], y, reduced["scale"], reduced["sign"], reduced["special"])
    if not table_valid:
        result = np.full_like(result, QNAN)
    return result


def load_table(path):
    """Table image as a numpy array of 256 words; lines starting with // are comments."""
    words = []
    with open(path) as image:
        for line in image:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    if len(words) != 256:
        raise ValueError(f"{path}: {len(words)} table words, expected 256")
    return np.array(words, dtype=np.uint64)
