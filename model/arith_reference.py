#!/usr/bin/env python3
# =============================================================================
# arith_reference.py : exact rational reference for the model's arithmetic
# =============================================================================
"""Writes test vectors for the model check, each with results computed by
exact rational arithmetic from the arithmetic rules of the specification.

One line per vector, hexadecimal: accumulator (FP32), a and b (BF16), the
multiply-accumulate result (FP32) and the drain rounding of the accumulator
(BF16). The first line holds the count.
"""

import argparse
import random
from fractions import Fraction

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0


# -----------------------------------------------------------------------------
# Decoding
# -----------------------------------------------------------------------------
def decode(bits, exponent_bits, fraction_bits):
    """Returns (kind, sign, value); subnormal encodings are zeros."""
    sign = bits >> (exponent_bits + fraction_bits)
    exponent = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == (1 << exponent_bits) - 1:
        return ("nan" if fraction else "inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    magnitude = Fraction((1 << fraction_bits) + fraction, 1 << fraction_bits)
    magnitude *= Fraction(2) ** (exponent - bias)
    return ("num", sign, -magnitude if sign else magnitude)


def decode_bf16(bits):
    return decode(bits, 8, 7)


def decode_fp32(bits):
    return decode(bits, 8, 23)


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------
def round_to(value, significand_bits, fraction_bits):
    """Rounds a nonzero rational to nearest even with an unbounded exponent,
    then applies overflow to infinity and the flush of results below the
    smallest normal. Returns the encoding."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - (significand_bits - 1))
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << significand_bits:
        whole >>= 1
        exponent += 1
    total_bits = 1 + 8 + fraction_bits
    if exponent > 127:
        return (sign << (total_bits - 1)) | (0xFF << fraction_bits)
    if exponent < -126:
        return sign << (total_bits - 1)
    field = exponent + 127
    return (sign << (total_bits - 1)) | (field << fraction_bits) | (whole - (1 << (significand_bits - 1)))


def fma_reference(acc, a, b):
    kind_c, sign_c, value_c = decode_fp32(acc)
    kind_a, sign_a, value_a = decode_bf16(a)
    kind_b, sign_b, value_b = decode_bf16(b)
    sign_p = sign_a ^ sign_b

    if "nan" in (kind_a, kind_b, kind_c):
        return FP32_NAN
    product_infinite = "inf" in (kind_a, kind_b)
    product_zero = "zero" in (kind_a, kind_b)
    if product_infinite and product_zero:
        return FP32_NAN
    if product_infinite:
        if kind_c == "inf" and sign_c != sign_p:
            return FP32_NAN
        return (sign_p << 31) | 0x7F800000
    if kind_c == "inf":
        return acc

    product = Fraction(0) if product_zero else value_a * value_b
    total = value_c + product
    if total == 0:
        if kind_c == "zero" and product_zero:
            return 0x80000000 if (sign_c and sign_p) else 0
        return 0
    return round_to(total, 24, 23)


def drain_reference(value):
    kind, sign, number = decode_fp32(value)
    if kind == "nan":
        return BF16_NAN
    if kind == "inf":
        return (sign << 15) | 0x7F80
    if kind == "zero":
        return sign << 15
    return round_to(number, 8, 7)


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
BF16_CORNERS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x00FF, 0x3F80, 0xBF80,
    0x3F81, 0xBFFF, 0x4000, 0x7F7F, 0xFF7F, 0x7F00, 0x0100, 0x7F80, 0xFF80,
    0x7FC0, 0xFFC1, 0x7F81, 0x1A00, 0x9980, 0x3980, 0x4B80, 0x3300,
]

FP32_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F808000, 0x3F818000, 0x3F808001,
    0x3F7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7F8000, 0x7F7F7FFF, 0x7F800000,
    0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x00FFFFFF, 0x4B800000,
    0x33800000,
]


def random_near(generator):
    """An accumulator and a product of similar magnitude, so that carries,
    cancellation and ties are frequent."""
    exponent_c = generator.randint(1, 254)
    gap = generator.choice([0, 0, 1, -1, 2, -2, 8, -8, 16, -16, 23, -23, 24, -24, 25, -25,
                            generator.randint(-40, 40), generator.randint(-300, 300)])
    product_exponent = exponent_c + gap
    exponent_a = generator.randint(1, 254)
    exponent_b = product_exponent + 127 - exponent_a
    if not 1 <= exponent_b <= 254:
        exponent_b = generator.randint(1, 254)
    fraction_c = generator.choice([0, 1, 0x7FFFFF, 0x400000, generator.getrandbits(23)])
    acc = (generator.getrandbits(1) << 31) | (exponent_c << 23) | fraction_c
    a = (generator.getrandbits(1) << 15) | (exponent_a << 7) | generator.getrandbits(7)
    b = (generator.getrandbits(1) << 15) | (exponent_b << 7) | generator.getrandbits(7)
    return acc, a, b


def vectors(count, seed):
    generator = random.Random(seed)
    for acc in FP32_CORNERS:
        for a in BF16_CORNERS:
            for b in BF16_CORNERS:
                yield acc, a, b
    for _ in range(count):
        choice = generator.random()
        if choice < 0.6:
            yield random_near(generator)
        elif choice < 0.8:
            yield generator.getrandbits(32), generator.getrandbits(16), generator.getrandbits(16)
        else:
            yield (generator.choice(FP32_CORNERS + [generator.getrandbits(32)]),
                   generator.choice(BF16_CORNERS + [generator.getrandbits(16)]),
                   generator.choice(BF16_CORNERS + [generator.getrandbits(16)]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=40000, help="random vectors after the corners")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    for acc, a, b in vectors(arguments.count, arguments.seed):
        lines.append("%08x%04x%04x%08x%04x" % (acc, a, b, fma_reference(acc, a, b), drain_reference(acc)))
    with open(arguments.out, "w") as stream:
        stream.write("%028x\n" % len(lines))
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
