#!/usr/bin/env python3
"""Digest of a routed build: SHA-256 of its routed DEF, routed netlist, chain order and GDS.

The GDS's library and structure records carry the date it was streamed, so those dates are zeroed
before hashing; every other byte counts. Usage:

    layout_digest.py BUILD_FOLDER            prints the digest
    layout_digest.py BUILD_FOLDER --check F  exits 1 unless the digest equals file F

With --folder eco the four files are those of an ECO's stage folder (eco/rlm_routed.def,
eco/rlm_routed.v, eco/scan_chains.txt, eco/rlm.gds) instead of a flow build's.
"""

import argparse
import hashlib
import os
import struct
import sys

FILES = (
    ("route/rlm_routed.def", "def"),
    ("route/rlm_routed.v", "netlist"),
    ("place/scan_chains.txt", "chains"),
    ("final/rlm.gds", "gds"),
)
ECO_FILES = ("rlm_routed.def", "rlm_routed.v", "scan_chains.txt", "rlm.gds")
DATED_RECORDS = (0x01, 0x05)  # BGNLIB, BGNSTR


def plain_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind >> 8 in DATED_RECORDS:
            record[4:] = bytes(length - 4)
        digest.update(record)
        offset += length
        if kind >> 8 == 0x04:  # ENDLIB
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--check", help="digest file to compare with")
    parser.add_argument("--folder", help="an ECO's stage folder in the build that holds all four files")
    options = parser.parse_args()

    files = FILES
    if options.folder:
        files = tuple((os.path.join(options.folder, base), name) for base, (_, name) in zip(ECO_FILES, FILES))
    lines = []
    for relative, name in files:
        path = os.path.join(options.build, relative)
        if not os.path.exists(path):
            print(f"FAIL {path} not found")
            return 1
        try:
            value = gds_digest(path) if name == "gds" else plain_digest(path)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        lines.append(f"{name} {value}")

    if not options.check:
        print("\n".join(lines))
        return 0
    try:
        wanted = [line.strip() for line in open(options.check) if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if sorted(wanted) != sorted(lines) or len(wanted) != len(files):
        for line in lines:
            print(("ok   " if line in wanted else "DIFF ") + line)
        print(f"FAIL the build in {options.build} is not the layout of {options.check}")
        return 1
    print(f"PASS the build in {options.build} equals {options.check}: " + ", ".join(name for _, name in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
