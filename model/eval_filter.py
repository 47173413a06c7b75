"""Bit-exact model of the evaluation filter.

Each carrier keeps a slow and a fast average of its BLER. Every PERIOD symbols
the filter sends out-of-sync when the slow average is above Q_OUT, else
in-sync when the fast average is below Q_IN. Up to 8 indications are held,
the one on the port included. The per-symbol arithmetic is exact. The queue
is stepped once a clock cycle and gives the order and the drops; it leaves out
the edge that the RTL's port slice adds between the queue and the port.
"""

from dataclasses import dataclass, field

# Averages carry 12 bits below the U0.16 BLER, so a long time constant still settles
GUARD_BITS = 12
AVERAGE_WIDTH = 16 + GUARD_BITS

KIND_IN_SYNC = 1
KIND_OUT_OF_SYNC = 2

FIFO_DEPTH = 8

# An indication enters the queue at the edge that ends cycle k + 4, for sym_valid in cycle k
PUSH_DELAY = 4


@dataclass
class CarrierConfig:
    enable: int = 1
    nprb: int = 273
    beta_index: int = 0
    curve: int = 0
    slow_shift: int = 8
    fast_shift: int = 3
    q_out: int = 6554
    q_in: int = 1311
    period: int = 10

    def pack(self):
        """carrier_cfg_t as one 76-bit integer."""
        word = self.enable
        for value, width in [(self.nprb, 9), (self.beta_index, 8), (self.curve, 2), (self.slow_shift, 4),
                             (self.fast_shift, 4), (self.q_out, 16), (self.q_in, 16), (self.period, 16)]:
            word = (word << width) | value
        return word


@dataclass
class CarrierState:
    slow: int = 0
    fast: int = 0
    primed: bool = False
    count: int = 0
    sequence: int = 0


def average_step(state, bler, shift):
    """One IIR step; shift 0 loads the BLER."""
    difference = (bler << GUARD_BITS) - state
    if shift == 0:
        return bler << GUARD_BITS
    return state + ((difference + (1 << (shift - 1))) >> shift)


@dataclass
class EvalFilter:
    configs: list
    carriers: list = field(default_factory=lambda: [CarrierState() for _ in range(3)])

    def clear_disabled(self):
        for carrier, config in enumerate(self.configs):
            if not config.enable:
                self.carriers[carrier].primed = False
                self.carriers[carrier].count = 0

    def symbol(self, carrier, bler, tables_blocked):
        """Take one BLER; returns the indication word or None."""
        if carrier > 2 or tables_blocked or not self.configs[carrier].enable:
            return None
        config = self.configs[carrier]
        state = self.carriers[carrier]
        slow_shift = config.slow_shift if state.primed else 0
        fast_shift = config.fast_shift if state.primed else 0
        state.slow = average_step(state.slow, bler, slow_shift)
        state.fast = average_step(state.fast, bler, fast_shift)
        state.primed = True
        count = state.count + 1
        if count < config.period:
            state.count = count
            return None
        state.count = 0
        slow = state.slow >> GUARD_BITS
        fast = state.fast >> GUARD_BITS
        if slow > config.q_out:
            kind, average = KIND_OUT_OF_SYNC, slow
        elif fast < config.q_in:
            kind, average = KIND_IN_SYNC, fast
        else:
            return None
        word = carrier | (kind << 2) | (state.sequence << 8) | (average << 16)
        state.sequence = (state.sequence + 1) & 0xFF
        return word


class IndicationQueue:
    """The 8 held indications; step() is one clock edge."""

    def __init__(self):
        self.entries = []

    def step(self, push, ready):
        """Returns (word handed over at this edge or None, dropped)."""
        full = len(self.entries) == FIFO_DEPTH
        popped = None
        if self.entries and ready:
            popped = self.entries.pop(0)
        dropped = False
        if push is not None:
            if full:
                dropped = True
            else:
                self.entries.append(push)
        return popped, dropped


def run(configs, cycles):
    """Run a cycle trace of (sym_valid, carrier, bler, tables_blocked, ind_ready).

    Returns the words handed over, in order, and the number of dropped indications.
    """
    model = EvalFilter(configs)
    queue = IndicationQueue()
    pending = {}
    handed = []
    dropped = 0
    for cycle, (valid, carrier, bler, _, ready) in enumerate(cycles):
        model.clear_disabled()
        if valid:
            blocked = cycles[cycle + 1][3] if cycle + 1 < len(cycles) else 0
            word = model.symbol(carrier, bler, blocked)
            if word is not None:
                pending[cycle + PUSH_DELAY] = word
        popped, lost = queue.step(pending.pop(cycle, None), ready)
        if popped is not None:
            handed.append(popped)
        dropped += int(lost)
    return handed, dropped
