"""Traces of the evaluation filter under configuration loads, and their check against the bit-exact model."""

import argparse
import copy
import json
import pathlib
import random
import sys
from dataclasses import dataclass

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "eval_filter"))

from model import eval_filter  # noqa: E402
from model.eval_filter import CarrierConfig  # noqa: E402
from make_cases import SliceQueue  # noqa: E402

# A BLER in sym_valid's cycle k is taken by the input register stage in cycle k + 1, and its word
# enters the queue at the edge that ends cycle k + 4
PUSH_AFTER_INPUT = 3

# Cycles with ind_ready high that end every trace, so that the queue drains
DRAIN = 30

OFF = CarrierConfig(enable=0, nprb=1, period=1)


def config(shifts=0x00, q_out=0xFFFF, q_in=0x0000, period=1, enable=1, nprb=1, beta_index=3, curve=0):
    """A carrier's registers, SHIFTS as written ([3:0] slow, [7:4] fast)."""
    return CarrierConfig(enable=enable, nprb=nprb, beta_index=beta_index, curve=curve, slow_shift=shifts & 15,
                         fast_shift=shifts >> 4, q_out=q_out, q_in=q_in, period=period)


def on_carrier(carrier, setting, others=OFF):
    return tuple(setting if index == carrier else others for index in range(3))


@dataclass
class Line:
    valid: int = 0
    carrier: int = 0
    bler: int = 0
    blocked: int = 0
    ready: int = 1
    reset: int = 0
    load: int = -1


class Trace:
    """One simulation: configuration sets, a line of inputs for each clk cycle, and titled trials."""

    def __init__(self, name):
        self.name = name
        self.sets = []
        self.lines = []
        self.trials = []

    def add_set(self, configs):
        self.sets.append(tuple(copy.deepcopy(configs)))
        return len(self.sets) - 1

    def cycle(self, load=None, **fields):
        """Append one cycle; load is a set of three configurations that cfg takes from this cycle on."""
        line = Line(**fields)
        if load is not None:
            line.load = self.add_set(load)
        self.lines.append(line)
        return len(self.lines) - 1

    def idle(self, count, **fields):
        for _ in range(count):
            self.cycle(**fields)

    def bler(self, carrier, value, load=None, **fields):
        return self.cycle(load=load, valid=1, carrier=carrier, bler=value, **fields)

    def reset(self, count, load=None):
        self.cycle(load=load, reset=1)
        self.idle(count - 1, reset=1)

    def trial(self, title, start, **extra):
        self.trials.append(dict(title=title, start=start, end=len(self.lines), **extra))

    def write(self, folder):
        if not self.sets:
            self.add_set((OFF, OFF, OFF))
        self.idle(DRAIN)
        if self.trials:
            self.trials[-1]["end"] = len(self.lines)
        # The testbench holds 2^14 sets and 2^17 lines
        assert len(self.sets) <= 1 << 14 and len(self.lines) < 1 << 17, self.name
        with open(folder / f"{self.name}.sets.hex", "w") as handle:
            for configs in self.sets:
                handle.write(f"{(configs[2].pack() << 152) | (configs[1].pack() << 76) | configs[0].pack():057x}\n")
        with open(folder / f"{self.name}.trace.hex", "w") as handle:
            handle.write(f"{len(self.lines):010x}\n")
            for index, line in enumerate(self.lines):
                # rst_n_early leads rst_n by a cycle at both ends of a reset
                early = index + 1 < len(self.lines) and self.lines[index + 1].reset
                word = (line.valid | line.carrier << 1 | line.bler << 3 | line.blocked << 19 | line.ready << 20
                        | line.reset << 21 | int(early) << 22)
                if line.load >= 0:
                    word |= 1 << 23 | line.load << 24
                handle.write(f"{word:010x}\n")
        expected = run(self)
        alternatives = {}
        for choice in ("old", "new"):
            forced = {trial["input"]: trial[choice] for trial in self.trials if "input" in trial}
            if forced:
                alternatives[choice] = run(self, forced)
        with open(folder / f"{self.name}.json", "w") as handle:
            json.dump(dict(name=self.name, cycles=len(self.lines), trials=self.trials, expected=expected,
                           alternatives=alternatives,
                           loads=[index for index, line in enumerate(self.lines) if line.load >= 0]), handle)
        return expected


