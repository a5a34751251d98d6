#!/usr/bin/env python3
"""FMA test vectors with exact expected results."""

import argparse
import pathlib
import random
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fma_golden import (POSITIVE_INFINITY, decode, exponent_difference, fma_details,  # noqa: E402
                        round_exact)

CATEGORIES = [
    "random",
    "close_exponents",
    "near_cancel_d-2",
    "near_cancel_d-1",
    "near_cancel_d0",
    "near_cancel_d1",
    "near_add",
    "far_edges",
    "ties",
    "sticky_ties",
    "underflow",
    "overflow",
    "zeros",
    "infinite_addend",
]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def unpack(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def to_fp32(value):
    """Nearest FP32 word, or None when it would not be a normal number."""
    word, _ = round_exact(value)
    sign, exponent, _ = unpack(word)
    if exponent in (0, 255):
        return None
    return word


def two_bit_products():
    """Significand pairs whose product is 2^k * (2^m + 1), m = 24..47."""
    pairs = []
    for distance in range(24, 48):
        number = (1 << distance) + 1
        primes = []
        rest = number
        divisor = 2
        while divisor * divisor <= rest:
            while rest % divisor == 0:
                primes.append(divisor)
                rest //= divisor
            divisor += 1
        if rest > 1:
            primes.append(rest)
        divisors = {1}
        for prime in primes:
            divisors |= {value * prime for value in divisors}
        for first in sorted(divisors):
            second = number // first
            if first > second:
                continue
            scaled = []
            for value in (first, second):
                while value < (1 << 23):
                    value <<= 1
                scaled.append(value)
            if all(value < (1 << 24) for value in scaled):
                pairs.append((distance, scaled[0], scaled[1]))
    return pairs


def sparse_fraction(rng):
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randint(0, 22)
    return fraction


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []
        self.counts = {name: 0 for name in CATEGORIES}
        self.tie_count = 0
        self.flushed = 0
        self.overflows = 0
        self.product_overflows = 0

    def add(self, category, a, b, c):
        word, details = fma_details(a, b, c)
        self.vectors.append((a, b, c, word, CATEGORIES.index(category)))
        self.counts[category] += 1
        self.tie_count += details["tie"]
        self.flushed += details["flushed"]
        self.overflows += details["overflow"]

    def random_word(self, low=1, high=254, zero_share=0.03):
        rng = self.rng
        if rng.random() < zero_share:
            return pack(rng.getrandbits(1), 0, rng.getrandbits(23) if rng.random() < 0.5 else 0)
        return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))

    def factor_pair(self, low=60, high=190):
        """Two factors whose unnormalized product exponent stays in 1..254."""
        rng = self.rng
        while True:
            a = pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))
            b = pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))
            exponent_xy = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
            if 4 <= exponent_xy <= 250:
                return a, b, exponent_xy

    def small_width(self):
        """Bit width of an offset, mostly tiny for deep cancellation."""
        if self.rng.random() < 0.5:
            return self.rng.randint(0, 4)
        return self.rng.randint(5, 23)

    def random_operands(self, count):
        for _ in range(count):
            self.add("random", self.random_word(), self.random_word(), self.random_word())

    def close_exponents(self, count):
        rng = self.rng
        for _ in range(count):
            a, b, exponent_xy = self.factor_pair()
            difference = rng.randint(-40, 40)
            exponent_c = exponent_xy - difference
            if not 1 <= exponent_c <= 254:
                continue
            if rng.random() < 0.3:
                c = pack(rng.getrandbits(1), exponent_c, sparse_fraction(rng))
            else:
                c = pack(rng.getrandbits(1), exponent_c, rng.getrandbits(23))
            self.add("close_exponents", a, b, c)

    def near_cancel(self, wanted, count):
        """Addend close to minus the product, with d = wanted."""
        rng = self.rng
        made = 0
        while made < count:
            a, b, _ = self.factor_pair(low=1 if rng.random() < 0.1 else 60)
            _, exponent_a, _ = unpack(a)
            _, exponent_b, _ = unpack(b)

            # Steer the product next to 1 for d = 1 and next to 4 for d = -2
            if wanted in (1, -2):
                offset_a = rng.randint(0, (1 << self.small_width()) - 1)
                offset_b = rng.randint(0, (1 << self.small_width()) - 1)
                if wanted == 1:
                    fraction_a, fraction_b = offset_a, offset_b
                else:
                    fraction_a, fraction_b = 0x7FFFFF - offset_a, 0x7FFFFF - offset_b
                a = pack(rng.getrandbits(1), exponent_a, fraction_a)
                b = pack(rng.getrandbits(1), exponent_b, fraction_b)

            # Addend just across the binade edge, or close to minus the product
            exponent_xy = exponent_a + exponent_b - 127
            sign_c = 1 - ((a >> 31) ^ (b >> 31))
            step = rng.randint(0, (1 << self.small_width()) - 1)
            if wanted == 1:
                c = pack(sign_c, exponent_xy - 1, 0x7FFFFF - step)
            elif wanted == -2:
                c = pack(sign_c, exponent_xy + 2, step)
            else:
                product = decode(a) * decode(b)
                shift = rng.randint(1, 60)
                offset = Fraction(rng.randint(1, 1 << 20), 1 << 20) * Fraction(1, 1 << shift)
                target = product * (1 - offset if rng.random() < 0.5 else 1 + offset)
                c = to_fp32(-target)
            if c is None or not 1 <= (c >> 23) & 0xFF <= 254:
                continue
            if rng.random() < 0.05:
                c ^= 1
            if exponent_difference(a, b, c) != wanted:
                continue
            self.add(f"near_cancel_d{wanted}", a, b, c)
            made += 1

    def near_add(self, count):
        """Same-sign operands at d = -2..1."""
        rng = self.rng
        made = 0
        while made < count:
            a, b, exponent_xy = self.factor_pair()
            wanted = rng.randint(-2, 1)
            exponent_c = exponent_xy - wanted
            sign = (a >> 31) ^ (b >> 31)
            c = pack(sign, exponent_c, rng.getrandbits(23))
            self.add("near_add", a, b, c)
            made += 1

    def far_edges(self, count):
        """Path boundaries, long shifts and sticky bits at the window edge."""
        rng = self.rng
        differences = [2, 3, 4, -3, -4, -5, 23, 24, 25, 26, 27, 28, 29, 47, 48, 49, 50, 51, 52, 53,
                       -23, -24, -25, -26, -27, -28, -47, -48, -49, -50, -51, -52, -53,
                       60, 63, 64, 65, -63, -64, -65, 120, -120, 250, -250]
        made = 0
        while made < count:
            a, b, exponent_xy = self.factor_pair(low=1, high=254)
            difference = rng.choice(differences)
            exponent_c = exponent_xy - difference
            if not 1 <= exponent_c <= 254:
                continue
            style = rng.randint(0, 3)
            if style == 0:
                # single bits decide the sticky bit
                a = pack(a >> 31, (a >> 23) & 0xFF, sparse_fraction(rng))
                b = pack(b >> 31, (b >> 23) & 0xFF, sparse_fraction(rng))
                c = pack(rng.getrandbits(1), exponent_c, sparse_fraction(rng))
            elif style == 1:
                # powers of two on one side, for one-place normalization
                a = pack(a >> 31, (a >> 23) & 0xFF, 0)
                b = pack(b >> 31, (b >> 23) & 0xFF, 0 if rng.random() < 0.5 else 0x7FFFFF)
                c = pack(rng.getrandbits(1), exponent_c, rng.getrandbits(23))
            elif style == 2:
                c = pack(rng.getrandbits(1), exponent_c, 0x7FFFFF if rng.random() < 0.5 else 0)
            else:
                c = pack(rng.getrandbits(1), exponent_c, rng.getrandbits(23))
            self.add("far_edges", a, b, c)
            made += 1

    def ties(self, count):
        """Exact halfway cases, built and found by search."""
        rng = self.rng
        made = 0
        while made < count:
            style = rng.randint(0, 2)
            if style == 0:
                # power-of-two product plus k + 1/2 units in the last place
                exponent_a = rng.randint(100, 154)
                a = pack(rng.getrandbits(1), exponent_a, 0)
                b = pack(rng.getrandbits(1), rng.randint(60, 190), rng.getrandbits(23))
                product = decode(a) * decode(b)
                if product == 0:
                    continue
                _, exponent_p, _ = unpack(round_exact(product)[0])
                if not 30 <= exponent_p <= 240:
                    continue
                steps = 2 * rng.randint(0, 3) + 1
                half_unit = Fraction(2) ** (exponent_p - 127 - 24)
                c_value = half_unit * steps * (1 if rng.random() < 0.5 else -1)
                if rng.random() < 0.3:
                    c_value *= 2 ** rng.randint(1, 3)
                c = to_fp32(c_value)
                if c is None or decode(c) != c_value:
                    continue
            elif style == 1:
                # sparse operands at nearby exponents
                a, b, exponent_xy = self.factor_pair()
                a = pack(a >> 31, (a >> 23) & 0xFF, sparse_fraction(rng))
                b = pack(b >> 31, (b >> 23) & 0xFF, sparse_fraction(rng))
                exponent_c = exponent_xy - rng.randint(-30, 30)
                if not 1 <= exponent_c <= 254:
                    continue
                c = pack(rng.getrandbits(1), exponent_c, sparse_fraction(rng))
            else:
                # products with exactly 25 significant bits
                a, b, _ = self.factor_pair()
                a = pack(a >> 31, (a >> 23) & 0xFF, rng.getrandbits(23) | 1)
                b = pack(b >> 31, (b >> 23) & 0xFF, 0x400000 if rng.random() < 0.5 else 0x200000)
                c = 0 if rng.random() < 0.5 else pack(0, 1, 0)
            _, details = fma_details(a, b, c)
            if not details["tie"]:
                continue
            self.add("ties", a, b, c)
            made += 1

    def sticky_ties(self, count):
        """Halfway patterns next to bits that just leave the far-path window."""
        rng = self.rng
        pairs = two_bit_products()
        made = 0
        while made < count:
            exponent_a = rng.randint(90, 160)
            exponent_b = rng.randint(90, 160)
            exponent_xy = exponent_a + exponent_b - 127
            if rng.random() < 0.5:
                # product 2^k (2^m + 1) against a larger addend near its last place
                _, significand_a, significand_b = rng.choice(pairs)
                a = pack(rng.getrandbits(1), exponent_a, significand_a)
                b = pack(rng.getrandbits(1), exponent_b, significand_b)
                exponent_c = exponent_xy + rng.randint(22, 27)
                c = pack(rng.getrandbits(1), exponent_c, rng.choice([0, 1, 2, 0x7FFFFF, rng.getrandbits(23)]))
            else:
                # halfway product against an addend shifted to the window edge
                if rng.random() < 0.5:
                    significand_a = rng.randrange((1 << 23) + 1, 11184811, 2)
                    significand_b = 0xC00000
                else:
                    _, significand_a, significand_b = rng.choice(pairs)
                a = pack(rng.getrandbits(1), exponent_a, significand_a)
                b = pack(rng.getrandbits(1), exponent_b, significand_b)
                exponent_c = exponent_xy - rng.randint(20, 58)
                fraction_c = rng.choice([0, 0, 1, 1 << rng.randint(0, 22), sparse_fraction(rng)])
                c = pack(rng.getrandbits(1), exponent_c, fraction_c)
            if not 1 <= exponent_c <= 254:
                continue
            self.add("sticky_ties", a, b, c)
            made += 1

    def underflow(self, count):
        """Results around 2^-126, from products and from cancellation."""
        rng = self.rng
        made = 0
        while made < count:
            exponent_a = rng.randint(1, 126)
            exponent_b = 127 - exponent_a + rng.randint(-3, 3)
            if not 1 <= exponent_b <= 254:
                continue
            a = pack(rng.getrandbits(1), exponent_a, rng.getrandbits(23))
            b = pack(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
            style = rng.randint(0, 3)
            if style == 0:
                c = 0
            elif style == 1:
                c = pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
            elif style == 2:
                # product just under 2^-126 so that rounding decides
                significand_a = (1 << 23) | (a & 0x7FFFFF)
                exponent_b = 127 - exponent_a
                if not 1 <= exponent_b <= 254:
                    continue
                significand_b = ((1 << 47) - 1) // significand_a + rng.randint(-2, 2)
                if not (1 << 23) <= significand_b < (1 << 24):
                    continue
                b = pack(rng.getrandbits(1), exponent_b, significand_b)
                c = 0
            else:
                product = decode(a) * decode(b)
                target = -product * (1 + Fraction(rng.randint(-1 << 20, 1 << 20), 1 << (20 + rng.randint(1, 30))))
                c = to_fp32(target)
                if c is None:
                    continue
            self.add("underflow", a, b, c)
            made += 1

    def overflow(self, count):
        """Results around the largest finite value."""
        rng = self.rng
        largest = pack(0, 254, 0x7FFFFF)
        made = 0
        while made < count:
            style = rng.randint(0, 3)
            if style == 0:
                exponent_a = rng.randint(127, 254)
                exponent_b = 254 - exponent_a + 127 + rng.randint(-2, 2)
                if not 1 <= exponent_b <= 254:
                    continue
                a = pack(rng.getrandbits(1), exponent_a, rng.getrandbits(23))
                b = pack(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
                c = self.random_word(low=200, high=254, zero_share=0.2)
            elif style == 1:
                # largest value plus a product near half a unit in the last place
                sign = rng.getrandbits(1)
                c = largest | (sign << 31)
                a = pack(sign ^ rng.getrandbits(1) if rng.random() < 0.2 else sign, 127, 0)
                b = pack(0, 254 - 24 + rng.randint(-1, 1), rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
            elif style == 2:
                # product just under 2^128
                exponent_a = rng.randint(130, 250)
                significand_a = (1 << 23) | rng.getrandbits(23)
                a = pack(rng.getrandbits(1), exponent_a, significand_a)
                exponent_b = 254 + 127 - exponent_a
                significand_b = ((1 << 48) - 1) // significand_a - rng.randint(0, 3)
                if not 1 <= exponent_b <= 254 or not (1 << 23) <= significand_b < (1 << 24):
                    continue
                b = pack(rng.getrandbits(1), exponent_b - 1, significand_b)
                c = 0 if rng.random() < 0.5 else self.random_word(low=90, high=110)
            else:
                a = self.random_word(low=200, high=254)
                b = self.random_word(low=200, high=254)
                c = self.random_word(low=1, high=254)
            self.add("overflow", a, b, c)
            made += 1

    def zeros(self, count):
        """Zero and denormal operands, and exact cancellation to zero."""
        rng = self.rng
        made = 0
        while made < count:
            style = rng.randint(0, 3)
            zero = pack(rng.getrandbits(1), 0, 0 if rng.random() < 0.5 else rng.getrandbits(23))
            if style == 0:
                a, b = zero, self.random_word()
                if rng.random() < 0.5:
                    a, b = b, a
                c = self.random_word(zero_share=0.3)
            elif style == 1:
                a = self.random_word(low=40, high=200)
                b = self.random_word(low=40, high=200)
                c = zero
            elif style == 2:
                a = zero
                b = pack(rng.getrandbits(1), 0, rng.getrandbits(23))
                c = zero
            else:
                # exactly representable product cancelled by the addend
                a = pack(rng.getrandbits(1), rng.randint(100, 150), 0)
                b = self.random_word(low=60, high=190)
                product = decode(a) * decode(b)
                c = to_fp32(-product)
                if c is None or decode(c) != -product:
                    continue
            self.add("zeros", a, b, c)
            made += 1

    def infinite_addend(self, count):
        """Infinite addends, as from an overflowed accumulator, against finite products."""
        rng = self.rng
        largest = pack(0, 254, 0x7FFFFF)
        overflow_point = decode(largest) + Fraction(2) ** (127 - 24)
        # The significands 18631 * 2^9 and 1801 * 2^13 give a product halfway between the
        # largest value and 2^128, which rounds to infinity.
        fixed = [
            (pack(0, 253, 0x7FFFFF), pack(0, 128, 0)),
            (largest, pack(0, 127, 0)),
            (largest, pack(0, 127, 1)),
            (pack(0, 254, 0), pack(0, 128, 0)),
            (pack(0, 254, 9539072 - (1 << 23)), pack(0, 127, 14753792 - (1 << 23))),
            (pack(0, 127, 0), 0x7E967699),
            (0, largest),
            (pack(0, 0, 0x7FFFFF), largest),
            (pack(0, 1, 0), pack(0, 1, 0)),
        ]
        made = 0
        while made < count:
            style = rng.choices(range(6), weights=[5, 30, 25, 10, 15, 15])[0]
            if style == 0:
                # products at and around the largest finite value
                a, b = rng.choice(fixed)
            elif style == 1:
                # product a few units from the overflow point, on either side
                a = pack(0, rng.randint(127, 254), rng.getrandbits(23))
                b = to_fp32(overflow_point / decode(a))
                if b is None:
                    continue
                b += rng.randint(-3, 3)
                if not 1 <= (b >> 23) & 0xFF <= 254:
                    continue
            elif style == 2:
                # products of any magnitude
                a = self.random_word(zero_share=0)
                b = self.random_word(zero_share=0)
            elif style == 3:
                # zero products from a factor with exponent 0
                a = pack(0, 0, rng.getrandbits(23) if rng.random() < 0.5 else 0)
                b = self.random_word(zero_share=0)
                if rng.random() < 0.5:
                    a, b = b, a
            elif style == 4:
                # products near and below the smallest normal
                exponent_a = rng.randint(1, 126)
                a = pack(0, exponent_a, rng.getrandbits(23))
                b = pack(0, rng.randint(1, 127 - exponent_a), rng.getrandbits(23))
            else:
                a, b, _ = self.factor_pair()

            # Set the addend sign and the product sign from the count, for balance
            sign_c = made & 1
            sign_product = (made >> 1) & 1
            a = (a & 0x7FFFFFFF) | ((sign_product ^ (b >> 31)) << 31)
            c = POSITIVE_INFINITY | (sign_c << 31)
            if abs(decode(a) * decode(b)) >= overflow_point:
                self.product_overflows += 1
            self.add("infinite_addend", a, b, c)
            made += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()

    def scaled(count):
        return max(1, int(count * args.scale))

    generator = Generator(args.seed)
    generator.random_operands(scaled(30000))
    generator.close_exponents(scaled(40000))
    for wanted in (-2, -1, 0, 1):
        generator.near_cancel(wanted, scaled(8000))
    generator.near_add(scaled(8000))
    generator.far_edges(scaled(20000))
    generator.ties(scaled(6000))
    generator.sticky_ties(scaled(12000))
    generator.underflow(scaled(8000))
    generator.overflow(scaled(6000))
    generator.zeros(scaled(4000))
    generator.infinite_addend(scaled(6000))

    # Shuffle so that neighbours in the pipeline differ in kind
    generator.rng.shuffle(generator.vectors)

    with args.output.open("w") as handle:
        handle.write(f"{len(generator.vectors)}\n")
        for a, b, c, expected, category in generator.vectors:
            handle.write(f"{a:08x} {b:08x} {c:08x} {expected:08x} {category}\n")

    for index, name in enumerate(CATEGORIES):
        print(f"gen_vectors: category {index:2d} {name:18s} {generator.counts[name]:7d}")
    print(f"gen_vectors: {generator.tie_count} ties, {generator.flushed} flushed, "
          f"{generator.overflows} overflowed")
    print(f"gen_vectors: {generator.counts['infinite_addend']} infinite addends, "
          f"{generator.product_overflows} with a product past the overflow point")
    print(f"gen_vectors: wrote {len(generator.vectors)} vectors to {args.output}")


if __name__ == "__main__":
    main()
