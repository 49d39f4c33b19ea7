import sys
from fractions import Fraction

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000

# DECODING

def sign_of(x):
    return x >> 31


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def is_finite(x):
    return (x & 0x7F800000) != 0x7F800000


def is_zero(x):
    """Zero after flushing, so subnormals count."""
    return (x & 0x7F800000) == 0


def flush(x):
    if is_zero(x):
        return x & 0x80000000
    return x


def unpack(x):
    """Return (sign, mantissa, exponent) of a finite flushed value, value = mantissa * 2^exponent."""
    biased = (x >> 23) & 0xFF
    if biased == 0:
        return sign_of(x), 0, 0
    return sign_of(x), (x & 0x7FFFFF) | 0x800000, biased - 150


def to_fraction(x):
    """Exact value of a finite flushed operand."""
    s, m, e = unpack(x)
    value = Fraction(m) * (Fraction(2) ** e)
    return -value if s else value


def to_float(x):
    import struct
    return struct.unpack("<f", struct.pack("<I", flush(x)))[0]


def from_float(f):
    """Bit pattern of a Python float rounded to binary32 by the rules below."""
    if f != f:
        return QNAN
    if f == float("inf"):
        return POS_INF
    if f == float("-inf"):
        return NEG_INF
    if f == 0:
        return NEG_ZERO if str(f).startswith("-") else POS_ZERO
    fr = Fraction(f)
    return round_fraction(fr)


# ROUNDING

