#!/usr/bin/env python3
"""Reference model self-test"""

import ctypes
import ctypes.util
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import elda_fp as fp
import elda_model as model

SEED = 7
RANDOM_FMA_CASES = 20000
UNIT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "unit")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def section(title):
    print("-- %s" % title)


def f32(value):
    return fp.from_float(value)


def bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Independent binary32 values

def exact_value(x):
    """Value of a finite binary32 with subnormals read as zero, from the fields alone."""
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) + fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if x >> 31 else value


TWO_128 = Fraction(2) ** 128
MAX_NORMAL = exact_value(0x7F7FFFFF)
MIN_NORMAL = Fraction(2) ** -126
OVERFLOW_POINT = TWO_128 - Fraction(2) ** 103
UNDERFLOW_POINT = MIN_NORMAL - Fraction(2) ** -151


def fma_reason(a, b, c, result):
    """Return None when result is the correctly rounded fma of finite a, b, c, else a reason."""
    exact = exact_value(a) * exact_value(b) + exact_value(c)
    magnitude = abs(exact)
    sign = 1 if exact < 0 else 0
    result_sign = result >> 31
    result_magnitude = result & 0x7FFFFFFF

    # exact zero has its own sign rule
    if exact == 0:
        return "exact zero gave %08x" % result if result_magnitude != 0 else None

    if result_sign != sign:
        return "sign"
    if magnitude >= OVERFLOW_POINT:
        return None if result_magnitude == 0x7F800000 else "expected infinity"
    if magnitude < UNDERFLOW_POINT:
        return None if result_magnitude == 0 else "expected flush to zero"
    if result_magnitude == 0 or result_magnitude >= 0x7F800000:
        return "expected a finite nonzero result"

    # neighbours with an unbounded exponent at both ends of the range
    value = exact_value(result_magnitude)
    if result_magnitude == 0x00800000:
        below = MIN_NORMAL - Fraction(2) ** -150
    else:
        below = exact_value(result_magnitude - 1)
    if result_magnitude == 0x7F7FFFFF:
        above = TWO_128
    else:
        above = exact_value(result_magnitude + 1)
    distance = abs(magnitude - value)
    if distance > abs(magnitude - below) or distance > abs(magnitude - above):
        return "not nearest"
    tie = distance == abs(magnitude - below) or distance == abs(magnitude - above)
    if tie and result_magnitude & 1:
        return "tie not to even"
    return None


