"""Bit-exact model of the SINR lane, a double-precision reference and the error between them."""

import argparse
import math

import numpy as np

# Whitened vector y: signed, 7 integer bits and 10 fraction bits
Y_FRACTION = 10
Y_WIDTH = 18
Y_MAX = (1 << (Y_WIDTH - 1)) - 1
Y_MIN = -(1 << (Y_WIDTH - 1))
W_FRACTION = 16

# Gram terms are exact, with twice the fraction of y
GRAM_FRACTION = 2 * Y_FRACTION

# Normalized mantissas in the division
C_MANTISSA = 17
C_SQUARE_DROP = 15
D_MANTISSA = 20
SEED_INDEX = 7
SEED_WIDTH = 10
RECIPROCAL_FRACTION = 20
DELTA_DROP = 9

# Difference a - q is formed with 12 fraction bits, then rounded to U10.10
DIFFERENCE_FRACTION = 12
SINR_FRACTION = 10
SINR_WIDTH = 20
SINR_MAX = (1 << SINR_WIDTH) - 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# Operand packing

def unpack_h(h_bits):
    """Return h[port][rx] as (re, im) integer pairs from the 192-bit estimate."""
    h = [[None] * 4 for _ in range(2)]
    for port in range(2):
        for rx in range(4):
            index = port * 4 + rx
            word = (h_bits >> (24 * index)) & 0xFFFFFF
            h[port][rx] = (signed(word, 12), signed(word >> 12, 12))
    return h


def pack_h(h):
    h_bits = 0
    for port in range(2):
        for rx in range(4):
            index = port * 4 + rx
            re, im = h[port][rx]
            word = (re & 0xFFF) | ((im & 0xFFF) << 12)
            h_bits |= word << (24 * index)
    return h_bits


# Position of each off-diagonal term in the factored entry
W_OFF_DIAGONAL = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def unpack_w(w_bits):
    """Return the lower triangular W as a 4x4 list of (re, im) integer pairs."""
    values = [signed(w_bits >> (16 * k), 16) for k in range(16)]
    w = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        w[i][i] = (values[i], 0)
    for n, (i, j) in enumerate(W_OFF_DIAGONAL):
        w[i][j] = (values[4 + 2 * n], values[5 + 2 * n])
    return w


def pack_w(w):
    values = [w[i][i][0] for i in range(4)]
    for i, j in W_OFF_DIAGONAL:
        values += [w[i][j][0], w[i][j][1]]
    w_bits = 0
    for k, value in enumerate(values):
        w_bits |= (value & 0xFFFF) << (16 * k)
    return w_bits


# Whitening

def saturate(value, low, high):
    return max(low, min(high, value))


def whiten(w, h_port):
    """y = W h for one port, rounded half up to Y_FRACTION bits and saturated."""
    shift = W_FRACTION - Y_FRACTION
    y = []
    for i in range(4):
        # The accumulator starts at half an LSB of y, so the shift rounds
        acc_re = 1 << (shift - 1)
        acc_im = 1 << (shift - 1)
        for j in range(i + 1):
            w_re, w_im = w[i][j]
            h_re, h_im = h_port[j]
            acc_re += w_re * h_re - w_im * h_im
            acc_im += w_re * h_im + w_im * h_re
        y.append((saturate(acc_re >> shift, Y_MIN, Y_MAX),
                  saturate(acc_im >> shift, Y_MIN, Y_MAX)))
    return y


def gram(y0, y1):
    """Exact a = |y0|^2, b = |y1|^2 and c = y0^H y1, scaled by 2^GRAM_FRACTION."""
    a = sum(re * re + im * im for re, im in y0)
    b = sum(re * re + im * im for re, im in y1)
    c_re = sum(r0 * r1 + i0 * i1 for (r0, i0), (r1, i1) in zip(y0, y1))
    c_im = sum(r0 * i1 - i0 * r1 for (r0, i0), (r1, i1) in zip(y0, y1))
    return a, b, c_re, c_im


# Reciprocal