def run(trace, forced=None):
    """The model over a trace: the words handed over and the overflow pulses, each with its cycle.

    A BLER takes the configuration present in the cycle that the input register stage takes it
    (forced names another set for chosen cycles), and a carrier disabled in a cycle is cleared then.
    """
    forced = forced or {}
    present = trace.sets[0]
    model = eval_filter.EvalFilter(list(present))
    queue = SliceQueue()
    pending = {}
    words = []
    overflows = []
    for index, line in enumerate(trace.lines):
        if line.load >= 0:
            present = trace.sets[line.load]
        if line.reset:
            model = eval_filter.EvalFilter(list(present))
            queue = SliceQueue()
            pending = {}
            continue
        model.configs = list(present)
        model.clear_disabled()
        previous = trace.lines[index - 1] if index > 0 else None
        if previous is not None and previous.valid and not previous.reset:
            model.configs = list(trace.sets[forced[index]] if index in forced else present)
            word = model.symbol(previous.carrier, previous.bler, line.blocked)
            model.configs = list(present)
            if word is not None:
                pending[index + PUSH_AFTER_INPUT] = (word, index - 1)
        entry = pending.pop(index, None)
        popped, lost = queue.step(index, entry, line.ready)
        if popped is not None:
            words.append([index, popped[0], popped[1]])
        if lost:
            overflows.append([index + 1, entry[0] & 3])
    return dict(words=words, overflows=overflows)


# Averages loaded from these BLERs, then one BLER of these at every shift
LOADED = (0x0000, 0x0001, 0x0003, 0xFFFC, 0xFFFE, 0xFFFF)
STEPPED = (0x0000, 0x0001, 0x0004, 0xFFFB, 0xFFFC, 0xFFFF)


def shifts():
    """Every slow and fast shift from averages at 0 and at the top, with BLERs at 0 and 0xFFFF."""
    trace = Trace("shifts")
    trace.reset(4, load=(OFF, OFF, OFF))
    trace.idle(2)

    # A clean link, then a deep fade under long time constants; the words are the model's and
    # the arithmetic of Number formats, (0xFFFF000 + 0x1000) >> 13 = 0x8000, and so on
    first = config(shifts=0x00, q_out=0x0000, q_in=0xFFFF, period=1, beta_index=0, curve=1)
    fade = (("slow 13", 0xFD, 0x0000, 0x0000, 0x0008, 2),
            ("slow 15", 0xDF, 0x0000, 0x0000, 0x0002, 2),
            ("fast 13", 0xDF, 0xFFFF, 0xFFFF, 0x0008, 1),
            ("fast 15", 0xFD, 0xFFFF, 0xFFFF, 0x0002, 1))
    for title, setting, q_out, q_in, average, kind in fade:
        start = len(trace.lines)
        trace.cycle(load=on_carrier(0, OFF))
        trace.idle(3)
        trace.bler(0, 0x0000, load=on_carrier(0, first))
        trace.idle(4)
        trace.bler(0, 0xFFFF, load=on_carrier(0, config(shifts=setting, q_out=q_out, q_in=q_in)))
        trace.idle(6)
        trace.trial(f"{title} after averages at 0, BLER 0xFFFF", start, word=average << 16 | kind << 2)

    # The grid, on the three carriers in turn. The shift not under test takes 15 less it.
    for shift in range(16):
        for loaded in LOADED:
            for stepped in STEPPED:
                for watched in ("slow", "fast"):
                    carrier = len(trace.trials) % 3
                    if watched == "slow":
                        setting = config(shifts=(15 - shift) << 4 | shift, q_out=0x0000, q_in=0x0000)
                    else:
                        setting = config(shifts=shift << 4 | (15 - shift), q_out=0xFFFF, q_in=0xFFFF)
                    start = len(trace.lines)
                    trace.cycle(load=on_carrier(carrier, OFF))
                    trace.idle(3)
                    trace.bler(carrier, loaded, load=on_carrier(carrier, config(q_out=0xFFFF, q_in=0x0000)))
                    trace.idle(4)
                    trace.bler(carrier, stepped, load=on_carrier(carrier, setting))
                    trace.idle(6)
                    trace.trial(f"{watched} shift {shift}, average 0x{loaded:04X}000, BLER 0x{stepped:04X}, "
                                f"carrier {carrier}", start)
    return trace