def round_pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2^exponent to 24 bits, nearest even, then flush or saturate."""
    if mantissa == 0:
        return sign << 31
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        q = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (q & 1)):
            q += 1
        if q == 1 << 24:
            q >>= 1
            shift += 1
        exponent += shift
    else:
        q = mantissa << (24 - length)
        exponent -= 24 - length
    unbiased = exponent + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((unbiased + 127) << 23) | (q & 0x7FFFFF)


def round_fraction(value):
    """Round an exact rational once."""
    if value == 0:
        return POS_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    num, den = value.numerator, value.denominator
    # Scale so that the quotient has at least 26 bits, keep a sticky bit below it.
    shift = max(0, den.bit_length() - num.bit_length() + 27)
    q, r = divmod(num << shift, den)
    mantissa = (q << 1) | (1 if r else 0)
    return round_pack(sign, mantissa, -shift - 1)


# ARITHMETIC

def fadd(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(a) and is_inf(b):
            return a if a == b else QNAN
        return a if is_inf(a) else b
    sa, ma, ea = unpack(a)
    sb, mb, eb = unpack(b)
    if ma == 0 and mb == 0:
        return POS_ZERO
    if ma == 0:
        return b
    if mb == 0:
        return a
    low = min(ea, eb)
    va = (ma << (ea - low)) * (-1 if sa else 1)
    vb = (mb << (eb - low)) * (-1 if sb else 1)
    total = va + vb
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


def fneg(a):
    return a ^ 0x80000000


def fsub(a, b):
    if is_nan(b):
        return QNAN
    return fadd(a, fneg(b))


def fmul(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        return (sign << 31) | 0x7F800000
    _, ma, ea = unpack(a)
    _, mb, eb = unpack(b)
    return round_pack(sign, ma * mb, ea + eb)


def rcp(a):
    if is_nan(a):
        return QNAN
    sign = sign_of(a)
    if is_inf(a):
        return sign << 31
    if is_zero(a):
        return (sign << 31) | 0x7F800000
    _, m, e = unpack(a)
    value = Fraction(1, m) / (Fraction(2) ** e)
    r = round_fraction(value)
    return (sign << 31) | (r & 0x7FFFFFFF)


def exact_dpp(a, b, c, d):
    """a*b - c*d with exact products and one rounding; an exact zero is +0."""
    operands = (a, b, c, d)
    if any(not is_finite(x) for x in operands):
        return fsub(fmul(a, b), fmul(c, d))
    sa, ma, ea = unpack(a)
    sb, mb, eb = unpack(b)
    sc, mc, ec = unpack(c)
    sd, md, ed = unpack(d)
    p1 = ma * mb
    p2 = mc * md
    e1 = ea + eb
    e2 = ec + ed
    if p1 == 0 and p2 == 0:
        return POS_ZERO
    if p1 == 0:
        e1 = e2
    if p2 == 0:
        e2 = e1
    low = min(e1, e2)
    v1 = (p1 << (e1 - low)) * (-1 if sa ^ sb else 1)
    v2 = (p2 << (e2 - low)) * (-1 if sc ^ sd else 1)
    total = v1 - v2
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


# COMPARES (IEEE: -0 == +0, NaN unordered)

def _key(x):
    return to_fraction(x) if is_finite(x) else (float("inf") if sign_of(x) == 0 else float("-inf"))


def flt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _key(flush(a)) < _key(flush(b))


def fle(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _key(flush(a)) <= _key(flush(b))


def feq(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _key(flush(a)) == _key(flush(b))


def fsign(x):
    """-1, 0 or +1 of a flushed non-NaN value."""
    if is_zero(x):
        return 0
    return -1 if sign_of(x) else 1


def fabs_key(x):
    """Magnitude ordering key of a flushed value."""
    return flush(x) & 0x7FFFFFFF


def value_key(x):
    """Exact sort key of a non-NaN value (Fraction or float infinity)."""
    return _key(flush(x))


# SELF-TEST

def _self_test(count=200000, seed=1):
    import numpy as np

    rng = np.random.default_rng(seed)

    def random_normals(n):
        sign = rng.integers(0, 2, n, dtype=np.uint32) << np.uint32(31)
        biased = rng.integers(40, 215, n, dtype=np.uint32) << np.uint32(23)
        frac = rng.integers(0, 1 << 23, n, dtype=np.uint32)
        return sign | biased | frac

    def is_normal_or_zero(bits):
        e = (bits >> np.uint32(23)) & np.uint32(0xFF)
        return (e != 0) | ((bits & np.uint32(0x7FFFFFFF)) == 0)

    a = random_normals(count)
    b = random_normals(count)
    # near-cancelling pairs for fadd and exact_dpp
    close = rng.integers(0, 4, count) == 0
    b = np.where(close, (a ^ np.uint32(0x80000000)) + rng.integers(-3, 4, count).astype(np.uint32), b)
    fa = a.view(np.float32)
    fb = b.view(np.float32)
    with np.errstate(all="ignore"):
        sums = (fa + fb).view(np.uint32)
        diffs = (fa - fb).view(np.uint32)
        prods = (fa * fb).view(np.uint32)
        recips = (np.float32(1.0) / fa).view(np.uint32)
    failures = 0
    checked = 0
    for i in range(count):
        ai, bi = int(a[i]), int(b[i])
        for name, ours, theirs in (
            ("fadd", fadd, sums[i]),
            ("fsub", fsub, diffs[i]),
            ("fmul", fmul, prods[i]),
        ):
            t = int(theirs)
            if not is_normal_or_zero(np.uint32(t)):
                continue
            got = ours(ai, bi)
            if got == NEG_ZERO and t == POS_ZERO:
                continue
            checked += 1
            if got != t:
                failures += 1
                if failures < 10:
                    print(f"{name} {ai:08x} {bi:08x}: model {got:08x} numpy {t:08x}")
        t = int(recips[i])
        if is_normal_or_zero(np.uint32(t)) and not is_zero(t):
            checked += 1
            got = rcp(ai)
            if got != t:
                failures += 1
                if failures < 10:
                    print(f"rcp {ai:08x}: model {got:08x} numpy {t:08x}")

    # exact_dpp against float64 products (exact for 24-bit operands) and an exact difference
    c = random_normals(count // 10)
    d = random_normals(count // 10)
    for i in range(count // 10):
        ai, bi, ci, di = int(a[i]), int(b[i]), int(c[i]), int(d[i])
        exact = to_fraction(ai) * to_fraction(bi) - to_fraction(ci) * to_fraction(di)
        expected = round_fraction(exact) if exact != 0 else POS_ZERO
        checked += 1
        if exact_dpp(ai, bi, ci, di) != expected:
            failures += 1
            print(f"exact_dpp {ai:08x} {bi:08x} {ci:08x} {di:08x}")

    # flush and special cases
    specials = [
        (fadd(0x00400000, 0x3F800000), 0x3F800000),
        (fmul(0x00800000, 0x3F000000), POS_ZERO),
        (fmul(0x80800000, 0x3F000000), NEG_ZERO),
        (fmul(0x00800000, 0x3F800001), 0x00800001),
        (fmul(0x007FFFFF, 0x4B000000), POS_ZERO),
        (fsub(0x3F800000, 0x3F800000), POS_ZERO),
        (fadd(NEG_ZERO, NEG_ZERO), POS_ZERO),
        (fadd(POS_INF, NEG_INF), QNAN),
        (fmul(POS_INF, POS_ZERO), QNAN),
        (rcp(POS_ZERO), POS_INF),
        (rcp(NEG_ZERO), NEG_INF),
        (rcp(0x00000001), POS_INF),
        (rcp(NEG_INF), NEG_ZERO),
        (rcp(0x7F000000), POS_ZERO),
        (fmul(0x7F000000, 0x40000000), POS_INF),
        (exact_dpp(0x3F800000, 0x3F800000, 0x3F800000, 0x3F800000), POS_ZERO),
    ]
    for index, (got, expected) in enumerate(specials):
        checked += 1
        if got != expected:
            failures += 1
            print(f"special {index}: {got:08x} expected {expected:08x}")

    print(f"fp32 self-test: {checked} checks, {failures} failures")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if _self_test() else 1)
