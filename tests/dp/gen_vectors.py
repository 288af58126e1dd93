#!/usr/bin/env python3
"""Write datapath vectors (op, rounding mode, operands, expected result, cc, flags) from the reference model."""

import argparse
import os
import random
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dfu_arith  # noqa: E402
import dpd  # noqa: E402

OP_ADD, OP_SUB, OP_MUL, OP_CMP, OP_LOAD, OP_CONFIG, OP_NOP = 0, 1, 2, 3, 4, 5, 15


def word(text):
    return dpd.encode64(Decimal(text))


def finite(sign, coefficient, exponent):
    return dpd.encode64(Decimal((sign, tuple(int(c) for c in str(coefficient)), exponent)))


# DIRECTED CASES
def directed():
    cases = []

    def add(op, a, b, modes=range(5)):
        for mode in modes:
            cases.append((op, mode, a, b))

    # Subtraction that loses its top digit
    add(OP_SUB, word("1000000000000000E+1"), word("9999999999999999E+0"))
    add(OP_SUB, word("1000000000000000E+1"), word("12E-1"))
    add(OP_ADD, word("1000000000000000E+1"), word("-9999999999999999E+0"))
    add(OP_SUB, word("1000000000000000E+2"), word("1E+0"))
    add(OP_SUB, word("1000000000000000E+3"), word("1E+0"))
    add(OP_SUB, word("1000000000000000E+3"), word("1E-30"))
    add(OP_SUB, word("1E+0"), word("1000000000000000E+3"))

    # Carries, ties and cancellation
    add(OP_ADD, word("9999999999999999E+0"), word("1E+0"))
    add(OP_ADD, word("9999999999999999E+0"), word("5E-1"))
    add(OP_ADD, word("9999999999999998E+0"), word("5E-1"))
    add(OP_ADD, word("1234567890123456E+0"), word("5E-1"))
    add(OP_ADD, word("1234567890123455E+0"), word("5E-1"))
    add(OP_ADD, word("-1234567890123455E+0"), word("-5E-1"))
    add(OP_ADD, word("1234567890123455E+0"), word("5000000000000001E-16"))
    add(OP_SUB, word("1234567890123456E+0"), word("1234567890123456E+0"))
    add(OP_SUB, word("-0E+3"), word("0E-5"))
    add(OP_ADD, word("-0E+3"), word("0E-5"))
    add(OP_ADD, word("-0E+3"), word("-0E-5"))
    add(OP_ADD, word("0E+300"), word("5E+0"))
    add(OP_ADD, word("5E+300"), word("0E+0"))
    add(OP_ADD, word("5E+369"), word("-0E-398"))

    # Overflow of a sum in every mode
    add(OP_ADD, word("9999999999999999E+369"), word("1E+369"))
    add(OP_ADD, word("-9999999999999999E+369"), word("-5E+368"))
    add(OP_ADD, word("9999999999999999E+369"), word("4E+368"))

    # Products: exact, rounded, subnormal, zero, clamped and overflowing
    add(OP_MUL, word("9999999999999999E+0"), word("9999999999999999E+0"))
    add(OP_MUL, word("1234567890123456E+0"), word("1E+0"))
    add(OP_MUL, word("2E+0"), word("5E+0"))
    add(OP_MUL, word("1E-398"), word("1E-1"))
    add(OP_MUL, word("1E-398"), word("5E-1"))
    add(OP_MUL, word("-1E-398"), word("6E-1"))
    add(OP_MUL, word("1234567890123456E-398"), word("1E-10"))
    add(OP_MUL, word("1234567890123456E-200"), word("9999999999999999E-200"))
    add(OP_MUL, word("9999999999999999E-383"), word("1E-15"))
    add(OP_MUL, word("9999999999999999E-391"), word("9999999999999999E-15"))
    add(OP_MUL, word("1E+300"), word("1E+100"))
    add(OP_MUL, word("12E+300"), word("1E+69"))
    add(OP_MUL, word("12E+300"), word("1E+83"))
    add(OP_MUL, word("12E+300"), word("1E+84"))
    add(OP_MUL, word("9999999999999999E+369"), word("2E+0"))
    add(OP_MUL, word("-9999999999999999E+369"), word("2E+0"))
    add(OP_MUL, word("0E+300"), word("5E+300"))
    add(OP_MUL, word("-0E-300"), word("5E-300"))
    add(OP_MUL, word("3E+0"), word("-0E+0"))

    # Special values
    snan_a = word("sNaN123456789012345")
    qnan_b = word("-NaN42")
    add(OP_ADD, snan_a, qnan_b, modes=[0])
    add(OP_ADD, qnan_b, snan_a, modes=[0])
    add(OP_SUB, word("1E+0"), qnan_b, modes=[0])
    add(OP_MUL, qnan_b, word("sNaN7"), modes=[0])
    add(OP_MUL, word("NaN"), word("Infinity"), modes=[0])
    add(OP_ADD, word("Infinity"), word("-Infinity"), modes=[0])
    add(OP_SUB, word("Infinity"), word("Infinity"), modes=[0])
    add(OP_SUB, word("Infinity"), word("-Infinity"), modes=[0])
    add(OP_ADD, word("5E+0"), word("-Infinity"), modes=[0])
    add(OP_MUL, word("0E+0"), word("Infinity"), modes=[0])
    add(OP_MUL, word("-Infinity"), word("-3E+0"), modes=[0])
    add(OP_CMP, word("-Infinity"), word("-Infinity"), modes=[0])
    add(OP_CMP, word("-Infinity"), word("Infinity"), modes=[0])
    add(OP_CMP, word("Infinity"), word("5E+0"), modes=[0])
    add(OP_CMP, word("5E+0"), word("-Infinity"), modes=[0])
    add(OP_CMP, word("NaN"), word("5E+0"), modes=[0])
    add(OP_CMP, word("5E+0"), word("sNaN"), modes=[0])
    add(OP_CMP, word("0E+0"), word("-0E+5"), modes=[0])
    add(OP_CMP, word("1E+1"), word("10E+0"), modes=[0])
    add(OP_CMP, word("1E+20"), word("1E-20"), modes=[0])
    add(OP_CMP, word("-1E+20"), word("1E-20"), modes=[0])
    add(OP_CMP, word("1000000000000000E+1"), word("9999999999999999E+0"), modes=[0])

    # Non-canonical encodings: a declet with p and q set, a large MSD and an infinity with a payload
    non_canonical = word("1E+0") | (0b1101111110 << 0)
    add(OP_ADD, non_canonical, word("0E+0"), modes=[0])
    add(OP_MUL, non_canonical, word("3E+0"), modes=[0])
    add(OP_ADD, word("Infinity") | 0x123456789, word("1E+0"), modes=[0])
    add(OP_ADD, word("NaN") | (1 << 53) | (0x3FF << 40) | 0x3FE, word("1E+0"), modes=[0])

    # Pass-through packets
    add(OP_LOAD, 0, non_canonical, modes=[0])
    add(OP_LOAD, 0, 0xFFFFFFFFFFFFFFFF, modes=[0])
    add(OP_CONFIG, 0, 0xFEDCBA9876543210, modes=[0])
    add(OP_NOP, word("1E+0"), word("1E+0"), modes=[0])
    return cases


