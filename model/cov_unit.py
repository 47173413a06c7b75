"""Bit-exact model of the covariance unit, with a double-precision reference."""

import argparse
import math

import numpy as np

# Raw entry
DIAGONAL_FLOOR = 16
PAIRS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))

# Internal words are signed 18 bits, saturating at +-(2^17 - 1)
WORD = 18

# Fraction bits of the stored values, in units of the scaled R
#   a_ij: 0, L_ij: 9, ell_ij and v_ij: 14, pivots: 18 (exact), W: 16 (unscaled)
L_FRACTION = 9
ELL_FRACTION = 14
PIVOT_FRACTION = 2 * L_FRACTION
W_FRACTION = 16

# Reciprocal square root
TABLE_INDEX = 7
G_FRACTION = 16
T_BITS = 17


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def saturate_word(value):
    """Internal words saturate symmetrically, so that their negation always fits."""
    high = (1 << (WORD - 1)) - 1
    return min(max(value, -high), high)


def round_shift(value, shift):
    """Round half up and drop shift bits (shift >= 1)."""
    return (value + (1 << (shift - 1))) >> shift


def complex_product(a, b, conjugate=False):
    """Exact (a * b) or (a * conj(b)) on (re, im) integer pairs."""
    b_im = -b[1] if conjugate else b[1]
    return (a[0] * b[0] - a[1] * b_im, a[0] * b_im + a[1] * b[0])


def complex_round(value, shift):
    return (saturate_word(round_shift(value[0], shift)), saturate_word(round_shift(value[1], shift)))


# Entry packing

def unpack_entry(raw):
    """Return the diagonal (unsigned) and the six lower terms (re, im)."""
    diagonal = [(raw >> (16 * k)) & 0xFFFF for k in range(4)]
    lower = []
    for m in range(6):
        word = raw >> (64 + 32 * m)
        lower.append((signed(word, 16), signed(word >> 16, 16)))
    return diagonal, lower


def pack_entry(diagonal, lower):
    raw = 0
    for k in range(4):
        raw |= (diagonal[k] & 0xFFFF) << (16 * k)
    for m in range(6):
        raw |= (lower[m][0] & 0xFFFF) << (64 + 32 * m)
        raw |= (lower[m][1] & 0xFFFF) << (80 + 32 * m)
    return raw


def pack_w(w_diagonal, w_lower):
    word = 0
    for k in range(4):
        word |= (w_diagonal[k] & 0xFFFF) << (16 * k)
    for m in range(6):
        word |= (w_lower[m][0] & 0xFFFF) << (64 + 32 * m)
        word |= (w_lower[m][1] & 0xFFFF) << (80 + 32 * m)
    return word


def unpack_w(word):
    values = [signed(word >> (16 * k), 16) for k in range(16)]
    w = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        w[k, k] = values[k]
    for m, (i, j) in enumerate(PAIRS):
        w[i, j] = complex(values[4 + 2 * m], values[5 + 2 * m])
    return w / 2.0 ** W_FRACTION


# Input scaling

def clamp_diagonal(diagonal):
    return [max(d, DIAGONAL_FLOOR) for d in diagonal]


def scale_shift(diagonal):
    """Even shift 2s that brings the largest diagonal term to [2^14, 2^16)."""
    top = 0
    for d in diagonal:
        top |= d
    msb = top.bit_length() - 1
    return (15 - msb) >> 1


def scale_lower(value, s):
    return (saturate_word(value[0] << (2 * s)), saturate_word(value[1] << (2 * s)))


# Reciprocal square root

def rsqrt_table():
    """Piecewise-linear 2^16 / sqrt(mu) on mu in [1, 4), 64 bins per octave.

    Entry (c0, c1) gives g = c0 - t * c1 for the position t in [0, 1) inside
    the bin. The line is the secant, moved down by half its largest distance
    from the curve.
    """
    table = []
    for index in range(1 << TABLE_INDEX):
        octave = index >> 6
        width = (1.0 + octave) / 64.0
        start = (1.0 + octave) + (index & 63) * width
        f_start = 1.0 / math.sqrt(start)
        f_end = 1.0 / math.sqrt(start + width)
        gap = 0.0
        for step in range(257):
            t = step / 256.0
            line = f_start - (f_start - f_end) * t
            gap = max(gap, line - 1.0 / math.sqrt(start + width * t))
        c0 = int(round((f_start - gap / 2.0) * (1 << G_FRACTION)))
        c1 = int(round((f_start - f_end) * (1 << G_FRACTION)))
        table.append((c0, c1))
    return table


