"""Bit-exact model of the mapping unit, with a double-precision reference.

Every RE and port of a symbol gives a term exp(-SINR/beta) in Q1.11, and the
terms are summed. When the symbol closes, SINR_eff = -beta ln(sum/count) is
taken to dB on the log2 scale and the BLER is read from the carrier's curve
with linear interpolation. The bit-exact part is integer arithmetic at the
widths and in the order of the RTL.
"""

import argparse
import math

import numpy as np

# Input formats
SINR_FRACTION = 10
INV_BETA_FRACTION = 14
BETA_FRACTION = 8

# Terms are Q1.11, so 1.0 is 2,048
TERM_ONE = 2048
SUM_WIDTH = 24

# x = SINR/beta as U4.12, rounded and saturating just below 16
X_FRACTION = 12
X_MAX = (1 << 16) - 1

# y = x log2(e) as U5.12, rounded, with log2(e) as U1.15
LOG2E_Q = round(math.log2(math.e) * (1 << 15))
Y_FRACTION = 12

# 2^-f for f in [0, 1): 33 points of Q1.14, 5 index bits and 7 interpolation bits
EXP_INDEX_BITS = 5
EXP_STEP_BITS = 7
EXP_FRACTION = 14
EXP_TABLE = [round(2.0 ** (-i / 32) * (1 << EXP_FRACTION)) for i in range(33)]
EXP_DELTA = [EXP_TABLE[i] - EXP_TABLE[i + 1] for i in range(32)]

# A term is zero from this exponent on
EXP_ZERO_SHIFT = 13

# log2(1 + m) for m in [0, 1): 65 points of Q0.16, 6 index bits and 10 interpolation bits
LOG_FRACTION = 16
LOG_INDEX_BITS = 6
LOG_STEP_BITS = 10
LOG_TABLE = [round(math.log2(1 + i / 64) * (1 << LOG_FRACTION)) for i in range(65)]
LOG_DELTA = [LOG_TABLE[i + 1] - LOG_TABLE[i] for i in range(64)]
LOG_INPUT_WIDTH = 24

# log2(SINR_eff) = log2(beta) + log2(L) - 8 - 16 + log2(ln 2), all Q.16
LOG_OFFSET = round((BETA_FRACTION + LOG_FRACTION - math.log2(math.log(2))) * (1 << LOG_FRACTION))

# Curve position u = 40 + 20 log10(2) log2(SINR_eff), with z in Q4.12, the gain in Q3.10 and u in Q.10
Z_FRACTION = 12
Z_MIN = -(1 << 15)
Z_MAX = (1 << 15) - 1
GAIN_Q = round(20 * math.log10(2) * (1 << 10))
GAIN_FRACTION = 10
POSITION_FRACTION = 10
POSITION_OFFSET = 40
CURVE_POINTS = 64
CURVE_START_DB = -20.0
CURVE_STEP_DB = 0.5


def term(sinr, inv_beta):
    """One term exp(-sinr/beta) in Q1.11 from U10.10 SINR and U2.14 1/beta."""
    drop = SINR_FRACTION + INV_BETA_FRACTION - X_FRACTION
    x = (sinr * inv_beta + (1 << (drop - 1))) >> drop
    if x > X_MAX:
        x = X_MAX
    y = (x * LOG2E_Q + (1 << 14)) >> 15
    exponent = y >> Y_FRACTION
    fraction = y & ((1 << Y_FRACTION) - 1)
    index = fraction >> EXP_STEP_BITS
    step = fraction & ((1 << EXP_STEP_BITS) - 1)
    mantissa = EXP_TABLE[index] - ((EXP_DELTA[index] * step + (1 << (EXP_STEP_BITS - 1))) >> EXP_STEP_BITS)
    if exponent >= EXP_ZERO_SHIFT:
        return 0
    shift = exponent + EXP_FRACTION - 11
    return (mantissa + (1 << (shift - 1))) >> shift