# RANDOM OPERANDS
def random_finite(rng, exponent=None):
    digits = rng.randint(1, 16)
    coefficient = rng.randrange(10 ** (digits - 1), 10 ** digits) if rng.random() < 0.95 else 0
    if rng.random() < 0.1:
        coefficient = int("9" * digits)
    if exponent is None:
        exponent = rng.randint(dpd.EXPONENT_MIN, dpd.EXPONENT_MAX)
    exponent = max(dpd.EXPONENT_MIN, min(dpd.EXPONENT_MAX, exponent))
    return finite(rng.getrandbits(1), coefficient, exponent)


def random_operand(rng, exponent=None):
    choice = rng.random()
    if choice < 0.03:
        return rng.getrandbits(64)
    if choice < 0.04:
        return (rng.getrandbits(1) << 63) | (0b11110 << 58) | rng.getrandbits(58)
    if choice < 0.05:
        return (rng.getrandbits(1) << 63) | (0b11111 << 58) | rng.getrandbits(58)
    return random_finite(rng, exponent)


def random_pair(rng, op):
    style = rng.random()
    if op == OP_MUL:
        if style < 0.3:
            # Products near Etiny or near the largest exponent
            target = rng.choice([dpd.EXPONENT_MIN - rng.randint(-20, 40), dpd.EXPONENT_MAX + rng.randint(-40, 20)])
            first = rng.randint(dpd.EXPONENT_MIN, dpd.EXPONENT_MAX)
            second = target - first
            return random_operand(rng, first), random_operand(rng, second)
        if style < 0.6:
            return random_operand(rng, rng.randint(-20, 20)), random_operand(rng, rng.randint(-20, 20))
        return random_operand(rng), random_operand(rng)
    if style < 0.6:
        base = rng.randint(dpd.EXPONENT_MIN, dpd.EXPONENT_MAX)
        return random_operand(rng, base), random_operand(rng, base + rng.randint(-20, 20))
    if style < 0.7:
        base = dpd.EXPONENT_MAX - rng.randint(0, 20)
        return random_operand(rng, base), random_operand(rng, base + rng.randint(-20, 20))
    return random_operand(rng), random_operand(rng)


def random_cases(rng, count, ops):
    cases = []
    for _ in range(count):
        op = rng.choice(ops)
        if op in (OP_LOAD, OP_CONFIG, OP_NOP):
            a, b = rng.getrandbits(64), rng.getrandbits(64)
        else:
            a, b = random_pair(rng, op)
        cases.append((op, rng.randint(0, 4), a, b))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1000, help="random packets of each arithmetic opcode")
    parser.add_argument("--directed", action="store_true")
    parser.add_argument("output")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    if arguments.directed:
        cases = directed()
    else:
        cases = []
        for op in (OP_ADD, OP_SUB, OP_MUL, OP_CMP):
            cases += random_cases(rng, arguments.count, [op])
        cases += random_cases(rng, arguments.count // 10, [OP_LOAD, OP_CONFIG, OP_NOP])
        rng.shuffle(cases)

    with open(arguments.output, "w") as handle:
        for op, mode, a, b in cases:
            result, cc, flags = dfu_arith.execute(op, a, b, mode)
            handle.write(f"{op:x} {mode:x} {a:016x} {b:016x} {result:016x} {cc:x} {flags:x}\n")


if __name__ == "__main__":
    main()