RSQRT_TABLE = rsqrt_table()


def pivot_floor(d_scaled, s):
    """Smallest pivot in accumulator units: the larger of 4 h-LSB^2 and 1/256 of the diagonal.

    Below 4 the diagonal of W would leave its format, and the relative part
    keeps W bounded for a singular R at any level.
    """
    relative = d_scaled << (PIVOT_FRACTION - 8)
    absolute = 1 << (PIVOT_FRACTION + 2 + 2 * s)
    return max(relative, absolute)


def normalize_pivot(pivot, floor):
    """Clamp the pivot and shift it by an even amount into [2^32, 2^34)."""
    pivot = max(pivot, floor)
    z = 0
    while (pivot << (2 * z)) < (1 << 32):
        z += 1
    return pivot << (2 * z), z


def rsqrt(pivot, floor):
    """Return (g, k) with 1/sqrt(pivot / 2^18) = g * 2^-k, g in (2^15, 2^16)."""
    normal, z = normalize_pivot(pivot, floor)
    if normal >> 33:
        index = 64 | ((normal >> 27) & 63)
        t = (normal >> 10) & ((1 << T_BITS) - 1)
    else:
        index = (normal >> 26) & 63
        t = (normal >> 9) & ((1 << T_BITS) - 1)
    c0, c1 = RSQRT_TABLE[index]
    g = round_shift((c0 << T_BITS) - t * c1, T_BITS)
    return g, 23 - z


# Factorization steps

def pivot_value(d_scaled, row_terms):
    """Accumulated pivot: scaled diagonal minus the squared row terms."""
    pivot = d_scaled << PIVOT_FRACTION
    for term in row_terms:
        pivot -= complex_product(term, term, conjugate=True)[0]
    return pivot


def column_residual(r_scaled, products):
    """a_ij = r_ij - sum of L_ik conj(L_jk), rounded to integer units."""
    re = r_scaled[0] << PIVOT_FRACTION
    im = r_scaled[1] << PIVOT_FRACTION
    for a, b in products:
        p = complex_product(a, b, conjugate=True)
        re -= p[0]
        im -= p[1]
    return complex_round((re, im), PIVOT_FRACTION)


def scale_by_inverse(value, g, shift):
    return complex_round((value[0] * g, value[1] * g), shift)


def unit_inverse_term(ell, products):
    """v_ij = ell_ij - sum of ell_ik v_kj."""
    re = ell[0] << ELL_FRACTION
    im = ell[1] << ELL_FRACTION
    for a, b in products:
        p = complex_product(a, b)
        re -= p[0]
        im -= p[1]
    return complex_round((re, im), ELL_FRACTION)


def w_diagonal(g, k, s):
    return saturate(round_shift(g, k - s - W_FRACTION), 16)


def w_lower(v, g, k, s):
    shift = k - s - 2
    return (saturate(round_shift(-v[0] * g, shift), 16), saturate(round_shift(-v[1] * g, shift), 16))


