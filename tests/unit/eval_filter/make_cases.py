"""Write the evaluation filter's test cases from the bit-exact model."""

import argparse
import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import eval_filter  # noqa: E402
from model.eval_filter import CarrierConfig  # noqa: E402


def percent(value):
    return round(value / 100 * 65536)


class Case:
    def __init__(self, title, configs):
        self.title = title
        self.configs = configs
        self.cycles = []

    def idle(self, count, ready=1, blocked=0):
        for _ in range(count):
            self.cycles.append((0, 0, 0, blocked, ready))

    def symbol(self, carrier, bler, ready=1, blocked=0):
        self.cycles.append((1, carrier, bler, blocked, ready))

    def write(self, folder):
        handed, dropped = eval_filter.run(copy.deepcopy(self.configs), self.cycles)
        path = folder / f"eval_filter_{self.title}.hex"
        with open(path, "w") as handle:
            handle.write("// Written by tests/unit/eval_filter/make_cases.py from the bit-exact filter model\n")
            handle.write(f"// Case {self.title}: {len(self.cycles)} cycles, {len(handed)} indications, {dropped} dropped\n")
            for config in self.configs:
                handle.write(f"{config.pack():020x}\n")
            handle.write(f"{(len(self.cycles) << 32) | (len(handed) << 16) | dropped:020x}\n")
            for valid, carrier, bler, blocked, ready in self.cycles:
                handle.write(f"{valid | (carrier << 1) | (bler << 3) | (blocked << 19) | (ready << 20):020x}\n")
            for word in handed:
                handle.write(f"{word:020x}\n")
        return handed, dropped


def both_due(configs, cycles):
    """Count period ends where out-of-sync and in-sync are both due."""
    model = eval_filter.EvalFilter(copy.deepcopy(configs))
    count = 0
    for index, (valid, carrier, bler, _, _) in enumerate(cycles):
        if not valid:
            continue
        blocked = cycles[index + 1][3] if index + 1 < len(cycles) else 0
        model.symbol(carrier, bler, blocked)
        state = model.carriers[carrier]
        config = configs[carrier]
        if state.count == 0 and state.slow >> 12 > config.q_out and state.fast >> 12 < config.q_in:
            count += 1
    return count


def recovery(rng):
    configs = [CarrierConfig(slow_shift=5, fast_shift=1, q_out=percent(10), q_in=percent(2), period=4),
               CarrierConfig(slow_shift=7, fast_shift=2, q_out=percent(10), q_in=percent(2), period=5),
               CarrierConfig(enable=0)]
    case = Case("recovery", configs)
    for step in range(600):
        fade = 150 <= step < 300
        for carrier in range(2):
            mean = 35.0 if fade else 0.5
            bler = percent(float(np.clip(rng.normal(mean, mean / 5), 0.0, 99.9)))
            case.symbol(carrier, bler)
            case.idle(int(rng.integers(2, 12)))
    assert both_due(configs, case.cycles) > 0
    return case


def overflow(rng):
    configs = [CarrierConfig(slow_shift=2, fast_shift=1, q_out=percent(10), q_in=percent(2), period=1)
               for _ in range(3)]
    case = Case("overflow", configs)
    case.idle(4)
    for step in range(40):
        bler = percent(40.0) if step % 2 else percent(0.2)
        case.symbol(step % 3, bler, ready=0)
        case.idle(int(rng.integers(2, 6)), ready=0)
    case.idle(30, ready=1)
    for step in range(12):
        case.symbol(step % 3, percent(50.0), ready=0)
        case.idle(2, ready=0)
    case.idle(5, ready=0)
    case.idle(20, ready=1)
    return case


def backpressure(rng):
    configs = [CarrierConfig(slow_shift=3, fast_shift=1, q_out=percent(8), q_in=percent(3), period=2),
               CarrierConfig(slow_shift=4, fast_shift=0, q_out=percent(12), q_in=percent(1), period=1),
               CarrierConfig(slow_shift=15, fast_shift=15, q_out=percent(5), q_in=percent(60), period=3)]
    case = Case("backpressure", configs)
    for step in range(1500):
        carrier = int(rng.integers(0, 3))
        bler = int(rng.integers(0, 65536)) if rng.random() < 0.3 else int(rng.integers(0, 3000))
        case.symbol(carrier, bler, ready=int(rng.random() < 0.4))
        for _ in range(int(rng.integers(2, 10))):
            case.idle(1, ready=int(rng.random() < 0.4))
    case.idle(40)
    return case


def blocked(rng):
    configs = [CarrierConfig(slow_shift=4, fast_shift=2, q_out=percent(10), q_in=percent(2), period=0),
               CarrierConfig(slow_shift=0, fast_shift=0, q_out=percent(30), q_in=percent(30), period=2),
               CarrierConfig(enable=0, period=1)]
    case = Case("blocked", configs)
    for step in range(400):
        gate = 1 if 100 <= step < 180 else 0
        carrier = int(rng.integers(0, 4))
        bler = int(rng.integers(0, 65536))
        case.symbol(carrier, bler, blocked=gate)
        case.idle(int(rng.integers(2, 8)), blocked=gate)
    case.idle(20)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for build in [recovery, overflow, backpressure, blocked]:
        handed, dropped = build(rng).write(folder)
        print(f"{build.__name__}: {len(handed)} indications, {dropped} dropped")


if __name__ == "__main__":
    main()
