import _pydecimal
import decimal
import random
import unittest
from decimal import Decimal

import dfu_arith
import dpd
from dfu_arith import OP_ADD, OP_SUB, OP_MUL, OP_CMP, OP_LOAD, OP_CONFIG
from dfu_arith import FLAG_INVALID, FLAG_OVERFLOW, FLAG_UNDERFLOW, FLAG_INEXACT

ETINY = dpd.EXPONENT_MIN
ETOP = dpd.EXPONENT_MAX


def word(text):
    return dpd.encode64(Decimal(text))


def run(op, a, b, rmode=0):
    result, cc, flags = dfu_arith.execute(op, word(a), word(b), rmode)
    return dpd.decode64(result), cc, flags


# IEEE 754-2008 ROUNDING, WRITTEN INDEPENDENTLY OF THE DECIMAL MODULE

def round_integer(coefficient, drop, negative, rmode):
    """Drop the last drop digits of coefficient, rounding as rmode says."""
    if drop <= 0:
        return coefficient * 10 ** -drop, False
    unit = 10 ** drop
    kept, rest = divmod(coefficient, unit)
    if rest == 0:
        return kept, False
    half = unit // 2
    if rmode == 1:
        up = rest >= half
    elif rmode == 2:
        up = not negative
    elif rmode == 3:
        up = negative
    elif rmode == 4:
        up = False
    else:
        up = rest > half or (rest == half and kept % 2 == 1)
    return kept + int(up), True


def ieee_result(sign, coefficient, exponent, rmode, zero_sign=None):
    """Deliver an exact finite result (coefficient at the preferred exponent) in decimal64."""
    if coefficient == 0:
        sign = zero_sign if zero_sign is not None else sign
        return Decimal((sign, (0,), min(max(exponent, ETINY), ETOP))), 0

    digits = len(str(coefficient))
    tiny = exponent + digits - 1 < -383
    if digits <= 16 and ETINY <= exponent <= ETOP:
        return Decimal((sign, tuple(map(int, str(coefficient))), exponent)), 0
    if digits <= 16 and exponent > ETOP:
        target, rounded, inexact = ETOP, coefficient * 10 ** (exponent - ETOP), False
    else:
        target = max(exponent + digits - 16, ETINY)
        rounded, inexact = round_integer(coefficient, target - exponent, sign == 1, rmode)
        if rounded == 10 ** 16:
            rounded //= 10
            target += 1

    if target > ETOP or rounded >= 10 ** 16:
        to_infinity = rmode in (0, 1, 5, 6, 7) or (rmode == 2 and not sign) or (rmode == 3 and sign)
        value = Decimal((sign, (0,), "F")) if to_infinity else Decimal((sign, (9,) * 16, ETOP))
        return value, FLAG_OVERFLOW | FLAG_INEXACT
    flags = FLAG_INEXACT if inexact else 0
    if tiny and inexact:
        flags |= FLAG_UNDERFLOW
    return Decimal((sign, tuple(map(int, str(rounded))), target)), flags


def ieee_execute(op, a, b, rmode):
    x, y = dpd.decode64(a), dpd.decode64(b)
    if x.is_nan() or y.is_nan():
        return None
    if op == OP_SUB:
        y = y.copy_negate()
    if op in (OP_ADD, OP_SUB):
        if x.is_infinite() or y.is_infinite():
            if x.is_infinite() and y.is_infinite() and x.is_signed() != y.is_signed():
                return Decimal("NaN"), FLAG_INVALID
            return (x if x.is_infinite() else y), 0
        exponent = min(x.as_tuple().exponent, y.as_tuple().exponent)
        total = (int(x.scaleb(-exponent)) if x else 0) + (int(y.scaleb(-exponent)) if y else 0)
        if total == 0:
            if x.is_signed() == y.is_signed():
                zero_sign = int(x.is_signed())
            else:
                zero_sign = int(rmode == 3)
            return ieee_result(0, 0, exponent, rmode, zero_sign)
        return ieee_result(int(total < 0), abs(total), exponent, rmode)
    sign = int(x.is_signed() != y.is_signed())
    if x.is_infinite() or y.is_infinite():
        if x.is_zero() or y.is_zero():
            return Decimal("NaN"), FLAG_INVALID
        return Decimal((sign, (0,), "F")), 0
    x_sign, x_digits, x_exponent = x.as_tuple()
    y_sign, y_digits, y_exponent = y.as_tuple()
    product = int("".join(map(str, x_digits))) * int("".join(map(str, y_digits)))
    return ieee_result(sign, product, x_exponent + y_exponent, rmode)