def seed_table():
    """Seed 1/m for m in [1, 2), indexed by the SEED_INDEX bits after the leading one."""
    entries = 1 << SEED_INDEX
    table = []
    for k in range(entries):
        low = 1.0 + k / entries
        high = 1.0 + (k + 1) / entries
        table.append(round((1.0 / low + 1.0 / high) / 2.0 * (1 << SEED_WIDTH)))
    return table


SEED_TABLE = seed_table()


def reciprocal(d):
    """Return (r, shift) with 1/d close to r * 2^-(D_MANTISSA - 1 + RECIPROCAL_FRACTION + shift).

    d is at least 2^GRAM_FRACTION, so the mantissa always comes from a right shift.
    """
    shift = d.bit_length() - D_MANTISSA
    mantissa = d >> shift
    index = (mantissa >> (D_MANTISSA - 1 - SEED_INDEX)) & ((1 << SEED_INDEX) - 1)
    seed = SEED_TABLE[index]

    # One Newton step, r = r0 (1 + delta) with delta = 1 - m r0
    product = mantissa * seed
    one = 1 << (D_MANTISSA - 1 + SEED_WIDTH)
    delta = (one - product) >> DELTA_DROP
    assert -(1 << 14) <= delta < (1 << 14)
    delta_one = 1 << (D_MANTISSA - 1 + SEED_WIDTH - DELTA_DROP)
    r = (seed * (delta_one + delta)) >> (D_MANTISSA - 1 + 2 * SEED_WIDTH - DELTA_DROP
                                         - RECIPROCAL_FRACTION)
    assert 0 < r < (1 << RECIPROCAL_FRACTION)
    return r, shift


def normalize_c(c_re, c_im):
    """Shift c right until both parts fit in C_MANTISSA magnitude bits."""
    magnitude = (c_re ^ (c_re >> 63)) | (c_im ^ (c_im >> 63))
    shift = max(0, magnitude.bit_length() - C_MANTISSA)
    return c_re >> shift, c_im >> shift, shift


def interference(c_square, c_shift, d):
    """|c|^2 / d in units of 2^-DIFFERENCE_FRACTION, truncated."""
    r, d_shift = reciprocal(d)
    product = c_square * r
    right = (2 * GRAM_FRACTION - C_SQUARE_DROP - GRAM_FRACTION + D_MANTISSA - 1
             + RECIPROCAL_FRACTION - DIFFERENCE_FRACTION + d_shift - 2 * c_shift)
    assert 7 <= right <= 50
    return product >> right


def to_sinr(power, q):
    """Round (power - q) to U10.10, clamping at zero and at the top."""
    difference = (power >> (GRAM_FRACTION - DIFFERENCE_FRACTION)) - q
    if difference < 0:
        difference = 0
    drop = DIFFERENCE_FRACTION - SINR_FRACTION
    rounded = (difference + (1 << (drop - 1))) >> drop
    return min(rounded, SINR_MAX)


def lane(h_bits, w_bits):
    """Bit-exact SINR_0 and SINR_1 (U10.10 integers) of one RE."""
    h = unpack_h(h_bits)
    w = unpack_w(w_bits)
    y0 = whiten(w, h[0])
    y1 = whiten(w, h[1])
    a, b, c_re, c_im = gram(y0, y1)

    m_re, m_im, c_shift = normalize_c(c_re, c_im)
    c_square = (m_re * m_re + m_im * m_im) >> C_SQUARE_DROP

    one = 1 << GRAM_FRACTION
    q0 = interference(c_square, c_shift, one + b)
    q1 = interference(c_square, c_shift, one + a)
    return to_sinr(a, q0), to_sinr(b, q1)


# Double-precision reference

def reference(h_bits, w_bits):
    """SINR_p = det(G) / G_qq - 1 with G = I + Y^H Y and W = W_int / 2^16."""
    h = unpack_h(h_bits)
    w = unpack_w(w_bits)
    w_matrix = np.array([[complex(*w[i][j]) for j in range(4)] for i in range(4)]) / 2.0 ** 16
    h_matrix = np.array([[complex(*h[p][r]) for p in range(2)] for r in range(4)])
    y = w_matrix @ h_matrix
    g = np.eye(2) + y.conj().T @ y
    det = (g[0, 0] * g[1, 1] - g[0, 1] * g[1, 0]).real
    return det / g[1, 1].real - 1.0, det / g[0, 0].real - 1.0