@dataclass
class Pair:
    title: str
    old: CarrierConfig
    new: CarrierConfig
    primes: tuple
    bler: int
    after: tuple
    lead: CarrierConfig = None


PAIRS = (
    # Old never sends, new sends out-of-sync with its slow average
    Pair("out-of-sync", config(shifts=0x00, q_out=0xFFFF, q_in=0x0000),
         config(shifts=0x33, q_out=0x0000, q_in=0x0000), (0x9000,), 0xE000, (0xE000, 0x4000)),
    # Old never sends, new sends in-sync with its fast average
    Pair("in-sync", config(shifts=0x00, q_out=0xFFFF, q_in=0x0000),
         config(shifts=0x25, q_out=0xFFFF, q_in=0xFFFF, nprb=2), (0x1000,), 0x7000, (0x2000,)),
    # The BLER is the second of three under the old period and ends a period of one under the new
    Pair("period", config(shifts=0x12, q_out=0x1000, q_in=0x0000, period=3),
         config(shifts=0x21, q_out=0x0F00, q_in=0x0000, period=1, nprb=100, beta_index=5), (0x3000,), 0x3400,
         (0x3000, 0x3000, 0x3000)),
    # The new configuration disables the carrier
    Pair("disable", config(shifts=0x11, q_out=0x0000, q_in=0x0000),
         config(enable=0, shifts=0x44, q_out=0xFFFF, q_in=0x0000, period=5), (0x2000,), 0x6000, (0x5000, 0x5000)),
    # The same, with the BLER ending a period of two: a count cleared under it would hold its word back
    Pair("disable at a period's end", config(shifts=0x11, q_out=0x0000, q_in=0x0000, period=2),
         config(enable=0, shifts=0x44, q_out=0xFFFF, q_in=0x0000, period=1), (0x2000,), 0x6000, (0x5000,)),
    # The new configuration enables a carrier that the old disabled after it had run
    Pair("enable", config(enable=0, shifts=0x00, q_out=0x0000, q_in=0x0000),
         config(shifts=0x55, q_out=0x0000, q_in=0x0000), (0x8000,), 0x2000, (0x3000,),
         lead=config(shifts=0x00, q_out=0xFFFF, q_in=0x0000)),
    # Every field differs
    Pair("every field", config(shifts=0x36, q_out=0x1999, q_in=0x051F, period=2, nprb=273, beta_index=0),
         config(shifts=0x9C, q_out=0x0300, q_in=0x0800, period=1, nprb=12, beta_index=9, curve=3),
         (0x0300, 0x0200), 0x4000, (0x0100, 0x0200, 0x0300)),
)

# Cycles of the apply's load, counted from the BLER's sym_valid: the input stage takes it in
# cycle 1, so loads up to 1 reach it, and its word enters the queue at the end of cycle 4
OFFSETS = range(-3, 8)

# Averages after a trial, read with shifts of 15: slow through out-of-sync, then fast through in-sync
PROBES = (config(shifts=0xFF, q_out=0x0000, q_in=0x0000), config(shifts=0xFF, q_out=0xFFFF, q_in=0xFFFF))


def sweep():
    """A whole configuration loaded at every cycle around one BLER's passage through the filter."""
    trace = Trace("sweep")
    for number, pair in enumerate(PAIRS):
        for offset in OFFSETS:
            carrier = (number + offset) % 3
            others = config(shifts=0x11, q_out=0x0000, q_in=0x0000)
            start = len(trace.lines)
            trace.reset(4, load=on_carrier(carrier, pair.lead or pair.old, others))
            trace.idle(2)
            for value in pair.primes:
                trace.bler(carrier, value)
                trace.idle(5)

            # The old configuration from 8 cycles ahead of the BLER, the new one at the offset
            base = len(trace.lines) + 8
            old = new = None
            for index in range(base - 8, base + 9):
                load = None
                if index == base - 8:
                    load = on_carrier(carrier, pair.old, others)
                if index == base + offset:
                    load = on_carrier(carrier, pair.new, others)
                position = trace.cycle(load=load, valid=int(index == base), carrier=carrier,
                                       bler=pair.bler if index == base else 0)
                if index == base - 8:
                    old = trace.lines[position].load
                if index == base + offset:
                    new = trace.lines[position].load

            for value in pair.after:
                trace.bler(carrier, value)
                trace.idle(5)
            trace.idle(4)
            for probe in PROBES:
                trace.bler(carrier, 0x8000, load=on_carrier(carrier, probe, others))
                trace.idle(7)
            trace.idle(4)
            trace.trial(f"{pair.title}, carrier {carrier}, load {offset:+d} cycles from the BLER", start,
                        input=base + 1, old=old, new=new, rule="new" if offset <= 1 else "old")
    return trace


