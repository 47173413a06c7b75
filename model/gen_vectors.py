"""Writes the testbench's programs and data to tests/cases/.

Each program is a list of 64-bit words that tb/rlm_tb.sv executes in order:
stream symbols, ring and TAP accesses, resets, waits, and the indication
words that the block-level model expects. The builder below keeps the model
in step with the program, so that every expectation follows from what the
program has sent before it.

Run from the project's root: python3 model/gen_vectors.py
"""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cov_unit, lane, mapping, rlm_model  # noqa: E402

HEADER = "// written by model/gen_vectors.py"

# Program operations, as tb/rlm_tb.sv decodes them
OP_END = 0x00
OP_EST = 0x01
OP_COV = 0x02
OP_RING_WRITE = 0x03
OP_RING_READ = 0x04
OP_RING_EITHER = 0x05
OP_RING_POLL = 0x06
OP_RING_RAW = 0x07
OP_RING_DRAIN = 0x08
OP_EXPECT = 0x09
OP_WAIT_IND = 0x0A
OP_WAIT_STREAM = 0x0B
OP_WAIT_CLK = 0x0C
OP_WAIT_BEATS = 0x0D
OP_LIMIT = 0x0E
OP_RESET = 0x0F
OP_MODE = 0x10
OP_IND_HOLD = 0x11
OP_TAP_RESET = 0x12
OP_TAP_IR = 0x13
OP_TAP_DR = 0x14
OP_TAP_POLL = 0x15
OP_TCK = 0x16
OP_CLOSED = 0x17
OP_OPEN = 0x18
OP_FIGURE = 0x19
OP_MARK = 0x1A
OP_CLEAR = 0x1B
OP_WAIT_RING = 0x1C
OP_WAIT_TCK = 0x1D
OP_SOFTEN = 0x1E
OP_TAP_SEQUENCE = 0x1F
OP_BEGIN = 0x20
OP_DESCRIPTORS = 0x21
OP_ALIGN = 0x24
OP_STATUS_RESET = 0x27
OP_EITHER_SEEN = 0x28
OP_ALIGN_RING = 0x29
PROGRAM_MAGIC = 0x524C4D_0001_0000

CHANNEL_WORDS = 4096
NOISE_LEVELS = 32
NOISE_PER_LEVEL = 64

# A deep fade in the channel table, outside the words of the R2 symbols: twelve REs without signal, then 24
# about 40 dB down
FADE_START = 3300
FADE_ZERO = 12
FADE_LOW = 24

# Noise level 1 holds the covariance unit's edge entries instead
EDGE_LEVEL = 1

# Registers
NODE = 0x10
READ_FILL = 0x5A3C
REG_ID = 0x0000
REG_APPLY = 0x0001
REG_STATUS = 0x0002
REG_TBL_ADDR = 0x0003
REG_TBL_WDATA_LO = 0x0004
REG_TBL_WDATA_HI = 0x0005
REG_TBL_CMD = 0x0006
REG_TBL_RDATA_LO = 0x0007
REG_TBL_RDATA_HI = 0x0008
ID_VALUE = 0x524C
CARRIER_BASE = 0x0100
CARRIER_STRIDE = 0x0010
FIELDS = ["enable", "nprb", "beta_index", "curve", "shifts", "q_out", "q_in", "period"]
FIELD_MASKS = [0x0001, 0x01FF, 0x00FF, 0x0003, 0x00FF, 0xFFFF, 0xFFFF, 0xFFFF]
FIELD_RESETS = [0, 273, 0, 0, 0x36, 0x1999, 0x051F, 280]
STATUS_FRAMING = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_BLOCKED = 1 << 2
STATUS_APPLY_BUSY = 1 << 3
STATUS_TABLE_BUSY = 1 << 4
STATUS_LENGTH = rlm_model.STATUS_LENGTH
STATUS_STICKY = rlm_model.STATUS_STICKY
STATUS_VERSION = 0xF << rlm_model.STATUS_VERSION_SHIFT
BETA_TABLE = 0
CURVE_TABLE = 1

# TAP
IR_IDCODE = 0b0001
IR_BIST_START = 0b0100
IR_BIST_STATUS = 0b0101
IR_SCAN_CONFIG = 0b0110
IR_BYPASS = 0b1111
# IDCODE without its version field [31:28], which the bench fills in with the release's version
IDCODE = 0x0C5A1001
IDCODE_VERSION_AT = 28
STATUS_BITS = 26
BIST_BUSY = 1 << 0
BIST_DONE = 1 << 1
BIST_PASS = 1 << 2
BIST_MAP_SHIFT = 3
BIST_FIRST_SHIFT = 21
MACROS = 18

# Reset lengths, each in its own clock
RST_CYCLES = 8
RING_RST_CYCLES = 8
TRST_CYCLES = 1

# The ramp curve of the extremes run
RAMP_TOP = 0xF000
RAMP_STEP = 0x3C0

# Curve position at which log2(SINR_eff) saturates
Z_SATURATED = ((mapping.POSITION_OFFSET << mapping.POSITION_FRACTION)
               + ((mapping.Z_MAX * mapping.GAIN_Q + (1 << 11)) >> 12))

# Lane time of one RE at three lanes, the planned minimum
CYCLES_PER_RE = 4
MARCH_CYCLES = 2560

# Symbol descriptors that each stream buffer keeps
DESCRIPTORS = 8

# The status run's sweeps. An event in clk meets an apply whose clk cycle is fixed by a ring_clk edge, and the
# event moves one clk cycle a step across it.
STATUS_OVERFLOW_APPLY_CLK = (8, 14)
STATUS_OVERFLOW_APPLY_IDLE = 4
STATUS_FRAMING_APPLY_CLK = range(64, 80)
STATUS_TWO_EVENTS_CLK = range(114, 126)
STATUS_RESET_OFFSETS = range(64, 112, 2)
STATUS_RESET_FRAMES = 8


# Test data

def make_channel(rng):
    """Estimates with a Rayleigh spread per RE and a slow fade of +-6 dB along the table, and one deep fade."""
    fade = np.cumsum(rng.normal(0.0, 0.4, CHANNEL_WORDS))
    fade = 6.0 * fade / np.max(np.abs(fade))
    words = []
    for index in range(CHANNEL_WORDS):
        scale = 40.0 * 10.0 ** (fade[index] / 20.0)
        if FADE_START <= index < FADE_START + FADE_ZERO:
            scale = 0.0
        elif FADE_START + FADE_ZERO <= index < FADE_START + FADE_ZERO + FADE_LOW:
            scale *= 0.01
        h = [[None] * 4 for _ in range(2)]
        for port in range(2):
            for rx in range(4):
                value = scale * complex(rng.normal(), rng.normal()) / math.sqrt(2.0)
                h[port][rx] = (int(np.clip(round(value.real), -2048, 2047)), int(np.clip(round(value.imag), -2048, 2047)))
        words.append(lane.pack_h(h))
    return words


def make_noise(rng):
    """32 noise levels from 16 to 50,000 LSB^2, 64 correlated entries each."""
    entries = []
    for level in range(NOISE_LEVELS):
        power = 16.0 * (50000.0 / 16.0) ** (level / (NOISE_LEVELS - 1))
        for _ in range(NOISE_PER_LEVEL):
            spread = 10.0 ** (rng.uniform(-1.0, 1.0, 4) / 10.0)
            rho = rng.uniform(0.0, 0.7)
            phase = rng.uniform(-math.pi, math.pi)
            n = np.arange(4)
            c = rho ** np.abs(n[:, None] - n[None, :]) * np.exp(1j * phase * (n[:, None] - n[None, :]))
            scale = np.sqrt(spread * power)
            entries.append(cov_unit.quantize_matrix(scale[:, None] * c * scale[None, :]))
    # The first entry of the lowest level has diagonal terms below the clamp
    entries[0] = cov_unit.pack_entry([3, 9, 15, 0], [(1, -1), (0, 2), (-1, 0), (0, 0), (1, 1), (0, -1)])
    # Most of one level holds entries at the limits of the format: clamped, saturated, singular and strongly
    # correlated R, both negative ones, and every fourth bin of the reciprocal square root table
    edges = cov_unit.edge_entries()
    special = edges[:29] + edges[-2:] + edges[29:-2][::4]
    base = EDGE_LEVEL * NOISE_PER_LEVEL
    entries[base:base + len(special)] = special
    return entries


def beta_words():
    betas = {0: 1.0, 1: 1.5, 2: 2.25, 3: 4.0, 4: 64.0, 5: 0.3, 6: 8.0, 7: 0.5}
    return {index: mapping.beta_word(beta) for index, beta in betas.items()}


def curve_words():
    shapes = [(-6.0, 1.0), (-3.0, 1.5), (0.0, 0.8), (-9.0, 2.0)]
    words = []
    for midpoint, slope in shapes:
        words += mapping.logistic_curve(midpoint, slope)
    return words


class Data:
    def __init__(self, seed):
        rng = np.random.default_rng(seed)
        self.channel = make_channel(rng)
        self.noise = make_noise(rng)
        self.beta = beta_words()
        self.curve = curve_words()


# Program builder

class Stream:
    """One stream as the program has queued it, in beats."""

    def __init__(self, name):
        self.name = name
        self.symbols = []  # (start, end, carrier, number, last, base)
        self.queued = 0
        self.limit = None
        self.cut = None
        self.fed = 0
        self.index = 0
        self.settled = True

    def stop_point(self):
        return self.queued if self.limit is None else min(self.queued, self.limit)

    def release_point(self):
        return self.stop_point() if self.cut is None else min(self.stop_point(), self.cut)

    def start(self, index):
        return self.symbols[index][0]

    def end(self, index):
        return self.symbols[index][1]

    def symbol_at(self, beat):
        while self.symbols[self.index][1] <= beat:
            self.index += 1
        return self.symbols[self.index]


