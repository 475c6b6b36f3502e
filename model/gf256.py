"""GF(2^8) with the primitive polynomial 0x11D and alpha = 0x02."""

POLY = 0x11D
ALPHA = 0x02
ORDER = 255


def _tables():
    antilog = [0] * 512
    log = [None] * 256
    value = 1
    for exponent in range(ORDER):
        if log[value] is not None:
            raise ValueError("0x%03X is not primitive for alpha = 0x%02X" % (POLY, ALPHA))
        antilog[exponent] = value
        log[value] = exponent
        value = mul_slow(value, ALPHA)
    if value != 1:
        raise ValueError("alpha does not have order 255")
    for exponent in range(ORDER, 512):
        antilog[exponent] = antilog[exponent - ORDER]
    return log, antilog


def mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLY
        b >>= 1
    return product


LOG, ANTILOG = _tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return ANTILOG[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(256)")
    return ANTILOG[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def power(exponent):
    return ANTILOG[exponent % ORDER]


def log(a):
    if a == 0:
        raise ValueError("log of zero in GF(256)")
    return LOG[a]


def mul_matrix(weight):
    """Rows of the 8 x 8 bit matrix M with M d = weight * d: M[r][k] is bit r of weight * x^k."""
    columns = [mul_slow(weight, 1 << k) for k in range(8)]
    return [[(columns[k] >> r) & 1 for k in range(8)] for r in range(8)]


def matrix_field(matrix):
    """64-bit field F with F[8r + k] = M[r][k]."""
    field = 0
    for r in range(8):
        for k in range(8):
            if matrix[r][k]:
                field |= 1 << (8 * r + k)
    return field


def field_apply(field, byte):
    """Product of the matrix held in a 64-bit field with a byte, bit by bit."""
    result = 0
    for r in range(8):
        row = (field >> (8 * r)) & 0xFF
        result |= (bin(row & byte).count("1") & 1) << r
    return result
