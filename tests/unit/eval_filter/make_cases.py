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


# Cycles with ind_ready high that the testbench adds after every case
TAIL = 20

# The head register and the port registers: a word that enters the queue at edge g can leave at g + 2
PORT_DELAY = 2


class SliceQueue:
    """The queue and its output slice, 8 words in all; step() is one clock edge."""

    def __init__(self):
        self.entries = []

    def step(self, edge, push, ready):
        """Returns the word handed over at this edge or None, and whether push was dropped."""
        full = len(self.entries) == eval_filter.FIFO_DEPTH
        popped = None
        if self.entries and ready and self.entries[0][1] <= edge - PORT_DELAY:
            popped = self.entries.pop(0)[0]
        dropped = push is not None and full
        if push is not None and not full:
            self.entries.append((push, edge))
        return popped, dropped


def run(configs, cycles):
    """Run a cycle trace of (sym_valid, carrier, bler, tables_blocked, ind_ready).

    Returns the words handed over with the edge (cycle) of each, and the number of dropped indications.
    """
    model = eval_filter.EvalFilter(configs)
    queue = SliceQueue()
    pending = {}
    handed = []
    dropped = 0
    for cycle, (valid, carrier, bler, _, ready) in enumerate(cycles):
        model.clear_disabled()
        if valid:
            blocked = cycles[cycle + 1][3] if cycle + 1 < len(cycles) else 0
            word = model.symbol(carrier, bler, blocked)
            if word is not None:
                pending[cycle + eval_filter.PUSH_DELAY] = word
        popped, lost = queue.step(cycle, pending.pop(cycle, None), ready)
        if popped is not None:
            handed.append((popped, cycle))
        dropped += int(lost)
    return handed, dropped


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
        handed, dropped = run(copy.deepcopy(self.configs), self.cycles + [(0, 0, 0, 0, 1)] * TAIL)
        path = folder / f"eval_filter_{self.title}.hex"
        with open(path, "w") as handle:
            handle.write("// Written by tests/unit/eval_filter/make_cases.py from the bit-exact filter model\n")
            handle.write(f"// Case {self.title}: {len(self.cycles)} cycles, {len(handed)} indications, {dropped} dropped\n")
            for config in self.configs:
                handle.write(f"{config.pack():020x}\n")
            handle.write(f"{(len(self.cycles) << 32) | (len(handed) << 16) | dropped:020x}\n")
            for valid, carrier, bler, blocked, ready in self.cycles:
                handle.write(f"{valid | (carrier << 1) | (bler << 3) | (blocked << 19) | (ready << 20):020x}\n")
            for word, edge in handed:
                handle.write(f"{(edge << 32) | word:020x}\n")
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


def every_symbol():
    """Thresholds at the top, so that every BLER gives an in-sync indication."""
    return [CarrierConfig(slow_shift=2, fast_shift=1, q_out=0xFFFF, q_in=0xFFFF, period=1) for _ in range(3)]


def toggle(rng):
    case = Case("toggle", every_symbol())
    case.idle(4)

    # light backlog, ind_ready high at every second edge
    ready = 0
    for step in range(60):
        for index in range(3):
            if index == 0:
                case.symbol(int(rng.integers(0, 3)), int(rng.integers(0, 65536)), ready=ready)
            else:
                case.idle(1, ready=ready)
            ready ^= 1
    case.idle(30)

    # 8 held and more coming, then toggling in both phases while the queue sits at its limit
    for phase in range(2):
        ready = phase
        for step in range(40):
            stalled = step < 12
            for index in range(3):
                line = (int(rng.integers(0, 3)), int(rng.integers(0, 65536)))
                level = 0 if stalled else ready
                if index == 0:
                    case.symbol(*line, ready=level)
                else:
                    case.idle(1, ready=level)
                ready ^= 1
        case.idle(30)
    return case


def exact(rng):
    """Overflow at the exact count, with the port's word leaving around the edge of the ninth."""
    case = Case("exact", every_symbol())
    case.idle(4)

    def fill(count):
        for step in range(count):
            case.symbol(step % 3, int(rng.integers(0, 65536)), ready=0)
            case.idle(2, ready=0)
        case.idle(8, ready=0)

    # 8 held and kept, then 9 with the ninth dropped
    for count in (8, 9):
        fill(count)
        case.idle(20)

    # The ninth enters at the fourth edge after its BLER. ind_ready is first high there, or one edge before, or after it, held
    # high or for that edge alone.
    for offset, pulse in ((4, False), (3, False), (5, False), (4, True), (3, True)):
        fill(8)
        case.symbol(0, int(rng.integers(0, 65536)), ready=0)
        case.idle(offset - 1, ready=0)
        if pulse:
            case.idle(1, ready=1)
            case.idle(10, ready=0)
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
    for build in [recovery, overflow, backpressure, blocked, toggle, exact]:
        handed, dropped = build(rng).write(folder)
        print(f"{build.__name__}: {len(handed)} indications, {dropped} dropped")


if __name__ == "__main__":
    main()