# Realistic operands

def factor(r):
    """W_int = round(L^-1 * 2^16), saturated, with R = L L^H."""
    lower = np.linalg.cholesky(r)
    inverse = np.linalg.inv(lower)
    w = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1):
            value = inverse[i, j] * 2.0 ** 16
            w[i][j] = (saturate(round(value.real), -32768, 32767),
                       saturate(round(value.imag), -32768, 32767))
        w[i][i] = (w[i][i][0], 0)
    return w


def random_operands(rng):
    """One RE at a random SINR in [-10, 30] dB, with a random noise covariance.

    The noise power is 64 to 1600 LSB^2 per antenna with eigenvalues spread
    over 10 dB, and the channel is Rayleigh across antennas and ports.
    """
    noise = 10.0 ** rng.uniform(math.log10(64.0), math.log10(1600.0))
    basis, _ = np.linalg.qr(rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4)))
    eigen = 10.0 ** rng.uniform(0.0, 1.0, size=4)
    eigen *= 4.0 / eigen.sum()
    r = noise * (basis @ np.diag(eigen) @ basis.conj().T)
    r = np.round(r.real) + 1j * np.round(r.imag)
    for i in range(4):
        r[i, i] = max(16.0, r[i, i].real)
    if np.min(np.linalg.eigvalsh(r)) <= 0.0:
        r += 16.0 * np.eye(4)

    channel = (rng.normal(size=(4, 2)) + 1j * rng.normal(size=(4, 2))) / math.sqrt(2.0)
    target = 10.0 ** (rng.uniform(-10.0, 30.0) / 10.0)
    whitened = np.linalg.solve(np.linalg.cholesky(r), channel)
    scale = math.sqrt(target / np.mean(np.sum(np.abs(whitened) ** 2, axis=0)))
    estimate = channel * scale

    h = [[None] * 4 for _ in range(2)]
    for p in range(2):
        for rx in range(4):
            value = estimate[rx, p]
            h[p][rx] = (saturate(round(value.real), -2048, 2047),
                        saturate(round(value.imag), -2048, 2047))
    return pack_h(h), pack_w(factor(r))


def measure_error(count, seed):
    """Error of the bit-exact model against the reference for SINR in [-10, 30] dB."""
    rng = np.random.default_rng(seed)
    error_db = []
    error_abs = []
    for _ in range(count):
        h_bits, w_bits = random_operands(rng)
        exact = lane(h_bits, w_bits)
        ideal = reference(h_bits, w_bits)
        for value, want in zip(exact, ideal):
            if not 0.1 <= want <= 1000.0:
                continue
            got = value / (1 << SINR_FRACTION)
            error_abs.append(got - want)
            error_db.append(10.0 * math.log10(max(got, 1e-6) / want))
    error_db = np.array(error_db)
    error_abs = np.array(error_abs)
    return {
        "samples": len(error_db),
        "max_db": float(np.max(np.abs(error_db))),
        "rms_db": float(np.sqrt(np.mean(error_db ** 2))),
        "max_abs": float(np.max(np.abs(error_abs))),
        "rms_abs": float(np.sqrt(np.mean(error_abs ** 2))),
    }


def main():
    parser = argparse.ArgumentParser(description="Error of the lane model against the reference")
    parser.add_argument("--count", type=int, default=20000, help="REs to draw")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    result = measure_error(args.count, args.seed)
    print(f"port results in [-10, 30] dB: {result['samples']}")
    print(f"error in dB:  max {result['max_db']:.4f}  rms {result['rms_db']:.4f}")
    print(f"absolute:     max {result['max_abs']:.5f}  rms {result['rms_abs']:.5f}")


if __name__ == "__main__":
    main()
