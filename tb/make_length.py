"""Writes the program of the bench run +test=length to tests/cases/.

Run from the project's root: python3 tb/make_length.py
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import gen_vectors, rlm_model  # noqa: E402
from model.gen_vectors import (IR_BIST_START, IR_IDCODE, MARCH_CYCLES, REG_APPLY, REG_STATUS,  # noqa: E402
                               RING_RST_CYCLES, STATUS_FRAMING, STATUS_LENGTH, STATUS_STICKY,
                               Program, crossed, good, length_fault, lost_covariance, lost_estimate, power_up,
                               reload_probe, settle, status_carriers)

HEADER = "// written by tb/make_length.py"

# Operations that only this program uses
OP_STATUS_TRAIN = 0x2A
OP_STATUS_TRAIN_CHECK = 0x2B

FRAMING_SHIFT = rlm_model.STATUS_FRAMING_SHIFT

# The apply sweep. align_ring puts the ring_clk edge that sends the apply in each clk cycle of the lane
# frame, and the estimate symbol of the faulty pair is released one of the delays later. Its last RE
# leaves in a slot of the frame, so the length-fault event keeps its place in the frame while the
# apply's clk cycle moves by one per residue, and each delay moves the event by half a frame.
APPLY_SWEEP_DELAYS = (68, 74, 80, 86, 92)
APPLY_SWEEP_IDLE = 4

# The read trains. A read frame takes three ring_clk cycles, and the event moves by three clk cycles a
# step over three ring_clk periods, so the changes fall at every edge of a frame. rst_n moves by one clk
# cycle over the same span.
TRAIN_FRAMES = 12
TRAIN_OFFSETS = range(0, 45, 3)
STATUS_RESET_OFFSETS = range(64, 109)
STATUS_RESET_FRAMES = 8


class LengthProgram(Program):
    def status_train(self, frames, apply_after=0, idle=0):
        """Back-to-back STATUS reads, sent while the program goes on. apply_after puts an apply frame and idle
        empty ring words before that read."""
        self.blocking()
        self.emit(OP_STATUS_TRAIN, frames | (apply_after << 8) | (idle << 16))
        if apply_after:
            self.block.apply()

    def train_check(self, earlier, later, least, both=True):
        """Every read of the last train shows the sticky bits as earlier or, from one read on, as later."""
        self.blocking()
        self.emit(OP_STATUS_TRAIN_CHECK, (earlier & 0xFFFF) | ((later & 0xFFFF) << 16) | (least << 32)
                  | (int(both) << 40))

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


def framing_bits(*carriers):
    value = STATUS_FRAMING if carriers else 0
    for carrier in carriers:
        value |= 1 << (FRAMING_SHIFT + carrier)
    return value


def fault_config(p, carrier, nprb):
    p.configure(carrier, nprb=nprb, beta_index=0, curve=1, slow_shift=0, fast_shift=0, q_out=0xFFFF, q_in=0xFFFF,
                period=1)


def apply_quiet(p):
    settle(p)
    p.apply()


# The four kinds of length fault, each alone. A one-PRB carrier has 12 REs and one entry.

def over_limit_estimate(p, carrier):
    """3,300 REs against 137 entries: closed at 3,276 REs, which the entries and 273 PRB match."""
    number = p.next_number()
    p.send_cov(carrier, number, 137, level=20)
    p.send_est(carrier, number, 3276 + 24, offset=1100)


def over_limit_covariance(p, carrier):
    """139 entries against 3,276 REs: closed at 137 entries."""
    number = p.next_number()
    p.send_cov(carrier, number, 139, level=20)
    p.send_est(carrier, number, 3276, offset=1200)


def early_tlast(p, carrier, beat):
    """The covariance tlast on beat 0, 1 or 2 of the one entry."""
    number = p.next_number()
    p.send_cov(carrier, number, 1, level=20, short=3 - beat)
    p.send_est(carrier, number, 12, offset=960)


def res_not_nprb(p, carrier, res):
    """An RE count that is not 12 x N_PRB, with ceil(REs/24) entries."""
    number = p.next_number()
    p.send_cov(carrier, number, -(-res // 24), level=20)
    p.send_est(carrier, number, res, offset=970)


def cleared_by_apply(p, carrier, follow=True):
    """follow sends a good symbol behind the fault, which must still give its indication."""
    p.drain()
    p.status(framing={carrier}, overflow=(), length=True)
    if follow:
        good(p, (carrier + 1) % 3)
        p.drain()
    p.apply()
    p.status(framing=(), overflow=(), length=False)


def pairing_drop_shows(p, carrier):
    """A pairing drop sets a framing bit, so that a length fault left behind would read."""
    lost_covariance(p, carrier)
    good(p, (carrier + 1) % 3)
    p.drain()
    p.status(framing={carrier}, overflow=(), length=False)


def length(data):
    """STATUS bit 11 against the four length faults, pairing drops, carrier 3, disabled carriers, applies in
    every cycle around its event and each reset alone, and the release's version in IDCODE and STATUS."""
    p = LengthProgram("length", data)
    power_up(p)

    p.phase("version 2 in IDCODE and in STATUS [15:12]")
    p.idcode()
    p.tap_ir(IR_IDCODE)
    p.idcode()
    p.ring_read(REG_STATUS, 0, STATUS_STICKY)
    reload_probe(p)
    status_carriers(p)
    apply_quiet(p)
    p.status(framing=(), overflow=(), blocked=False, length=False)

    p.phase("each length fault of an enabled carrier sets bit 11 with its framing bit, and an apply clears both")
    fault_config(p, 0, 273)
    fault_config(p, 1, 273)
    apply_quiet(p)
    over_limit_estimate(p, 0)
    cleared_by_apply(p, 0, follow=False)
    over_limit_covariance(p, 1)
    cleared_by_apply(p, 1, follow=False)
    status_carriers(p)
    apply_quiet(p)
    for carrier, beat in ((2, 0), (0, 1), (1, 2)):
        early_tlast(p, carrier, beat)
        cleared_by_apply(p, carrier)
    length_fault(p, 2)
    cleared_by_apply(p, 2)
    for carrier, res in ((0, 24), (1, 6)):
        res_not_nprb(p, carrier, res)
        cleared_by_apply(p, carrier)

    p.phase("bit 11 stays clear for pairing drops, for carrier 3 and for a disabled carrier")
    status_carriers(p, enabled=(0, 2))
    apply_quiet(p)
    for carrier in (1, 3):
        length_fault(p, carrier)
        res_not_nprb(p, carrier, 24)
        early_tlast(p, carrier, 1)
        good(p, carrier)
    number = p.next_number()
    p.send_cov(3, number, 137, level=20)
    p.send_est(3, number, 3276 + 12, offset=1300)
    good(p, 0)
    p.drain()
    p.status(framing=(), overflow=(), length=False)
    pairing_drop_shows(p, 0)
    lost_estimate(p, 2)
    good(p, 0)
    crossed(p, 0, 2)
    p.drain()
    p.status(framing={0, 2}, overflow=(), length=False)
    status_carriers(p)
    apply_quiet(p)
    p.status(framing=(), overflow=(), length=False)

    p.phase("an apply in each clk cycle around a length fault's event: bit 11 and its framing bit go together")
    for delay in APPLY_SWEEP_DELAYS:
        for residue in range(12):
            crossed(p, 1, 2)
            p.drain()
            p.limit(p.est, p.est.queued)
            length_fault(p, 0)
            p.wait_beats(p.cov, p.cov.queued)
            p.align_ring(residue)
            for _ in range(APPLY_SWEEP_IDLE):
                p.ring_raw(0, valid=False)
            p.apply_unwaited()
            p.wait_clk(delay)
            p.limit(p.est, None)
            p.drain()
            p.ring_poll(REG_APPLY, 0, 1)
            assert p.block.clk.status() == framing_bits(0) | STATUS_LENGTH
            p.status_either(framing_bits(0) | STATUS_LENGTH, 0)
            lost_covariance(p, 1)
            good(p, 2)
            p.drain()
            assert p.block.clk.status() == framing_bits(0, 1) | STATUS_LENGTH
            p.status_either(framing_bits(0, 1) | STATUS_LENGTH, framing_bits(1))
            p.apply()
    p.either_seen()

    p.phase("an apply while the streams pause clears bit 11")
    length_fault(p, 2)
    p.drain()
    p.status(framing={2}, overflow=(), length=True)
    p.wait_clk(4000)
    p.apply()
    p.status(framing=(), overflow=(), length=False)
    p.wait_clk(4000)
    pairing_drop_shows(p, 1)
    p.apply()

    p.phase("STATUS read back to back while bit 11 sets with its framing bit, and while an apply clears them")
    for index, offset in enumerate(TRAIN_OFFSETS):
        carrier = index % 3
        p.limit(p.est, p.est.queued)
        length_fault(p, carrier)
        p.wait_beats(p.cov, p.cov.queued)
        p.wait_clk(100)
        earlier = p.block.clk.status()
        p.status_train(TRAIN_FRAMES)
        p.wait_clk(offset)
        p.limit(p.est, None)
        p.drain()
        p.train_check(earlier, p.block.clk.status(), TRAIN_FRAMES)
        earlier = p.block.clk.status()
        p.status_train(TRAIN_FRAMES, apply_after=4, idle=index % 3)
        p.train_check(earlier, p.block.clk.status(), TRAIN_FRAMES)
        p.ring_poll(REG_APPLY, 0, 1)

    p.phase("rst_n alone at its minimum length in mid-traffic, with STATUS read back to back across it")
    for offset in STATUS_RESET_OFFSETS:
        length_fault(p, 1)
        p.drain()
        p.status(framing={1}, overflow=(), length=True)
        # The estimate stream runs on through the reset, inside a 600-RE carrier-3 symbol, so its first beat
        # after the reset is offered at the edge where est_tready rises. The covariance stream waits inside
        # the same symbol.
        number = p.next_number()
        p.send_cov(3, number, 25, level=20)
        p.send_est(3, number, 600, offset=400)
        est_cut = p.est.start(len(p.est.symbols) - 1) + 40
        cov_cut = p.cov.start(len(p.cov.symbols) - 1) + 8
        for index in range(3):
            good(p, index)
        p.limit(p.cov, cov_cut)
        p.plan_cut(est=est_cut, cov=cov_cut)
        p.wait_beats(p.cov, cov_cut)
        p.wait_beats(p.est, est_cut)
        p.status_across_reset(offset, STATUS_RESET_FRAMES)
        p.limit(p.cov, None)
        settle(p)
        p.apply()
        p.status(framing=(), overflow=(), blocked=False, length=False)
        pairing_drop_shows(p, 0)
        length_fault(p, 0)
        p.drain()
        p.status(framing={0}, overflow=(), length=True)
        p.apply()

    p.phase("ring_rst_n alone in mid-traffic keeps bit 11, and STATUS is read from the first ring cycle after it")
    length_fault(p, 2)
    p.drain()
    first = len(p.est.symbols)
    for index in range(6):
        good(p, index % 3)
    p.wait_beats(p.est, p.est.start(first + 2) + 5)
    held = p.block.clk.status()
    assert held & STATUS_LENGTH
    p.wait_ring(1)
    for _ in range(RING_RST_CYCLES - 1):
        p.ring_raw(0, valid=False)
    p.status_train(4)
    p.reset(ring=True)
    p.train_check(held, held, 1, both=False)
    p.drain()
    p.status(framing={2}, overflow=(), length=True)
    status_carriers(p)
    apply_quiet(p)
    p.status(framing=(), overflow=(), length=False)

    p.phase("BIST alone in mid-traffic clears bit 11, and the streams go on at the first cycle after it")
    length_fault(p, 0)
    p.drain()
    p.status(framing={0}, overflow=(), length=True)
    p.tap_ir(IR_BIST_START)
    number = p.next_number()
    p.send_cov(3, number, 38, level=20)
    p.send_est(3, number, 900, offset=400)
    hit = len(p.est.symbols) - 1
    est_cut = p.est.start(hit) + 60
    cov_cut = p.cov.start(len(p.cov.symbols) - 1) + 8
    for index in range(3):
        good(p, index)
    p.limit(p.est, p.est.end(hit))
    p.limit(p.cov, cov_cut)
    p.plan_cut(est=est_cut, cov=cov_cut)
    p.wait_beats(p.cov, cov_cut)
    p.wait_beats(p.est, est_cut)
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
    p.limit(p.est, None)
    p.limit(p.cov, None)
    settle(p)
    p.quiet()
    p.status(framing=(), overflow=(), blocked=True, length=False)
    reload_probe(p)
    p.apply()
    p.status(framing=(), overflow=(), blocked=False, length=False)
    pairing_drop_shows(p, 2)
    length_fault(p, 1)
    p.drain()
    p.status(framing={1, 2}, overflow=(), length=True)
    p.apply()
    p.tap_ir(IR_IDCODE)
    p.idcode()
    p.status(framing=(), overflow=(), blocked=False, length=False)
    p.end()
    return p


def main():
    parser = argparse.ArgumentParser(description="Write the program of the length-fault run")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    program = length(gen_vectors.Data(args.seed))
    program.write_file(args.out)
    kinds = {}
    for outcome in program.outcomes:
        kinds[outcome.kind] = kinds.get(outcome.kind, 0) + 1
    print(f"{program.name}: {len(program.words)} words, {len(program.expected)} indications, "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
