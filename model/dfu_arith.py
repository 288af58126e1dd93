import decimal
from decimal import Decimal

import dpd

# OPCODES
OP_ADD = 0
OP_SUB = 1
OP_MUL = 2
OP_CMP = 3
OP_LOAD = 4
OP_CONFIG = 5
ARITHMETIC_OPS = (OP_ADD, OP_SUB, OP_MUL, OP_CMP)

# FLAG BITS, in the completion word's order
FLAG_INEXACT = 1
FLAG_UNDERFLOW = 2
FLAG_OVERFLOW = 4
FLAG_INVALID = 8

# CONDITION CODES
CC_ZERO = 0
CC_NEGATIVE = 1
CC_POSITIVE = 2
CC_NAN = 3
CC_EQUAL = 0
CC_LESS = 1
CC_GREATER = 2
CC_UNORDERED = 3

ROUNDING = {
    0: decimal.ROUND_HALF_EVEN,
    1: decimal.ROUND_HALF_UP,   # ties away from zero
    2: decimal.ROUND_CEILING,
    3: decimal.ROUND_FLOOR,
    4: decimal.ROUND_DOWN,
}

CONFIG_MASK = (1 << 44) - 1


def context(rmode):
    return decimal.Context(prec=dpd.PRECISION, Emax=384, Emin=-383, clamp=1,
                           rounding=ROUNDING.get(rmode, decimal.ROUND_HALF_EVEN),
                           traps=[], flags=[])


def _flags(ctx):
    flags = 0
    if ctx.flags[decimal.InvalidOperation]:
        flags |= FLAG_INVALID
    if ctx.flags[decimal.Overflow]:
        flags |= FLAG_OVERFLOW
    # The module raises Underflow only for a tiny result that is also inexact
    if ctx.flags[decimal.Underflow]:
        flags |= FLAG_UNDERFLOW
    if ctx.flags[decimal.Inexact]:
        flags |= FLAG_INEXACT
    return flags


def sign_code(value):
    if value.is_nan():
        return CC_NAN
    if value.is_zero():
        return CC_ZERO
    return CC_NEGATIVE if value.is_signed() else CC_POSITIVE


def compare(a, b):
    """Quiet compare of two Decimals: (condition code, flags)."""
    if a.is_nan() or b.is_nan():
        invalid = a.is_snan() or b.is_snan()
        return CC_UNORDERED, FLAG_INVALID if invalid else 0
    if a == b:
        return CC_EQUAL, 0
    return (CC_LESS if a < b else CC_GREATER), 0


def execute(op, a, b, rmode):
    """Execute one packet on 64-bit words: (result, cc, flags).

    b is the second operand as the datapath sees it, so for LOAD and CONFIG it
    is the memory operand.
    """
    if op == OP_LOAD:
        return b, 0, 0
    if op == OP_CONFIG:
        return b & CONFIG_MASK, 0, 0
    if op not in ARITHMETIC_OPS:
        return 0, 0, 0

    left = dpd.decode64(a)
    right = dpd.decode64(b)
    if op == OP_CMP:
        cc, flags = compare(left, right)
        return 0, cc, flags

    ctx = context(rmode)
    if op == OP_ADD:
        value = ctx.add(left, right)
    elif op == OP_SUB:
        value = ctx.subtract(left, right)
    else:
        value = ctx.multiply(left, right)
    return dpd.encode64(value), sign_code(value), _flags(ctx)


def flag_names(flags):
    names = []
    for bit, name in ((FLAG_INVALID, "invalid"), (FLAG_OVERFLOW, "overflow"),
                      (FLAG_UNDERFLOW, "underflow"), (FLAG_INEXACT, "inexact")):
        if flags & bit:
            names.append(name)
    return names