def random_config(rng):
    def threshold():
        pick = rng.random()
        if pick < 0.15:
            return rng.choice((0x0000, 0xFFFF))
        if pick < 0.6:
            return rng.randrange(0x0400, 0x4000)
        return rng.randrange(0x10000)

    return CarrierConfig(enable=int(rng.random() < 0.85), nprb=rng.randrange(1, 274), beta_index=rng.randrange(256),
                         curve=rng.randrange(4), slow_shift=rng.randrange(16), fast_shift=rng.randrange(16),
                         q_out=threshold(), q_in=threshold(), period=rng.choice((0, 1, 1, 1, 2, 3, 5)))


def random_bler(rng):
    pick = rng.random()
    if pick < 0.15:
        return rng.randrange(0x0000, 0x0100)
    if pick < 0.3:
        return rng.randrange(0xFF00, 0x10000)
    if pick < 0.6:
        return rng.randrange(0x0400, 0x4000)
    return rng.randrange(0x10000)


# Loads come at least this many cycles apart, which an apply's handshake over the ring far exceeds.
# A carrier is then disabled for longer than a BLER takes from the input stage to the state update,
# so the restart rule gives one answer.
APPLY_SPACING = 4


def random_run(seed, count=3000):
    """Random BLERs on random carriers, with applies of random configurations at any cycle."""
    rng = random.Random(seed)
    trace = Trace(f"random-{seed}")
    present = [random_config(rng) for _ in range(3)]
    trace.reset(4, load=tuple(present))
    trace.idle(2)
    next_bler = len(trace.lines)
    next_load = len(trace.lines)
    ready_left = 0
    ready_mode = "high"
    blocked_left = 0
    sent = 0
    while sent < count:
        index = len(trace.lines)
        if ready_left == 0:
            ready_mode = rng.choices(("high", "toggle", "low"), (0.6, 0.28, 0.12))[0]
            ready_left = rng.randrange(20, 120) if ready_mode == "low" else rng.randrange(50, 300)
        ready_left -= 1
        ready = {"high": 1, "low": 0}.get(ready_mode, int(rng.random() < 0.5))
        if blocked_left == 0 and rng.random() < 0.0005:
            blocked_left = rng.randrange(10, 40)
        blocked = int(blocked_left > 0)
        blocked_left = max(blocked_left - 1, 0)

        load = None
        if index >= next_load and rng.random() < 0.08:
            present = [random_config(rng) if rng.random() < 0.5 else setting for setting in present]
            load = tuple(present)
            next_load = index + APPLY_SPACING
        if index >= next_bler:
            carrier = rng.choice((0, 0, 1, 1, 2, 2, 3) if rng.random() < 0.1 else (0, 1, 2))
            trace.bler(carrier, random_bler(rng), load=load, ready=ready, blocked=blocked)
            next_bler = index + (rng.randrange(3, 8) if rng.random() < 0.8 else rng.randrange(8, 40))
            sent += 1
        else:
            trace.cycle(load=load, ready=ready, blocked=blocked)
    trace.trial(f"{count} BLERs, seed {seed}", 0)
    return trace


def write(folder, seeds):
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for trace in [shifts(), sweep()] + [random_run(seed) for seed in seeds]:
        expected = trace.write(folder)
        for trial in trace.trials:
            if "word" in trial:
                got = [word for cycle, word, _ in expected["words"] if trial["start"] <= cycle < trial["end"]]
                assert got and got[-1] & 0xFFFF00FF == trial["word"], (trial["title"], got)
        print(f"{trace.name}: {len(trace.lines)} cycles, {len(trace.trials)} trials, "
              f"{len(expected['words'])} indications, {len(expected['overflows'])} dropped")
        names.append(trace.name)
    (folder / "traces.txt").write_text("".join(f"{name}\n" for name in names))


