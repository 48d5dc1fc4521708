# =============================================================================
# txpe_model.py : bit-exact reference model of the pre-equalizer slice
# =============================================================================

import math

BLOCK = 256
OVERLAP = 64
KEPT = BLOCK - OVERLAP
REPORT_BEATS = 129 * 4

# fixed right shift of every radix-2 stage, by transform unit
SHIFT_S1 = (0, 0, 0, 1)
SHIFT_S2 = (1, 1, 1, 1)
SHIFT_S3 = (0, 0, 0, 0)
SHIFT_S4 = (0, 1, 1, 1)

TWIDDLE_BITS = 14
COEF_BITS = 13
COEF_ONE = 1 << COEF_BITS
BULK_DELAY = 32
SEED_BITS = 6
LAMBDA_DEFAULT = 1 << 20
BAND_EDGE_DEFAULT = 128


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def sat(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    # round to nearest, ties away from zero
    if shift <= 0:
        return value << (-shift)
    half = 1 << (shift - 1)
    if value < 0:
        return (value + half - 1) >> shift
    return (value + half) >> shift


def round_away(real):
    if real >= 0:
        return int(math.floor(real + 0.5))
    return -int(math.floor(-real + 0.5))


def bitrev4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def twiddle(exponent):
    # W256^exponent = exp(-j 2 pi exponent / 256) in Q1.14
    angle = 2.0 * math.pi * (exponent % 256) / 256.0
    return (round_away(16384.0 * math.cos(angle)),
            round_away(-16384.0 * math.sin(angle)))


def cmul(a, w, shift):
    re = a[0] * w[0] - a[1] * w[1]
    im = a[0] * w[1] + a[1] * w[0]
    return (sat(rnd(re, shift)), sat(rnd(im, shift)))


def conj(a):
    return (a[0], sat(-a[1]))


def minus_j(a):
    return (a[1], sat(-a[0]))


def plus_j(a):
    return (sat(-a[1]), a[0])


def add(a, b, shift):
    return (sat(rnd(a[0] + b[0], shift)), sat(rnd(a[1] + b[1], shift)))


def sub(a, b, shift):
    return (sat(rnd(a[0] - b[0], shift)), sat(rnd(a[1] - b[1], shift)))


# -----------------------------------------------------------------------------
# DFT16, radix-2^2
# -----------------------------------------------------------------------------

def dft16_dif(x, shifts):
    """Forward DFT16, natural input order, output in bit-reversed order."""
    # stage A, span 8
    a = [None] * 16
    for n in range(8):
        a[n] = add(x[n], x[n + 8], shifts[0])
        a[n + 8] = sub(x[n], x[n + 8], shifts[0])
    # stage B, span 4, -j on the lower input of the odd-k1 half
    b = [None] * 16
    for half in (0, 8):
        for n in range(4):
            top = a[half + n]
            low = a[half + n + 4]
            if half == 8:
                low = minus_j(low)
            b[half + n] = add(top, low, shifts[1])
            b[half + n + 4] = sub(top, low, shifts[1])
    # twiddle W16^(n3 (k1 + 2 k2))
    c = [None] * 16
    for p in range(16):
        k1 = (p >> 3) & 1
        k2 = (p >> 2) & 1
        n3 = p & 3
        c[p] = cmul(b[p], twiddle(16 * n3 * (k1 + 2 * k2)), TWIDDLE_BITS)
    # stage C, span 2
    d = [None] * 16
    for group in range(0, 16, 4):
        for n in range(2):
            d[group + n] = add(c[group + n], c[group + n + 2], shifts[2])
            d[group + n + 2] = sub(c[group + n], c[group + n + 2], shifts[2])
    # stage D, span 1, -j on the lower input of the second pair
    e = [None] * 16
    for pair in range(0, 16, 2):
        top = d[pair]
        low = d[pair + 1]
        if pair & 2:
            low = minus_j(low)
        e[pair] = add(top, low, shifts[3])
        e[pair + 1] = sub(top, low, shifts[3])
    return e


def dft16_dit_inverse(x, shifts):
    """Inverse DFT16, input in bit-reversed order, output in natural order."""
    # stage 1, span 1
    g = [None] * 16
    for pair in range(0, 16, 2):
        g[pair] = add(x[pair], x[pair + 1], shifts[0])
        g[pair + 1] = sub(x[pair], x[pair + 1], shifts[0])
    # stage 2, span 2, +j on the lower input of the odd m2 lane
    f = [None] * 16
    for group in range(0, 16, 4):
        for m2 in range(2):
            top = g[group + m2]
            low = g[group + m2 + 2]
            if m2 == 1:
                low = plus_j(low)
            f[group + m2] = add(top, low, shifts[1])
            f[group + m2 + 2] = sub(top, low, shifts[1])
    # twiddle W16^(-n3 (k1 + 2 k2))
    t = [None] * 16
    for p in range(16):
        k1 = (p >> 3) & 1
        k2 = (p >> 2) & 1
        n3 = p & 3
        t[p] = cmul(f[p], twiddle(-16 * n3 * (k1 + 2 * k2)), TWIDDLE_BITS)
    # stage 3, span 4
    h = [None] * 16
    for half in (0, 8):
        for n in range(4):
            h[half + n] = add(t[half + n], t[half + n + 4], shifts[2])
            h[half + n + 4] = sub(t[half + n], t[half + n + 4], shifts[2])
    # stage 4, span 8, +j on the lower input where n2 = 1
    y = [None] * 16
    for n in range(8):
        top = h[n]
        low = h[n + 8]
        if n & 4:
            low = plus_j(low)
        y[n] = add(top, low, shifts[3])
        y[n + 8] = sub(top, low, shifts[3])
    return y


# -----------------------------------------------------------------------------
# Transform pipe
# -----------------------------------------------------------------------------

def forward(samples):
    """256 samples in natural order -> bins, as a list indexed by bin k."""
    s1 = [[None] * 16 for _ in range(16)]          # s1[n2][k1]
    for n2 in range(16):
        column = [samples[n2 + 16 * n1] for n1 in range(16)]
        out = dft16_dif(column, SHIFT_S1)
        for p in range(16):
            k1 = bitrev4(p)
            s1[n2][k1] = cmul(out[p], twiddle(n2 * k1), TWIDDLE_BITS)
    bins = [None] * 256
    for k1 in range(16):
        row = [s1[n2][k1] for n2 in range(16)]
        out = dft16_dif(row, SHIFT_S2)
        for q in range(16):
            k2 = bitrev4(q)
            bins[k1 + 16 * k2] = out[q]
    return bins


def mirror_multiply(bins, coefficients, pol):
    """Y(k) = C1(k) X(k) + C2(k) conj(X(256 - k)), one rounding."""
    result = [None] * 256
    for k in range(256):
        word = coefficients[k]
        c1 = word[2 * pol]
        c2 = word[2 * pol + 1]
        x = bins[k]
        xm = bins[(256 - k) % 256]
        re = c1[0] * x[0] - c1[1] * x[1] + c2[0] * xm[0] + c2[1] * xm[1]
        im = c1[0] * x[1] + c1[1] * x[0] + c2[1] * xm[0] - c2[0] * xm[1]
        result[k] = (sat(rnd(re, COEF_BITS)), sat(rnd(im, COEF_BITS)))
    return result


def inverse(bins):
    """Bins indexed by k -> 256 output words in natural order."""
    s3 = [[None] * 16 for _ in range(16)]          # s3[k1][n0]
    for k1 in range(16):
        row = [bins[k1 + 16 * bitrev4(q)] for q in range(16)]
        out = dft16_dit_inverse(row, SHIFT_S3)
        for n0 in range(16):
            s3[k1][n0] = cmul(out[n0], twiddle(-n0 * k1), TWIDDLE_BITS)
    y = [None] * 256
    for n0 in range(16):
        column = [s3[bitrev4(r)][n0] for r in range(16)]
        out = dft16_dit_inverse(column, SHIFT_S4)
        for n1 in range(16):
            y[n0 + 16 * n1] = out[n1]
    return y


def identity_set():
    one = (COEF_ONE, 0)
    zero = (0, 0)
    return [(one, zero, one, zero) for _ in range(256)]


def default_set():
    # G = 1 with the bulk delay of every computed set, used until a set is active
    zero = (0, 0)
    words = []
    for k in range(256):
        c1 = cmul((COEF_ONE, 0), twiddle(BULK_DELAY * k), TWIDDLE_BITS)
        words.append((c1, zero, c1, zero))
    return words


def process_block(samples, coefficients, pol):
    """One 256-sample block -> the 192 kept samples, 12-bit saturated."""
    if coefficients is None:
        coefficients = default_set()
    bins = forward(samples)
    equalized = mirror_multiply(bins, coefficients, pol)
    y = inverse(equalized)
    return [(sat(v[0], 12), sat(v[1], 12)) for v in y[OVERLAP:]]


# -----------------------------------------------------------------------------
# Coefficient engine
# -----------------------------------------------------------------------------

def seed_table():
    table = []
    for index in range(1 << SEED_BITS):
        mantissa = 1.0 + (index + 0.5) / (1 << SEED_BITS)
        table.append(round_away(65536.0 / mantissa))
    return table


SEED = seed_table()


def reciprocal(d):
    """d >= 1 -> (r, e) with 1/d ~ r * 2^-(e + 16), r in Q0.16."""
    e = d.bit_length() - 1
    mantissa = (d << (31 - e)) if e <= 31 else (d >> (e - 31))
    mantissa16 = mantissa >> 16                     # Q1.15, 32768..65535
    r = SEED[(mantissa16 >> (15 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    for _ in range(2):
        product = mantissa16 * r                     # Q1.31
        error = rnd((1 << 32) - product, 16)         # 2 - m r, Q1.15
        r = min(rnd(r * error, 15), 65535)
    return r, e


def inverse_estimate(h, lam):
    """G = conj(H) / (|H|^2 + lambda) in Q2.13, H in Q1.14, lambda in Q2.28."""
    d = h[0] * h[0] + h[1] * h[1] + lam
    r, e = reciprocal(d)
    shift = e - 11
    re = sat(rnd(h[0] * r, shift))
    im = sat(rnd(-h[1] * r, shift))
    return (re, im)


def coefficient_set(reports, lam=LAMBDA_DEFAULT, band_edge=BAND_EDGE_DEFAULT):
    """516 report beats (re, im) -> 256 bank words (C1X, C2X, C1Y, C2Y)."""
    lam = max(lam, 1)
    band_edge = min(band_edge, 128)
    words = [None] * 256
    for k in range(129):
        g = [inverse_estimate(reports[4 * k + t], lam) for t in range(4)]
        values = []
        for pol in range(2):
            gi = g[2 * pol]
            gq = g[2 * pol + 1]
            c1 = (sat(rnd(gi[0] + gq[0], 1)), sat(rnd(gi[1] + gq[1], 1)))
            c2 = (sat(rnd(gi[0] - gq[0], 1)), sat(rnd(gi[1] - gq[1], 1)))
            delay = twiddle(BULK_DELAY * k)
            values.append(cmul(c1, delay, TWIDDLE_BITS))
            values.append(cmul(c2, delay, TWIDDLE_BITS))
        if min(k, 256 - k) > band_edge:
            values = [(0, 0)] * 4
        words[k] = tuple(values)
        if 0 < k < 128:
            words[256 - k] = tuple(conj(v) for v in values)
    return words


# -----------------------------------------------------------------------------
# Packing
# -----------------------------------------------------------------------------

def to_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def from_word(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return (signed16(word & 0xFFFF), signed16((word >> 16) & 0xFFFF))


def pack_beats(samples):
    beats = []
    for j in range(0, len(samples), 4):
        value = 0
        for lane in range(4):
            value |= to_word(samples[j + lane]) << (32 * lane)
        beats.append(value)
    return beats


def unpack_beats(beats):
    samples = []
    for value in beats:
        for lane in range(4):
            samples.append(from_word((value >> (32 * lane)) & 0xFFFFFFFF))
    return samples


def bank_word(word):
    value = 0
    for slot in range(4):
        value |= to_word(word[slot]) << (32 * slot)
    return value
