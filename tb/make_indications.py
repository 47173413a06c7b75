"""Writes the program of the bench run +test=indications to tests/cases/.

Run from the project's root: python3 tb/make_indications.py
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import gen_vectors, rlm_model  # noqa: E402
from model.gen_vectors import Program, power_up, probe_config, settle  # noqa: E402

HEADER = "// written by tb/make_indications.py"

# Operations that only this program uses
OP_IND_PATTERN = 0x22
OP_IND_DRAIN = 0x23
OP_IND_LATENCY = 0x25
OP_IND_AIM = 0x26

READY_STALLS = 0
READY_TOGGLE = 1
READY_BURSTS = 2

HELD = rlm_model.FIFO_DEPTH

# A word enters the queue at edge g and is first sampled on the port at g + 2, through the head
# register and the port registers. An aimed release at offset -2 from that appearance takes the
# port's word at the edge where the new one enters. The trials at -2 and -3 expect opposite
# outcomes, so an aim that is off by one edge fails one of them.
SAME_EDGE = -2


class IndicationProgram(Program):
    def ready_pattern(self, pattern, longest_stall=0, longest_burst=1):
        self.emit(OP_IND_PATTERN, pattern | (longest_stall << 8) | (longest_burst << 24))

    def drain_held(self, toggle=False):
        """The held indications must leave at every edge with ind_ready high."""
        assert self.hold and 0 < self.held <= HELD
        self.blocking()
        self.emit(OP_IND_DRAIN, self.held | (int(toggle) << 8))
        self.hold_indications(False)

    def measure_latency(self):
        self.blocking()
        self.emit(OP_IND_LATENCY)

    def aim(self, offset, count):
        """Release ind_ready at the edge that the latency of the coming symbol gives, after which count
        indications must leave at full rate."""
        assert self.hold and 0 < count <= HELD + 1
        self.blocking()
        self.emit(OP_IND_AIM, count | ((offset & 0xFF) << 8))
        self.hold_indications(False)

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


def burst(p, count, start):
    """Back-to-back one-PRB symbols, alternating carriers 0 and 1."""
    for index in range(count):
        p.symbol((start + index) % 2, 1, 14 + (start + index) % 11, offset=37 * (start + index) + 3)


def held_burst(p, count, start):
    p.hold_indications(True)
    burst(p, count, start)
    settle(p)
    p.quiet()


def lone(p):
    """The symbol whose latency is measured, and the one that comes while 8 are held."""
    p.align()
    p.symbol(1, 1, 20, offset=777)


def aimed_trial(p, start, kept):
    """The ninth indication comes while 8 are held. The port's word leaves exactly at the edge where it
    enters, or one edge earlier when kept is set. The held count includes the leaving word, so only the
    earlier release keeps the ninth."""
    held_burst(p, HELD, start)
    if kept:
        p.held -= 1
    lone(p)
    p.aim(SAME_EDGE - int(kept), HELD + int(kept))
    settle(p)
    p.quiet()


def indications(data):
    p = IndicationProgram("indications", data)
    power_up(p)
    p.load_tables(betas=(0,), curves=(1,))
    probe_config(p, carrier=0)
    probe_config(p, carrier=1)
    settle(p)
    p.apply()

    p.phase("ind_ready held high")
    burst(p, 6, 0)
    p.drain()

    p.phase("ind_ready held low until 8 are held, then full rate")
    held_burst(p, HELD, 6)
    p.status(overflow=False, framing=False)
    p.drain_held()
    p.quiet()

    p.phase("9 generated behind ind_ready held low, then toggling")
    held_burst(p, HELD + 1, 14)
    p.status(overflow=True)
    p.drain_held(toggle=True)
    p.quiet()
    p.apply()
    p.status(overflow=False)

    p.phase("latency of a lone symbol with ind_ready high")
    lone(p)
    p.measure_latency()
    p.drain()

    p.phase("the port's word leaves at the edge where the 9th enters the queue")
    aimed_trial(p, 23, kept=False)
    p.status(overflow=True)
    p.apply()

    p.phase("the port's word leaves one edge before the 9th enters the queue")
    aimed_trial(p, 31, kept=True)
    p.status(overflow=False)

    p.phase("ind_ready toggling in traffic")
    p.ready_pattern(READY_TOGGLE)
    burst(p, 12, 50)
    p.drain()

    p.phase("random stalls")
    p.ready_pattern(READY_STALLS)
    p.mode(ind_stall=70)
    burst(p, 12, 62)
    p.drain()

    p.phase("long stalls")
    p.mode()
    p.ready_pattern(READY_BURSTS, longest_stall=200, longest_burst=12)
    burst(p, 16, 74)
    p.drain()
    p.hold_indications(False)
    p.status(overflow=False, framing=False)
    p.end()
    return p


def main():
    parser = argparse.ArgumentParser(description="Write the program of the indication run")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    program = indications(gen_vectors.Data(args.seed))
    program.write_file(args.out)
    print(f"{program.name}: {len(program.words)} words, {len(program.expected)} indications")


if __name__ == "__main__":
    main()
