#!/usr/bin/env python3
# aclr_sem reference model

import math
import os
import sys
from fractions import Fraction

STATUS = 0x002
SWEEP = 0x004
MARGIN = 0x005
SPAN = 0x010
CH_RANGE = 0x020
CH_STEP = 0x028
SEG_RANGE = 0x030
SEG_LEVEL = 0x040
SEG_SLOPE = 0x050
CH_POWER = 0x080
CH_DB = 0x088
SEG_RESULT = 0x090
PERF_BINS = 0x0A0
COEFF = 0x100

ERROR_CHANNEL = 1 << 2
ERROR_SEGMENT = 1 << 3

SPANS = 16
CHANNELS = 5
SEGMENTS = 16
POINTS = 2048
LAST_POINT = POINTS - 1
WEIGHT_BASE = 128
WEIGHT_LAST = 127

FP32_INFINITY = 0x7F800000
DB_LOG_SCALE = 197283


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2_exact(n):
    if n < 2 or n & (n - 1):
        raise ValueError("FFT size must be a power of two: %d" % n)
    return n.bit_length() - 1


# Configuration registers

class Config:
    def __init__(self, registers=None, coefficients=None):
        self.registers = dict(registers or {})
        self.coefficients = list(coefficients or [0] * 256)
        if len(self.coefficients) != 256:
            raise ValueError("256 coefficient words expected")

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            if COEFF <= address < COEFF + 256:
                config.coefficients[address - COEFF] = data & 0xFFFFFFFF
            else:
                config.registers[address] = data & 0xFFFFFFFF
        return config

    @classmethod
    def from_fields(cls, last_span, settle, avg, nch, main, margin, spans,
                    channels, segments, coefficients):
        registers = {}
        registers[SWEEP] = ((last_span & 0xF) | (settle & 0xF) << 4
                            | (avg & 0x7) << 8 | (nch & 0x7) << 12
                            | (main & 0x7) << 16)
        registers[MARGIN] = margin & 0xFFFF
        spans = list(spans) + [(0, 1)] * (SPANS - len(spans))
        for index, (offset, bins_per_point) in enumerate(spans):
            registers[SPAN + index] = ((offset & 0x7FF)
                                       | ((bins_per_point - 1) & 0x7) << 16)
        channels = list(channels) + [(0, 0, 0)] * (CHANNELS - len(channels))
        for index, (center, half, step) in enumerate(channels):
            registers[CH_RANGE + index] = (center & 0x7FF) | (half & 0x7FF) << 16
            registers[CH_STEP + index] = step & 0xFFFF
        segments = list(segments) + [(0, 0, 0, 0, 0)] * (SEGMENTS - len(segments))
        for index, (enable, start, end, level, slope) in enumerate(segments):
            registers[SEG_RANGE + index] = ((start & 0x7FF) | (end & 0x7FF) << 16
                                            | (1 if enable else 0) << 31)
            registers[SEG_LEVEL + index] = level & 0xFFFF
            registers[SEG_SLOPE + index] = slope & 0xFFFFFF
        return cls(registers, coefficients)

    def writes(self):
        order = [SWEEP, MARGIN]
        order += [SPAN + i for i in range(SPANS)]
        order += [CH_RANGE + c for c in range(CHANNELS)]
        order += [CH_STEP + c for c in range(CHANNELS)]
        order += [SEG_RANGE + i for i in range(SEGMENTS)]
        order += [SEG_LEVEL + i for i in range(SEGMENTS)]
        order += [SEG_SLOPE + i for i in range(SEGMENTS)]
        result = [(address, self.registers.get(address, 0)) for address in order]
        result += [(COEFF + n, word) for n, word in enumerate(self.coefficients)]
        return result

    def register(self, address):
        return self.registers.get(address, 0)

    @property
    def last_span(self):
        return self.register(SWEEP) & 0xF

    @property
    def settle(self):
        return (self.register(SWEEP) >> 4) & 0xF

    @property
    def avg(self):
        return (self.register(SWEEP) >> 8) & 0x7

    @property
    def nch(self):
        return (self.register(SWEEP) >> 12) & 0x7

    @property
    def main(self):
        return (self.register(SWEEP) >> 16) & 0x7

    @property
    def margin(self):
        return signed(self.register(MARGIN), 16)

    def span(self, index):
        word = self.register(SPAN + index)
        return word & 0x7FF, ((word >> 16) & 0x7) + 1

    def channel(self, index):
        word = self.register(CH_RANGE + index)
        return word & 0x7FF, (word >> 16) & 0x7FF, self.register(CH_STEP + index) & 0xFFFF

    def segment(self, index):
        word = self.register(SEG_RANGE + index)
        return ((word >> 31) & 1, word & 0x7FF, (word >> 16) & 0x7FF,
                signed(self.register(SEG_LEVEL + index), 16),
                signed(self.register(SEG_SLOPE + index), 24))


