#!/usr/bin/env python3
# aclr_sem model self-checks

import cmath
import math
import os
import random
import struct
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aclr_model as model

FFT_MAX_ERROR = 4.0
FFT_RMS_ERROR = 1.0

results = []


def report(name, passed, detail=""):
    results.append((name, passed))
    print("%-44s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
    sys.stdout.flush()


def struct_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_fp32(generator, low_exponent=1, high_exponent=254, allow_negative=True):
    sign = generator.randint(0, 1) if allow_negative else 0
    exponent = generator.randint(low_exponent, high_exponent)
    return sign << 31 | exponent << 23 | generator.getrandbits(23)


# Constants

def check_constants():
    report("dB scale 197283",
           math.floor(10 * math.log10(2) * 65536 + 0.5) == model.DB_LOG_SCALE)

    # Compare the log2 table with a 40-digit evaluation
    getcontext().prec = 40
    ln2 = Decimal(2).ln()
    exact = []
    for n in range(65):
        value = (Decimal(64 + n) / Decimal(64)).ln() / ln2 * 65536
        exact.append(int((value + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR")))
    report("log2 table against 40 digits", exact == model.LOG2_TABLE
           and model.LOG2_TABLE[64] == 65536 and len(model.LOG2_TABLE) == 65)

    # Check the twiddle ROM against exact cosines
    worst = 0.0
    for n in (128, 256):
        real, imaginary = model.twiddle_rom(n)
        for t in range(n):
            worst = max(worst, abs(real[t] - 32767 * math.cos(2 * math.pi * t / n)),
                        abs(imaginary[t] + 32767 * math.sin(2 * math.pi * t / n)))
        if real[0] != 32767 or imaginary[0] != 0 or imaginary[n // 4] != -32767:
            worst = 99.0
    report("twiddle ROM rule", worst <= 0.5, "max deviation %.3f" % worst)


# FFT against a floating-point DFT

def bit_reversed(values, n):
    stages = model.log2_exact(n)
    return [values[model.bit_reverse(j, stages)] for j in range(n)]


def fft_error(n, frames, seed, amplitude=16384):
    generator = random.Random(seed)
    rom = model.twiddle_rom(n)
    stages = model.log2_exact(n)
    table = [cmath.exp(-2j * math.pi * t / n) for t in range(n)]
    worst = 0.0
    squares = 0.0
    count = 0
    for frame in range(frames):
        signal = [complex(generator.randint(-amplitude, amplitude - 1),
                          generator.randint(-amplitude, amplitude - 1)) for _ in range(n)]
        if frame % 4 == 1:
            bin_index = generator.randrange(n)
            signal = [complex(round(0.9 * amplitude * math.cos(2 * math.pi * bin_index * t / n)),
                              round(0.9 * amplitude * math.sin(2 * math.pi * bin_index * t / n)))
                      for t in range(n)]
        real = [int(value.real) for value in bit_reversed(signal, n)]
        imaginary = [int(value.imag) for value in bit_reversed(signal, n)]
        out_real, out_imaginary = model.fft(real, imaginary, n, rom)
        for k in range(n):
            reference = sum(signal[t] * table[(k * t) % n] for t in range(n)) / n
            error_real = out_real[k] - reference.real
            error_imaginary = out_imaginary[k] - reference.imag
            worst = max(worst, abs(error_real), abs(error_imaginary))
            squares += error_real ** 2 + error_imaginary ** 2
            count += 2
    return worst, math.sqrt(squares / count)


def check_fft(label="FFT against float DFT / N"):
    passed = True
    details = []
    for n in (128, 256):
        worst, rms = fft_error(n, 24, seed=n)
        details.append("N=%d max %.2f rms %.2f LSB" % (n, worst, rms))
        passed = passed and worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR
    report(label, passed, ", ".join(details))
    return passed


def check_fft_structure():
    roles_256 = model.fft_stage_roles(8)
    roles_128 = model.fft_stage_roles(7)
    report("radix-2^2 pairing N=256 and N=128",
           roles_256 == ({1, 3, 5, 7}, {2, 4, 6, 8}) and roles_128 == ({2, 4, 6}, {3, 5, 7}))

    # Check the impulse and DC responses
    passed = True
    for n in (128, 256):
        real = [0] * n
        imaginary = [0] * n
        real[0] = 1 << 14
        out_real, out_imaginary = model.fft(real, imaginary, n)
        passed = passed and all(abs(value - (1 << 14) / n) <= 1 for value in out_real)
        passed = passed and all(abs(value) <= 1 for value in out_imaginary)
        out_real, out_imaginary = model.fft([8192] * n, [-4096] * n, n)
        passed = passed and abs(out_real[0] - 8192) <= 2 and abs(out_imaginary[0] + 4096) <= 2
        passed = passed and max(abs(v) for v in out_real[1:] + out_imaginary[1:]) <= 2
    report("FFT impulse and DC response", passed)

    # Check that W^0 passes through the multiplier as (32767, 0)
    passed = True
    for n in (128, 256):
        out_real, out_imaginary = model.fft([30000] * n, [0] * n, n)
        passed = passed and out_real[0] == 29997 and out_imaginary[0] == 0
    report("FFT full-scale DC through three W^0 products", passed)


def check_framer():
    n = 256
    coefficients = [0] * 256
    for position in range(n // 2):
        coefficients[position] = 0xABCD0000 | (1000 + position)
    samples = [(position * 7 - 900, -position * 5 + 300) for position in range(3 * n // 2)]
    real, imaginary = model.frame_input(samples, 1, coefficients, n)
    passed = True
    for j in range(n):
        position = model.bit_reverse(j, 8)
        weight = 1000 + min(position, n - 1 - position)
        i, q = samples[n // 2 + position]
        expected_i = math.floor((i * weight + 32768) / 65536)
        expected_q = math.floor((q * weight + 32768) / 65536)
        passed = passed and real[j] == expected_i and imaginary[j] == expected_q
    extreme = [(-32768, 32767)] * n
    coefficients[0] = 0xFFFF
    real, imaginary = model.frame_input(extreme, 0, coefficients, n)
    passed = passed and real[0] == -32767 and imaginary[0] == 32767
    report("window and bit-reversed framing", passed)


# Mapping

def check_mapping():
    passed = True
    for n in (128, 256):
        for bins_per_point in range(1, 9):
            offset = 100
            points = [model.bin_point(k, offset, bins_per_point, n) for k in range(n)]
            runs = []
            for point in points:
                if not runs or runs[-1] != point:
                    runs.append(point)
            dc_point = points[0]
            for k in range(n):
                shifted = k ^ (n // 2)
                passed = passed and points[k] == dc_point + (shifted - n // 2) // bins_per_point
            r = (-(n // 2)) % bins_per_point
            passed = passed and len(runs) == len(set(runs))
            passed = passed and points[n - 1] != dc_point
            passed = passed and min(points) == offset
            passed = passed and len(runs) == (n - 1 + r) // bins_per_point + 1
    report("bin-to-point grid and contiguous runs", passed)

    # Check combining, 2^-AVG scaling and dropping past 2047
    n = 128
    real = [k % 7 - 3 for k in range(n)]
    imaginary = [(k * 3) % 11 - 5 for k in range(n)]
    values = model.frame_points(real, imaginary, 2010, 3, 2, n)
    expected = {}
    for k in range(n):
        point = 2010 + ((k ^ 64) + 2) // 3
        if point <= 2047:
            expected[point] = expected.get(point, 0) + real[k] ** 2 + imaginary[k] ** 2
    passed = [point for point, _ in values] == list(expected)
    passed = passed and all(bits_to_float(bits) == expected[point] / 4 for point, bits in values)
    passed = passed and values[0][0] == 2032 and values[-1][0] == 2031
    report("power combining, scaling and drop", passed, "%d points kept" % len(values))


# FP32 arithmetic

def check_fp32_conversion():
    generator = random.Random(7)
    mismatches = 0
    for trial in range(20000):
        scale = generator.choice([1e-45, 1e-40, 1e-38, 1e-3, 1.0, 1e10, 1e30, 3e38])
        value = generator.uniform(-1, 1) * scale
        try:
            expected = struct_fp32(value)
        except OverflowError:
            continue
        if model.fraction_to_fp32(Fraction(value)) != expected and value != 0:
            mismatches += 1
    for total in list(range(0, 5000)) + [generator.getrandbits(35) for _ in range(20000)]:
        for avg in (0, 1, 2, 7):
            if model.fraction_to_fp32(Fraction(total, 1 << avg)) != struct_fp32(total / (1 << avg)):
                mismatches += 1
    halfway = model.fraction_to_fp32(Fraction((1 << 24) + 1))
    mismatches += halfway != 0x4B800000
    mismatches += model.fraction_to_fp32(Fraction((1 << 24) + 3)) != 0x4B800002
    mismatches += model.fraction_to_fp32(Fraction(2) ** 128) != model.FP32_INFINITY
    report("FP32 rounding against struct", mismatches == 0, "%d mismatches" % mismatches)


def check_fp32_add():
    generator = random.Random(11)
    mismatches = 0
    for trial in range(30000):
        a = random_fp32(generator, 0, 254, allow_negative=trial % 2 == 0)
        if trial % 3 == 0:
            exponent = (a >> 23) & 0xFF
            low = max(0, exponent - 30)
            b = random_fp32(generator, low, min(254, exponent + 2), allow_negative=trial % 2 == 0)
        else:
            b = random_fp32(generator, 0, 254, allow_negative=trial % 2 == 0)
        total = bits_to_float(a) + bits_to_float(b)
        try:
            expected = struct_fp32(total)
        except OverflowError:
            expected = model.FP32_INFINITY | (0x80000000 if total < 0 else 0)
        actual = model.fp32_add(a, b)
        if total == 0:
            expected = 0
        if actual != expected:
            mismatches += 1
    report("FP32 addition against struct", mismatches == 0, "%d mismatches" % mismatches)


def round_to_odd_double(exact):
    value = float(exact)
    if Fraction(value) == exact:
        return value
    if abs(Fraction(value)) > abs(exact):
        value = math.nextafter(value, 0.0)
    if struct.unpack("<Q", struct.pack("<d", value))[0] & 1 == 0:
        value = math.nextafter(value, math.copysign(math.inf, float(exact)))
    return value


def check_fma():
    generator = random.Random(13)
    mismatches = 0
    inexact = 0
    for trial in range(40000):
        a = random_fp32(generator, 100, 160, allow_negative=False)
        b = random_fp32(generator, 90, 140)
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        spread = 4 if trial % 2 else 40
        c = random_fp32(generator, max(1, product_exponent - spread),
                        min(254, product_exponent + spread))
        exact = Fraction(bits_to_float(a)) * Fraction(bits_to_float(b)) + Fraction(bits_to_float(c))
        if Fraction(float(exact)) != exact:
            inexact += 1
        if exact == 0:
            expected = 0
        else:
            expected = struct_fp32(round_to_odd_double(exact))
        if model.fp32_fma_daz(a, b, c) != expected:
            mismatches += 1
    report("FMA single rounding against struct", mismatches == 0 and inexact > 1000,
           "%d cases (%d via round-to-odd double), %d mismatches" % (40000, inexact, mismatches))

    # Check double rounding is avoided
    a = 0x3F800001
    b = 0x3F800001
    c = 0xBF800002
    exact = Fraction(bits_to_float(a)) ** 2 + Fraction(bits_to_float(c))
    separate = struct_fp32(bits_to_float(struct_fp32(bits_to_float(a) * bits_to_float(b)))
                           + bits_to_float(c))
    fused = model.fp32_fma_daz(a, b, c)
    passed = fused == struct_fp32(float(exact)) and fused != separate

    # Check DAZ, FTZ, exact zero and overflow
    smallest = 0x00800000
    passed = passed and model.fp32_fma_daz(0x00000001, 0x3F800000, 0) == 0
    passed = passed and model.fp32_fma_daz(0x3F800000, 0x007FFFFF, smallest) == smallest
    passed = passed and model.fp32_fma_daz(0x3F000000, smallest, 0) == 0
    passed = passed and model.fp32_fma_daz(0x3F000000, smallest | 0x80000000, 0) == 0x80000000
    passed = passed and model.fp32_fma_daz(0x3F800000, 0x40000000, 0xC0000000) == 0
    passed = passed and model.fp32_fma_daz(0x80000000, 0x3F800000, 0x80000000) == 0
    passed = passed and model.fp32_fma_daz(0x7F000000, 0x40000000, 0) == model.FP32_INFINITY
    passed = passed and model.fp32_fma_daz(0x7F000000, 0xC0000000, 0) == 0xFF800000
    passed = passed and model.fp32_fma_daz(smallest, 0x3F7FFFFF, 0) == 0
    passed = passed and model.fp32_fma_daz(0x3F7FFFFE, 0x00800001, 0) == smallest
    report("FMA DAZ, FTZ, zero and overflow rules", passed)


def fma_or_error(a, b, c):
    try:
        return model.fp32_fma_daz(a, b, c)
    except ValueError:
        return None


def check_fma_infinite_addend():
    # Products at the overflow point, past it, zero, tiny and ordinary
    pairs = [(0x7E7FFFFF, 0x40000000), (0x7F7FFFFF, 0x3F800000), (0x7F7FFFFF, 0xBF800000),
             (0x7F7FFFFF, 0x3F800001), (0x7F000000, 0x40000000), (0x3F800000, 0xFE967699),
             (0x00000001, 0x7F7FFFFF), (0x80000000, 0x3F800000), (0x00800000, 0x00800000),
             (0x3F800000, 0x3F800000)]
    generator = random.Random(19)
    pairs += [(random_fp32(generator, 0, 254), random_fp32(generator, 0, 254)) for _ in range(200)]

    # Try both addend signs against both product signs
    cases = 0
    wrong = 0
    for a, b in pairs:
        for factor in (a, a ^ 0x80000000):
            for c in (model.FP32_INFINITY, model.FP32_INFINITY | 0x80000000):
                cases += 1
                wrong += fma_or_error(factor, b, c) != c
    report("FMA infinite addend stays infinite", wrong == 0,
           "%d cases, %d wrong" % (cases, wrong))

    # Check that NaN operands and infinite factors are still refused
    refused = [(0x3F800000, 0x3F800000, 0x7FC00000), (0x3F800000, 0x3F800000, 0xFF800001),
               (0x7F800000, 0x3F800000, 0x7F800000), (0x3F800000, 0xFF800000, 0),
               (0x7FC00000, 0x3F800000, 0x3F800000)]
    accepted = sum(fma_or_error(a, b, c) is not None for a, b, c in refused)
    report("FMA NaN and infinite factors refused", accepted == 0,
           "%d of %d accepted" % (accepted, len(refused)))


def check_channel_overflow():
    center = 700
    cases = 0
    wrong = 0
    for low_value, center_value in ((16.0, 1.0), (1000.0, 3.0)):
        for m in (0.9e38, 1.7e38, 3.0e38):
            for sign in (0, 0x80000000):
                # Overflow on the first point, then add -m and a zero product
                coefficients = [0] * 256
                coefficients[129] = 0x7E7FFFFF ^ sign
                coefficients[128] = struct_fp32(-m / center_value) ^ sign
                trace = [0] * 2048
                trace[center - 1] = struct_fp32(low_value)
                trace[center] = struct_fp32(center_value)
                config = sweep_config(nch=1, main=0, channels=[(center, 1, 0x100)],
                                      coefficients=coefficients)
                result = model.SweepResult()
                result.trace = trace
                expected = model.FP32_INFINITY | sign
                try:
                    model.map_trace(config, trace, result)
                    power = result.channel_power[0]
                    level = result.channel_abs[0]
                except ValueError:
                    power = level = None
                cases += 1
                wrong += power != expected or level != (-32768 if sign else 32767)
    report("overflowed channel stays infinite", wrong == 0, "%d cases, %d wrong" % (cases, wrong))


def check_db():
    generator = random.Random(17)
    worst = 0.0
    for trial in range(20000):
        bits = random_fp32(generator, 1, 254, allow_negative=False)
        reference = 2560 * math.log10(bits_to_float(bits))
        if abs(reference) < 32000:
            worst = max(worst, abs(model.db(bits) - reference))
    passed = worst <= 1.0
    passed = passed and model.db(0x3F800000) == 0
    passed = passed and model.db(0x41200000) == 2560
    passed = passed and model.db(0) == -32768 and model.db(0x80000000) == -32768
    passed = passed and model.db(0xBF800000) == -32768 and model.db(0x00400000) == -32768
    passed = passed and model.db(model.FP32_INFINITY) == 32767
    passed = passed and model.db(0x7F000000) == 32767 and model.db(0x00800000) == -32768
    report("dB conversion against 10*log10", passed, "max error %.3f LSB" % worst)


# Mapper and configuration checks

def sweep_config(**fields):
    defaults = dict(last_span=0, settle=0, avg=0, nch=0, main=0, margin=0, spans=[],
                    channels=[], segments=[], coefficients=[0] * 256)
    defaults.update(fields)
    return model.Config.from_fields(**defaults)


def check_config_rules():
    cases = [
        (dict(nch=5, main=4, channels=[(100, 10, 256), (130, 30, 256), (160, 10, 256),
                                       (200, 10, 256), (300, 10, 256)]), 0),
        (dict(nch=6), model.ERROR_CHANNEL),
        (dict(nch=3, main=3), model.ERROR_CHANNEL),
        (dict(nch=0, main=7), 0),
        (dict(nch=4, channels=[(100, 50, 1), (0, 0, 0), (0, 0, 0), (150, 0, 1)]),
         model.ERROR_CHANNEL),
        (dict(nch=4, channels=[(100, 50, 1), (0, 0, 0), (0, 0, 0), (151, 0, 1)]), 0),
        (dict(nch=3, channels=[(100, 50, 1), (0, 0, 0), (100, 50, 1)]), 0),
        (dict(nch=5, main=1, channels=[(0, 0, 0), (2040, 100, 1), (0, 0, 0), (0, 0, 0),
                                       (2047, 0, 1)]), model.ERROR_CHANNEL),
        (dict(segments=[(1, 10, 20, 0, 0), (1, 21, 30, 0, 0)]), 0),
        (dict(segments=[(1, 10, 20, 0, 0), (1, 20, 30, 0, 0)]), model.ERROR_SEGMENT),
        (dict(segments=[(1, 10, 9, 0, 0)]), model.ERROR_SEGMENT),
        (dict(segments=[(1, 50, 60, 0, 0), (0, 5, 1, 0, 0), (1, 10, 20, 0, 0)]),
         model.ERROR_SEGMENT),
        (dict(segments=[(1, 10, 20, 0, 0), (0, 5, 1, 0, 0), (1, 21, 21, 0, 0)]), 0),
        (dict(nch=7, segments=[(1, 10, 5, 0, 0)]), model.ERROR_CHANNEL | model.ERROR_SEGMENT),
    ]
    failures = sum(model.check_config(sweep_config(**fields)) != expected
                   for fields, expected in cases)
    report("configuration checks", failures == 0, "%d of %d wrong" % (failures, len(cases)))


def check_mapper():
    coefficients = [0] * 256
    for index in range(128):
        coefficients[128 + index] = struct_fp32(1.0 - index / 128.0)
    trace = [struct_fp32(1.0 + (p % 37) * 0.25) for p in range(2048)]
    trace[5] = 0
    config = sweep_config(
        nch=3, main=1, margin=-256,
        channels=[(10, 40, 700), (1000, 100, 300), (2040, 30, 2000)],
        segments=[(1, 0, 20, 512, 0), (0, 9, 3, 0, 0), (1, 100, 140, 0, -65536),
                  (1, 500, 536, 1400, 40000)],
        coefficients=coefficients)
    result = model.SweepResult()
    result.trace = trace
    model.map_trace(config, trace, result)

    # Recompute channels with plain floats
    passed = True
    for c, (center, half, step) in enumerate([(10, 40, 700), (1000, 100, 300), (2040, 30, 2000)]):
        total = 0.0
        for point in range(max(0, center - half), min(2047, center + half) + 1):
            index = min(127, abs(point - center) * step // 256)
            total += bits_to_float(trace[point]) * bits_to_float(coefficients[128 + index])
        passed = passed and abs(bits_to_float(result.channel_power[c]) / total - 1) < 1e-5
    passed = passed and result.channel_rel[1] == 0
    passed = passed and result.channel_rel[0] == result.channel_abs[0] - result.channel_abs[1]
    passed = passed and result.channel_power[3:] == [0, 0] and result.channel_abs[3:] == [0, 0]

    # Recompute the mask by brute force
    for index, (start, end, level, slope) in ((0, (0, 20, 512, 0)), (2, (100, 140, 0, -65536)),
                                              (3, (500, 536, 1400, 40000))):
        margins = [(level + math.floor((p - start) * slope / 256)
                    - round(2560 * math.log10(bits_to_float(trace[p]))) if trace[p] else 99999, p)
                   for p in range(start, end + 1)]
        best = min(margins)
        near = abs(result.segment_worst[index] - max(-32768, min(32767, best[0]))) <= 1
        passed = passed and near and result.segment_point[index] in range(start, end + 1)
    passed = passed and result.segment_worst[1] == 32767 and result.segment_point[1] == 0
    passed = passed and result.segment_worst[2] < -256 and result.limit_fail == 1
    report("channel integration and mask", passed)

    # Check ties keep the lower point
    flat = [0x3F800000] * 2048
    worst, point = model.segment_margin(flat, 10, 30, 0, 0)
    report("mask tie keeps lower point", worst == 0 and point == 10)


# End-to-end tone

def check_tone_sweep():
    n = 256
    coefficients = [0] * 256
    for position in range(n // 2):
        coefficients[position] = math.floor(
            65535 * (0.5 - 0.5 * math.cos(2 * math.pi * position / (n - 1))) + 0.5)
    config = sweep_config(last_span=1, settle=1, avg=1, spans=[(300, 1), (1000, 4)],
                          coefficients=coefficients)
    samples = []
    for bin_index in (20, -40):
        count = model.span_sample_count(1, 1, n)
        samples.append([(round(20000 * math.cos(2 * math.pi * bin_index * t / n)),
                         round(20000 * math.sin(2 * math.pi * bin_index * t / n)))
                        for t in range(count)])
    result = model.run_sweep(config, samples, n)
    peak_0 = max(range(300, 556), key=lambda p: bits_to_float(result.trace[p]))
    peak_1 = max(range(1000, 1064), key=lambda p: bits_to_float(result.trace[p]))
    expected_power = (20000 * 0.5) ** 2
    level = bits_to_float(result.trace[peak_0]) / expected_power
    passed = peak_0 == 300 + 128 + 20 and peak_1 == 1000 + (128 - 40) // 4
    passed = passed and 0.95 < level < 1.05 and result.perf_bins == 4 * n
    covered = set(range(300, 556)) | set(range(1000, 1064))
    passed = passed and all(bits == 0 for p, bits in enumerate(result.trace) if p not in covered)
    report("tone sweep lands on its point", passed,
           "peaks at %d and %d, level %.3f" % (peak_0, peak_1, level))


# Planted error

def check_planted_error():
    original = model.fft_stage_roles

    def wrong_roles(stages):
        first, second = original(stages)
        return first, second - {stages}

    print("planting an error: -j rule removed from the last stage")
    model.fft_stage_roles = wrong_roles
    try:
        detected = not check_fft("FFT with planted error (FAIL expected)")
    finally:
        model.fft_stage_roles = original
    restored = check_fft("FFT after restore")
    results[:] = [(name, passed) for name, passed in results
                  if not name.startswith("FFT with planted error")]
    report("planted error detected", detected and restored)


def main():
    print("model self-checks")
    check_constants()
    check_fft()
    check_fft_structure()
    check_framer()
    check_mapping()
    check_fp32_conversion()
    check_fp32_add()
    check_fma()
    check_fma_infinite_addend()
    check_db()
    check_config_rules()
    check_mapper()
    check_channel_overflow()
    check_tone_sweep()
    check_planted_error()
    failed = [name for name, passed in results if not passed]
    print("%d checks, %d failed" % (len(results), len(failed)))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