def read_log(path, cycles):
    """Words and overflow pulses from the testbench's log, which must be whole."""
    words = []
    overflows = []
    problems = []
    ended = False
    for text in pathlib.Path(path).read_text().splitlines():
        fields = text.split()
        try:
            if fields[0] == "word" and len(fields) == 3:
                words.append((int(fields[1]), int(fields[2], 16)))
            elif fields[0] == "overflow" and len(fields) == 3:
                overflows += [[int(fields[1]), carrier] for carrier in range(3) if fields[2][2 - carrier] == "1"]
            elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == cycles:
                ended = True
            else:
                problems.append(text)
        except (ValueError, IndexError):
            problems.append(text)
    if not ended:
        problems.append(f"the log does not end with 'end {cycles}'")
    return words, overflows, problems


def words_in(words, trial):
    return [(cycle, word) for cycle, word, *_ in words if trial["start"] <= cycle < trial["end"]]


def describe(entry):
    if entry is None:
        return "none"
    cycle, word = entry[:2]
    kind = {1: "in-sync", 2: "out-of-sync"}.get(word >> 2 & 3, f"kind {word >> 2 & 3}")
    return f"{word:08x} in cycle {cycle} ({kind}, carrier {word & 3}, count {word >> 8 & 0xFF}, average 0x{word >> 16:04X})"


def first_difference(got, expected, sources, loads):
    """The first word that differs, with the model's BLER for it and the loads just before."""
    index = next(index for index in range(max(len(got), len(expected)))
                 if index >= len(got) or index >= len(expected) or got[index] != expected[index])
    mine = got[index] if index < len(got) else None
    theirs = expected[index] if index < len(expected) else None
    text = f"indication {index} is {describe(mine)}, expected {describe(theirs)}"
    cycle = min(entry[0] for entry in (mine, theirs) if entry is not None)
    before = [load - cycle for load in loads if -12 <= load - cycle <= 0]
    if theirs is not None:
        text += f"; the model's word is of the BLER in cycle {sources[index]}"
    if before:
        text += f"; loads at {', '.join(str(offset) for offset in before)} cycles"
    return text


def check(folder, name):
    """Compare one trace's log with the model; prints the verdict and returns True on a pass."""
    try:
        expected = json.loads((folder / f"{name}.json").read_text())
        got, overflows, problems = read_log(folder / f"{name}.log", expected["cycles"])
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return False
    if problems:
        print(f"FAIL {name}: the log is not usable: {problems[0]}")
        return False

    failures = []
    covered = set()
    for trial in expected["trials"]:
        mine = words_in(got, trial)
        theirs = words_in(expected["expected"]["words"], trial)
        covered.update(range(trial["start"], trial["end"]))
        if mine == theirs:
            continue
        sources = [word[2] for word in expected["expected"]["words"] if trial["start"] <= word[0] < trial["end"]]
        line = f"{trial['title']}: {first_difference(mine, theirs, sources, expected['loads'])}"
        if "rule" in trial:
            other = "old" if trial["rule"] == "new" else "new"
            if mine == words_in(expected["alternatives"][other]["words"], trial):
                line += f"; the BLER took the {other} configuration where it meets the {trial['rule']} one"
            else:
                line += "; the words match neither configuration, so the BLER took parts of both"
        failures.append(line)

    stray = [entry for entry in got if entry[0] not in covered]
    if stray:
        failures.append(f"indication {describe(stray[0])} outside every trial")
    if overflows != expected["expected"]["overflows"]:
        failures.append(f"overflow pulses (cycle, carrier) {overflows[:3]}, expected {expected['expected']['overflows'][:3]}")

    if failures:
        print(f"FAIL {name}: {len(failures)} differences from the model in {len(expected['trials'])} trials")
        for line in failures[:16]:
            print(f"  {line}")
        return False
    print(f"PASS {name}: {len(expected['trials'])} trials, {len(got)} indications, {len(overflows)} dropped")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the traces and the model's results")
    writer.add_argument("folder", type=pathlib.Path)
    writer.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    checker = commands.add_parser("check", help="check the testbench's logs against the model")
    checker.add_argument("folder", type=pathlib.Path)
    checker.add_argument("names", nargs="+")
    args = parser.parse_args()
    if args.command == "write":
        write(args.folder, args.seeds)
        return 0
    results = [check(args.folder, name) for name in args.names]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
