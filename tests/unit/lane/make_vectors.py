#!/usr/bin/env python3
"""Write tests/cases/lane_vectors.txt from the bit-exact lane model."""

import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import lane  # noqa: E402

RANDOM_COUNT = 3000


def full_scale_w(rng, value):
    w = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        w[i][i] = (value(rng), 0)
        for j in range(i):
            w[i][j] = (value(rng), value(rng))
    return lane.pack_w(w)


def uniform_h(value):
    return lane.pack_h([[(value, value)] * 4 for _ in range(2)])


def edge_cases(rng, np_rng):
    cases = []
    _, w_typical = lane.random_operands(np_rng)
    saturated = full_scale_w(rng, lambda r: r.choice([-32768, 32767]))
    low = full_scale_w(rng, lambda r: -32768)
    high = full_scale_w(rng, lambda r: 32767)

    # Zero estimate and zero factor
    cases.append(("h zero", 0, w_typical))
    cases.append(("w zero", uniform_h(-2048), 0))

    # Largest estimate against typical and saturated factors
    cases.append(("h -2048", uniform_h(-2048), w_typical))
    cases.append(("h 2047", uniform_h(2047), w_typical))
    cases.append(("h -2048, w -32768", uniform_h(-2048), low))
    cases.append(("h -2048, w 32767", uniform_h(-2048), high))
    cases.append(("h 2047, w saturated", uniform_h(2047), saturated))

    # Equal port vectors, so c is as large as the Cauchy-Schwarz bound allows
    for _ in range(8):
        h_bits, w_bits = lane.random_operands(np_rng)
        h = lane.unpack_h(h_bits)
        cases.append(("ports equal", lane.pack_h([h[0], h[0]]), w_bits))
    h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]]
    cases.append(("ports equal, large", lane.pack_h([h[0], h[0]]), w_typical))

    # Opposite port vectors
    h_bits, w_bits = lane.random_operands(np_rng)
    h = lane.unpack_h(h_bits)
    negated = [(-re, -im) for re, im in h[0]]
    cases.append(("ports opposite", lane.pack_h([h[0], negated]), w_bits))

    # Strong signal against weak noise on orthogonal ports, above the SINR limit
    w_strong = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        w_strong[i][i] = (16384, 0)
    for value in (200, 600, 2047):
        h = [[(value, -value), (value, value), (0, 0), (0, 0)],
             [(0, 0), (0, 0), (-value, value), (value, value)]]
        cases.append((f"SINR limit {value}", lane.pack_h(h), lane.pack_w(w_strong)))

    # Equal ports with every component of y saturated
    cases.append(("y saturated", uniform_h(2047), lane.pack_w(w_strong)))

    # One antenna and one port only
    single = [[(0, 0)] * 4 for _ in range(2)]
    single[0][3] = (1000, -700)
    cases.append(("one antenna", lane.pack_h(single), w_typical))
    return cases


def random_cases(rng, np_rng):
    cases = []
    for n in range(RANDOM_COUNT):
        if n % 10 == 9:
            h_bits = rng.getrandbits(192)
            w_bits = rng.getrandbits(256)
            cases.append(("random bits", h_bits, w_bits))
        else:
            h_bits, w_bits = lane.random_operands(np_rng)
            cases.append(("random", h_bits, w_bits))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path,
                        default=ROOT / "tests" / "cases" / "lane_vectors.txt")
    args = parser.parse_args()
    rng = random.Random(7)
    np_rng = np.random.default_rng(7)
    cases = edge_cases(rng, np_rng) + random_cases(rng, np_rng)
    path = args.output.resolve()
    with open(path, "w") as out:
        out.write("# Written by tests/unit/lane/make_vectors.py from the bit-exact model in model/lane.py.\n")
        out.write("# Each line: h (192 bits), W (256 bits), tag (14 bits), SINR_0, SINR_1, all hex.\n")
        for name, h_bits, w_bits in cases:
            tag = rng.getrandbits(14)
            sinr0, sinr1 = lane.lane(h_bits, w_bits)
            out.write(f"{h_bits:048x} {w_bits:064x} {tag:04x} {sinr0:05x} {sinr1:05x}\n")
    print(f"{len(cases)} vectors written to {path}")


if __name__ == "__main__":
    main()
