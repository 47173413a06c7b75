"""Write the mapping unit's test cases from the bit-exact model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import mapping  # noqa: E402

KIND_PRELOAD = 1
KIND_RESULT = 2
KIND_ACCESS = 3
KIND_EXPECT = 4
KIND_END = 15

BETAS = [1.0, 1.5, 2.25, 4.0, 8.0, 0.5, 16.0, 1.25]
ZERO_BETA_INDEX = 9


def tables():
    beta = [0] * 256
    for index, value in enumerate(BETAS):
        beta[index] = mapping.beta_word(value)
    beta[ZERO_BETA_INDEX] = 0
    for index in range(16, 256):
        beta[index] = (index * 0x01010101) ^ 0x5A5A0000
    rng = np.random.default_rng(7)
    curves = [
        mapping.logistic_curve(-6.0, 1.0),
        mapping.logistic_curve(-3.0, 1.5),
        mapping.logistic_curve(0.0, 0.8),
        [int(value) for value in rng.integers(0, 65536, 64)],
    ]
    return beta, curves


class Case:
    def __init__(self, title):
        self.title = title
        self.lines = []
        self.expect = []
        self.beta, self.curves = tables()
        for address, word in enumerate(self.beta):
            self.lines.append(self.preload(0, address, word))
        for curve, points in enumerate(self.curves):
            for point, value in enumerate(points):
                self.lines.append(self.preload(1, curve * 64 + point, value))

    @staticmethod
    def preload(select, address, data):
        return (KIND_PRELOAD << 68) | (select << 40) | (address << 32) | data

    def symbol(self, sinrs, carrier, beta_index, curve, spacing, drop=False, drop_all=False):
        count = len(sinrs)
        for position, (sinr0, sinr1) in enumerate(sinrs):
            last = position == count - 1
            gap = spacing[position] if isinstance(spacing, list) else spacing
            drop_bit = drop and (last or drop_all)
            word = (KIND_RESULT << 68) | (gap << 60) | (carrier << 58) | (beta_index << 50) | (curve << 48)
            word |= (int(last) << 47) | (int(drop_bit) << 46) | (sinr1 << 20) | sinr0
            self.lines.append(word)
        if not drop:
            bler = mapping.map_symbol(sinrs, self.beta[beta_index], self.curves[curve])
            self.expect.append((carrier, bler))

    def access(self, start, write, select, address, data):
        word = (KIND_ACCESS << 68) | (start << 52) | (int(write) << 50) | (select << 40) | (address << 32) | data
        self.lines.append(word)

    def write(self, folder):
        path = folder / f"mapping_{self.title}.hex"
        with open(path, "w") as handle:
            handle.write("// Written by tests/unit/mapping/make_cases.py from the bit-exact mapping model\n")
            handle.write(f"// Case {self.title}: {len(self.expect)} symbols with a BLER\n")
            for word in self.lines:
                handle.write(f"{word:018x}\n")
            for carrier, bler in self.expect:
                handle.write(f"{(KIND_EXPECT << 68) | (carrier << 16) | bler:018x}\n")
            handle.write(f"{KIND_END << 68:018x}\n")


def constant_symbol(prb, sinr):
    return [(sinr, sinr)] * (12 * prb)


def sizes(rng):
    case = Case("sizes")
    for prb in [1, 24, 133, 217, 273]:
        sinrs = mapping.fading_symbol(rng, prb, float(rng.uniform(-8.0, 8.0)), 6.0)
        case.symbol(sinrs, int(rng.integers(0, 3)), int(rng.integers(0, 8)), int(rng.integers(0, 4)), 3)
    for prb in [1, 24]:
        sinrs = mapping.fading_symbol(rng, prb, float(rng.uniform(-15.0, 15.0)), 10.0)
        spacing = [int(value) for value in rng.integers(3, 9, len(sinrs))]
        case.symbol(sinrs, int(rng.integers(0, 3)), int(rng.integers(0, 8)), int(rng.integers(0, 4)), spacing)
    return case


def extremes(rng):
    case = Case("extremes")

    # Far below beta: every term near 1.0, largest sum
    case.symbol(constant_symbol(273, 1), 0, 0, 0, 3)

    # Every term exactly 1.0 reads the low end
    case.symbol(constant_symbol(24, 0), 1, 1, 3, 3)

    # Far above beta: every term zero reads the high end
    case.symbol(constant_symbol(273, 50 << 10), 2, 0, 3, 3)
    case.symbol(constant_symbol(4, (1 << 20) - 1), 0, 6, 3, 3)

    # Beyond either end without a zero sum
    case.symbol(mapping.fading_symbol(rng, 12, -28.0, 1.0), 1, 2, 3, 3)
    case.symbol(mapping.fading_symbol(rng, 12, 13.5, 0.5), 2, 5, 3, 3)

    # Zero beta word and a single saturated port
    case.symbol(mapping.fading_symbol(rng, 2, 0.0, 3.0), 0, ZERO_BETA_INDEX, 0, 3)
    mixed = [((1 << 20) - 1, 0)] * 12
    case.symbol(mixed, 1, 3, 3, 3)

    # Sweep across the curve, a few REs each
    for mean_db in np.arange(-24.0, 16.0, 0.7):
        sinrs = mapping.fading_symbol(rng, 1, float(mean_db), 0.0)
        case.symbol(sinrs, int(rng.integers(0, 3)), int(rng.integers(0, 8)), 3, 3)
    return case


def drops(rng):
    case = Case("drops")
    case.symbol(mapping.fading_symbol(rng, 3, 2.0, 4.0), 0, 1, 0, 3)
    case.symbol(mapping.fading_symbol(rng, 2, -3.0, 4.0), 1, 2, 1, 3, drop=True)
    case.symbol(mapping.fading_symbol(rng, 1, 5.0, 4.0)[:1], 2, 3, 2, 3, drop=True, drop_all=True)
    case.symbol(mapping.fading_symbol(rng, 1, 6.0, 4.0)[:1], 0, 4, 3, 3, drop=True)
    case.symbol(mapping.fading_symbol(rng, 1, -1.0, 4.0), 1, 0, 3, 3)
    for _ in range(6):
        case.symbol(mapping.fading_symbol(rng, 1, 0.0, 8.0)[:2], 2, 5, 1, 3, drop=True)
        case.symbol(mapping.fading_symbol(rng, 1, float(rng.uniform(-10.0, 10.0)), 8.0), 0, 7, 3, 3)
    case.symbol(mapping.fading_symbol(rng, 273, 4.0, 8.0), 1, 2, 2, 3, drop=True, drop_all=True)
    case.symbol(mapping.fading_symbol(rng, 24, 4.0, 8.0), 2, 2, 2, 3)
    return case


def back_to_back(rng):
    case = Case("back_to_back")
    for number in range(40):
        prb = int(rng.choice([1, 1, 2, 5]))
        sinrs = mapping.fading_symbol(rng, prb, float(rng.uniform(-18.0, 14.0)), 8.0)
        case.symbol(sinrs, number % 3, int(rng.integers(0, 8)), int(rng.integers(0, 4)), 3)
    return case


def table_access(rng):
    case = Case("table_access")
    spans = []
    cycle = 0
    for number in range(30):
        prb = int(rng.choice([1, 2, 12]))
        sinrs = mapping.fading_symbol(rng, prb, float(rng.uniform(-12.0, 12.0)), 6.0)
        case.symbol(sinrs, number % 3, int(rng.integers(0, 8)), int(rng.integers(0, 3)), 3)
        cycle += 3 * len(sinrs)
    spans = cycle
    start = 0
    while start < spans:
        kind = int(rng.integers(0, 4))
        if kind == 0:
            address = int(rng.integers(100, 200))
            data = int(rng.integers(0, 1 << 32))
            case.access(start, True, 0, address, data)
            case.access(start + 1, False, 0, address, data)
        elif kind == 1:
            address = int(rng.integers(0, 8))
            case.access(start, False, 0, address, case.beta[address])
        elif kind == 2:
            point = int(rng.integers(0, 64))
            data = int(rng.integers(0, 1 << 16))
            case.access(start, True, 1, 192 + point, data)
            case.access(start + 1, False, 1, 192 + point, data)
        else:
            address = int(rng.integers(0, 192))
            case.access(start, False, 1, address, case.curves[address // 64][address % 64])
        start += int(rng.integers(1, 20))
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for build in [sizes, extremes, drops, back_to_back, table_access]:
        build(rng).write(folder)


if __name__ == "__main__":
    main()
