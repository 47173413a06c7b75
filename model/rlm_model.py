"""Symbol-level model of the whole block.

Both streams are framed into symbols (tlast, or the 273-PRB limit), the
heads are paired by symbol number, and each pair is processed or dropped by
the rules of the specification. A processed pair runs through the bit-exact
unit models (covariance unit, lane, mapping) and its BLER feeds the
evaluation filter, which gives the indication words. Every drop and every
lost indication names the carriers whose sticky bits it sets in STATUS, and a
length fault of a worked pair also sets the length-fault bit.
"""

import copy
from dataclasses import dataclass, field

from model import cov_unit, eval_filter, lane, mapping

CARRIERS = 3
MAX_RES = 3276
MAX_ENTRIES = 137
RES_PER_ENTRY = 24
CURVE_POINTS = 64
FIFO_DEPTH = eval_filter.FIFO_DEPTH

# STATUS: framing and overflow in bits 0 and 1, each the OR of its carrier bits at 5 to 7 and 8 to 10, the
# length fault in bit 11 and the release's version in 15:12
STATUS_FRAMING_SHIFT = 5
STATUS_OVERFLOW_SHIFT = 8
STATUS_LENGTH = 1 << 11
STATUS_STICKY = 0x0003 | (0x7 << STATUS_FRAMING_SHIFT) | (0x7 << STATUS_OVERFLOW_SHIFT) | STATUS_LENGTH
STATUS_VERSION_SHIFT = 12

# The outcomes of a worked pair that fail a length check
LENGTH_FAULTS = ("over 273 PRB", "early covariance tlast", "lengths disagree", "not N_PRB")


def reset_config():
    """Shadow configuration of one carrier after a clk-side reset."""
    return eval_filter.CarrierConfig(enable=0, nprb=273, beta_index=0, curve=0, slow_shift=6, fast_shift=3,
                                     q_out=0x1999, q_in=0x051F, period=280)


@dataclass
class Symbol:
    carrier: int
    number: int
    items: list = field(default_factory=list)
    overlong: bool = False
    partial: bool = False
    epoch: int = 0


class Framer:
    """Closes the symbols of one stream. Items are REs or covariance entries. A symbol closed at the
    limit has the rest of its items up to its tlast discarded. partial marks an entry whose tlast came
    before its beat 3."""

    def __init__(self, limit, discarding):
        self.limit = limit
        self.discarding = discarding
        self.open = None
        self.closed = []

    def push(self, carrier, number, last, item, epoch, partial=False):
        if self.discarding:
            self.discarding = not last
            return
        if self.open is None:
            self.open = Symbol(carrier, number, epoch=epoch)
        self.open.items.append(item)
        if last or len(self.open.items) == self.limit:
            self.open.overlong = not last
            self.open.partial = last and partial
            self.discarding = not last
            self.closed.append(self.open)
            self.open = None


@dataclass
class Outcome:
    """What became of one head symbol or pair. framing lists the carriers whose framing bit it sets."""

    kind: str
    carrier: int
    number: int
    framing: tuple = ()
    bler: int = None
    indication: int = None
    config: object = None