def random_word(rng):
    draw = rng.random()
    if draw < 0.2:
        return rng.getrandbits(64)
    digits = rng.randint(1, 16)
    coefficient = rng.randrange(10 ** digits)
    centre = rng.choice((0, ETINY, ETOP, -383, 300, -200))
    exponent = min(max(centre + rng.randint(-20, 20), ETINY), ETOP)
    return dpd.encode64(Decimal((rng.getrandbits(1), tuple(map(int, str(coefficient))), exponent)))


class HandChecked(unittest.TestCase):
    def test_preferred_exponents(self):
        self.assertEqual(str(run(OP_ADD, "12", "7.00")[0]), "19.00")
        self.assertEqual(str(run(OP_ADD, "1.20", "1.3")[0]), "2.50")
        self.assertEqual(str(run(OP_SUB, "1.3", "1.07")[0]), "0.23")
        self.assertEqual(str(run(OP_SUB, "1.3", "2.07")[0]), "-0.77")
        self.assertEqual(str(run(OP_MUL, "1.20", "3")[0]), "3.60")
        self.assertEqual(str(run(OP_MUL, "0.9", "0.8")[0]), "0.72")
        self.assertEqual(dpd.encode64(run(OP_ADD, "1.20", "1.3")[0]), 0x2230000000000150)

    def test_lost_top_digit(self):
        value, cc, flags = run(OP_SUB, "1000000000000000E+1", "9999999999999999E+0")
        self.assertEqual((dpd.encode64(value), cc, flags), (0x2238000000000001, 2, 0))
        value, cc, flags = run(OP_SUB, "1000000000000000E+1", "12E-1")
        self.assertEqual((str(value), flags), ("9999999999999999", FLAG_INEXACT))

    def test_overflow_by_mode(self):
        expected = {0: "Infinity", 1: "Infinity", 2: "Infinity",
                    3: "9.999999999999999E+384", 4: "9.999999999999999E+384"}
        for rmode, text in expected.items():
            value, cc, flags = run(OP_MUL, "1E+300", "1E+100", rmode)
            self.assertEqual((str(value), cc, flags), (text, 2, FLAG_OVERFLOW | FLAG_INEXACT))
            value, cc, flags = run(OP_MUL, "-1E+300", "1E+100", 5 - rmode if rmode in (2, 3) else rmode)
            self.assertEqual((str(value.copy_negate()), cc), (text, 1))

    def test_zero_signs(self):
        for rmode in range(5):
            value = run(OP_SUB, "5", "5", rmode)[0]
            self.assertEqual(value.is_signed(), rmode == 3)
            self.assertTrue(run(OP_ADD, "-0", "-0", rmode)[0].is_signed())
            self.assertTrue(run(OP_MUL, "-1E-300", "1E-300", rmode)[0].is_signed())

    def test_clamp_and_subnormal(self):
        self.assertEqual(str(run(OP_MUL, "1E+369", "1E+10")[0]), "1.0000000000E+379")
        self.assertEqual(run(OP_MUL, "1E+369", "1E+10")[2], 0)
        self.assertEqual(run(OP_MUL, "0E+300", "0E+300")[0].as_tuple().exponent, 369)
        self.assertEqual(run(OP_MUL, "1E-200", "1E-190")[2], 0)
        value, cc, flags = run(OP_MUL, "3E-200", "3E-199")
        self.assertEqual((str(value), flags), ("1E-398", FLAG_UNDERFLOW | FLAG_INEXACT))
        value, cc, flags = run(OP_MUL, "9999999999999999E-398", "1E-1")
        self.assertEqual((str(value), flags), ("1.000000000000000E-383", FLAG_UNDERFLOW | FLAG_INEXACT))

    def test_nan_propagation(self):
        cases = (("NaN1", "NaN2", "NaN1", 0), ("NaN1", "sNaN2", "NaN2", FLAG_INVALID),
                 ("sNaN1", "sNaN2", "NaN1", FLAG_INVALID), ("-sNaN7", "1", "-NaN7", FLAG_INVALID),
                 ("1", "-NaN999999999999999", "-NaN999999999999999", 0),
                 ("Inf", "sNaN123456789012345", "NaN123456789012345", FLAG_INVALID))
        for op in (OP_ADD, OP_SUB, OP_MUL):
            for a, b, expected, flags in cases:
                value, cc, raised = run(op, a, b)
                self.assertEqual(value.compare_total(Decimal(expected)), 0, (op, a, b, value))
                self.assertEqual((cc, raised), (3, flags))
        self.assertEqual(dfu_arith.execute(OP_ADD, word("Inf"), word("-Inf"), 0),
                         (0x7C00000000000000, 3, FLAG_INVALID))

    def test_compare(self):
        self.assertEqual(run(OP_CMP, "-0", "0E+5"), (Decimal(0), 0, 0))
        self.assertEqual(run(OP_CMP, "1.0", "2")[1:], (1, 0))
        self.assertEqual(run(OP_CMP, "Inf", "9999999999999999E+369")[1:], (2, 0))
        self.assertEqual(run(OP_CMP, "NaN", "1")[1:], (3, 0))
        self.assertEqual(run(OP_CMP, "1", "sNaN")[1:], (3, FLAG_INVALID))

    def test_other_opcodes(self):
        raw = 0x7BFFFFFFFFFFFFFF
        self.assertEqual(dfu_arith.execute(OP_LOAD, 0, raw, 3), (raw, 0, 0))
        self.assertEqual(dfu_arith.execute(OP_CONFIG, 0, raw, 0), (raw & (1 << 44) - 1, 0, 0))
        for op in range(6, 16):
            self.assertEqual(dfu_arith.execute(op, raw, raw, 0), (0, 0, 0))

    def test_reserved_modes_round_to_even(self):
        for rmode in (5, 6, 7):
            self.assertEqual(run(OP_ADD, "1000000000000001", "5E-1", rmode),
                             run(OP_ADD, "1000000000000001", "5E-1", 0))