def channel_range(center, half):
    return max(0, center - half), min(LAST_POINT, center + half)


def check_config(config):
    errors = 0

    # Check channel count, main channel and c / c+3 overlap
    nch = config.nch
    if nch > CHANNELS or (nch > 0 and config.main >= nch):
        errors |= ERROR_CHANNEL
    else:
        for c in range(nch - 3):
            low_a, high_a = channel_range(*config.channel(c)[:2])
            low_b, high_b = channel_range(*config.channel(c + 3)[:2])
            if max(low_a, low_b) <= min(high_a, high_b):
                errors |= ERROR_CHANNEL

    # Check enabled segments for order and overlap
    previous_end = None
    for index in range(SEGMENTS):
        enable, start, end, _, _ = config.segment(index)
        if not enable:
            continue
        if start > end:
            errors |= ERROR_SEGMENT
        if previous_end is not None and start <= previous_end:
            errors |= ERROR_SEGMENT
        previous_end = end
    return errors


# IEEE binary32 helpers

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_to_fraction(bits):
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 255:
        raise ValueError("FP32 infinity or NaN operand: %08x" % bits)
    if exponent == 0:
        value = Fraction(fraction, 1 << 149)
    else:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def _split_exponent(magnitude):
    numerator, denominator = magnitude.numerator, magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


def _round_scaled(magnitude, shift):
    if shift >= 0:
        numerator = magnitude.numerator << shift
        denominator = magnitude.denominator
    else:
        numerator = magnitude.numerator
        denominator = magnitude.denominator << -shift
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def fraction_to_fp32(value, flush_to_zero=False):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = _split_exponent(magnitude)

    # Round the significand to 24 bits, or to the subnormal grid
    # With flushing, tininess is judged after rounding to 24 bits, so a result
    # that rounds up to the smallest normal is kept.
    if exponent < -126 and not flush_to_zero:
        significand = _round_scaled(magnitude, 149)
        return sign << 31 | significand
    significand = _round_scaled(magnitude, 23 - exponent)
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # Apply flush and overflow
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | FP32_INFINITY
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23))


def fp32_add(a, b):
    return fraction_to_fp32(fp32_to_fraction(a) + fp32_to_fraction(b))


def fp32_fma_daz(a, b, c):
    # Keep an overflowed accumulator, an infinite addend plus a finite product
    _, exponent_c, fraction_c = fp32_fields(c)
    if exponent_c == 255 and fraction_c == 0 and all(fp32_fields(bits)[1] != 255
                                                     for bits in (a, b)):
        return c

    operands = []
    for bits in (a, b, c):
        sign, exponent, _ = fp32_fields(bits)
        if exponent == 255:
            raise ValueError("FMA operand infinite or NaN: %08x" % bits)
        operands.append(Fraction(0) if exponent == 0 else fp32_to_fraction(bits))
    exact = operands[0] * operands[1] + operands[2]
    return fraction_to_fp32(exact, flush_to_zero=True)


# dB conversion

LOG2_TABLE = [math.floor(math.log2(1 + n / 64) * 65536 + 0.5) for n in range(65)]


def db(bits):
    sign, exponent, fraction = fp32_fields(bits)
    if exponent == 255:
        if fraction:
            raise ValueError("dB of NaN: %08x" % bits)
        return -32768 if sign else 32767
    if sign or exponent == 0:
        return -32768
    index = fraction >> 17
    remainder = fraction & 0x1FFFF
    low = LOG2_TABLE[index]
    high = LOG2_TABLE[index + 1]
    log2_value = (exponent - 127) * 65536 + low + (((high - low) * remainder) >> 17)
    return sat16((log2_value * DB_LOG_SCALE + (1 << 23)) >> 24)


# FFT

def twiddle_rom(n):
    real = []
    imaginary = []
    for t in range(n):
        real.append(math.floor(math.cos(2 * math.pi * t / n) * 32767 + 0.5))
        imaginary.append(math.floor(-math.sin(2 * math.pi * t / n) * 32767 + 0.5))
    return real, imaginary


def fft_stage_roles(stages):
    first = set()
    second = set()
    stage = stages - 1
    while stage >= 1:
        first.add(stage)
        second.add(stage + 1)
        stage -= 2
    return first, second