def random_finite(generator, low, high):
    return bits(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def fma_random_cases(generator, count):
    cases = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            a = random_finite(generator, 1, 254)
            b = random_finite(generator, 1, 254)
            c = random_finite(generator, 1, 254)
        elif kind == 1:
            a = random_finite(generator, 117, 137)
            b = random_finite(generator, 117, 137)
            c = random_finite(generator, 117, 137)
        elif kind == 2:
            a = random_finite(generator, 60, 190)
            b = random_finite(generator, 60, 190)
            c = (fp.neg(fp.fma(a, b, fp.NEGATIVE_ZERO)) + generator.randint(-2, 2)) & 0xFFFFFFFF
            if (c >> 23) & 0xFF == 0xFF:
                c = fp.NEGATIVE_ZERO
        else:
            a = random_finite(generator, 3, 126)
            b_exponent = 128 - ((a >> 23) & 0xFF)
            b = random_finite(generator, b_exponent - 2, b_exponent + 1)
            c = generator.choice([0, 0x80000000, 0x00800000, 0x80800000, generator.getrandbits(32) & 0x80FFFFFF])
        cases.append((a, b, c))
    return cases


def check_fma_against(function, cases, name):
    """Count the cases where function disagrees with the exact rounding."""
    wrong = 0
    for a, b, c in cases:
        reason = fma_reason(a, b, c, function(a, b, c))
        if reason is not None:
            wrong += 1
            if wrong <= 5 and name:
                print("FAIL %s fma(%08x, %08x, %08x) = %08x: %s" % (name, a, b, c, function(a, b, c), reason))
    return wrong


def away_from_even_fma(a, b, c):
    """Deliberately wrong fma that rounds ties away from even, for the negative control."""
    result = fp.fma(a, b, c)
    exact = exact_value(a) * exact_value(b) + exact_value(c)
    if result & 0x7FFFFFFF in (0, 0x7F800000) or exact == 0:
        return result
    if result & 1 == 0 and abs(exact) != abs(exact_value(result)):
        below = exact_value((result & 0x7FFFFFFF) - 1)
        if abs(abs(exact) - below) == abs(abs(exact) - abs(exact_value(result))):
            return result - 1
    return result


# FMA checks

def test_fma_facts():
    section("fma: IEEE facts, zeros, specials and flush")
    one = fp.ONE
    half_ulp = f32(2.0 ** -24)
    check("1 + 2^-24 ties to 1", fp.fma(one, one, half_ulp) == one)
    check("(1 + 2^-23) + 2^-24 ties to 1 + 2^-22", fp.fma(0x3F800001, one, half_ulp) == 0x3F800002)
    check("1 - 2^-25 ties up to 1", fp.fma(0x3F7FFFFF, one, f32(2.0 ** -25)) == one)
    check("1 + 2^-24 + 2^-47 rounds up", fp.fma(0x3F800001, half_ulp, one) == 0x3F800001)
    check("single rounding", fp.fma(0x3F800001, 0x3F800001, 0xBF800002) == f32(2.0 ** -46))

    check("-1 * 0 + -0 = -0", fp.fma(0xBF800000, 0, fp.NEGATIVE_ZERO) == fp.NEGATIVE_ZERO)
    check("1 * 0 + -0 = +0", fp.fma(one, 0, fp.NEGATIVE_ZERO) == 0)
    check("-1 * 0 + +0 = +0", fp.fma(0xBF800000, 0, 0) == 0)
    check("1 * 1 + -1 = +0", fp.fma(one, one, 0xBF800000) == 0)
    check("-1 * 1 + 1 = +0", fp.fma(0xBF800000, one, one) == 0)
    check("-0 * -0 + -0 = +0", fp.fma(fp.NEGATIVE_ZERO, fp.NEGATIVE_ZERO, fp.NEGATIVE_ZERO) == 0)
    check("1 * -3 + 0 keeps sign", fp.fma(one, f32(-3.0), 0) == f32(-3.0))
    check("0 * 5 + -2", fp.fma(0, f32(5.0), f32(-2.0)) == f32(-2.0))

    infinity = fp.POSITIVE_INFINITY
    check("inf - inf is NaN", fp.fma(infinity, one, fp.NEGATIVE_INFINITY) == fp.CANONICAL_NAN)
    check("inf * 0 is NaN", fp.fma(infinity, 0, one) == fp.CANONICAL_NAN)
    check("0 * -inf + inf is NaN", fp.fma(0, fp.NEGATIVE_INFINITY, infinity) == fp.CANONICAL_NAN)
    check("inf * subnormal is NaN", fp.fma(infinity, 0x00000001, one) == fp.CANONICAL_NAN)
    check("-inf * -2 + inf = inf", fp.fma(fp.NEGATIVE_INFINITY, f32(-2.0), infinity) == infinity)
    check("max * max - inf = -inf", fp.fma(0x7F7FFFFF, 0x7F7FFFFF, fp.NEGATIVE_INFINITY) == fp.NEGATIVE_INFINITY)
    check("inf * -1 + 5 = -inf", fp.fma(infinity, 0xBF800000, f32(5.0)) == fp.NEGATIVE_INFINITY)
    for nan in (0x7F800001, 0xFFC00000, 0x7FFFFFFF):
        check("NaN a %08x" % nan, fp.fma(nan, one, one) == fp.CANONICAL_NAN)
        check("NaN b %08x" % nan, fp.fma(one, nan, infinity) == fp.CANONICAL_NAN)
        check("NaN c %08x" % nan, fp.fma(infinity, one, nan) == fp.CANONICAL_NAN)

    check("subnormal a reads +0", fp.fma(0x00000001, f32(3.0), fp.NEGATIVE_ZERO) == 0)
    check("negative subnormal a reads -0", fp.fma(0x807FFFFF, one, fp.NEGATIVE_ZERO) == fp.NEGATIVE_ZERO)
    check("subnormal c ignored", fp.fma(one, 0x00800000, 0x00000001) == 0x00800000)
    check("subnormal c ignored with sign", fp.fma(0, one, 0x80000005) == 0)

    check("overflow to inf", fp.fma(0x7F7FFFFF, f32(2.0), fp.NEGATIVE_ZERO) == infinity)
    check("overflow keeps sign", fp.fma(0xFF7FFFFF, f32(2.0), 0) == fp.NEGATIVE_INFINITY)
    check("max + half ulp ties to inf", fp.fma(0x7F7FFFFF, one, f32(2.0 ** 103)) == infinity)
    check("max + quarter ulp stays max", fp.fma(0x7F7FFFFF, one, f32(2.0 ** 102)) == 0x7F7FFFFF)
    check("underflow to +0", fp.fma(f32(2.0 ** -100), f32(2.0 ** -30), fp.NEGATIVE_ZERO) == 0)
    check("underflow to -0", fp.fma(f32(-(2.0 ** -100)), f32(2.0 ** -30), 0) == fp.NEGATIVE_ZERO)
    check("2^-126 - 2^-150 flushes", fp.fma(f32(-(2.0 ** -75)), f32(2.0 ** -75), 0x00800000) == 0)
    check("2^-126 - 2^-151 rounds to 2^-126", fp.fma(f32(-(2.0 ** -75)), f32(2.0 ** -76), 0x00800000) == 0x00800000)
    check("tiny tie to even at 2^-126", fp.fma(f32(-(2.0 ** -75)), f32(2.0 ** -75), 0x00800001) == 0x00800000)
    check("multiply only keeps -0", fp.multiply(f32(-2.0), 0) == fp.NEGATIVE_ZERO)


def test_fma_exact():
    section("fma: %d random cases against exact rounding" % RANDOM_FMA_CASES)
    generator = random.Random(SEED)
    cases = fma_random_cases(generator, RANDOM_FMA_CASES)
    wrong = check_fma_against(fp.fma, cases, "fma exact")
    check("fma exact rounding", wrong == 0, "%d wrong" % wrong)
    print("   %d cases, %d wrong" % (len(cases), wrong))

    # negative control: the checker must catch a wrong tie rule
    section("fma: checker rejects a fault (ties away from even)")
    tie_cases = [(fp.ONE, fp.ONE, f32(2.0 ** -24)), (0x3F800003, fp.ONE, f32(-(2.0 ** -24)))]
    tie_cases.extend(cases[:2000])
    wrong = check_fma_against(away_from_even_fma, tie_cases, "")
    check("checker sees the injected fault", wrong > 0, "no case caught")
    print("   injected fault caught in %d cases" % wrong)


def test_fma_libm():
    section("fma: agreement with the C library fmaf on normal results")
    path = ctypes.util.find_library("m")
    check("libm found", path is not None)
    if path is None:
        return
    library = ctypes.CDLL(path)
    library.fmaf.restype = ctypes.c_float
    library.fmaf.argtypes = [ctypes.c_float] * 3
    generator = random.Random(SEED + 1)
    compared = 0
    wrong = 0
    for a, b, c in fma_random_cases(generator, 4000):
        # flush the inputs first, because fmaf reads subnormals
        operands = [fp.to_float(fp.flush(x)) for x in (a, b, c)]
        reference = fp.from_float(library.fmaf(*operands))
        magnitude = reference & 0x7FFFFFFF
        if magnitude <= 0x00800000 or magnitude >= 0x7F800000:
            continue
        compared += 1
        if reference != fp.fma(a, b, c):
            wrong += 1
    check("fmaf agreement", wrong == 0, "%d of %d differ" % (wrong, compared))
    check("fmaf compared enough cases", compared > 3000, "%d" % compared)
    print("   %d compared, %d differ" % (compared, wrong))


# Reciprocal checks

def reference_rcp(x):
    """Seed and one Newton step in exact arithmetic, truncated to 24 bits."""
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    mantissa = Fraction((1 << 23) + fraction, 1 << 23)
    index = fraction >> 15
    seed = Fraction(fp.SEED_TABLE[index], 512)
    estimate = seed * (2 - mantissa * seed)
    power = 127 - exponent

    # normalise to [1, 2) and truncate
    while estimate < 1:
        estimate *= 2
        power -= 1
    significand = int(estimate * (1 << 23))
    biased = power + 127
    sign = x & 0x80000000
    if biased < 1:
        return sign
    return sign | (biased << 23) | (significand & 0x7FFFFF)


def test_rcp():
    section("rcp: seed table")
    table = fp.seed_table()
    check("table length", len(table) == 256)
    check("T[0] = 511", table[0] == 511)
    check("T[255] = 256", table[255] == 256)
    for index, seed in enumerate(table):
        target = Fraction(1 << 18, 513 + 2 * index)
        expected = int(target + Fraction(1, 2))
        check("T[%d] round half up" % index, seed == expected, "%d != %d" % (seed, expected))
        check("T[%d] range" % index, 256 <= seed <= 511)

    section("rcp: every index against 1/x and the exact Newton step")
    generator = random.Random(SEED + 2)
    worst = Fraction(0)
    count = 0
    for index in range(256):
        fractions = [index << 15, (index << 15) | 0x7FFF, (index << 15) | 0x4000]
        fractions.extend((index << 15) | generator.getrandbits(15) for _ in range(20))
        for fraction in fractions:
            for exponent in (1, 100, 127, 200, 251):
                x = bits(generator.getrandbits(1), exponent, fraction)
                result = fp.rcp(x)
                count += 1
                check("rcp(%08x) exact step" % x, result == reference_rcp(x),
                      "%08x != %08x" % (result, reference_rcp(x)))
                target = 1 / exact_value(x)
                error = abs((exact_value(result) - target) / target)
                worst = max(worst, error)
                check("rcp(%08x) not above 1/x" % x, abs(exact_value(result)) <= abs(target))
    check("rcp relative error below 2^-15", worst < Fraction(1, 1 << 15), "worst %g" % float(worst))
    print("   %d values, worst relative error 2^%.2f" % (count, math.log2(float(worst))))

    section("rcp: special values and range ends")
    check("rcp NaN", fp.rcp(0x7F800001) == fp.CANONICAL_NAN)
    check("rcp -NaN", fp.rcp(0xFFC00000) == fp.CANONICAL_NAN)
    check("rcp +inf", fp.rcp(fp.POSITIVE_INFINITY) == 0)
    check("rcp -inf", fp.rcp(fp.NEGATIVE_INFINITY) == fp.NEGATIVE_ZERO)
    check("rcp +0", fp.rcp(0) == fp.POSITIVE_INFINITY)
    check("rcp -0", fp.rcp(fp.NEGATIVE_ZERO) == fp.NEGATIVE_INFINITY)
    check("rcp subnormal", fp.rcp(0x00000001) == fp.POSITIVE_INFINITY)
    check("rcp negative subnormal", fp.rcp(0x807FFFFF) == fp.NEGATIVE_INFINITY)
    check("rcp 2^-126 = 2^126 less a little", (fp.rcp(0x00800000) >> 23) == 252)
    check("rcp 2^126 lands just under 2^-126 and flushes", fp.rcp(bits(0, 253, 0)) == 0)
    check("rcp 2^127 flushes", fp.rcp(bits(0, 254, 0)) == 0)
    check("rcp -max flushes to -0", fp.rcp(0xFF7FFFFF) == fp.NEGATIVE_ZERO)
    check("rcp 2^125 is the smallest exponent", fp.rcp(bits(0, 252, 0)) == 0x00FFFFC0)

    # y1 is linear in M inside one index, so the ends of every range bound it
    leading = set()
    for index in range(256):
        for fraction in (index << 15, (index << 15) | 0x7FFF):
            leading.add(fp.rcp_detail(bits(0, 127, fraction))[1]["leading"])
    check("leading one always at bit 40", leading == {40}, "%r" % leading)


def test_compare():
    section("comparisons")
    nan = fp.CANONICAL_NAN
    check("-0 == +0", fp.eq(fp.NEGATIVE_ZERO, 0))
    check("-0 >= +0", fp.ge(fp.NEGATIVE_ZERO, 0))
    check("not -0 < +0", not fp.lt(fp.NEGATIVE_ZERO, 0))
    check("NaN not equal to itself", not fp.eq(nan, nan))
    check("NaN not >= 0", not fp.ge(nan, 0))
    check("NaN not <= 1", not fp.le(nan, fp.ONE))
    check("0 not < NaN", not fp.lt(0, nan))
    check("-1 < -0.5", fp.lt(0xBF800000, 0xBF000000))
    check("-inf < max", fp.lt(fp.NEGATIVE_INFINITY, 0x7F7FFFFF))
    check("subnormal == 0", fp.eq(0x00000001, 0))
    check("negative subnormal >= 0", fp.ge(0x80000001, 0))
    check("1 <= 1", fp.le(fp.ONE, fp.ONE))
    check("not 1 < 1", not fp.lt(fp.ONE, fp.ONE))


# Test and nearest-hit checks

def scaled_triangle(id_value, depth, scale_x=1.0, scale_y=1.0):
    """Triangle (0, 0, depth), (scale_x, 0, depth), (0, scale_y, depth) as its unit-triangle matrix."""
    matrix = [
        [f32(1.0 / scale_x), 0, 0, 0],
        [0, f32(1.0 / scale_y), 0, 0],
        [0, 0, f32(1.0), f32(-depth)],
    ]
    return model.Triangle(matrix, id_value)


def make_ray(x, y, tmin=0.0, tmax=float("inf"), dz=1.0, oz=0.0):
    return model.Ray(f32(x), f32(y), f32(oz), 0, 0, f32(dz), f32(tmin), f32(tmax))


def test_intersect():
    section("test: hand-built triangles")
    unit = model.Triangle([[fp.ONE, 0, 0, 0], [0, fp.ONE, 0, 0], [0, 0, fp.ONE, 0]], 3)
    ray = model.Ray(f32(0.25), f32(0.25), f32(-1.0), 0, 0, fp.ONE, 0, fp.POSITIVE_INFINITY)
    test = model.intersect(unit, ray)
    check("unit triangle hit", test.candidate)
    check("unit triangle u", test.u == f32(0.25))
    check("unit triangle v", test.v == f32(0.25))
    check("unit triangle s", test.s == f32(0.5))
    check("unit triangle t = rcp(1)", test.t == fp.rcp(fp.ONE))
    check("22 fma operations", len(test.operations) == 22)
    names = [operation.name for operation in test.operations]
    check("operation order", names[:3] == ["ox0", "ox1", "ox2"] and names[-4:] == ["t", "u", "v", "s"])

    # scaled triangle at depth 5, ray direction 2 along z
    triangle = scaled_triangle(11, 5.0, 2.0, 4.0)
    test = model.intersect(triangle, make_ray(0.5, 1.0, dz=2.0))
    check("scaled hit", test.candidate)
    check("scaled u, v", test.u == f32(0.25) and test.v == f32(0.25))
    check("scaled t near 2.5", abs(fp.to_float(test.t) - 2.5) < 2.5 * 2.0 ** -15, "t = %r" % fp.to_float(test.t))
    check("scaled origin", test.origin == [f32(0.25), f32(0.25), f32(-5.0)])
    check("scaled direction", test.direction == [0, 0, f32(2.0)])

    # misses and edges
    check("outside s > 1", not model.intersect(triangle, make_ray(1.5, 3.0)).candidate)
    check("on edge s = 1 hits", model.intersect(triangle, make_ray(1.0, 2.0)).candidate)
    check("negative u misses", not model.intersect(triangle, make_ray(-0.25, 1.0)).candidate)
    check("vertex u = v = 0 hits", model.intersect(triangle, make_ray(0.0, 0.0)).candidate)
    check("tmax below t misses", not model.intersect(triangle, make_ray(0.5, 1.0, tmax=4.0)).candidate)
    check("tmin above t misses", not model.intersect(triangle, make_ray(0.5, 1.0, tmin=6.0)).candidate)
    behind = model.intersect(triangle, make_ray(0.5, 1.0, dz=-1.0))
    check("behind origin misses", not behind.candidate and fp.lt(behind.t, 0))
    parallel = model.intersect(triangle, make_ray(0.5, 1.0, dz=0.0))
    check("parallel ray has r = inf", parallel.r == fp.POSITIVE_INFINITY)
    check("parallel ray misses", not parallel.candidate)
    nan_ray = make_ray(0.5, 1.0)._replace(ox=fp.CANONICAL_NAN)
    check("NaN origin misses", not model.intersect(triangle, nan_ray).candidate)
    subnormal_ray = make_ray(0.5, 1.0)._replace(tmin=0x80000001)
    check("subnormal tmin reads as zero", model.intersect(triangle, subnormal_ray).candidate)


def test_nearest_hit():
    section("nearest hit and tie rule")
    ray = make_ray(0.25, 0.25)
    near = scaled_triangle(20, 2.0)
    far = scaled_triangle(5, 8.0)
    record = model.leaf_record(ray, [far, near])
    check("nearer wins over lower ID", record.found and record.id == 20)
    record = model.leaf_record(ray, [near, far])
    check("nearer wins in either order", record.found and record.id == 20)

    # equal t: lower ID wins in any order
    first = scaled_triangle(9, 3.0)
    second = scaled_triangle(4, 3.0, 2.0, 2.0)
    check("tie has equal t", model.intersect(first, ray).t == model.intersect(second, ray).t)
    for order in ([first, second], [second, first]):
        record = model.leaf_record(ray, order)
        check("tie goes to lower ID", record.id == 4 and record.u == f32(0.125))

    # equal t and equal ID: the earlier triangle stays
    twin = scaled_triangle(9, 3.0, 2.0, 2.0)
    record = model.leaf_record(ray, [first, twin])
    check("equal ID keeps the earlier", record.u == f32(0.25))
    record = model.leaf_record(ray, [twin, first])
    check("equal ID keeps the earlier, reversed", record.u == f32(0.125))

    # -0 and +0 count as equal t
    record = model.Record(True, 8, fp.NEGATIVE_ZERO, 0, 0)
    test = model.TestResult(None, None, None, 0, f32(0.5), f32(0.5), fp.ONE, True, [])
    check("+0 ties -0, lower ID takes over", model.replaces(record, 7, test))
    check("+0 ties -0, higher ID does not", not model.replaces(record, 9, test))

    # no hit
    miss = model.leaf_record(make_ray(5.0, 5.0, tmax=100.0), [near, far])
    check("miss record", miss == model.Record(False, 0, f32(100.0), 0, 0))


def test_command():
    section("leaf command and triangle buffer")
    command = model.Command(510, 3, 2)
    check("command round trip", model.command_from_bits(model.command_to_bits(command)) == command)
    check("command field layout", model.command_to_bits(command) == 510 | (2 << 9) | (1 << 18))
    check("largest command", model.command_from_bits(0x3FFFFF) == model.Command(511, 512, 16))
    check("slots wrap", model.leaf_slots(command) == [510, 511, 0])

    buffer = model.empty_buffer()
    triangles = [scaled_triangle(30, 6.0), scaled_triangle(31, 4.0), scaled_triangle(32, 2.0, 0.25, 0.25)]
    for slot, triangle in zip((510, 511, 0), triangles):
        for word, value in enumerate(model.triangle_to_words(triangle)):
            data = value | (0xDEADBEEF << 32) if word == 3 else value
            model.fill(buffer, (slot << 2) | word, data)
    check("ID word keeps 32 bits", buffer[511][3] == 31)

    ray_hit = make_ray(0.25, 0.25)
    ray_miss = make_ray(0.25, 0.25, tmax=3.0)
    ray_id_bits = model.ray_to_bits(ray_hit)
    check("ray bits round trip", model.ray_from_bits(ray_id_bits) == ray_hit)
    check("ox in the low word", ray_id_bits & 0xFFFFFFFF == f32(0.25))
    results = model.run_command(buffer, model.command_to_bits(command), [(0x1FF, ray_hit), (17, ray_miss)])
    check("two results", len(results) == 2)
    check("tile 0 hits the nearest", results[0].tile == 0 and results[0].ray_id == 0x1FF
          and results[0].found == 1 and results[0].tri_id == 31)
    check("tile 1 misses", results[1] == model.LeafResult(1, 17, 0, 0, f32(3.0), 0, 0))
    try:
        model.run_command(buffer, command, [(1, ray_hit)])
        check("ray count mismatch raises", False)
    except ValueError:
        check("ray count mismatch raises", True)


def test_unit_vectors():
    section("unit vector files against the model")
    for name, width in (("fma_vectors.hex", 128), ("rcp_vectors.hex", 64)):
        path = os.path.join(UNIT_DIRECTORY, name)
        check("%s exists" % name, os.path.exists(path))
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        check("%s says it is generated" % name, lines[0].startswith("// Generated by model/gen_unit_vectors.py"))
        vectors = 0
        wrong = 0
        for line in lines:
            if line.startswith("//"):
                continue
            check("%s line width" % name, len(line) == width // 4, line)
            value = int(line, 16)
            expected = value & 0xFFFFFFFF
            if width == 128:
                a = value >> 96
                b = (value >> 64) & 0xFFFFFFFF
                c = (value >> 32) & 0xFFFFFFFF
                result = fp.fma(a, b, c)
            else:
                result = fp.rcp(value >> 32)
            vectors += 1
            if result != expected:
                wrong += 1
        check("%s matches the model" % name, wrong == 0, "%d wrong" % wrong)
        print("   %s: %d vectors, %d wrong" % (name, vectors, wrong))


def main():
    test_fma_facts()
    test_fma_exact()
    test_fma_libm()
    test_rcp()
    test_compare()
    test_intersect()
    test_nearest_hit()
    test_command()
    test_unit_vectors()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