class Program:
    def __init__(self, name, data):
        self.name = name
        self.data = data
        self.words = []
        self.block = rlm_model.Block(data.channel, data.noise)
        self.est = Stream("estimate")
        self.cov = Stream("covariance")
        self.number = 0
        self.registers = {}
        self.hold = False
        self.held = 0
        self.expected = []
        self.pending_res = 0
        self.pending_entries = 0
        self.outcomes = []
        self.phases = []
        self.emit(OP_BEGIN, PROGRAM_MAGIC)

    # Words

    def phase(self, name):
        """A numbered mark that the bench prints, named in the program file."""
        self.blocking()
        self.phases.append((len(self.words), name))
        self.emit(OP_MARK, len(self.phases))

    def emit(self, op, value=0, *extra):
        self.words.append((op << 56) | value)
        self.words.extend(extra)

    def blocking(self):
        """Every wait, access or reset first brings the model up to what has been released."""
        self.sync()

    # Model feeding

    def feed(self, stream, upto):
        while stream.fed < upto:
            start, end, carrier, number, last, base = stream.symbol_at(stream.fed)
            if stream is self.est:
                beat = stream.fed
                self.block.est_re(carrier, number, last and beat == end - 1, (base + beat - start) % CHANNEL_WORDS)
                stream.fed += 1
            else:
                entry = (stream.fed - start) // 4
                entries = -(-(end - start) // 4)
                final = last and entry == entries - 1
                self.block.cov_entry(carrier, number, final, base + entry % NOISE_PER_LEVEL,
                                     partial=final and (end - start) % 4 != 0)
                stream.fed = min(stream.fed + 4, end)
        self.collect(self.block.step())

    def sync(self):
        self.feed(self.est, self.est.release_point())
        self.feed(self.cov, self.cov.release_point())

    def collect(self, outcomes):
        for outcome in outcomes:
            self.outcomes.append(outcome)
            if outcome.indication is None:
                continue
            if self.hold and self.held >= rlm_model.FIFO_DEPTH:
                self.block.clk.drop_indication(outcome.carrier)
                continue
            if self.hold:
                self.held += 1
            self.expect(outcome.indication)

    def clear_optional(self):
        """Drop the indications that a reset may have taken."""
        self.emit(OP_CLEAR)

    def expect(self, word, optional=False):
        self.expected.append(word)
        self.emit(OP_EXPECT, word | (int(optional) << 32))

    # Streams

    def next_number(self):
        number = self.number
        self.number = (self.number + 1) % 32
        return number

    def send_est(self, carrier, number, res, last=True, offset=0, slot=0):
        assert 1 <= res <= 4095
        self.est.symbols.append((self.est.queued, self.est.queued + res, carrier, number, last, offset))
        self.est.queued += res
        self.est.settled = False
        self.pending_res += res
        self.emit(OP_EST, carrier | (number << 2) | (int(last) << 7) | (slot << 8) | (res << 12)
                  | ((offset % CHANNEL_WORDS) << 24))

    def send_cov(self, carrier, number, entries, last=True, level=0, short=0):
        """short beats are left off the last entry, so that its tlast comes on beat 3 - short."""
        assert 1 <= entries <= 511 and 0 <= short <= 3 and (last or short == 0)
        base = level * NOISE_PER_LEVEL
        beats = 4 * entries - short
        self.cov.symbols.append((self.cov.queued, self.cov.queued + beats, carrier, number, last, base))
        self.cov.queued += beats
        self.cov.settled = False
        self.pending_entries += entries
        self.emit(OP_COV, carrier | (number << 2) | (int(last) << 7) | (entries << 12) | (base << 24) | (short << 36))

    def symbol(self, carrier, prbs, level, offset=None, slot=0, number=None):
        """One well-formed symbol on both streams."""
        number = self.next_number() if number is None else number
        offset = (number * 997 + carrier * 331) % CHANNEL_WORDS if offset is None else offset
        self.send_cov(carrier, number, (prbs + 1) // 2, level=level)
        self.send_est(carrier, number, 12 * prbs, offset=offset, slot=slot)
        return number

    def flush(self):
        """A short carrier-3 symbol on each stream, which a functional reset discards."""
        number = self.next_number()
        self.send_cov(3, number, 1)
        self.send_est(3, number, 12)

    def limit(self, stream, value):
        """Hold a stream at an absolute beat count (None lets it run); takes effect at once. A covariance
        limit falls on an entry boundary of its symbol, or at the end of what is queued."""
        assert value is None or stream is self.est or value == stream.queued or any(
            start <= value < end and (value - start) % 4 == 0 for start, end, *_ in stream.symbols)
        assert value is None or value >= stream.fed, f"{self.name}: limit below what the model has taken"
        stream.limit = value
        stream.settled = False
        self.emit(OP_LIMIT, (int(stream is self.cov)) | ((0 if value is None else value) << 8))

    def wait_beats(self, stream, value):
        self.blocking()
        self.emit(OP_WAIT_BEATS, (int(stream is self.cov)) | (value << 8))
        if stream.limit is not None and value >= stream.stop_point():
            stream.settled = True

    def wait_streams(self, timeout=None):
        self.blocking()
        budget = timeout or (CYCLES_PER_RE * 3 * (self.est.queued - self.est.fed + 2000) + 400000)
        self.emit(OP_WAIT_STREAM, 3 | (min(budget, 0xFFFFFFFF) << 8))
        self.est.settled = True
        self.cov.settled = True

    def drain(self):
        """Wait until both streams are empty and the lanes and indications are idle."""
        self.wait_streams()
        self.quiet()

    def quiet(self):
        """Wait until the lanes, the mapping unit and the indication port are idle."""
        assert self.est.settled and self.cov.settled, f"{self.name}: quiet while a stream moves"
        # Results leave in order, so the last pair's indication shows that all before it are done
        self.sync()
        last = self.outcomes[-1] if self.outcomes else None
        if self.hold or last is None or last.indication is None or self.pending_res == 0:
            cycles = CYCLES_PER_RE * min(self.pending_res, 1200) + 64 * min(self.pending_entries, 140) + 1000
            self.wait_clk(cycles)
        if not self.hold:
            self.wait_indications()
        self.pending_res = 0
        self.pending_entries = 0

    def wait_clk(self, cycles):
        self.blocking()
        self.emit(OP_WAIT_CLK, cycles)

    def wait_ring(self, cycles):
        self.blocking()
        self.emit(OP_WAIT_RING, cycles)

    def wait_tck(self, cycles):
        self.blocking()
        self.emit(OP_WAIT_TCK, cycles)

    def align(self):
        """The next symbol starts on the lane frame, so that its timing in clk repeats."""
        self.blocking()
        self.emit(OP_ALIGN)

    def align_ring(self, residue):
        """Wait for a ring_clk edge in the given clk cycle of the lane frame, so that a ring access that follows
        meets the frame at a known point."""
        self.blocking()
        self.emit(OP_ALIGN_RING, residue)

    def wait_indications(self, cycles=2000000):
        self.blocking()
        self.emit(OP_WAIT_IND, cycles)

    def mode(self, est_stall=0, cov_stall=0, ind_stall=0, est_half=False, cov_half=False, ring_gap=0, unstable=False):
        self.emit(OP_MODE, est_stall | (cov_stall << 8) | (ind_stall << 16) | (int(est_half) << 24) | (int(cov_half) << 25)
                  | (ring_gap << 32) | (int(unstable) << 40))

    def hold_indications(self, hold):
        self.blocking()
        if hold:
            self.held = 0
        self.hold = hold
        self.emit(OP_IND_HOLD, int(hold))

    def watch_descriptors(self, stream):
        """The bench follows tready of an idle stream against the descriptor rule until checked."""
        self.blocking()
        self.emit(OP_DESCRIPTORS, int(stream is self.cov) | (1 << 8))

    def check_descriptors(self, stream, started):
        self.blocking()
        self.emit(OP_DESCRIPTORS, int(stream is self.cov) | (started << 16))

    def mark(self, kind, number=0):
        self.blocking()
        self.emit(OP_MARK, number | (kind << 32))

    def figure(self, slot, bound):
        self.blocking()
        self.emit(OP_FIGURE, slot | (bound << 8))

    # Ring

    def ring_write(self, address, value, node=NODE, operation=1):
        self.blocking()
        self.emit(OP_RING_WRITE, node | (address << 8) | ((value & 0xFFFF) << 24) | (operation << 40))

    def ring_read(self, address, value, mask=0xFFFF, node=NODE):
        assert address != REG_STATUS or not mask & STATUS_VERSION, f"{self.name}: STATUS read with its version field"
        self.blocking()
        self.emit(OP_RING_READ, node | (address << 8) | ((value & mask) << 24) | (mask << 40))

    def ring_either(self, address, first, second, mask=0xFFFF):
        self.blocking()
        self.emit(OP_RING_EITHER, NODE | (address << 8) | ((first & mask) << 24) | (mask << 40), second & mask)

    def ring_poll(self, address, value, mask):
        self.blocking()
        self.emit(OP_RING_POLL, NODE | (address << 8) | ((value & mask) << 24) | (mask << 40))

    def ring_raw(self, value, valid=True, sof=False):
        """One ring cycle as given, without gaps."""
        self.emit(OP_RING_RAW, (value & 0xFFFF) | (int(valid) << 16) | (int(sof) << 17))

    def ring_drain(self):
        self.blocking()
        self.emit(OP_RING_DRAIN)

    def write(self, address, value):
        self.ring_write(address, value)
        self.registers[address] = value

    def carrier_register(self, carrier, name):
        return CARRIER_BASE + CARRIER_STRIDE * carrier + FIELDS.index(name)

    def configure(self, carrier, enable=1, nprb=273, beta_index=0, curve=0, slow_shift=2, fast_shift=1,
                  q_out=6554, q_in=1311, period=1):
        values = {"enable": enable, "nprb": nprb, "beta_index": beta_index, "curve": curve,
                  "shifts": slow_shift | (fast_shift << 4), "q_out": q_out, "q_in": q_in, "period": period}
        for name in FIELDS:
            address = self.carrier_register(carrier, name)
            if self.registers.get(address) != values[name]:
                self.write(address, values[name])
        self.block.configs[carrier] = rlm_model.eval_filter.CarrierConfig(
            enable=enable, nprb=nprb, beta_index=beta_index, curve=curve, slow_shift=slow_shift,
            fast_shift=fast_shift, q_out=q_out, q_in=q_in, period=period)

    def apply(self, formed=False):
        """Pairs that start later take the new configuration, so no stream may be moving, unless formed says
        that the pair of every beat still to come was formed before the apply."""
        assert formed or (self.est.settled and self.cov.settled), f"{self.name}: apply while a stream moves"
        self.ring_write(REG_APPLY, 1)
        self.ring_poll(REG_APPLY, 0, 1)
        self.block.apply()

    def apply_unwaited(self):
        """Send an apply without waiting for it, so that the words following it in the program run at once."""
        self.blocking()
        for word, sof in ((0x1000 | NODE, True), (REG_APPLY, False), (1, False)):
            self.ring_raw(word, sof=sof)
        self.block.apply()

    def table_write(self, table, index, value):
        self.blocking()
        address = (table << 8) | index
        if self.registers.get(REG_TBL_ADDR) != address:
            self.write(REG_TBL_ADDR, address)
        for register, half in ((REG_TBL_WDATA_LO, value & 0xFFFF), (REG_TBL_WDATA_HI, value >> 16)):
            if self.registers.get(register) != half:
                self.write(register, half)
        self.ring_write(REG_TBL_CMD, 2)
        self.ring_poll(REG_TBL_CMD, 0, 0xFFFF)
        (self.block.tables.beta if table == BETA_TABLE else self.block.tables.curve)[index] = value

    def table_read(self, table, index, value):
        address = (table << 8) | index
        if self.registers.get(REG_TBL_ADDR) != address:
            self.write(REG_TBL_ADDR, address)
        self.ring_write(REG_TBL_CMD, 1)
        self.ring_poll(REG_TBL_CMD, 0, 0xFFFF)
        self.ring_read(REG_TBL_RDATA_LO, value & 0xFFFF)
        self.ring_read(REG_TBL_RDATA_HI, value >> 16)

    def load_tables(self, betas=None, curves=(0, 1, 2, 3)):
        for index, word in sorted(self.data.beta.items()):
            if betas is None or index in betas:
                self.table_write(BETA_TABLE, index, word)
        for curve in curves:
            for point in range(64):
                self.table_write(CURVE_TABLE, 64 * curve + point, self.data.curve[64 * curve + point])

    def status(self, framing=None, overflow=None, blocked=None, length=None):
        """Read STATUS at a quiet point. framing and overflow give bit 0 or 1 as True or False, or the carriers
        whose bits are set. The model gives the carrier bits and must agree; a None group is not checked. The
        length fault is checked with the framing bits, and length states what the model must hold for it. The
        bench checks the version field of every read against the release's version."""
        clk = self.block.clk
        value = clk.status()
        mask = 0
        if length is not None:
            assert bool(value & STATUS_LENGTH) == length, f"{self.name}: the model's length fault is not {length}"
            mask |= STATUS_LENGTH
        for want, carriers, bit, shift in ((framing, clk.framing_carriers, STATUS_FRAMING, rlm_model.STATUS_FRAMING_SHIFT),
                                           (overflow, clk.overflow_carriers, STATUS_OVERFLOW,
                                            rlm_model.STATUS_OVERFLOW_SHIFT)):
            if want is None:
                continue
            if isinstance(want, bool):
                assert bool(carriers) == want, f"{self.name}: the model has carriers {sorted(carriers)}, not {want}"
            else:
                assert carriers == set(want), f"{self.name}: the model has carriers {sorted(carriers)}, not {want}"
            mask |= bit | (0x7 << shift)
            if bit == STATUS_FRAMING:
                mask |= STATUS_LENGTH
        if blocked is not None:
            mask |= STATUS_BLOCKED
            value = (value & ~STATUS_BLOCKED) | (STATUS_BLOCKED if blocked else 0)
        self.ring_read(REG_STATUS, value, mask)

    def status_either(self, first, second):
        """The sticky bits read one of two values, where the order of an event and an apply is open. The bench
        counts which of the two it saw, for either_seen."""
        self.ring_either(REG_STATUS, first, second, STATUS_STICKY)

    def either_seen(self):
        """Every status_either since the last check matched its first value at least once, and its second."""
        self.blocking()
        self.emit(OP_EITHER_SEEN)

    def status_across_reset(self, offset, frames):
        """Back-to-back STATUS reads with rst_n asserted offset clk cycles after the first is queued. The bench
        judges each read by the ring_clk edge at which its data word arrives, counted from the clk edge that
        clears the sticky bits: the model's bits up to the first edge, zero from the second."""
        self.blocking()
        before = self.block.clk.status()
        self.cut_streams()
        self.emit(OP_STATUS_RESET, before | (offset << 16) | (frames << 24) | (RST_CYCLES << 32))
        self.emit(OP_CLEAR)

    # Resets

    def plan_cut(self, est=None, cov=None):
        """Stream positions that a coming clk-side reset will cut; the model is fed no further."""
        for stream, cut in ((self.est, est), (self.cov, cov)):
            assert cut is None or cut >= stream.fed, f"{self.name}: the model has passed the cut"
            stream.cut = cut
        self.sync()

    def cut_streams(self, blocked=False):
        """The clk side is reset with each stream at its planned cut, or where it has settled."""
        for stream in (self.est, self.cov):
            if stream.cut is None:
                assert stream.settled, f"{self.name}: reset of a moving {stream.name} stream without a planned cut"
                stream.cut = stream.release_point()
            self.feed(stream, stream.cut)
        self.emit(OP_SOFTEN)
        self.block.clk_reset(blocked)
        for stream in (self.est, self.cov):
            stream.settled = stream.settled or stream.stop_point() == stream.cut
            stream.cut = None
        self.pending_res = 0
        self.pending_entries = 0

    def reset(self, clk=False, ring=False, tap=False, check_ports=True, scan=False):
        """Assert resets together, each at its minimum length.

        With check_ports the bench holds est_tready and cov_tready to the edges at which rst_n closes and
        opens them (one edge in scan mode, where the synchronizer is bypassed). Leave it off where BIST may
        start as the reset ends.
        """
        self.blocking()
        if clk:
            self.cut_streams()
        which = int(clk) | (int(ring) << 1) | (int(tap) << 2) | (int(clk and check_ports) << 3) | (int(scan) << 4)
        self.emit(OP_RESET, which | (RST_CYCLES << 8) | (RING_RST_CYCLES << 16) | (TRST_CYCLES << 24))
        if clk:
            self.emit(OP_CLEAR)
        if ring:
            self.block.ring_reset()
            self.registers = {}
            # words reaching the node while its reset synchronizer still holds are dropped
            self.emit(OP_WAIT_RING, 4)

    # TAP

    def tap_reset(self):
        self.blocking()
        self.emit(OP_TAP_RESET)

    def tap_ir(self, code):
        self.blocking()
        self.emit(OP_TAP_IR, code | (0b0001 << 4) | (0b0011 << 8))

    def tap_dr(self, length, tdi=0, expect=0, mask=0, stay=False, version_at=0):
        """version_at is the bit of expect at which the bench puts the release's version, 0 for none."""
        assert not version_at or (version_at + 4 <= length and not expect >> version_at & 0xF), \
            f"{self.name}: the version field must lie in the register and be left 0"
        self.blocking()
        self.emit(OP_TAP_DR, length | (int(stay) << 8) | (version_at << 16), tdi, expect, mask)

    def idcode(self, tdi=0):
        self.tap_dr(32, tdi, IDCODE, 0xFFFFFFFF, version_at=IDCODE_VERSION_AT)

    def tap_poll(self, length, expect, mask, tdi=0):
        self.blocking()
        self.emit(OP_TAP_POLL, length, tdi, expect, mask)

    def tap_sequence(self, steps, expect=None, version_at=0):
        """Steps of (tms, tdi) from Run-Test/Idle; expect holds the tdo of each step, None where not checked.
        version_at is the step from which the bench expects the release's version on four steps, 0 for none."""
        assert len(steps) <= 64
        tms = sum(bit << i for i, (bit, _) in enumerate(steps))
        tdi = sum(bit << i for i, (_, bit) in enumerate(steps))
        expect = expect or [None] * len(steps)
        assert not version_at or (version_at + 4 <= len(steps) and expect[version_at:version_at + 4] == [0] * 4), \
            f"{self.name}: the version field must lie in the sequence and be left 0"
        value = sum((bit or 0) << i for i, bit in enumerate(expect))
        mask = sum((bit is not None) << i for i, bit in enumerate(expect))
        self.blocking()
        self.emit(OP_TAP_SEQUENCE, len(steps) | (version_at << 16), tms, tdi, value, mask)

    def tck(self, running):
        self.blocking()
        self.emit(OP_TCK, int(running))

    def bist_status(self, value, mask):
        self.tap_ir(IR_BIST_STATUS)
        self.tap_dr(STATUS_BITS, 0, value, mask)

    def bist_start(self, stay=False):
        self.tap_ir(IR_BIST_START)
        self.tap_dr(1, 1, 0, 0, stay=stay)

    def bist_wait_done(self):
        self.tap_ir(IR_BIST_STATUS)
        self.tap_poll(STATUS_BITS, BIST_DONE, BIST_DONE | BIST_BUSY)

    def ports_closed(self, closed):
        self.blocking()
        self.emit(OP_CLOSED, int(closed))

    def ports_open(self, cycles):
        """est_tready and cov_tready stay high; a reset just before is given time to end."""
        self.wait_clk(16)
        self.emit(OP_OPEN, cycles)

    def end(self):
        self.blocking()
        for stream in (self.est, self.cov):
            assert stream.fed == stream.queued, f"{self.name}: {stream.name} beats left behind a limit"
        self.emit(OP_END)

    # Output

    def write_file(self, folder):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as out:
            out.write(f"{HEADER}: program of the run +test={self.name}\n")
            names = dict(self.phases)
            for index, word in enumerate(self.words):
                if index in names:
                    out.write(f"// phase {list(names).index(index) + 1}: {names[index]}\n")
                out.write(f"{word:016x}\n")
        return path


# Pieces shared by the programs

def power_up(p, tck_running=True):
    """All three resets together at their minimum length, then the flush symbols."""
    p.mode()
    p.tck(tck_running)
    p.reset(clk=True, ring=True, tap=True)
    p.flush()


def settle(p):
    """Both streams empty; every symbol sent so far has been taken."""
    p.wait_streams()


def standard_carriers(p, nprbs, period=1, curve=1, betas=(0, 1, 0)):
    for carrier, nprb in enumerate(nprbs):
        p.configure(carrier, nprb=nprb, beta_index=betas[carrier], curve=curve, period=period)


def probe_config(p, carrier=0):
    """One PRB, and an in-sync indication for every symbol, carrying its BLER."""
    p.configure(carrier, nprb=1, beta_index=0, curve=1, slow_shift=0, fast_shift=0, q_out=0xFFFF, q_in=0xFFFF, period=1)


def probe(p, carrier=0, level=20):
    p.symbol(carrier, 1, level, offset=777)
    p.drain()


def probe_words(p, level=20):
    """Beta and the two curve points that the probe symbol reads."""
    est = rlm_model.Symbol(0, 0, items=[(777 + k) % CHANNEL_WORDS for k in range(12)])
    cov = rlm_model.Symbol(0, 0, items=[level * NOISE_PER_LEVEL])
    sinrs = p.block.datapath.symbol_sinrs(est, cov)
    beta = p.data.beta[0]
    total, count = mapping.symbol_sum(sinrs, beta >> 16)
    point, fraction, _ = mapping.position(total, count, beta & 0xFFFF)
    assert 0 < point < 62, "the probe must read inside its curve"
    return [(BETA_TABLE, 0, beta), (CURVE_TABLE, 64 + point, p.data.curve[64 + point]),
            (CURVE_TABLE, 64 + point + 1, p.data.curve[64 + point + 1])]


def reload_probe(p):
    for table, index, value in probe_words(p):
        p.table_write(table, index, value)


def restart_probe(p):
    """After a clk-side reset: flush, apply and check one probe symbol."""
    p.flush()
    settle(p)
    p.apply()
    probe(p)


# Programs

def workload(data):
    """Back-to-back 273-PRB symbols on three carriers, covariance ahead."""
    p = Program("workload", data)
    power_up(p)
    p.load_tables(betas=(0, 1, 2), curves=(1,))
    for carrier in range(3):
        p.configure(carrier, nprb=273, beta_index=carrier, curve=1, slow_shift=2, fast_shift=1, period=1)
    settle(p)
    p.apply()

    levels = [21, 23, 19, 24, 22, 20]
    first = len(p.est.symbols)
    for index, level in enumerate(levels):
        p.symbol(index % 3, 273, level, slot=1 if index >= 2 else 0)
    p.wait_beats(p.est, p.est.start(first + 2))
    p.mark(1)
    p.wait_beats(p.est, p.est.end(first + len(levels) - 1))
    p.mark(2)
    p.drain()
    p.figure(1, 13104)
    p.status(framing=False, overflow=False, blocked=False)
    p.end()
    return p


def rate(data):
    """217 and 133 PRB from a half-rate source: no gap beyond the lane time."""
    p = Program("rate", data)
    power_up(p)
    p.load_tables(betas=(0, 1), curves=(1,))
    standard_carriers(p, (217, 217, 217))
    settle(p)
    p.apply()
    p.mode(est_half=True, cov_half=True)
    for index in range(5):
        p.symbol(index % 3, 217, 18 + index, slot=2 if index >= 1 else 0)
    p.drain()
    p.figure(2, 12 * 217 * CYCLES_PER_RE)

    standard_carriers(p, (133, 133, 133))
    p.apply()
    for index in range(5):
        p.symbol(index % 3, 133, 19 + index, slot=3 if index >= 1 else 0)
    p.drain()
    p.figure(3, 12 * 133 * CYCLES_PER_RE)
    p.status(framing=False, overflow=False)
    p.end()
    return p


def streams(data):
    """Random stalls on both streams, backpressure on indications, and FIFO overflow."""
    p = Program("streams", data)
    power_up(p)
    p.load_tables(betas=(0, 1), curves=(1,))
    p.configure(0, nprb=6, beta_index=0, curve=1, period=1)
    p.configure(1, nprb=10, beta_index=1, curve=1, period=2)
    p.configure(2, nprb=17, beta_index=0, curve=1, slow_shift=1, fast_shift=0, period=1)
    settle(p)
    p.apply()

    # stalls everywhere
    p.phase("stalls everywhere")
    p.mode(est_stall=30, cov_stall=30, ind_stall=50, ring_gap=30)
    sizes = (6, 10, 17)
    for index in range(12):
        p.symbol(index % 3, sizes[index % 3], 16 + (index * 5) % 12)
    p.drain()
    p.status(framing=False, overflow=False)

    # half-rate sources and heavy backpressure
    p.phase("half-rate sources and heavy backpressure")
    p.mode(est_half=True, cov_half=True, ind_stall=85)
    for index in range(9):
        p.symbol((index + 1) % 3, sizes[(index + 1) % 3], 17 + (index * 7) % 11)
    p.drain()

    # estimate stream ahead of the covariance stream
    p.phase("estimate stream ahead of the covariance stream")
    p.mode(cov_stall=70, est_stall=0)
    for index in range(6):
        p.symbol(index % 3, sizes[index % 3], 20 + index)
    p.drain()
    p.mode()

    # overflow: twelve indications behind ind_ready held low
    p.phase("overflow: twelve indications behind ind_ready held low")
    probe_config(p, carrier=0)
    p.apply()
    p.hold_indications(True)
    for index in range(12):
        p.symbol(0, 1, 14 + index, offset=100 * index)
    settle(p)
    p.quiet()
    p.status(overflow=True, framing=False)
    p.hold_indications(False)
    p.wait_indications()
    for index in range(3):
        p.symbol(0, 1, 20 + index, offset=50 * index)
    p.drain()
    p.status(overflow=True)
    p.apply()
    p.status(overflow=False)

    # descriptor limit on each stream while the other is held
    p.phase("descriptor limit: the estimate stream runs ahead of a held covariance stream")
    fill_descriptors(p, p.est, p.cov, range(14, 24))
    p.phase("descriptor limit: the covariance stream runs ahead of a held estimate stream")
    fill_descriptors(p, p.cov, p.est, range(24, 14, -1))
    p.status(framing=False, overflow=False)
    p.end()
    return p


def fill_descriptors(p, full, held, levels):
    """One-PRB symbols on carrier 0 with the held stream stopped before them. The full stream takes the
    first beat of its eighth symbol and then waits, and the rest pairs in order once the held stream runs."""
    p.limit(held, held.queued)
    p.watch_descriptors(full)
    first = len(full.symbols)
    outcomes = len(p.outcomes)
    for index, level in enumerate(levels):
        p.symbol(0, 1, level, offset=211 * index + 5)
    p.wait_beats(full, full.start(first + DESCRIPTORS - 1) + 1)
    p.wait_clk(200)
    p.check_descriptors(full, DESCRIPTORS)
    p.limit(held, None)
    p.drain()
    words = [outcome.indication for outcome in p.outcomes[outcomes:]]
    assert len(words) == len(levels) and None not in words, "every symbol must give an indication"
    assert len({word >> 16 for word in words}) == len(words), "a reordered symbol must change the indications"


def review(data):
    """The review cases on pairing, configuration apply, formats and precedence."""
    p = Program("review", data)
    power_up(p)
    p.load_tables(betas=range(8), curves=(0, 1))
    standard_carriers(p, (20, 12, 8))
    settle(p)
    p.apply()
    for index in range(3):
        p.symbol(index, (20, 12, 8)[index], 20 + index)
    p.drain()

    # R1: N_PRB, beta and enable change with the covariance stream two symbols ahead
    p.phase("R1: N_PRB, beta and enable change with the covariance stream two symbols ahead")
    first = len(p.est.symbols)
    p.limit(p.est, p.est.queued + 12 * 20)
    p.symbol(0, 20, 21)
    p.send_cov(1, p.number, 6, level=22)
    p.send_cov(2, (p.number + 1) % 32, 4, level=23)
    p.send_cov(0, (p.number + 2) % 32, 5, level=24)
    p.limit(p.cov, p.cov.queued)
    p.wait_beats(p.cov, p.cov.queued)
    p.wait_beats(p.est, p.est.end(first))
    p.quiet()
    p.configure(0, nprb=10, beta_index=0, curve=1)
    p.configure(1, nprb=12, beta_index=3, curve=1)
    p.configure(2, enable=0, nprb=8, curve=1)
    p.apply()
    p.limit(p.est, None)
    p.limit(p.cov, None)
    number = p.number
    p.send_est(1, number, 144, offset=1000)
    p.send_est(2, (number + 1) % 32, 96, offset=2000)
    p.send_est(0, (number + 2) % 32, 120, offset=3000)
    p.number = (number + 3) % 32
    p.drain()
    p.status(framing=False)

    # R1: early tlast, missing tlast, carrier-order mismatch, carrier 3, disabled carrier
    p.phase("R1: early tlast, missing tlast, carrier-order mismatch, carrier 3, disabled carrier")
    p.configure(2, enable=1, nprb=8, curve=1)
    p.apply()
    number = p.next_number()
    p.send_cov(0, number, 5, level=20)
    p.send_est(0, number, 100, offset=10)
    number = p.next_number()
    p.send_cov(1, number, 6, level=21)
    p.send_est(1, number, 144, last=False, offset=20)
    number = p.next_number()
    p.send_cov(2, number, 4, level=22)
    p.send_est(2, number, 96, offset=30)
    p.symbol(0, 10, 23)
    number = p.next_number()
    p.send_cov(2, number, 4, level=20)
    p.send_est(1, number, 96, offset=40)
    p.symbol(3, 12, 20)
    p.symbol(1, 12, 21)
    p.drain()
    p.status(framing=True)
    p.configure(2, enable=0, nprb=8, curve=1)
    p.apply()
    p.status(framing=False)
    p.symbol(2, 8, 21)
    p.symbol(3, 4, 22)
    p.symbol(0, 10, 22)
    p.drain()
    p.status(framing=False)

    # A lost covariance symbol: the estimate symbol alone is dropped
    p.phase("A lost covariance symbol: the estimate symbol alone is dropped")
    number = p.next_number()
    p.send_est(0, number, 120, offset=50)
    p.symbol(1, 12, 24)
    p.drain()
    p.status(framing=True)

    # Enable change between the two streams' first beats, each way round
    p.phase("Enable change between the two streams' first beats, each way round")
    p.apply()
    p.limit(p.est, p.est.queued)
    number = p.next_number()
    p.send_cov(2, number, 4, level=19)
    p.send_est(2, number, 96, offset=60)
    p.limit(p.cov, p.cov.queued)
    p.wait_beats(p.cov, p.cov.queued)
    p.wait_beats(p.est, p.est.queued - 96)
    p.quiet()
    p.configure(2, enable=1, nprb=8, curve=1, q_out=0xFFFF, q_in=0xFFFF)
    p.apply()
    p.limit(p.est, None)
    p.limit(p.cov, None)
    p.drain()

    p.limit(p.cov, p.cov.queued)
    number = p.next_number()
    p.send_est(2, number, 96, offset=70)
    p.send_cov(2, number, 4, level=24)
    p.limit(p.est, p.est.queued)
    p.wait_beats(p.est, p.est.queued)
    p.wait_beats(p.cov, p.cov.queued - 16)
    p.quiet()
    p.configure(2, enable=0, nprb=8, curve=1, q_out=0xFFFF, q_in=0xFFFF)
    p.apply()
    p.limit(p.est, None)
    p.limit(p.cov, None)
    p.drain()
    p.status(framing=False)

    # A symbol over 273 PRB on each stream
    p.phase("A symbol over 273 PRB on each stream")
    number = p.next_number()
    p.send_cov(0, number, 5, level=20)
    p.send_est(0, number, 3276 + 12, offset=80)
    number = p.next_number()
    p.send_cov(1, number, 140, level=20)
    p.send_est(1, number, 144, offset=90)
    p.symbol(0, 10, 21)
    p.drain()
    p.status(framing=True)

    # A 50-PRB symbol on a 100-PRB carrier
    p.phase("A 50-PRB symbol on a 100-PRB carrier")
    p.configure(0, nprb=100, beta_index=0, curve=1)
    p.apply()
    p.symbol(0, 50, 21)
    p.symbol(0, 100, 21)
    p.drain()
    p.status(framing=True)

    # R2: 273 PRB far below beta (every term near 1.0) and far above (every term 0)
    p.phase("R2: 273 PRB far below beta (every term near 1.0) and far above (every term 0)")
    p.configure(0, nprb=273, beta_index=4, curve=0, slow_shift=0, fast_shift=0, q_out=6554, q_in=1311, period=1)
    p.apply()
    below = p.symbol(0, 273, 20, offset=0)
    p.drain()
    p.configure(0, nprb=273, beta_index=5, curve=0, slow_shift=0, fast_shift=0, q_out=6554, q_in=1311, period=1)
    p.apply()
    above = p.symbol(0, 273, 0, offset=3584)
    p.drain()
    check_extremes(p, below, above)

    # R9: out-of-sync and in-sync due in the same period
    p.phase("R9: out-of-sync and in-sync due in the same period")
    p.configure(1, nprb=12, beta_index=0, curve=1, slow_shift=3, fast_shift=0, q_out=6554, q_in=1311, period=1)
    p.apply()
    for level in (29, 29, 29, 4, 4, 4, 4, 4, 4, 4):
        p.symbol(1, 12, level)
    p.drain()
    check_precedence(p)
    p.status(framing=False, overflow=False)
    p.end()
    return p


def check_extremes(p, below, above):
    """The R2 symbols must really sit at the two ends of the term range."""
    found = {outcome.number: outcome for outcome in p.outcomes if outcome.kind == "processed" and outcome.carrier == 0}
    for number, beta_index, check in ((below, 4, lambda total, count: total > 0.9 * count * 2048),
                                      (above, 5, lambda total, count: total == 0)):
        symbol = [s for s in p.est.symbols if s[3] == number and s[1] - s[0] == 3276][-1]
        cov = [s for s in p.cov.symbols if s[3] == number][-1]
        est = rlm_model.Symbol(0, number, items=[(symbol[5] + k) % CHANNEL_WORDS for k in range(3276)])
        entries = rlm_model.Symbol(0, number, items=[cov[5] + k % NOISE_PER_LEVEL for k in range(137)])
        sinrs = p.block.datapath.symbol_sinrs(est, entries)
        total, count = mapping.symbol_sum(sinrs, p.data.beta[beta_index] >> 16)
        assert check(total, count), f"R2 symbol {number}: sum {total} of {count} terms"
        assert found[number].indication is not None


def check_precedence(p):
    """At least one period had both averages beyond their thresholds and sent out-of-sync alone."""
    seen = False
    for outcome in p.outcomes:
        if outcome.kind != "processed" or outcome.carrier != 1 or outcome.config.slow_shift != 3:
            continue
        # with fast_shift 0 the fast average is this symbol's BLER
        out_of_sync = outcome.indication is not None and (outcome.indication >> 2) & 3 == 2
        seen |= out_of_sync and outcome.bler < outcome.config.q_in
    assert seen, "R9 case not reached"


def ring(data):
    """Registers, table access, stalls, ring resets inside frames and frames cut by sof."""
    p = Program("ring", data)
    power_up(p)
    p.ring_read(REG_ID, ID_VALUE)
    p.ring_read(REG_STATUS, 0, STATUS_STICKY | STATUS_APPLY_BUSY | STATUS_TABLE_BUSY)

    # every carrier register, with its writable bits
    p.phase("every carrier register, with its writable bits")
    for pattern in (0xFFFF, 0xA5A5, 0x5A5A, 0x0000):
        for carrier in range(3):
            for name, mask in zip(FIELDS, FIELD_MASKS):
                p.write(p.carrier_register(carrier, name), pattern & mask ^ (carrier * 0x0101 & mask))
        for carrier in range(3):
            for name, mask in zip(FIELDS, FIELD_MASKS):
                p.ring_read(p.carrier_register(carrier, name), pattern & mask ^ (carrier * 0x0101 & mask))
    for address, mask in ((REG_TBL_ADDR, 0x01FF), (REG_TBL_WDATA_LO, 0xFFFF), (REG_TBL_WDATA_HI, 0xFFFF)):
        for pattern in (0xFFFF, 0x1234, 0x0000):
            p.write(address, pattern & mask)
            p.ring_read(address, pattern & mask)

    # read-only and unlisted addresses
    p.phase("read-only and unlisted addresses")
    p.ring_write(REG_ID, 0x0000)
    p.ring_read(REG_ID, ID_VALUE)
    for address in (0x0009, 0x000F, 0x0050, 0x0108, 0x0130, 0x0200, 0xFFFF):
        p.ring_write(address, 0xFFFF)
        p.ring_read(address, 0)

    # frames for another node, and an unknown operation, pass without effect
    p.phase("frames for another node, and an unknown operation, pass without effect")
    target = p.carrier_register(1, "q_out")
    p.write(target, 0x1111)
    p.ring_write(target, 0x2222, node=0x11)
    p.ring_write(target, 0x3333, operation=3)
    p.ring_read(target, READ_FILL, node=0x11)
    p.ring_read(target, 0x1111)

    # gaps inside and between frames
    p.phase("gaps inside and between frames")
    p.mode(ring_gap=40)
    for carrier in range(3):
        p.write(p.carrier_register(carrier, "period"), 0x100 + carrier)
    for carrier in range(3):
        p.ring_read(p.carrier_register(carrier, "period"), 0x100 + carrier)
    p.mode()

    # table access
    p.phase("table access")
    for index in list(range(8)) + [0x80, 0xFF]:
        p.table_write(BETA_TABLE, index, (0x9E37 * (index + 1) << 12 ^ index) & 0xFFFFFFFF)
    for point in range(64):
        p.table_write(CURVE_TABLE, 192 + point, data.curve[192 + point])
    p.table_write(CURVE_TABLE, 0, 0x0000ABCD)
    for index in list(range(8)) + [0x80, 0xFF]:
        p.table_read(BETA_TABLE, index, (0x9E37 * (index + 1) << 12 ^ index) & 0xFFFFFFFF)
    for point in range(0, 64, 7):
        p.table_read(CURVE_TABLE, 192 + point, data.curve[192 + point])
    p.table_read(CURVE_TABLE, 0, 0x0000ABCD)
    p.mode(ring_gap=40)
    p.table_write(BETA_TABLE, 9, 0x12345678)
    p.table_read(BETA_TABLE, 9, 0x12345678)
    p.mode()

    # ring_rst_n asserted at each word of a write frame; the register then holds its reset value
    p.phase("ring_rst_n asserted at each word of a write frame; the register then holds its reset value")
    target = p.carrier_register(2, "beta_index")
    check = p.carrier_register(0, "q_in")
    for step in range(1, 7):
        p.wait_ring(1)
        for word, sof in ((0x1000 | NODE, True), (target, False), (0x70 + step, False)):
            p.ring_raw(word, sof=sof)
        p.wait_ring(step)
        p.reset(ring=True)
        p.ring_read(target, 0)
        p.write(check, 0x0C00 + step)
        p.ring_read(check, 0x0C00 + step)

    # ring_rst_n released at each word of a write frame
    p.phase("ring_rst_n released at each word of a write frame")
    for idle in range(4, 11):
        p.wait_ring(1)
        for _ in range(idle):
            p.ring_raw(0, valid=False)
        for word, sof in ((0x1000 | NODE, True), (target, False), (0x60 + idle, False)):
            p.ring_raw(word, sof=sof)
        p.reset(ring=True)
        p.ring_either(target, 0, 0x60 + idle)
        p.write(check, 0x0D00 + idle)
        p.ring_read(check, 0x0D00 + idle)

    # frames cut short by a sof, and a frame with a fourth word
    p.phase("frames cut short by a sof, and a frame with a fourth word")
    p.write(target, 0x44)
    p.ring_raw(0x1000 | NODE, sof=True)
    p.ring_raw(target)
    p.ring_raw(0x1000 | NODE, sof=True)
    p.ring_raw(check)
    p.ring_raw(0x0E01)
    p.ring_drain()
    p.ring_read(target, 0x44)
    p.ring_read(check, 0x0E01)
    p.ring_raw(0x1000 | NODE, sof=True)
    p.ring_raw(0x1000 | NODE, sof=True)
    p.ring_raw(check)
    p.ring_raw(0x0E02)
    p.ring_raw(0x0E03)
    p.ring_raw(0x0E04)
    p.ring_drain()
    p.ring_read(check, 0x0E02)
    p.ring_raw(0x1000 | NODE, sof=True)
    p.ring_raw(0, valid=False)
    p.ring_raw(target)
    p.ring_raw(0, valid=False)
    p.ring_raw(0, valid=False)
    p.ring_raw(0x00E5)
    p.ring_drain()
    p.ring_read(target, 0x00E5)
    p.end()
    return p


def bist(data):
    """TAP instructions, a BIST pass, and BIST started during traffic (R3)."""
    p = Program("bist", data)
    power_up(p)

    # IDCODE from Test-Logic-Reset, then by instruction
    p.phase("IDCODE from Test-Logic-Reset, then by instruction")
    p.idcode()
    p.tap_reset()
    p.idcode()
    p.tap_ir(IR_IDCODE)
    p.idcode(tdi=0xFFFFFFFF)

    # BYPASS, and every unused code selects it
    p.phase("BYPASS, and every unused code selects it")
    for code in (IR_BYPASS, 0b0000, 0b0010, 0b0011, 0b0111, 0b1000, 0b1010, 0b1110):
        p.tap_ir(code)
        p.tap_dr(9, 0b101100111, 0b011001110, 0x1FF)

    # SCAN_CONFIG reads back what was written
    p.phase("SCAN_CONFIG reads back what was written")
    p.tap_ir(IR_SCAN_CONFIG)
    p.tap_dr(1, 1, 0, 1)
    p.tap_dr(1, 0, 1, 1)
    p.tap_dr(1, 0, 0, 1)

    # DR and IR scans through the pause states
    p.phase("DR and IR scans through the pause states")
    p.tap_ir(IR_IDCODE)
    steps = ([(1, 0), (0, 0), (0, 0)] + [(0, 0)] * 9 + [(1, 0)] + [(0, 0), (0, 0), (1, 0), (0, 0)]
             + [(0, 0)] * 21 + [(1, 0), (1, 0), (0, 0)])
    shifted = [None] * 3 + list(range(10)) + [None] * 4 + list(range(10, 32)) + [None] * 2
    tdo = [None if bit is None else IDCODE >> bit & 1 for bit in shifted]
    p.tap_sequence(steps, tdo, version_at=shifted.index(IDCODE_VERSION_AT))
    code = IR_BYPASS
    steps = [(1, 0), (1, 0), (0, 0), (0, 0), (0, code & 1), (1, code >> 1 & 1), (0, 0), (0, 0), (1, 0), (0, 0),
             (0, code >> 2 & 1), (1, code >> 3 & 1), (1, 0), (0, 0)]
    tdo = [None] * 4 + [1, 0] + [None] * 4 + [0, 0] + [None] * 2
    p.tap_sequence(steps, tdo)
    p.tap_dr(9, 0b101100111, 0b011001110, 0x1FF)
    # Capture-IR straight to Update-IR loads the captured 0001, which is IDCODE
    p.tap_sequence([(1, 0), (1, 0), (0, 0), (1, 0), (0, 0), (1, 0), (1, 0), (0, 0)])
    p.idcode()
    # Capture-DR straight to Update-DR writes the captured scan mode back
    p.tap_ir(IR_SCAN_CONFIG)
    p.tap_dr(1, 1, 0, 1)
    p.tap_sequence([(1, 0), (0, 0), (1, 0), (0, 0), (1, 0), (1, 0), (0, 0)])
    p.tap_dr(1, 0, 1, 1)

    # rst_n in scan mode, where the synchronizer is bypassed and the ports close and open one edge after it
    p.phase("rst_n in scan mode, where the synchronizer is bypassed")
    settle(p)
    p.tap_dr(1, 1, 0, 1)
    p.reset(clk=True, scan=True)
    p.tap_dr(1, 0, 1, 1)
    p.ports_open(200)

    # status before any run
    p.phase("status before any run")
    p.bist_status(0, BIST_BUSY | BIST_DONE)

    # BIST_START is updated at the falling edge of tck in Update-DR, so it starts with tck stopped there
    p.phase("BIST_START updated at the falling edge in Update-DR")
    p.tap_ir(IR_BIST_START)
    settle(p)
    p.cut_streams(blocked=True)
    p.tap_dr(1, 1, 0, 0, stay=True)
    p.tck(False)
    p.wait_clk(200)
    p.ports_closed(True)
    p.wait_clk(200)
    p.ports_closed(False)
    p.wait_clk(MARCH_CYCLES)
    p.tck(True)
    p.ports_open(MARCH_CYCLES)
    p.bist_wait_done()

    # a passing run
    p.phase("a passing run")
    settle(p)
    p.cut_streams(blocked=True)
    p.bist_start()
    p.bist_wait_done()
    p.bist_status(BIST_DONE | BIST_PASS, BIST_BUSY | BIST_DONE | BIST_PASS | (((1 << MACROS) - 1) << BIST_MAP_SHIFT))

    # tables and traffic after BIST
    p.phase("tables and traffic after BIST")
    p.flush()
    p.load_tables(betas=(0, 1), curves=(1,))
    standard_carriers(p, (100, 60, 8))
    settle(p)
    p.status(blocked=True)
    p.apply()
    p.status(blocked=False)
    sizes = (100, 60, 8)
    for index in range(3):
        p.symbol(index, sizes[index], 20 + index)
    p.drain()

    # R3: BIST started in the middle of an estimate symbol
    p.phase("R3: BIST started in the middle of an estimate symbol")
    p.tap_ir(IR_BIST_START)
    hit = len(p.est.symbols) + 3
    for index in range(7):
        p.symbol(index % 3, sizes[index % 3], 18 + index)
    p.limit(p.est, p.est.end(hit))
    cov_cut = p.cov.start(hit + 1) + 8
    p.limit(p.cov, cov_cut)
    p.plan_cut(est=p.est.start(hit) + 100, cov=cov_cut)
    p.wait_beats(p.cov, cov_cut)
    p.wait_beats(p.est, p.est.start(hit) + 100)
    p.mode(unstable=True)
    p.cut_streams(blocked=True)
    p.tap_dr(1, 1, 0, 0)
    p.wait_clk(40)
    p.ports_closed(True)
    p.wait_clk(MARCH_CYCLES - 300)
    p.ports_closed(False)
    p.clear_optional()
    p.bist_wait_done()
    p.mode()
    assert p.est.end(hit) - p.est.start(hit) > 100 + 400

    # traffic before the tables are reloaded gives nothing
    p.phase("traffic before the tables are reloaded gives nothing")
    p.limit(p.cov, None)
    p.limit(p.est, None)
    for index in range(3):
        p.symbol(index, sizes[index], 20)
    settle(p)
    p.quiet()
    p.status(framing=(), overflow=(), blocked=True)
    p.load_tables(betas=(0, 1), curves=(1,))
    p.apply()
    p.status(blocked=False, framing=False)
    for index in range(6):
        p.symbol(index % 3, sizes[index % 3], 17 + index)
    p.drain()
    p.bist_status(BIST_DONE | BIST_PASS, BIST_BUSY | BIST_DONE | BIST_PASS)
    p.end()
    return p


def extremes(data):
    """Curve end points, a beta of zero, edge covariance entries and uncommon symbol lengths."""
    p = Program("extremes", data)
    power_up(p)

    # A ramp on curve 2 reads a different BLER at every point, so each end point is told from its neighbour.
    # Beta word 8 is zero and word 9 holds the largest beta of the format.
    p.load_tables(betas=(0, 4, 5), curves=())
    ramp = [RAMP_TOP - RAMP_STEP * point for point in range(64)]
    for point, value in enumerate(ramp):
        p.table_write(CURVE_TABLE, 128 + point, value)
    p.table_write(BETA_TABLE, 8, 0)
    p.table_write(BETA_TABLE, 9, mapping.beta_word(255.99))

    # With both shifts zero and both thresholds at one half, every BLER gives an indication that carries it
    def configure(carrier, nprb, beta_index):
        p.configure(carrier, nprb=nprb, beta_index=beta_index, curve=2, slow_shift=0, fast_shift=0,
                    q_out=0x8000, q_in=0x8000, period=1)

    # Point 0: a beta of zero, a mean term of 1.0 and an SINR_eff below -20 dB
    p.phase("point 0: a beta of zero, a mean term of 1.0 and an SINR_eff below -20 dB")
    configure(0, 1, 8)
    configure(1, 1, 0)
    configure(2, 2, 0)
    settle(p)
    p.apply()
    p.symbol(0, 1, 20, offset=777)
    zero = p.symbol(1, 1, 20, offset=FADE_START)
    low = p.symbol(2, 2, 3, offset=FADE_START + FADE_ZERO)
    p.drain()
    check_position(p, zero, lambda total, count, u: total == 2048 * count)
    check_position(p, low, lambda total, count, u: u is not None and u < 0)

    # Point 63: SINR_eff above 11.5 dB with terms left in the sum, far enough for log2(SINR_eff) to saturate
    p.phase("point 63: SINR_eff above 11.5 dB with terms left in the sum")
    configure(0, 4, 4)
    configure(1, 24, 4)
    configure(2, 1, 9)
    settle(p)
    p.apply()
    high = p.symbol(0, 4, 0, offset=1200)
    p.symbol(1, 24, 5, offset=2400)
    top = p.symbol(2, 1, 0, offset=24)
    p.drain()
    check_position(p, high, lambda total, count, u: total > 0 and u is not None and u >= 63 << 10)
    check_position(p, top, lambda total, count, u: u == Z_SATURATED)

    # The edge entries of the covariance unit, one symbol over all of them
    p.phase("the edge entries of the covariance unit, one symbol over all of them")
    configure(0, 128, 0)
    configure(1, 128, 5)
    settle(p)
    p.apply()
    p.symbol(0, 128, EDGE_LEVEL, offset=500)
    p.symbol(1, 128, EDGE_LEVEL, offset=2000)
    p.drain()

    # Lengths whose term counts reach the upper rows of the logarithm table
    p.phase("lengths whose term counts reach the upper rows of the logarithm table")
    for nprbs in ((75, 159, 164), (166, 35, 166)):
        for carrier, nprb in enumerate(nprbs):
            configure(carrier, nprb, 0)
        settle(p)
        p.apply()
        for carrier, nprb in enumerate(nprbs):
            p.symbol(carrier, nprb, (9, 16, 17)[carrier])
        p.drain()
    p.status(framing=False, overflow=False, blocked=False)
    p.end()
    return p


def check_position(p, number, check):
    """A processed symbol must land where the case needs it on the curve."""
    outcome = [o for o in p.outcomes if o.kind == "processed" and o.number == number][-1]
    est = [s for s in p.est.symbols if s[3] == number][-1]
    cov = [s for s in p.cov.symbols if s[3] == number][-1]
    res = est[1] - est[0]
    est_symbol = rlm_model.Symbol(0, number, items=[(est[5] + k) % CHANNEL_WORDS for k in range(res)])
    cov_symbol = rlm_model.Symbol(0, number, items=[cov[5] + k % NOISE_PER_LEVEL for k in range((cov[1] - cov[0]) // 4)])
    sinrs = p.block.datapath.symbol_sinrs(est_symbol, cov_symbol)
    beta = p.block.tables.beta[outcome.config.beta_index]
    total, count = mapping.symbol_sum(sinrs, beta >> 16)
    _, _, u = mapping.position(total, count, beta & 0xFFFF)
    assert check(total, count, u), f"{p.name}: symbol {number} has sum {total} of {count} terms, position {u}"
    assert outcome.indication is not None


def stuck(data, index):
    """BIST with one stuck bit in the model of macro index."""
    p = Program("stuck", data)
    power_up(p)
    settle(p)
    p.cut_streams(blocked=True)
    p.bist_start()
    p.bist_wait_done()
    fail_map = 1 << index
    p.bist_status(BIST_DONE | (fail_map << BIST_MAP_SHIFT) | (index << BIST_FIRST_SHIFT),
                  BIST_BUSY | BIST_DONE | BIST_PASS | (((1 << MACROS) - 1) << BIST_MAP_SHIFT) | (0x1F << BIST_FIRST_SHIFT))
    p.end()
    return p


def resets(data):
    """Each reset alone and together, mid-traffic and across every crossing (R4 and the second review)."""
    p = Program("resets", data)

    # From a random start state: the three resets together at their minimum length, tck stopped
    p.phase("From a random start state: the three resets together at their minimum length, tck stopped")
    power_up(p, tck_running=False)
    p.tck(True)
    p.idcode()
    p.tap_ir(IR_SCAN_CONFIG)
    p.tap_dr(1, 0, 0, 1)
    p.bist_status(0, BIST_BUSY)
    p.ports_open(500)

    sizes = (24, 12, 8)
    p.load_tables(betas=(0, 1), curves=(1,))
    standard_carriers(p, sizes)
    settle(p)
    p.apply()

    # rst_n alone in mid-traffic, with the covariance stream two symbols ahead
    p.phase("rst_n alone in mid-traffic, with the covariance stream two symbols ahead")
    first = len(p.est.symbols)
    for index in range(10):
        p.symbol(index % 3, sizes[index % 3], 18 + index % 7)
    hit = first + 5
    est_cut = p.est.start(hit) + 40
    cov_cut = p.cov.start(hit + 2) + 8
    # Both streams stop at their cuts, so that the reset falls inside a symbol on each
    p.limit(p.est, est_cut)
    p.limit(p.cov, cov_cut)
    p.plan_cut(est=est_cut, cov=cov_cut)
    p.wait_beats(p.cov, cov_cut)
    p.wait_beats(p.est, est_cut)
    p.reset(clk=True)
    p.limit(p.est, p.est.end(hit))
    p.limit(p.cov, p.cov.end(hit + 2))
    p.wait_beats(p.est, p.est.end(hit))
    p.wait_beats(p.cov, p.cov.end(hit + 2))
    p.apply()
    p.limit(p.est, None)
    p.limit(p.cov, None)
    p.drain()
    p.status(framing=True)
    p.apply()

    # ring_rst_n alone in mid-traffic: the clk side keeps its configuration
    p.phase("ring_rst_n alone in mid-traffic: the clk side keeps its configuration")
    first = len(p.est.symbols)
    for index in range(6):
        p.symbol(index % 3, sizes[index % 3], 19 + index)
    p.wait_beats(p.est, p.est.start(first + 2) + 10)
    p.reset(ring=True)
    p.ring_read(REG_ID, ID_VALUE)
    for carrier in range(3):
        for name, value in zip(FIELDS, FIELD_RESETS):
            p.ring_read(p.carrier_register(carrier, name), value)
    p.ring_read(REG_TBL_ADDR, 0)
    p.drain()
    p.status(framing=False, overflow=False)

    # a write frame in the first ring cycle after ring_rst_n ends
    p.phase("a write frame in the first ring cycle after ring_rst_n ends")
    target = p.carrier_register(2, "q_out")
    p.wait_ring(1)
    for _ in range(RING_RST_CYCLES - 1):
        p.ring_raw(0, valid=False)
    for word, sof in ((0x1000 | NODE, True), (target, False), (0x0042, False)):
        p.ring_raw(word, sof=sof)
    p.reset(ring=True)
    p.ring_either(target, FIELD_RESETS[FIELDS.index("q_out")], 0x0042)
    standard_carriers(p, sizes)
    for carrier in range(3):
        for name, value in zip(FIELDS, (1, sizes[carrier], (0, 1, 0)[carrier], 1, 0x12, 6554, 1311, 1)):
            p.ring_read(p.carrier_register(carrier, name), value)

    # trst_n alone in mid-traffic, and a TAP access in the first tck cycle after it
    p.phase("trst_n alone in mid-traffic, and a TAP access in the first tck cycle after it")
    p.tap_ir(IR_BYPASS)
    first = len(p.est.symbols)
    for index in range(6):
        p.symbol(index % 3, sizes[index % 3], 20 + index)
    p.wait_beats(p.est, p.est.start(first + 2) + 10)
    p.reset(tap=True)
    p.idcode()
    p.drain()

    # all three together in mid-traffic
    p.phase("all three together in mid-traffic")
    first = len(p.est.symbols)
    for index in range(8):
        p.symbol(index % 3, sizes[index % 3], 21 + index % 4)
    hit = first + 3
    est_cut = p.est.start(hit) + 30
    cov_cut = p.cov.start(hit + 2) + 4
    p.limit(p.est, est_cut)
    p.limit(p.cov, cov_cut)
    p.plan_cut(est=est_cut, cov=cov_cut)
    p.wait_beats(p.cov, cov_cut)
    p.wait_beats(p.est, est_cut)
    p.reset(clk=True, ring=True, tap=True)
    p.limit(p.est, p.est.end(hit))
    p.limit(p.cov, p.cov.end(hit + 2))
    p.wait_beats(p.est, p.est.end(hit))
    p.wait_beats(p.cov, p.cov.end(hit + 2))
    standard_carriers(p, sizes)
    p.apply()
    p.limit(p.est, None)
    p.limit(p.cov, None)
    p.drain()
    p.status(framing=True)
    p.idcode()

    # R4: trst_n with tck stopped clears scan mode and selects IDCODE
    p.phase("R4: trst_n with tck stopped clears scan mode and selects IDCODE")
    p.tap_ir(IR_SCAN_CONFIG)
    p.tap_dr(1, 1, 0, 1)
    p.tck(False)
    p.wait_clk(100)
    p.reset(tap=True)
    p.wait_clk(100)
    p.tck(True)
    p.idcode()
    p.tap_ir(IR_SCAN_CONFIG)
    p.tap_dr(1, 0, 0, 1)

    # R4: rst_n alone after a BIST run, with tck stopped in Run-Test/Idle and then in Update-DR
    p.phase("R4: rst_n alone after a BIST run, with tck stopped: BIST must not start again")
    settle(p)
    p.quiet()
    for stay in (False, True):
        p.tap_ir(IR_BIST_START)
        p.cut_streams(blocked=True)
        p.tap_dr(1, 1, 0, 0, stay=stay)
        p.tck(False)
        p.wait_clk(MARCH_CYCLES + 600)
        p.reset(clk=True)
        p.ports_open(MARCH_CYCLES + 500)
        p.tck(True)
        p.ports_open(1500)
        p.bist_status(0, BIST_BUSY)

    # from here on one probe symbol on carrier 0 checks the datapath
    p.phase("from here on one probe symbol on carrier 0 checks the datapath")
    probe_config(p, carrier=0)
    p.configure(1, enable=0, nprb=12, beta_index=1, curve=1)
    p.configure(2, enable=0, nprb=8, beta_index=0, curve=1)
    reload_probe(p)
    restart_probe(p)

    # rst_n while the lanes work through a symbol; nothing of it may reach the probe after the reset
    p.phase("rst_n while the lanes work through a symbol; nothing of it may reach the probe after the reset")
    for cut in (200, 301, 402):
        number = p.next_number()
        p.send_cov(0, number, 20, level=21)
        p.send_est(0, number, 480, offset=1500 + cut)
        hit = len(p.est.symbols) - 1
        p.limit(p.est, p.est.end(hit))
        p.limit(p.cov, p.cov.queued)
        p.plan_cut(est=p.est.start(hit) + cut, cov=p.cov.queued)
        p.wait_beats(p.cov, p.cov.queued)
        p.wait_beats(p.est, p.est.start(hit) + cut)
        p.reset(clk=True)
        p.wait_beats(p.est, p.est.end(hit))
        p.limit(p.est, None)
        p.limit(p.cov, None)
        restart_probe(p)

    # rst_n in each clk cycle of an apply
    p.phase("rst_n in each clk cycle of an apply")
    for delay in range(0, 128):
        p.ring_write(REG_APPLY, 1)
        p.wait_clk(delay)
        p.reset(clk=True)
        p.ring_poll(REG_APPLY, 0, 1)
        restart_probe(p)

    # ring_rst_n in each ring cycle of an apply
    p.phase("ring_rst_n in each ring cycle of an apply")
    for delay in range(0, 9):
        p.ring_write(REG_APPLY, 1)
        p.wait_ring(delay)
        p.reset(ring=True)
        p.ring_read(REG_APPLY, 0, 1)
        probe_config(p, carrier=0)
        p.configure(1, enable=0, nprb=12, beta_index=1, curve=1)
        p.configure(2, enable=0, nprb=8, beta_index=0, curve=1)
        p.apply()
        probe(p)

    # rst_n in each clk cycle of a table write
    p.phase("rst_n in each clk cycle of a table write")
    beta = data.beta[0]
    other = beta ^ 0x0155
    for delay in range(0, 180):
        p.write(REG_TBL_ADDR, (BETA_TABLE << 8) | 0)
        p.write(REG_TBL_WDATA_LO, other & 0xFFFF)
        p.write(REG_TBL_WDATA_HI, other >> 16)
        p.ring_write(REG_TBL_CMD, 2)
        p.wait_clk(delay)
        p.reset(clk=True)
        p.ring_poll(REG_TBL_CMD, 0, 0xFFFF)
        p.ring_write(REG_TBL_CMD, 1)
        p.ring_poll(REG_TBL_CMD, 0, 0xFFFF)
        p.ring_either(REG_TBL_RDATA_LO, beta & 0xFFFF, other & 0xFFFF)
        p.ring_read(REG_TBL_RDATA_HI, beta >> 16)
        p.table_write(BETA_TABLE, 0, beta)
        restart_probe(p)

    # ring_rst_n in each ring cycle of a table write
    p.phase("ring_rst_n in each ring cycle of a table write")
    spare = data.beta[6]
    for delay in range(0, 12):
        p.write(REG_TBL_ADDR, (BETA_TABLE << 8) | 6)
        p.write(REG_TBL_WDATA_LO, 0x0F0F)
        p.write(REG_TBL_WDATA_HI, spare >> 16)
        p.ring_write(REG_TBL_CMD, 2)
        p.wait_ring(delay)
        p.reset(ring=True)
        p.ring_read(REG_TBL_CMD, 0)
        p.write(REG_TBL_ADDR, (BETA_TABLE << 8) | 6)
        p.ring_write(REG_TBL_CMD, 1)
        p.ring_poll(REG_TBL_CMD, 0, 0xFFFF)
        p.ring_either(REG_TBL_RDATA_LO, spare & 0xFFFF, 0x0F0F)
        p.ring_read(REG_TBL_RDATA_HI, spare >> 16)
        p.table_read(BETA_TABLE, 0, beta)
        p.table_write(BETA_TABLE, 6, spare)
        probe_config(p, carrier=0)
        p.configure(1, enable=0, nprb=12, beta_index=1, curve=1)
        p.configure(2, enable=0, nprb=8, beta_index=0, curve=1)
        p.apply()
        probe(p)

    # trst_n in each tck cycle of a BIST start; rst_n afterwards ends any run that began
    p.phase("trst_n in each tck cycle of a BIST start; rst_n afterwards ends any run that began")
    p.tap_ir(IR_BIST_START)
    for delay in range(0, 6):
        p.tap_dr(1, 1, 0, 0, stay=True)
        p.wait_tck(delay)
        p.reset(tap=True)
        p.wait_clk(200)
        p.reset(clk=True)
        p.ports_open(300)
        reload_probe(p)
        restart_probe(p)
        p.tap_ir(IR_BIST_START)

    # rst_n in each clk cycle of a BIST start; the update comes 29.5 clk cycles after the call returns
    p.phase("rst_n in each clk cycle of a BIST start; the update comes 29.5 clk cycles after the call returns")
    for delay in range(24, 280):
        p.tap_dr(1, 1, 0, 0, stay=True)
        p.wait_clk(delay)
        p.reset(clk=True, check_ports=False)
        p.wait_clk(200)
        p.reset(clk=True)
        p.ports_open(300)
        reload_probe(p)
        restart_probe(p)

    # a reset of the sending side after an odd and an even number of requests
    p.phase("a reset of the sending side after an odd and an even number of requests")
    for count in (1, 2, 3):
        for _ in range(count):
            p.apply()
        p.reset(ring=True)
        probe(p)
        probe_config(p, carrier=0)
        p.configure(1, enable=0, nprb=12, beta_index=1, curve=1)
        p.configure(2, enable=0, nprb=8, beta_index=0, curve=1)
    for count in (1, 2):
        for _ in range(count):
            p.table_write(BETA_TABLE, 6, spare)
        p.reset(ring=True)
        p.table_read(BETA_TABLE, 0, beta)
        probe_config(p, carrier=0)
        p.configure(1, enable=0, nprb=12, beta_index=1, curve=1)
        p.configure(2, enable=0, nprb=8, beta_index=0, curve=1)
        p.apply()
        probe(p)
    for count in (1, 2):
        settle(p)
        for _ in range(count):
            p.cut_streams(blocked=True)
            p.bist_start()
            p.bist_wait_done()
        p.reset(tap=True)
        p.ports_open(MARCH_CYCLES + 500)
        p.bist_status(BIST_DONE | BIST_PASS, BIST_BUSY | BIST_DONE | BIST_PASS)
        reload_probe(p)
        p.flush()
        settle(p)
        p.apply()
        probe(p)
    p.end()
    return p


def status_config(p, carrier, enable=1):
    """One PRB and an indication for every symbol, as the probe has it."""
    p.configure(carrier, enable=enable, nprb=1, beta_index=0, curve=1, slow_shift=0, fast_shift=0, q_out=0xFFFF,
                q_in=0xFFFF, period=1)


def status_carriers(p, enabled=(0, 1, 2)):
    for carrier in range(3):
        status_config(p, carrier, enable=int(carrier in enabled))


def good(p, carrier):
    """A symbol that pairs and gives an indication."""
    return p.symbol(carrier, 1, 20, offset=777)


def length_fault(p, carrier):
    """12 REs against two entries: the lengths disagree, which shows when the pair's last RE leaves."""
    number = p.next_number()
    p.send_cov(carrier, number, 2, level=20)
    p.send_est(carrier, number, 12, offset=900)


def lost_covariance(p, carrier):
    """The estimate symbol has no partner and is dropped as the older head."""
    p.send_est(carrier, p.next_number(), 12, offset=910)


def lost_estimate(p, carrier):
    p.send_cov(carrier, p.next_number(), 1, level=20)


def crossed(p, est_carrier, cov_carrier):
    """Equal numbers with carriers that differ: both symbols are dropped."""
    number = p.next_number()
    p.send_cov(cov_carrier, number, 1, level=20)
    p.send_est(est_carrier, number, 12, offset=920)


def all_bits(p):
    """Framing and overflow of every carrier, with 8 indications held at the port."""
    crossed(p, 0, 1)
    lost_covariance(p, 2)
    good(p, 0)
    p.drain()
    p.hold_indications(True)
    for index in range(rlm_model.FIFO_DEPTH + 3):
        good(p, index % 3)
    settle(p)
    p.quiet()


def status(data):
    """The carrier bits of STATUS: every drop case, apply, events that meet, the crossing and the resets."""
    p = Program("status", data)
    power_up(p)

    p.phase("IDCODE through the TAP, version field 2")
    p.idcode()
    p.tap_ir(IR_IDCODE)
    p.idcode()

    reload_probe(p)
    status_carriers(p)
    settle(p)
    p.apply()
    p.status(framing=(), overflow=(), blocked=False)

    p.phase("framing of each carrier alone, by a length fault, cleared by an apply")
    for carrier in range(3):
        length_fault(p, carrier)
        p.drain()
        p.status(framing={carrier}, overflow=())
        p.apply()
        p.status(framing=(), overflow=())

    p.phase("framing of each carrier alone, by a pairing drop of either stream")
    for carrier in range(3):
        lost_covariance(p, carrier)
        good(p, (carrier + 1) % 3)
        p.drain()
        p.status(framing={carrier})
        p.apply()
        lost_estimate(p, carrier)
        good(p, (carrier + 2) % 3)
        p.drain()
        p.status(framing={carrier})
        p.apply()

    p.phase("carriers that differ: both carriers' bits from one drop")
    for est_carrier, cov_carrier in ((0, 1), (1, 2), (2, 0)):
        crossed(p, est_carrier, cov_carrier)
        p.drain()
        p.status(framing={est_carrier, cov_carrier}, overflow=())
        p.apply()

    p.phase("three carriers' framing bits together, cleared by one apply")
    crossed(p, 2, 0)
    lost_estimate(p, 1)
    good(p, 0)
    p.drain()
    p.status(framing={0, 1, 2}, overflow=())
    p.apply()
    p.status(framing=(), overflow=())

    p.phase("carrier 3 and a disabled carrier set nothing, where release 1.0 set bit 0")
    status_carriers(p, enabled=(0, 2))
    settle(p)
    p.apply()
    lost_covariance(p, 3)
    good(p, 0)
    lost_estimate(p, 1)
    good(p, 2)
    crossed(p, 3, 1)
    crossed(p, 1, 3)
    length_fault(p, 1)
    length_fault(p, 3)
    lost_estimate(p, 3)
    good(p, 2)
    p.drain()
    p.status(framing=(), overflow=())
    crossed(p, 1, 2)
    crossed(p, 3, 0)
    p.drain()
    p.status(framing={0, 2}, overflow=())
    p.apply()

    p.phase("an apply that disables the carrier while its faulty pair is in the lanes does not stop the event")
    status_carriers(p)
    settle(p)
    p.apply()
    number = p.next_number()
    p.send_cov(0, number, 10, level=20)
    p.send_est(0, number, 240, offset=930)
    first = len(p.est.symbols) - 1
    p.limit(p.est, p.est.start(first) + 120)
    p.wait_beats(p.est, p.est.start(first) + 120)
    p.wait_beats(p.cov, p.cov.queued)
    status_carriers(p, enabled=(1, 2))
    p.apply(formed=True)
    p.limit(p.est, None)
    p.drain()
    p.status(framing={0}, overflow=())
    status_carriers(p)
    p.apply()

    p.phase("overflow of each carrier alone, then of all three, with framing")
    p.hold_indications(True)
    for index in range(rlm_model.FIFO_DEPTH):
        good(p, index % 3)
    settle(p)
    p.quiet()
    p.status(framing=(), overflow=())
    for carrier in range(3):
        good(p, carrier)
        settle(p)
        p.quiet()
        p.status(framing=(), overflow={carrier})
        p.apply()
        p.status(framing=(), overflow=())
    for carrier in range(3):
        good(p, carrier)
    crossed(p, 0, 2)
    settle(p)
    p.quiet()
    p.status(framing={0, 2}, overflow={0, 1, 2})
    p.apply()
    p.status(framing=(), overflow=())

    p.phase("carrier 0's overflow meets an apply that clears carriers 1 and 2, at every clk cycle around it")
    # The drop keeps to the lane frame, so the ring_clk edge also steps through the 12 cycles of the frame
    for delay in STATUS_OVERFLOW_APPLY_CLK:
        for residue in range(12):
            good(p, 1)
            good(p, 2)
            settle(p)
            p.quiet()
            p.limit(p.est, p.est.queued)
            good(p, 0)
            p.wait_beats(p.cov, p.cov.queued)
            p.align_ring(residue)
            for _ in range(STATUS_OVERFLOW_APPLY_IDLE):
                p.ring_raw(0, valid=False)
            p.apply_unwaited()
            p.wait_clk(delay)
            p.limit(p.est, None)
            settle(p)
            p.quiet()
            p.ring_poll(REG_APPLY, 0, 1)
            p.status_either(STATUS_OVERFLOW | 1 << rlm_model.STATUS_OVERFLOW_SHIFT, 0)
            p.apply()
    p.either_seen()
    p.hold_indications(False)
    p.wait_indications()

    p.phase("carrier 0's pairing drop meets an apply that clears carriers 1 and 2, at every clk cycle around it")
    for delay in STATUS_FRAMING_APPLY_CLK:
        crossed(p, 1, 2)
        p.drain()
        p.limit(p.est, p.est.queued)
        lost_covariance(p, 0)
        good(p, 1)
        p.wait_beats(p.cov, p.cov.queued)
        p.align_ring(0)
        p.apply_unwaited()
        p.wait_clk(delay)
        p.limit(p.est, None)
        p.drain()
        p.ring_poll(REG_APPLY, 0, 1)
        p.status_either(STATUS_FRAMING | 1 << rlm_model.STATUS_FRAMING_SHIFT, 0)
        p.apply()
    p.either_seen()

    p.phase("a pairing drop in the cycle of a faulty pair's drop, on one carrier, two and three")
    for delay in STATUS_TWO_EVENTS_CLK:
        for est_carrier, cov_carrier, expected in ((0, 0, {0}), (1, 1, {0, 1}), (1, 2, {0, 1, 2})):
            p.align()
            length_fault(p, 0)
            fault = len(p.est.symbols) - 1
            p.limit(p.cov, p.cov.queued)
            number = p.next_number()
            p.send_est(est_carrier, number, 12, offset=940)
            if est_carrier == cov_carrier:
                number = p.next_number()
                good_number = number
            p.send_cov(cov_carrier, number, 1, level=20)
            if est_carrier == cov_carrier:
                p.send_est(cov_carrier, good_number, 12, offset=777)
            p.wait_beats(p.est, p.est.start(fault))
            p.wait_clk(delay)
            p.limit(p.cov, None)
            p.drain()
            p.status(framing=expected, overflow=())
            p.apply()

    p.phase("every sticky bit across rst_n, read back to back: the lag through the synchronizers")
    for offset in STATUS_RESET_OFFSETS:
        all_bits(p)
        p.status(framing={0, 1, 2}, overflow={0, 1, 2})
        p.status_across_reset(offset, STATUS_RESET_FRAMES)
        p.hold_indications(False)
        p.status(framing=(), overflow=(), blocked=True)
        p.flush()
        settle(p)
        p.apply()

    p.phase("ring_rst_n while the bits cross: they still read set afterwards")
    for ring_wait in range(4):
        crossed(p, 2, 1)
        lost_covariance(p, 0)
        p.limit(p.cov, p.cov.queued - 4)
        p.wait_beats(p.est, p.est.queued)
        p.wait_ring(1)
        p.limit(p.cov, None)
        p.wait_ring(ring_wait)
        p.reset(ring=True)
        good(p, 1)
        p.drain()
        p.status(framing={0, 1, 2}, overflow=())
        status_carriers(p)
        p.apply()
        p.status(framing=(), overflow=())

    p.phase("ring_rst_n in each ring_clk cycle of an apply: every bit clear, or every bit still set")
    for ring_wait in range(9):
        all_bits(p)
        p.hold_indications(False)
        p.wait_indications()
        before = p.block.clk.status()
        p.wait_ring(1)
        p.apply_unwaited()
        p.wait_ring(ring_wait)
        p.reset(ring=True)
        p.ring_read(REG_APPLY, 0, 1)
        p.status_either(before, 0)
        status_carriers(p)
        p.apply()
        p.status(framing=(), overflow=())
    p.either_seen()

    p.phase("a BIST run clears every sticky bit, as rst_n does")
    all_bits(p)
    p.hold_indications(False)
    p.wait_indications()
    p.status(framing={0, 1, 2}, overflow={0, 1, 2})
    p.cut_streams(blocked=True)
    p.bist_start()
    p.bist_wait_done()
    p.status(framing=(), overflow=(), blocked=True)
    p.end()
    return p


PROGRAMS = ["workload", "resets", "ring", "streams", "review", "rate", "bist", "stuck", "extremes", "status"]

# The macro whose model the stuck run breaks: raw covariance, bits [255:128] (BIST index 13)
STUCK_INDEX = 13


def write_data(data, folder):
    with open(os.path.join(folder, "channel.hex"), "w") as out:
        out.write(f"{HEADER}: estimate beats, h[p][r] at bits 24(4p+r)\n")
        for word in data.channel:
            out.write(f"{word:048x}\n")
    with open(os.path.join(folder, "noise.hex"), "w") as out:
        out.write(f"{HEADER}: covariance entries, {NOISE_LEVELS} levels of {NOISE_PER_LEVEL}\n")
        for word in data.noise:
            out.write(f"{word:064x}\n")


def build(name, data):
    if name == "stuck":
        return stuck(data, STUCK_INDEX)
    return globals()[name](data)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's programs and data")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("names", nargs="*", default=PROGRAMS)
    args = parser.parse_args()
    data = Data(args.seed)
    write_data(data, args.out)
    for name in args.names:
        program = build(name, data)
        program.write_file(args.out)
        kinds = {}
        for outcome in program.outcomes:
            kinds[outcome.kind] = kinds.get(outcome.kind, 0) + 1
        print(f"{name}: {len(program.words)} words, {len(program.expected)} indications, "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
