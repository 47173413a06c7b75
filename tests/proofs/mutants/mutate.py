#!/usr/bin/env python3
"""Writes a copy of one RTL unit with one line edited and the module renamed."""

import argparse
import re
import sys


def fail(message):
    print(f"mutate: {message}", file=sys.stderr)
    sys.exit(1)


def read_edit(path):
    edit = {}
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "depth":
                continue
            if key not in ("file", "module", "line", "old", "new"):
                fail(f"{path}: unknown key {key}")
            edit[key] = value
    missing = {"file", "module", "line", "old", "new"} - set(edit)
    if missing:
        fail(f"{path}: missing {', '.join(sorted(missing))}")
    return edit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="file with the keys file, module, line, old and new")
    parser.add_argument("--root", required=True)
    parser.add_argument("--suffix", default="_mutant")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    edit = read_edit(arguments.edit)
    with open(f"{arguments.root}/{edit['file']}") as source:
        lines = source.read().split("\n")

    # The edited line must still hold the old text exactly once
    number = int(edit["line"])
    if number < 1 or number > len(lines):
        fail(f"{edit['file']} has no line {number}")
    text = lines[number - 1]
    if text.count(edit["old"]) != 1:
        fail(f"{edit['file']}:{number} does not hold '{edit['old']}' exactly once: {text.strip()}")
    lines[number - 1] = text.replace(edit["old"], edit["new"])

    header = re.compile(rf"^(\s*module\s+){re.escape(edit['module'])}\b")
    renamed = 0
    for index, line in enumerate(lines):
        if header.match(line):
            lines[index] = header.sub(rf"\g<1>{edit['module']}{arguments.suffix}", line)
            renamed += 1
    if renamed != 1:
        fail(f"{edit['file']} declares module {edit['module']} {renamed} times")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"mutate: {edit['file']}:{number}: '{edit['old']}' -> '{edit['new']}', module {edit['module']}{arguments.suffix}")


if __name__ == "__main__":
    main()