def factor(raw):
    """Bit-exact W word for one raw covariance entry."""
    diagonal, lower = unpack_entry(raw)
    diagonal = clamp_diagonal(diagonal)
    s = scale_shift(diagonal)
    d = [x << (2 * s) for x in diagonal]
    r = {pair: scale_lower(lower[m], s) for m, pair in enumerate(PAIRS)}

    L = {}
    g = [0] * 4
    k = [0] * 4

    # Column 0, from the unscaled terms with the scale taken into the shift
    g[0], k[0] = rsqrt(pivot_value(d[0], []), pivot_floor(d[0], s))
    for m, i in ((0, 1), (1, 2), (3, 3)):
        L[i, 0] = scale_by_inverse(lower[m], g[0], k[0] - L_FRACTION - 2 * s)

    # Column 1
    g[1], k[1] = rsqrt(pivot_value(d[1], [L[1, 0]]), pivot_floor(d[1], s))
    for i in (2, 3):
        a = column_residual(r[i, 1], [(L[i, 0], L[1, 0])])
        L[i, 1] = scale_by_inverse(a, g[1], k[1] - L_FRACTION)

    # Column 2
    g[2], k[2] = rsqrt(pivot_value(d[2], [L[2, 0], L[2, 1]]), pivot_floor(d[2], s))
    a = column_residual(r[3, 2], [(L[3, 0], L[2, 0]), (L[3, 1], L[2, 1])])
    L[3, 2] = scale_by_inverse(a, g[2], k[2] - L_FRACTION)

    # Column 3
    g[3], k[3] = rsqrt(pivot_value(d[3], [L[3, 0], L[3, 1], L[3, 2]]), pivot_floor(d[3], s))

    # Unit lower factor, ell_ij = L_ij / L_jj
    ell = {(i, j): scale_by_inverse(L[i, j], g[j], k[j] + L_FRACTION - ELL_FRACTION)
           for (i, j) in PAIRS}

    # Its inverse, negated below the diagonal
    v = dict(ell)
    v[2, 0] = unit_inverse_term(ell[2, 0], [(ell[2, 1], v[1, 0])])
    v[3, 0] = unit_inverse_term(ell[3, 0], [(ell[3, 1], v[1, 0]), (ell[3, 2], v[2, 0])])
    v[3, 1] = unit_inverse_term(ell[3, 1], [(ell[3, 2], v[2, 1])])

    # W = diag(1 / L_ii) times that inverse, in unscaled units
    w_diag = [w_diagonal(g[i], k[i], s) for i in range(4)]
    w_low = [w_lower(v[i, j], g[i], k[i], s) for (i, j) in PAIRS]
    return pack_w(w_diag, w_low)


# Double-precision reference

def entry_matrix(raw):
    diagonal, lower = unpack_entry(raw)
    r = np.diag(np.array(clamp_diagonal(diagonal), dtype=float)).astype(complex)
    for m, (i, j) in enumerate(PAIRS):
        r[i, j] = complex(*lower[m])
        r[j, i] = np.conj(r[i, j])
    return r


def reference_w(raw, pivot_clamp=True):
    """W = L^-1 in double precision, with the same pivot floor as the unit."""
    r = entry_matrix(raw)
    if not pivot_clamp:
        return np.linalg.inv(np.linalg.cholesky(r))
    n = 4
    L = np.zeros((n, n), dtype=complex)
    for j in range(n):
        pivot = r[j, j].real - np.sum(np.abs(L[j, :j]) ** 2)
        L[j, j] = math.sqrt(max(pivot, 4.0, r[j, j].real / 256.0))
        for i in range(j + 1, n):
            L[i, j] = (r[i, j] - np.sum(L[i, :j] * np.conj(L[j, :j]))) / L[j, j]
    return np.linalg.inv(L)


def reference_word(raw):
    w = reference_w(raw)
    scaled = np.round(w * 2.0 ** W_FRACTION)
    clip = lambda x: int(min(max(x, -32768), 32767))
    w_diag = [clip(scaled[i, i].real) for i in range(4)]
    w_low = [(clip(scaled[i, j].real), clip(scaled[i, j].imag)) for (i, j) in PAIRS]
    return pack_w(w_diag, w_low)


# Test inputs

def quantize_matrix(r):
    diagonal = [int(min(max(round(r[i, i].real), 0), 65535)) for i in range(4)]
    clip = lambda x: int(min(max(round(x), -32768), 32767))
    lower = [(clip(r[i, j].real), clip(r[i, j].imag)) for (i, j) in PAIRS]
    return pack_entry(diagonal, lower)


