#!/usr/bin/env python3
"""Unit vectors for elda_fma and elda_rcp"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import elda_fp as fp

SEED = 20240611
RANDOM_FMA_PER_CLASS = 800
RANDOM_RCP_PER_CLASS = 1000

OUTPUT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit")

ZERO = fp.POSITIVE_ZERO
MINUS_ZERO = fp.NEGATIVE_ZERO
ONE = fp.ONE
MINUS_ONE = 0xBF800000
TWO = 0x40000000
INFINITY = fp.POSITIVE_INFINITY
MINUS_INFINITY = fp.NEGATIVE_INFINITY
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
NANS = [0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF, 0x7FBFFFFF]
SUBNORMALS = [0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000]


def bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def power_of_two(power):
    """Bits of 2^power for -126 <= power <= 127."""
    return bits(0, power + 127, 0)


def directed_fma():
    cases = []

    # signed zeros in every position
    for a in (ZERO, MINUS_ZERO, ONE, MINUS_ONE):
        for b in (ZERO, MINUS_ZERO):
            for c in (ZERO, MINUS_ZERO):
                cases.append((a, b, c))
                cases.append((b, a, c))
    for c in (ZERO, MINUS_ZERO):
        cases.append((ONE, ONE, c))
        cases.append((MINUS_ONE, ONE, c))
        cases.append((ZERO, ONE, ONE))
        cases.append((MINUS_ZERO, ONE, MINUS_ONE))

    # exact zero sums
    cases.append((ONE, ONE, MINUS_ONE))
    cases.append((MINUS_ONE, ONE, ONE))
    cases.append((0x40490FDB, 0x3FB504F3, fp.neg(fp.multiply(0x40490FDB, 0x3FB504F3))))
    cases.append((TWO, 0x3F000000, MINUS_ONE))

    # infinities
    for infinity in (INFINITY, MINUS_INFINITY):
        cases.append((infinity, ONE, ZERO))
        cases.append((infinity, MINUS_ONE, ONE))
        cases.append((ONE, infinity, MAX_NORMAL))
        cases.append((infinity, ZERO, ONE))
        cases.append((MINUS_ZERO, infinity, ONE))
        cases.append((infinity, SUBNORMALS[0], ONE))
        cases.append((infinity, ONE, infinity))
        cases.append((infinity, ONE, fp.neg(infinity)))
        cases.append((infinity, MINUS_ONE, infinity))
        cases.append((ONE, ONE, infinity))
        cases.append((MAX_NORMAL, MAX_NORMAL, infinity))
        cases.append((MAX_NORMAL, MAX_NORMAL, fp.neg(infinity)))
        cases.append((ZERO, ZERO, infinity))
        cases.append((infinity, infinity, MINUS_INFINITY))

    # NaN in each position
    for nan in NANS:
        cases.append((nan, ONE, ONE))
        cases.append((ONE, nan, ONE))
        cases.append((ONE, ONE, nan))
        cases.append((nan, INFINITY, ZERO))
        cases.append((ZERO, INFINITY, nan))
        cases.append((INFINITY, ONE, nan))

    # subnormal inputs read as signed zero
    for subnormal in SUBNORMALS:
        cases.append((subnormal, ONE, ZERO))
        cases.append((subnormal, ONE, MINUS_ZERO))
        cases.append((ONE, subnormal, MINUS_ZERO))
        cases.append((MAX_NORMAL, subnormal, ONE))
        cases.append((ONE, ONE, subnormal))
        cases.append((MIN_NORMAL, ONE, subnormal))
        cases.append((subnormal, subnormal, subnormal))
        cases.append((power_of_two(100), subnormal, MINUS_ZERO))

    # ties to even at 1.0
    half_ulp = power_of_two(-24)
    cases.append((ONE, ONE, half_ulp))
    cases.append((0x3F800001, ONE, half_ulp))
    cases.append((ONE, ONE, fp.neg(half_ulp)))
    cases.append((half_ulp, ONE, ONE))
    cases.append((half_ulp, MINUS_ONE, MINUS_ONE))
    cases.append((0x3F800003, ONE, half_ulp))
    cases.append((0x3F800002, ONE, fp.neg(half_ulp)))

    # sticky bits far below the tie
    cases.append((0x3F800001, half_ulp, ONE))
    cases.append((0x3F7FFFFF, half_ulp, ONE))
    cases.append((power_of_two(-100), ONE, ONE))
    cases.append((power_of_two(-100), MINUS_ONE, ONE))
    cases.append((power_of_two(-60), power_of_two(-60), MINUS_ONE))

    # huge exponent differences
    cases.append((power_of_two(100), power_of_two(20), power_of_two(-126)))
    cases.append((power_of_two(-100), power_of_two(-20), power_of_two(100)))
    cases.append((power_of_two(-63), power_of_two(-63), 0xBF800000))
    cases.append((MAX_NORMAL, ONE, MIN_NORMAL))
    cases.append((MIN_NORMAL, MIN_NORMAL, MAX_NORMAL))

    # rounding up into the next binade
    cases.append((0x3F7FFFFF, ONE, power_of_two(-25)))
    cases.append((0x3FFFFFFF, ONE, power_of_two(-23)))
    cases.append((0x3F7FFFFF, 0x3F800001, ZERO))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, MINUS_ZERO))
    cases.append((0x3FB504F3, 0x3FB504F3, MINUS_ZERO))
    cases.append((0x3FB504F4, 0x3FB504F4, MINUS_ZERO))

    # overflow and the largest finite result
    max_half_ulp = power_of_two(103)
    cases.append((MAX_NORMAL, ONE, max_half_ulp))
    cases.append((MAX_NORMAL, ONE, power_of_two(102)))
    cases.append((MAX_NORMAL, MINUS_ONE, fp.neg(max_half_ulp)))
    cases.append((MAX_NORMAL, TWO, MINUS_ZERO))
    cases.append((MAX_NORMAL, MINUS_ONE, fp.neg(MAX_NORMAL)))
    cases.append((MAX_NORMAL, ONE, MAX_NORMAL))
    cases.append((power_of_two(64), power_of_two(64), MINUS_ZERO))
    cases.append((power_of_two(64), power_of_two(63), MINUS_ZERO))
    cases.append((power_of_two(64), power_of_two(64), fp.neg(MAX_NORMAL)))
    cases.append((MAX_NORMAL, TWO, fp.neg(MAX_NORMAL)))

    # results at and just under 2^-126
    for sign in (0, 1):
        minimum = bits(sign, 1, 0)
        above = bits(sign, 1, 1)
        flip = 0x80000000 if sign == 0 else 0
        for power in (-149, -150, -151, -152, -160):
            tiny = power_of_two(power // 2) | flip
            other = power_of_two(power - power // 2)
            cases.append((tiny, other, minimum))
            cases.append((tiny, other, above))
        cases.append((bits(sign, 63, 0), power_of_two(-63), MINUS_ZERO))
        cases.append((bits(sign, 63, 0x7FFFFF), power_of_two(-64), MINUS_ZERO))
        cases.append((bits(sign, 62, 0), power_of_two(-65), ZERO))
        cases.append((bits(sign, 1, 0x7FFFFF), 0x3F800001, MINUS_ZERO))
        cases.append((bits(sign, 2, 0), 0x3F000000, MINUS_ZERO))
        cases.append((bits(sign, 1, 0x7FFFFF), 0x3F7FFFFF, MINUS_ZERO))
        cases.append((bits(sign, 1, 0), 0x3F7FFFFF, MINUS_ZERO))

    # cancellation to a small or underflowing result
    cases.append((0x3F800001, 0x3F800001, 0xBF800002))
    cases.append((0x3F800001, 0x3F7FFFFF, MINUS_ONE))
    cases.append((0x3FFFFFFF, 0x3FFFFFFF, fp.neg(fp.multiply(0x3FFFFFFF, 0x3FFFFFFF))))
    cases.append((MIN_NORMAL, 0x3F800001, bits(1, 1, 0)))
    cases.append((bits(0, 2, 1), ONE, bits(1, 2, 0)))
    cases.append((bits(0, 2, 1), 0x3F000000, bits(1, 1, 0)))
    cases.append((bits(0, 1, 3), ONE, bits(1, 1, 1)))
    return cases


def search_near_min_normal(generator, count):
    """Products whose exact value lies within a few ulps of 2^-126."""
    cases = []
    while len(cases) < count:
        a_exponent = generator.randint(1, 126)
        b_exponent = 127 - a_exponent + generator.randint(-2, 1)
        if b_exponent < 1 or b_exponent > 254:
            continue
        a = bits(generator.getrandbits(1), a_exponent, generator.getrandbits(23))
        b = bits(generator.getrandbits(1), b_exponent, generator.getrandbits(23))
        c = generator.choice([MINUS_ZERO, ZERO, MIN_NORMAL, bits(1, 1, 0), bits(0, 1, generator.getrandbits(3))])
        cases.append((a, b, c))
    return cases


def random_fma(generator):
    cases = []

    # raw bit patterns
    for _ in range(RANDOM_FMA_PER_CLASS):
        cases.append((generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32)))

    # nearby exponents, so rounding and alignment interact
    for _ in range(RANDOM_FMA_PER_CLASS):
        operands = []
        for _ in range(3):
            operands.append(bits(generator.getrandbits(1), 127 + generator.randint(-8, 8), generator.getrandbits(23)))
        cases.append(tuple(operands))

    # addend close to minus the product
    for _ in range(RANDOM_FMA_PER_CLASS):
        a = bits(generator.getrandbits(1), generator.randint(64, 190), generator.getrandbits(23))
        b = bits(generator.getrandbits(1), generator.randint(64, 190), generator.getrandbits(23))
        product = fp.multiply(a, b)
        if fp.is_infinity(product) or fp.is_zero(product):
            continue
        offset = generator.randint(-3, 3)
        c = fp.neg(product) + offset
        cases.append((a, b, c & 0xFFFFFFFF))

    # exponents spread widely, with every exponent difference
    for _ in range(RANDOM_FMA_PER_CLASS):
        a = bits(generator.getrandbits(1), generator.randint(1, 254), generator.getrandbits(23))
        b = bits(generator.getrandbits(1), generator.randint(1, 254), generator.getrandbits(23))
        c = bits(generator.getrandbits(1), generator.randint(1, 254), generator.getrandbits(23))
        cases.append((a, b, c))

    # near overflow
    for _ in range(RANDOM_FMA_PER_CLASS // 2):
        a_exponent = generator.randint(127, 254)
        b_exponent = 254 + 127 - a_exponent + generator.randint(-1, 1)
        b_exponent = min(max(b_exponent, 1), 254)
        a = bits(generator.getrandbits(1), a_exponent, generator.getrandbits(23))
        b = bits(generator.getrandbits(1), b_exponent, generator.getrandbits(23))
        c = bits(generator.getrandbits(1), generator.randint(230, 254), generator.getrandbits(23))
        cases.append((a, b, c))

    # near underflow
    cases.extend(search_near_min_normal(generator, RANDOM_FMA_PER_CLASS // 2))

    # short significands, so exact ties and exact zeros are common
    for _ in range(RANDOM_FMA_PER_CLASS // 2):
        operands = []
        for _ in range(3):
            fraction = generator.getrandbits(4) << 19 if generator.getrandbits(1) else generator.getrandbits(2)
            operands.append(bits(generator.getrandbits(1), 127 + generator.randint(-26, 26), fraction))
        cases.append(tuple(operands))

    # multiply only
    for _ in range(RANDOM_FMA_PER_CLASS // 4):
        a = bits(generator.getrandbits(1), generator.randint(0, 255), generator.getrandbits(23))
        b = bits(generator.getrandbits(1), generator.randint(0, 255), generator.getrandbits(23))
        cases.append((a, b, MINUS_ZERO))
    return cases


def directed_rcp():
    cases = [ZERO, MINUS_ZERO, INFINITY, MINUS_INFINITY, ONE, MINUS_ONE, TWO, MAX_NORMAL, MIN_NORMAL]
    cases.extend(NANS)
    cases.extend(SUBNORMALS)

    # every table index, at both ends and the middle of its range
    for index in range(256):
        low = index << 15
        high = low | 0x7FFF
        middle = low | 0x4000
        cases.append(bits(0, 127, low))
        cases.append(bits(1, 127, high))
        cases.append(bits(index & 1, 127 - 60 + (index % 120), middle))
        cases.append(bits(0, 200, low | 1))
        cases.append(bits(1, 50, high ^ 1))

    # exponents where the result reaches or leaves the normal range
    for exponent in (1, 2, 126, 127, 128, 251, 252, 253, 254):
        for fraction in (0, 1, 0x400000, 0x7F8000, 0x7FFFFE, 0x7FFFFF):
            cases.append(bits(0, exponent, fraction))
            cases.append(bits(1, exponent, fraction))
    return cases


def random_rcp(generator):
    cases = []

    # raw bit patterns
    for _ in range(RANDOM_RCP_PER_CLASS):
        cases.append(generator.getrandbits(32))

    # normal values of every exponent
    for _ in range(RANDOM_RCP_PER_CLASS):
        cases.append(bits(generator.getrandbits(1), generator.randint(1, 254), generator.getrandbits(23)))

    # exponents around the flush to zero
    for _ in range(RANDOM_RCP_PER_CLASS // 2):
        cases.append(bits(generator.getrandbits(1), generator.randint(250, 254), generator.getrandbits(23)))
    return cases


def write_vectors(path, script, layout, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by model/%s, do not edit\n" % script)
        handle.write("// %s\n" % layout)
        for line in lines:
            handle.write(line + "\n")
    print("wrote %d vectors to %s" % (len(lines), os.path.relpath(path)))


def main():
    generator = random.Random(SEED)
    os.makedirs(OUTPUT_DIRECTORY, exist_ok=True)
    script = os.path.basename(__file__)

    # FMA vectors
    fma_cases = directed_fma()
    print("fma: %d directed cases" % len(fma_cases))
    fma_cases.extend(random_fma(generator))
    fma_lines = []
    for a, b, c in fma_cases:
        fma_lines.append("%08x%08x%08x%08x" % (a, b, c, fp.fma(a, b, c)))
    write_vectors(os.path.join(OUTPUT_DIRECTORY, "fma_vectors.hex"), script,
                  "[127:96] a, [95:64] b, [63:32] c, [31:0] expected fma(a, b, c)", fma_lines)

    # reciprocal vectors
    rcp_cases = directed_rcp()
    print("rcp: %d directed cases" % len(rcp_cases))
    rcp_cases.extend(random_rcp(generator))
    rcp_lines = []
    for x in rcp_cases:
        rcp_lines.append("%08x%08x" % (x, fp.rcp(x)))
    write_vectors(os.path.join(OUTPUT_DIRECTORY, "rcp_vectors.hex"), script,
                  "[63:32] x, [31:0] expected rcp(x)", rcp_lines)


if __name__ == "__main__":
    main()