class Datapath:
    """The unit models, with caches so that reused channel data is cheap."""

    def __init__(self, channel, noise):
        self.channel = channel
        self.noise = noise
        self.factors = {}
        self.sinrs = {}

    def factor(self, index):
        if index not in self.factors:
            self.factors[index] = cov_unit.factor(self.noise[index])
        return self.factors[index]

    def sinr(self, h_index, noise_index):
        key = (h_index, noise_index)
        if key not in self.sinrs:
            self.sinrs[key] = lane.lane(self.channel[h_index], self.factor(noise_index))
        return self.sinrs[key]

    def symbol_sinrs(self, est, cov):
        return [self.sinr(h_index, cov.items[k // RES_PER_ENTRY]) for k, h_index in enumerate(est.items)]

    def bler(self, est, cov, beta_word, points):
        return mapping.map_symbol(self.symbol_sinrs(est, cov), beta_word, points)


class ClkSide:
    """The clk domain between two functional resets (rst_n or a BIST run)."""

    def __init__(self, datapath, tables, epoch, blocked):
        self.datapath = datapath
        self.tables = tables
        self.est = Framer(MAX_RES, discarding=True)
        self.cov = Framer(MAX_ENTRIES, discarding=True)
        self.shadow = [reset_config() for _ in range(CARRIERS)]
        self.history = {epoch: copy.deepcopy(self.shadow)}
        self.epoch = epoch
        self.filter = eval_filter.EvalFilter(self.shadow)
        self.blocked = blocked
        self.framing_carriers = set()
        self.overflow_carriers = set()
        self.length_fault = False
        self.outcomes = []

    @property
    def framing(self):
        return bool(self.framing_carriers)

    @property
    def overflow(self):
        return bool(self.overflow_carriers)

    def apply(self, configs, epoch):
        for carrier in range(CARRIERS):
            self.shadow[carrier] = copy.deepcopy(configs[carrier])
        self.filter.configs = self.shadow
        self.filter.clear_disabled()
        self.epoch = epoch
        self.history[epoch] = copy.deepcopy(self.shadow)
        self.framing_carriers = set()
        self.overflow_carriers = set()
        self.length_fault = False
        self.blocked = False

    def pair_config(self, est, cov):
        """The shadow configuration that the dispatcher reads when it compares the two heads."""
        return self.history[max(est.epoch, cov.epoch)]

    @staticmethod
    def enabled(configs, *carriers):
        """The carriers among these that can take a pairing drop's framing event."""
        return tuple(sorted({carrier for carrier in carriers if carrier < CARRIERS and configs[carrier].enable}))

    def step(self):
        """Pair closed head symbols; returns the new outcomes."""
        fresh = []
        while self.est.closed and self.cov.closed:
            est = self.est.closed[0]
            cov = self.cov.closed[0]
            difference = (est.number - cov.number) % 32
            configs = self.pair_config(est, cov)
            if difference >= 16:
                self.est.closed.pop(0)
                fresh.append(Outcome("estimate older", est.carrier, est.number, self.enabled(configs, est.carrier)))
                continue
            if difference != 0:
                self.cov.closed.pop(0)
                fresh.append(Outcome("covariance older", cov.carrier, cov.number, self.enabled(configs, cov.carrier)))
                continue
            self.est.closed.pop(0)
            self.cov.closed.pop(0)
            fresh.append(self.process(est, cov, configs))
        for outcome in fresh:
            self.framing_carriers.update(outcome.framing)
            self.length_fault |= outcome.kind in LENGTH_FAULTS
        self.outcomes += fresh
        return fresh

    def process(self, est, cov, configs):
        if est.carrier != cov.carrier:
            return Outcome("carriers differ", est.carrier, est.number, self.enabled(configs, est.carrier, cov.carrier))
        if est.carrier == 3:
            return Outcome("carrier 3", est.carrier, est.number)
        config = configs[est.carrier]
        if not config.enable:
            return Outcome("disabled", est.carrier, est.number)
        # A length fault belongs to the carrier of the pair's tag
        fault = (est.carrier,)
        if est.overlong or cov.overlong:
            return Outcome("over 273 PRB", est.carrier, est.number, fault)
        if cov.partial:
            return Outcome("early covariance tlast", est.carrier, est.number, fault)
        if -(-len(est.items) // RES_PER_ENTRY) != len(cov.items):
            return Outcome("lengths disagree", est.carrier, est.number, fault)
        if len(est.items) != 12 * config.nprb:
            return Outcome("not N_PRB", est.carrier, est.number, fault)
        points = [word & 0xFFFF for word in self.tables.curve[CURVE_POINTS * config.curve:][:CURVE_POINTS]]
        bler = self.datapath.bler(est, cov, self.tables.beta[config.beta_index], points)
        word = self.filter.symbol(est.carrier, bler, self.blocked)
        return Outcome("processed", est.carrier, est.number, (), bler, word, copy.deepcopy(config))

    def drop_indication(self, carrier):
        """An indication generated while the queue is full is lost, and its carrier's overflow bit is set."""
        self.overflow_carriers.add(carrier)

    def status(self):
        """The sticky bits of STATUS: framing, overflow, the six carrier bits and the length fault, which
        reads only with a framing bit."""
        value = 0
        for carrier in self.framing_carriers:
            value |= 1 << (STATUS_FRAMING_SHIFT + carrier)
        for carrier in self.overflow_carriers:
            value |= 1 << (STATUS_OVERFLOW_SHIFT + carrier)
        if self.length_fault and self.framing:
            value |= STATUS_LENGTH
        return value | int(self.framing) | (int(self.overflow) << 1)


@dataclass
class Tables:
    beta: list = field(default_factory=lambda: [0] * 256)
    curve: list = field(default_factory=lambda: [0] * 256)


class Block:
    """Registers, tables and the clk side, stepped by the events of a test."""

    def __init__(self, channel, noise):
        self.datapath = Datapath(channel, noise)
        self.tables = Tables()
        self.configs = [reset_config() for _ in range(CARRIERS)]
        self.epoch = 0
        self.clk = ClkSide(self.datapath, self.tables, self.epoch, blocked=False)

    def ring_reset(self):
        self.configs = [reset_config() for _ in range(CARRIERS)]

    def clk_reset(self, blocked=False):
        """rst_n, or the end of a BIST run when blocked is set."""
        self.epoch += 1
        self.clk = ClkSide(self.datapath, self.tables, self.epoch, blocked)

    def apply(self):
        self.epoch += 1
        self.clk.apply(self.configs, self.epoch)

    def est_re(self, carrier, number, last, h_index):
        self.clk.est.push(carrier, number, last, h_index, self.epoch)

    def cov_entry(self, carrier, number, last, noise_index, partial=False):
        self.clk.cov.push(carrier, number, last, noise_index, self.epoch, partial)

    def step(self):
        return self.clk.step()