def realistic_entry(rng):
    """Noise covariance of one PRB pair, as the estimator could report it."""
    level = 10.0 ** rng.uniform(math.log10(16.0), math.log10(60000.0))
    spread = 10.0 ** (rng.uniform(-1.5, 1.5, 4) / 10.0)
    rho = rng.uniform(0.0, 0.9)
    phase = rng.uniform(-math.pi, math.pi)
    n = np.arange(4)
    c = rho ** np.abs(n[:, None] - n[None, :]) * np.exp(1j * phase * (n[:, None] - n[None, :]))
    if rng.random() < 0.5:
        # sample covariance over the 24 REs of the pair
        root = np.linalg.cholesky(c)
        x = root @ (rng.normal(size=(4, 24)) + 1j * rng.normal(size=(4, 24))) / math.sqrt(2.0)
        c = x @ x.conj().T / 24.0
    scale = np.sqrt(spread * level / max(spread))
    r = scale[:, None] * c * scale[None, :]
    return quantize_matrix(r)


def edge_entries():
    """Entries at the limits of the format and of the clamps."""
    entries = []
    zero = [(0, 0)] * 6
    entries.append(pack_entry([0, 0, 0, 0], zero))
    entries.append(pack_entry([5, 15, 1, 0], zero))
    entries.append(pack_entry([16, 16, 16, 16], zero))
    entries.append(pack_entry([65535] * 4, zero))
    entries.append(pack_entry([65535, 16, 65535, 16], zero))
    entries.append(pack_entry([65535] * 4, [(32767, 32767), (-32768, -32768), (32767, -32768),
                                            (-32768, 32767), (32767, 0), (0, -32768)]))
    entries.append(pack_entry([0, 0, 0, 0], [(-32768, -32768)] * 6))
    n = np.arange(4)
    for level in (16, 100, 1000, 60000):
        for rho in (0.99, -0.99, 0.9, 0.99j):
            entries.append(quantize_matrix(level * rho ** np.abs(n[:, None] - n[None, :])))
    # singular: every antenna sees the same noise
    for level in (16, 1000, 65535):
        entries.append(quantize_matrix(level * np.ones((4, 4))))
        entries.append(quantize_matrix(level * np.outer([1, 1j, -1, -1j], np.conj([1, 1j, -1, -1j]))))
    # one pivot in every bin of the reciprocal square root table
    for index in range(1 << TABLE_INDEX):
        if index < 64:
            d = 16384 + 256 * index + 128
        else:
            d = 32768 + 512 * (index - 64) + 256
        entries.append(pack_entry([d] * 4, zero))
    # negative lower terms
    entries.append(pack_entry([4000] * 4, [(-3000, -500)] * 6))
    entries.append(pack_entry([40000, 300, 40000, 300], [(-3000, 0), (-30000, 0), (-3000, 0),
                                                         (-3000, 0), (-30000, 0), (-3000, 0)]))
    return entries


# Error against the reference

def sinr(w, h):
    y = [w @ h[p] for p in range(2)]
    a = np.vdot(y[0], y[0]).real
    b = np.vdot(y[1], y[1]).real
    c = abs(np.vdot(y[0], y[1])) ** 2
    return a - c / (1.0 + b), b - c / (1.0 + a)


def random_h(rng, r):
    snr_db = rng.uniform(-10.0, 30.0)
    power = 10.0 ** (snr_db / 10.0) * np.mean(np.diag(r).real)
    h = (rng.normal(size=(2, 4)) + 1j * rng.normal(size=(2, 4))) * math.sqrt(power / 2.0)
    return np.clip(np.round(h.real), -2048, 2047) + 1j * np.clip(np.round(h.imag), -2048, 2047)