def log2_fixed(value):
    """log2 of a positive integer below 2^24, as Q5.16."""
    assert 0 < value < (1 << LOG_INPUT_WIDTH)
    exponent = value.bit_length() - 1
    normal = (value << (LOG_INPUT_WIDTH - 1 - exponent)) & ((1 << (LOG_INPUT_WIDTH - 1)) - 1)
    index = normal >> (LOG_INPUT_WIDTH - 1 - LOG_INDEX_BITS)
    step = (normal >> (LOG_INPUT_WIDTH - 1 - LOG_INDEX_BITS - LOG_STEP_BITS)) & ((1 << LOG_STEP_BITS) - 1)
    fraction = LOG_TABLE[index] + ((LOG_DELTA[index] * step + (1 << (LOG_STEP_BITS - 1))) >> LOG_STEP_BITS)
    return (exponent << LOG_FRACTION) + fraction


def position(total, count, beta):
    """Curve position as (point, fraction of 1,024) and the Q.10 position, or None at an end."""
    if total == 0:
        return CURVE_POINTS - 1, 0, None
    if beta == 0:
        return 0, 0, None
    log_margin = log2_fixed(count) + ((11) << LOG_FRACTION) - log2_fixed(total)
    if log_margin <= 0:
        return 0, 0, None
    z = log2_fixed(beta) + log2_fixed(log_margin) - LOG_OFFSET
    z = z >> (LOG_FRACTION - Z_FRACTION)
    z = min(max(z, Z_MIN), Z_MAX)
    product = z * GAIN_Q
    drop = Z_FRACTION + GAIN_FRACTION - POSITION_FRACTION
    u = (POSITION_OFFSET << POSITION_FRACTION) + ((product + (1 << (drop - 1))) >> drop)
    if u < 0:
        return 0, 0, u
    if u >= (CURVE_POINTS - 1) << POSITION_FRACTION:
        return CURVE_POINTS - 1, 0, u
    return u >> POSITION_FRACTION, u & ((1 << POSITION_FRACTION) - 1), u


def curve_read(points, point, fraction):
    """BLER U0.16 between points point and point + 1."""
    low = points[point]
    high = points[min(point + 1, CURVE_POINTS - 1)]
    return low + (((high - low) * fraction + (1 << 9)) >> 10)


def close(total, count, beta, points):
    """BLER of a closed symbol from the sum, the number of terms and beta U8.8."""
    point, fraction, _ = position(total, count, beta)
    return curve_read(points, point, fraction)


def symbol_sum(sinrs, inv_beta):
    """Sum and count of a symbol's terms; sinrs holds (sinr0, sinr1) per RE."""
    total = 0
    count = 0
    for sinr0, sinr1 in sinrs:
        total += term(sinr0, inv_beta)
        total += term(sinr1, inv_beta)
        count += 2
    assert total < (1 << SUM_WIDTH)
    return total, count


def map_symbol(sinrs, beta_word, points):
    """BLER U0.16 of one symbol from its SINRs, the beta table word and its curve."""
    beta = beta_word & 0xFFFF
    inv_beta = beta_word >> 16
    total, count = symbol_sum(sinrs, inv_beta)
    return close(total, count, beta, points)


def beta_word(beta):
    """Beta table word for a real beta: 1/beta U2.14 above beta U8.8."""
    beta_q = min(round(beta * (1 << BETA_FRACTION)), 0xFFFF)
    inv_q = min(round((1 << INV_BETA_FRACTION) / beta), 0xFFFF)
    return (inv_q << 16) | beta_q


def position_db(u):
    return CURVE_START_DB + CURVE_STEP_DB * u / (1 << POSITION_FRACTION)


# Double-precision reference