def fft(real, imaginary, n, rom=None):
    stages = log2_exact(n)
    if rom is None:
        rom = twiddle_rom(n)
    rom_real, rom_imaginary = rom
    first, second = fft_stage_roles(stages)
    a_real = list(real)
    a_imaginary = list(imaginary)
    for stage in range(1, stages + 1):

        # Multiply by W_m^e ahead of the first stage of a pair
        # Elements with e = 0 also pass through the multiplier with ROM word 0
        # (32767, 0), so values beyond +-16384 move by one LSB there.
        group = 1 << (stage + 1)
        if stage in first and group >= 8:
            quarter = group // 4
            for position in range(n):
                p = position % group
                e = (p % quarter) * (0, 2, 1, 3)[p // quarter]
                t = e * n // group
                wr = rom_real[t]
                wi = rom_imaginary[t]
                xr = a_real[position]
                xi = a_imaginary[position]
                a_real[position] = sat16((xr * wr - xi * wi + 16384) >> 15)
                a_imaginary[position] = sat16((xr * wi + xi * wr + 16384) >> 15)

        # Run the butterflies of this stage
        m = 1 << stage
        half = m // 2
        rotate_from = m // 4 if stage in second else m
        for g in range(0, n, m):
            for j in range(half):
                top = g + j
                bottom = top + half
                ur = a_real[top]
                ui = a_imaginary[top]
                if j >= rotate_from:
                    tr = a_imaginary[bottom]
                    ti = -a_real[bottom]
                else:
                    tr = a_real[bottom]
                    ti = a_imaginary[bottom]
                # Saturate: a saturated twiddle product of -32768 against +32767 reaches +32768
                a_real[top] = sat16((ur + tr + 1) >> 1)
                a_imaginary[top] = sat16((ui + ti + 1) >> 1)
                a_real[bottom] = sat16((ur - tr + 1) >> 1)
                a_imaginary[bottom] = sat16((ui - ti + 1) >> 1)
    return a_real, a_imaginary


# Framer

def window_weight(coefficients, n, position):
    if position >= n // 2:
        position = n - 1 - position
    return coefficients[position] & 0xFFFF


def frame_input(samples, frame, coefficients, n):
    stages = log2_exact(n)
    real = []
    imaginary = []
    base = frame * (n // 2)
    for j in range(n):
        position = bit_reverse(j, stages)
        weight = window_weight(coefficients, n, position)
        i, q = samples[base + position]
        real.append((i * weight + 32768) >> 16)
        imaginary.append((q * weight + 32768) >> 16)
    return real, imaginary


def span_sample_count(settle, avg, n):
    return (settle + (1 << avg) + 1) * (n // 2)


# Power and bin-to-point mapping

def bin_point(k, offset, bins_per_point, n):
    shifted = k ^ (n // 2)
    r = (-(n // 2)) % bins_per_point
    return offset + (shifted + r) // bins_per_point


def frame_points(real, imaginary, offset, bins_per_point, avg, n):
    sums = []
    for k in range(n):
        point = bin_point(k, offset, bins_per_point, n)
        if point > LAST_POINT:
            continue
        power = real[k] * real[k] + imaginary[k] * imaginary[k]
        if sums and sums[-1][0] == point:
            sums[-1][1] += power
        else:
            sums.append([point, power])
    return [(point, fraction_to_fp32(Fraction(total, 1 << avg))) for point, total in sums]


# Sweep

class SweepResult:
    def __init__(self):
        self.trace = [0] * POINTS
        self.channel_power = [0] * CHANNELS
        self.channel_abs = [0] * CHANNELS
        self.channel_rel = [0] * CHANNELS
        self.segment_worst = [32767] * SEGMENTS
        self.segment_point = [0] * SEGMENTS
        self.limit_fail = 0
        self.perf_bins = 0

    def registers(self):
        result = []
        for c in range(CHANNELS):
            result.append((CH_POWER + c, self.channel_power[c]))
        for c in range(CHANNELS):
            word = (self.channel_rel[c] & 0xFFFF) << 16 | (self.channel_abs[c] & 0xFFFF)
            result.append((CH_DB + c, word))
        for i in range(SEGMENTS):
            word = (self.segment_point[i] & 0x7FF) << 16 | (self.segment_worst[i] & 0xFFFF)
            result.append((SEG_RESULT + i, word))
        result.append((STATUS, self.limit_fail << 2))
        result.append((PERF_BINS, self.perf_bins & 0xFFFFFFFF))
        return result


def accumulate_spans(config, span_samples, n, rom=None):
    if rom is None:
        rom = twiddle_rom(n)
    trace = [0] * POINTS
    perf_bins = 0
    settle = config.settle
    frames = 1 << config.avg
    needed = span_sample_count(settle, config.avg, n)
    for index in range(config.last_span + 1):
        samples = span_samples[index]
        if len(samples) < needed:
            raise ValueError("span %d has %d samples, %d needed" % (index, len(samples), needed))
        offset, bins_per_point = config.span(index)
        for frame in range(settle, settle + frames):
            real, imaginary = frame_input(samples, frame, config.coefficients, n)
            real, imaginary = fft(real, imaginary, n, rom)
            perf_bins += n
            for point, value in frame_points(real, imaginary, offset, bins_per_point,
                                             config.avg, n):
                trace[point] = fp32_add(trace[point], value)
    return trace, perf_bins


def integrate_channel(trace, coefficients, center, half, step):
    low, high = channel_range(center, half)
    accumulator = 0
    for point in range(low, high + 1):
        index = min(WEIGHT_LAST, (abs(point - center) * step) >> 8)
        weight = coefficients[WEIGHT_BASE + index]
        accumulator = fp32_fma_daz(trace[point], weight, accumulator)
    return accumulator


def segment_margin(trace, start, end, level, slope):
    worst = None
    worst_point = 0
    for point in range(start, end + 1):
        mask = level + (((point - start) * slope) >> 8)
        margin = mask - db(trace[point])
        if worst is None or margin < worst:
            worst = margin
            worst_point = point
    return sat16(worst), worst_point


def map_trace(config, trace, result):
    nch = config.nch

    # Integrate channels
    for c in range(nch):
        center, half, step = config.channel(c)
        result.channel_power[c] = integrate_channel(trace, config.coefficients,
                                                    center, half, step)
        result.channel_abs[c] = db(result.channel_power[c])
    for c in range(nch):
        result.channel_rel[c] = sat16(result.channel_abs[c] - result.channel_abs[config.main])

    # Evaluate the mask
    fail = 0
    for i in range(SEGMENTS):
        enable, start, end, level, slope = config.segment(i)
        if not enable:
            continue
        worst, point = segment_margin(trace, start, end, level, slope)
        result.segment_worst[i] = worst
        result.segment_point[i] = point
        if worst < config.margin:
            fail = 1
    result.limit_fail = fail


def run_sweep(config, span_samples, n):
    errors = check_config(config)
    if errors:
        raise ValueError("start refused, error bits %02x" % errors)
    result = SweepResult()
    result.trace, result.perf_bins = accumulate_spans(config, span_samples, n)
    map_trace(config, result.trace, result)
    return result


# Case files

def read_lines(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                yield line


def read_case(folder):
    settings = {}
    for line in read_lines(os.path.join(folder, "case.txt")):
        key, value = line.split("=", 1)
        settings[key.strip()] = value.strip()
    writes = []
    for line in read_lines(os.path.join(folder, "config.txt")):
        address, data = line.split()
        writes.append((int(address, 16), int(data, 16)))
    config = Config.from_writes(writes)
    span_samples = []
    for index in range(config.last_span + 1):
        samples = []
        for line in read_lines(os.path.join(folder, "samples_%d.txt" % index)):
            word = int(line, 16)
            samples.append((signed(word >> 16, 16), signed(word, 16)))
        span_samples.append(samples)
    return settings, config, span_samples


def read_expected(folder):
    trace = [int(line, 16) for line in read_lines(os.path.join(folder, "expect_trace.txt"))]
    registers = []
    for line in read_lines(os.path.join(folder, "expect_regs.txt")):
        address, data = line.split()
        registers.append((int(address, 16), int(data, 16)))
    return trace, registers


def verify_case(folder):
    settings, config, span_samples = read_case(folder)
    n = int(settings["n"])
    result = run_sweep(config, span_samples, n)
    trace, registers = read_expected(folder)
    mismatches = 0
    if len(trace) != POINTS:
        print("  %s: expect_trace has %d lines" % (folder, len(trace)))
        mismatches += 1
    for point, (expected, actual) in enumerate(zip(trace, result.trace)):
        if expected != actual:
            mismatches += 1
            if mismatches <= 5:
                print("  point %d: file %08x model %08x" % (point, expected, actual))
    if registers != result.registers():
        mismatches += 1
        print("  result registers differ")
    return mismatches == 0


def main(arguments):
    if not arguments:
        print("usage: aclr_model.py CASE_FOLDER...")
        return 2
    failed = 0
    for folder in arguments:
        passed = verify_case(folder)
        print("%s %s" % ("PASS" if passed else "FAIL", folder))
        failed += 0 if passed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