def measure(count, seed):
    rng = np.random.default_rng(seed)
    w_lsb = []
    w_rel = []
    sinr_db = []
    sinr_db_format = []
    sinr_db_internal = []
    clamp_db = []
    clamped = 0
    not_definite = 0
    for _ in range(count):
        raw = realistic_entry(rng)
        w_model = unpack_w(factor(raw))
        w_ref = reference_w(raw)
        w_ref_format = unpack_w(reference_word(raw))
        try:
            w_exact = reference_w(raw, pivot_clamp=False)
        except np.linalg.LinAlgError:
            # integer rounding can leave a low-noise, highly correlated R not positive definite
            w_exact = None
            not_definite += 1
        if w_exact is None or not np.allclose(w_ref, w_exact):
            clamped += 1
        # the format saturates at +-0.5, and so does the comparison
        limit = 32767.0 / 2.0 ** W_FRACTION
        w_clip = np.clip(w_ref.real, -0.5, limit) + 1j * np.clip(w_ref.imag, -0.5, limit)
        mask = np.tril(np.ones((4, 4), dtype=bool))
        err = np.abs(w_model - w_clip)[mask] * 2.0 ** W_FRACTION
        w_lsb.extend(err)
        w_rel.append(np.linalg.norm(w_model - w_clip) / np.linalg.norm(w_clip))
        h = random_h(rng, entry_matrix(raw))
        for port in range(2):
            ref = sinr(w_ref, h)[port]
            # the lane saturates at 2^10 (30.1 dB), so compare below that
            if not 0.1 <= ref <= 1000.0:
                continue
            sinr_db.append(10 * math.log10(max(sinr(w_model, h)[port], 1e-9) / ref))
            ref_format = max(sinr(w_ref_format, h)[port], 1e-9)
            sinr_db_format.append(10 * math.log10(ref_format / ref))
            sinr_db_internal.append(10 * math.log10(max(sinr(w_model, h)[port], 1e-9) / ref_format))
            if w_exact is not None:
                clamp_db.append(10 * math.log10(max(sinr(w_ref, h)[port], 1e-9)
                                                / max(sinr(w_exact, h)[port], 1e-9)))
    rms = lambda x: math.sqrt(np.mean(np.square(x)))
    print(f"entries {count}, seed {seed}, pivot floor active in {clamped}, "
          f"{not_definite} of them not positive definite")
    print(f"W error, LSB of 2^-16:   max {max(w_lsb):.3f}  rms {rms(w_lsb):.3f}"
          f"  99.9% below {np.quantile(w_lsb, 0.999):.3f}")
    print(f"W error, relative norm:  max {max(w_rel):.2e}  rms {rms(w_rel):.2e}")
    print(f"SINR error, model (dB):  max {max(np.abs(sinr_db)):.4f}  rms {rms(sinr_db):.4f}"
          f"  over {len(sinr_db)} port SINRs from -10 to 30 dB")
    print(f"SINR error, W rounded to its format alone (dB): max {max(np.abs(sinr_db_format)):.4f}"
          f"  rms {rms(sinr_db_format):.4f}")
    print(f"SINR error, model against the reference rounded to its format (dB): "
          f"max {max(np.abs(sinr_db_internal)):.4f}  rms {rms(sinr_db_internal):.4f}")
    print(f"SINR change by the pivot floor (dB): max {max(np.abs(clamp_db)):.4f}"
          f"  rms {rms(clamp_db):.4f}")


def write_vectors(path, count, seed):
    rng = np.random.default_rng(seed)
    entries = edge_entries()
    while len(entries) < count:
        if rng.random() < 0.8:
            entries.append(realistic_entry(rng))
        else:
            entries.append(int.from_bytes(rng.bytes(32), "little"))
    with open(path, "w") as f:
        f.write(f"# covariance unit vectors from model/cov_unit.py, seed {seed}: raw entry, W\n")
        for raw in entries:
            f.write(f"{raw:064x} {factor(raw):064x}\n")


def table_lines():
    for index, (c0, c1) in enumerate(RSQRT_TABLE):
        print(f"      7'd{index}: entry = {{16'd{c0}, 9'd{c1}}};")


def main():
    parser = argparse.ArgumentParser(description="covariance unit model")
    parser.add_argument("--measure", type=int, default=0, help="entries for the error figures")
    parser.add_argument("--vectors", help="write test vectors to this file")
    parser.add_argument("--count", type=int, default=2500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", action="store_true", help="print the rsqrt table as SV case items")
    args = parser.parse_args()
    if args.measure:
        measure(args.measure, args.seed)
    if args.vectors:
        write_vectors(args.vectors, args.count, args.seed)
    if args.table:
        table_lines()


if __name__ == "__main__":
    main()