class AgainstReferences(unittest.TestCase):
    def test_ieee_rounding(self):
        rng = random.Random(11)
        for _ in range(30000):
            op = rng.choice((OP_ADD, OP_SUB, OP_MUL))
            a, b, rmode = random_word(rng), random_word(rng), rng.randrange(5)
            expected = ieee_execute(op, a, b, rmode)
            if expected is None:
                continue
            result, cc, flags = dfu_arith.execute(op, a, b, rmode)
            self.assertEqual((result, flags), (dpd.encode64(expected[0]), expected[1]),
                             (op, hex(a), hex(b), rmode, str(expected[0])))

    def test_python_implementation_agrees(self):
        rng = random.Random(12)
        signals = {decimal.InvalidOperation: _pydecimal.InvalidOperation,
                   decimal.Overflow: _pydecimal.Overflow,
                   decimal.Underflow: _pydecimal.Underflow, decimal.Inexact: _pydecimal.Inexact}
        for _ in range(10000):
            a, b, rmode = random_word(rng), random_word(rng), rng.randrange(5)
            for name in ("add", "subtract", "multiply"):
                fast = dfu_arith.context(rmode)
                slow = _pydecimal.Context(prec=16, Emax=384, Emin=-383, clamp=1, traps=[], flags=[],
                                          rounding=dfu_arith.ROUNDING[rmode])
                x, y = dpd.decode64(a), dpd.decode64(b)
                value = getattr(fast, name)(x, y)
                other = getattr(slow, name)(_pydecimal.Decimal(str(x)), _pydecimal.Decimal(str(y)))
                self.assertEqual(str(value), str(other))
                for signal, twin in signals.items():
                    self.assertEqual(fast.flags[signal], slow.flags[twin])


if __name__ == "__main__":
    unittest.main()
