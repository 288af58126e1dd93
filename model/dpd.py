from decimal import Decimal

PRECISION = 16
BIAS = 398
EXPONENT_MIN = -398  # exponent of the least significant digit (Etiny)
EXPONENT_MAX = 369   # 384 - 16 + 1
COEFFICIENT_MAX = 10 ** PRECISION - 1
PAYLOAD_LIMIT = 10 ** (PRECISION - 1)

SIGN_BIT = 1 << 63
TRAILING_MASK = (1 << 50) - 1


def _bit(value, position):
    return (value >> position) & 1


# DECLETS (IEEE 754-2008, 3.5.2)

def declet_decode(declet):
    """Return the value 0..999 of a 10-bit declet, canonical or not."""
    p, q, r = _bit(declet, 9), _bit(declet, 8), _bit(declet, 7)
    s, t, u = _bit(declet, 6), _bit(declet, 5), _bit(declet, 4)
    v, w, x, y = _bit(declet, 3), _bit(declet, 2), _bit(declet, 1), _bit(declet, 0)
    pqr = declet >> 7
    stu = (declet >> 4) & 7
    wxy = declet & 7

    if v == 0:
        digits = (pqr, stu, wxy)
    elif (w, x) == (0, 0):
        digits = (pqr, stu, 8 + y)
    elif (w, x) == (0, 1):
        digits = (pqr, 8 + u, 4 * s + 2 * t + y)
    elif (w, x) == (1, 0):
        digits = (8 + r, stu, 4 * p + 2 * q + y)
    elif (s, t) == (0, 0):
        digits = (8 + r, 8 + u, 4 * p + 2 * q + y)
    elif (s, t) == (0, 1):
        digits = (8 + r, 4 * p + 2 * q + u, 8 + y)
    elif (s, t) == (1, 0):
        digits = (pqr, 8 + u, 8 + y)
    else:
        # p and q are ignored here, which gives the 24 non-canonical declets
        digits = (8 + r, 8 + u, 8 + y)

    return 100 * digits[0] + 10 * digits[1] + digits[2]


def declet_encode(value):
    """Return the canonical declet of 0..999."""
    if not 0 <= value <= 999:
        raise ValueError(f"declet value out of range: {value}")
    hundreds, tens, units = value // 100, (value // 10) % 10, value % 10
    a, e, i = hundreds >> 3, tens >> 3, units >> 3
    b, c, d = _bit(hundreds, 2), _bit(hundreds, 1), _bit(hundreds, 0)
    f, g, h = _bit(tens, 2), _bit(tens, 1), _bit(tens, 0)
    j, k, m = _bit(units, 2), _bit(units, 1), _bit(units, 0)

    large = (a, e, i)
    if large == (0, 0, 0):
        bits = (b, c, d, f, g, h, 0, j, k, m)
    elif large == (0, 0, 1):
        bits = (b, c, d, f, g, h, 1, 0, 0, m)
    elif large == (0, 1, 0):
        bits = (b, c, d, j, k, h, 1, 0, 1, m)
    elif large == (1, 0, 0):
        bits = (j, k, d, f, g, h, 1, 1, 0, m)
    elif large == (1, 1, 0):
        bits = (j, k, d, 0, 0, h, 1, 1, 1, m)
    elif large == (1, 0, 1):
        bits = (f, g, d, 0, 1, h, 1, 1, 1, m)
    elif large == (0, 1, 1):
        bits = (b, c, d, 1, 0, h, 1, 1, 1, m)
    else:
        bits = (0, 0, d, 1, 1, h, 1, 1, 1, m)

    declet = 0
    for bit in bits:
        declet = (declet << 1) | bit
    return declet


def trailing_decode(trailing):
    """Return the 15-digit value of a 50-bit trailing significand."""
    value = 0
    for index in range(4, -1, -1):
        value = 1000 * value + declet_decode((trailing >> (10 * index)) & 0x3FF)
    return value


def trailing_encode(value):
    trailing = 0
    for index in range(5):
        trailing |= declet_encode(value % 1000) << (10 * index)
        value //= 1000
    return trailing


# DECIMAL64 WORDS

def _digits_tuple(value):
    return tuple(int(character) for character in str(value))


def decode64(word):
    """Return the Decimal that a 64-bit decimal64 word encodes."""
    if not 0 <= word < 1 << 64:
        raise ValueError(f"not a 64-bit word: {word:#x}")
    sign = word >> 63
    combination = (word >> 50) & 0x1FFF
    trailing = word & TRAILING_MASK
    top = combination >> 8

    # Infinity ignores every bit below the combination field's top five.
    if top == 0b11110:
        return Decimal((sign, (0,), "F"))
    if top == 0b11111:
        kind = "N" if (combination >> 7) & 1 else "n"
        payload = trailing_decode(trailing)
        return Decimal((sign, _digits_tuple(payload) if payload else (), kind))

    if top >> 3 == 0b11:
        exponent_high = (top >> 1) & 3
        leading = 8 + (top & 1)
    else:
        exponent_high = top >> 3
        leading = top & 7
    biased = (exponent_high << 8) | (combination & 0xFF)
    coefficient = leading * PAYLOAD_LIMIT + trailing_decode(trailing)
    return Decimal((sign, _digits_tuple(coefficient), biased - BIAS))


def encode64(value):
    """Return the canonical decimal64 word of a Decimal that fits the format."""
    sign, digits, exponent = value.as_tuple()
    word = SIGN_BIT if sign else 0

    if value.is_infinite():
        return word | (0b11110 << 58)
    if value.is_nan():
        payload = int("".join(map(str, digits))) if digits else 0
        if payload >= PAYLOAD_LIMIT:
            raise ValueError(f"NaN payload over 15 digits: {value}")
        kind = 0b111111 if value.is_snan() else 0b111110
        return word | (kind << 57) | trailing_encode(payload)

    coefficient = int("".join(map(str, digits)))
    if coefficient > COEFFICIENT_MAX or not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise ValueError(f"not representable in decimal64: {value}")
    biased = exponent + BIAS
    leading = coefficient // PAYLOAD_LIMIT
    if leading >= 8:
        combination = (0b11 << 11) | ((biased >> 8) << 9) | ((leading & 1) << 8)
    else:
        combination = ((biased >> 8) << 11) | (leading << 8)
    combination |= biased & 0xFF
    return word | (combination << 50) | trailing_encode(coefficient % PAYLOAD_LIMIT)


def is_canonical(word):
    """True when a word is exactly the encoding that encode64 gives for its value."""
    return encode64(decode64(word)) == word


def self_test():
    for declet in range(1024):
        value = declet_decode(declet)
        canonical = declet_encode(value)
        if declet_decode(canonical) != value:
            raise AssertionError(f"declet {declet:#05x} does not round-trip")
    values = {declet_decode(declet) for declet in range(1024)}
    if values != set(range(1000)):
        raise AssertionError("declets do not cover 0..999")
    for text, word in (("1E+0", 0x2238000000000001), ("-0E+0", 0xA238000000000000),
                       ("9999999999999999E+369", 0x77FCFF3FCFF3FCFF),
                       ("1E-398", 0x0000000000000001), ("Infinity", 0x7800000000000000)):
        if encode64(Decimal(text)) != word or decode64(word).compare_total(Decimal(text)) != 0:
            raise AssertionError(f"{text} is not {word:#018x}")


if __name__ == "__main__":
    self_test()
    print("dpd self-test passed")
