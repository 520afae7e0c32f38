#!/usr/bin/env python3
# FMA test vector generator

# The output is a $readmemh file, which cannot carry a header line. This
# script made tests/cases/fma_vectors.hex; each line is {a, b, c, result} as
# 32 hex digits, a in the top word. Rerun it to regenerate the file.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from itq_model import fma

RANDOM_COUNT = 2000
SEED = 0x17A


def word(sign, exponent, mantissa):
    return (sign << 31) | (exponent << 23) | mantissa


def random_normal(generator, low=1, high=254):
    return word(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def special_operands(generator):
    values = [
        0x00000000, 0x80000000,
        0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
        0x00800000, 0x80800000, 0x00800001,
        0x3F800000, 0xBF800000, 0x40000000, 0x3F000000,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
        0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
        0x33800000, 0x34000000, 0x3F800001, 0x3FFFFFFF,
    ]
    values += [random_normal(generator) for _ in range(5)]
    return values


def cancellation_cases(generator, count):
    # Pick c as the negated rounded product so the sum is zero or tiny
    cases = []
    for _ in range(count):
        a = random_normal(generator, 100, 154)
        b = random_normal(generator, 100, 154)
        product = fma(a, b, 0x80000000 if (a ^ b) >> 31 else 0)
        if product & 0x7F800000 in (0, 0x7F800000):
            continue
        cases.append((a, b, product ^ 0x80000000))
        cases.append((a, b ^ 0x80000000, product))
    return cases


def tie_cases(generator, count):
    # Make the exact sum land halfway between two fp32 values
    cases = []
    for _ in range(count):
        exponent = generator.randint(40, 200)
        mantissa = generator.getrandbits(23)
        c = word(generator.getrandbits(1), exponent, mantissa)
        half_ulp = word(0, exponent - 24, 0)
        sign = c >> 31
        cases.append((half_ulp | (sign << 31), 0x3F800000, c))
        cases.append((half_ulp | ((sign ^ 1) << 31), 0x3F800000, c))
        three_halves = word(0, exponent - 24, 0x400000)
        cases.append((three_halves | (sign << 31), 0x3F800000, c))
    return cases


def tiny_result_cases(generator, count):
    # Aim the product at the edge of the normal range from both sides
    cases = []
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(1, 126), generator.getrandbits(23))
        target_exponent = generator.choice([-127, -126, -125])
        a_exponent = ((a >> 23) & 0xFF) - 127
        b_exponent = target_exponent - a_exponent + 127
        if not 1 <= b_exponent <= 254:
            continue
        b = word(generator.getrandbits(1), b_exponent, generator.getrandbits(23))
        cases.append((a, b, 0))
        cases.append((a, b, 0x80000000))
        cases.append((a, b, word(generator.getrandbits(1), 1, generator.getrandbits(23))))

    # Add products that round up to exactly 2^-126
    below = 0x3F7FFFFF
    cases.append((below, 0x00800001, 0))
    cases.append((below, 0x00800000, 0))
    cases.append((0x3F7FFFFF, 0x00800000, 0x80000000))
    cases.append((0xBF7FFFFF, 0x00800000, 0))
    cases.append((0x3F800000, 0x00800000, 0x80000001))
    return cases


def overflow_cases(generator, count):
    cases = []
    for _ in range(count):
        a = word(generator.getrandbits(1), generator.randint(190, 254), generator.getrandbits(23))
        b = word(generator.getrandbits(1), generator.randint(190, 254), generator.getrandbits(23))
        cases.append((a, b, random_normal(generator)))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x73000000))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x72FFFFFF))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x73800000))
    cases.append((0xFF7FFFFF, 0x3F800000, 0xF3000000))
    return cases


def random_cases(generator, count):
    cases = []
    for _ in range(count):
        a = random_normal(generator)
        b = random_normal(generator, 64, 190)
        c = random_normal(generator, 64, 190)
        if generator.random() < 0.5:
            b = random_normal(generator, 110, 144)
            c = random_normal(generator, 110, 144)
            a = random_normal(generator, 110, 144)
        cases.append((a, b, c))
    return cases


def main():
    parser = argparse.ArgumentParser()
    default_output = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "fma_vectors.hex"
    parser.add_argument("--output", type=pathlib.Path, default=default_output)
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # Collect operand triples
    specials = special_operands(generator)
    cases = [(a, b, c) for a in specials[:12] for b in specials[12:24] for c in specials[::4]]
    cases += [(a, b, c) for a in specials for b in specials for c in (0, 0x80000000, 0x3F800000)
              if generator.random() < 0.12]
    cases += cancellation_cases(generator, 100)
    cases += tie_cases(generator, 60)
    cases += tiny_result_cases(generator, 80)
    cases += overflow_cases(generator, 40)
    cases += random_cases(generator, RANDOM_COUNT - len(cases) // 2)
    print(f"generated {len(cases)} cases")

    # Write one 128-bit word per line
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w") as handle:
        for a, b, c in cases:
            handle.write(f"{a:08x}{b:08x}{c:08x}{fma(a, b, c):08x}\n")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