def reference(sinrs, beta, points):
    """SINR_eff in dB and BLER in floats, with the same curve and its end points."""
    values = np.asarray(sinrs, dtype=float).ravel() / (1 << SINR_FRACTION)
    mean = np.mean(np.exp(-values / beta))
    if mean >= 1.0:
        return -math.inf, float(points[0])
    if mean <= 0.0:
        return math.inf, float(points[-1])
    sinr_eff = -beta * math.log(mean)
    if sinr_eff <= 0.0:
        return -math.inf, float(points[0])
    db = 10 * math.log10(sinr_eff)
    u = (db - CURVE_START_DB) / CURVE_STEP_DB
    if u <= 0:
        return db, float(points[0])
    if u >= CURVE_POINTS - 1:
        return db, float(points[-1])
    point = int(math.floor(u))
    fraction = u - point
    return db, points[point] + (points[point + 1] - points[point]) * fraction


# Test data

def logistic_curve(midpoint_db, slope_db):
    """A BLER curve U0.16 shaped like a PDCCH waterfall."""
    points = []
    for n in range(CURVE_POINTS):
        db = CURVE_START_DB + CURVE_STEP_DB * n
        bler = 1.0 / (1.0 + math.exp((db - midpoint_db) / slope_db))
        points.append(min(round(bler * 65536), 0xFFFF))
    return points


def fading_symbol(rng, prb, mean_db, spread_db):
    """SINRs U10.10 of a frequency-selective symbol: a smooth fade in dB plus Rayleigh per RE."""
    res = 12 * prb
    fade = np.cumsum(rng.normal(0.0, spread_db / 6.0, res))
    fade -= np.mean(fade)
    sinrs = []
    for port in range(2):
        level = 10 ** ((mean_db + fade + rng.normal(0.0, 1.0)) / 10)
        linear = level * rng.exponential(1.0, res)
        sinrs.append(np.clip(np.round(linear * (1 << SINR_FRACTION)), 0, (1 << 20) - 1).astype(int))
    return list(zip(sinrs[0].tolist(), sinrs[1].tolist()))


def error_figures(count, seed):
    rng = np.random.default_rng(seed)
    curves = [logistic_curve(-6.0, 1.0), logistic_curve(-3.0, 1.5), logistic_curve(0.0, 0.8), logistic_curve(-9.0, 2.0)]
    betas = [1.0, 1.5, 2.25, 4.0, 8.0]
    bler_errors = []
    db_errors = []
    for _ in range(count):
        prb = int(rng.choice([1, 24, 52, 106, 133, 217, 273]))
        beta = float(rng.choice(betas))
        points = curves[int(rng.integers(0, 4))]
        mean_db = float(rng.uniform(-15.0, 15.0))
        sinrs = fading_symbol(rng, prb, mean_db, float(rng.uniform(0.0, 12.0)))
        word = beta_word(beta)
        total, terms = symbol_sum(sinrs, word >> 16)
        point, fraction, u = position(total, terms, word & 0xFFFF)
        bler = curve_read(points, point, fraction)
        ref_db, ref_bler = reference(sinrs, beta, points)
        bler_errors.append(bler - ref_bler)
        inside = u is not None and 0 <= u < (CURVE_POINTS - 1) << POSITION_FRACTION
        if inside and math.isfinite(ref_db):
            db_errors.append(position_db(u) - ref_db)
    bler_errors = np.abs(np.array(bler_errors))
    db_errors = np.abs(np.array(db_errors))
    print(f"symbols {count}, seed {seed}")
    print(f"BLER error, LSB of U0.16: mean {bler_errors.mean():.2f}, 99th percentile {np.percentile(bler_errors, 99):.2f}, max {bler_errors.max():.2f}")
    print(f"SINR_eff error on the curve ({len(db_errors)} symbols), dB: mean {db_errors.mean():.4f}, 99th percentile {np.percentile(db_errors, 99):.4f}, max {db_errors.max():.4f}")


def main():
    parser = argparse.ArgumentParser(description="Error of the bit-exact mapping against the double-precision reference")
    parser.add_argument("--symbols", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    error_figures(args.symbols, args.seed)


if __name__ == "__main__":
    main()
