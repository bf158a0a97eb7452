PRIMITIVE = 0b10000001001
ORDER = 1023


def build_tables():
    exponent = [0] * (2 * ORDER)
    logarithm = [0] * (ORDER + 1)
    value = 1
    for power in range(ORDER):
        exponent[power] = exponent[power + ORDER] = value
        logarithm[value] = power
        value <<= 1
        if value & 0x400:
            value ^= PRIMITIVE
    return exponent, logarithm


EXPONENT, LOGARITHM = build_tables()


def alpha(power):
    return EXPONENT[power % ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[LOGARITHM[a] + LOGARITHM[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXPONENT[ORDER - LOGARITHM[a]]


def divide(a, b):
    return multiply(a, inverse(b))


def evaluate(coefficients, x):
    """Coefficients lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result
